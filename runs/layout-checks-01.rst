layout-checks-01: the project's checks on the layouts of signoff-07
====================================================================

The project's own checks, run one after another on seven cores beside the
top's sign-off run of runs/signoff-07, on the partition of runs/signoff-04
and the top rebuilt in runs/flat-timing-08 (commit ``ae14bdb``'s files).
Flat timing of the same layouts is in runs/flat-timing-08.

=================== ======================================================= =======
Check               Result                                                  Verdict
=================== ======================================================= =======
``scan-sim``        partition 16 chains in 915 cycles, slice 72 chains      PASS
                    (653 to 1,127 flops) in 1,383 cycles, each on its phase
``equiv``           RTL against synthesis and synthesis against layout,     PASS
                    both levels, scan_en and test_mode at 0
``fourstate``       382 samples of the control outputs known after both     PASS
                    resets at their minimum lengths
``targets``         SLVT 17.1% (partition), 20.2% (top), 17.7% (slice);     PASS
                    phase spread 0.5% over the slice
``check-flow``      top setup +11.2 ps, hold +7.1 ps, no router or wiring   PASS
                    fault; partition +2.7 / +4.6 ps
``check-floorplan`` utilization 64.2% (partition, target 63%) and 63.1%     PASS
                    (column, target 62%), widest channel 9.95 um, every
                    chain on its own phase
=================== ======================================================= =======

Excerpts::

    scan shift: PASS, 72 chains, 1383 cycles
    equivalence of sme_slice, synthesis and layout: exit 0
    fourstate: PASS, 382 samples of the control outputs known, ID read 534d0104
    PASS slice_slvt_share       17.7% of 276511 cells, at most 35%
    NOTE slice_chain_spread     653 to 1127 flops, 72.6% of the shortest; the top has 0.84 of a partition's scan flops
    FLOORPLAN CHECK PASS sme_slice: 0 failed

The top's SLVT share rose from 10.7% to 20.2% with the rebuild: the ECO's
setup margin of 12 ps swaps more cells to SLVT. The spread over all 72
chains is reported and not judged, as in runs/targets-01. The floorplan
check reads the placed layout, so its utilization is that of placement.
