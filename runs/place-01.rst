place-01: feedthrough buffers along the partition edge
======================================================

The first full placement of ``sme_partition`` missed the clock by 104 ps. The
worst paths were all feedthroughs, such as ``hit_east_vec[442]`` to
``hit_west_vec[698]``::

    120.00  120.00 ^ input external delay
     13.94  143.32 v rebuffer8248/Y (INVx4_ASAP7_75t_SL)
    ...
     26.73  278.99 ^ rebuffer7150/Y (BUFx6f_ASAP7_75t_SL)
     20.51  312.45 ^ rebuffer8837/Y (INVx6_ASAP7_75t_SL)
    324.26   data arrival time
   -104.26   slack (VIOLATED)

The two pins are at the same height (y = 228.3 um), but the buffers of the
path stood at y = 225, 197, 171, 133, 153 and 184 um, all at x = 0.6 to 1.0 um.
The SRAM columns are set back 3 um from the edges, and the rows between the
edge and the SRAMs, and between the SRAM rows, were kept. The placer filled
those narrow rows with feedthrough buffers and slid them along the edge.

Fix: the floorplan cuts every row to the logic strip between the two SRAM
columns (``flow/sme_partition/macros.tcl``). A first attempt with hard
blockages over the SRAM columns failed ``check_placement``, because the taps
and end caps in those rows then stood under a blockage.

============ ============ ============ ==========
Run          Setup WNS    Setup TNS    Hold WNS
============ ============ ============ ==========
place-01     -104.3 ps    -15.8 ns     -3.0 ps
place-02     -40.7 ps     -18.9 ns     20.3 ps
============ ============ ============ ==========

Placement only, ideal clocks, estimated parasitics at SS.
