place-02: partition feedthrough budget
======================================

With the rows cut to the logic strip, ``sme_partition`` missed by 41 ps, and
the 400 failing ends were all at the partition edge::

    321 hit_west_vec[]
     32 rsp_west_rdata[]
     13 feed_east_data[]
      8 cfg_east_wdata[]
      8 cfg_east_addr[]

The first budgets gave a feedthrough 100 ps (400 ps on the west side, 120 ps
on the east side). A feedthrough crosses the 36 um SRAM column on each side
and the 59 um logic strip, and the port model adds the input driver, so 132
um of wire and two or three repeaters took 120 to 140 ps::

    120.00  120.00 ^ input external delay
     29.76  149.76 ^ rsp_east_rdata[27] (in)
     24.71  174.47 v _36295_/Y (INVx4_ASAP7_75t_SL)
    ...
     11.01  260.72 ^ rsp_west_rdata[27] (out)
    -40.72   slack (VIOLATED)

Fix: the budgets were derived again with 125 ps a feedthrough, 90 ps from a
column register to partition 0 and 60 ps from partition 0 to a column
register (west inputs 465 ps, west outputs 435 ps, east inputs 60 ps, east
outputs 30 ps; see the specification, section Floorplan and budgets). The
placement then missed by 15 ps (place-03), inside the 32 ps target, and later
runs with the final RTL by 11 ps. The top measured the placed feedthroughs
at 96 to 106 ps.

============ ============ ============ ==========
Run          Setup WNS    Setup TNS    Hold WNS
============ ============ ============ ==========
place-02     -40.7 ps     -18.9 ns     20.3 ps
place-03     -15.0 ps     -0.59 ns     16.9 ps
============ ============ ============ ==========

Not checked: the budgets hold only if the top meets its 90 ps and 60 ps
column segments, which place-04 shows it does not yet.
