Eidsvoll-SME integration notes
==============================

The slice (``sme_slice``) is a hard block of 642.60 x 321.30 um in ASAP7, and
the SmartNIC places eight of them, one per port. Each contains a west column
with the top's logic and six SRAMs, and four copies of the matcher partition
(``u_part0`` to ``u_part3``) in a row east of it. The signal pins are on the
west and south edges, the clocks enter at the south-west corner, and the
supplies come in through bumps over the whole block.

The ports and registers are specified in *Eidsvoll-SME interface*, and the
floorplan, clocking and budgets are derived in *Eidsvoll-SME specification*.
Each figure below names the run in ``runs/`` that measured it. The layouts
are those of runs/signoff-08, which ``make signoff`` signed off at both
levels. One window check stays open (see Open items).

Outline and pins
----------------

The outline is fixed at RTL freeze. Pins are 0.024 um wide and reach 0.084
um into the block from its edge. The north and east edges have no pins.

=================================== ====== ===== ====================================
Pins                                Edge   Layer Position (um)
=================================== ====== ===== ====================================
``s_axis_*``                        west   M4    y = 4.188 to 23.868, pitch 0.240
``verdict_*``                       west   M4    y = 24.108 to 32.028, pitch 0.240
clocks, resets, ``test_mode``,      south  M5    x = 4.188 to 11.100, pitch 0.768
``scan_en``
``ahb_*``                           south  M5    x = 13.404 to 39.900, pitch 0.288
``scan_in[7:0]``, ``scan_out[7:0]`` south  M5    x = 41.724 to 47.484, pitch 0.384
scan pins of partition k            south  M5    under the partition: x = 135.3 to
(``8 + 16k`` to ``23 + 16k``)                    154.9 for k = 0, then 141.89 um
                                                 further east for each k
``VDD``, ``VSS``                    face   M9    straps over the whole block
=================================== ====== ===== ====================================

Positions are those of the abstract of runs/signoff-08, and the LEF
of the views is the reference. Within the west group the order is
``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``, ``tkeep``, ``tuser``,
``tdata``, then ``verdict_valid``, ``verdict_ready`` and ``verdict_data``,
each bus from bit 0 upwards.

Keep-outs:

- The abstract obstructs M1 to M9 over the whole outline, because the slice
  routes its signals up to M7 and carries its supply mesh on M7 to M9. The
  chip must route no wire across a slice.
- Wires reach the west pins on M4 and the south pins on M5 from outside the
  outline, so the chip needs free tracks on those layers along the lowest
  33 um of the west edge and along the south edge under the column and under
  each partition's scan pins.
- The slice sets no halo. Spacing between slices follows the chip's rules.

Clocks
------

All six clocks enter at the south-west corner, beside the MAC and the test
controller. The core clock tree is balanced over both levels, so the chip
sees one insertion delay at ``core_clk``. Flat timing over both levels on the
layouts of runs/signoff-08 gives these figures:

================================ ========= ========= =======
Figure                           SS        FF        Limit
================================ ========= ========= =======
core clock insertion             574.5 ps  375.7 ps  650 ps
core clock skew over the flops   56.6 ps   49.7 ps   120 ps
================================ ========= ========= =======

The port budgets below count from the mean clock arrival at the slice's
registers. The chip should therefore clock the registers that face a slice
as if the slice were a sink with that insertion delay.

``fabric_clk`` (1 GHz, AHB) is asynchronous to ``core_clk``. In shift mode
the tester drives the four shift clocks and holds both functional clocks low.

Port budgets
------------

The inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver and the outputs
with a 5 fF load. An input delay is the time that the chip may take outside
the slice, and an output delay is the time that it needs after the pin. Both
are counted against the clock named. Minimum delays are 0 throughout.

Functional mode (``test_mode`` and ``scan_en`` at 0):

=================================================== ============== ========== ==========
Ports                                               Clock          Input      Output
=================================================== ============== ========== ==========
``s_axis_tvalid``, ``tdata``, ``tkeep``, ``tlast``, ``core_clk``   290 ps
``tuser``, ``verdict_ready``
``s_axis_tready``, ``verdict_valid``,               ``core_clk``              256 ps
``verdict_data``
``ahb_hsel``, ``haddr``, ``htrans``, ``hwrite``,    ``fabric_clk`` 500 ps
``hsize``, ``hwdata``, ``hready``
``ahb_hreadyout``, ``hresp``, ``hrdata``            ``fabric_clk``            500 ps
``scan_in``, ``scan_out`` (no data)                 ``core_clk``   160 ps     160 ps
``core_rst_n``, ``fabric_rst_n``                    none           640 ps
=================================================== ============== ========== ==========

Shift mode (``test_mode`` and ``scan_en`` at 1, ``core_clk`` and
``fabric_clk`` at 0):

=================================================== ============== ========== ==========
Ports                                               Clock          Input      Output
=================================================== ============== ========== ==========
``scan_in[j]``, ``scan_out[j]``                     the chain's    2 ns       2 ns
                                                    shift clock
every functional port                               ``shift_clk0`` 500 ps     500 ps
``core_rst_n``, ``fabric_rst_n`` (held high)        none           640 ps
=================================================== ============== ========== ==========

The resets belong to no clock. Their paths are bounded by 640 ps from the
pin and have no hold check, since only the synchronisers take them.

The functional ports carry no data in shift mode. Their 500 ps are derived in
*Eidsvoll-SME specification*, section Port budgets of the partition.

Resets
------

Both resets are active low, asynchronous to both clocks and synchronised
inside the slice. No order is required between them, and either can be
asserted alone in the middle of traffic.

================ =============================== ==========================================
Reset            Minimum length                  Alone, it
================ =============================== ==========================================
``core_rst_n``   16 core and 6 fabric cycles     drops every packet in flight, empties the
                                                 buffers, queues and partitions, restarts
                                                 sequence numbers and clears ``PAUSE``,
                                                 ``STATUS`` and ``LAT_MAX``. Tables and key
                                                 offsets are kept.
``fabric_rst_n`` 6 fabric and 10 core cycles     returns the AHB slave to idle. Traffic and
                                                 tables are unaffected.
================ =============================== ==========================================

The release timing after each reset, and the outcome of a transfer in
progress at a reset, are given in *Eidsvoll-SME interface*, section Resets.
Both resets must stay high while the chains shift, as the shift constraints
assume.

Scan
----

The slice has 72 chains, each on one of four shift clocks. Chains 0 to 7 are
the top's, and chain ``8 + 16k + j`` is chain j of partition k. Lengths are
those of the chain file of runs/signoff-08. The tester shifts all 72 chains
together, so a load or unload takes 1,127 shift cycles, set by the top's
longest chain.

============================ ======================= ======== ==============
Chains                       Shift clock             Count    Length (flops)
============================ ======================= ======== ==============
0 to 7                       ``shift_clk(j / 2)``    8        1,090 to 1,127
``8 + 16k + j``, k = 0 to 3  ``shift_clk(j / 4)``    64       653 to 659
============================ ======================= ======== ==============

Each phase holds 18 chains (two of the top and four of each partition). The
flops of the two-flop synchronisers are the only flops that are not on a
chain. The tester holds ``test_mode`` and ``scan_en`` at 1 throughout the
shift. Each shift clock runs at 200 MHz with a 5 ns period and a 50% duty
cycle, rising 1.25 ns after the one before it:

============== ========== ==========
Clock          Rises at   Falls at
============== ========== ==========
``shift_clk0`` 0 ns       2.50 ns
``shift_clk1`` 1.25 ns    3.75 ns
``shift_clk2`` 2.50 ns    5.00 ns
``shift_clk3`` 3.75 ns    6.25 ns
============== ========== ==========

The scan input of a chain should change, and its scan output be sampled,
against the shift clock of the chain. For a chain of length L, the output after
an edge shows the bit that the input held before the edge ``L - 1`` edges
earlier, inverted where the chain file marks the chain as inverted. Only
shifting is constrained, and the constraints of the slice have no mode for a
capture cycle.

Chain file
~~~~~~~~~~

``sme_slice_chains.txt`` lists the chains as the nets of the final layout run
them. The scan simulation of the project reads the same file. It is plain text,
one record a line, with fields separated by spaces:

============================================= ===============================================
Line                                          Meaning
============================================= ===============================================
``level NAME chains N scan_flops F``          first line: the level and its totals
``chain J in PORT out PORT``                  a chain, with its ports, shift clock, phase,
``clock CLOCK phase P length L inverted I``   length, and I = 1 where the output is the
                                              inverse of the input
``flop K W NAME``                             the flop in position K from the scan input,
                                              with W inverters on the wire into its SI pin
``end W``                                     W inverters from the last flop to the output
============================================= ===============================================

A flop inside a partition is named ``u_partK/NAME``. The QN output of each flop
drives the next hop, and a chain is therefore inverted where its length and all
its W add up to an odd number.

Power
-----

The bumps stand on a 50 um grid over the whole slice, VDD and VSS in a
checkerboard, with a VDD bump at (25, 25) um from the south-west corner. The
13 columns and 6 rows give 39 bumps for each rail. The pad of each bump is
taken as 20 um square, covering two M9 straps of its net. The M9 straps are
4.0 um wide, in pairs 10 um apart, and run the full height of the block.

The rails are VDD and VSS, at 0.70 V in the power and IR analysis (TT). Of
the 3% static drop per rail that the requirements allow at 1.25 times the
power, we give 0.8% to a partition and 1.6% to the top at the measured power,
which add to 3.0% at 1.25 times the power. The analysis feeds the slice at its
bumps from ideal sources. None of the 3% is left to the chip, and the drop from
the package to the bumps must come out of the chip's budget.

================================ ========= ============== ================ ===================
Load                             Power     Current a rail Current a rail   Run
                                 (mW)      (mA)           at 1.25 x (mA)
================================ ========= ============== ================ ===================
functional dense load            320       457            571              signoff-08
worst shift window (phase 1)     99.4      142            178              signoff-08
one partition, dense load        69.2      99             124              signoff-08
================================ ========= ============== ================ ===================

The slice's functional figure is the top's own 43.0 mW and four partitions
at 69.2 mW each, over the back-to-back window of the dense load. Per bump
that is about 11.7 mA, or 14.6 mA at 1.25 times the power. The top's static
drop is 1.28% (VDD) and 0.93% (VSS), and a partition's own 0.464% and
0.365%, which sum to 2.18% and 1.61% at 1.25 times the power. The SRAM
figures rest on typical-only views, so they are estimates. Phase 3's window
has only our own figure (see Open items). The drop of each load is
tabulated in *Eidsvoll-SME specification*, section Static IR drop, which
``make ir-table`` writes from the sign-off runs.

Views
-----

``make views`` builds the hand-off views of both levels into
``build/LEVEL/views/`` from the final layouts, after ``make final`` and
``make gds``. The chip needs those of ``sme_slice``:

========================= ====================================================================
File                      Content
========================= ====================================================================
``sme_slice.gds``         layout, with the partitions' layout merged in
``sme_slice.lef``         abstract: outline, pins, obstruction of M1 to M9
``sme_slice.v``           final netlist, which instantiates ``sme_partition`` as a block
``sme_slice.spef``        the top's parasitics, extracted with the kit's rules
``sme_slice_SS.lib``      timing model at SS (0.63 V, 100 C)
``sme_slice_TT.lib``      timing model at TT (0.70 V, 25 C)
``sme_slice_FF.lib``      timing model at FF (0.77 V, 0 C)
``sme_slice_func.sdc``    functional constraints
``sme_slice_shift.sdc``   shift constraints
``sme_slice_chains.txt``  scan chains, as described above
========================= ====================================================================

Note that the SRAMs of the kit have no layout, so they are empty cells in
the GDS, and the chip must bring their layout. The slice's timing models are
written from the functional constraints, with the shift clocks held low. The
partition's models also carry the shift clocks' arcs of its scan ports, so
that the top times its chains in shift mode. Flat timing across the slice also
needs the partition's netlist and parasitics (``build/sme_partition/views``),
read into each of the four instances, as ``make flat-timing`` does.

Open items
----------

Both levels have a SIGNOFF PASS in runs/signoff-08, and flat timing passes
there in both modes at SS and FF. Two items stay open for the chip:

- IR drop of the phase 3 shift window. The windows of phases 0 to 2 pass at
  both levels in the sign-off command's runs. Phase 3 does not shift in the
  command's simulation, so its window has no sign-off figure, and it stands
  in ``signoff/pending``. Our own checks give 0.276% (VDD) and 0.267% (VSS)
  in the partition at 20.1 mW, and 0.390% and 0.363% at the top at 92.8 mW,
  which is 0.83% and 0.79% for the slice at 1.25 times the power
  (runs/signoff-08).
- Chain lengths. The 72 chains span 653 to 1,127 flops, against 10% between
  them in the requirements. With 16 chains in a partition and 8 at the top,
  equal lengths would need the top to hold half a partition's scan flops, and
  it holds 8,860 against 10,498. Shift time follows the top's chains.
