place-08: node table turned towards the walker
==============================================

After the RTL took the hit capture enable from a local flop and selected the
key byte as the node returns (commit "Take the hit capture enable from a
local flop..."), the top missed by 37 ps, with 17 failing ends::

    -36.8 ps      3 ends  u_tree.u_nodes.u_ram/addr_in[*]
    -23.9 ps     10 ends  u_verdict.g_partition[*].u_capture.g_bit[*].bit_q/D
     -7.0 ps      2 ends  g_feeder[*].u_feeder.pair_q[*]/D

The address path of the tree walk had 400 ps of logic, then 210 ps of
repeaters: its last gate stood at y = 85 um, beside the key extraction, and
the node table's address pins at y = 287 to 305 um, at the top of the macro
in the north-west corner::

     62.31  459.36 v _35274_/Y (AO222x2_ASAP7_75t_SL)
     44.03  503.39 v rebuffer4879/Y (BUFx6f_ASAP7_75t_SL)
     ...
     13.77  606.82 v u_tree.u_nodes.u_ram/addr_in[9] (fakeram7_2048x39)
    570.00   data required time
    -36.82   slack (VIOLATED)

Fix: the node table is turned by 180 degrees in place of the mirror. Its
pins stay on the east side, and the address pins come to its south end, at
y = 155 to 173 um. The turn puts its pins off the M4 tracks unless the
origin lies 0.032 um above the 0.048 um grid, so the floorplan places it so
(all 92 signal pins checked on track). The read data pins move to the north
end, where the SRAM's own read path has the slack.

============ ============ ============ ==========
Run          Setup WNS    Setup TNS    Hold WNS
============ ============ ============ ==========
place-08     -36.8 ps     -0.16 ns     0.0 ps
place-09     -15.0 ps     -0.08 ns     -6.0 ps
============ ============ ============ ==========

Both levels now meet the placement target of -32 ps (partition -9.9 ps).
What remains at the top::

    -15.0 ps      4 ends  u_ingress.g_partition[*].u_start.count[*]/D
    -13.0 ps      5 ends  u_verdict.g_partition[*].u_capture.g_bit[*].bit_q/D
    -10.6 ps      1 ends  u_ingress.g_partition[*].u_end.count[*]/D

Not checked: hold and shift mode, which wait for the clock tree.
