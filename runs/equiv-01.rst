equiv-01: equivalence of the placed netlists, undecided
=======================================================

``make equiv`` proves the netlist written from each level's last layout DEF
against its RTL. The reference is the RTL as read, the top with
``sme_partition`` as a box, and the scan outputs are taken off both sides
because the RTL ties them low. ``scan_en`` and ``test_mode`` are held at 0, so
only functional mode is compared. Shift mode is covered by the scan
simulation. The check passes only on a proof.

No run finished with a proof within the budget of about 8 minutes a level
that keeps the check in CI's time. Every attempt on the partition ran on four
threads against the placed netlist of 38,987 cells:

=============================== ====== ===================================================
Job                             Time   Verdict
=============================== ====== ===================================================
free registers, mode replace    466 s  undecided (exit 2), no relation between the
                                       registers found in the budget
same, reset ``rst_west_n`` for  480 s  undecided (exit 2), 2,062 reference registers
4 cycles                               stayed unknown
free registers, mode settled    451 s  undecided (exit 2), 724 reference registers stayed
(3 threads)                            unknown
registers paired by name        90 s   undecided (exit 2), 8,432 registers without a
                                       partner
paired, either polarity         0 s    refused: needs plain clocks, and every flop is
                                       clocked through the phase clock mux
=============================== ====== ===================================================

The top (32,518 cells, partitions as boxes) was run once with a 120 s budget
and ended undecided (exit 2) after 97 s, with no relation found between the
registers.

The paired runs show why the search is hard. The kit's flops keep the
complement of D as their state, so every register of the netlist is the
complement of its RTL partner, and pairing by name needs the either-polarity
rule, which the phase clock muxes exclude. No run reported a difference that
it could show with a trace.

We expect the synthesis stages to guide the search, as the checker takes them
as hints. That needs the synthesis run to write them, which it does not do
yet. Until then ``make equiv`` fails on both levels, and the key ``equiv``
belongs in the pending list.

The make target itself was run on the partition with ``EQUIV_BUDGET_S=60``.
It wrote the netlist, the reference and the job, ended undecided (exit 2) and
stopped make with an error, as a check without a proof must.
