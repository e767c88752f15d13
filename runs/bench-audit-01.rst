bench-audit-01: loop variables in the sign-off's bench build
============================================================

The testbench procedures are tasks of the class ``sme_bench`` in
``tb/sme_tb.sv``. The sign-off builds the bench with Verilator 5.046 and
the same options for the RTL bench, both netlist benches, the mutants and
the activity run, and adds ``--coverage-line`` for line coverage.
bench-mutants-07 found that this build can replace a variable read after a
loop by its value from before the loop when the loop body calls timed
tasks. The count of resets in flight in the core_reset run was rewritten
around it, and the rest of the bench was left unaudited.

We audited every variable of the bench that is written in a loop whose body
calls a timed task or holds a timing control, and that is read after the
loop. The bench is that of ``031125d``, unchanged since ``8d3951d``. No
such read is folded, so no check, figure or message of the bench is
affected and none needs a fix.

Method
------

- We built the bench with the command lines of the sign-off's bench group
  (``build.log.cmd`` and ``compile.log.cmd`` under
  ``build/signoff/sme_slice/bench``) in a build folder of our own, from a
  copy of ``rtl/``, ``model/`` and ``tb/`` with the sign-off's
  ``models.sv`` and ``probe.sv``. A second build added ``-fno-life``.
- We compared the generated C++ of the two builds function by function
  (282 functions each), leaving out declarations and zero
  initialisations. The builds differ only where a constant argument or a
  value set just before is propagated (``partition`` 0 in
  ``reset_in_flight``, ``gap`` 0 in ``send``, ``align`` and
  ``ahb_request`` in ``ahb_issue``, the constant messages of ``fail``) and
  in how the DUT statements are split into functions.
- The comparison was first tried on the bench of ``8878a7b``, where the
  fault is known. Besides the differences above, it finds the folded
  display and the unconditional failure in ``reset_in_flight`` and
  nothing else::

      base:      VL_WRITEF_NX("reset in flight: 0 of 0 packets lost their verdict\n",0);
      -fno-life: VL_WRITEF_NX("reset in flight: %0d of %0d packets lost their verdict\n",0,
                              32,lost,32,offsets);

- The bench functions of our build are identical to those of the
  sign-off's RTL bench build, paths aside (82 class functions and 11
  initial blocks). The netlist, mutant, activity and coverage builds differ
  in a few functions, so we matched the read of each site below in their
  generated code. Every site reads its variable in all of them.
- The twelve runs of the bench list ran in both of our builds with the
  sign-off's arguments. Each run passed and printed the same lines in both
  builds as in the sign-off's logs.

Sites
-----

Lines are those of ``tb/sme_tb.sv`` at ``031125d``, the write first and
then the read. A folded site would read a constant after the loop.

============= ======================================== ======================================== ====== ==========================================
Lines         Variable and loop                        Read after the loop by                   Folded Evidence
============= ======================================== ======================================== ====== ==========================================
1804, 1814    ``worst``, ``test_latency``              ``FIGURE latency_cycles``, which the     no     display takes ``worst``, runs print 9
              (loop 1789)                              goal ``bench_latency_cycles`` holds to
                                                       at most 12
1805, 1813    ``worst_port``, same loop                display of the longest lone packet       no     display takes ``worst_port``, runs
                                                                                                       print 64
1803, 1844    ``lead_in[k]``, class member, same       ``latency_window``, which sets the       no     read from the member array
              loop                                     LAT_MAX bounds checked at 1864
1957, 1972    ``ahead[i]``, ``held_in_partition``      ``latency_window``, bounds checked at    no     array passed to the function
              (loop 1954)                              1864
2549, 2567    ``attempts``,                            note of the served PAUSE write           no     note takes ``attempts``, runs print
              ``recover_after_core_reset``                                                             4 and 5
              (loop 2547)
2548, 2567    ``result`` from ``ahb_single``, same     the same note (``result.end_time``)      no     note takes ``result.end_time``
              loop
2703, 2741    ``lost_verdict``, ``reset_in_flight``    count and check at 2743                  no     queue counted with ``sum()``, runs
              (loop 2690)                                                                              print 12 of 15
2719, 2722    ``as_before`` and ``as_after``, set at   entry check at 2722, ``kept`` at 2729    no     the condition takes both variables
              2711 (loop 2713)
2729, 2731    ``kept`` (loop 2708)                     ``model.set_state``                      no     unpacked array
2280, 2361    ``telling_found`` and                    display and the check "fewer than a      no     reads the module variables, runs
              ``telling_wanted`` (module), raised      sixth" in ``test_flows``                        print 144 of 352
              in ``flow_sequence`` from the loop
              at 2296
2280, 2449    the same less ``found`` and ``wanted``,  display and the check "fewer than a      no     the same, runs print 82 of 168
              ``gap_sequences`` (loop 2439)            quarter"
1090, 1123    ``core_release_time`` (module),          ``wait_core_ready``, and through 2891    no     reads the module variable
              ``reset_pulse`` (loop 1075)              the refusal bound at 2557
737, 3501     ``ahb_transfers`` and the four wait      summary line of each run                 no     summary takes the five variables,
              figures (module), ``ahb_run``                                                            runs print waits 6 to 16
              (loop 719)
120, 3508     ``errors`` and ``verdicts_seen``         ``BENCH PASS`` and the check at 3505     no     ``if (0U == errors)``
              (module), set to 0 at 3398 and 3406
============= ======================================== ======================================== ====== ==========================================

The loops of ``reset_pulse`` and ``ahb_run`` hold their own event controls,
and ``errors`` is set before the test call with no loop in between. We
took them in because every verdict of a run rests on them.

The comparison covers the rest of the bench as well. These variables are
read only inside their loop, in the same pass or the next, and are not
folded either:

- ``polls`` in ``pause_partitions`` (1182) and ``attempts`` against its
  limit (2561)
- ``kind`` in ``test_fabric_reset`` (2780, read at 2770 in the next pass)
- ``released`` in ``test_core_reset`` (2645, read at 2651)
- ``long_sequence`` and ``overtaken`` in ``test_long`` (2126 to 2138),
  ``found`` in ``test_flows`` (2369 to 2382) and ``packets`` in
  ``reset_in_flight`` (2696)

The check "no flow state of partition N tells itself apart from zero"
(2420) counts in a loop that calls only ``telling_packet`` and ``send``,
which hold no timing control. The workload window (1680) and the search for
packets A and B in the backpressure run (2196) are untimed in the same way.
Every FIGURE line but ``latency_cycles`` comes from such a loop or from no
loop at all.

Checks seen to fail
-------------------

No check is affected. To show that the checks at the sites read live
values in this build, we built two copies of the bench with one fault each,
with the sign-off's options:

============= ======================================= =========================================================
Run           Fault in the bench copy                 Result
============= ======================================= =========================================================
core_reset    bit 0 of each group 0 word read back    ``BENCH FAIL 8667000000 ps: group 0 entry of flow 0 after
              after the first reset in flight is      a core reset 0 cycles past the last beat is neither the
              inverted (after 2717)                   state before the packet nor after it``
flows, seed 3 no packet of a flow sequence is         ``0 of 352``, then ``fewer than a sixth of the packets of
              counted as telling (2279)               the flow sequences can tell a wrong starting state
                                                      apart``, then ``0 of 168`` and ``fewer than a quarter``
============= ======================================= =========================================================

The latency figure got no fault of its own, because any change of LAT_MAX
fails the check of each lone packet at 1799 before the figure is printed.

Which shapes fold
-----------------

A short probe shows why the source alone can't decide. A class task runs a
short loop that calls a task holding ``@(posedge clk)`` and prints the
variable after the loop. It was built with ``verilator --binary
--timing``.

============================================================ ======= ========
Loop body                                                    Printed Expected
============================================================ ======= ========
raise, then the call                                         0       5
the call, then the raise                                     5       5
raise under an ``if``, then the call                         0       3
the call, then the raise under an ``if``                     3       3
class member or module variable raised before the call       0       5
class member or module variable raised after the call        5       5
maximum taken between two calls                              0       4
nested loops, the call then the raise, read after both       0       6
``forever`` with the call, the raise and a ``break``         0       4
own event control in the loop                                5       5
output argument of a timed task                              7       5 to 9
============================================================ ======= ========

Each write that a timed call follows in the same body is folded. The nested
loops and the ``forever`` loop are folded too, although their write comes
after the call. The same probe built with ``-fno-life``, and run in our
simulator, printed the expected value in every case. A counter added to
such a loop later should therefore be checked in the generated code, as
above, or kept as a queue of outcomes counted after the loop, as
``reset_in_flight`` does.

Runs
----

Our builds ran at nice 10 on cores 11 to 14, with two compile jobs each.
The twelve runs went four at a time. Times are wall clock.

========================================= ============ ===============================
Build                                     Verilation   Runs
========================================= ============ ===============================
sign-off options, ``031125d``             32.3 s       12 of 12 pass, 120.0 s together
the same with ``-fno-life``               30.2 s       12 of 12 pass, same lines, 107.6 s
sign-off options, ``8878a7b``             39.2 s       none, C++ compared only
the same with ``-fno-life``               39.3 s       none, C++ compared only
entry fault                               40.6 s       core_reset fails, 7.9 s
telling fault                             43.2 s       flows seed 3 fails, 19.9 s
========================================= ============ ===============================

Not checked
-----------

- The partition level's bench builds date from 24 December, before
  ``reset_in_flight`` and ``gap_sequences``, and were not rebuilt. Their
  other sites read variables.
- The netlist, mutant, activity and coverage builds were matched against
  the site list only, not compared whole with a ``-fno-life`` build.
- Only the seeds of the bench list were run.
- Sites other than the entry check and the two telling checks got no
  seeded fault. Their reads rest on the generated code and the printed
  values.
- Our simulator ran the probe only, not the bench.
- Verilator versions other than 5.046 were not tried.
