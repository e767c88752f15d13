signoff-06: the top of signoff-05 with the corrected pending list
=================================================================

``make signoff-sme_slice SIGNOFF_ARGS=--record`` with the sign-off command
1.6d, on the same top as runs/signoff-05 (commit ``5dbd997``'s layout,
rebuilt unchanged by the files of commit ``2fa957e``) and the partition of
runs/signoff-04. The only change from signoff-05 is the pending list, from
which the two stale rows ``sme_slice:ir`` and ``sme_slice:levels`` had been
removed. Both modes, SS, TT and FF. SRAM figures rest on typical-only views
and are estimates.

The run was started at 23:53 on eight cores (four jobs) and ended after
9,009 s, with DRC last. Excerpt of what it printed::

    PASS  slack        39 of 39 items passed, 1272 s
    PASS  bench        16 of 16 items passed, 1738 s
    PASS  constrained  19 of 19 items passed, 2892 s
    PASS  power        4 of 4 items passed, 3341 s
    PASS  ir           2 of 2 items passed, 3826 s
    PASS  gatesim      24 of 24 items passed, 4278 s
    PASS  mutants      4 of 4 items passed, 6871 s
    PASS  drc          3 of 3 items passed, 9009 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS sme_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

This is the top's first **SIGNOFF PASS**. With the partition's pass of
runs/signoff-04, both levels of that build are signed off by the command.
The figures equal those of signoff-05 (same layout): setup +0.3 ps and hold
+7.8 ps at the worst corners, 326.05 mW, and a static drop of 1.30% (VDD)
and 0.85% (VSS). The mutants check left the same three survivors, 7, 14
and 94 (runs/bench-mutants-07 gives why no port sees them).

Not covered by this run: flat timing, which missed shift hold at FF on
this top (runs/flat-timing-07). The rebuilt top that closes it is in
runs/flat-timing-08.
