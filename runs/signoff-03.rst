signoff-03: the third whole sign-off, with the configuration registers per hop
===============================================================================

``make signoff-LEVEL SIGNOFF_ARGS=--record`` on the layouts of commit
``67a0e8e`` (partition) and ``10fe92d`` (top): the RTL with the
configuration request and response registered at every hop, the hop
budgets of the partition's configuration ports, the new grids of both
levels (runs/grid-01), the ECO's setup margin and its repair round, and the
top's second shift balance on the routed wires. Both modes, SS, TT and FF.
SRAM figures rest on typical-only views and are estimates. The partition's
run took about two hours and the top's as long, on a machine shared with
other runs. runs/signoff.csv holds the recorded figures.

Partition
---------

::

    FAIL  slack        pending/*: nothing fails under the pending row sme_partition:slack: remove the row
    FAIL  ir           drop/VDD: 0.38286 % (at most 0.8), 2.68 mV at clkbuf_leaf_4__13568_ (75.114, 146.07)
                       drop/VSS: 0.36557 % (at most 0.8), 2.56 mV at clkbuf_leaf_6__13568_ (80.946, 173.34)
                       pending/*: nothing fails under the pending row sme_partition:ir: remove the row
    PASS  mutants      90 % (at least 85), 27 of 30 caught; control 95 % (at least 70), 19 of 20
    PASS  power        71.01 mW on the run +test=workload, mode func, corner TT
    SIGNOFF FAIL sme_partition (not signed off): 26 passed; failed: ir, slack

Every check of the partition passed. The run ends FAIL only because the
pending list still named the slack and IR rows, which the run then found
passing; both rows are removed. A run with ``--only slack,ir`` after the
removal passes slack (33 of 33 items). The whole run was not repeated, so no
SIGNOFF PASS stands on record for the partition yet.

=========================== ================ ================
Figure                      signoff-02       signoff-03
=========================== ================ ================
setup WNS, func, SS         -13.8 ps         +2.7 ps
hold WNS, func, SS          -7.1 ps          +2.6 ps
hold WNS, shift, FF         passes           +5.3 ps
static drop, VDD / VSS      0.96% / 0.87%    0.38% / 0.37%
power, dense load           69.3 mW          71.0 mW
die area                    40,480 um2       40,582 um2
=========================== ================ ================

- The configuration edge register, which missed setup and hold in
  signoff-02, passes: its window grew from about 25 ps to about 160 ps with
  the register per hop. The worst setup end is now ``feed_west_data[0]``
  into the slot register, the worst hold end ``feed_west_lane1[0]``.
- The M5 straps at a 2.7 um pitch put a strap pair over the west end of the
  logic rows, where the hold buffers by the pins had hung on cell rails fed
  from one end. The worst drop is now at clock leaf buffers.
- Lock, placement, size, structure, design, grid, LVS, macros, crossings,
  equivalence, RTL, parasitics, electrical, corners, bench (twelve runs),
  exceptions, clocks, constraints, SDC, power, coverage, routing, gatesim
  (24 of 24), DRC and goals pass.

Top
---

::

    FAIL  slack        pending/*: nothing fails under the pending row sme_slice:slack: remove the row
    FAIL  ir           drop/VDD: 1.14 % (at most 1.6), 7.96 mV
                       drop/VSS: 0.97 % (at most 1.6), 6.80 mV
                       pending/*: nothing fails under the pending row sme_slice:ir: remove the row
    FAIL  bench        run test=fabric_reset: read 403fc took 20 wait states, 17 are allowed
    ERROR coverage     the same run
    ERROR mutants      the same run
    FAIL  gatesim      22 of 24 items passed: fabric_reset on the synthesized and the final netlist

=========================== ================ ================
Figure                      signoff-02       signoff-03
=========================== ================ ================
setup WNS, func, SS         -0.4 ps          +0.7 ps
hold WNS, worst mode        passes           +6.7 ps (shift, FF)
static drop, VDD / VSS      2.40% / 2.02%    1.14% / 0.97%
power, own logic            not comparable   42.8 mW
die area                    206,121 um2      206,467 um2
=========================== ================ ================

- Timing passes in both modes at SS, TT and FF. The worst setup is 0.7 ps
  at SS, where the flow's own extraction read 3.4 ps.
- The static drop falls with the wider M8 and M9 straps and the M5 pitch of
  2.7 um. The run puts no power on the four partition instances (0 W each in
  its power report), so the drop that their current causes in the top's M7
  to M9 grid is not in these figures (pending row slice-ir).
- Bench, coverage, mutants and gatesim failed on one bench check: the
  bound on wait states, which the bench applied while this run was going on
  without the allowance of the interface note for the first transfer after
  a fabric reset. The corrected bench passes bench, coverage and mutants at
  the top (28 of 30 and 19 of 20, runs/bench-mutants-06, and the CI run of
  the same commit). It was not run on the gate netlists; the other 22 gate
  runs passed here.
- DRC (0 violations), goals (die area 206,467 um2), lock, placement, size,
  structure, design, grid, equivalence, crossings,
  LVS, electrical, parasitics, corners, routing, RTL, power, macros,
  exceptions, clocks, constraints and SDC pass. The levels check needs a
  passing whole run of the partition, which this run of it is not.

The top's verdict was ``SIGNOFF FAIL sme_slice (not signed off): 22 passed;
failed: bench, coverage, mutants, gatesim, ir, slack; open: levels``. A CI run
of commit 3acbd53 from a clean clone with an empty HOME rebuilt both levels
to the same final summaries and passed its 12 steps in 72 minutes.
