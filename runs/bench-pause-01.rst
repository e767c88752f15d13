bench-pause-01: flow state across a PAUSE pulse
===============================================

A packet must start from the state that the last earlier packet of its flow
in the partition left, and software may set ``PAUSE[k]`` and clear it again
at once in mid-traffic. Up to ``7b01792`` the group cleared its live-state
valid bit whenever the pause was seen with no pair in P1 to P3 and no
write-back pending. That also held while a packet's last pair waited in the
feeder for its rule vector, so the next packet of the flow read the
flow-state SRAM before that packet's write-back. ``0f1b2c7`` keeps the bit
while a packet is open. The bench had no case that showed the fault, so we
added one to the flows run.

The case
--------

The flows run now ends with pause pulses in partition 0, on the flow whose
entry the position walk wrote in every word:

- The start, loop, final and mask vectors of two classes are rewritten in
  every word of every group. A final bit is kept clear up to three positions
  above a start bit or above a loop bit that neither class clears, since such
  a position is hit from any starting state and would fix every verdict.
- Three one-beat packets (3 to 8 bytes) of the flow are offered on
  consecutive core cycles, and two AHB writes set ``PAUSE[0]`` and clear it
  at once. The pause reaches the groups while the second packet's last pair
  waits for its rule vector. This is run once with ``verdict_ready`` held low
  and once with every verdict taken at once.
- A sweep sends two packets of the flow back to back and starts the pause at
  each of the 26 cycles from the first packet's first pair in P1 to its
  write-back.
- The packets of each case are drawn with the reference model so that a lost
  update of the packet ahead changes both the last verdict and the entry.
- Every verdict is checked against the model. After each case the partition
  is paused, ``STATUS[0]`` is polled and the eight words of the entry are
  read back in all four groups.

The runs start on a core edge whose number is a multiple of 25, so the AHB
writes keep one phase against the packets (25 core cycles are 16 fabric
cycles). With the writes started 40 core cycles after that edge, the pause
is high in the groups for 11 cycles, from lead + 3 cycles after the first
packet's first pair.

Old and new RTL
---------------

We ran the sign-off bench on a worktree of ``7b01792`` with the new
testbench. The flows run fails at the first case, and the other eleven runs
pass::

    31248000000 ps: pause pulse: 3 packets of flow 0 in partition 0, lead 20, verdicts held
    BENCH FAIL 31343000000 ps: verdict of packet 1238 is 990004d6 (match 1 rule 50 context 00), expected 9c0004d6 (match 1 rule 56 context 00)
    BENCH FAIL 31778000000 ps: read 12808 returned 31e7fb82, expected 31e7fb83
    BENCH FAIL 31778000000 ps: read 12810 returned f9f7fff8, expected f9f7fff9

In a copy of the bench that takes the entry read back as the model's state
after each case and does not stop at five errors, both three-packet cases
and the sweep's leads -3 to 8 fail on ``7b01792``. These start the pause 0 to
11 cycles after the first packet's first pair, which is while its last pair
waits for the rule vector. Leads 9 to 22 pass there. Probes of the group's
signals in another copy showed the sequence of the three-packet case, counted from the first
packet's first pair: the second packet's first pair at 21, the pause in the
groups from 23 to 33, the valid bit cleared at 27, the third packet's read
of the SRAM at 35 and the second packet's write-back at 36.

On the current RTL all twelve runs pass at the slice and at the partition::

    PASS  bench        16 of 16 items passed, 138 s
            note: the runs took 69 s in all; over 40 s makes gatesim and mutants slow

Run time
--------

The flows run, alone on one core, once with the bench before the change and
once after:

============================ ============ ============
Flows run                    Before       After
============================ ============ ============
simulated time               29 us        45 us
core cycles                  45,562       71,069
wall time (two runs)         9.8, 10.4 s  15.4, 16.2 s
============================ ============ ============

Each case takes about 512 ns, of which 418 ns are the 32 reads of the entry
at 13 fabric cycles each. The setup writes take 2.1 us. The sign-off command
reported 63 to 74 s for all twelve runs before and 69 s after, with other
jobs on the machine. We found nothing to take back without dropping a read
or an offset.

Not checked
-----------

- Partitions 1 to 3. The leads were measured in partition 0, and the pulses
  run there only.
- A pause of a single cycle. Two back-to-back AHB writes give the shortest
  pulse that the ports can make, 11 cycles in the groups.
- A packet whose next pair waits for a buffer word rather than for its rule
  vector, and the sweep with ``verdict_ready`` low.
- The runs on the synthesized and final netlists, coverage and mutants.
- The flows run takes the bench further over the 40 s aim.
