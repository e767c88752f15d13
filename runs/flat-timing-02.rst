flat-timing-02: flat timing of the route-04 layouts
===================================================

``make flat-timing`` on the partition of commit 1182503 and the top of
commit fd0f8a1, with the shift constraints of commit ac05fd1, run at about
18:15 on 23 December. Parasitics are the flow's own extraction. SRAM
figures rest on typical views and are estimates.

================ ==================== ==================== ======
Mode, corner     Setup WNS / TNS      Hold WNS / TNS       Result
================ ==================== ==================== ======
func, SS         -23.1 / -214.8 ps    16.5 / 0 ps          FAIL
func, FF         126.3 / 0 ps         6.0 / 0 ps           PASS
shift, SS        325.0 / 0 ps         -75.3 / -211.2 ps    FAIL
shift, FF        485.0 / 0 ps         -35.7 / -459.7 ps    FAIL
================ ==================== ==================== ======

Clock tree, core clock, flat over both levels:

=================================== ========== ========== =======
Figure                              SS         FF         Limit
=================================== ========== ========== =======
insertion                           569.6 ps   372.6 ps   650 ps
skew (flops)                        33.5 ps    30.8 ps    120 ps
boundary means, column / part 3     479.5 /    319.4 /    40 ps
                                    475.5 ps   325.5 ps   apart
hit path, partition 3 to column     setup      hold
                                    102.5 ps   111.5 ps
=================================== ========== ========== =======

Against flat-timing-01, shift setup no longer fails (it had missed by
580 ps once the resets were given a shift-mode input delay against their
own crossing bound, now removed) and shift hold improved from -643 ps to
-75 ps with the shift clock trunks (runs/route-04).

Remaining misses:

- func/SS, -23.1 ps: ``word_select_q[4]`` to ``u_rsp_reg`` inside each
  partition copy, the response read path.
- shift/SS, -75.3 ps: core-domain registers into the fabric-domain read
  data registers of ``u_ahb`` (``hrdata``), both on ``shift_clk3``. The
  fabric mux's shift clock arrives late against the core phase 3 flops.
- shift/FF, -35.7 ps: ``u_core_regs.cfg_wdata`` into partition 0's edge
  register (-26.2 ps), and the top's last chain flops into ``scan_out``
  (-27.6 ps), where the column's padding runs ahead of the trunks at FF.
