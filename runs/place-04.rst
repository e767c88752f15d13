place-04: top placement, clock gates and the column's long paths
================================================================

The first placement of ``sme_slice`` missed by 250 ps. The worst path ran
from ``g_feeder[3].u_feeder.pointer_q[1]`` to the read clock gate of packet
buffer 3, with 470 ps of repeaters after 340 ps of logic. All ten clock gates
of the top (eight packet-buffer gates, the node-table and rule-table gates)
had been placed at x = 470 to 495 um, in the channel between partitions 2 and
3, far from their SRAMs at x = 53 um.

Cause: the gates' test enables are tied low, and synthesis gives one tie cell
to many pins, among them about 900 tied inputs of the partitions (the unused
feeder slots of partitions 1 to 3). The shared tie net pulled the gates
towards the partitions.

Fix: ``repair_tie_fanout`` before global placement gives each tied pin its
own tie cell. The gates now stand beside their SRAMs (x = 28 to 50 um), and
the worst slack rose to -155 ps (place-05), then -145 ps with the final RTL.

============ ============ ============ ==========
Run          Setup WNS    Setup TNS    Hold WNS
============ ============ ============ ==========
place-04     -250.4 ps    -43.2 ns     14.7 ps
place-05     -154.6 ps    -42.3 ns     16.2 ps
final        -144.5 ps    -30.1 ns     -0.1 ps
============ ============ ============ ==========

RTL paths at fault
------------------

What remains is logic in the column, which the RTL must shorten. The
partitions keep their budgets at the top: partition 3's hit register reaches
its west pin at 141 ps (budget 185), each feedthrough takes 96 to 106 ps
(budget 125), and the hit vector reaches partition 0's west pin at 480 ps
(budget 560).

=================================================== ======= ====== ================================
End                                                 Ends    WNS    Cause
=================================================== ======= ====== ================================
``u_verdict.g_partition[k].u_capture`` bits         343     -145   ``hit_west_valid[3]`` of
                                                                   ``u_part0`` enables all 256
                                                                   capture flops; 260 ps from the
                                                                   pin to the flops, budget 60 ps
``u_verdict.g_partition[k].taken_q``,               2       -93    the same valid, through the
``capture_valid_q``                                                buffer tree of the enables
``u_tree.u_nodes.u_ram/addr_in``                    11      -71    node data to next address in one
                                                                   cycle: 17 gates, 495 ps of logic
                                                                   and 135 ps of wire to the pins
``u_ingress.packet_partition_q``, ``ready_q``,      10      -62    skid ``read_pointer`` selects the
``u_skid.count``, ``inside_packet_q``                              head beat, decodes its partition
                                                                   and the queue-full terms: 17 to
                                                                   19 gates, 630 to 660 ps
``u_key_extract.u_key`` bits                        128     -30    the same head-beat select feeds
                                                                   the key byte enables
=================================================== ======= ====== ================================

The capture path, from the placed timing report::

    480.40  v u_part0/hit_west_valid[3] (sme_partition)
     36.85  517.25 v rebuffer3054/Y (BUFx6f_ASAP7_75t_SL)
     ...
     30.38  611.24 v rebuffer4408/Y (BUFx12f_ASAP7_75t_SL)
     21.86  681.75 v _50992_/Y (AND2x2_ASAP7_75t_SL)
    588.85   data required time
    -93.11   slack (VIOLATED)

Suggested RTL changes, for the RTL's authors: capture the hit vector in every
cycle and register the valid alone (the partition holds its hit register
until the next packet end), compute both candidate node addresses (child and
child + 1) beside the test so that only a last select stands before the node
table's pins, and register the head beat's partition in the
skid buffer.

Not checked: hold (ideal clocks; the repair comes with the clock tree), and
the shift mode, which the placement does not time.
