flat-timing-04: flat timing of the layouts of runs/signoff-02
=============================================================

``make flat-timing`` on the layouts that runs/signoff-02 signed, with the
partition's two-cycle paths from the held request's read selects to the
group read registers now applied in every copy (the top's constraints cannot
name them). Parasitics are the flow's own extraction. SRAM figures rest on
typical views and are estimates.

================ ==================== ==================== ======
Mode, corner     Setup WNS / TNS      Hold WNS / TNS       Result
================ ==================== ==================== ======
func, SS         -1.6 / -8.2 ps       16.3 / 0 ps          FAIL
func, FF         147.7 / 0 ps         6.9 / 0 ps           PASS
shift, SS        233.5 / 0 ps         -45.2 / -414.7 ps    FAIL
shift, FF        515.0 / 0 ps         -25.9 / -826.4 ps    FAIL
================ ==================== ==================== ======

Clock tree, core clock: insertion 570.7 / 377.6 ps, skew 67.7 / 46.0 ps,
column and partition 3 boundary means 28.0 / 9.2 ps apart (SS / FF). Every
path into or out of a partition copy keeps at least 14.4 ps of setup at SS.

Against flat-timing-02:

- Functional setup went from -23.1 ps to -1.6 ps. The response read has a
  register per group. Without the partition's two-cycle paths the same run
  read -312.7 ps on the read registers, which is why the script now sets
  them per copy. The remaining -1.6 ps is the flow-state write data
  (``u_flow_ram`` ``wd_in``) in each copy.
- Shift hold into the fabric-domain flops is gone (the flow now repairs hold
  in shift mode). What misses now are paths from the functional inputs
  (``verdict_ready``, ``s_axis_*``) into D pins of the verdict head and the
  skid buffer while ``scan_en`` is 1. Case analysis cannot block them, since
  the scan flops' timing arcs do not depend on ``SE``, and the top's own run
  passes them against its reference register. They need an exception with
  its reason, or the same reference in both runs; neither is done yet.
