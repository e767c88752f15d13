scan-sim-01: shift simulation of the placed netlists
====================================================

``make scan-sim`` writes each level's netlist from its placed DEF, traces
every chain from ``scan_in[j]`` through the SI pins to ``scan_out[j]``, and
takes each chain's length, its inversion count (one for every SDFH and every
inverter on the path) and the phase of each of its flops (the shift clock
that reaches the clock pin through the clock muxes, gates and buffers) from
the netlist alone. The stitch script's reports are not read. The bench then
runs the netlist with the kit's cell models, ``test_mode`` and ``scan_en`` at
1, the functional clocks low and the four shift clocks at 200 MHz, each 1.25
ns after the last. Every chain shifts a random pattern on its own clock, and
each output must stay unknown for exactly its length and then show the input
delayed by that length, inverted where the count is odd.

The kit's flop models have no delay, so a new QN could reach the next flop
before a clock edge that passes more buffers. The bench wraps each flop model
with a 10 ps output delay to avoid that race.

At the top all 72 chains were run, with the partition's netlist included four
times.

========== ======== ============== ======== ====== =========
Level      Chains   Lengths        Cycles   Result Run time
========== ======== ============== ======== ====== =========
partition  16       643 to 647     903      PASS   10 s
top        72       643 to 921     1177     PASS   36 s
========== ======== ============== ======== ====== =========

Run times include writing the netlist and the trace. The traced lengths agree
with the stitch report (644, 644, 644, 645 ... at the partition, 921 to 896 at
the top). Every one of the 48,576 scan flops of the slice is on a chain.

Broken chain
------------

``SCAN_BREAK=chain:flop`` simulates a copy of the level's netlist in which the
flop after the named one takes the named one's SI net, so that the chain is
one flop shorter, against the expectation of the intact netlist::

    make scan-sim-sme_partition SCAN_BREAK=5:300
    break: chain 5 of 646 flops, g_group[3].u_group.u_hits_reg.g_phase[1].g_bank.bank_q[51]$_DFF_P_ now takes SI from _05613_, ...
    scan: chain 5 cycle 644: scan_out[5] is 1, expected x
    chain 5  port 5  phase 1  length 646  inverted 0  compared 258  failures 127
    ERROR: .../scan_tb.sv:192: scan shift: 1 of 16 chains failed

    make scan-sim-sme_slice SCAN_BREAK=3:400
    scan: chain 3 cycle 905: scan_out[3] is 0, expected x
    chain 3  port 3  phase 1  length 907  inverted 1  compared 271  failures 135
    ERROR: .../scan_tb.sv:220: scan shift: 1 of 72 chains failed

Both runs ended with an error from make. The trace alone also refuses the
broken copy, because one QN then feeds two SI pins::

    scan: chain 5: after g_group[3]...bank_q[12]$_DFF_P_: 2 scan loads [...]
    scan: 346 scan flops on no chain, ...

Not checked
-----------

- The simulation has no delays, so it shows the connection and the clocking of
  the chains, not their hold margins, which are left to the shift mode timing.
- The SRAMs are empty modules, because no chain passes them.
- The final netlist does not exist yet. The check reads it once
  ``CHECK_STAGE`` names that stage.
