bench-mutants-07: the three survivors of signoff-05
===================================================

The top's mutant check in signoff-05 left three survivors, the same three
as in bench-mutants-06. We read each change in the mutated RTL of that run
before writing tests for it:

====== =================================== ============================================
Mutant Place                               Change
====== =================================== ============================================
7      ``sme_feeder.sv`` line 173,         the hold input of ``slot_first`` is inverted,
       ``g_feeder[1]``                     so the flag toggles in every cycle without
                                           ``send`` and loads ``pair_first`` on ``send``
14     ``sme_partition.sv`` line 204,      ``valid_p1`` is not cleared by ``rst_n``
       ``u_part0``
94     ``sme_feeder.sv`` line 173,         ``slot_flow`` alone loads ``word_context``
       ``g_feeder[0]``                     in every cycle
====== =================================== ============================================

Note that mutant 7 does not load the inverse of ``pair_first``. That change
would give every packet of partition 1 longer than two bytes a wrong
verdict in every run, and it could not have survived.

Why no port sees them
---------------------

We conclude that none of the three changes anything at the ports in
functional mode, and we claim no kill.

- 7 and 94. At every edge ``slot_valid`` takes ``send``. On ``send`` both
  mutants load the same value as the RTL, so ``slot_first`` and
  ``slot_flow`` differ from the RTL only while ``slot_valid`` is low. The
  partition registers the valid bit and the tags at the same edge, P0 to P2,
  and every reader qualifies the tag with that valid bit: the first-pair
  report (``slot_valid & slot_first``), ``read_issue`` (``pair_valid &
  pair_first``), ``clear_p3`` and ``load_p3`` (``valid_p2 & first_p2``).
  ``pair_flow`` reaches the flow-state address and ``read_flow`` only
  through ``read_issue``, and the bypass compare only through ``load_p3``.
- 14. The reset reaches partition 0 two core cycles after the feeders
  (``core_reset_q`` and the partition's own ``rst_n`` register), and the
  feeders clear ``slot_valid`` at their first reset edge. At partition 0's
  first reset edge ``valid_p0`` is therefore already 0, so ``valid_p1``
  takes 0 with or without its reset, and it stays equal to the RTL's in
  every later cycle. The two can differ only at the first edges after
  power-up from a random state, inside the reset, where every reader of
  ``valid_p1`` is reset for at least one more edge. A stale first pair
  there issues one flow-state read into ``load_q``, which is loaded again
  before any use, and writes nothing, since ``write_pending`` is reset.

Test mode runs the logic on staggered shift clocks, where ``slot_flow``
bits are sampled by other phases than ``valid_p0``. The interface note
defines no capture behaviour in that mode, so we take it as no legal use.

New checks
----------

The bench list already holds twelve runs, the most the sign-off allows,
so both checks went into existing runs.

- The flows run now sends gap sequences (pattern 0010110, 1 to 4 bytes) in
  partitions 0 and 1 with 0 to 11 idle beats before every packet, so that
  the slot stands empty for a varying number of cycles between packets.
  Each packet is chosen so that a wrong starting state changes its verdict,
  and the run fails when fewer than a quarter of them can tell. On the RTL
  51 of 168 packets can tell.
- The core_reset run now ends with 15 core resets, each cutting a packet of
  1 to 6 bytes of partition 0 at 0 to 42 core cycles after its last beat.
  After each reset the bench pauses the partition and reads back the
  flow's entry in every group. An entry must hold the state from before or
  after the packet, or after it when the verdict was given. Another flow's
  entries must be unchanged. The read state carries the model on, so the
  flow needs no rewrite. On the RTL 12 of the 15 packets lost their verdict.

Each check was seen to fail on a bad input, a scratch copy of the RTL with
one deliberate fault, with a bench copy that runs the new part alone:

======================================= =========================================================
Fault                                   First failing line
======================================= =========================================================
feeder 1 flags every pair of the first  ``verdict of packet 37 is 00260025 (match 0 rule 0
word as first                           context 4c), expected 91a60025 (match 1 rule 35 context 4c)``
feeder 0 gives the first pair the       ``verdict of packet 2 is ad108002 (match 1 rule 90
flow of the packet before               context 21), expected 95908002 (match 1 rule 43 context 21)``
a core reset writes zeros into the      ``group 0 entry of flow 0 after a core reset 0 cycles past
entry of the flow that ran last         the last beat is neither the state before the packet nor
                                        after it``
======================================= =========================================================

Runs
----

Every run used the simulator's Verilator front end on our own build (cores
0 to 2, one run a core) with ``+period_ns=0.64``. Each mutant was applied
by hand to a copy of rtl/ under the build folder. The times are wall
clock.

=============================== ====================== ========================== =======
Run                             RTL                    Result                     Time
=============================== ====================== ========================== =======
gap sequences alone             RTL                    pass                       18.6 s
gap sequences alone             mutant 7               pass                       15.1 s
gap sequences alone             mutant 94              pass                       15.8 s
flows, seed 3                   mutant 7, mutant 94    fail at 10.7 us (below)    60, 76 s
resets in flight alone          RTL                    pass                       17.2 s
resets in flight alone          mutant 14              pass                       14.0 s
both_resets, random start       mutant 14              pass                       14.9 s
core_reset                      mutant 14              pass                       26.6 s
core_reset                      RTL                    pass                       22.9 s
=============================== ====================== ========================== =======

On the RTL the other runs of the bench list gave:

=============================== ========================== =======
Run                             Result                     Time
=============================== ========================== =======
workload                        pass                       103.7 s
latency                         pass                       29.6 s
long                            pass                       37.0 s
frames                          pass                       44.7 s
backpressure, seed 2            pass                       16.1 s
flows, seed 3                   fail at 10.7 us (below)    60.0 s
fabric_reset                    pass                       17.5 s
both_resets, random start       pass                       19.2 s
config                          pass                       31.6 s
random, seed 11                 pass                       18.4 s
shift                           pass                       55.7 s
=============================== ========================== =======

The flows run at seed 3 fails on our build before the new part, in the
core reset section, on the RTL and on both mutants alike, and so does the
unchanged bench of ``2fa957e`` (45.5 s)::

    BENCH FAIL 10697970000 ps: no flow state of partition 1 tells itself apart from zero

Our build draws other random numbers than the sign-off's Verilator, which
passed this run in signoff-05, and the telling packets come from random
tables (bench-mutants-06). The gap sequences run after it and pass in the
same run, 51 of 168 packets telling.

The sign-off's bench
--------------------

The sign-off's bench group builds the bench with Verilator 5.046 and its
own options. There the flows run passed, but the core_reset run failed at
the end of the new part::

    reset in flight: 0 of 0 packets lost their verdict
    BENCH FAIL 11833000000 ps: the resets in flight did not fall both before and after a verdict

The loop did run, since the run ended at 11.8 us against 11.5 us on our
build. The generated C++ shows the cause. Verilator had printed the
constant text ``0 of 0`` and made the self-check unconditional. Its
lifetime optimization replaced ``lost`` and ``offsets`` after the loop by
the constants they were set to before it. The loop body raises both, but
it calls timed tasks and holds no event control of its own. With
``-fno-life`` the generated code prints both counters. A short bench
shows the fault with ``verilator --binary --timing`` alone: a class task
that sets ``total = 0``, then runs five times ``total++`` and a call to a
task holding ``@(posedge clk)``, prints ``total 0``. A counter declared in the
class instead of the task is folded too. A queue is not.

We keep one entry a reset in a queue (``lost_verdict``) and count it after
the loop with ``sum()``. The check and its self-check are unchanged. In
the new code the entry checks (``as_before`` and ``as_after``) and the
final condition are still read from variables, which we confirmed in the
generated C++.

========================================== ===================== ======================
Run                                        Before (``8878a7b``)  After (``8d3951d``)
========================================== ===================== ======================
sign-off bench group                       15 of 16 items        16 of 16 items, 387 s
core_reset, sign-off's Verilator build     0 of 0, fail          12 of 15 lost, pass
core_reset, our build                      12 of 15 lost, pass   12 of 15 lost, pass
flows seed 3, sign-off's Verilator build   82 of 168, pass       82 of 168, pass
========================================== ===================== ======================

We applied the seeded reset fault (zeros written into the flow's entry
during a core reset) again, with the new bench:

- In the simulator's Verilator front end, with the bench copy that runs
  the new part alone, the first failing line is the same as above, after
  18.7 s.
- In the sign-off's Verilator build, the whole core_reset run first fails
  an older check (``verdict of packet 14 is 0000000e``) and then the new
  one, ``group 0 entry of flow 0 after a core reset 0 cycles past the last
  beat is neither the state before the packet nor after it``, and stops
  after 5 errors.
- In the simulator's Verilator front end, the whole core_reset run fails
  the same way (packet 32 first, then offset 6).

Not checked
-----------

- No mutant was killed. The three stay survivors for the reasons above,
  and the bar of the top's check allows them.
- The sign-off's mutant check was not run on these commits. On our build
  the twelve runs take 456 s together, and the workload alone takes 104 s.
  In the sign-off's own build the runs took 106 s, still far above the
  40 s aim.
- The seeded reset fault was run in the sign-off's Verilator build only as
  the whole core_reset run, where an older check fails first.
- The flows run at seed 3 was not seen to pass on our build.
- Gate-level simulation was not run.
