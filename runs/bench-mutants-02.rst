bench-mutants-02: mutants of sme_slice and the tests added for them
===================================================================

With the two modules of bench-mutants-01 kept free of mutants, the unmutated
build passed and the draw ran. The same 30 mutants over all modules and 20 in
control logic were drawn in both runs below, because the RTL did not change.

======================= ====================== ======================
Draw                    First run              After the new tests
======================= ====================== ======================
all modules             19 of 30 (bar 26)      21 of 30 (bar 26)
control logic           14 of 20 (bar 14)      14 of 20 (bar 14)
set aside, equivalent   3, 1                   3, 1
run time                924 s                  868 s
======================= ====================== ======================

Tests added
-----------

- Each run turns the active matcher words by its own layout number, and
  partitions 1 to 3 use groups that change with it. The runs together then
  reach every word of every partition, where before word 5 and groups 1 and 2
  of partitions 1 to 3 were never used.
- In odd layouts the root node tests key byte 15 (offset 63) for zero, and the
  configuration run sends packets of 57 to 64 bytes. This caught survivor 1
  (the ``tkeep`` bit of key byte 15 stuck), in the fabric reset run.
- The flows run rewrites the state of the flow that ran last in every
  partition, not only in partition 0, with a state that the next packet tells
  apart. This caught survivor 19 (partition 2's pause slot stuck at 0).
- Every run ends by reading ``LAT_MAX`` and failing when it exceeds the
  longest wait seen at the ports from a last beat to its verdict. It was seen
  to fail with the bound divided by 20. It did not catch survivor 30.
- A packet that was queued before a core reset, for a flow that the reset left
  uncertain, is now dropped. The new layouts showed that such a packet could
  wait while its flow state was rewritten, and then be judged from the old
  state.

Survivors
---------

- 4, 22, 12 and 95 change class-table entries of byte values outside the
  bench's eight-byte alphabet (partition 2 entries 173 and 81, partition 1
  entry 86 and one entry of partition 1). A write and read-back of all 256
  entries of two partitions takes about 1,000 transfers, about 4 s of the
  40 s budget, so we have not added it.
- 9, 96, 106, 97 and 13 are single bits of wide registers (rule registers of
  partitions 3, 1 and 2, the capture register of partition 0 and the state
  register of partition 0 group 1). Their words are now active in some runs,
  but a stuck bit changes a verdict only when its position is a hit and the
  lowest enabled rule.
- 15 moves the ``hreadyout`` term of the DONE state to an unused code. Every
  OKAY transfer then takes one more wait state. The interface note gives the
  wait states only as usually 8 to 12, so the bench does not bound them (the
  runs see 6 to 11).
- 14 drops the reset of ``valid_p1`` in partition 0. The register follows
  ``valid_p0``, which is reset, so it clears one cycle into any reset of the
  stated length.
- 30 inverts bit 7 only on the saturated branch of the age update when a
  verdict enters the second output entry. Other verdicts of the same hold
  still give 255.
- 24, 108 and 94 (a live-state valid of partition 2 group 1, the last-pair
  flag of partition 1 group 2, and the flow field of feeder 0 while it does
  not send) were not analysed further.

The bench took 27.3 s on the RTL after these changes (35.4 s before, on a
busier machine), and all ten runs pass there and on the partition's own
configuration (26.3 s). The gate-level check then passed all 20 items, the
ten runs on the synthesized and on the final netlist from three random starts
and from all ones.
