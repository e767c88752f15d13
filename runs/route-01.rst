route-01: clock tree, routing and the first whole sign-off
==========================================================

Both levels went through the clock tree, routing, ECO and fill. The
partition was signed off whole (run ``sme_partition_01``, 43 minutes), the
top was not.

Clock tree
----------

- An SRAM clock gate (ICGx1) a few rows off its SRAM took 215 ps to drive
  the clock pin, and hold into the SRAMs missed by 155 ps with 8,641 hold
  buffers. The gates are now ICGx4 beside the pin: hold -1.3 ps at CTS.
- At the top the tree builder balanced the partitions by the latest
  register in their views (behind clock gates), which put the column 85 ps
  after the partitions' mean and the insertion at 730 ps. The tree is now
  built without the views' insertion delay and the column's phase muxes get
  balance buffers. The top's SRAM gates take their clock from higher tree
  levels, which took the node table's read path from -121 ps to -6 ps.
- Flat measurement of route-01 (both netlists and SPEFs in one session):

  ====== ========== ========== ========== ================================
  Corner Insertion  Skew       Column     Boundary regs, column / part 3
  ====== ========== ========== ========== ================================
  SS     596.4 ps   98.6 ps    535.8 ps   536.8 / 507.3 ps (29.5 apart)
  FF     398.6 ps   82.0 ps    360.6 ps   361.6 / 337.2 ps (24.4 apart)
  ====== ========== ========== ========== ================================

  Flat WNS -46.2 ps setup at SS, -15.3 ps hold at FF (functional mode).

Routing
-------

The partition routed clean in 14 s. The top first left 1,425 markers at the
packet buffers' west pins, where the router dropped vias from M5 onto pins
that the regfile leaves 24 nm wide. M5 over each regfile is now blocked, and
the top routes clean.

Sign-off of the partition (route-01 layout)::

    FAIL  electrical   slew/func/SS: 119 pins over; worst ...bank_q[47]$_DFF_P_/SE 0.5181 ns (at most 0.32)
    FAIL  electrical   port_buffers: 3 ports meet logic with no buffer or pad between
    FAIL  slack        setup/func/SS: -0.055219 ns, feed_west_flow[5] to u_slot_reg...; 265 of 24466 endpoints miss
    FAIL  slack        setup/shift/SS: -1.0014 ns, feed_west_flow[5] to u_slot_reg.g_phase[1]...
    FAIL  gatesim      synth/test=config: read 045d4 returned c9429d2b, expected 00000000
    ERROR power        power.macro_mw: fakeram7_64x256 must be a macro of the layout, with a power above zero
    SIGNOFF FAIL sme_partition: 21 passed; failed: mutants, gatesim, power, ir, slack, electrical, record

DRC, LVS, routing, grid, equivalence, crossings and clocks passed.

Fixes since (route-02): repair_design buffers scan_en after the tree, the
ECO gives unbuffered inputs a port buffer, macro_mw is left out, and the
partition's tree uses SLVT buffers (mean 305 to 279 ps, setup -52.5 to
-41.6 ps). route-02's top stopped at global route at -97.2 ps
(``u_verdict.u_head``, the skid buffer and the scan inputs, whose two
budgets of 320 ps fill the period), so the top has no routed layout of
route-02, and neither level has a sign-off of it.
