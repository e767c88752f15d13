flat-timing-08: the partition's shift arcs with the shift clocks held in functional mode
=========================================================================================

``make flat-timing`` on the partition of runs/signoff-04 (its layout is
unchanged) and the top rebuilt from the floorplan on with the changes
below. Parasitics are the views' extraction. SRAM figures rest on typical
views and are estimates.

Cause
-----

In runs/flat-timing-07 shift hold at FF missed by up to 27.7 ps on three
scan outputs of partition chains. The top's own run did not time them: the
partition's timing views had arcs from ``core_clk`` alone, which shift mode
holds at 0, so the top's hold repair never saw the hop from a partition's
last flop to the column. Views with the shift clocks' arcs
(runs/flat-timing-06) had closed it, but failed the top's functional
``constrained`` check, because the four shift clock inputs then reach the
partitions' register clock pins with no clock defined.

Change
------

- The partition's views are written again in two sessions a corner and
  carry the shift arcs of its scan ports (``TIMING_MODES_sme_partition =
  func shift``).
- The top's functional constraints hold ``shift_clk0`` to ``shift_clk3`` at
  0, as the interface already states for functional operation.
- The top's two shift balance steps (clock tree and ECO) lift that case
  analysis while they build and measure the trunks, and set it again after.
  In runs/flat-timing-06 the hold had been lifted only around each
  measurement, and the balance came out 140 to 210 ps short. Lifted for the
  whole step, the balance matches the earlier one: the trunks lag the
  functional clock by 167 to 271 ps at SS after the clock tree, against 177
  to 324 ps on the top of runs/signoff-05.
- The ECO's setup margin of the top is raised from 3 to 12 ps. With the
  new hold buffers the ECO's incremental routing took 4.5 ps (margin 3,
  final -1.8 ps on an SRAM write data input of the ingress) and 6.4 ps
  (margin 8, final +1.7 ps) from the repaired paths, and sign-off reads
  about 1.5 ps worse than the flow.

The flow's hold repair now sees the partitions' chains in shift mode: the
clock tree stage inserted 2,332 hold buffers (2,225 before) and the ECO 355
(228 before). The top's cell area grew from 6,880.7 to 7,111.7 um2 (3.4%).

Top after the rebuild (``8_final.summary.rpt``)::

    setup_wns_SS_ps 11.2
    hold_wns_SS_ps 19.5
    setup_wns_FF_ps 147.2
    hold_wns_FF_ps 7.1
    shift_setup_wns_SS_ps 341.6
    shift_hold_wns_SS_ps 19.5
    shift_setup_wns_FF_ps 503.7
    shift_hold_wns_FF_ps 7.1
    router_violations 0

Result
------

================ ======================= ======================= ======
Mode, corner     flat-timing-07          flat-timing-08          Result
                 setup / hold WNS        setup / hold WNS
================ ======================= ======================= ======
func, SS         +2.2 / +21.3 ps         +2.2 / +19.5 ps         PASS
func, FF         +132.3 / +8.0 ps        +147.2 / +7.1 ps        PASS
shift, SS        +442.2 / +7.8 ps        +359.3 / +19.5 ps       PASS
shift, FF        +587.1 / -27.7 ps       +554.8 / +7.1 ps        PASS
================ ======================= ======================= ======

Clock tree, core clock: insertion 569.9 / 370.6 ps, skew 59.6 / 56.8 ps,
column and partition 3 boundary means 18.7 / 7.9 ps apart (SS / FF).

In shift mode at FF the partitions' outputs now keep at least 38.1 ps of
hold, and their inputs 20.7 ps::

    crossing u_part0: out setup 2725.5 ps hold 52.9 ps, in setup 2751.9 ps hold 20.7 ps
    crossing u_part3: out setup 2745.4 ps hold 38.1 ps, in setup 2736.3 ps hold 26.7 ps

The closest functional paths at SS are the hops into and out of the
partition copies (+2.2 ps, ``u_part2`` out and ``u_part3`` in), as
before. Three earlier attempts on this miss are recorded in
runs/flat-timing-07.
