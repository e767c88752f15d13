bench-mutants-04: class tables and rule registers
=================================================

The RTL did not change since bench-mutants-03, so each level drew the same
mutants in both runs below. The partition's draw was run through its own
configuration for the first time since the position walk.

================== ======================= ======================= ==========
Draw               Before                  After                   Bar
================== ======================= ======================= ==========
top, all           23 of 30                26 of 30                26
top, control       16 of 20                19 of 20                14
partition, all     21 of 30                26 of 30                26
partition, control 15 of 20                19 of 20                14
================== ======================= ======================= ==========

Both draws pass at both levels. The mutants check still reports a failure,
because the pending rows ``sme_slice:mutants`` and ``sme_partition:mutants``
now cover nothing::

    fail pending/*: nothing fails under the pending row sme_slice:mutants: remove the row

Class tables
------------

The shift run now ends with a check of every class-table entry of every
partition, in place of the full configuration and random packets it had.

- All 256 entries of each partition are written. Byte values with an even
  number of set bits get class A, the others class B, which is the complement
  of A. A flipped index bit therefore always lands on an entry of the other
  class, and a flipped class bit on a class that is neither.
- In group k of partition k, positions 0 to 63 form a chain. Only position 0
  starts, loop vectors are 0, and the masks of A and B allow position i when
  ``i % 4`` is 0 or 3 (A) or 1 or 2 (B). The rule vector has bit 63 alone.
  The masks of class 0, class 63 and every class one bit away from A or B are
  written with zeros.
- Each partition gets four 64-byte packets that hold every byte value once,
  placed at random on positions of its class. A packet matches rule 63 only
  if all 64 of its bytes decode to the expected class. Each packet has its own
  flow with a zero state. With one flow, the chains that start at every fourth
  byte reach position 63 early in the next packet, and the first test run
  missed three of the four mutants for that reason.
- One entry per partition is written last, with class 0, and read back. An
  entry that takes every class write then holds class 0 and breaks its chain.
  Every later access to the partition also carries 0 in its low bits, which
  shows an entry that loads in every cycle.
- Word 7 of mask A is written before words 0 and 1 and read back at the end,
  since a write changes only the word written.

We did not add a read-back of all 1,024 entries, which would have cost about
3 s more.

Rule registers
--------------

During the first eight steps of the position walk, each partition also gets
a one-byte packet of another byte value. The tree sends it to a leaf whose
rule vector is all zeros, and its flow starts with all ones in group 3, so
its hits cover every position above the step. A rule-register bit that keeps
a one, or that follows the table's read data and so takes the vector of
another partition, gives it a match.

Mutant 96 had survived the all-ones walk because the mutation runs start every
register at all ones (``+verilator+rand+reset+1``), so a bit that never loads
holds a one.

Caught, with the first line of each failing run:

====== ===== ===================================== ===============================================
Level  No.   Change                                Failure
====== ===== ===================================== ===============================================
top    4     P2 entry 173, class bit 3 inverted    packet 6 gives no match, rule 63 expected
top    12    P1 entry 86 never clocked             packet 1 gives no match, rule 63 expected
top    22    P2 entry 81, class bit 0 inverted     packet 2 gives no match, rule 63 expected
top    95    P1 entry decode stuck at 1            packet 9 gives no match, rule 63 expected
top    96    P1 rule bit 140 never loads           packet 15 matches rule 140, no match expected
top    106   P2 rule bit 164 loads every cycle     packet 17 matches rule 164, no match expected
part   1, 26 entry class bit inverted              chain packet gives no match
part   4     entry 4 clock gate always enabled     chain packet gives no match
part   16    entry decode bit 2 inverted           chain packet gives no match
part   92,   entry decode stuck at 0               chain packet gives no match
       93,
       96,
       109
part   15    mask word 7 taken on every mask write read of mask word 7 returns the word 0 pattern
====== ===== ===================================== ===============================================

Survivors
---------

- Top 14 drops the reset of ``valid_p1`` in partition 0. The register follows
  ``valid_p0``, which is reset, so it is cleared one cycle into any reset of
  the stated length.
- Top 15 adds one wait state to every OKAY transfer. The interface note does
  not bound the wait states.
- Top 24 keeps ``live_valid`` of partition 2, group 1 for one cycle only, so
  every packet reads the flow-state SRAM. That is wrong only when a packet of
  two or more pairs follows one of the same flow within about four cycles,
  before the write-back. The flows run sends such packets in partitions 0 and
  3 only, and group 1 of partition 2 is not used in its layout. A test for it
  was not added.
- Top 30 and 94 are unchanged from bench-mutants-02.
- Partition 0 loses the hit at position 118 of group 2 unless the last pair
  also hits there. It needs a packet whose only enabled hit is at that
  position in an earlier pair.
- Partition 19 and 29 change the idle terms that let a pause clear
  ``live_valid``.
- Partition 20 loses bit 217 of the loaded flow state in group 0 when it is
  held for a cycle. The walk's packets take the live state, and its read-back
  holds a single bit at position 255.
- Partition 99 writes one entry on every access whose low address byte is its
  number. Only entry 17 sees such an access after the class writes.

Time
----

The eleven runs now take about 178,000 core cycles, against 153,000 for the
ten runs before bench-shift-01. The shift run went from 7,400 to 23,800
cycles, almost all of it the 1,253 AHB transfers, and the flows run from
33,700 to 34,800. At the 0.19 ms per core cycle that we measured on a quiet
core, that is about 34.6 s.

The sign-off's own figure was higher because the machine was shared (load
average 8 to 18):

====================== ========== ==========
Bench time, sign-off   Before     After
====================== ========== ==========
``sme_slice``          37.0 s     47.9 s
``sme_partition``      40.4 s     54 s
====================== ========== ==========

Both levels pass ``--only lock,design,bench`` with eleven runs. The sign-off
time on a quiet machine has not been measured after this change.

Not checked
-----------

- Gate-level simulation has not been rerun with the new shift run and walk.
- From a random start with ``+verilator+rand+reset+2 +verilator+seed+9``,
  the workload, flows and shift runs fail at once with ``verdict_valid is not
  low during a core reset``, and so does the workload run of the bench of
  bench-mutants-03. The bench expects the
  port low from the second core edge of a reset. We have not yet found out
  whether the bench or the slice is wrong.
