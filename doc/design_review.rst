Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each finding came with a failing case worked
through the plan, and the plan now carries the fix. A second round of cases
(S1 to S4) was worked through the plan after the pipeline was written down.
"Covered by" names the testbench run (``+test=NAME``) or the layout run that
shows each case.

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
