release-1.0: make signoff from a clean checkout
================================================

We cloned commit ``8d2b108`` into a new folder, with an empty build folder
(a plain folder, not a link) and an empty HOME, and ran::

    make signoff SIGNOFF_ARGS=--record

with the sign-off command 1.6d. The run rebuilt both levels from the RTL
through synthesis, the flow's stages, the ECO, GDS and the hand-off views,
ran the sign-off command on the partition and then on the top, and ran the
project's checks beside the top's sign-off. It started at 06:17:50 and
ended at 08:42:55 (UTC), 145 minutes, on 15 cores. Both modes, SS, TT and FF. SRAM figures
rest on typical-only views and are estimates.

Verdicts
--------

=============================== ==================================================
Part                            Verdict
=============================== ==================================================
sign-off, ``sme_partition``     SIGNOFF PASS, 27 checks, 3,055 s
sign-off, ``sme_slice``         SIGNOFF PASS, 28 checks, 3,452 s
check-floorplan                 pass at both levels
check-flow                      pass at both levels (final stage)
equiv                           equivalent at both levels, RTL to synthesis and
                                synthesis to layout
scan-sim                        pass, 16 chains (partition) and 72 chains (slice)
fourstate                       pass, 382 samples of the control outputs known
targets                         pass at both levels and over the slice
flat-timing                     pass in both modes at SS and FF
windows                         fails: phases 0 to 2 pass at both levels,
                                phase 3 reads no shift (the ``windows`` row)
ir-table                        written, ``doc/ir_drop.rst`` unchanged
=============================== ==================================================

The last lines of the two sign-off runs::

    PASS  mutants      2 of 2 items passed, 3055 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS sme_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    PASS  drc          3 of 3 items passed, 3452 s
            note: the deck ran on 429 of the die's 2145 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS sme_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check had nothing to compare in the clean checkout's folder, which
has no locked copy beside it, so it reads not applicable there. In the
working checkout ``signoff lock`` passes on the same files (``LOCK PASS``,
0 of 2 locked files missing or changed). ``record`` is not applicable
because the run was given ``--record``. The run left ``runs/signoff.csv``
unchanged, so every recorded figure came out the same.

The same layouts
----------------

The rebuild gave byte-identical layouts to those of runs/signoff-04
(partition) and runs/signoff-07 (top). We compared the DEF files of the
clean build with those of the working build:

=========================== ==============
File                        MD5, both builds
=========================== ==============
``sme_partition/4_place``   24ae7e1688ff...
``sme_partition/6_route``   27146bd0b42b...
``sme_partition/8_final``   d6d02ee6a897...
``sme_slice/4_place``       0535862e7f0e...
``sme_slice/6_route``       3eb09f057e61...
``sme_slice/8_final``       d2343c956b44...
=========================== ==============

The synthesized netlists and the outline report were identical as well. The
commit differs from that of runs/signoff-07 only in comments of the flow,
constraints and scripts, in the documents, and in the order in which
``make signoff`` runs its parts.

Figures
-------

================================ ======================== ========================
Figure                           ``sme_partition``        ``sme_slice``
================================ ======================== ========================
setup WNS, func, SS / TT / FF    +2.7 / +56.0 / +81.4 ps  +10.3 / +100.6 / +145.6 ps
hold WNS, func, SS / TT / FF     +2.6 / +5.1 / +3.3 ps    +19.3 / +11.8 / +7.0 ps
setup WNS, shift, SS / TT / FF   +178.6 / +457.0 /        +341.1 / +449.1 /
                                 +524.9 ps                +503.6 ps
hold WNS, shift, SS / TT / FF    +20.7 / +12.7 / +5.3 ps  +19.3 / +11.8 / +7.0 ps
power, dense load (TT)           70.90 mW                 328.39 mW
static drop, VDD / VSS           0.384% / 0.361%          1.303% / 0.855%
                                 (at most 0.8%)           (at most 1.6%)
mutants caught, all / control    90% / 95%                93% / 95%
line / branch coverage           100% / 100%              99.2% / 99.0%
bench runs on RTL                15 items, 99 s           16 items, 87 s
gate-level bench                 24 of 24 runs            24 of 24 runs
cells placed / cell area         56,832 / 8,889 um2       49,183 / 7,112 um2
die area                         40,582 um2               206,467 um2
================================ ======================== ========================

Flat timing over both levels (``make flat-timing``)::

    PASS  setup/func/SS            WNS 2.2 ps, TNS 0.0 ps
    PASS  hold/func/FF             WNS 7.1 ps, TNS 0.0 ps
    PASS  hold/shift/SS            WNS 19.5 ps, TNS 0.0 ps
    PASS  hold/shift/FF            WNS 7.1 ps, TNS 0.0 ps
    PASS  insertion/SS             569.9 ps, at most 650 (50753 flops, 54 SRAMs)
    PASS  skew/SS                  59.6 ps, at most 120 (SRAM macros and clock gates excluded)
    PASS  boundary/SS              means 496.4 / 477.7 ps, 18.7 apart, at most 40

The targets that the command does not measure::

    PASS utilization                  64.2% of the core (target 63%, 25740 um2 of cells and macros)
    PASS utilization                  63.1% of the column (target 62%, 13293 um2 of cells and macros)
    PASS channels                     widest channel 9.95 um, north gap 0.05, east gap 3.48
    PASS slice_slvt_share       17.7% of 276511 cells, at most 35%
    PASS slice_chain_count      72 chains
    PASS slice_phase_spread     12722 / 12741 / 12676 / 12697 flops, 0.5% of the smallest, at most 5%

The scan shift simulation on the final netlists::

    scan shift: PASS, 16 chains, 915 cycles
    scan shift: PASS, 72 chains, 1383 cycles

Shift windows
-------------

The window runs of the command (``make windows``, within ``make signoff``)::

    level          phase   power_mW  flops_mW rail   drop_pct  limit  verdict
    sme_partition  p0        21.877     6.922 VDD     0.19286    0.8  PASS
    sme_partition  p1        23.134     6.961 VDD     0.21671    0.8  PASS
    sme_partition  p2        21.742     6.845 VDD     0.18971    0.8  PASS
    sme_partition  p3         1.879      0.02 VDD       0.104    0.8  FAIL (no shift)
    sme_slice      p0       103.437     5.491 VSS     0.42629    1.6  PASS
    sme_slice      p1       106.133      5.33 VDD     0.42557    1.6  PASS
    sme_slice      p2       100.676     5.365 VDD     0.40014    1.6  PASS
    sme_slice      p3         8.843     0.035 VDD     0.12271    1.6  FAIL (no shift)

(the worse rail of each window, and both phase 3 rows of VDD). Every figure
equals that of runs/ir-windows-03 and runs/ir-windows-05. Phase 3 still does
not shift in the command's simulation, so the ``windows`` check fails, and
with it the checks' part of ``make signoff`` (exit 2). Every other check of
that part passed. The ``windows`` row of ``signoff/pending`` names the
fault. Our own checks on the same layouts give phase 3 0.219% (VDD) and
0.247% (VSS) in the partition and 0.361% and 0.380% at the top, 0.73% and
0.78% for the slice at 1.25 times the power (runs/ir-windows-06).

The IR table that ``make ir-table`` wrote from this run's reports equals the
committed ``doc/ir_drop.rst``. Summed at 1.25 times the power, the slice is
at most 2.11% (VDD, functional) against 3%, phase 3 aside.

Timing of the run
-----------------

======================================== ============= ===========
Part                                     Ran           Wall clock
======================================== ============= ===========
partition, synthesis to GDS and views    06:17 - 06:34 17 min
top, synthesis to GDS and views          06:17 - 07:05 47 min
partition sign-off, beside the top       06:34 - 07:25 51 min
project checks, beside both sign-offs    07:05 - 08:42 97 min
top sign-off, after the partition's      07:26 - 08:24 58 min
IR table                                 08:42 - 08:42 under 1 min
======================================== ============= ===========

The sign-off runs used eight cores each (``-j 8``). Earlier runs at four
jobs took 97 minutes (partition) and 135 minutes (top) beside other work.

Not checked, and open
---------------------

- The phase 3 shift window has no figure from the sign-off command, whose
  simulation does not shift phase 3 (the ``windows`` row of
  ``signoff/pending``, a fault of the command). Our own checks give it
  (runs/ir-windows-06). They are not part of ``make signoff``.
- ``signoff run --release`` was not run, since the ``windows`` row is open.
- The formal proofs of the top's surviving mutants (runs/mutant-proofs-01)
  are not part of ``make signoff``. They passed again on commit ``e0fd9b0``
  (``make mutant-proofs``, 19 of 19 verdicts as expected).
- DRC ran on 429 of the top's 2,145 windows and 87 of the partition's 434,
  the command's own draw.
