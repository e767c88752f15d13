bench-frames-01: frame-size throughput and the dense workload
=============================================================

The specification now promises line rate for round-robin frames up to about
1,600 bytes, with an overflow store behind the packet buffers, and defines the
functional load for IR as back-to-back 64-byte frames with dense partial
matches. We added a bench run for the first and rebuilt the workload for the
second. The RTL has no overflow store yet, so the new run is expected to fail
above about 1,360 bytes, and it does.

Frames run
----------

``+test=frames`` sends round-robin frames of 64, 65, 127, 128, 512, 1,024,
1,280, 1,518, 1,520 and 1,522 bytes, one size after the other with
``s_axis_tvalid`` high throughout, then two random sizes from 64 to 1,522
(329 and 683 bytes at seed 1) in a second block.

- Each size runs four rounds (16 frames). The steady window starts at the
  first beat of round 2 and ends at the first beat of the next size.
- In every cycle of the window ``s_axis_tready`` must be high. A failure names
  the size and the first cycle it fell.
- The wait from each frame's last beat to its verdict, averaged over a round,
  must not grow by a cycle or more across the window. Sizes that fill whole
  beats balance the stream exactly against the four partitions, so a
  partition that loses a cycle per frame falls behind for good and holds the
  stream once its buffer and the store are full. That can take tens of
  rounds, so the ready check alone would not see it in a short run.
- The random sizes are sent in rising order after a drain. At a step down the
  backlog of the longer frames stays in the later partitions, which the
  specification does not cover.
- The 1,520-byte window gives ``FIGURE gbps_max_frame``, at the run's
  ``core_clk`` period.
- Every verdict is checked against the reference model, as in the other runs.

The long run's table of stream rates (64, 512, 1,360 and 1,518 bytes, the last
expected at 78 Gb/s) is gone, because the frames run covers it and the
specification no longer gives 78 Gb/s.

Results on the current RTL::

    1280-byte frames: 100.0 Gb/s over cycles 11437 to 12717, verdict wait 496.0 to 496.0 cycles a round
    1518-byte frames: 77.4 Gb/s over cycles 14674 to 16634, verdict wait 536.0 to 536.0 cycles a round, s_axis_tready low from cycle 14675
    1520-byte frames: 77.6 Gb/s over cycles 18594 to 20554, verdict wait 537.0 to 537.0 cycles a round, s_axis_tready low from cycle 18595
    FIGURE gbps_max_frame 77.6
    BENCH FAIL 17743000000 ps: 1520-byte frames round-robin, steady window from cycle 18594, s_axis_tready fell at cycle 18595 (77.6 Gb/s)

================ ============ ==================================
Frame (bytes)    Gb/s         Steady window
================ ============ ==================================
64               100.0        pass
65               90.3         pass (9 beats a frame)
127              99.2         pass
128              100.0        pass
512              100.0        pass
1,024            100.0        pass
1,280            100.0        pass
1,518            77.4         fail, stream held from the second cycle
1,520            77.6         fail, stream held from the second cycle
1,522            76.4         fail, stream held from the second cycle
329 (random)     97.9         pass
683 (random)     99.3         pass
================ ============ ==================================

Rates below 100 Gb/s at sizes that pass come from the part-filled last beat
only. The sign-off bench fails at both levels on this run alone::

    FAIL  bench        15 of 16 items passed, 180 s
            fail run/test=frames: BENCH FAIL 17743000000 ps: 1518-byte frames round-robin, steady window from cycle 14674, s_axis_tready fell at cycle 14675 (77.4 Gb/s), ...

The sign-off command takes figures only from passing runs, so
``bench_gbps_max_frame`` will appear once the overflow store is in.

Workload
--------

After the common configuration, the workload writes start (25% ones), loop
(50%) and mask bits (75%, two classes) and the flow state of one flow per
partition into every word that the configuration left unused, 117 of the 128
words of the slice. The final vectors of those words stay at zero, so hits
come only from the configured words. The payload uses the alphabet bytes of
the two written classes. Frames stay at 64 bytes, round-robin, with
``s_axis_tvalid`` high.

The share is taken from the reference model. For each packet of the window,
the set bits of ``S`` in all four groups after each byte pair are summed from
the flow's state at the packet's start, and the sum over the window is divided
by 4,096 positions times the number of pairs. The window is the one of the
rate figure, frames 40 to 291 (2,016 cycles).

::

    workload window 2016 cycles, 16128 bytes, 151 of 300 packets matched
    FIGURE gbps 100.0
    FIGURE partial_match_pct 58.4
    FIGURE load_start_ns 11648.320
    FIGURE load_end_ns 12938.560
    LAT_MAX after the workload 9

The run fails below 25%, when ``s_axis_tready`` falls in the window, when the
rate is under 99.5 Gb/s, when no packet matches, and on ``LAT_MAX`` outside 9
to 12 as before. The load now starts at 11.6 us instead of 4.6 us, behind
about 590 more configuration writes.

Checks seen to fail
-------------------

- Frames run, stream held: the current RTL, above.
- Frames run, growing verdict wait: a copy of the feeder, built outside the
  work tree, that starts a packet only in a cycle after an idle slot (one cycle
  lost per packet). The wait grew by one cycle a round at every size of whole
  beats from 64 to 1,280 bytes while ``s_axis_tready`` stayed high, and those
  sizes failed. The 65-byte frames, which leave the partitions idle between
  frames, passed.
- Workload, share: without the dense writes the share is 1.6% and the run
  fails.
- Workload, held stream, rate and hits: a copy of the bench with 1,520-byte
  frames and every final vector zeroed failed all three checks (77.6 Gb/s,
  0 of 300 packets matched).

Run times
---------

CPU seconds of each run, old and new bench one after the other on the same
core (cores 11 to 14, shared with other jobs, so the figures are high against
a quiet machine):

==================== ======== ========
Run                  Before   After
==================== ======== ========
workload             3.9      8.1
latency              3.5      3.3
long                 15.4     6.2
frames               ``-``    11.7
backpressure         4.6      4.3
flows                13.7     13.8
core_reset           4.0      3.6
fabric_reset         3.1      3.0
both_resets          3.5      3.4
config               6.5      5.7
random               3.6      3.7
shift                8.3      7.9
total                70.1     74.7
==================== ======== ========

The sign-off command gave 63 s for the eleven runs before and 77 s for the
twelve after (67 s at the partition), at other loads. Most of every run is
configuration over AHB, about 17 core cycles a write, and the workload's
dense writes cost about 4 s. We found no other time to take back without
losing a check: flows spends most of its time in the position walk (640
writes and one header per 8 cycles), and shift and config are bound by AHB
writes that their checks need.

Not checked
-----------

- The frames run with the overflow store, which is not in the RTL yet.
- Mixed sizes inside one block, and steps down in size.
- The run on the synthesized and final netlists, coverage and mutants. With
  the frames run failing, the mutant check has no passing baseline at either
  level until the store lands.
- The power check's window, which has not been set to the new figures.
