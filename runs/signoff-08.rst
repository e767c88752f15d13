signoff-08: both levels laid out again for the live flow-state fix
==================================================================

Commit ``0f1b2c7`` keeps a group's live flow state valid while a packet is
open, with one new flop per group, so both levels were laid out again from
synthesis. ``make final``, ``make gds`` and ``make views`` rebuilt them, and
one ``make signoff SIGNOFF_ARGS=--record`` then ran on commit ``f94700b``,
which holds the final bench (the pause cases of bench-pause-01 and the
mutant checks of bench-mutants-08). It took 68 minutes, from 22:44 to 23:52
(UTC), on 15 cores, since the layouts were built. Sign-off command 1.6d.
Both modes, SS, TT and FF. SRAM figures rest on typical-only views and are
estimates.

Layout run
----------

The partition routed in one pass. At the top the global-route gate stopped
the first run:

::

    route: global route setup WNS -0.4 ps, hold WNS -24.2 ps
    Error: 6_route.tcl, 41 route: global route misses by more than -65 ps setup or -10 ps hold

The path was shift hold at FF from partition 3's ``scan_out[2]`` to the
slice's ``scan_out[58]``, against the column's reference flop. Hold repair
left it with 96 buffers because more would have taken the functional setup
of the same path (``RSZ-9487``). The partitions' shift clocks are balanced
against the column only in the ECO, on the routed wires
(``flow/sme_slice/shift_rebalance.tcl``), so shift hold at global route is
not yet the routed figure. The top's gate now judges hold on the functional
scenes only (``dd36e36``). The partition's gate is unchanged, and its
layout came out byte-identical when that change made it run its route stage
again. After the ECO's rebalance and repair the top has 5.2 ps of hold.

==================== ============== ================ ============== ==============
Level, stage         setup WNS (ps) hold WNS (ps)    cells          cell area (um2)
==================== ============== ================ ============== ==============
partition, 4_place   +20.9          -5.2             39,372         7,040
partition, 8_final   +0.2           +1.9             54,567         8,570
top, 4_place         -27.5          +0.5             39,661
top, 6_groute        -0.4           -24.2 (shift FF)
top, 8_final         +0.7           +5.2             48,283         6,873
==================== ============== ================ ============== ==============

Neither level had router violations, and global routing ended with every
gcell edge within its raw capacity. The outline script sized the partition
from its new synthesis at 131.976 x 306.990 um (40,515 um2, before 40,582),
inside the locked 40,000 to 41,800 um2. The die stays 642.60 x 321.30 um.
The ECO is the flow's own stage (``flow/7_eco.tcl``). No other ECO or
metal patch is applied to these layouts.

Verdicts
--------

=============================== ==================================================
Part                            Verdict
=============================== ==================================================
sign-off, ``sme_partition``     SIGNOFF PASS, 28 checks
sign-off, ``sme_slice``         SIGNOFF PASS, 29 checks
check-floorplan                 pass at both levels
check-flow                      pass at both levels (final stage)
equiv                           equivalent at both levels, RTL to synthesis and
                                synthesis to layout
scan-sim                        pass, 16 chains (partition) and 72 chains (slice)
fourstate                       pass, 382 samples of the control outputs known
targets                         pass at both levels; the spread over the 72
                                chains is a listed miss (``chain-spread``)
flat-timing                     pass in both modes at SS and FF
windows                         fails: phases 0 to 2 pass at both levels,
                                phase 3 reads no shift (the ``windows`` row)
ir-table                        written to ``doc/ir_drop.rst``
=============================== ==================================================

The last lines of the two sign-off runs::

    PASS  mutants      2 of 2 items passed, 1586 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS sme_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  drc          3 of 3 items passed, 2415 s
            note: the deck ran on 429 of the die's 2145 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS sme_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``lock`` passed at both levels. ``record`` is not applicable because the run
was given ``--record``, and it wrote the new figures to ``runs/signoff.csv``.

Figures
-------

================================ ======================== ========================
Figure                           ``sme_partition``        ``sme_slice``
================================ ======================== ========================
setup WNS, func, SS / TT / FF    +0.002 / +49.1 / +74.6   +2.3 / +97.4 / +139.9 ps
                                 ps
hold WNS, func, SS / TT / FF     +10.5 / +7.7 / +2.6 ps   +19.8 / +12.0 / +7.2 ps
setup WNS, shift, SS / TT / FF   +218.1 / +480.7 /        +379.2 / +477.6 /
                                 +548.5 ps                +524.9 ps
hold WNS, shift, SS / TT / FF    +2.0 / +2.0 / +0.7 ps    +19.8 / +12.8 / +7.2 ps
power, dense load (TT)           69.20 mW                 319.77 mW
static drop, VDD / VSS           0.464% / 0.365%          1.283% / 0.927%
                                 (at most 0.8%)           (at most 1.6%)
mutants caught, all / control    93% / 100%               93% / 95%
line / branch coverage           100% / 100%              99.2% / 99.0%
bench runs on RTL                15 items, 68 s           16 items, 66 s
gate-level bench                 24 of 24 runs            24 of 24 runs
cells placed / cell area         54,567 / 8,570 um2       48,283 / 6,873 um2
die area                         40,515 um2               206,467 um2
================================ ======================== ========================

The partition's worst setup path, ``feed_west_data[8]`` into the slot
register at SS, meets its port budget with 0.002 ps, so the partition has
no setup margin at SS. The top's mutants drew 3 of 30 from
``sme_core_regs`` and caught all three. ``sme_reset_sync`` stays out of the
top's draw, for the reason that bench-mutants-08 shows in a small case.
The survivors are 7, 15 and 94 at the top and 20 and 24 in the partition,
those of bench-mutants-08.

Flat timing over both levels (``make flat-timing``)::

    PASS  setup/func/SS            WNS 0.7 ps, TNS 0.0 ps
    PASS  hold/func/FF             WNS 5.3 ps, TNS 0.0 ps
    PASS  hold/shift/SS            WNS 18.1 ps, TNS 0.0 ps
    PASS  hold/shift/FF            WNS 7.2 ps, TNS 0.0 ps
    PASS  insertion/SS             574.5 ps, at most 650 (50769 flops, 54 SRAMs)
    PASS  skew/SS                  56.6 ps, at most 120 (SRAM macros and clock gates excluded)
    PASS  boundary/SS              means 508.7 / 488.1 ps, 20.5 apart, at most 40

The targets that the command does not measure::

    PASS utilization                  64.2% of the core (target 63%, 25713 um2 of cells and macros)
    PASS utilization                  62.5% of the column (target 62%, 13317 um2 of cells and macros)
    PASS slice_slvt_share       15.4% of 266551 cells, at most 35%
    PASS slice_chain_count      72 chains
    MISS slice_chain_spread     653 to 1127 flops, 72.6% of the shortest, at most 10%; the top has 0.84 of a partition's scan flops; listed in signoff/pending as chain-spread
    PASS slice_phase_spread     12726 / 12745 / 12680 / 12701 flops, 0.5% of the smallest, at most 5%

The target check printed the spread over the 72 chains as a note until
``664f940``. It now judges it, and it failed on a pending file without the
``chain-spread`` row. The scan shift simulation on the final netlists::

    scan shift: PASS, 16 chains, 915 cycles
    scan shift: PASS, 72 chains, 1383 cycles

Shift windows
-------------

The window runs of the command (``make windows``)::

    level          phase   power_mW  flops_mW rail   drop_pct  limit  verdict
    sme_partition  p0        20.529     6.836 VSS        0.18    0.8  PASS
    sme_partition  p1        21.677     6.898 VDD     0.20514    0.8  PASS
    sme_partition  p2        20.572     6.825 VSS     0.20486    0.8  PASS
    sme_partition  p3         1.814     0.018 VDD   0.0045714    0.8  FAIL (no shift)
    sme_slice      p0          96.9     5.322 VSS     0.38457    1.6  PASS
    sme_slice      p1        99.402     5.098 VDD     0.40229    1.6  PASS
    sme_slice      p2        95.416     5.164 VDD       0.382    1.6  PASS
    sme_slice      p3         8.526     0.017 VDD     0.13557    1.6  FAIL (no shift)

(the worse rail of each window, and VDD for phase 3). Phase 3 still does not shift in the
command's simulation, so the ``windows`` check fails, and with it the
checks' part of ``make signoff`` (exit 2). Every other check of that part
passed. Our own checks on the same layouts, run after ``make signoff``::

    PASS shift phase 3 clock mux: 1.598e+09 transitions per second from vcd (1.6e+09 expected)
    PASS ir window phase 3 VDD: 0.276% (at most 0.8), 1.932 mV at FILLER_870_1178 (64.2060, 235.7100)
    PASS ir window phase 3 VSS: 0.267% (at most 0.8), 1.866 mV at clkbuf_leaf_3__13574_ (64.2060, 235.9800)
    power phase 3: 92.77 mW, of which 4 partitions at 20.10 mW (build/sme_partition/checks/ir_window_p3/power.rpt) and the slice's own cells 12.37 mW
    PASS ir window top phase 3 VDD: 0.390% (at most 1.6), 2.730 mV at load_slew11806 (41.1210, 120.1500), 390 feed points
    PASS ir window top phase 3 VSS: 0.363% (at most 1.6), 2.541 mV at clkbuf_4_0__f__14210_ (34.2900, 29.1600), 390 feed points

That is 0.83% (VDD) and 0.79% (VSS) for the slice at 1.25 times the power.
The top's check let through its one known bench message (``s_axis_tready``
0.010 ns after a core edge, from the cell models' flop delay).

Not checked, and open
---------------------

- The phase 3 window has no figure from the sign-off command (the
  ``windows`` row of ``signoff/pending``). Our own checks are not part of
  ``make signoff``.
- The spread over the 72 chains misses the 10% bar (the ``chain-spread``
  row).
- This run started from the working build folder with the layouts built,
  not from a clean checkout. ``signoff run --release`` was not run.
- The formal proofs of the top's survivors were run again on this RTL in
  bench-mutants-08, not after this run. Their deliberately wrong claims were
  not run again.
- DRC ran on 429 of the top's 2,145 windows and 87 of the partition's 434,
  the command's own draw.
