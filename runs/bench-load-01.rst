bench-load-01: the dense functional load in every group
=======================================================

The specification defines dense partial matches per group. In each of the
16 groups, averaged after each byte pair over the back-to-back window, at
least a quarter of the 256 positions must be set in ``S`` and at least an
eighth must change from one pair to the next. The payload draws its bytes from
16 classes whose mask entries all differ, and the tree has its leaves at the
eighth level. The workload of bench-frames-01 used two classes and a shallow
tree, and its 58.4% was a mean over the slice, so we rebuilt it.

The first rebuild used all 64 classes. It met the shares but wrote 8,192 mask
words over the bus, which took the run from 8 to 72 s of CPU time. The
specification was then changed to 16 classes, and the workload now writes only
what its payload reads.

Workload
--------

The workload run does not take the common configuration. It pauses the slice
and writes its own tables:

- 16 byte values, the same in every partition. Each partition maps them to 16
  different classes drawn at random from the 64, so the class IDs differ
  between partitions. The payload draws its bytes from these values alone.
- The mask entries of those 16 classes in all 8 words of every group, about
  75% ones. A word equal to one already drawn for another class in the same
  group and word is drawn again. These are 2,048 mask writes, and every mask
  word that the traffic reads is written, so the model judges every read.
- Start (25%), loop (50%) and final (6%) vectors in every word, and the state
  of one flow per partition (50%).
- A tree full to the eighth level. Node n tests a key byte and goes on to
  node 2n + 1, or 2n + 2 when the test holds, so nodes 0 to 126 test and
  nodes 127 to 254 are leaves. Half of the tests compare one bit, half compare
  the whole byte with ``>=`` against a payload value.
- Eight leaf indices with random rule vectors. The first enables no rule, so
  some packets never match, and the verdict's rule field depends on the walk.

Class-table entries of the other 240 byte values and masks of the other 48
classes are left unwritten.

The shares are taken from the reference model. For each packet of the window
the model runs the flow from its state at the packet's start and sums, per
group, the set bits of ``S`` after each pair and the bits that differ from the
pair before (for the first pair, from the state loaded). Each group's sums are
divided by 256 times the pairs of its partition. The window is the one of the
rate figure, frames 40 to 291, with 63 frames in each partition.

The run fails when:

- the lowest group is below 25% set or 12.5% changing,
- the window's payload of a partition does not reach exactly the 16 classes
  configured for it,
- two of those classes have equal mask entries in some word of a group,
- a walk in the window ends at a leaf above the eighth level,
- ``s_axis_tready`` or ``s_axis_tvalid`` is low in the window,
- the rate is under 99.5 Gb/s, no packet matches, or ``LAT_MAX`` is outside
  9 to 12.

Every verdict is still checked against the model, so a walk that takes a
wrong branch or stops early shows as a wrong rule field.

Results
-------

Seed 1, on the current RTL::

    partition 0, set and changing per pair: group 0 59.1% 36.5% group 1 51.7% 35.4% group 2 58.4% 38.3% group 3 55.0% 35.4%
    partition 1, set and changing per pair: group 0 53.0% 34.9% group 1 56.6% 38.3% group 2 53.4% 37.1% group 3 61.7% 37.7%
    partition 2, set and changing per pair: group 0 57.0% 36.3% group 1 58.2% 38.3% group 2 56.9% 37.9% group 3 59.4% 36.3%
    partition 3, set and changing per pair: group 0 59.0% 38.7% group 1 59.2% 38.6% group 2 61.8% 37.4% group 3 60.8% 39.0%
    workload window 2016 cycles, 16128 bytes, 244 of 300 packets matched
    mean over the groups 57.6% set, 37.2% changing
    FIGURE gbps 100.0
    FIGURE partial_match_pct 51.7
    FIGURE partial_change_pct 34.9
    FIGURE load_start_ns 37188.800
    FIGURE load_end_ns 38479.040
    LAT_MAX after the workload 9
    packets 300, verdicts 300, matches 244 on 19 rules, bytes 19200, AHB transfers 3220 (waits 6 to 11)

The 19 rules are counted over the whole run.

==================== ============ ============ ============ ============ ========
Figure               64 classes,  64 classes,  16 classes,  16 classes,  Bound
                     lowest       mean         lowest       mean
==================== ============ ============ ============ ============ ========
set in ``S``         53.0%        56.9%        51.7%        57.6%        25%
changing a pair      37.4%        39.1%        34.9%        37.2%        12.5%
==================== ============ ============ ============ ============ ========

The lowest groups are partition 0 group 1 (set) and partition 1 group 0
(changing). Fewer classes leave the shares almost where they were, since every
class still has its own random mask.

Checks seen to fail
-------------------

Each bad input is a copy of the bench, edited and built outside the work
tree, run at seed 1 on the same RTL.

With 16 classes, a payload that leaves out the last byte value, and the mask
word of the second class in partition 1 group 2 word 5 copied from the first
class. The class check fails in every partition and the equal-mask check
fails on that word::

    BENCH FAIL 38545000000 ps: the workload payload of partition 0 reaches 15 of its 16 classes and 0 others
    (the same for partitions 1 to 3)
    BENCH FAIL 38545000000 ps: the workload gives equal mask entries to partition 1 group 2 word 5 classes 27 and 54

With 64 classes, on the bench before this change:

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

- A shallow tree: leaves from node 63 on, at the seventh level. The verdicts
  still agreed, since model and RTL walk the same table, so only the level
  check sees it::

      BENCH FAIL 114577000000 ps: 252 workload walks end off the eighth level, the first at level 7

The share and level checks are unchanged by the move to 16 classes and were
not failed again.

Run times
---------

Almost all of the workload run is configuration, at about 11.5 ns a transfer
(6 to 11 wait states each). The transfers fell from 9,556 to 3,220, and the
load now starts at 37.2 us instead of 113.2 us. The traffic is unchanged.

======================= ======== ========
Transfers               Before   After
======================= ======== ========
mask words              8,192    2,048
class-table entries     256      64
vectors and flow state  512      512
node words              510      510
rule words              64       64
key offsets             16       16
PAUSE, STATUS, LAT_MAX  6        6
======================= ======== ========

CPU seconds of each run from the sign-off command's logs (``--only bench``).
Both runs shared cores 12 to 14 with a bench build or a bad-input run:

==================== ======== ========
Run                  Before   After
==================== ======== ========
workload             78.5     27.3
latency              6.7      4.3
long                 6.2      10.5
frames               19.6     11.4
backpressure         5.0      4.8
flows                14.4     15.4
core_reset           7.3      4.9
fabric_reset         5.9      4.1
both_resets          5.2      4.4
config               6.9      6.5
random               7.0      3.9
shift                8.7      10.3
total                172      108
==================== ======== ========

The sign-off bench took 327 s before and 227 s after. It fails as before on the frames run alone, which waits for the overflow store::

    FAIL  bench        15 of 16 items passed, 227 s
            note: the runs took 108 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_gbps=100 bench_partial_match_pct=51.7 bench_partial_change_pct=34.9 bench_load_start_ns=37189 bench_load_end_ns=38479 ...

The other runs did not change, and their spread of up to 8 s either way is
the load on the machine. Run again one after the other on one core, the
workload took 85.5 s before and 29.8 s after. Beside the sign-off run before
the change, the new workload took 25.3 s. It is about a third of its former time in
every measurement.

The aim was about 15 s. The 2,048 mask writes and 512 vector and state writes
alone take about 29 us of simulated time, some 19 s at the simulator's
1.5 us/s, so the run cannot reach 15 s while every read mask word is written.
Sharing nodes between walks would save up to about 3 s of the tree's 510
writes, but a wrong branch early in the walk would then no longer change the
leaf, and the verdicts would stop covering the upper levels. We kept the full
tree.

Not checked
-----------

- That the node table and the mask SRAMs are read in every cycle. The ports
  do not show it, and it follows from the walk timing and the pipeline of the
  specification.
- The shares in the RTL's own ``S``. They come from the model, which agrees
  with every verdict of the window.
- The power check's window, which the sign-off configuration does not yet
  take from ``load_start_ns`` and ``load_end_ns``.
- The run on the synthesized and final netlists, coverage and mutants.
- A payload that reaches a class outside its 16 (the "others" count of the
  class check) was not provoked.
- ``s_axis_tready`` falling in the window was not provoked again. The check
  is the one that failed in bench-frames-01 with 1,520-byte frames.
- A model whose walk is wrong was not run against the RTL, so the claim that
  the verdicts cover the walk rests on the rule field.
