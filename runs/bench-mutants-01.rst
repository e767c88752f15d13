bench-mutants-01: the unmutated build fails the bench
=====================================================

The mutation check reads the RTL with Yosys (``read_slang``), writes the
netlist with every mutant behind a select, and runs the ten bench runs on it
with no mutant on before it draws any. That first pass failed::

    error run: with no mutant on, run test=workload of sme_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL 4371000000 ps: verdict of packet 3 is 007f8003 (match 0 rule 0 context ff), expected 9fff8003 (match 1 rule 63 context ff)

In the configuration run every rule-table word read back as zero where the
bench had written data. The same bench passes on the RTL and on the
synthesized netlist from four starts (bench-gatesim-01), so we looked for a
difference between the RTL and the written netlist.

Word merge of the core register block
-------------------------------------

``sme_core_regs`` builds a table entry for its read-modify-write with
``buffer_next[32 * address_q[2:0] +: 32] = wdata_q``. Yosys writes this as a
bitwise mux whose data input is a select of the 32-bit write data with a
negative base::

    assign _04974_ = - { _25997_[2:0], 5'h00 };
    wire [31:0] _56718_ = _26325_;
    assign _04985_ = _56718_[$signed(_04974_) +: 256];

The standard gives X for the bits outside the vector and the write data for
the bits inside. Verilator returns zero for the whole select whenever the base
is negative, so every word but word 0 is written as zero. A small module with
the same statement, read by Yosys and simulated against its RTL, gave 56 of 64
merges wrong, all with a word index other than 0. Replacing only that line of
the written netlist by a shift made the workload and configuration runs pass.
The RTL itself is read the same way by the simulator and by synthesis, so this
is a fault of the mutation build and not of the design.

Asynchronous clear of the reset synchroniser
--------------------------------------------

With the merge corrected, three runs failed::

    flows          BENCH FAIL 6505000000 ps: s_axis_tready is not low during a core reset
    core_reset     BENCH FAIL 4651000000 ps: s_axis_tready is not low during a core reset
    both_resets    BENCH FAIL 4746000000 ps: s_axis_tready is not low during a core reset

The lost-reset mutant of the synchroniser's second flop puts its clear behind
``_18924_ = core_rst_n | _19033_[52]``, while the first flop keeps
``core_rst_n``. A probe at the flops' clock showed the first flop cleared when
``core_rst_n`` fell, but the second still high at the next edge, so the ready
register missed one cycle of reset::

    PROBE 4651200 rst=0 meta=0 sync=1 gated=0 sel52=0 ready=1
    PROBE 4651840 rst=0 meta=0 sync=0 gated=0 sel52=0 ready=1

With the clear taken straight from ``core_rst_n`` all ten runs passed. A
small standalone case of an OR-gated clear did not show the delay, so we have
not found which part of the large build makes the simulator miss the edge.
The RTL synchroniser clears both flops from the port.

Fix
---

We put both modules under ``[[mutants.keep]]`` in ``signoff/sme_slice.toml``
with these reasons. Neither module then gets mutants. No entry was added for
the partition.

============================================ =============== ===============
Unmutated build                              Before          After
============================================ =============== ===============
runs passing                                 0 (stopped at   10 of 10
                                             the workload)
============================================ =============== ===============

We have not changed the RTL. A loop over the eight words in place of the
indexed part-select would let the core register block be mutated again.
