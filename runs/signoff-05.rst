signoff-05: the top on the grid for the partitions' current
============================================================

``make signoff-sme_slice SIGNOFF_ARGS=--record`` with the sign-off command
1.6d, on the top that commit ``5dbd997`` builds: the grid of runs/grid-02,
the bump feed points along each pad, and the partition of runs/signoff-04,
whose layout and views the files rebuild unchanged. Both modes, SS, TT and
FF. SRAM figures rest on typical-only views and are estimates. The
partition's passing whole run is that of runs/signoff-04.

The run was started at 19:57 on eight cores (four jobs), beside the flat
timing and the top's shift windows. The lines below are an excerpt of what it printed::

    PASS  slack        39 of 39 items passed, 1607 s
    PASS  bench        16 of 16 items passed, 2544 s
    PASS  power        4 of 4 items passed, 2708 s
            note: each sme_partition counts with the 70.9 mW of its own run
    PASS  routing      5 of 5 items passed, 2882 s
    PASS  exceptions   3 of 3 items passed, 3195 s
    PASS  clocks       22 of 22 items passed, 3196 s
    PASS  constrained  19 of 19 items passed, 3196 s
    PASS  sdc          23 of 23 items passed, 3197 s
    FAIL  ir           2 of 3 items passed, 3400 s
            fail pending/*: nothing fails under the pending row sme_slice:ir: remove the row
    PASS  gatesim      24 of 24 items passed, 3955 s
    PASS  mutants      4 of 4 items passed, 7130 s
    PASS  drc          3 of 3 items passed, 9475 s
            note: the deck ran on 429 of the die's 2145 windows; --seed draws others
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row sme_slice:levels: remove the row
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL sme_slice (not signed off): 27 passed; failed: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

Every check's own items pass: lock, placement, size, structure, design,
grid, equivalence, crossings, LVS, RTL, parasitics, electrical, slack,
corners, coverage, bench, power, macros, routing, exceptions, clocks,
constrained, SDC, gatesim, mutants, DRC and goals, with the drop items of
the IR check and the partition's item of the levels check. The verdict is
nevertheless **SIGNOFF FAIL**: the IR and levels checks each failed on a
pending row (``sme_slice:ir``, ``sme_slice:levels``) that this run showed
to be stale. The command read the pending list when the run started; both
rows were taken off it during the run. A second whole run with the
corrected list was started at 20:56 and stopped at 21:25, since two runs'
DRC side by side (429 windows each, about 2.5 hours for this one) would not
have ended in the session. So the top has no passing whole run yet.

============================== =============================================================
Figure                         signoff-05 (top)
============================== =============================================================
setup WNS, func, SS / TT / FF  +0.3 / +91.3 / +133.7 ps
hold WNS, func, SS / TT / FF   +21.3 / +10.9 / +7.8 ps
setup WNS, shift, SS / TT / FF +297.8 / +411.4 / +469.7 ps
hold WNS, shift, SS / TT / FF  +23.1 / +14.5 / +7.9 ps
static drop, VDD / VSS         1.30% / 0.85% (at most 1.6%), at ``u_part0``'s terminals
power, dense load              326 mW (the top's own 42.4 mW and four partitions at 70.9 mW)
gate-level bench               24 of 24 runs
mutants                        survivors 7, 14 and 94 (below); the check passes
DRC                            passes, on 429 of 2,145 windows
============================== =============================================================

The timing figures are the worst slacks of the run's timing reports.

Three mutants survive the bench, as the mutants check lists them: 7
(``slot_first`` inverted under ``if (send)`` in ``sme_feeder.sv`` line 173),
14 (``u_part0.rst_n`` stuck at 1 at ``valid_p1`` in ``sme_partition.sv``
line 204) and 94 (``send`` stuck at 1 in ``sme_feeder.sv`` line 173). The
check passes on its shares, but each survivor is a weakness of the bench that
a better test should catch; none was written in this session.
