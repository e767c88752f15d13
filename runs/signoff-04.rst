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

============================ ========================================================
Figure                       signoff-04
============================ ========================================================
setup WNS, func, SS / TT / FF +2.7 / +56.0 / +81.4 ps
hold WNS, func, SS / TT / FF +2.6 / +5.1 / +3.3 ps
setup WNS, shift, SS          +178.6 ps
hold WNS, shift, SS / TT / FF +20.7 / +12.7 / +5.3 ps
static drop, VDD / VSS        0.384% / 0.361% (at most 0.8%), at clock leaf buffers
power, dense load             70.9 mW (TT, over the line-rate window of the workload)
mutants                       90% (27 of 30), control 95% (19 of 20)
gate-level bench              24 of 24 runs
die area                      40,582 um2
============================ ========================================================

The workload's figures differ slightly from signoff-03 (power 70.9 against
71.0 mW, partial matches 50.3% against 51.9%, 66,877 against 72,822 bench
cycles) on the same layout; the cause was not traced.

Top
---

The top's run was started once the partition's had passed, since its
levels check and the partitions' share of its power read that run.
