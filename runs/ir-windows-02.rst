ir-windows-02: the phase 3 window, cut down, and measured by our own check
==========================================================================

The sign-off command's simulation of the shift run ``+test=shift +phase=3``
never shifts phase 3 (runs/ir-windows-01), so its window reads 1.85 mW at the
partition against about 21 mW for phases 0 to 2. We first made the bench
drive ``shift_clk3`` through a case item of its own, in exactly the form used
for the other three clocks (commit 9690aee), and ran the partition's window
variant again. We then cut the fault down to a small case and measured the
phase 3 window with a check of our own.

All runs used the partition's current final layout (``8_final.def`` sha256
3eecef9e5e21ec8a..., ``8_final.v`` and ``8_final.spef`` of the same run) and
were held to three cores.

Sign-off runs after the bench change
------------------------------------

::

    signoff run signoff/sme_partition_window.toml -D phase=3 -j 3 --only power,ir --out build/signoff_window_p3
    signoff run signoff/sme_partition_window.toml -D phase=2 -j 3 --only power,ir --out build/signoff_window_p2

Phase 3 still does not shift, and gives the same figure as before::

    PASS  power        3 of 3 items passed, 1315 s
            note: no period was compared at shift_clk3: these clocks stand still in the workload or start inside the block
    PASS  ir           2 of 2 items passed, 1613 s
    figures: power_mw=1.8454

Phase 2 gives 21.27 mW, with 0.522% on VDD at ``clkbuf_0__13410_`` (58.05,
184.95) and 0.462% on VSS at ``clkbuf_0__13442_``, as in ir-windows-01. The
form of the bench's assignment was therefore not the cause.

Cause
-----

The fault is Verilator's (5.046, which the command runs). After the clock muxes
are inlined, its data-flow optimisation shares the term ``shift_clk3 &
test_mode`` between the phase 3 mux and the fabric clock mux, which are the two
users of ``shift_clk3``. In the C++ that it writes for the bench, that term is
assigned only in the settle code that runs at time 0, while the code that
evaluates the clocks reads it at every step. The term keeps its value of 0, so
both muxes stay low once ``test_mode`` is 1. It happens only when the class's
code writes ``test_mode``, as ``test_shift`` does, and also when that code
calls a module task for the write. A write from ``initial`` does not show it.

We cut the case down in steps, each built and run in Verilator 5.046:

================================================ =================== =========
Case                                             Phase 3 mux edges   Verdict
================================================ =================== =========
whole bench and slice RTL, probe in each mux     0 extra (phase 2:   fails
                                                 400 extra)
slice RTL, small bench, ``test_mode`` and shift  400 extra           shifts
clocks written from ``initial``
slice RTL, the same bench with the shift loop    0 extra             fails
and ``test_mode`` inside a class method
``tests/cases/shift_mux_share_tb.sv`` (three     4 (only the         fails
assigns and a class)                             functional cycles)
the same, with ``-fno-dfg``                      404                 shifts
the same, with ``-O0``                           404                 shifts
the same, without the fabric mux                 404                 shifts
the same, ``test_mode`` written in ``initial``   404                 shifts
the same, ``test_mode`` written by a module      4                   fails
task that the class calls
the same, in the project's simulator             404                 shifts
================================================ =================== =========

The smallest case runs with::

    verilator --binary --timing --top-module shift_mux_share_tb -Mdir build/shift_mux_share tests/cases/shift_mux_share_tb.sv
    build/shift_mux_share/Vshift_mux_share_tb +phase=3

It prints ``phase 3: edges of clk2 4, clk3 4, fabric_clk3 4`` and stops on its
own ``$error`` with exit code 1. With ``+phase=2`` it passes. The sign-off
command builds its bench with options of its own, so the case was not run
through its power check. We cannot give the command ``-fno-dfg``, and the RTL
is frozen, so the ``windows`` row stays in ``signoff/pending`` as a fault of
the command.

Our own figure for the window
-----------------------------

``make ir-window3`` stands in for the command on phase 3. The simulator runs
the same bench run with the partition's final netlist in every partition
(the kit's cell models with a 10 ps flop output delay and no other delay,
registers and memories of the partition starting at 0 as in the command's
simulation) and dumps partition 0 from 52.87 to
552.87 ns. The layout tool then reads the final DEF, the flow's SPEF, the
typical libraries and the window constraints, annotates the activity and runs
the static grid analysis on VDD and VSS. The nets are fed at their block pins
on M6, as the command does, and each layer gets the platform's resistance
times its width, which gives exactly the command's values (M1 1.268 ohm per
square, V1 17.2 ohm per cut). The check fails where the phase's clock mux does
not carry 1.6e9 transitions a second from the activity file.

::

    make ir-window3 CPUS_sme_partition=12-14 THREADS=3 CHECK_CPUS=12-14 CHECK_THREADS=3
    PASS shift phase 3 clock mux: 1.598e+09 transitions per second from vcd (1.6e+09 expected)
    PASS ir window phase 3 VDD: 0.436% (at most 0.8), 3.049 mV at clkbuf_0__13933_ (90.3420, 163.8900)
    PASS ir window phase 3 VSS: 0.521% (at most 0.8), 3.649 mV at clkbuf_0__13933_ (90.3420, 163.6200)

Every pin of the partition was annotated from the activity file (223,480).

Agreement with the command
--------------------------

Phase 2 went through the same check, and the same activity file also went
through OpenROAD itself, whose grid analysis the command runs:

================= ========= ======== ========= ============ ============
Window            Source    Power    VDD drop  VSS drop     Worst VDD
                            (mW)                            instance
================= ========= ======== ========= ============ ============
phase 2           command   21.27    0.522%    0.462%       clkbuf_0__13410_
phase 2           ours      20.1     0.547%    0.508%       clkbuf_0__13410_
phase 2           ours,     20.1     0.492%    0.445%       clkbuf_0__13410_
                  OpenROAD
phase 3           command   1.85     0.083%    0.083%       no shift
phase 3           ours      20.9     0.436%    0.521%       clkbuf_0__13933_
phase 3           ours,     20.9     0.396%    0.374%       clkbuf_0__13933_
                  OpenROAD
================= ========= ======== ========= ============ ============

Our power is 5.5% below the command's on phase 2 (sequential 6.01 against
6.64 mW, combinational 8.47 against 8.93 mW, clock tree 4.05 against 4.16 mW).
Our cell models are the kit's, with a 10 ps output delay on the flops against
races along the chains, while the command's come from Liberty with no delay.
We did not trace which nets make the difference. With OpenROAD's solver our
drop scaled to the command's power is 3.65 mV on VDD, the command's own
figure, and 3.30 mV on VSS against its 3.23 mV.

The layout tool's solver gives more on the same input, 11% (VDD) and 14%
(VSS) on phase 2 and 10% and 39% on phase 3. On the still input below it
gives 44% more than the command at the same power (0.837 against 0.58 mV).
We keep the layout tool's figures, which are the higher ones, as the check's
result. Phase 3 draws 4% more than phase 2 in our runs, which fits phase
groups that are equal within 3%.

The check fails on a bad input
------------------------------

We gave it a copy of the phase 2 activity file that keeps the values at the
start of the window and the window's end time, with no transitions
(``STILL_VCD`` below)::

    make ir-window3 IR_WINDOW_VCD=STILL_VCD CPUS_sme_partition=12-14 THREADS=3
    FAIL shift phase 3 clock mux: 0 transitions per second from vcd (1.6e+09 expected)
    PASS ir window phase 3 VDD: 0.120% (at most 0.8), 0.837 mV at load_slew7766 (66.6360, 36.4500)
    PASS ir window phase 3 VSS: 0.127% (at most 0.8), 0.891 mV at load_slew7766 (66.6360, 36.1800)
    make: *** [scripts/checks.mk:254: ir-window3] Error 1

Its power, 1.85 mW, is the command's phase 3 figure, and the worst point is
the same instance. A window that does not shift passes the drop limit easily,
which is why the check judges the clock mux first.

Not checked
-----------

- The top's phase 3 window. The check covers the partition only, and the top
  would need every partition's power and its own activity.
- Phases 0 and 1 with our check, and the command on the smallest case.
- Glitch power, and the SRAMs beyond their typical-only Liberty, so every
  figure here is an estimate.
- Which of the two grid solvers is nearer the truth, and why the layout
  tool's is higher by 10 to 44% on the same activity, most on VSS and at low
  load.
- Current density.
