targets-01: targets that sign-off does not measure, on the placed layouts
=========================================================================

``make targets`` reads each level's placed DEF and counts the logic cells by
threshold voltage (SRAMs, taps, fillers and decaps left out), traces the
chains through the SI pins, finds each scan flop's phase from the shift clock
that reaches it, and counts the flops of each phase. The slice figures count
the partition four times. A spread is the longest minus the shortest, over the
shortest.

================ ============ ============ ============ =======
Target           Partition    Top          Slice        Limit
================ ============ ============ ============ =======
SLVT share       9.5%         8.5%         9.3%         35%
chains           16           8            72           16, 8
chain lengths    643 to 647   896 to 921   643 to 921
chain spread     0.6%         2.8%         43.2%        10%
phase groups     2577 / 2585  1842 / 1813  12150 /
                 / 2573 /     / 1836 /     12153 /
                 2588         1793         12128 /
                                           12145
phase spread     0.6%         2.7%         0.2%         5%
================ ============ ============ ============ =======

Every target passes at each level. The spread over all 72 chains is reported
and not judged. The 10% rule can only hold over the slice where the top's
scan flops are about half a partition's, and the top has 0.71 of a
partition's (7,284 against 10,323), so its chains are about 40% longer. The
top also has 12 plain flops, those of its synchronisers, which are on no phase.

To see the check fail, a copy of the partition's DEF had the SI connection of
one flop of chain 5 removed, and the check was run on it with
``CHECK_STAGE=checks/broken``::

    FAIL every_flop_chained     9978 of 10323 scan flops on chains
    FAIL chain_spread           301 to 647 flops, 115.0% of the shortest, at most 10%
    targets: 3 failed on sme_partition
    FAIL chain_5                301 flops, phase 1, ends at 0 scan loads after 301 flops, 0 flops on another phase

and make stopped with an error. The SLVT and phase limits were not seen to
fail, since no layout at hand misses them.
