ir-windows-03: the shift windows on the layouts of signoff-04
==============================================================

``make window-LEVEL-pN`` for the four phases of each level, with the
sign-off command 1.6d, on the layouts of runs/signoff-04: the partition's
of signoff-03, and the top rebuilt on the partition's views with shift arcs.
Each run is the level's sign-off configuration with the window mode, and
runs the power and IR checks only. ``make windows-table`` reads the reports.

Partition
---------

::

    level          phase   power_mW  flops_mW rail   drop_pct  limit  verdict
    sme_partition  p0        21.877     6.922 VDD     0.19286    0.8  PASS
    sme_partition  p0        21.877     6.922 VSS     0.17286    0.8  PASS
    sme_partition  p1        23.134     6.961 VDD     0.21671    0.8  PASS
    sme_partition  p1        23.134     6.961 VSS     0.19257    0.8  PASS
    sme_partition  p2        21.742     6.845 VDD     0.18971    0.8  PASS
    sme_partition  p2        21.742     6.845 VSS     0.16657    0.8  PASS
    sme_partition  p3         1.879      0.02 VDD       0.104    0.8  FAIL (no shift)
    sme_partition  p3         1.879      0.02 VSS     0.10257    0.8  FAIL (no shift)

Phases 0 to 2 pass on both rails with margin. Each run took 23 to 27
minutes for power and 26 to 31 for IR, two at a time on seven cores.

Phase 3, tried again
--------------------

The command is now at version 1.6d, so the phase 3 window of the partition
was run again on its own first::

    signoff run signoff/sme_partition_window.toml -D phase=3 -j 2 --only power --out build/retry/part_p3
    PASS  power        3 of 3 items passed, 1649 s
            note: no period was compared at shift_clk3: these clocks stand still in the workload or start inside the block
    figures: power_mw=1.8794

The window still draws 1.88 mW against 21.7 to 23.1 mW for the other phases,
and its registers 0.02 mW, so phase 3 still does not shift in the command's
simulation (runs/ir-windows-02 has the cause and the smallest case). The
``windows`` row stays in ``signoff/pending`` as a fault of the command, and
``make ir-window3`` remains the stand-in for the partition's phase 3 figure.

Top
---

Each top run gives every partition instance the power of the partition's
run of the same phase (``macro_mw.sme_partition`` from that run's report),
so the partitions' current flows through the top's grid to their pins::

    level          phase   power_mW  flops_mW rail   drop_pct  limit  verdict
    sme_slice      p0       102.274     5.206 VDD     0.66757    1.6  PASS
    sme_slice      p0       102.274     5.206 VSS     0.52343    1.6  PASS
    sme_slice      p1       105.623      5.03 VDD     0.70257    1.6  PASS
    sme_slice      p1       105.623      5.03 VSS     0.55343    1.6  PASS
    sme_slice      p2        99.959     5.163 VDD     0.66143    1.6  PASS
    sme_slice      p2        99.959     5.163 VSS     0.52029    1.6  PASS
    sme_slice      p3         8.746     0.016 VDD     0.13671    1.6  FAIL (no shift)
    sme_slice      p3         8.746     0.016 VSS     0.11829    1.6  FAIL (no shift)

In phases 0 to 2 the worst point on VDD is partition 0's supply pins at
(144.6, 164.7) um, and on VSS partition 3's at (570.9, 164.3) um: the
partitions' current dominates the window. Phase 3 does not shift here
either. The four runs took 16 minutes for power and 26 for IR each, four at
a time on seven cores.

These windows are those of the top layout of runs/signoff-04, built on the
partition views with shift arcs. That option was then switched off
(runs/flat-timing-06, Withdrawn), so the files build the top of
runs/signoff-03 again, with the same grid; its windows were not rerun.
