check-floorplan-01: the floorplan check on a broken layout
==========================================================

``make check-floorplan`` reads each level's placed DEF with the flow's
settings and outline, and checks outline and aspect, utilization of the
region, keep-outs, macro places and orientation, pin sides and pin pairs,
routing and supply layers, the scan chains traced through the netlist, their
lengths, and the scan enable tree. On the placed design both levels pass
(partition 64.1% of its core, column 62.9%, chains 643 to 647 and 897 to 922
flops).

To see it fail, a copy of the partition's DEF was edited by hand: the group 0
lane 0 mask SRAM turned from MY to R0, and the group 1 lane 0 mask SRAM moved
up by 1 um. The check was run on it with ``FLOORPLAN_DEF`` pointing at the
copy::

    FAIL macro-orientation            12 SRAMs, wrong: g_group\[0\].u_group.u_mask0_ram.u_ram R0
    FAIL mask-pairs                   4 groups, 1 with lane SRAMs at different heights
    FLOORPLAN CHECK FAIL sme_partition: 2 failed

and make stopped with an error. Two faults of the check itself were found on
the way: the core area read back from a DEF follows the rows, which the
partition cuts to its logic strip, so the check now takes the sized core from
the outline; and the column-to-partition channel came out 10.01 um, which the
outline script now rounds the other way (9.96 um).
