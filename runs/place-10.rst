place-10: tied inputs east of the last partition
================================================

A trial global route on the placed top (not part of the flow, layers M2 to
M7) finished with congestion. All 10,080 crowded cells but 60 lay over
``u_part3``, where the top has no horizontal layer: the partition blocks M2
to M6, and M7 runs north-south. The nets were the 805 tied inputs on
``u_part3``'s east edge (``hit_east_*``, ``rsp_east_*``, ``done_east``).
``u_part3`` is flush with the east core edge, so no row stands east of it,
and each pin's tie cell, with a buffer that repair added, stood west of the
partition in the channel at x = 499 um::

    net5350  u_part3_5350  BUFx8_ASAP7_75t_L  Y                  499.1  197.1
    net5350  u_part3       sme_partition      hit_east_vec[397]  (east edge)

Fix: after the tie cells are split, the placement script gives those 805
pins 14 shared tie nets (64 pins each, by height), whose tie cells are fixed
in the south channel under ``u_part3``. The nets climb the 2.3 um die margin
east of the partition, and repair leaves them alone. The trial global route
then finished without congestion on the top (and the partition routes
clean as well), and the top's timing improved too, since the buffers that
had driven the tied pins from the far side are gone.

============ ============ ============ ========================
Run          Setup WNS    Setup TNS    Trial global route
============ ============ ============ ========================
place-09     -15.0 ps     -0.08 ns     congested over u_part3
place-10     -7.5 ps      -0.03 ns     clean
============ ============ ============ ========================

Not checked: detailed routing of the margin trunks, and the tie cells'
electrical limits, which their Liberty does not give.
