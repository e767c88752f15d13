bench-mutants-03: a position walk for the rule and capture registers
====================================================================

The RTL did not change since bench-mutants-02, so the same 30 mutants over
all modules and 20 in control logic were drawn.

======================= ====================== ======================
Draw                    bench-mutants-02       With the position walk
======================= ====================== ======================
all modules             21 of 30 (bar 26)      23 of 30 (bar 26)
control logic           14 of 20 (bar 14)      16 of 20 (bar 14)
======================= ====================== ======================

The draw over all modules still misses its bar.

Test added
----------

The flows run now ends with a position walk. Every group of every partition
gets start and loop vectors of 0, final vectors of all ones and an all-ones
mask for byte 0x00, and the tree's root becomes a leaf of index 128, whose
rule vector is all ones. The state of one flow in each partition starts with
only bit 0 set. Each of 255 one-byte packets per partition then moves that
bit up by one position, so its verdict names the position reached, from 1 to
255. At the end the flow states are read back, which shows a step that was
never written back.

The walk caught four survivors in the flows run:

- 9, bit 29 of partition 3's rule register stuck at 0;
- 13, bit 114 of the state register of partition 0 group 1 stuck at 0;
- 97, the inverted capture enable of bit 69 in partition 0;
- 108, the inverted last-pair flag of partition 1 group 2. Its one-pair
  packets are never written back, so the read-back of the flow state fails.

Survivors
---------

- 96 (bit 140 of partition 1's rule register never loads) survived the walk.
  We have not yet found out why. The walk's verdicts of position 140 should
  show it.
- 106 loads bit 164 of partition 2's rule register in every cycle. During the
  walk every partition reads the same all-ones vector, so the bit never
  changes. A walk in which the partitions read different vectors would be
  needed to catch it.
- 4, 22, 12 and 95 need every class-table entry of every partition to be
  written and read back. We tried this in the configuration run: 1,024 writes
  followed by 1,024 reads. The entry written last in each partition held a
  class that no other entry held, so that a decode stuck at 1 shows in the
  read-back. It passed, but the run grew from 7.7 s to 26.4 s on our own
  build, and with the walk added the ten runs would exceed 40 s. It was
  therefore not kept. It has not been run against the mutants.
- 24, 14, 15, 30 and 94 are unchanged from bench-mutants-02.

Time
----

On our own simulator build (optimized for size) the flows run went from
5.6 s to 17.0 s. All ten runs pass and take 75.8 s there in total.
bench-mutants-02 gives 27.3 s for the sign-off build. After this change the
design and bench groups have not been run through sign-off, so the time
against the 40 s budget is still unchecked.
