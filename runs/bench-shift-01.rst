bench-shift-01: a shift run for the scan power windows
======================================================

The IR check of each stagger window needs a workload in which one phase group
shifts. We added the bench run ``+test=shift`` for it. The phase is chosen by
``+phase=N`` (0 to 3, default 0), and the bench lists the run once, with phase
0, so that the levels now have eleven runs.

The run works as follows:

- Both resets are applied in functional mode as in every other run.
- ``core_clk`` and ``fabric_clk`` are stopped low, and ``test_mode`` and
  ``scan_en`` go high.
- ``shift_clkN`` toggles for 400 cycles at a period of 1.25 ns, and every bit
  of ``scan_in`` gets a new random value after each rising edge. The other
  shift clocks stay low.
- The run prints the window as ``FIGURE shift_start_ns`` (first rising edge)
  and ``FIGURE shift_end_ns``, 500 ns later.
- ``scan_en`` and ``test_mode`` return to 0, and both resets are held for
  their minimum lengths (16 core and 6 fabric cycles, 10 core and 6 fabric
  cycles). The resets go low while the functional clocks are still stopped,
  so that no output of the shifted state is judged, and their cycles are
  counted from the first edges after the clocks restart.
- ``ID``, ``PAUSE``, ``STATUS`` and ``LAT_MAX`` must read their reset values.
  Every table that the traffic reaches is then written again, because the
  shift changes the registers that hold configuration, and 16 packets over
  the four partitions must give the verdicts of the reference model. In
  bench-mutants-04 this check became a write of every class-table entry,
  checked by traffic.

The clock generators now stop at their next half period when told to, and
restart on the same grid, so fabric edges still never meet core edges.

Results
-------

============================== ========================= =========================
Item                           Before                    After
============================== ========================= =========================
bench runs per level           10                        11
sign-off bench, ``sme_slice``  pass, 30.7 s              pass, 37.0 s
sign-off bench, partition      not run                   pass, 40.4 s
============================== ========================= =========================

The sign-off reports for both levels::

    PASS  bench        15 of 15 items passed, 69 s
    figures: bench_gbps=100 bench_cycles=9373 bench_latency_cycles=9 bench_shift_start_ns=52.87 bench_shift_end_ns=552.87

    PASS  bench        14 of 14 items passed, 76 s
            note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow

The shift run takes 1.6 s on its own, with the same window for every phase.
Run one after another on a quiet core, the ten older runs of ``sme_slice``
took 29.8 s, so the eleven take about 31.4 s. The two sign-off runs above
shared the machine with other jobs (load average about 9), so their times are
high. Either way the margin to 40 s is small, and the mutant work has to take
time back.

Checks and gaps
---------------

- With ``test_mode`` left high after the shift, the run fails at once with
  ``s_axis_tready is not low during a core reset``. A ``+phase`` outside 0 to 3
  fails the run.
- Without the resets after the shift, the run still passes on the RTL. The
  RTL has no scan multiplexers, so the shift only clocks one phase group with
  its functional inputs and leaves the design idle. Only a netlist with its
  chains stitched would show a missing reset.
- ``scan_out`` is not checked, since the RTL ties it low.
- The run has not yet been simulated on the synthesized or final netlist, and
  the power check has not been given its window, so the shift activity of the
  chains is unchecked.
