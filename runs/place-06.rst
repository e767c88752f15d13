place-06: repair that closes the reachable ends
===============================================

With the RTL of the first full landing both levels placed as follows
(before: the placement script as in place-04; after: the layout hook that
lets setup repair go on past the worst path and close the ends that are
within reach).

============== ============ ============ ============ ============
Level          WNS before   TNS before   WNS after    TNS after
============== ============ ============ ============ ============
sme_partition  -11.0 ps     -0.14 ns     -9.9 ps      -0.11 ns
sme_slice      -144.5 ps    -30.1 ns     -90.4 ps     -12.4 ns
============== ============ ============ ============ ============

Raising the repair effort as well gave -11.1 ps and -93.1 ps, with a worse
total on the top (-17.3 ns), so it was left out.

The partition meets the target of -32 ps. Its worst paths are the response
OR from ``rsp_east_rdata`` to ``rsp_west_rdata``, 10 ps over the 125 ps
feedthrough budget::

     60.00   60.00 ^ input external delay
     33.40   93.40 ^ rsp_east_rdata[21] (in)
     26.47  119.87 v remap7139/Y (INVx4_ASAP7_75t_SL)
     23.42  143.29 ^ remap7140/Y (NAND2x2_ASAP7_75t_SL)
     25.17  168.46 ^ rebuffer4674/Y (BUFx6f_ASAP7_75t_SL)
     26.47  194.93 ^ rsp_west_rdata[21] (out)
    185.00   data required time
     -9.93   slack (VIOLATED)

The top misses the target by 58 ps. What is left are the verdict capture
and the tree walk of place-04, 194 ends in all::

    182 u_verdict.g_partition[].u_capture.g_bit[].bit_q/D    -90.4 ps
     11 u_tree.u_nodes.u_ram/addr_in[]                       -75.6 ps
      1 u_verdict.g_partition[].taken_q/D                    -39.5 ps

The capture path spends 212 ps between partition 0's west pin and the
capture flops, in six buffers of the enable tree that the incoming
``hit_west_valid`` drives (23 loads on the widest branch).

place-07: hit valids in the middle of the edge
----------------------------------------------

Moving the four ``hit_west_valid`` pins from the south end of the hit bus to
the middle band of the partition edge, level with the middle of their vectors,
was meant to halve the reach of the enable tree. It gave -94.3 ps and
-14.8 ns on the top, no better, and was taken back. The valid fan-out itself
has to change in the RTL.

Not checked: hold, which waits for the clock tree, and shift-mode timing.
