grid-02: the top's grid for the partitions' current
====================================================

Once each partition instance drew the 70.9 mW of its own passing run, the
top's whole run of signoff-04 read 2.15% (VDD) and 1.70% (VSS) of static
drop against the top's 1.6%, worst at the partitions' supply terminals. The
grid of runs/grid-01 had been sized for the column's own 42.8 mW. This
record finds where the drop lies and gives the two changes that were made.

Where the drop lay
------------------

Both analyses below are the sign-off command's own (``signoff run
signoff/sme_slice.toml --only power,ir`` into a folder of its own), on the
top of runs/signoff-03, which has the same grid as the trial top of
signoff-04.

- Feed points. ``scripts/bump_sources.tcl`` gave one feed point on each M9
  strap under a bump's pad, and the sign-off solver feeds a 4 um square at
  a point, so a 20 um pad fed 4 um of each strap. The architecture models a
  bump as a 20 um pad feeding the M9 straps beneath it, over the 20 um that
  it covers. With five points a strap, 4 um apart, the same layout read
  1.743% on VDD (12.2 mV at ``u_part0``) and 1.52% on VSS.
- The partitions' M6 pins. The solver's current table
  (``ir/VDD.current.csv``) shows where a partition's current enters: on
  each of the partition's M6 pin straps at the partition's centre line
  (x = 144.624 um for ``u_part0``), from where each strap carries about
  0.9 mA to the nearest M7 VDD straps, 5.4 um to either side (139.16 and
  149.96 um). An M6 pin strap is 0.288 um wide at 0.38 ohm a square, so
  those 5.3 um hold about 6 to 7 mV, half of the worst node's drop. M7,
  M8 and M9 carry the rest.

M8 (2.0 um, its widest) and M9 (80% of the layer) were already as large as
they can be, and the bump pattern is the architecture's.

Changes
-------

============================== ================================== ==================
Change                         Why                                Where
============================== ================================== ==================
five feed points along each    the pad covers 20 um of the strap  ``scripts/
M9 strap under a pad                                              bump_sources.tcl``
over each partition, M7        halves the M6 pin run between two  ``flow/sme_slice/
straps of each net every       M7 straps                          pdn.tcl``
5.4 um (was 10.8), in the
partition's macro grid
============================== ================================== ==================

The first try set the core grid's M7 pitch to 5.4 um everywhere. That top
missed setup by 95.0 ps at global route (against +2.6 ps on the old grid),
on the column's long paths (``u_verdict`` capture, ``u_ingress`` stores, the
feeders), since the column's long wires lost half their M7 tracks, and it
was not routed further. The macro grid over each partition keeps the
column's M7 as it was, and replaces the core grid's M7 straps over a
partition (y from 13 to 316 um); the core straps below it stay. Over
``u_part0`` the nearest VDD straps to the centre line now lie 3.0 and 2.4 um
away, and the nearest VSS strap 0.3 um.

Result
------

The top rebuilt from its grid stage on (the partition of runs/signoff-04)
routed with no router violation, at +2.8 ps setup and +8.0 ps hold in the
flow's final report. The top's whole sign-off run of runs/signoff-05 reads:

====== ================ ================ =============== ======================
Rail   signoff-04       points along     this grid       worst node
       (trial top)      the pad (same    (signoff-05)
                        layout)
====== ================ ================ =============== ======================
VDD    2.15%            1.743%           1.30% (9.1 mV)  ``u_part0`` (144.6,
                                                         164.7)
VSS    1.70%            1.52%            0.85% (6.0 mV)  ``u_part0`` (144.6,
                                                         164.3)
====== ================ ================ =============== ======================

Both rails are within the top's 1.6%. With the partition's own 0.384% and
0.361% (runs/signoff-04), the sum is 1.68% (VDD) and 1.21% (VSS), or 2.11%
and 1.52% at 1.25 times the power, within the 3% of the requirements. The
top's shift window of phase 0 on this grid reads 0.403% (``make
window-sme_slice-p0``).

Not checked
-----------

- Current density in the new M7 straps and their vias.
- Whether the worst node is where a partition really draws its current: the
  sign-off solver takes it in at the partition's centre line, while the
  partition draws it over its whole area, which the denser straps serve as
  well.
