flat-timing-05: flat timing of the layouts of runs/signoff-03
=============================================================

``make flat-timing`` on the layouts that runs/signoff-03 signed: the RTL
with the configuration registers per hop, the partition's new grid and hop
budgets, and the top rebuilt with the ECO's repair round and its second
shift balance. Parasitics are the views' extraction. SRAM figures rest on
typical views and are estimates.

================ ==================== ==================== ======
Mode, corner     Setup WNS / TNS      Hold WNS / TNS       Result
================ ==================== ==================== ======
func, SS         +3.3 / 0 ps          +21.3 / 0 ps         PASS
func, FF         +139.3 / 0 ps        +7.5 / 0 ps          PASS
shift, SS        +431.7 / 0 ps        +5.1 / 0 ps          PASS
shift, FF        +585.0 / 0 ps        -29.4 / -40.9 ps     FAIL
================ ==================== ==================== ======

Clock tree, core clock: insertion 566.4 / 370.3 ps, skew 56.7 / 53.7 ps,
column and partition 3 boundary means 12.8 / 3.4 ps apart (SS / FF). Every
path into or out of a partition copy keeps at least 24.0 ps of setup at SS
in functional mode.

Against flat-timing-04 (-1.6 ps func setup, -45.2 / -25.9 ps shift hold):

- Functional timing passes at both corners. The flow-state write data that
  missed by 1.6 ps closes on these layouts.
- The top's ports now count from the reference registers of the top's own
  run (``scripts/top_references.tcl`` writes them for each mode and corner).
  Flat, the mean over the whole slice had taken in the partitions'
  registers, which the shift trunks clock earlier than the column's.
- The top's shift clocks are balanced again on the routed wires in the ECO.
  The clock tree stage balances on placement estimates, which put each trunk
  segment about 40 ps slower than routed, so partition 3 ended 100 ps below
  the column's lag. Before this second balance, the same layouts read -72.8
  ps (SS) and -70.2 ps (FF) of shift hold; after it, -7.4 and -29.4 ps.
- In shift mode the D inputs of the 50,836 scan flops are left out, after
  the run has found every SE pin at logic 1 under the shift constraints. A
  scan flop then takes SI, and its D input is not observed; the cells'
  timing arcs do not depend on SE, so case analysis cannot remove the D
  checks. A shift session with the functional constraints, where SE is at
  0, fails the run (``scan_enable/shift/SS``, 50,836 flops not held).

What still misses is shift hold at FF on three scan outputs of partition
chains (``scan_out[67]`` -29.4 ps, ``scan_out[19]`` -10.1 ps,
``scan_out[24]`` -1.4 ps). The second balance equalizes the lags at SS, and
at FF the balance buffers and the trunk wires scale apart, so those
partitions' chains shift slightly early against the column's reference
register. The top's own run cannot see these paths, because the partition's
timing view is written from its functional constraints and has no arcs from
the shift clocks. A hold budget on the partition's scan outputs, or a shift
view of the partition for the top's repair, would close them; neither is
done yet.
