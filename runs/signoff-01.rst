signoff-01: the first whole sign-off of both levels
===================================================

``make signoff-LEVEL SIGNOFF_ARGS=--record`` on the route-04 layouts: the
partition of commit 1182503, then the top of commit fd0f8a1 with the shift
constraints of commit ac05fd1. Both modes, SS, TT and FF. The partition's run
took 45 minutes, the top's about 75, on a machine shared with other builds.
SRAM figures rest on typical-only views and are estimates. runs/signoff.csv
holds the recorded figures.

Partition
---------

::

    FAIL  electrical   slew/func/SS: 137 pins over; worst g_group[0].u_group.u_hits_reg.g_phase[1].g_bank.bank_q[46]$_DFF_P_/SE 0.5139 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.026948 ns, cfg_west_addr[4] to u_cfg_node.u_edge_reg.g_phase[0].g_bank.bank_q[1]$_DFF_P_/D; 44 of 24466 endpoints miss
                       hold/func/SS: -0.002375 ns, cfg_west_wdata[27] to u_cfg_node.u_edge_reg...; 5 of 24466 endpoints miss
                       hold/func/FF: -0.00166 ns; 11 of 24466 endpoints miss
                       hold/shift/SS: -0.002712 ns, cfg_west_wdata[10] to u_cfg_node.u_edge_reg...; 1 of 19238 endpoints miss
    PASS  mutants      26 of 30 (86.7%), 19 of 20 in control logic
    PASS  ir           0.594% (at most 0.8), 4.16 mV
    SIGNOFF FAIL sme_partition (not signed off): 21 passed; failed: mutants, gatesim, power, ir, record; open: slack, electrical

Mutants, gatesim, power, IR and record failed only because their pending
rows from the earlier run now covered nothing; the rows are gone. Lock,
design, bench, coverage (100% lines and branches), equivalence, RTL,
structure, crossings, placement, macros, grid, routing, LVS, DRC, corners,
parasitics, clocks, SDC, constraints and exceptions passed. Power is
30.4 mW per partition at the workload, 8.0 mW of it in the SRAMs.

- The SE slews come from setup repair, which rebuffered scan enable nets
  while scan_en was held by case analysis, so the flow's slew repair never
  saw them. The ECO now lifts that case analysis for its slew repair
  (commit ac05fd1). On a partition rebuilt by that flow, ``--only
  electrical`` left 4 pins over, the clock muxes' ``A2`` inputs at 0.39 ns,
  on the inverted ``test_mode``, which the functional constraints hold
  constant as well. With both case analyses lifted for the slew repair,
  ``--only electrical`` passed every item but its pending row, which then covered
  nothing. The rest of the partition's sign-off has not been rerun on that
  layout.
- Setup misses are paths under the port budgets: the west inputs into the
  edge registers and the port-to-port paths, which lose some 46 ps at SS to
  the derated reference register (runs/route-03). The same paths have 18 ps
  or more at the top in flat timing (runs/flat-timing-02).
- The hold misses of 1 to 3 ps are west inputs, against an ECO margin of
  10 ps that the repair could not reach everywhere (RSZ-0064).

Top
---

::

    FAIL  structure    unread_input: ahb_htrans[0]
    FAIL  crossings    unlisted/func: 92 crossings with no [[crossing]] entry
    FAIL  electrical   slew/func/SS: 804 pins over; worst u_part3/hit_east_vec[691] 4.683 ns (at most 0.3157)
    FAIL  slack        setup/func/SS: -0.005775 ns, s_axis_tvalid to u_ingress.u_skid.g_bit[1].store[0]$_DFFE_PP_/D; 20 of 15601 endpoints miss
                       hold/shift/SS: -0.074959 ns, u_tree.g_walk[0].u_node.g_bit[19].bit_q$_DFFE_PP_/QN to u_ahb.hrdata[2]$_DFFE_PP_/SI; 3 of 14530 endpoints miss
                       hold/shift/FF: -0.035044 ns; 7 of 14530 endpoints miss
    FAIL  ir           drop/VDD: 2.0527 % (at most 1.6), 14.4 mV at clkbuf_2_1_0__12632_ (41.202, 135.27)
                       drop/VSS: 1.7629 % (at most 1.6), 12.3 mV at clkbuf_2_1_0__12632_ (41.202, 135.54)
    FAIL  levels       sme_partition: build/signoff/sme_partition/report.json says FAIL
    SIGNOFF FAIL sme_slice (not signed off): 22 passed; failed: mutants, structure, crossings, ir, slack, electrical, levels

Mutants failed only on the stale pending row (26 of 30, 19 of 20 in control
logic). Bench (100.0 Gb/s, 9 cycles), gate-level runs (22 of 22),
coverage (99.1% lines, 98.6% branches), equivalence, RTL, placement, grid,
routing, LVS, DRC, macros, clocks, SDC, constraints and exceptions passed.
Power is 147.6 mW at the workload, of which 124.1 mW in the macros (the four
partitions at their own run's figure, and the top's SRAMs). Functional hold
passes at every corner (+5.9 ps at FF), and shift setup has 390 ps.

What followed:

- structure: ``HTRANS[0]`` only tells SEQ from NONSEQ and BUSY from IDLE,
  which the slave does not need. It is now listed under ``[[allow]]``.
  ``--only structure`` then passed (7 of 7).
- crossings: the configuration had no ``[[crossing]]`` entries. They now
  list the toggle and ready synchronisers, the reset synchronisers and the
  held request and response words. ``--only crossings`` then passed (8 of
  8).
- electrical: the tie nets of partition 3's east inputs (64 pins each)
  climb the east die margin. A trial with a BUFx16f after each tie cell,
  added in the ECO, left 5.1 ns on the same pins, so the driver is not the
  cause; the route along the margin is still to be examined. Not kept.
- slack: the shift hold misses are scan chain hops from ``core_clk`` flops
  into ``fabric_clk`` flops, both on ``shift_clk3`` in shift mode. The flow
  repairs hold in functional mode only, where the two clocks are
  asynchronous and free of hold, so these hops are never repaired. A lockup
  latch at each hop between the domains, or a hold repair in shift mode, is
  the next step. The setup miss is the ingress skid buffer behind the port
  buffer of ``s_axis_tvalid``.
- ir: the worst drop is on the column's clock buffers, between bumps. The
  column's own M5 and M6 straps are the first thing to widen.
- levels: follows the partition's open items.
