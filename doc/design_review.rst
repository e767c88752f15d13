Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each finding came with a failing case worked
through the plan, and the plan now carries the fix. After the pipeline was
written down, a second round of cases (S1 to S4) was worked through the plan.
In the tables, "Covered by" names the testbench run (``+test=NAME``) or the
layout run that shows the case.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A 1,518-byte frame fills the 128-word buffer before ``tlast``, so a feeder that waits for the end never starts and the slice locks.
     - high
     - Start record at the first beat, cut-through feeder, end record at ``tlast``.
     - ``long``: 1,518 and 9,000-byte frames alone and among short ones
     - test in the bench
   * - R2
     - Frames into one partition arrive at 8 bytes a cycle and drain at 2, so 1,518-byte frames run at about 78 Gb/s.
     - medium
     - The specification states the rate against frame size; 100 Gb/s is measured on spread 64-byte frames.
     - ``workload`` (``FIGURE gbps``) and ``long`` (rate against frame size)
     - test in the bench
   * - R3
     - With one hit register per partition and in-order verdicts, a short packet's hits overwrite another's while a long packet holds the head.
     - high
     - Completion-order verdicts with a sequence number, capture of all four hit vectors, one hit credit per partition.
     - ``backpressure``: a long packet then short ones elsewhere, ``verdict_ready`` low for hundreds of cycles
     - test in the bench
   * - R4
     - ``s_axis_tready`` from this beat's ``tuser`` leaves 74 ps for two port buffers.
     - high
     - Two-entry skid buffer, ``tready`` from a register.
     - ``config`` (AXI4-Stream rules with ``tready`` toggling); placed timing at SS
     - test in the bench; placed timing in runs/
   * - R5
     - A core reset alone leaves the AHB toggles out of step, so a write repeats or reads run one transfer behind.
     - high
     - Each half returns to idle on either reset through a synchronised copy; held registers without reset; ERROR for an overlapped transfer.
     - ``core_reset``, ``fabric_reset``, ``both_resets``: each reset after odd and even transfer counts and in each cycle of the handshake
     - test in the bench
   * - R6
     - Flows A, B, A: a bypass on the last written flow gives the second A the state of B.
     - medium
     - Live state only for the same flow as the packet just before; other packets read the SRAM.
     - ``flows``: A-A, A-B-A, A-B-C-A at 64 bytes and at 1 and 2 bytes
     - test in the bench
   * - R7
     - Partition 3 leaves reset about four cycles after the ingress and loses a packet sent at once.
     - medium
     - Reset-done returned from partition 3; ``tready`` rises only after it.
     - ``core_reset``: a packet to partition 3 in the first cycle ``tready`` is high
     - test in the bench
   * - R8
     - A lone 1-byte packet waits for its tree walk and gets its verdict about 17 cycles after its byte entered.
     - medium
     - The feeder sends the last pair only once the rule vector is in its register.
     - ``latency`` (``FIGURE latency_cycles``) with 1, 2, 63 and 64-byte packets
     - test in the bench
   * - R9
     - The fakeram Liberty charges 1.345 pJ on every clock edge, so the IR load would carry about 409 mW of macros.
     - medium
     - SRAM clocks behind access-enabled clock gates; run-time Liberty copies with the stated per-access energy.
     - power report of the first full sign-off pass
     - gates in the RTL and Liberty copies in the flow; the first power run stopped on a setting (route-01)
   * - R10
     - Slot shifting and 100 ps of skew between the column and partition 3 leave the hit path at -8 ps.
     - medium
     - Slot bits interleaved on the edges, LVT repeaters, capture before select, boundary registers within 40 ps.
     - flat timing across the levels at SS and FF
     - pins interleaved in the floorplan; ``make flat-timing`` on the route-04 layouts puts the boundary registers' means 4.0 ps apart at SS and 6.1 ps at FF, and gives the hit path from partition 3 102.5 ps of setup slack at SS (runs/flat-timing-02)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - A packet's hits are ANDed with the next packet's rule vector, which was loaded while they were still on their way.
     - high
     - The rule register is loaded only after the previous packet's hits have been ANDed; that is the hit credit, and context and sequence travel with it.
     - ``backpressure``: a 128-byte packet A then a 64-byte packet B with another rule vector in partition 0, ``verdict_ready`` low
     - fixed in the plan and the RTL
   * - S2
     - A partition that stalls for flow state cannot stop its feeder, so arriving pairs overwrite waiting ones.
     - high
     - The feeder spaces packet starts at least 4 cycles apart, so the partition never stalls.
     - ``flows``: a one-pair packet of flow 1 then flow 2 back to back
     - fixed in the plan and the RTL
   * - S3
     - Reading flow state only after the previous write-back costs 2 cycles a packet, about 94 Gb/s.
     - medium
     - The read is issued when the first pair is in P1; only the previous packet's write-back can still be pending, and the live state serves it.
     - ``workload``: a new flow on every packet, ``FIGURE gbps``
     - fixed in the plan and the RTL
   * - S4
     - A flow-state entry cleared by software, or kept through a core reset, is ignored when the same flow comes next.
     - medium
     - A valid bit on the live state, cleared by core reset and by pause.
     - ``flows``: clear the entry of the flow that ran last, then the same flow; saved state across a core reset
     - fixed in the plan and the RTL

Overflow store
--------------

The overflow store and the functional load were reviewed against the
requirements before their RTL, by a reviewer who had no part in them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - O1
     - A 1,100-byte packet held unstarted by ``PAUSE`` owns the store, so a 1,520-byte packet already started in another partition can never finish and quiet is never reached.
     - high
     - Only a started packet (its first pair has left the feeder) may take the store; an unstarted one waits at its full buffer.
     - ``frames``; the pause case itself has no bench run yet
     - fixed in the plan
   * - O2
     - 24 x 68 flops do not fit the column at 62% in the frozen outline.
     - high
     - 64-bit entries with one register for the last word's flags; the outline is derived again from the synthesis with the store.
     - ``make synth``, outline report
     - fixed in the plan
   * - O3
     - A quarter of S set with all masks at ones meets the density figure with no switching at all.
     - high
     - The load also needs an eighth of the positions to change per pair, and masks that differ between classes. The plan asked for a payload over all 64 classes, but the bench draws from 16, whose masks all differ, because all 64 would take some 8,200 bus writes before the load starts.
     - ``workload`` (``FIGURE partial_change_pct``)
     - fixed in the plan
   * - O4
     - Density averaged over the slice can leave twelve groups idle.
     - medium
     - Both shares are required in every group, and the lowest is printed.
     - ``workload`` (``FIGURE partial_match_pct``)
     - fixed in the plan
   * - O5
     - With leaves above the eighth level the node table is read only part of the time.
     - low
     - The workload's tree has its leaves at the eighth level.
     - ``workload``
     - fixed in the plan
   * - O6
     - The load window does not say how the 1.25 factor is applied, nor that ``verdict_ready`` stays high.
     - low
     - Stated: every instance's power in the window is scaled by 1.25; ``verdict_ready`` high, and the run fails if ``s_axis_tready`` falls.
     - ``workload``
     - fixed in the plan
   * - O7
     - The interface note's ``tready`` reasons read as if a first beat could enter the store, and name no outcome for two partitions on it.
     - low
     - Split bullets, two rows under "Where requests meet", the store in the core-reset list.
     - interface note
     - fixed in the plan

Configuration registers per hop
-------------------------------

Registering the configuration request and response in every partition (F4)
was reviewed against the requirements before its RTL, by two reviewers who
had no part in it. Both worked these cases through the change:

- accesses to each partition
- read-modify-write
- back-to-back transfers
- both resets in the middle of an access
- the select slots and the budgets

They found the latency (2k + 1 more cycles) and the reset behaviour sound.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - The plan raised the fabric reset's minimum to 20 core cycles to let an access to partition 3 finish, but miscounted it (3 + 17 from its decode, no margin), and the old 10 had the same error.
     - medium
     - No access needs to finish inside the reset: the core half finishes an abandoned access after it and leaves the acknowledge toggle as the fabric half expects, which waits for the toggles to agree. The minimum stays at 10, derived without that term.
     - ``fabric_reset``, with a reset of the minimum length during accesses to partitions 0 and 3
     - fixed in the plan
   * - C2
     - Only the input budget's maximum changes, so the hold check that missed by 7.1 ps (F8) is the same check; the window is about 160 ps, not 180.
     - medium
     - Stated: hold repair pads the inputs, which now have the setup slack for it; figure corrected.
     - hold of the partition's sign-off
     - fixed in the plan
   * - C3
     - A hop's outputs kept a minimum output delay of 0 while the next copy's inputs assume 25 ps, so about 24 ps of each register-to-register hop was checked by neither level.
     - medium
     - The hop outputs carry a minimum output delay of -25 ps.
     - hold of the partition's sign-off; flat timing at FF
     - fixed
   * - C4
     - The output budget's rule read "330 minus 10", a time at the pin, where the table gives output delays; 620 - 455 - 155 is 10, not 15.
     - low
     - Rules rewritten: 620 - 330 + 10, with 20 ps for the clock means of two copies; 620 - 455 - 150.
     - specification
     - fixed
   * - C5
     - Sizes, flat arrivals and the flop count were still those of the plain-wire buses.
     - low
     - Marked as such until the next run.
     - specification
     - fixed in the plan
   * - C6
     - In shift mode the new hops are register-to-register paths on one shift clock into D pins, a class that already misses flat.
     - low
     - Timed like every other path in shift mode, at both levels and flat. Flat, the D inputs of scan flops are left out in shift mode once the run has found their SE pins at 1, since a scan flop then takes SI.
     - runs/flat-timing-05
     - fixed

First full pass
---------------

The first full pass (runs/signoff-01 and the runs beside it) was read for
misses and for weak figures. Each finding is listed with the run that now
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - Round-robin 1,520-byte frames leave 143 words in a partition at the last beat against a 128-word buffer, so large frames ran at 78 Gb/s.
     - high
     - A 24-word overflow store shared by the partitions (review rows O1 to O7), outline derived again. Jumbo frames run at ``25 n / (n - 1,220)`` Gb/s, about 29 Gb/s at 9,000 bytes, because line rate would need three quarters of a frame of buffer per partition.
     - ``frames``: 64 to 1,522 bytes and random sizes, ``s_axis_tready`` high in every steady window, ``FIGURE gbps_max_frame`` 100
     - fixed
   * - F2
     - No power window was set and the load was random, so functional power and IR were taken on a diluted load.
     - high
     - Dense partial matches defined per group (set and changing shares), the workload reaches them and prints the window, and ``[power]`` takes it.
     - ``workload`` (``partial_match_pct``, ``partial_change_pct``, ``load_start_ns``, ``load_end_ns``); power and IR of runs/signoff-02
     - fixed in the bench and the configuration
   * - F3
     - 804 pins at 4.7 ns of slew on 13 shared tie nets along the east die margin.
     - high
     - A 3.456 um strip of rows beside the last partition with one tie cell per pin, placed by script.
     - electrical check of runs/signoff-02 (passes)
     - fixed
   * - F4
     - Partition setup -26.9 ps on port paths that have 12 ps or more flat.
     - high
     - Budgets derived from the far copy's flat arrivals (runs/flat-timing-03), with the reference-register derate left inside the partition's share. The configuration request and response, whose window stayed too narrow, are registered at every hop (rows C1 to C6).
     - slack of runs/signoff-03, runs/flat-timing-05
     - fixed
   * - F5
     - Shift hold -75 ps (SS) and -35 ps (FF) at the top on scan hops into the fabric-domain flops, never repaired.
     - high
     - Every stage from the tree on times both modes at both corners, so hold repair pads the shift paths; no lockup latch was needed.
     - slack of runs/signoff-07 (top hold passes in both modes), runs/flat-timing-08
     - fixed at the top. Flat, the top's ports now count from the top's own reference registers, the shift trunks are balanced again on the routed wires, and D inputs of scan flops are left out while SE is held at 1; the partition's timing views carry the shift clocks' arcs of its scan ports while the top's functional constraints hold the shift clocks low, so the top's hold repair also pads the partitions' chains; flat shift hold passes at SS and FF (+19.5 / +7.1 ps), after three earlier attempts recorded in runs/flat-timing-07
   * - F6
     - Flat setup -23.1 ps on ``word_select_q`` to ``u_rsp_reg`` in each partition copy.
     - medium
     - Each group registers its read word (one more access step), and the read selects have two cycles, asserted in the configuration node.
     - ``config``; the assertion fails on an RTL copy that changes the held request
     - fixed
   * - F7
     - Top setup -5.8 ps from ``s_axis_tvalid`` into the skid buffer's 162 entry enables.
     - medium
     - Skid entries load on the buffer's own state; ``tvalid`` drives only the pointers, count and ready register.
     - all bench runs; slack of runs/signoff-03 (+0.7 ps at SS)
     - fixed; the two ``tdata`` entries that missed by 0.4 ps in signoff-02 pass on the current layout
   * - F8
     - Partition hold -2.4 ps (SS) and -1.7 ps (FF) on ``cfg_west_wdata``.
     - medium
     - The flow read the constraints before the parasitics, so its reference register was not the one sign-off takes, and the window between the setup and hold budgets was too narrow for the spread of clock arrival at the edge registers. Constraints are now read after the parasitics, inputs carry a 25 ps minimum, and the configuration buses are registered at every hop, which leaves hold repair the setup slack it needs.
     - slack of runs/signoff-03
     - fixed
   * - F9
     - Top IR 2.05% (VDD) and 1.76% (VSS) against its 1.6% share.
     - high
     - Grids designed for the dense load (runs/grid-01): the partition's M5 straps at 2.7 um, which puts a strap pair over the west row ends, and at the top M5 at 2.7 um with M8 and M9 at 2.0 and 4.0 um. Once each partition instance drew its own run's 70.9 mW the top read 2.15% / 1.70%; each bump now feeds its M9 straps over the whole 20 um pad, and the top's M7 straps repeat every 5.4 um over the partitions (runs/grid-02). The top reads 1.30% / 0.85% and the partition 0.38% / 0.36%, 2.11% / 1.52% for the slice at 1.25 times the power.
     - ir of runs/signoff-05 and runs/signoff-04
     - fixed for the functional load; the top's shift windows of phases 0 to 2 pass on the new grid (runs/ir-windows-04)
   * - F10
     - The phase 3 window reads no shift in the sign-off command's simulation.
     - medium
     - Cut down to a three-line case in the command's simulator (runs/ir-windows-02). Our own window checks give the phase 3 drop of the partition and of the top (runs/ir-windows-06).
     - ``make ir-window3``, ``make ir-window-top3``
     - tool fault, listed
   * - F11
     - The pending row on the locked cell count listed no miss.
     - low
     - Row removed; estimates and counts stay in the specification.
     - ``signoff/pending``
     - fixed
