grid-01: power grids for the dense functional load
==================================================

On the dense functional load (69.3 mW per partition, 42.5 mW in the top's
column) signoff-02 read 0.957% (VDD) and 0.870% (VSS) in the partition
against its 0.8% share, and 2.40% and 2.02% at the top against 1.6%. The
grids had been sized for a diluted load. We changed the M5 pitch of both
levels and the M8 and M9 straps of the top, and judged each change on the
signoff-02 layouts without a rebuild.

Method
------

``scripts/grid_ir.tcl`` loads a level's routed database, removes the supply
wires, supply pins, signal wires and routing obstructions, builds the
candidate grid with the level's ``pdn.tcl`` and ``pdngen``, and runs the
router's ``analyze_power_grid`` on each rail. It takes every instance's power
from the sign-off's ``power/instances.tsv`` of signoff-02 and feeds the
partition at its M6 pins and the top at one point on every M9 strap under
each bump's 20 um pad, as ``scripts/bump_sources.tcl`` does. Layer
resistances come from the platform's RC file per micron, converted to ohms
per square, with M8 and M9 at M7's value per square. It also counts the
tracks of each layer that a strap blocks, along one cut through the partition
core or the column (x from 2.16 to 68.74 um). The sign-off puts no power on
the partitions in the top's run, so the top figures are the column's own
load.

Each run took about a minute of loading and half a second per rail for the
solver, on one core.

Baseline
--------

Rebuilding the old grids gave the same via count as the saved layouts (46,757
in the partition, 84,555 at the top) and the same figures as analysing the
saved grids in place.

============ ====== ============ =========== ==========================
Level        Rail   signoff-02   This method Worst node
============ ====== ============ =========== ==========================
partition    VDD    0.957%       1.101%      (39.15, 26.73), west row end
partition    VSS    0.870%       1.003%      (39.91, 27.00)
top          VDD    2.40%        2.360%      ``clkbuf_2_0_0`` (41.80, 100.71)
top          VSS    2.02%        2.355%      ``clkbuf_leaf_20`` (32.45, 35.10)
============ ====== ============ =========== ==========================

The hotspots are the sign-off's, but only the top's VDD figure is within a
few percent. The partition reads 15% high on both rails and the top's VSS
17% high. The inputs were checked to be the same (69.29 and 42.48 mW, 78 feed
points a rail), so we take the gap to be the solver's. It errs on the high
side, so we judge candidates by this method and expect the sign-off to read
lower. A cross-check with OpenROAD's solver on the DEF did not run to the end.

Cause
-----

- Partition. The rows of the logic strip start at x = 39.15 um. The regular
  M5 pair nearest them lies at 38.58 to 38.89 um, just west of the rows, and
  gets no vias to the rails. The M1 and M2 rails (0.018 um, together about
  28 ohm/um) from 39.15 to the next pair at 44.0 um are then fed from one end
  only, under the hold buffers by the west pins. Once that end was fed (P1),
  the worst node moved to 16x clock leaf buffers (BUFx16f, 53 uW) half way
  between pairs 5.4 um apart, where one rail dropped 6.4 mV.
- Top. Most of the drop was in the upper grid. The mean drop was 0.68%, and
  even nodes at the column's edge read 6 to 9 mV. Widening M8 and M9 brought
  the mean down to 0.40%. The clock buffers then stood about 9 mV above
  their neighbours. At (41.8, 100.7) the rows start at x = 40.66 um beside
  the rule table, and the M5 pair at 40.26 to 40.57 um misses them, as in the
  partition. At (32.6, 35.1) a BUFx12f and a BUFx16f of the core tree
  (50 and 47 uW) abut each other half way between two M5 pairs.

Candidates
----------

======== ==================================================== ======= ======= ======= ======= =========================
Name     Change                                               VDD     VSS     M5      M8      M9
======== ==================================================== ======= ======= ======= ======= =========================
P0       partition as built                                   1.101%  1.003%  7.3%
P1       one more M5 pair at the rows' west end               0.917%  0.716%  7.6%
P2       M5 pitch 2.7 um                                      0.516%  0.456%  13.5%
T0       top as built                                         2.360%  2.355%  6.5%    34.2%   34.3%
T1       M8 2.0 um, M9 4.0 um, both at pitch 10 um            1.981%  1.846%  6.5%    42.2%   82.8%
T2       T1 with M7 pitch 5.4 um                              1.900%  1.787%  6.5%    42.2%   82.8%
T3       T1 with an M5 pair at each row start off the edge    1.631%  1.843%  7.9%    42.2%   82.8%
T4       T1 with M5 pitch 2.7 um                              1.135%  1.287%  13.4%   42.2%   82.8%
T5       M5 pitch 2.7 um alone                                1.729%  1.793%  13.4%   34.2%   34.3%
======== ==================================================== ======= ======= ======= ======= =========================

The track shares are of the level's own region, in the layer's preferred
direction. M2 (14.3% partition, 10.4% top, the rails) and M6 (14.3%) are the
same in every candidate, and M3 and M4 carry no straps. T2 doubles the M7
share from 11.5% to 23.1% for 0.08%, so we left M7 alone. M8 and M9 carry no
signals at the top, so their share costs no routing.

The row-end pairs (P1, T3) cost least but leave the clock buffers between
pairs. T3 also helped VDD only, and VSS stayed at the rows beside the rule
table, which we did not look into further. A pair
placed over each clock buffer would be cheaper than P2, but the grid is built
before placement and clock tree synthesis, so the grid script cannot know
where they go.

Chosen grid
-----------

We took P2 for the partition and T4 for the top:

============ ============================================== ============== ==============
Level        Change                                         VDD            VSS
============ ============================================== ============== ==============
partition    M5 pairs at pitch 2.7 um (was 5.4)             1.101 → 0.516% 1.003 → 0.456%
top          M5 at pitch 2.7 um, M8 2.0 um, M9 4.0 um wide  2.360 → 1.135% 2.355 → 1.287%
============ ============================================== ============== ==============

Both are within the aims of 0.72% and 1.45%, and their sum is at most 1.74%,
2.2% at 1.25 times the power. The cost is 6.2% more M5 tracks in the
partition and 6.9% more in the column and channels. The M6 straps, which are
the partition's pins, and the top's M7 straps are unchanged. M8 stays at its
largest allowed width (2.0 um), and the 4.0 um M9 straps keep the 1.0 um
spacing that the technology asks of wide wires.

The top's worst VSS node is still the abutting clock buffers at
(32.6, 35.1), at 9.0 mV against 5.4 mV on the rows beside them. Moving one
of them to the next row or pair during clock tree synthesis would take off
about 3.5 mV (0.5%). That is a clock tree change, and it was not made here.

Not checked
-----------

- Routability. The M5 straps take 13.5% of the partition's M5 tracks. Only a
  rebuild through detailed routing shows whether the partition and the
  column still route without violations, and whether timing moves.
- The sign-off's own IR figures on a rebuilt layout. Placement and the clock
  tree will move with the new grid, so the hotspots may move too.
- The shift windows. In the partition they were below the functional figures
  before (runs/ir-windows-02), but neither level's windows were run here.
- The drop of the partitions' own current through the top's M7 to M9 grid,
  which the top's sign-off run leaves out.
- Current density in the new straps.
