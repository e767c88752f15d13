bench-mutants-08: the core registers back in the top's mutation runs, and the partition's survivors
===================================================================================================

The top's mutation check drew nothing from two modules, which its
configuration kept out. Commit ``34ef92e`` writes the word merge of the
table read-modify-write in ``sme_core_regs`` as a loop over the eight words
with constant slices, so the reason for the first keep is gone. The reason
for the second, a simulator fault in ``sme_reset_sync``, had never been shown
in a small case. We removed the first keep, showed the second fault in a
case of one flop pair, and then ran the mutants of both levels on the bench
with the slice's assertions switched on after the first reset (``44a9b8b``
on main).

What is kept out
----------------

================== ============================================ ============================================
Module             Before                                       Now
================== ============================================ ============================================
``sme_core_regs``  kept: Yosys wrote the merge as a select      drawn. Mutants 12, 21 and 103 of the top
                   with a negative base, which Verilator read   fall in it (the partition select, the
                   as zeros for every word but 0                request synchroniser and a key offset
                                                                write), and all three are caught
``sme_reset_sync`` kept, with a reason that no case showed      kept, with a reason that names the case
                                                                below
================== ============================================ ============================================

The partition's configuration keeps nothing out, before or now.

The reset synchroniser in the mutation build
--------------------------------------------

The mutated netlist of the top writes the second flop of
``u_core_reset_sync`` with its clear behind the select bit of a lost-reset
mutant, which a plusarg sets at time zero::

    always @(posedge _17135_, negedge _20212_)
      if (!_20212_) _27947_ <= 1'h0;
      else _27947_ <= _27946_;
    assign _20212_ = core_rst_n | _20315_[57];

With both keeps removed (``probe-1``), the run with no mutant on failed four
runs, so the check judged no mutant::

    error run: with no mutant on, run test=flows,seed=3 of sme_tb does not pass on the RTL as Yosys
    reads it: BENCH FAIL 10271000000 ps: s_axis_tready is not low during a core reset

The core_reset, both_resets and shift runs failed on the same line. In the
C++ that Verilator 5.046 wrote for that build, ``_20212_`` is assigned only in
the settle code that runs at time zero, while the trigger of the flop reads
it at every step. The flop is therefore never cleared by the reset. It takes
the cleared first flop at the next edge, so the core reset reaches
``s_axis_tready`` one cycle late. With ``sme_reset_sync`` kept
(``slice-mutants-1``), every run passes with no mutant on.

The small case
--------------

``tests/cases/reset_select_sync.sv`` holds the flop pair as the mutation
build writes it, and ``reset_select_sync_tb.sv`` takes the select bit from a
plusarg at time zero and writes ``rst_n`` from class methods only, as the
slice's bench writes its resets. It lowers ``rst_n`` 0.1 ns after a clock edge
and prints both flops 0.1 ns later against the values that the language
gives. A clear that did not act at once stops the case with ``$error``::

    verilator --binary --timing --top-module reset_select_sync_tb -Mdir build/reset_select_sync tests/cases/reset_select_sync.sv tests/cases/reset_select_sync_tb.sv
    build/reset_select_sync/Vreset_select_sync_tb

    mutant 4, 0.1 ns after rst_n fell: meta 0 sync 1, the language gives meta 0 sync 0
    [5000] %Error: reset_select_sync_tb.sv:57: Assertion failed in reset_select_sync_tb.unnamedblk1: the asynchronous clear of sync did not act at once

================================================================ ======== ========
Build or variant                                                 ``sync`` Verdict
================================================================ ======== ========
Verilator 5.046, ``--binary --timing``                           1        fails
the same with ``--x-initial unique --x-assign unique``           1        fails
the same with ``-fno-dfg``                                       1        fails
the same with ``-O0``                                            0        clears
``rst_n`` also written once from the initial block (scratch)     0        clears
``+mutant=1``, the lost reset switched on                        1        passes
the project's simulator                                          0        passes
================================================================ ======== ========

The ``sync`` column gives the flop 0.1 ns after the fall. With the lost reset
switched on, the language gives 1 as well.

Note that the slice's bench also writes ``core_rst_n`` once from its initial
block, and the slice's build still computes the OR only at time zero. The
case shows the fault itself, but not every condition under which the
simulator makes it.

Figures
-------

Every run was ``taskset -c 8-12 signoff run signoff/NAME.toml --only
lock,design,bench,mutants -j 5 --out /var/cache/eidsvoll-sme/h2/OUT``. The
draw is the default one. The bars are 26 of 30 over all modules and 14 of 20
in control logic.

============== ============================ ========== =========== ========================
Level          Run                          All        Control     Survivors
============== ============================ ========== =========== ========================
top            bench-mutants-06, core       28 of 30   19 of 20    7, 14, 94
               registers kept
top            ``slice-mutants-1``          28 of 30   19 of 20    7, 15, 94
top            ``slice-mutants-2``          28 of 30   19 of 20    7, 15, 94
partition      ``partition-mutants-1``      26 of 30   19 of 20    0, 20, 24, 28, 99
partition      ``partition-mutants-2``      28 of 30   20 of 20    20, 24
============== ============================ ========== =========== ========================

The second run of each level has the two new checks below and main merged at
``a4e9778``, which brings the pause pulse cases into the flows run. At the
top, mutants 17, 19, 20 and 22 were set aside by rule and redrawn, and in the
partition mutant 6.

Survivors of the top
--------------------

The three are the survivors of bench-mutants-07. Mutant 14 there is 15 now.
The mutated netlist makes the same three changes: ``slot_first`` of feeder 1
holds ``slot_first ^ 1`` when ``send`` is low (7), ``valid_p1`` of
``u_part0`` takes ``(rst_n | 1) & valid_p0`` (15), and ``slot_flow`` of feeder
0 loads on ``send | 1`` (94). None of them is seen at the ports in functional
mode, for the reasons of bench-mutants-07, and mutant-proofs-01 proves it for
7 and 94, and for 15 from any state that the RTL and the mutant share once
the first reset has reached the partitions. We ran those proofs again on
this RTL, which has the group's ``packet_open`` register of ``0f1b2c7``::

    make mutant-proofs FORMAL_CPUS=8-12 MUTPROOF_DIR=/var/cache/eidsvoll-sme/h2/mutproof \
        PROOFS="feeder_07 feeder_94 partition_tags partition_14 slice_reset_order slice_07 slice_94 slice_14"

===================== ======= ====== ==================================
Proof                 Verdict Time   Merged and related register bits
===================== ======= ====== ==================================
``feeder_07``         PASS    1 s    252 and 7
``feeder_94``         PASS    1 s    252 and 7
``partition_tags``    PASS    18 s   13,548 and 22
``partition_14``      PASS    5 s    13,570 and 0
``slice_reset_order`` PASS    2 s
``slice_07``          PASS    97 s   63,584 and 116
``slice_94``          PASS    90 s   63,584 and 116
``slice_14``          PASS    25 s   63,700 and 0
===================== ======= ====== ==================================

The eight proofs took 5 min 38 s. The wrong claims of mutant-proofs-01 were
not run again.

Survivors of the partition
--------------------------

====== ================================== ============================================ ====================================
Mutant Place                              Change                                       Answer
====== ================================== ============================================ ====================================
0      ``sme_group.sv:334``,              hit 118 is not kept from one pair to the     held-hit walk in the flows run,
       ``g_group[2]``                     next, so only a hit in the last pair counts  caught in ``partition-mutants-2``
28     ``sme_group.sv:272``,              ``packet_open`` is never set, which is the   pause pulse cases from main, in the
       ``g_group[0]``                     group before ``0f1b2c7``                     flows run, caught
99     ``sme_char_decode.sv:30``          class entry 120 is written by every access   class-table readback in the shift
                                          whose entry field is 120, writes or not      run, caught
20     ``sme_group.sv:234``,              ``load_q[217]`` is cleared instead of held   not seen at the ports (below)
       ``g_group[0]``                     in every cycle without a read return
24     ``sme_group.sv:276``,              ``idle`` ignores a pair in P1                not seen at the ports (below)
       ``g_group[0]``
====== ================================== ============================================ ====================================

Mutant 28 failed the flows run in ``partition-mutants-2`` on the read-back of
the flow's entry after a pause pulse::

    BENCH FAIL 41421000000 ps: read 12814 returned 1e3e71aa, expected 1e3e71a8

We take 20 and 24 as changing nothing at the ports in functional mode.

- 20. ``load_q`` is read in three places: as the starting state of a first
  pair in P3 (``load_p3``), in the merge of a configuration write of a
  flow-state word in step 3, and as read data in step 3 of a configuration
  read. The SRAM read for the first pair is issued in P1 and returns in P2,
  and that of a configuration access is issued in step 1 and returns in step
  2. Every read of ``load_q`` therefore falls in the cycle right after its
  read return, when the register holds ``flow_rdata``. The mutant only
  changes the cycles after that one.
- 24. With a pair in P1 and nothing else in the group, the pair is the first
  of a packet, because ``packet_open`` is set by every pair but a last one.
  Under a pause the mutant then clears ``live_valid`` one edge early, at
  cycle t + 1, and the pair's ``clear_p3`` sets it again at the end of t + 2,
  as in the RTL. ``live_valid`` is read only through ``same_flow``, which
  counts only for the next first pair. The RTL's own assertions
  (``first_spacing1`` to ``first_spacing3``) keep first pairs at least four
  cycles apart, so that pair reads ``live_valid`` at t + 4 at the earliest,
  when both agree again.

New checks
----------

Both went into existing runs, because the bench list holds the twelve runs
that the sign-off allows.

- Held-hit walk (flows run). After the position walk, partition 0 walks one
  state bit through one group at a time, three bytes a packet, from three
  starting positions, 1,020 packets in all. Each verdict names the position
  reached by the packet's first byte, and the second pair only hits higher
  positions, so every position 1 to 255 of every group of partition 0 must
  keep its first-pair hit to the end of the packet. The walk also checks
  that the model gives every packet that verdict.
- Class-table readback (shift run). After the class-table packets, every
  entry of partition 0's class table is read back. Before, the entries were
  only checked by traffic right after they were written.

Each was seen to fail on a scratch copy of the RTL with one fault, outside
the repository, built with the sign-off's Verilator options. The unchanged
bench passed both faulty copies.

=================================================== ====== ==================================================
Fault                                               Run    First failing line
=================================================== ====== ==================================================
group 2 drops its kept hit at position 118          flows  ``verdict of packet 1785 is bb8006f9 (match 1
                                                           rule 119 context 00), expected bb0006f9 (match 1
                                                           rule 118 context 00)``
entry 120 written by every access with field 120    shift  ``read 101e0 returned 00000000, expected
                                                           0000000e``
bench copy walking a byte whose masks are not ones  flows  ``held-hit walk: 2 of 1020 packets name the
                                                           position of their first byte``
=================================================== ====== ==================================================

The sign-off's mutant runs of 0 and 99 in ``partition-mutants-2`` fail on the
same lines as the first two faults.

The walk's count is kept in a queue, because Verilator 5.046 folds a counter
that is set before a loop of timed calls (bench-mutants-07).

Run times
---------

=========================== ============ ============ ============ ============
Run                         Cycles       Cycles       Time before  Time after
                            before       after
=========================== ============ ============ ============ ============
flows, seed 3               45,562       59,048       9.6 s        12.0 s
flows with the pause pulses              84,516                    16.8 s
shift                       29,732       34,932       6.0 s        7.0 s
=========================== ============ ============ ============ ============

The cycles are the runs' own figures. The times before are from
``slice-mutants-1``, those after from our build on one core, and the flows
run with the pause pulses from ``slice-mutants-2``. The sign-off's bench gave
"the runs took 64 s in all" before and 73 s after, both over the 40 s aim.

================================ ========= ========================================= ===========
Output                           Level     Content                                   Time
================================ ========= ========================================= ===========
``probe-1``                      top       both keeps removed, before ``44a9b8b``    2 min 51 s
                                           (bench failed on an assertion, mutants
                                           failed with no mutant on)
``probe-2``                      top       a placeholder reason, refused by the      1 min 40 s
                                           configuration check
``slice-mutants-1``              top       ``sme_core_regs`` drawn                   14 min 9 s
``partition-mutants-1``          partition as on main                                7 min 47 s
``slice-mutants-2``              top       new checks, main merged                   14 min 16 s
``partition-mutants-2``          partition new checks, main merged                   7 min 42 s
``mutproof``                     top       the eight proofs of the top's survivors   5 min 38 s
================================ ========= ========================================= ===========

runs.csv has no row for mutation runs, so none was added.

Not checked
-----------

- The held-hit walk and the readback cover partition 0 only. A mutant of
  the top in another partition's group or class table is caught only if the
  random tables reach it. Position 0 of a group is reached only through the
  start vector and is not walked.
- Mutants 20 and 24 rest on the reasoning above. No proof was written for
  them.
- The small case reproduces the fault of the mutation build but not the
  exact condition in the slice's bench, as noted above.
- Coverage and gate-level simulation were not run on these commits.
- The bench takes 73 s in the sign-off's measure, and the flows run is now
  its longest run.
