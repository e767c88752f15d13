flat-timing-06: shift arcs in the partition's timing views
===========================================================

``make flat-timing`` on the partition of runs/signoff-03 (its layout is
unchanged) and a top rebuilt from the clock tree on, after the partition's
timing views gained the shift clocks' arcs of its scan ports. Parasitics are
the views' extraction. SRAM figures rest on typical views and are estimates.

Cause
-----

In flat-timing-05 shift hold at FF missed by 29.4 ps on three scan outputs
of partition chains. The worst path (``scan_out[67]``, chain 11 of partition
3, phase 2) launched at 2922 ps from a flop of the partition and was
required at 3048 ps by the column's reference register, 120 ps later, with
96 ps of data path between them. The top's own run never timed that path:
the partition's views were written from its functional constraints only, so
their scan outputs had arcs from ``core_clk`` alone, which shift mode holds
at 0. The top therefore put no hold buffer on it.

Change
------

Each corner's view is now written in two sessions, one under the
functional and one under the shift constraints, and
``scripts/scan_arcs.py`` copies every timing group of a scan port whose
related pin is a shift clock from the shift view into the functional one,
with the table templates that it names, and marks the shift clocks as
clocks. The functional arcs are unchanged. Each merged view has 64 shift
arcs on the 32 scan ports. The script stops on a shift view with no such
arc and on a view whose groups do not close; both were tried.

The top then saw the partition's chains in shift mode, and its flow
repaired them with the rest of its hold buffers (283 in the ECO round).

Top after the rebuild (``8_final.summary.rpt``): setup +2.2 ps (func, SS),
hold +7.5 ps (func and shift, FF), no router violation, 50,333 cells.

Result
------

================ ==================== ==================== ======
Mode, corner     Setup WNS / TNS      Hold WNS / TNS       Result
================ ==================== ==================== ======
func, SS         +1.9 / 0 ps          +20.6 / 0 ps         PASS
func, FF         +141.1 / 0 ps        +7.5 / 0 ps          PASS
shift, SS        +367.4 / 0 ps        +20.6 / 0 ps         PASS
shift, FF        +556.7 / 0 ps        +7.5 / 0 ps          PASS
================ ==================== ==================== ======

Clock tree, core clock: insertion 566.7 / 370.5 ps, skew 54.5 / 51.3 ps,
column and partition 3 boundary means 13.5 / 3.8 ps apart (SS / FF). In
shift mode at FF the partitions' outputs keep 42.3 ps of hold or more, and
their inputs 21.0 ps.

The closest functional paths are now those out of the partition copies at
SS (+1.9 to +3.1 ps), against 24.0 ps in flat-timing-05: the top's rebuild
moved its side of those hops, and they still pass.

Withdrawn
---------

The views with shift arcs are switched off again
(``TIMING_MODES_sme_partition = func`` in the Makefile), so the top that the
files build is again that of runs/signoff-03, and its flat shift hold at FF
misses as in flat-timing-05. Two things stopped this change:

- With shift arcs on the partition's pins, the sign-off command's
  ``constrained`` check of the top fails in functional mode: the four
  shift clock inputs now reach the partitions' register clock pins, with
  no input delay and no clock there (``make early``, and the whole top run
  of runs/signoff-04). A copy of the views without the ``clock`` attribute
  on the shift clock pins failed in the same way.
- Holding the shift clocks at 0 in the top's functional constraints would
  answer that check, but the top's shift balance measures its trunks in
  functional mode. With the clocks held and the hold lifted around each
  measurement, the balance came out 140 to 210 ps short, and the top's
  clock tree stage read -116.1 ps of shift hold at FF. The rebuild was
  stopped there.

The script and the two-session views stay, so that the arcs can be turned
on once the balance measures in shift mode.
