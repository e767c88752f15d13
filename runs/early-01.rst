early-01: early sign-off of both levels
=======================================

``make early`` runs the sign-off command's early checks on each level's
placed DEF. The first runs failed on the constraints, not on the layout.

- ``sdc``: every port delay needs a budget entry. The partition's limits
  have no ``*`` port entry, so its own configuration gives one (driver and
  load) after its named budgets. The scan ports in functional mode and the
  functional ports in shift mode got entries of their own.
- ``constrained``: every input and output needs a delay in every mode. The
  functional constraints now give the scan ports half a period, and the shift
  constraints give the functional ports 2 ns against ``shift_clk0``.
- ``constrained`` at the top, shift mode: ``u_part0/core_clk`` to
  ``u_part3/core_clk`` had no clock, because the partitions' timing views are
  written in functional mode. The shift constraints hold ``core_clk`` and
  ``fabric_clk`` low by case analysis, as the tester does.
- The shift constraints first used ``remove_from_collection``, which the
  sign-off timer lacks (the layout tool has it), and stopped there.

=============== =========================================== ===============
Level           Result                                      Figures
=============== =========================================== ===============
sme_partition   SIGNOFF PARTIAL: lock, placement, sdc,       46,126 timed
                constrained, exceptions pass                 ends
sme_slice       SIGNOFF PARTIAL: lock, placement, sdc,       30,355 timed
                constrained, exceptions pass                 ends, 0.64 ns
                                                             longest bound
=============== =========================================== ===============

The same verdicts came again on the layouts of place-06 and place-09.

Not judged by an early run: slack, legal placement beyond the taps, clock
latencies and what a port delay counts from. At the top, the partition is
judged through its placed timing view, written before its clock tree.
