signoff-02: the second whole sign-off, on the changed RTL and flow
=================================================================

``make signoff-LEVEL SIGNOFF_ARGS=--record`` on the layouts that the files
of this landing build (route-05 in runs/runs.csv): the RTL with the overflow
store, the skid buffer's load enables and the group read registers, the flow
that times both modes from the clock tree on, the re-split partition
budgets, and the east strip of tie cells. The partition was built before
four later changes that do not touch its layout (the top's placement
blockages, the east-strip script, a comment in its constraints and an
assertion in the RTL, which synthesis drops). Both modes, SS, TT and FF. The
partition's run took 96 minutes and the top's about as long, on a machine
shared with other builds. SRAM figures rest on typical-only views and are
estimates. runs/signoff.csv holds the recorded figures.

Partition
---------

::

    OPEN  slack        setup/func/SS: -0.013819 ns, cfg_west_wdata[30] to u_cfg_node.u_edge_reg...; 35 of 24736 endpoints miss
                       hold/func/SS: -0.007147 ns, cfg_west_wdata[13] to u_cfg_node.u_edge_reg...; 8 of 24736 endpoints miss
    FAIL  sdc          output_delay/func: cfg_east_addr[0] and 50 more: [0, 0] ns against the mean clock arrival at SS (max above 0)
    FAIL  ir           drop/VDD: 0.95729 % (at most 0.8), 6.7 mV at hold7375 (39.366, 26.73)
                       drop/VSS: 0.86957 % (at most 0.8), 6.09 mV at hold7375 (39.366, 27)
    PASS  power        69.287 mW, activity counted from 38354.9 to 39645.1 ns
    SIGNOFF FAIL sme_partition (not signed off): 25 passed; failed: ir, sdc; open: slack

Lock, design, bench (twelve runs, ``gbps_max_frame`` 100), coverage,
mutants, gatesim (24 of 24), equivalence, RTL, structure, crossings,
placement, macros, grid, routing, LVS, DRC, corners, parasitics, clocks,
constraints, exceptions, electrical and goals (die area 40,480 um2) pass.

- Setup went from -26.9 ps to -13.8 ps and the feedthroughs close. What
  misses is the configuration request into its edge register, in both setup
  and hold. The clock arrival at those registers spreads by up to 97 ps
  across the four phase trees, which the window between the 465 ps input
  budget and the 25 ps minimum cannot take. Registering the configuration
  and response buses at every hop would remove the window; it changes the
  access latency and the reset lengths and needs a review first.
- Shift mode passes at both corners: the flow now repairs hold in it.
- The configuration request's east output budget of 0 ps is refused. The
  layout was built with it; the constraints of this landing take 5 ps, which
  the early run of the partition passes on the same placement.
- Power is 69.3 mW on the dense load over its window, against 30.4 mW on
  the diluted load of signoff-01, and the grid, sized for that, misses its
  0.8% share.

Top
---

::

    OPEN  slack        setup/func/SS: -0.000377 ns, s_axis_tdata[51] to u_ingress.g_skid_bit[51].entry_q[0]$_DFFE_PP_/D; 2 of 18753 endpoints miss
    OPEN  ir           drop/VDD: 2.4034 % (at most 1.6), 16.8 mV at clkbuf_2_0_0__14208_ (41.796, 100.71)
                       drop/VSS: 2.0193 % (at most 1.6), 14.1 mV at clkbuf_4_3__f__14209_ (32.562, 35.1)
    FAIL  electrical   pending/*: nothing fails under the pending row sme_slice:electrical: remove the row

- Slew passes: the 805 tie cells of partition 3's east pins stand in the
  strip beside them (the row is gone from the pending list).
- Hold passes in both modes at SS, TT and FF. In signoff-01 the scan hops
  into the fabric-domain flops missed by 75 ps at SS.
- Setup misses by 0.4 ps on two skid buffer entries, behind the stream
  inputs' port buffers.
- The column's IR drop grew with the dense load, at clock buffers of the
  column between bumps. The grid of the column is still the first pass's.

Lock, placement, size, structure, design, grid, equivalence, crossings,
RTL, LVS, routing, parasitics, corners, power, bench (twelve runs), macros,
coverage, exceptions, clocks, SDC, constraints and gatesim (24 of 24) pass
at the top. Its mutants, DRC and levels checks were still running when these
results were taken, so the top's row of runs/signoff.csv is not yet renewed.
The levels check fails while the partition's run does.
