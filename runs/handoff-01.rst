handoff-01: chain files, the scan simulation that reads them, and the IR table
==============================================================================

We wrote the chain files of both levels from the final layouts rebuilt on 23
December from commit 11ec3a6 with flow changes not yet committed
(``8_final.def`` sha256 3eecef9e5e21... for the partition, 925d9d4817bb...
for the top), and ran the scan simulation from them. These layouts are not
the route-04 ones of runs/signoff-01. No sign-off run was made on them here.
The pin positions in the integration notes are read from the abstract of
this top (``views/sme_slice.lef``).

Chain files
-----------

``make views`` now writes ``build/LEVEL/views/LEVEL_chains.txt``. The script
follows the nets of ``8_final.odb`` from each ``scan_in`` port through
buffers and inverters to the SI pins, and at the top through the partition
instances by the partition's own chain file. A flop's phase is the one shift
clock port that its clock pin reaches back through the clock tree, the gates
and the phase mux. It reads well under a second per level.

========== ====== ============== =========== ==========================
Level      Chains Lengths        Scan flops  Hops with two inverters
========== ====== ============== =========== ==========================
partition  16     643 to 647     10,323      24
top        72     643 to 921     48,576      96 (24 in each partition)
========== ====== ============== =========== ==========================

The partition's flop order equals the stitch listing of its placement. The
repair steps after placement put inverter pairs on 24 hops, which the file
records, so each hop's inversion is taken from the nets and not from the
stitch rule. Every chain's phase agrees with the rule of the interface note:
chain j of the top on ``shift_clk(j / 2)``, chain ``8 + 16k + j`` on
``shift_clk(j / 4)``.

Scan simulation
---------------

``make scan-sim`` now takes each chain's ports, phase, order and inversions
from the chain file. Besides each scan output, the bench compares the QN of
every listed flop with the state that the file predicts, just before and
600 ps after the chain's own edge, in the last 16 of the shift cycles.

==================================== ====== ========================
Run                                  Result First failure reported
==================================== ====== ========================
``make scan-sim-sme_partition``      pass
``make scan-sim-sme_slice``          pass
partition, ``SCAN_SWAP=5:300``       fail   chain 5, flop 300
top, ``SCAN_SWAP=40:200``            fail   chain 40, flop 200
partition, ``SCAN_BREAK=5:300``      fail   chain 5, ``scan_out[5]``
partition, chain 5 on ``shift_clk2`` fail   chain 5, flop 3
==================================== ====== ========================

The bench printed::

    scan shift: PASS, 16 chains, 903 cycles
    scan shift: PASS, 72 chains, 1177 cycles

    scan: chain 5 after edge 889: flop 300 QN is 1, expected 0
    scan: chain 40 before edge 1161: flop 200 QN is 1, expected 0
    scan: chain 5 cycle 644: scan_out[5] is 1, expected x
    scan: chain 5 before edge 887: flop 3 QN is 0, expected 1

``SCAN_SWAP`` swaps two neighbouring flops of one chain in a copy of the chain
file (at the top, two flops of partition 2's chain 0), and ``SCAN_BREAK``
shortens a chain in a copy of the netlist. Every failing run ended with
``scan shift: 1 of N chains failed`` and an error from make. The wrong phase
was run by hand, with the bench's own commands on the edited copy. Its scan
output matched throughout, and only the state check caught it.

IR table
--------

``make ir-table`` runs ``scripts/ir_table.py`` on the report of each level's
functional run and of its four window runs. No such report of the current
layouts exists, and the reports of runs/ir-windows-01 are gone with the
build folders of that time, so the script was run only on the small reports
under ``tests/cases/ir_table``. With the partition on ``pass`` for all five
loads and the top on ``over``, ``top`` three times and ``idle``, it wrote the
table and reported::

    ir table: 2 levels, rails VDD, VSS, 7 cells not passing, written to ...

The top's functional row read ``**fail**`` on both rails, the slice read
3.19% on VDD against 3%, and phase 3 read ``no shift``. With one of the
partition's five folders replaced, it stopped with exit 1 each time:

=================== ================================================================
Folder              Message
=================== ================================================================
``missing``         ``tests/cases/ir_table/missing/report.json is missing``
``no_figure``       ``...: drop/VSS has no drop figure ('no value was measured ...')``
``no_power``        ``...: no figure power_mw``
``not_run``         ``...: the ir check did not run``
``error``           ``...: the ir check ended as 'error'``
=================== ================================================================

Not checked
-----------

- The simulation has no delays. Hold margins of the chains are left to the
  shift mode timing, which was not run on these layouts here.
- ``CHECK_STAGE`` still selects the netlist of another stage, but the chain
  file is always that of ``8_final``, so such a run compares two layouts.
- The IR table on real sign-off reports, and ``doc/ir_drop.rst``, which the
  specification includes and which does not exist until that run.
