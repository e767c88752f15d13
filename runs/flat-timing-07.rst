flat-timing-07: flat timing of the layouts of signoff-05
========================================================

``make flat-timing`` on the partition of runs/signoff-04 and the top rebuilt
with the grid of runs/grid-02 (the layouts of runs/signoff-05). Parasitics
are the views' extraction. SRAM figures rest on typical views and are
estimates. The four sessions ran on four cores beside the top's sign-off run.

================ ==================== ==================== ======
Mode, corner     Setup WNS / TNS      Hold WNS / TNS       Result
================ ==================== ==================== ======
func, SS         +2.2 / 0 ps          +21.3 / 0 ps         PASS
func, FF         +132.3 / 0 ps        +8.0 / 0 ps          PASS
shift, SS        +442.2 / 0 ps        +7.8 / 0 ps          PASS
shift, FF        +587.1 / 0 ps        -27.7 / -38.8 ps     FAIL
================ ==================== ==================== ======

Clock tree, core clock: insertion 565.3 / 369.5 ps, skew 53.2 / 50.1 ps,
column and partition 3 boundary means 13.0 / 3.4 ps apart (SS / FF). Every
path into or out of a partition copy keeps at least 23.1 ps of setup at SS
in functional mode.

Shift hold at FF misses on the same three scan outputs of partition chains
as in runs/flat-timing-05: ``scan_out[67]`` (-27.7 ps, ``u_part3``'s chain
11), ``scan_out[19]`` (-8.7 ps, ``u_part0``'s chain 11) and ``scan_out[24]``
(-2.4 ps, ``u_part1``'s chain 0). The partition's own run gives these
outputs 61.3 and 63.7 ps of hold at FF, so the top takes 65 to 91 ps of it:
at FF the top's shift trunks clock the column's reference register that
much later than a partition's chains, while the second balance sets the
lags equal at SS.

Attempts on this miss
---------------------

1. Per-scene shift libraries for the partition's views: the router's timer
   gave the functional FF scene the shift cells (runs/flat-timing-06).
2. Partition views with the shift clocks' arcs of the scan ports: flat
   timing passed in all four sessions (runs/flat-timing-06), but the top's
   functional constraints then failed the sign-off command's
   ``constrained`` check on the shift clocks, and holding the shift clocks
   at 0 in them broke the top's shift balance (-116 ps of shift hold after
   the clock tree). Switched off.
3. A hold budget on the partition's scan outputs, so that the partition
   keeps the margin the top cannot see: each scan output to hold 110 ps
   past its shift clock's mean arrival (``set_output_delay -min -110``),
   which covers the 91 ps above with margin. Tried in this session on a
   partition rebuilt from the floorplan, since the constraints are read from
   placement on:

   - with the functional budget of the scan outputs at 320 ps, the clock
     tree stage's hold repair stopped at -36.5 ps on ``scan_out[10]``, where
     the functional setup of the same paths could give no more, and the
     routing stage stopped at its global-route gate (hold -37.7 ps);
   - with the functional budget at 160 ps (480 ps inside, as the top's own
     scan ports), every scan output met its shift hold (shift hold at FF
     +2.0 ps), but the partition was placed anew and missed functional
     setup at SS by 13.1 ps after the ECO, on SRAM write data from the
     configuration node and on a west slot input; a second setup round in
     the ECO gave -11.9 ps.

   Not continued: a changed partition needs a whole sign-off run of its own
   (97 minutes) before the top's, which did not fit beside this top's run.
   The partition stays as signed in runs/signoff-04, and the constraints
   were put back.

Left to try: attempt 3 with the ECO made to close the partition's setup
(the placed partition had +2.7 ps before), or a shift-mode measurement of
the trunks in the top's balance, so that the shift arcs of attempt 2 can
stay on.
