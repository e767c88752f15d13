bench-load-01: the dense functional load in every group
=======================================================

The specification now defines dense partial matches per group. In each of the
16 groups, averaged after each byte pair over the back-to-back window, at
least a quarter of the 256 positions must be set in ``S`` and at least an
eighth must change from one pair to the next. The payload must draw on all 64
classes with mask entries that differ between classes, and the tree must have
its leaves at the eighth level. The workload of bench-frames-01 used two
classes and a shallow tree, and its 58.4% was a mean over the slice, so we
rebuilt it.

Workload
--------

The workload run no longer takes the common configuration. It writes its own
tables after pausing the slice:

- 64 byte values, one for each class in every partition, in a random order
  per partition. The payload draws its bytes from these values alone.
- Every mask entry of every class in every word of the 16 groups, with about
  75% ones, so 8,192 mask writes.
- Start (25%), loop (50%) and final (6%) vectors in every word, and the state
  of one flow per partition (50%).
- A tree full to the eighth level. Node n tests a key byte and goes on to
  node 2n + 1, or 2n + 2 when the test holds, so nodes 0 to 126 test and
  nodes 127 to 254 are leaves. Half of the tests compare one bit, half compare
  the whole byte with ``>=`` against a payload value.
- Eight leaf indices with random rule vectors. The first enables no rule, so
  some packets never match, and the verdict's rule field depends on the walk.

The shares are taken from the reference model. For each packet of the window
the model runs the flow from its state at the packet's start and sums, per
group, the set bits of ``S`` after each pair and the bits that differ from the
pair before (for the first pair, from the state loaded). Each group's sums are
divided by 256 times the pairs of its partition. The window is the one of the
rate figure, frames 40 to 291, with 63 frames in each partition.

The run fails when:

- the lowest group is below 25% set or 12.5% changing,
- the window's payload of a partition misses a class,
- two classes of one group have equal mask entries,
- a walk in the window ends at a leaf above the eighth level,
- ``s_axis_tready`` or ``s_axis_tvalid`` is low in the window,
- the rate is under 99.5 Gb/s, no packet matches, or ``LAT_MAX`` is outside
  9 to 12.

Every verdict is still checked against the model, so a walk that takes a
wrong branch or stops early shows as a wrong rule field.

Results
-------

Seed 1, on the current RTL::

    partition 0, set and changing per pair: group 0 57.6% 38.6% group 1 56.7% 39.6% group 2 58.4% 39.8% group 3 54.1% 40.3%
    partition 1, set and changing per pair: group 0 57.9% 37.9% group 1 53.0% 37.4% group 2 53.0% 37.6% group 3 56.4% 39.2%
    partition 2, set and changing per pair: group 0 57.8% 39.4% group 1 56.6% 39.5% group 2 57.5% 38.6% group 3 55.2% 38.8%
    partition 3, set and changing per pair: group 0 61.0% 39.4% group 1 60.9% 41.0% group 2 55.2% 38.8% group 3 58.8% 39.9%
    workload window 2016 cycles, 16128 bytes, 286 of 300 packets matched
    mean over the groups 56.9% set, 39.1% changing
    FIGURE gbps 100.0
    FIGURE partial_match_pct 53.0
    FIGURE partial_change_pct 37.4
    FIGURE load_start_ns 113220.800
    FIGURE load_end_ns 114511.040
    LAT_MAX after the workload 9
    packets 300, verdicts 300, matches 286 on 21 rules, bytes 19200, AHB transfers 9556 (waits 6 to 11)

==================== =============== =============== ========
Figure               Lowest group    Mean of 16      Bound
==================== =============== =============== ========
set in ``S``         53.0%           56.9%           25%
changing a pair      37.4%           39.1%           12.5%
==================== =============== =============== ========

Before, the slice-wide mean was 58.4% set. Changes were not measured.

Checks seen to fail
-------------------

Each bad input is a copy of the bench, edited and built outside the work
tree, run at seed 1 on the same RTL.

- Too few changing positions: every class mask all ones except its own bit,
  and every loop bit set. ``S`` settles near all ones and barely moves, and
  only the change check fails::

      FIGURE partial_match_pct 94.8
      FIGURE partial_change_pct 0.6
      BENCH FAIL 114577000000 ps: partition 0 group 1 changes 0.6% of its positions a pair over the workload, at least 12.5% are wanted

- A group left empty: partition 2 group 1 with no start bits and a zero flow
  state. Both share checks fail on that group::

      BENCH FAIL 114577000000 ps: partition 2 group 1 holds a partial match in 0.0% of its positions over the workload, at least 25% are wanted
      BENCH FAIL 114577000000 ps: partition 2 group 1 changes 0.0% of its positions a pair over the workload, at least 12.5% are wanted

- A shallow tree and a missing class in one run: leaves from node 63 on, at
  the seventh level, and a payload that leaves out the last byte value. The
  verdicts still agreed, since model and RTL walk the same table, so only the
  new checks see it::

      BENCH FAIL 114577000000 ps: the workload payload of partition 0 reaches 63 of the 64 classes
      (the same for partitions 1 to 3)
      BENCH FAIL 114577000000 ps: 252 workload walks end off the eighth level, the first at level 7

The equal-mask check was not seen to fail on its own. In the first bad input
every mask differs by its own bit, so it rightly passed there.

Run times
---------

The workload run now spends almost all of its time on 9,556 AHB writes, at
about 12 ns each, before the load starts at 113 us instead of 11.6 us. The
8,192 mask writes cannot be cut without leaving classes undefined, which the
model cannot judge. The traffic itself is unchanged.

CPU seconds of each run from the sign-off command's logs, cores 12 to 14
shared with the bad-input runs during the second:

==================== ======== ========
Run                  Before   After
==================== ======== ========
workload             7.9      71.9
latency              4.1      4.2
long                 7.9      6.3
frames               14.4     13.9
backpressure         5.8      4.3
flows                18.4     14.1
core_reset           5.1      5.0
fabric_reset         4.7      4.5
both_resets          4.8      3.3
config               7.5      6.9
random               4.2      4.8
shift                9.6      9.4
total                94       149
==================== ======== ========

The sign-off bench took 246 s before and 496 s after, the second at a heavier
load. It fails as before on the frames run alone, which waits for the
overflow store::

    FAIL  bench        15 of 16 items passed, 496 s
    figures: bench_gbps=100 bench_partial_match_pct=53 bench_partial_change_pct=37.4 bench_load_start_ns=1.1322e+05 bench_load_end_ns=1.1451e+05 ...

Alone on one core the workload takes 76.7 s. The other runs are unchanged.

Not checked
-----------

- That the node table and the mask SRAMs are read in every cycle. The ports
  do not show it, and it follows from the walk timing and the pipeline of the
  specification.
- The shares in the RTL's own ``S``. They come from the model, which agrees
  with every verdict of the window.
- The power check's window, which the sign-off configuration does not yet
  take from ``load_start_ns`` and ``load_end_ns``.
- The run on the synthesized and final netlists, coverage and mutants. At
  its new length the workload adds about a minute to every gatesim and mutant
  pass.
- ``s_axis_tready`` falling in the window was not provoked again. The check
  is the one that failed in bench-frames-01 with 1,520-byte frames.
- A model whose walk is wrong was not run against the RTL, so the claim that
  the verdicts cover the walk rests on the rule field. Eight leaf indices
  with different rule vectors give 21 distinct rules over the run.
