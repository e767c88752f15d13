mutant-proofs-01: formal proofs for the survivors 7, 14 and 94
================================================================

The top's mutant check leaves three survivors, and bench-mutants-07 argues
from the RTL that none of them is seen at the slice's ports in functional
mode. We have now proved that argument formally, for the feeder and the
partition alone and for the whole slice, except for mutant 14 right after
power-up. Each proof is a miter of two copies of one module in one netlist,
read with Yosys's SystemVerilog front end and proved by SymbiYosys with the
smtbmc engine and Yices 2.7.0 (k-induction, time limit 300 s).
``make mutant-proofs`` runs every proof and every
wrong claim, and fails unless each gives its expected verdict. A time-out or
an undecided induction counts as a failure.

Mutants
-------

The mutants are written as RTL patches in ``tests/formal/mutants/``. Each
patch reproduces the change that the mutated netlist of the last top run
(``mutated.v``) makes where the mutant's select bit is set:

====== ================= ========================================== ====================
Mutant Instance          Change in ``mutated.v``                    Patch
====== ================= ========================================== ====================
7      ``g_feeder[1]``   ``slot_first`` holds ``slot_first ^ 1``    ``mutant_07.patch``
                         when ``send`` is low
14     ``u_part0``       ``valid_p1`` takes ``(rst_n | 1) &         ``mutant_14.patch``
                         valid_p0``
94     ``g_feeder[0]``   ``slot_flow`` loads on ``send | 1``        ``mutant_94.patch``
====== ================= ========================================== ====================

The feeder patches act only where ``CONTROL_PHASE`` is that of the mutated
instance (1 for mutant 7, 0 for mutant 94), which singles out one feeder of
the slice, and the feeder proofs use that value. The proof script copies
``rtl/`` under ``build/mutproof``, applies the patch to a
second copy and renames the patched module, so that both versions can sit
in one miter. For the slice miters it also renames ``sme_slice`` in the
second copy and gives the mutant module to the feeders or to ``u_part0``
alone.

How the miters are built
------------------------

- Functional mode only. ``test_mode`` and ``scan_en`` are tied to 0, and
  every flop steps on one clock. The partition and slice miters assert
  that all four phase clocks equal ``core_clk``.
- Both copies start in one arbitrary common state. Every register pair is
  merged into one register, and an assertion checks that both copies load
  the same value into it in every cycle. By induction over the cycles this
  proves the two registers equal. Registers that may differ ("related")
  stay apart, and the miter asserts their exact relation instead.
- The kit's clock gate becomes a clock enable (``ENA | SE``) on the flops it
  clocks.
- Each pair of SRAM wrappers becomes one read register per copy, fed by a
  word shared by both copies. The miter asserts that both copies write
  alike (enable, address and data of every write), so both arrays hold the
  same words, and that they read the same address when both read in one
  cycle. A read in one copy alone may return any word. This follows the
  models in ``tb/sram`` behind the four wrappers (read data held between
  reads and taken from the old word, no access in test mode).
- The asynchronous clear of the reset synchronisers is taken as acting at
  the clock edge, as the prover's own conversion of such flops does.
- The RTL's one concurrent assertion, ``held_request`` in
  ``sme_cfg_node.sv``, is dropped from the copies, because the formal front
  end does not read its ``$past`` form. It has no effect on the logic.

Proofs
------

======================= =================================================== ======= ======
Proof                   Claim                                               Verdict Time
======================= =================================================== ======= ======
``feeder_07``           RTL feeder and mutant 7, same inputs, any reset     PASS    1 s
                        pattern: every port equal in every cycle,
                        ``slot_first`` and ``slot_flow`` equal whenever
                        ``slot_valid`` is 1, every other register equal
``feeder_94``           the same for mutant 94                              PASS    1 s
``partition_tags``      two RTL partitions (4 groups, 12 SRAM wrappers      PASS    20 s
                        each), inputs equal except the ``first`` and
                        ``flow`` tags of each slot while its valid bit is
                        0: every port equal except ``feed_east_first`` and
                        ``feed_east_flow``, which are equal whenever their
                        valid bit is 1; ``first_p0``, ``flow_p0``,
                        ``first_p1``, ``flow_p1`` equal under
                        ``valid_p0``/``valid_p1``, each group's
                        ``first_p2`` and ``bypass_p2`` under ``valid_p2``,
                        every other register equal
``partition_14``        RTL partition and mutant 14, same inputs,           PASS    6 s
                        ``feed_west_valid[0]`` low whenever ``rst_west_n``
                        is low, start state with ``valid_p0`` low while
                        ``rst_n`` is low: every port and register equal in
                        every cycle, and ``valid_p0`` stays low while
                        ``rst_n`` is low
``slice_reset_order``   the slice RTL, partitions and top SRAM wrappers     PASS    2 s
                        cut to free outputs: from the first cycle after
                        power-up on, ``slot_valid[0]`` is low whenever
                        ``core_reset_q`` is low; with ``core_rst_n`` low
                        from power-up, ``core_reset_q`` is low in cycles 1
                        to 16
``slice_07``            RTL slice and the slice with mutant 7 (54 SRAM      PASS    115 s
                        wrappers in each copy), same inputs:
                        every port equal in every cycle; each feeder's
                        ``slot_first`` and ``slot_flow`` equal under its
                        ``slot_valid``, every partition's tag registers as
                        in ``partition_tags``, every other register equal
``slice_94``            the same for mutant 94                              PASS    110 s
``slice_14``            RTL slice and the slice with mutant 14, same        PASS    29 s
                        inputs, start state with ``slot_valid[0]`` low
                        while ``core_reset_q`` is low and ``valid_p0`` of
                        ``u_part0`` low while its ``rst_n`` is low: every
                        port and register equal in every cycle, and both
                        conditions hold in every cycle
======================= =================================================== ======= ======

The times are the prover's wall clock on cores 7 to 14 beside a sign-off
run. Building a slice miter takes about 35 s more. The slice miters run at
depth 2, because their base case at depth 4 did not finish step 3 within
the limit, and the others at depth 4. In every proof the induction closed
within its depth. ``make mutant-proofs`` ran all 19 proofs and wrong claims
in 11 min 16 s. For ``partition_tags`` the summary reads::

    [proof] summary: engine_0 (smtbmc yices) returned pass for basecase
    [proof] summary: engine_0 (smtbmc yices) returned pass for induction
    [proof] summary: successful proof by k-induction.

The 22 related bits of ``partition_tags`` are the tag registers named in
the claim. The other 13,544 register bits of each copy, 3,072 of them in
the SRAM read registers, were merged and proved equal. In ``slice_07`` and
``slice_94`` the related bits are the 28 slot tags of the feeders and the
88 tag registers of the partitions, and 63,568 bits were merged.

Wrong claims
------------

Each miter was seen to fail on a claim that does not hold, with the same
construction:

================================== ============================================ ======================================
Run                                Wrong claim                                  First failing assertion
================================== ============================================ ======================================
``feeder_07_every_cycle``          ``slot_first`` equal in every cycle          ``feeder_miter.sv:151``, step 1
``feeder_94_every_cycle``          ``slot_flow`` equal in every cycle           ``feeder_miter.sv:152``, step 1
``feeder_inverted_first``          claim of ``feeder_07`` on a feeder whose     ``feeder_miter.sv:138``
                                   ``slot_first`` loads ``~pair_first``         (``first_pair_sent``), step 1
``partition_tags_every_cycle``     ``first_p1`` equal in every cycle            ``partition_tags_miter.sv:239``, step 2
``partition_tags_free``            tags of slot 0 free in every cycle           ``loads.g_group[1].u_group.read_return``,
                                                                                step 2
``partition_14_without_order``     ``partition_14`` without the reset order     ``loads.valid_p1``, step 1
``partition_14_any_state``         ``partition_14`` from any start state        ``loads.valid_p1``, step 0
``slice_reset_order_same_cycle``   ``slot_valid[0]`` low in the same cycle      ``slice_reset_order.sv:82``
                                   as ``core_rst_sync_n``
``slice_07_every_cycle``           ``slot_first`` equal in every cycle          ``slice_miter.sv:175``, step 1
``slice_inverted_first``           claim of ``slice_07`` on the inverted        ``loads.u_ingress.g_partition[1].waiting_q``,
                                   mutant                                       step 1
``slice_14_any_state``             ``slice_14`` from any start state            ``loads.u_part0.valid_p1``, step 0
================================== ============================================ ======================================

The inverted mutant is the one that bench-mutants-07 notes would fail
every packet of partition 1. The feeder miter finds it at the port
``first_pair_sent``, and the slice miter in the ingress register that
counts the first pairs of partition 1. Because the feeder, tag and slice
runs of mutant 7 keep every assumption of their proofs, they also show that
those assumptions admit traces.

Mutant 14 and the reset order
-----------------------------

``slice_14`` starts from any common state in which two conditions hold, and
proves that they hold in every later cycle. ``slice_reset_order`` shows
that the slice meets the first one from cycle 1 after power-up on, so it
meets the second from cycle 2 on. From any state that the RTL and the
mutant share after that, for example the state at the end of a reset
sequence, the two slices therefore stay equal. ``partition_14`` proves the
same for the partition alone, with the first condition taken as an
assumption on its inputs.

Not checked
-----------

- Mutant 14 from power-up in a random state. ``partition_14_any_state``
  shows that the two copies do part there: with ``rst_n`` low and
  ``valid_p0`` high at power-up, the mutant's ``valid_p1`` is 1 in cycle 1.
  Because ``u_part0.rst_n`` takes the random power-up value of
  ``core_reset_q`` at the first edge, the groups can see that pair in cycle
  1 with their reset still high. Their reset is low from cycle 2 on, and
  the edge at the end of cycle 2 clears ``valid_p2`` and every other
  register with a reset. What remains are read data (SRAM read registers,
  ``mask0_q``, ``mask1_q``, ``load_q``, ``read_flow``), which are loaded
  again before any use. That last step rests on the reasoning of
  bench-mutants-07. It also needs every read of a pair to take place. A
  configuration write to the same SRAM in that cycle would turn it into a
  write and leave the pair with the old read data. The interface note
  answers a partition's table access with ERROR unless the partition is
  paused, and we did not prove that the top keeps to this. We tried the claim with the
  reset sequence of the specification (``rst_west_n`` low in cycles 1 to
  16) on the partition, with those registers kept apart (6,182 bits), but
  the base case did not get past step 2 within the 300 s limit.
- Test mode and shift. The miters tie ``test_mode`` and ``scan_en`` to 0.
- The SRAM macros beyond the model's read behaviour, and the clock gate
  beyond an enable sampled at the clock edge.
- The reset synchroniser's asynchronous clear between clock edges.
- That the patches equal the mutated netlist. They were written from its
  lines for the three select bits, not proved against it.
- ``held_request``, which the proof copies leave out.
