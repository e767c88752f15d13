ir-windows-01: static IR drop in the four shift windows and at the workload
===========================================================================

We ran the power and IR checks of the sign-off command on the route-04
layouts, which are the ones signed off in runs/signoff-01. The partition is
from commit 1182503 (``8_final.def`` sha256 5e5b5c73...). The top is from
commit fd0f8a1 (``8_final.def`` sha256 61578ef5...). The bench is that of
commit 9840d3a.

How a window is measured
------------------------

Each level has a variant of its sign-off configuration
(``signoff/LEVEL_window.toml``), chosen per phase by ``-D phase=N``. It adds a
mode ``window`` whose constraints define only ``shift_clkN``, at 1.25 ns, with
``test_mode`` and ``scan_en`` held at 1 and every other clock held at 0. The
power check takes the bench run ``+test=shift +phase=N`` between its figures
``shift_start_ns`` and ``shift_end_ns`` (52.87 to 552.87 ns, 400 shift
cycles). Because one phase is clocked at the stagger interval, the mean power
over that span is one window's switching energy over 1.25 ns, which is the
load that the requirements set for shift.

The top's window runs take each partition's power from the partition's run of
the same phase. ``make windows`` copies that figure from the partition's
report into the top's configuration, so the partition runs first. The
functional figures come from the plain configurations, where the top counts
each partition with the 30.36 mW of its whole run.

The level limits are 0.8% for the partition and 1.6% for the top. Static
drop scales with the load, so the two shares, which add to 2.4%, hold the
slice to 3% at 1.25 times the measured power.

Results
-------

=========== ========= ======== ========= ========= ====== ====================
Level       Load      Power    VDD drop  VSS drop  Limit  Verdict
                      (mW)
=========== ========= ======== ========= ========= ====== ====================
partition   workload  30.36    0.594%    0.561%    0.8%   pass
partition   phase 0   21.57    0.431%    0.403%    0.8%   pass
partition   phase 1   22.38    0.376%    0.377%    0.8%   pass
partition   phase 2   21.27    0.522%    0.462%    0.8%   pass
partition   phase 3   1.85     0.083%    0.083%    0.8%   not valid, no shift
top         workload  147.59   2.053%    1.763%    1.6%   **fail**
top         phase 0   97.44    0.961%    0.688%    1.6%   pass
top         phase 1   100.33   0.970%    0.871%    1.6%   pass
top         phase 2   96.18    0.926%    0.755%    1.6%   pass
top         phase 3   8.50     0.177%    0.124%    1.6%   not valid, no shift
=========== ========= ======== ========= ========= ====== ====================

The top's power counts the four partitions (86.3 mW of the 97.4 mW in window
0). Adding the worst point of each level, which is an upper bound since the
two lie in different places, gives the slice at 1.25 times the power:

========== ============ ============
Load       VDD          VSS
========== ============ ============
phase 0    1.74%        1.36%
phase 1    1.68%        1.56%
phase 2    1.81%        1.52%
workload   **3.31%**    2.91%
========== ============ ============

Windows 0 to 2 pass at both levels with margin. The functional drop of the
top fails its share on both rails, and the slice misses 3% on VDD::

    FAIL  ir           0 of 2 items passed, 396 s
            fail drop/VDD: 2.0527 % (at most 1.6), 14.4 mV at clkbuf_2_1_0__12632_ (41.202, 135.27)
            fail drop/VSS: 1.7629 % (at most 1.6), 12.3 mV at clkbuf_2_1_0__12632_ (41.202, 135.54)

These are the figures of the top's whole run in runs/signoff-01. The worst
point is a clock buffer of the column at its west edge. We have not yet
looked for the cause, so it stays open.

Activity
--------

Every run annotated 100% of the pins. In windows 0 to 2 only the shifting
phase's registers and clock tree carry switching power, taken from
``power/instances.tsv`` with the chains of each level's scan report. In the
partition each gated branch of the phase adds about 0.02 mW to its tree.

================== ======== ======== ======== ======== ====================
Window             Group 0  Group 1  Group 2  Group 3  Phase clock tree
================== ======== ======== ======== ======== ====================
partition phase 0  6.70 mW  0        0        0        1.23 mW
partition phase 1  0        6.71 mW  0        0        1.25 mW
partition phase 2  0        0        6.61 mW  0        1.26 mW
top phase 0        4.22 mW  0        0        0        0.91 mW
top phase 1        0        4.13 mW  0        0        0.95 mW
top phase 2        0        0        4.23 mW  0        0.97 mW
================== ======== ======== ======== ======== ====================

The command compares no period for the shift clocks ("no period was compared
at shift_clk0: these clocks stand still in the workload or start inside the
block"). The activity gives ``shift_clkN`` 1.598e9 transitions a second,
which is a period of 1.25 ns.

Phase 3 does not shift in the sign-off simulation
-------------------------------------------------

In both phase 3 runs nothing behind the phase 3 clock muxes moves. The
command reports no error, and its IR check passes::

    PASS  power        3 of 3 items passed, 614 s
            note: no period was compared at shift_clk3: these clocks stand still in the workload or start inside the block
    PASS  ir           2 of 2 items passed, 722 s
    figures: power_mw=1.8454

The activity file of the partition's run has ``shift_clk3`` at 1.598e9 on the
pin and on the B1 input of ``g_clock[3].u_clock_mux.u_select``, and none on
its output, though B2 (``test_mode``) is constant 1. The partition's scan
inputs show no activity either. We repeated the bench run on the RTL with a
probe bound into ``sme_clock_mux``. Under Verilator 5.046, which the sign-off
command runs, every mux fed by ``shift_clk3`` reads ``shift_clk`` 1,
``test_mode`` 1 and ``clk`` 0 after an edge, and counts 400 shift edges but
no extra clock edges. The project's simulator, on the same bench and RTL,
gives 400 extra edges on ``clk[3]``. A scratch copy of the RTL that fed the
fabric clock mux from ``shift_clk2`` moved the fault to phase 2, so it
follows the shift clock that also feeds the fabric clock mux. Writing that
clock in the bench by a nonblocking assignment, or through a case item of its
own, changed nothing.

The two phase 3 figures are therefore not measurements. ``make windows``
fails a window whose registers draw less than half of the level's busiest
window, and it marks both rows "FAIL (no shift)". The phase groups are within
3% of each other in size (runs/targets-01), so we expect phase 3 near the
other three, but no run here shows it.

Checks of the target
--------------------

- The table fails where a report is missing. With the report of the top's
  phase 2 removed from a copy of the folder, and a drop item of the
  partition's phase 1 set over its limit, both rows read FAIL and make
  stopped with an error.
- The no-shift rule failed on the real phase 3 runs, as shown above.
- The window constraints are for the power run alone. An early run of the
  partition's variant with phase 2 read them (``shift_clk2: 1.25 ns``) and
  failed ``sdc`` and ``constrained``, since no limit covers the mode and no
  port has a delay. The variants are only run with ``--only power,ir``.

Not checked
-----------

- Phase 3 at both levels, for the reason above.
- Glitch power, which the activity leaves out, and SRAM power, which rests on
  the typical-only views, so every figure is an estimate.
- Current density, which the command does not judge.
- A first set of window runs was made while both layouts were being rebuilt,
  so its runs saw different layouts. It was discarded.
