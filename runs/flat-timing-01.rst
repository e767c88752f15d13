flat-timing-01: both levels timed flat on the route-03 layouts
==============================================================

``make flat-timing`` times the slice with the partition's own netlist and
parasitics in each of its four copies, in one session for each mode and
corner. This is the first run of ``scripts/flat_timing.tcl``, made on
2026-12-23 from 15:59 to 16:03 UTC. The functional mode meets hold at both
corners and every clock limit, and misses setup at SS by 23.3 ps inside the
partition. The shift mode misses hold by up to 643 ps, because the shift
clocks reach the partitions late.

Inputs
------

Both levels are the layouts of route-03. The top was routed after the
partition's views were written, so the two layouts belong together.

================================================ ===================
File                                             Written (UTC)
================================================ ===================
``build/sme_partition/8_final.v``                2026-12-23 15:12:58
``build/sme_partition/views/sme_partition.spef`` 2026-12-23 15:14:00
``build/sme_slice/8_final.v``                    2026-12-23 15:15:50
``build/sme_slice/views/sme_slice.spef``         2026-12-23 15:16:59
================================================ ===================

The parasitics are the flow's own extraction, which ASAP7 gives for one
corner. Sign-off extracts its own. The SRAM views are typical only, so every
figure on a path or clock pin of an SRAM is an estimate.

How the check works
-------------------

- Each session loads the Liberty of one corner, because with several corners
  loaded the latencies of generated clocks mix them.
- Both netlists are linked with the hierarchy kept. Only fill, decap and tap
  cells may lack a library. The top's SPEF is read whole and the partition's
  into each copy (``read_spef -path``), and every driver must then be
  annotated.
- The top's ``func.sdc`` or ``shift.sdc`` is read after the parasitics, as in
  sign-off, so that the register that the port budgets count from is chosen
  on extracted timing. The script adds the 10% derate of the partition's
  SRAMs (``fakeram7_64x256``), which the top's constraints leave to the
  partition's views.
- A register's latency is the midpoint of its early and late clock arrival,
  which takes out the 5% derates. Insertion is the largest latency over the
  flops and the SRAM clock pins. Skew is the largest minus the smallest over
  the flops alone. The 54 SRAMs, the 2,618 clock gates and the 95 register
  clock pins of ``fabric_clk`` are left out of the skew.
- The column's boundary registers launch into or capture from ``u_part0``'s
  west pins (1,227 flops). Partition 3's are the flops of ``u_part3`` on its
  own west pins (368). The limit applies to the difference of the two means,
  and the widest pair is reported beside it.
- A crossing path starts inside a copy and leaves by one of its data pins,
  or enters by one and ends inside. The hit path of finding R10 in the design
  review runs through the ``hit_west`` pins of ``u_part3`` and ``u_part0``.

Every session prints PASS or FAIL for setup and hold slack, and the
functional sessions also for insertion (at most 650 ps) and skew (at most
120 ps), the specification's limits, and for the boundary registers (within
40 ps, finding R10). A missing file, a link error, an unannotated driver or a
query that finds no path ends the session with FAIL. The reports are in
``build/flat_timing/MODE_CORNER/``.

Results
-------

===== ====== ========== ============ ========== ============ ======
Mode  Corner Setup WNS  Setup TNS    Hold WNS   Hold TNS     Result
===== ====== ========== ============ ========== ============ ======
func  SS     -23.3 ps   -184.1 ps    20.4 ps    0            FAIL
func  FF     123.6 ps   0            7.8 ps     0            PASS
shift SS     -257.6 ps  -7,341.9 ps  -642.6 ps  -59,605.1 ps FAIL
shift FF     292.5 ps   0            -294.1 ps  -29,084.7 ps FAIL
===== ====== ========== ============ ========== ============ ======

``core_clk`` in functional mode:

================================= ===================== ===================== =========
Figure                            SS                    FF                    Limit
================================= ===================== ===================== =========
insertion, flops and SRAMs        569.8 ps (an SRAM)    372.7 ps (an SRAM)    650 ps
insertion, flops alone            495.1 ps              335.5 ps
skew over the flops               32.5 ps               30.2 ps               120 ps
mean, column                      480.1 ps              319.5 ps
mean, ``u_part0`` .. ``u_part3``  476.4, 480.6, 482.5,  319.7, 324.0, 325.5,
                                  475.0 ps              323.6 ps
boundary means, column / part 3   480.2 / 475.7 ps      319.7 / 325.6 ps
boundary means apart              4.6 ps                5.9 ps                40 ps
widest boundary pair              27.3 ps               26.9 ps
================================= ===================== ===================== =========

The hit path of finding R10 has 88.5 ps of setup slack at SS and 110.6 ps of hold
slack at FF. Its worst setup path launches at 477.8 ps and captures at
478.6 ps::

    launch u_part3/u_hit_reg.g_phase[0].g_bank.bank_q[41]$_DFFE_PP_ at 477.8 ps,
    capture u_verdict.g_partition[3].u_capture.g_bit[164].bit_q$_DFFE_PP_ at 478.6 ps

Functional mode
---------------

No functional miss lies on a partition edge. The worst crossing path has
18.8 ps of setup slack (``u_part3``'s response registers to
``u_core_regs.rsp_rdata_q``) and 18.5 ps of hold slack at FF (into
``u_part2``). The misses at SS are the same in every copy, plus 13 ends in
the column, led by the skid buffer behind the stream inputs::

    u_part1/u_cfg_node.u_rsp_reg.g_phase[0].g_bank.bank_q[0]$_SDFF_PP0_/D  1086.8 1110.1  -23.3 (VIOLATED)
    u_part0/g_group[1].u_group.u_flow_ram.u_ram/wd_in[186] (fakeram7_64x256) 1120.3 1129.1  -8.8 (VIOLATED)
    u_ingress.u_skid.count[1]$_DFFE_PP_/D                                     1025.9 1030.0  -4.1 (VIOLATED)

The first starts at ``g_group[1].u_group.word_select_q[4]``. The second
carries the SRAM's 10% derate. The partition's own final report lists both
with the same slack, so they are work for the partition's closure.

Shift mode
----------

The shift clocks have no tree to the partitions. They reach each
partition's clock mux through a string of BUFx2 buffers put in by slew
repair (``load_slew*``), so ``shift_clk0`` arrives at ``u_part3``'s mux
956 ps after its edge, while the column's ``cfg_wdata[14]`` is clocked at
180 ps. Each shift clock's flops spread over about 120 to 1,080 ps at SS (70
to 570 ps at FF). The worst hold path::

    Startpoint: u_core_regs.cfg_wdata[14]$_DFFE_PP_ (clocked by shift_clk0)
    Endpoint: u_part3/u_cfg_node.u_edge_reg.g_phase[0].g_bank.bank_q[7]$_DFF_P_
      58.2  618.3 ^ load_slew10865/Y (BUFx2_ASAP7_75t_R)
      66.2  755.9 ^ load_slew10878/Y (BUFx2_ASAP7_75t_R)
      62.0  863.3 ^ u_part3/load_slew7763/Y (BUFx6f_ASAP7_75t_R)
      92.8  956.1 ^ u_part3/g_clock[0].u_clock_mux.u_select/Y (AO22x2_ASAP7_75t_SL)
    -642.6   slack (VIOLATED)

The violating ends at SS, counted in a separate session on the same inputs:

============================================= ============= ===========================
Ends                                          Count         Worst
============================================= ============= ===========================
hold at D, ``u_part0`` .. ``u_part3``         19, 31, 30,   -253.4, -413.9, -599.8,
                                              34            -642.6 ps
hold at the first SI of every chain of        16, 16        -185.2, -310.5 ps
``u_part2`` and ``u_part3``
hold at output ports, 24 of them scan         33            -448.9 ps
outputs of the top and of ``u_part0``
hold at SI in the column                      4             -58.9 ps
setup at D in the column, from ``u_part3``'s  99            -257.6 ps
response registers (``shift_clk3`` to
``shift_clk0``)
============================================= ============= ===========================

The D checks remain in shift mode because the scan flop's Liberty has a hold
arc on D without a condition, beside those under ``!SE``. Those paths carry
no data while ``scan_en`` is 1, but sign-off reads the same views and will
time them too. The SI and scan-port misses are true shift paths. The misses
grow from partition 0 to partition 3, which is the known risk of the far
partition. A balanced distribution of the four
shift clocks from the south-west corner to each partition's clock pins is
the fix. It is not part of this run.

Levels alone and flat
---------------------

=============================== ============================= ===========================
Figure                          Level alone (route-03 final)  Flat
=============================== ============================= ===========================
partition setup WNS, SS         -28.6 ps (``rsp_west_rdata``  -23.3 ps (``u_rsp_reg``,
                                port budget)                  inside every copy)
top setup WNS, SS               +1.7 ps                       -4.1 ps (skid buffer)
hold WNS, FF                    +1.0 ps partition, +7.8 ps    +7.8 ps
                                top
column mean latency, SS         480.1 ps (with its 6 SRAMs)   480.1 ps
=============================== ============================= ===========================

Alone, the partition's worst ends are its port budgets (-28.6 ps at
``rsp_west_rdata``, -22.7 ps at ``hit_west_vec``). Flat, the same paths have
at least 18.8 ps, and what is left are the two internal misses that the
partition's own report lists too (-23.3 and -8.8 ps).

The earlier trial flat measurement of the first routed layout gave 596.4 ps
of insertion, 98.6 ps of skew and 29.5 ps between the boundary means at SS,
against 569.8, 32.5 and 4.6 ps now. Its definitions were not recorded, so the
two sets compare only roughly.

Checks seen to fail
-------------------

Each bad input below ended the sessions with FAIL and ``make flat-timing``
with a non-zero exit.

- A partition SPEF that does not exist
  (``FLAT_PARTITION_SPEF=build/sme_partition/views/no_such.spef``) gave
  ``FAIL input ... no_such.spef is missing or empty`` in all four sessions.
- The top's SPEF given as the partition's gave ``FAIL input read_spef -path
  u_part0 ...``, with the reader's error.
- The partition's SPEF cut after 30,000 nets gave ``FAIL input 106644
  drivers unannotated, 0 in part``.
- The top's netlist given as the partition's gave ``FAIL input cells without
  a library: sme_partition 4``.
- A copy of the script with the limits at 300, 20 and 3 ps gave FAIL at FF
  for insertion (372.7 ps), skew (30.2 ps) and the boundary registers
  (5.9 ps).

Not checked
-----------

- Only the layout tool has run the script. With the hierarchy flattened at
  link, the functional SS session gave the same figures to the tenth of a
  picosecond.
- The case of a boundary group with no registers, which prints FAIL, has not
  been provoked.
- In shift mode 17 register clock pins of each of ``shift_clk0`` to
  ``shift_clk2`` and 3 of ``shift_clk3`` are left out of the latency figures,
  since they have no single clock arrival. The shift latencies carry no limit.
- The four sessions took 3.5 minutes side by side on one thread each. A
  functional session takes about 35 s. A shift session takes about 3.5
  minutes, most of it in the 73 searches for a reference register in the
  shift constraints.
