Cell counts by group count
==========================

Synthesis at SS with the flow's settings, from ``make counts`` (the partition
with ``N_GROUPS`` overridden for the count only) and ``make synth``.

============== ======== ========= ========== ===========================
Level          Groups   Cells     Registers  Area, SRAMs included
============== ======== ========= ========== ===========================
sme_partition  4        33,933    10,323     23,925 um2
sme_partition  5        40,793    12,409     29,647 um2
sme_slice      any      29,416    7,296      11,481 um2, partitions apart
============== ======== ========= ========== ===========================

The top's own logic has no group parameter: ``N_GROUPS`` is a local
parameter of ``sme_slice`` that only sets the ID register and the partitions'
parameter, so its count is the same at both sizes.

Four groups stay, which gives the 54 SRAMs. Both counts are far under the
plan's 60,000 cells per partition, and five groups would not reach it either.
Counts include the SRAM instances. A full slice at four groups holds
4 x 33,933 + 29,416 = 165,148 synthesized cells, with the top's RTL of the
commit that took the hit capture enable from a local flop.
