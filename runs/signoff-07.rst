signoff-07: the top rebuilt with the partition's shift arcs
===========================================================

``make signoff-sme_slice SIGNOFF_ARGS=--record`` with the sign-off command
1.6d, on the top that commit ``ae14bdb`` builds (runs/flat-timing-08): the
partition's timing views with the shift clocks' arcs of its scan ports, the
shift clocks held low in the top's functional constraints, and the ECO's
setup margin of 12 ps. The partition is that of runs/signoff-04, with its
layout unchanged. The bench is that of runs/bench-mutants-07. Both modes,
SS, TT and FF. SRAM figures rest on typical-only views and are estimates.

The run was started at 02:31 on eight cores (four jobs), beside the
project's checks (runs/layout-checks-01) and the top's shift windows
(runs/ir-windows-05). Excerpt of what it printed::

    PASS  slack        39 of 39 items passed, 1872 s
    PASS  power        4 of 4 items passed, 2079 s
    PASS  bench        16 of 16 items passed, 2845 s
    PASS  ir           2 of 2 items passed, 2878 s
    PASS  constrained  19 of 19 items passed, 3265 s
    PASS  gatesim      24 of 24 items passed, 3713 s
    PASS  mutants      4 of 4 items passed, 6351 s
    PASS  drc          3 of 3 items passed, 8075 s
            note: the deck ran on 429 of the die's 2145 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS sme_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The verdict is **SIGNOFF PASS**, on the top that also passes flat timing
in both modes at SS and FF. With the partition's pass of runs/signoff-04,
both levels of this build are signed off by the command. The run took
8,075 s, with DRC last.

============================== ===================== =====================
Figure                         signoff-06            signoff-07
============================== ===================== =====================
setup WNS, func, SS / TT / FF  +0.3 / +91.3 /        +10.3 / +100.6 /
                               +133.7 ps             +145.6 ps
hold WNS, func, SS / TT / FF   +21.3 / +10.9 /       +19.3 / +11.8 /
                               +7.8 ps               +7.0 ps
setup WNS, shift, SS / TT / FF +297.8 / +411.4 /     +341.1 / +449.1 /
                               +469.7 ps             +503.6 ps
hold WNS, shift, SS / TT / FF  +23.1 / +14.5 /       +19.3 / +11.8 /
                               +7.9 ps               +7.0 ps
cell area of the top           6,880.7 um2           7,111.7 um2
power, dense load              326.05 mW             328.39 mW
static drop, VDD / VSS         1.30% / 0.85%         1.30% / 0.85%
mutants caught, all / control  93% / 95%             93% / 95%
============================== ===================== =====================

The signoff-06 figures of timing are those of runs/signoff-05, since it ran
on the same layout. The timing figures are the worst slacks of the run's
timing tables. The static drop stays at ``u_part0``'s terminals, where the
partitions' current dominates.

The shift arcs let the top's own timing see the partitions' chains in shift
mode, where flat timing had found the miss of runs/flat-timing-07. The
``constrained`` check, which failed on such views in runs/signoff-04,
passes with the shift clocks held low in functional mode.

The mutants check left the same three survivors, 7, 14 and 94, with the
two checks of runs/bench-mutants-07 in the bench.
