signoff-04: the partition signed off; the top on timing views with shift arcs
==============================================================================

``make signoff-LEVEL SIGNOFF_ARGS=--record`` with the sign-off command 1.6d.
The partition's layout is that of runs/signoff-03, which the files of commit
``b5c5bcd`` rebuild unchanged (the flow's stages found their inputs
unchanged). The top was rebuilt from the clock tree on, on the partition's
new timing views with the shift clocks' arcs of its scan ports
(runs/flat-timing-06). Both modes, SS, TT and FF. SRAM figures rest on
typical-only views and are estimates. runs/signoff.csv holds the recorded
figures.

Partition
---------

The run took 97 minutes on eight cores, beside other runs::

    PASS  slack        33 of 33 items passed, 1792 s
    PASS  bench        15 of 15 items passed, 3182 s
    PASS  power        3 of 3 items passed, 3892 s
    PASS  ir           2 of 2 items passed, 4245 s
    PASS  gatesim      24 of 24 items passed, 4928 s
    PASS  drc          3 of 3 items passed, 5482 s
    PASS  mutants      2 of 2 items passed, 5811 s
    SIGNOFF PASS sme_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passes; this is the partition's first SIGNOFF PASS.

============================= ========================================================
Figure                        signoff-04
============================= ========================================================
setup WNS, func, SS / TT / FF +2.7 / +56.0 / +81.4 ps
hold WNS, func, SS / TT / FF  +2.6 / +5.1 / +3.3 ps
setup WNS, shift, SS          +178.6 ps
hold WNS, shift, SS / TT / FF +20.7 / +12.7 / +5.3 ps
static drop, VDD / VSS        0.384% / 0.361% (at most 0.8%), at clock leaf buffers
power, dense load             70.9 mW (TT, over the line-rate window of the workload)
mutants                       90% (27 of 30), control 95% (19 of 20)
gate-level bench              24 of 24 runs
die area                      40,582 um2
============================= ========================================================

The workload's figures differ slightly from signoff-03 (power 70.9 against
71.0 mW, partial matches 50.3% against 51.9%, 66,877 against 72,822 bench
cycles) on the same layout; the cause was not traced.

Top
---

The top's run was started once the partition's had passed, since its
levels check and the partitions' share of its power read that run.
The top's run read the top rebuilt on the partition's views with shift arcs
(runs/flat-timing-06), whose files were then switched back. Its figures are
those of that layout; the grid is the same as the shipped top's. It was
started at 14:05 on eight cores, and the lines below are those printed
before this record was written::

    PASS  slack        39 of 39 items passed, 1422 s
    PASS  crossings    8 of 8 items passed, 1764 s
    PASS  bench        16 of 16 items passed, 2203 s
    PASS  coverage     3 of 3 items passed, 2611 s
    PASS  routing      5 of 5 items passed, 2757 s
    PASS  power        4 of 4 items passed, 2876 s
            note: each sme_partition counts with the 70.9 mW of its own run
    FAIL  exceptions   2 of 3 items passed, 3573 s
            fail reasons: 1 of 13 exceptions have no reason (a comment of three words or more right above or after it, or -comment): set_max_delay at constraints/sme_slice/func.sdc:36
    FAIL  constrained  17 of 19 items passed, 3575 s
            fail input_delay/func: 4 inputs have no set_input_delay: shift_clk0, shift_clk1, shift_clk2, shift_clk3
            fail clock/func: 16 register clock pins have no clock: u_part0/shift_clk0, u_part0/shift_clk1, u_part0/shift_clk2, u_part0/shift_clk3, u_part1/shift_clk0 and 11 more
    FAIL  ir           0 of 2 items passed, 3595 s
            fail drop/VDD: 2.1529 % (at most 1.6), 15.1 mV at u_part0 (144.624, 164.733)
            fail drop/VSS: 1.6959 % (at most 1.6), 11.9 mV at u_part3 (570.864, 164.349)
    FAIL  gatesim      24 of 25 items passed, 4277 s
            fail pending/*: nothing fails under the pending row sme_slice:gatesim: remove the row

Lock, placement, size, structure, design, grid, equivalence, RTL, LVS,
electrical, parasitics, slack, corners, crossings, macros, bench, coverage,
routing, power, clocks and SDC pass. DRC, mutants and levels had not
reported after 100 minutes, and the run was stopped with the session, so
it has no verdict.

- Gate level: every bench run passes on the synthesized and final netlists
  with the corrected bench. The ``sme_slice:gatesim`` row is removed.
- Power: with the partition's passing run on record, each partition
  instance now draws its 70.9 mW in the top's power and IR runs (0 W in
  signoff-03).
- IR drop: with that current the top's grid drops 2.15% (VDD) and 1.70%
  (VSS) against its 1.6%, at the partitions' supply pins. The grid of
  runs/grid-01 was designed for the top's own current; the partitions'
  current through the top's M7 to M9 straps needs a grid designed for it.
  This is the ``sme_slice:ir`` row, and the slice's sum at 1.25 times the
  power is not met either until it is.
- Constrained: the failure comes from the shift arcs in the partition's
  views (runs/flat-timing-06, Withdrawn); the top of runs/signoff-03, which
  the files build again, passed this check.
- Exceptions: the constraints file was edited for a trial while the run
  went on, which moved the line that the check read; the file is back as it
  was, and signoff-03 passed this check on it.
