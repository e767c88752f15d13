bench-mutants-05: held verdicts, flow states in every partition, shorter fabric reset
======================================================================================

The RTL did not change during this work, so both runs below drew the same 30
mutants over all modules and 20 in control logic as the last run before it,
which left 24 and 19 caught. The interface note now gives the fabric reset a minimum of 6 fabric and 20 core cycles, and a
partition access 2k + 1 core cycles more than before, for the configuration
registers per hop that are still to come.

=================== ============ ============ ============ ====
Draw                Before       First run    Second run   Bar
=================== ============ ============ ============ ====
top, all modules    24 of 30     27 of 30     27 of 30     26
top, control logic  19 of 20     19 of 20     19 of 20     14
=================== ============ ============ ============ ====

The first run (``signoff run signoff/sme_slice.toml --only
lock,design,bench,coverage,mutants``, at commit ``53e6c59``) passed every
group and left 7, 14 and 31 over all modules and 94 in control logic. The
second (the same without coverage, to save time, at ``481bb6b``) added the
saturated verdict below, which caught 31, and lost 24, for the reason given
under Flow states. Both runs count 15 as caught, which it is not, see
Survivors. The last commit (``7a82979``) reads the flow states back after
every sequence and catches 24 again on our own build of the bench with the
first run's mutated netlist, which holds the same draw. It has not been
through the sign-off. A run of
the first command on the unchanged bench was stopped after its bench check
(96 s) to free the cores, and gives the times before.

Counting 24 as caught and 15 as a survivor, the draw over all modules stands
at 27 of 30, with 7, 14 and 15 left. We take 7 and 14 as equivalent.

Tests added
-----------

Held verdicts (latency run). With ``verdict_ready`` low, a verdict of each
partition waits behind another in the output queue for less and for more
than 128 cycles. Then three packets of each partition wait in its encode, AND
and capture stages, released once at an even and once at an odd cycle, so
that the captured hits wait for either parity. Last, a verdict waits in its
encode stage until its latency passes 255, one cycle of ``verdict_ready``
moves it into the output queue, and ``LAT_MAX`` is cleared before it reaches
the port. ``LAT_MAX`` must lie between each lone packet's latency as the port
sees it and the longest port wait. The lone packets of the run give the
lead-in from a last beat to the last pair entering the partition, and the
rule table's turns move it by up to 3 cycles, so the window is 4 cycles wide
at the bottom::

    LAT_MAX 34 after a verdict of partition 0 held 60 cycles behind another, 33 to 62 expected
    LAT_MAX 174 after a verdict of partition 1 held 200 cycles behind another, 173 to 202 expected
    LAT_MAX 130 after three verdicts of partition 0 held in the partition, 127 to 156 expected
    LAT_MAX 255 after a verdict of partition 0 held past 255 cycles in the partition, 255 to 255 expected

- Mutant 8 toggles bit 1 of partition 0's rule-register sequence whenever
  the register holds, so a verdict is right only when its hits reach the AND
  stage an odd number of cycles after launch. The held hits give the even
  case: ``verdict 001b803f has sequence 63, which no accepted packet is
  waiting for``. In the sign-off run the backpressure run failed first.
- Mutant 31 loses the saturation of a verdict's age when it enters the output
  queue at 255. The saturated case shows it: ``LAT_MAX is 142 (error 0) after
  a verdict of partition 0 held past 255 cycles in the partition, expected
  255 to 255``. The held verdicts below 255 did not, since the mutant changes
  only the saturated value, so it survived the first run. We checked the new
  case against the first run's mutated netlist with our own build of the
  bench before the second run, which then failed on it in the latency run.

Flow states in every partition (flows and latency runs). The flow sequences
(A-A, A-B-A, A-B-C-A) now go to all four partitions in turn, which keeps each
partition's packets back to back because the stream is four times faster
than one partition. A round of 4-byte packets, which follow one another at
once and so need the live state, ends with a read-back of the test flows'
states in every used word. The latency run sends the same round in its own
layout, which uses the groups of partitions 1 to 3 that the flows run leaves
out. Mutant 24 keeps ``live_valid`` of partition 2, group 1 for one cycle
only, so every packet reads the flow-state SRAM. The first run caught it in
the latency run: ``read 34998 returned 36002000, expected b6002000``. In the
second run the saturated verdict had changed the random draws of the
latency run's packets, and the later sequences washed the wrong state out
before the one read-back at the end of the round. The states are now read
back after every sequence, and the same mutant fails again: ``read 34eb8
returned 40003000, expected 00003000``.

Wait states. Every OKAY transfer outside the rule and node tables is held to
the interface note's 12 wait states, plus 2k + 1 core cycles in partition
k's window. The runs reach 12 and nothing more.

Fabric reset at its minimum. The fabric reset pulses now last 20 core and 6
fabric cycles. A fabric reset of exactly that length cuts a read of
partition 3's window, and then of partition 0's, in each of 20 and 16 fabric
cycles from its address phase, which covers the longest transfer that the
note allows. From the first cycle after the slave leaves reset, reads of
both end partitions' tables, a key offset and ``STATUS`` return their data.
At the new length the fabric reset ends after the core reset, so the
both-resets run now waits for the slave to leave it before its first
transfer. The run failed at once without that wait, because its first
``PAUSE`` write went to the slave while it was still in reset.

Survivors
---------

- 7 toggles ``slot_first`` of feeder 1, and 94 loads ``slot_flow`` of
  feeder 0 in every cycle. Both change the slot's tags only in cycles in
  which ``slot_valid`` is low, and every reader of the tags qualifies them
  with the valid bit (the first-pair report to the ingress, and the P1 read,
  clear, load and step flags of every group). No input sequence reaches an
  output, so we take both as equivalent.
- 14 drops the reset of ``valid_p1`` in partition 0. The register follows
  ``valid_p0``, which is reset, and the partition's reset lasts at least two
  cycles for any pulse on ``core_rst_n``, because the synchroniser releases at
  the second edge. ``valid_p1`` is therefore clear from the second reset
  cycle, while the stages behind it are still held. A one-cycle reset needs
  ``test_mode`` to pulse during a reset, which functional operation excludes.
  We take it as equivalent.
- 15 adds a wait state to every OKAY transfer. The sign-off counts it as
  caught, but only because the one-cycle change moves the random draws of
  the backpressure run, which then cannot build its packets A and B
  (``could not build packets A and B for partition 0``). No check of the
  behaviour fails. With the mutant no register or key access went past 12
  wait states in any run, and a partition access is allowed 2k + 1 core
  cycles more than the current RTL uses. The note gives 8 to 12 only as the
  usual figure, so an exact count would have to come from the RTL, and we
  count 15 as a survivor.

Time
----

The stream and ``verdict_ready`` now change at the falling core edge rather
than 0.1 ns after the rising one. Every instant with an event costs the
simulator a pass over the triggers of the whole slice, and this removes one
instant from every core cycle. On our own build, with nothing else of ours
running on the four cores, the twelve runs went from 109.9 s to 96.7 s of CPU
time for this change alone. The workload's tree keeps eight nodes at levels
4 to 8, 47 nodes instead of 255, which saves 416 transfers. Every walk still reads eight levels, and every
leaf can be reached.

============== ============== ============== ============== ==============
Run            Core cycles,   Core cycles,   Sign-off s,    Sign-off s,
               before         after          before         after
============== ============== ============== ============== ==============
workload       62,116         56,172         26.4           23.6
latency        11,102         16,572         4.1            6.7
long           17,586         17,123         6.5            5.8
frames         24,802         25,150         8.9            10.4
backpressure   11,261         12,008         5.1            6.2
flows          35,573         36,422         15.3           16.9
core_reset     11,608         11,733         4.1            6.2
fabric_reset   9,405          14,366         3.9            6.8
both_resets    9,722          9,723          6.0            2.9
config         16,312         16,708         8.8            5.4
random         10,916         11,361         3.9            4.5
shift          24,610         24,610         8.5            10.7
-------------- -------------- -------------- -------------- --------------
all twelve     245,013        251,948        101.5          106.0
============== ============== ============== ============== ==============

The figures after are those of the second run. The seconds are the
sign-off's wall times, with four runs at a time on a machine that other work
shared. Repeats of one run in this session differed by up to half, so only
the cycle counts compare exactly. The latency and fabric reset runs grew with
their new cases, by 5,470 and 4,961 cycles, and the workload lost 5,944. The
read-back after every sequence, in the last commit, adds 2,819 cycles to the
latency run and 2,833 to the flows run.

The sign-off's total went from 96 s to 105 s in the second run, because the
new cases take more than the two changes saved. We did not reach the 40 s aim. The twelve
runs make 9,898 configuration transfers of about 10 ns each, some 60% of the
simulated time, and the workload alone needs the 2,048 mask writes that the
specification states for its 16 classes.

Not checked
-----------

- The flows and backpressure runs build their telling packets from random
  tables, and at some seeds they cannot. The flows run fails so at seed 4
  with the bench of bench-mutants-04 and at seeds 1 and 2 with this one, the
  backpressure run at seeds 1, 4 and 5. The two runs now use seeds 3 and 2. The construction should be
  made independent of the draw. Until then a change elsewhere in the bench can
  make either run fail, as mutant 15 shows.
- Coverage was not rerun after the saturated verdict was added, and the
  last commit has been through no sign-off run. Its flows and latency runs
  pass on our own build, and the other ten runs are unchanged.
- Gate-level simulation was not run.
- The fabric reset case has only run against the current RTL, which answers
  a partition access 2k + 1 cycles sooner than the note now allows.
