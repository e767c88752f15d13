bench-mutants-06: wait states after a fabric reset, on the registered configuration hops
========================================================================================

The RTL now registers the configuration request and response once per hop,
so an access to partition k is acknowledged 2k + 1 core cycles later than
before. The interface note states the wait states as bounds: at most 12
fabric cycles, 2k + 1 core cycles more (rounded up to fabric cycles) in
partition k's window, no bound for the rule and node tables, and up to 12
fabric cycles more for the first transfer after a fabric reset. The bench
held every transfer to the first two bounds only, and the fabric_reset run
failed on the first partition 3 read after a reset of minimum length::

    BENCH FAIL 7078000000 ps:  read 403fc took 20 wait states, 17 are allowed

Cause and fix
-------------

The core half finishes the access that the reset cut short before it takes
the next request, so the first transfer after the release waits for both.
The bench now gives 12 more wait states to the first transfer whose address
phase is driven after the release, whatever its response, and to no other.
Transfers ignored during the reset do not take the allowance. Every other
transfer keeps the strict bound.

The first version marked the release in a process that waited on
``fabric_rst_n``. The simulator never woke it, because the bench class
writes the reset, so no transfer got the allowance and the run failed as
before (the summary printed 0 for the longest first transfer in every run).
The release is now taken at the first fabric edge that samples the reset
high, which is also the first edge at which a transfer can be sampled by
the slave out of reset.

To see the check fail, we lowered the stated bound by one (11 fabric cycles
in place of 12) and ran the bench once. Every run failed, the closest at
the bound itself::

    BENCH FAIL 1974000000 ps: write 20230 took 14 wait states, 13 are allowed

With the bound restored, the longest first transfer after a fabric reset
took 20 wait states (allowed 29) in the fabric_reset run and 6 or 7 in the
others. Every other bounded transfer took at most 16, and a partition 1
access takes exactly its stated 14.

Runs
----

Every run was ``taskset -c 11-14 signoff run signoff/NAME.toml -j 4 --only
GROUPS --out build/OUT``, with these levels, groups and outputs. The first
mutant run wrote to ``build/mut-top`` and was renamed before the second.

=================== ========= ================================= ==================================
Output              Level     Groups and bench                  Result
=================== ========= ================================= ==================================
``bench-base``      top       up to bench, unchanged bench      fabric_reset failed (above)
``bench-bound-low`` top       up to bench, bound 1 low          all 12 runs failed
``mut-top.first``   top       up to mutants, first version      bench failed, mutants stopped
``mut-top``         top       up to mutants, ``bec1677``        every group passed
``mut-part``        partition up to mutants, ``bec1677``        backpressure failed, nothing judged
``mut-part2``       partition up to mutants, ``8661efe``        bench, coverage passed, stopped
=================== ========= ================================= ==================================

The partition's first run failed its bench in the backpressure run, which
its bench list still ran at seed 1, and so coverage and mutants stopped
before any mutant was judged::

    fail run/test=backpressure: BENCH FAIL 7444000000 ps: could not build packets A and B for partition 0

The packet construction of that run depends on the random tables, which is
why the top runs it at seed 2 and the flows run at seed 3. The partition's
bench list now uses the same seeds, so both levels run the same twelve
runs.

The mutants were drawn afresh for this RTL. At the top, 3 of the draw over
all modules (16, 18 and 21, test-mode pins of a clock mux and two SRAMs) were
set aside by rule and redrawn.

=================== ===================== ================ ====
Draw                bench-mutants-05      This run         Bar
=================== ===================== ================ ====
top, all modules    27 of 30              28 of 30         26
top, control logic  19 of 20              19 of 20         14
=================== ===================== ================ ====

Two of the 28 hung rather than failed (11, ``ready_q`` of the ingress stuck
at 0, and 28, the rule table request of partition 3 stuck at 0). Mutant 15
now changes the constant of ``state_q == DONE`` for ``hreadyout`` in the AHB
slave, which adds a wait state, and the wait-state check itself catches it,
since a partition 1 access already takes its full bound::

    BENCH FAIL 1347000000 ps: write 20000 took 15 wait states, 14 are allowed

Survivors
---------

The three survivors are the same three as in bench-mutants-05, and we take
all three as equivalent. The commit of the registered hops does not touch
the logic behind them.

- 7 toggles ``slot_first`` of feeder 1 whenever the slot register holds,
  and 94 loads ``slot_flow`` of feeder 0 in every cycle. A hold leaves
  ``slot_valid`` low in the next cycle, so only the tags of an empty slot
  change. Every reader qualifies them with the valid bit: the first-pair
  report of the feeder (``slot_valid & slot_first``), and in the groups
  ``read_issue``, ``clear_p3`` and ``load_p3``. ``pair_flow`` reaches the
  flow-state SRAM address and ``read_flow`` only through ``read_issue``, and
  the bypass compare only through ``load_p3``.
- 14 drops the reset of ``valid_p1`` in partition 0. The register follows
  ``valid_p0``, which is reset, and the synchroniser holds any core reset
  for at least two edges, so ``valid_p1`` is clear from the second reset
  cycle. Its readers are reset in both cycles. In the first, a stale
  ``valid_p1`` can issue one flow-state read and load ``load_q``, which
  carries no reset either and is read again before any use.

Not checked
-----------

- The partition's second run (``build/mut-part2``) passed its bench (15 of
  15) and coverage (3 of 3). Its mutant check was stopped after about 16
  of the 50 mutants to keep to the time for this work, so the partition
  has no mutant score. Of the mutants judged, 0 and 6 passed their last run
  and may be survivors, and the rest were caught.
- The flows and backpressure runs still fail at some seeds, because their
  telling packets are built from random tables. Changing the seed is a
  workaround, and the construction should be made independent of the draw.
- The twelve runs took 152 s in all in the top's run, far above the 40 s
  aim, and the top's run with coverage and mutants took 26 minutes.
- Gate-level simulation was not run.
- The allowance was seen to fail only by its absence, on the unchanged
  bench. No bad input showed that a second transfer after a reset is held
  to the normal bound, because on this RTL the first transfer already takes
  the whole delay of the cut access.
