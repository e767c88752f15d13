ir-windows-04: the top's shift windows on the grid of grid-02
=============================================================

``make window-sme_slice-pN`` for the four phases, with the sign-off command
1.6d, on the top of runs/signoff-05 (the grid of runs/grid-02). Each run
gives every partition instance the power of the partition's run of the same
phase in runs/ir-windows-03, whose partition layout is unchanged. ``make
windows-table`` reads the reports::

    level          phase   power_mW  flops_mW rail   drop_pct  limit  verdict
    sme_slice      p0       102.075     5.151 VDD     0.40271    1.6  PASS
    sme_slice      p0       102.075     5.151 VSS     0.35414    1.6  PASS
    sme_slice      p1       105.168     4.973 VDD     0.42529    1.6  PASS
    sme_slice      p1       105.168     4.973 VSS     0.30086    1.6  PASS
    sme_slice      p2        99.737     5.093 VDD         0.4    1.6  PASS
    sme_slice      p2        99.737     5.093 VSS       0.313    1.6  PASS
    sme_slice      p3         8.725     0.014 VDD     0.11929    1.6  FAIL (no shift)
    sme_slice      p3         8.725     0.014 VSS     0.10614    1.6  FAIL (no shift)

Phases 0 to 2 pass on both rails, at 0.43% at most against 0.70% on the
old grid (runs/ir-windows-03). With the partition's windows (at most 0.217%
on VDD and 0.193% on VSS) the slice sums to at most 0.80% at 1.25 times the
power, against 3%.

Phase 3 was run again with the command's version 1.6d on this top, as the
``tool:`` row asks. Its registers still draw 0.014 mW against about 5 mW in
the other phases, so the phase still does not shift in the command's
simulation, and the ``windows`` row stays. The partition's phase 3 window
has our own figure (``make ir-window3``, runs/ir-windows-02); the top's has
none.

The runs went one or two at a time on three or four cores beside the top's
sign-off run, 35 to 40 minutes each.
