ir-windows-05: the top's shift windows on the rebuilt top
=========================================================

``make window-sme_slice-pN`` for the four phases, with the sign-off command
1.6d, on the top rebuilt in runs/flat-timing-08 (the layout of
runs/signoff-07). Each run gives every partition instance the power of the
partition's run of the same phase in runs/ir-windows-03, whose partition
layout is unchanged. ``make windows-table`` reads the reports::

    level          phase   power_mW  flops_mW rail   drop_pct  limit  verdict
    sme_slice      p0       103.437     5.491 VDD       0.403    1.6  PASS
    sme_slice      p0       103.437     5.491 VSS     0.42629    1.6  PASS
    sme_slice      p1       106.133      5.33 VDD     0.42557    1.6  PASS
    sme_slice      p1       106.133      5.33 VSS       0.325    1.6  PASS
    sme_slice      p2       100.676     5.365 VDD     0.40014    1.6  PASS
    sme_slice      p2       100.676     5.365 VSS     0.35729    1.6  PASS
    sme_slice      p3         8.843     0.035 VDD     0.12271    1.6  FAIL (no shift)
    sme_slice      p3         8.843     0.035 VSS     0.11443    1.6  FAIL (no shift)

Phases 0 to 2 pass on both rails, at 0.43% at most, as on the top of
runs/ir-windows-04. The rebuild's extra hold buffers add about 1 mW to each
window. With the partition's windows (at most 0.217% on VDD and 0.193% on
VSS) the slice sums to at most 0.80% at 1.25 times the power, against 3%.

Phase 3 was run again with the command's version 1.6d. Its registers draw
0.035 mW against about 5.4 mW in the other phases, so the phase still does
not shift in the command's simulation, and the ``windows`` row stays.

The four runs went two at a time on four cores beside the top's sign-off
run, about 40 minutes a pair.
