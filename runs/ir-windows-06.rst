ir-windows-06: the top's shift windows, measured by our own check
==================================================================

The sign-off command never shifts phase 3 in its own simulation
(runs/ir-windows-02), so the top's phase 3 window had no figure. We extended
our partition window check to the top as ``make ir-window-top0`` to
``make ir-window-top3``, checked it against the command's top runs of phases
0 to 2 (runs/ir-windows-05), and measured phase 3 with it. All runs used the
layouts of runs/signoff-07 (top ``8_final.def``, partition ``8_final.def``
sha256 b328a273c9307528...), at nice 10 on cores 7 to 14 with four threads.

Method
------

The simulator runs the bench's shift run (``+test=shift +phase=N``) with the
top's final netlist and the partition's final netlist in all four partitions.
The cell models are the ones of the partition's check (the kit's, with a
10 ps output delay on the flops), the SRAMs run on the bench's models, and
every register and memory of the slice starts at 0. The window is 52.87 to
552.87 ns, as in the partition's check and in the command's top runs. With
``+window_level=sme_slice`` the dump holds two levels of the slice, which are
its nets and the pins of its own cells. The partitions' cells are left out.

The layout tool then reads the top's final DEF and SPEF, the typical
libraries, the partition's typical view and the top's window constraints,
annotates the activity and solves VDD and VSS (``scripts/ir_window_top.tcl``):

- Each ``sme_partition`` instance is given that phase's partition power with
  ``set_pdnsim_inst_power``, because the partition's timing view carries no
  power. Phases 0 to 2 take ``figures.power_mw`` of the command's partition
  runs (``build/windows/sme_partition_pN``). Phase 3 takes the total of our
  partition check's power report, and only where that check's clock mux line
  reads PASS. The value replaces the switching of the partition's outputs
  (about 0.3 mW an instance), which the partition's own run holds in its
  5 fF output load.
- Each rail is fed at the 390 bump points of ``make bumps``
  (``build/sme_slice/power_sources.toml``), the points of the command's top
  runs, with a 4 um square at each.
- M1 to M7 and V1 to V8 take the platform's resistance as in the partition's
  check. The platform gives nothing above M7, so M8 and M9 take M7's value
  per square and V9 takes V8's, as in runs/grid-01.
- The run fails where the phase's clock mux (``g_clock[N].u_clock_mux.u_select``)
  does not carry 1.6e9 transitions a second from the activity file, where
  an input file or the partition power is missing, or where the bench fails.
  One bench message is let through. At 30.41 ns, before the window, the flop
  models' 10 ps delay moves ``s_axis_tready`` just after a core edge, and the
  bench's port check takes that for a path from the inputs.

The partition's phase 3 report was missing, so ``make ir-window3`` ran first::

    make ir-window3 CPUS_sme_partition=7-14 THREADS=4 CHECK_CPUS=7-14 CHECK_THREADS=4
    PASS shift phase 3 clock mux: 1.598e+09 transitions per second from vcd (1.6e+09 expected)
    PASS ir window phase 3 VDD: 0.219% (at most 0.8), 1.536 mV at clkbuf_leaf_11__13570_ (69.3360, 248.1300)
    PASS ir window phase 3 VSS: 0.247% (at most 0.8), 1.726 mV at clkbuf_0__13670_ (77.4360, 73.9800)

It draws 21.20 mW. The partition's figure of runs/ir-windows-02 (0.521%) was
on the layout before the grids of runs/grid-01. The partition check gave the
same report before and after the changes to the activity files and the dump.

Each top run took about 3.5 minutes, of which 2.75 are the simulation::

    make ir-window-top3 CPUS_sme_slice=7-14 THREADS=4 CHECK_CPUS=7-14 CHECK_THREADS=4
    BENCH FAIL 30410000 ps: s_axis_tready changed 0.010 ns after a core edge
    FIGURE shift_start_ns 52.870
    window dump: sme_tb.dut from 52.870 to 552.870 ns
    PASS shift phase 3 clock mux: 1.598e+09 transitions per second from vcd (1.6e+09 expected)
    power phase 3: 97.93 mW, of which 4 partitions at 21.20 mW (build/sme_partition/checks/ir_window_p3/power.rpt) and the slice's own cells 13.13 mW
    PASS ir window top phase 3 VDD: 0.361% (at most 1.6), 2.525 mV at clkbuf_5_2__f__14210_ (41.5800, 269.7300), 390 feed points
    PASS ir window top phase 3 VSS: 0.380% (at most 1.6), 2.659 mV at clkbuf_0__14204_ (22.3560, 29.1600), 390 feed points

Every pin of the top was annotated from the activity file (197,663) in each
phase.

Figures
-------

===== ======= ====== ====== ========================== ====== ==========================
Phase Source  Power  VDD    Worst VDD point            VSS    Worst VSS point
              (mW)   drop                              drop
===== ======= ====== ====== ========================== ====== ==========================
0     command 103.44 0.403% ``u_part0``                0.426% ``load_slew6110``
0     ours    102.43 0.393% ``load_slew15150``         0.450% ``rebuffer5528``
1     command 106.13 0.426% ``u_part0``                0.325% ``clkbuf_leaf_17__14208_``
1     ours    105.37 0.357% ``clkbuf_leaf_12__14208_`` 0.348% ``clkbuf_3_0_0__14208_``
2     command 100.68 0.400% ``u_part0``                0.357% ``clkbuf_2_0_0__14205_``
2     ours    99.96  0.401% ``clkbuf_leaf_31__14205_`` 0.363% ``clkbuf_leaf_2__14205_``
3     command 8.84   0.123% no shift                   0.114% no shift
3     ours    97.93  0.361% ``clkbuf_5_2__f__14210_``  0.380% ``clkbuf_0__14204_``
===== ======= ====== ====== ========================== ====== ==========================

Phase 3 passes at the top on both rails. With the partition's phase 3
window the slice sums to 0.73% (VDD) and 0.78% (VSS) at 1.25 times the
power, against 3%. Phase 3 draws 2% less than phase 2 at the top, which fits
phase groups that are equal within 5%.

Agreement with the command
--------------------------

On phase 2 our power is 0.7% below the command's (99.96 against 100.68 mW),
and on phase 0 and 1 it is 1.0% and 0.7% below. The partitions' share is the
same by construction, so the gap is the top's own cells (12.99 against
13.71 mW on phase 2). Our flops draw less (4.95 against 5.36 mW), as in the
partition's comparison of runs/ir-windows-02, where the cause is the cell
models.

The drops agree on phase 2 within 0.006 points (VDD 0.401% against 0.400%,
VSS 0.363% against 0.357%), but not at the same points. To see why, we read
both solvers' voltage files at each other's worst points (the mean is over
the 147,722 pins of each file):

===== ==== ========================== ======= =====
Phase Rail Point                      Command Ours
                                      (mV)    (mV)
===== ==== ========================== ======= =====
0     VDD  ``u_part0``                2.821   1.291
0     VDD  ``load_slew15150``         2.506   2.752
0     VDD  mean of all pins           0.749   0.819
0     VSS  ``load_slew6110``          2.984   3.136
0     VSS  ``rebuffer5528``           2.924   3.152
0     VSS  mean of all pins           0.768   0.828
1     VDD  ``u_part0``                2.979   1.354
1     VDD  ``clkbuf_leaf_12__14208_`` 1.976   2.499
1     VDD  mean of all pins           0.663   0.748
1     VSS  ``clkbuf_leaf_17__14208_`` 2.275   2.376
1     VSS  ``clkbuf_3_0_0__14208_``   2.172   2.433
1     VSS  mean of all pins           0.671   0.744
2     VDD  ``u_part0``                2.801   1.267
2     VDD  ``clkbuf_leaf_31__14205_`` 2.714   2.810
2     VDD  mean of all pins           0.663   0.738
2     VSS  ``clkbuf_2_0_0__14205_``   2.501   2.483
2     VSS  ``clkbuf_leaf_2__14205_``  2.312   2.539
2     VSS  mean of all pins           0.676   0.745
===== ==== ========================== ======= =====

At the top's own cells our solver reads from 1% below to 26% above the
command's, and 8 to 13% above it on the mean, as the layout tool's solver
did on the partition (runs/ir-windows-02). At a partition's own node the
command's solver reads more than twice ours. The command's solver feeds a
partition's current into each M6 pin strap at the partition's centre line
(runs/grid-02), so that node also carries the drop along the M6 straps to
the nearest M7 straps, while the layout tool spreads the current over the
pin. Where the command's worst VDD point is ``u_part0`` (phases 0 to 2),
our VDD figure is therefore lower, by 0.07 points on phase 1, and it
matches on phase 2 only because our cell nodes read higher.

The command's drop at ``u_part0`` follows the partition power closely
(0.1289, 0.1288 and 0.1288 mV per mW on phases 0 to 2). At phase 3's
21.20 mW that gives 2.73 mV (0.390%), which we take as the VDD figure that the
command would give at the partition node. The slice then sums to 0.76% on
VDD at 1.25 times the power.

We also wrote out the instance powers of our phase 1 run and gave them to
both solvers by hand. The layout tool's solver gave our figures exactly
(2.499 and 2.433 mV). OpenROAD's own solver gave a 38% drop at a filler
cell, which no other run shows. We did not trace why, and we do not use it.

The check fails on a bad input
------------------------------

The phase 2 activity file in the phase 3 run::

    make ir-window-top3 IR_WINDOW_TOP_VCD=build/sme_slice/checks/ir_window_top_p2/window.vcd ...
    FAIL shift phase 3 clock mux: 0 transitions per second from vcd (1.6e+09 expected)
    PASS ir window top phase 3 VDD: 0.402% (at most 1.6), 2.813 mV at clkbuf_leaf_31__14205_ (44.6580, 171.9900), 390 feed points
    PASS ir window top phase 3 VSS: 0.372% (at most 1.6), 2.607 mV at clkbuf_2_0_0__14205_ (43.7400, 123.6600), 390 feed points
    make: *** [scripts/checks.mk:327: ir-window-top3] Error 1

A missing activity file::

    make ir-window-top3 IR_WINDOW_TOP_VCD=build/sme_slice/checks/ir_window_top_p3/none.vcd ...
    FAIL ir window top: build/sme_slice/checks/ir_window_top_p3/none.vcd is missing
    make: *** [scripts/checks.mk:327: ir-window-top3] Error 1

A partition check that did not pass. We ran ``make ir-window3`` on the top's
activity file, which holds the partition's ports and nets but none of its
cells, and then the top::

    make ir-window3 IR_WINDOW_VCD=build/sme_slice/checks/ir_window_top_p3/window.vcd ...
    FAIL shift phase 3 clock mux: 1.6e+09 transitions per second from propagated (1.6e+09 expected)
    make: *** [scripts/checks.mk:265: ir-window3] Error 1
    make ir-window-top3 IR_WINDOW_TOP_VCD=build/sme_slice/checks/ir_window_top_p3/window.vcd ...
    FAIL ir window top: no shifted partition power in build/sme_partition/checks/ir_window_p3/power.rpt
    make: *** [scripts/checks.mk:327: ir-window-top3] Error 1

Both checks were then run again on their own activity files, and gave the
figures above. The wrong phase still passes the drop limit, which is why the
check judges the clock mux first.

Not checked
-----------

- Which solver is nearer the truth at a partition's supply pins. The phase 3
  VDD figure at the partition node (0.390%) is scaled from the command's
  runs, not measured.
- The partitions' activity inside the top's run. Each partition draws its
  own run's power, which comes from a run with the slice in RTL.
- The resistance of M8, M9 and V9, which the platform does not give. The
  command takes the kit's values, which we did not read.
- Glitch power, and the SRAMs beyond their typical-only Liberty, so every
  figure here is an estimate.
- Current density.
- The ``windows`` row of ``signoff/pending`` still says that the top's
  phase 3 window is not measured.
