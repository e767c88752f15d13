Eidsvoll-SME specification
==========================

Eidsvoll-SME is one slice of the 100 GbE intrusion-prevention engine of a
SmartNIC. The NIC carries eight slices, one per port. A slice takes the packets
of one port on a 64-bit AXI4-Stream at 1.5625 GHz, walks a decision tree over a
key taken from each header, matches the payload against signature positions in
four matcher partitions, and returns one 32-bit verdict per packet. It is built
in ASAP7 as a top level (``sme_slice``) and one hardened partition
(``sme_partition``) placed four times. The ports and registers are specified
in *Eidsvoll-SME interface*.

Levels and sizes
----------------

============ ================= =========== ============================== =========== ===========
Level        Module            Instances   SRAMs                          Cells, plan Cells,
                                                                                      measured
============ ================= =========== ============================== =========== ===========
top          ``sme_slice``     1           4 x 128x64 regfile, 2048x39,   30,000 own  35,396 own
                                           256x256
partition    ``sme_partition`` 4           12 x 64x256 (3 per group)      34,000 each 34,989 each
============ ================= =========== ============================== =========== ===========

``N_GROUPS`` (matcher groups per partition) is 4, which gives the stated 54
SRAMs. The requirements estimated 60,000 cells per partition. The first
synthesis at SS gave 33,933 cells at four groups and 40,793 at five (10,323
and 12,409 registers). Neither size comes near that estimate, and we keep four
groups and correct the planned partition size to 34,000 cells. The group read
registers of the response path added 128 flops and the configuration registers
per hop 36 more. With the hop budgets, synthesis now gives 34,989 cells.

The top's own logic came out at 35,396 cells, of which the overflow store takes
about 6,000 (29,416 without it). The store puts it above its estimate of
30,000. The top's logic does not depend on the group count. A whole slice then holds
about 175,000 synthesized cells. The counts come from ``make counts`` and
``make synth`` (runs/cell-counts and the outline report of the current
synthesis).

Clocks and modes
----------------

============== ========== ================================ ======= =======
Clock          Port       Waveform                         Setup   Hold
                                                           uncert. uncert.
============== ========== ================================ ======= =======
``core_clk``   core_clk   0.64 ns                          20 ps   8 ps
``fabric_clk`` fabric_clk 1.0 ns, asynchronous to core     30 ps   8 ps
``shift_clk0`` shift_clk0 5 ns, rising at 0                30 ps   8 ps
``shift_clk1`` shift_clk1 5 ns, rising at 1.25 ns          30 ps   8 ps
``shift_clk2`` shift_clk2 5 ns, rising at 2.5 ns           30 ps   8 ps
``shift_clk3`` shift_clk3 5 ns, rising at 3.75 ns          30 ps   8 ps
============== ========== ================================ ======= =======

The timing corners are SS (0.63 V, 100 C) for setup and FF for hold, with 5%
derates on cells and nets, early and late, and 10% on the SRAMs, whose views
are typical only.

=========== ============= =========== ==========================================
Mode        ``test_mode`` ``scan_en`` Clocks
=========== ============= =========== ==========================================
``func``    0             0           ``core_clk``, ``fabric_clk``
``shift``   1             1           ``shift_clk0`` .. ``shift_clk3``
=========== ============= =========== ==========================================

Phase groups
~~~~~~~~~~~~

Each level splits its flip-flops into four near-equal phase groups. Group n is
clocked through a clock mux (``sme_clock_mux``) that passes ``core_clk`` when
``test_mode`` is 0 and ``shift_clkn`` when it is 1. In the RTL each core-domain
module receives the four mux outputs as ``clk[3:0]``, which are one clock in
functional mode. Bit i of a wide register is clocked by ``clk[i % 4]``. This
spreads each phase group over the whole area of a level, and the current of
each stagger window over the whole grid. Narrow control registers are given to
phases module by module, to keep the four groups within 5% of each other. At
the top the fabric-domain flops form part of phase group 3, with a separate mux
that passes ``fabric_clk`` or ``shift_clk3``.

Clock gates (``sme_clock_gate``, the ICG of the kit) are placed on:

- each SRAM clock, enabled by an access and held closed in test mode
- the configuration banks, enabled by their write strobes and held open in
  test mode so that the banks shift

Data flow at the top
--------------------

The top's logic stands in a west column beside the four partitions.

Ingress
~~~~~~~

``sme_ingress`` takes beats into a two-entry skid buffer, which lets
``s_axis_tready`` come from a register that does not depend on the current
``tuser``. The head beat of the skid buffer is routed by the partition of its
packet (``tuser[7:6]`` of the first beat, held for the packet).

At the first beat a start record (flow, context, 15-bit sequence number) is
queued for the partition. At ``tlast`` an end record (the buffer pointer of
the last word and the number of valid bytes in it, 1 to 8) is queued. Each
beat is written into the packet buffer of its partition, a 128-word
``fakeregfile_128x64`` (``sme_ram_128x64``), or into the overflow store below.
Record queues hold 8 entries each.

The ingress stops taking beats (``s_axis_tready`` low one cycle later) when:

- the packet buffer of the head beat is full
- the first beat's start-record queue, end-record queue or the header queue is
  full
- the partition of the first beat is paused

Overflow store
~~~~~~~~~~~~~~

A partition drains its buffer at two bytes a cycle while the stream fills it at
eight. A frame of ``n`` bytes, sent while its partition is idle, therefore
leaves ``0.75 n`` bytes in the partition when its last beat is accepted. At
1,520 bytes (190 beats) that is 1,140 bytes, or 143 words, against a buffer of
128 words. Round-robin frames of that size drain in 760 cycles, the same time
that the stream takes to deliver one frame to each partition, and no beat may
wait.

Because the stream delivers one frame at a time, the excess belongs to the
frame that is arriving. One overflow store of 24 words of 64 bits, shared by
the four partitions, takes it. The store holds one packet at a time, and only
its newest word can be the last of the packet. One register beside the store
therefore holds the last flag and the index of the last valid byte.

For a 1,520-byte frame the feeder starts about 4 cycles after the first beat,
which leaves 143.5 words in the partition at the last beat. Less the 128 in the
buffer and the word that the feeder holds, 14.5 words are in the store, and the
depth of 24 leaves 9 words. At 1,600 bytes about one word is left, which sets
the limit below.

The store follows these rules, which bring the words of a partition to its
buffer in stream order:

- It holds words of one packet at a time, its owner.
- A beat of the owner goes into the store and not past it into the buffer.
- A beat that is not a first beat goes into the store when its partition's
  buffer is full, the store is empty and its packet has been started (its
  first pair has left the feeder), and the packet becomes the owner. A started
  packet does not stop before its last pair, by which time all of its words
  have left the store. The store therefore drains without any software action.
  An unstarted packet, for example one held by ``PAUSE``, waits at its full
  buffer, and cannot hold the store while another partition waits for it.
  The feeder reports each first pair to the ingress, which counts the
  partition's accepted packets that have not been started.
- A first beat goes only into its partition's buffer, and waits while the
  buffer is full or the store holds any word of that partition. A new packet
  therefore does not own the store, and the admission rules above count its
  start and end records exactly.
- A beat of another partition whose buffer is full waits until the store is
  empty.
- In every cycle in which the owner's buffer has room, the store's oldest word
  is written into that buffer. The buffer's write port is free for it, since
  the owner's beats go into the store. The store can take a beat and give a
  word in the same cycle.
- The end record is queued when the last word is written into the buffer,
  from the stream or from the store, so that its buffer pointer is that of the
  word.

The write port of each buffer selects between the stream and the store, since
two buffers can be written in one cycle. The feeder sees a word once it is in
the buffer. A core reset empties the store, like the buffers.

A first beat of the owner's partition waits until the owner's words have left
the store, up to about 58 cycles after a 1,520-byte frame. Round-robin traffic
does not meet this wait, since the next frame of a partition comes at least
three frames later.

With the store, a partition holds 128 + 24 words and the one in its feeder,
about 1,220 bytes. Round-robin frames of one size run at line rate while
``0.75 n`` stays below that, up to about 1,600 bytes, which covers the 1,518
and 1,522-byte Ethernet maxima.

Key extraction
~~~~~~~~~~~~~~

``sme_key_extract`` watches the beats as they are accepted. For beat b (0 to 7)
of a packet and each key byte i whose offset has bits 5:3 equal to b, it takes
byte ``KEY_OFFSET[i][2:0]`` of the beat if that byte's ``tkeep`` bit is set. The
key is cleared at each first beat, so missing bytes read as zero. At the eighth
beat, or at ``tlast`` if sooner, the key and the partition go into a four-entry
header queue. A first beat is taken only while the header queue has room for
its header.

Tree walk
~~~~~~~~~

``sme_tree`` reads the node table (``fakeram7_2048x39`` in ``sme_ram_2048x39``).
The loop from the node data to the next address contains the 218 ps access of
the macro, a 10% derate on it, and 73 to 158 um of wire between its ``rd_out``
and ``addr_in`` pins. Each level therefore takes two cycles. In the first the
SRAM reads and its data is registered, and in the second the test is computed
and the next address is presented. Two walks are interleaved, one using the
SRAM in even cycles and one in odd cycles. Each walk takes all eight levels
(16 cycles). Once a leaf is read, the remaining levels read nothing and keep
the leaf. Walks therefore finish in the order they start, one header
every 8 cycles, and each result goes into the leaf queue of its partition (8
entries).
Software accesses to the node table use cycles in which neither walk reads.

Feeders
~~~~~~~

Each partition has a feeder (``sme_feeder``) that cuts through. It starts a
packet from its start record as soon as the first word is in the buffer and
sends the packet two bytes a cycle on that partition's slot of the eastward
slot bus. A packet always starts in lane 0. A slot carries these fields:

=========== ===== ==============================================================
Field       Bits  Meaning
=========== ===== ==============================================================
valid       1     the slot carries a byte pair
first       1     first pair of a packet
last        1     last pair of a packet
lane1       1     byte 1 is present (byte 0 always is)
data        16    byte 0 in bits 7:0, byte 1 in bits 15:8
flow        6     the packet's flow
=========== ===== ==============================================================

The feeder sends the pairs of a word once the next word is in the buffer or
the end record has arrived, so that it knows whether the word is the last. It
holds the packet's last pair until the packet's rule vector is in its rule
register. Two more rules space the packets, so that the partition does not
stall:

- The first pair of a packet leaves at least 4 cycles after the first pair of
  the previous packet (the flow-state SRAM serves one read and one write per
  packet).
- With ``PAUSE[k]`` set no new packet is started.

Rule table and rule registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule table (``fakeram7_256x256`` in ``sme_ram_256x256``) has one port. Each
cycle it serves one of the four feeders, in turn, or else a software access.
Each partition has one rule register of 256 bits with the packet's context,
sequence number and the launch time of its last pair. A feeder requests the
read for its current packet once the packet's leaf index is known and the rule
register is free. The register is free once the previous packet's hits have
been ANDed with it. This rule is the hit credit of the partition. At most one
packet per partition is between its rule load and its AND. The hit capture
register is therefore free whenever hits arrive, and the hits of a packet are
not judged by the rule vector of another packet.

Verdict
~~~~~~~

``sme_verdict`` captures each partition's hit vector straight from the
westward hit bus into a capture register, before any select. Per partition,
the next cycle ANDs it with the rule register (which is then free) and the
cycle after encodes the lowest set bit into match and rule. A round-robin
arbiter moves one encoded verdict a cycle into a two-entry output queue, whose
head is the ``verdict_*`` register. Each per-partition stage holds when the
next is full, so ``verdict_ready`` low backs up to the feeders and, through the
packet buffers, to ``s_axis_tready``.

``LAT_MAX`` is kept here. The latency of a verdict is the cycle it enters the
output register minus the cycle its last pair entered the partition (one after
its launch from the feeder).

Configuration
~~~~~~~~~~~~~

The AHB-Lite slave (``sme_ahb``) runs on ``fabric_clk``. It takes the address
phase and the write data into held registers (no reset), then toggles a request
bit to the core domain. The core half (``sme_core_regs``) synchronises the
toggle, performs the access and returns read data and an error bit in held
registers with an acknowledge toggle, which the fabric half synchronises and
answers with OKAY or ERROR. Each half sees the other domain's reset through a
synchroniser and returns to idle while it lasts. The fabric half answers ERROR
while it sees the core domain not ready.

The core half serves the top's registers, the key offsets and the two top
tables itself. Partition accesses go east on the configuration request bus
(request pulse, write, offset bits 15:2, write data, and one select bit per
partition in slots) and return on a response bus (acknowledge pulse and read
data) that each partition ORs into from the east. Both buses are registered
once per hop. A partition registers the request at its west edge and drives
its east request from those registers, and it registers the OR of its own
response and the response from the east before driving it west. An access
to partition k therefore reaches it k cycles after partition 0 and is
acknowledged 2k + 1 cycles later than over plain wires, which gives 7 to 13
core cycles from the request to the acknowledge at the core half. A partition
acknowledges an access for itself six cycles after its west edge registers the
request. Only one
access is in flight at a time, and the ORs therefore do not merge two answers.
The core half checks ``STATUS`` before it forwards a write or a partition
access, and answers ERROR without an access in the cases listed in
*Eidsvoll-SME interface*, section Transfers. A wide entry is written by
read-modify-write, and one 32-bit write changes only its word.

Data flow in a partition
------------------------

West to east, a partition receives four feeder slots and passes three on,
taking slot 0 and shifting the others down. Westward, it drives four hit slots,
its own in slot 0 and the three from the east in slots 1 to 3. These
feedthroughs and the pause bits (slotted) cross the partition as plain wires,
buffered in the layout. The configuration request (broadcast, with slotted
selects) and the OR'ed response are registered in every partition, as
described under Configuration above. Every signal that crosses a partition
edge leaves a register in its source level and ends at a register in its
destination level.

The partition relies on the feeders and the core half for these input rules:
first pairs at least 4 cycles apart and never while its pause bit is high, a
packet's last pair only after the previous packet's hits have been ANDed, and
configuration accesses one at a time and only while it holds no packet.

Pipeline
~~~~~~~~

======= ================================================================
Stage   Work, per byte pair
======= ================================================================
P0      own slot registered at the west edge
P1      character decode: the 256-entry class table, with two read ports,
        gives two 6-bit class IDs, registered; they address every mask SRAM
P2      mask SRAM read in every group, both lanes (1,024 bits a lane)
P3      mask registers
P4      state update and hit accumulation
P5      at packet end, OR of the groups' hits into the hit register, which
        is presented westward with a one-cycle valid
======= ================================================================

Each group (``sme_group``) keeps 256 positions with configuration bits start,
loop and final. In P4 it applies the state update of *Eidsvoll-SME interface*,
section Matching, for lane 0 and then lane 1 in one cycle (lane 1 is skipped
when its byte is absent). The hits of a packet accumulate ``S' & final`` over both lanes, and are cleared
at the first pair. At the first pair the context-load mux replaces ``S`` with
the flow's saved state. After the last pair ``S`` is written back to the
flow-state SRAM at the flow's entry.

Flow state
~~~~~~~~~~

The flow-state SRAM has one port. A packet's read is issued when its first pair
is in P1 and its data is registered until the pair reaches P4. The previous
packet's write-back is issued in the cycle after its last pair leaves P4, or
one cycle later if that cycle holds a read. With packet starts at least 4
cycles apart, every write-back older than the previous packet's has been done
before the read is issued, so only the previous packet can still be pending.
Its state is the live ``S``, which the next packet takes when the flows are
equal and the live state is valid. Core reset clears the valid bit. Pause
clears it only while the group holds no packet, that is, while no packet lies
between its first pair in P1 and its write-back. After either, the next packet
reads the SRAM, which by then holds every write-back. A pause that starts and
ends while a packet is open, for example while its last pair waits for the rule
vector, leaves the bit set, so that the next packet of the flow still takes the
live state. The write-back takes
its data straight from ``S``, which holds until the next packet's first pair
reaches P4.

Latency
~~~~~~~

From the last pair in P0 to ``verdict_valid`` a packet takes 9 of the 12
allowed cycles:

- P1 to P5, 5 cycles
- hit capture, 1 cycle
- AND, 1 cycle
- encode, 1 cycle
- the verdict register, 1 cycle

The figure holds for every packet length because the feeder sends the last pair only once
the rule vector is in the rule register. A lone 1-byte packet would otherwise
wait about 17 cycles for its tree walk.

Throughput
~~~~~~~~~~

Four partitions at two bytes a cycle give the 100 Gb/s line rate with no margin
when traffic is spread over them. Each partition then takes one 64-byte frame
per 32 cycles, and the tree one header per 8 cycles. Nothing in the path of
such traffic may stall for a cycle. The overflow store is needed from about
1,360 bytes, and round-robin frames up to about 1,600 bytes run at line rate
(see Overflow store).

A jumbo frame fills the buffer of its partition, the store and the feeder
(about ``C = 1,220`` bytes) after ``C / 6`` cycles and is then held to the two
bytes a cycle of the partition. The next frame can start only after its last
beat. A frame of ``n`` bytes therefore takes ``(n - C) / 2`` cycles, and the
stream runs at ``25 n / (n - C)`` Gb/s, at least 28 Gb/s for 9,000-byte frames.
Jumbo frames at line rate would need a buffer of three quarters of a frame per
partition (6,750 bytes at 9,000), which is beyond the 1 KB buffers that the
requirements give, and we state the lower rate.

Scan and resets
---------------

Scan
~~~~

After the floorplan, every flop except the two stages of each synchroniser
is swapped for its scan twin (``SDFH``), with ``SE`` on ``scan_en``. After a
first global placement the chains are stitched by location. The flops of one
phase in a level are cut into vertical stripes of equal count, one stripe per
chain. A chain climbs the west half of its stripe and comes back down the east
half, which puts both ends near the south edge with the scan pins.

=========== ====== ========================= ============================
Level       Chains Phase of chain j          Ports
=========== ====== ========================= ============================
partition   16     ``shift_clk(j / 4)``      ``scan_in[15:0]``, ``scan_out[15:0]``
top         8      ``shift_clk(j / 2)``      ``scan_in[7:0]``, ``scan_out[7:0]``
=========== ====== ========================= ============================

Ports 8 to 71 of the top carry the chains of the partitions. ``SDFH`` has
only an inverted output. Each hop of a chain therefore inverts the data, and
the last flop drives its scan output through a buffer. No chain begins or ends
on a ``fabric_clk`` flop, because the scan ports are timed against
``core_clk`` in functional mode and such an end would make a port path cross
clocks.

``make views`` writes the chains of each level, as the nets of its final
layout run them, into the chain file of the level (``LEVEL_chains.txt``). Its
format is given in *Eidsvoll-SME integration notes*, section Chain file. The
scan simulation reads its chains from that file, which keeps the hand-off and
the test in agreement.

Resets
~~~~~~

``core_rst_n`` and ``fabric_rst_n`` are synchronised at the top by
``sme_reset_sync`` (two non-scan flops with asynchronous clear, inactive in test
mode). Because the scan flops of ASAP7 have no asynchronous reset, all other
flops have a synchronous reset or none. The synchronised core reset is
registered once more at the top and once per hop as it travels east, and
partition k sees it k + 2 cycles after the synchroniser. Each partition returns
``done_west``, registered once per hop, which is high when that partition and
all partitions east of it are out of reset. The ingress takes no beat until it
sees ``done_west`` of partition 0.

Configuration contents (key offsets, tables, start, loop and final vectors)
have no reset, like the SRAMs.

The minimum reset lengths in *Eidsvoll-SME interface*, section Resets, follow
from these delays.

- Core reset. The release of the synchroniser takes up to 3 cycles, partition
  3 sees the reset 5 cycles after the synchroniser, and one cycle of reset
  clears every synchronous flop there. That makes 9 core cycles, and we state
  16.
  The fabric half must also see the core reset (3 fabric cycles of
  synchroniser and one cycle to act), which gives 4 fabric cycles, and we
  state 6.
- Fabric reset. The fabric synchroniser and one cycle take 4 fabric cycles,
  and we state 6. The core half must see the reset as well (3 core cycles of
  synchroniser and one to act), and we state 10 core cycles.

An access that the core half began before a fabric reset may finish after it,
up to 17 core cycles from its decode for partition 3. That is harmless,
because the core half then leaves the acknowledge toggle where the fabric half
expects it, and the fabric half launches no transfer until the two toggles
agree.

SRAM power
----------

The fakeram Liberty charges 1.345 pJ on each clock edge, which would make each
SRAM draw 4.2 mW (8.4 mW for the two-clock regfile) whether used or not. Each
SRAM clock therefore passes a clock gate enabled by an access. The flow and
sign-off read run-time copies of the SRAM Liberty whose clock-pin energy gives
the stated full-access power at one access a cycle:

=============== ============= ================= ========
SRAM            Stated power  Clock energy      Count
=============== ============= ================= ========
64x256          3 mW          0.96 pJ           48
128x64 regfile  2.5 mW        0.40 pJ a clock   4
256x256         6 mW          1.92 pJ           1
2048x39         5 mW          1.60 pJ           1
=============== ============= ================= ========

Functional load
---------------

The requirements set the IR limit at 1.25 times the power of back-to-back
minimum frames with dense partial matches. We take minimum frames as 64-byte
frames sent round-robin to the four partitions with ``s_axis_tvalid`` and
``verdict_ready`` always high, which keeps every partition matching two bytes
in every cycle. The workload fails if ``s_axis_tready`` falls inside that
window. Partial matches are dense when, in every one of the 16 groups of the
slice, on average after each byte pair over the window:

- at least a quarter of the group's 256 positions hold a partial match (a set
  bit of ``S``), and
- at least an eighth of them change.

The payload draws bytes from 16 classes, whose mask entries all differ, so
that the mask reads, ``S`` and the hit logic all switch. Sixteen classes keep
the configuration to about 2,000 mask writes over the bus, where all 64
would take some 8,200 and 100 us of simulated time before the load starts. The
decision tree of the workload has its leaves at the eighth level, so that the
node table is read in every cycle by the two interleaved walks. The workload
prints the lowest share over the groups as ``FIGURE partial_match_pct`` and
``FIGURE partial_change_pct``, and the window of back-to-back traffic as
``FIGURE load_start_ns`` and ``FIGURE load_end_ns``. Power is taken over that
window only, which leaves out reset and configuration, and the power of every
instance in the window is scaled by 1.25 for the IR limit. The IR run of each
partition takes the activity of partition 0, and the bench sends the same
traffic share and pattern density to each partition.

At that load every mask SRAM of a matching group is read in every cycle, 24
mW of SRAM power per partition.

Floorplan and budgets
---------------------

We size both levels together from the measured cell areas of their
synthesis at ``N_GROUPS`` 4, with every flop counted as its scan twin. The
outline script (``scripts/outline.py``) repeats the sums below from the
netlists, and the outline therefore follows the RTL until it is frozen.

Sizes
~~~~~

================= =========== ============ ========== ==========================
Level             Cells       Cell area    SRAMs      Region
================= =========== ============ ========== ==========================
partition         34,312      6,548 um2    18,673 um2 core 130.90 x 305.91 um,
                                                      63.0% used
column (top)      35,400      5,693 um2    7,304 um2  67.18 x 316.98 um, 61.0% used
================= =========== ============ ========== ==========================

- The cell area includes 765 um2 (partition) and 647 um2 (top) for the swap
  of 10,498 and 8,860 flops to SDFH. The 8 flops of the top's two-flop
  synchronisers stay plain. A placed cell takes 0.17 um2 in the
  partition and 0.14 um2 at the top, not the 0.155 um2 of the plan.
- Utilization is cells and macros over the region, which is the core of the
  partition or the column (core edge to the column channel). Taps, repair buffers and the
  clock tree come on top.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit ``8da5ba9`` after the first full pass. Four
findings of that pass changed it since, each with its reason in the design
review: the overflow store (F1), the skid buffer's load enables (F7), the
group read registers (F6) and the configuration registers per hop (F4 and
F8). A fifth change keeps each group's live flow state valid while a packet
is open (see Flow state), with one flop per group. The sizes above are those
of the RTL as it is now, which ``make`` writes to ``build/outline.rpt``. With 63% in the
partitions, 62% in the column, a 2:1 die, 10 um channels and the east strip,
they give the outline below. The locked limits now bound its area to 201,000
to 210,000 um2 for the die and 40,000 to 41,800 um2 for a partition. A later
RTL change needs a reason from a report, a review finding or a failing test.

Outline
~~~~~~~

The die is twice as wide as it is high. The core holds, west to east, the
column, a 10 um channel, and four partitions with 10 um channels between
them. The partitions are flush with the north core edge, the last one stands
3.456 um from the east core edge (the strip for its tie cells), and all stand
above a 10 um channel along the south edge. With a 2.16 um margin from die to
core, a 0.54 um margin inside each partition, and the two region areas above,
this gives:

================= ============================================================
Item              Size
================= ============================================================
die               642.60 x 321.30 um (206,467 um2)
partition         131.98 x 306.99 um (40,515 um2), origins at x = 79.30,
                  221.18, 363.07 and 504.96 um, y = 12.10 um
column            x from 2.16 to 69.34 um
east strip        x from 636.94 to 640.44 um, beside the last partition
================= ============================================================

Partition origins lie on a 0.192 um grid, which is a multiple of the M4 to M7
track pitches, so that the partition pins and supply straps stay on the top's
tracks. The far partition's west edge is 503 um from the column's west edge.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

- The twelve 64x256 SRAMs stand in two columns of six, 3.0 um in from the
  west and east edges, in rows of 50.5 um. The west column is mirrored, so
  that all SRAM pins face the logic strip in the middle, which is 59.2 um wide.
- From south to north the rows hold: group 0 masks, flow state of groups 0
  and 1, group 1 masks, group 2 masks, flow state of groups 2 and 3, group 3
  masks. Lane 0 masks are in the west column and lane 1 masks in the east
  column, at the same height.
- Placement rows exist only in the logic strip. In a first run, the narrow
  rows between the SRAMs and the edge collected the feedthrough buffers, which
  then ran up to 100 um along the edge.
- West and east pins are on M4 at a pitch of 0.240 um (five tracks), 1,223
  positions. Slot s of a westward bus stands at the height of slot s - 1 of
  its eastward partner, with the slots interleaved bit by bit. Clock pins are
  at the middle of the south edge, with the scan pins, ``scan_en`` and
  ``test_mode`` on either side of them.
- The partition routes on M2 to M6. Its grid has M5 straps at a pitch of 2.7
  um and M6 straps at 5.4 um, and the M6 straps are its supply pins. At 5.4 um
  the first M5 pair fell just west of the logic rows, and the cell rails were
  fed from one end there (runs/grid-01).

Column floorplan
~~~~~~~~~~~~~~~~

- The node table stands at the west edge of the north half, and the rule
  table directly below it, both with their pins on the east side, towards the
  walker and the verdict logic. The rule table is mirrored. The node table is
  turned by 180 degrees, so that its address pins come to its south end,
  nearest the walker's logic beside the key extraction. Its origin then lies
  0.032 um above the 0.048 um grid, which keeps its pins on the M4 tracks.
- The four packet buffers are stacked down the column's east edge from the
  north-east corner, pins facing west towards the feeders.
- Stream and verdict pins are on the west edge in the lowest 24 um. Clocks,
  resets, ``test_mode`` and ``scan_en`` enter on the south edge at the
  south-west corner, followed by the AHB bus and the top's own scan pins. The
  scan pins of partition k are on the south edge directly under the scan pins
  of the partition.
- Soft blockages keep logic out of the channels, where only repair and
  clock buffers may be placed.
- The 805 tied inputs on the east edge of ``u_part3`` get one tie cell each,
  placed by script in a strip of rows between the partition and the east
  core edge, level with its pin. The strip is 3.456 um wide, which is the
  2.16 um halo of the rows beside the partition plus room for a tie and a tap.
  It is a channel like the others. In the first pass these pins shared 13 tie nets
  that climbed the east die margin and reached 4.7 ns of slew.

Clock distribution of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder builds ``core_clk`` and ``fabric_clk``, with each
partition's ``core_clk`` pin as a sink, and the column's phase muxes then get
balance buffers on their functional input until the column's register mean
meets the partitions'. The shift clocks are not clocks of the functional
constraints, and the flow builds them by hand. Each ``shift_clkn`` runs on a
trunk of BUFx12f cells along the south channel, one under each partition's
pin, and each sink (a partition pin or a column mux) gets delay buffers until
it lags the functional clock at the same place by as much as the latest
sink. The fabric mux is matched to the core registers of phase 3, since the
fabric tree below it is shorter. Trunk and balance buffers are kept out of
repair.

Power grid of the top
~~~~~~~~~~~~~~~~~~~~~

The top has straps on M5 (pitch 2.7 um) and M6 (pitch 5.4 um) over the
column and the channels, and M7 to M9 over the whole die. M7 straps are
0.544 um wide, with each net's straps every 10.8 um over the column and
every 5.4 um over a partition, where they meet the partition's M6 supply
pins through vias with a cut pitch of 0.078 um. M8 straps (2.0 um) and M9
straps (4.0 um) are in pairs at a pitch of 10 um. Nothing routes above M7
at the top, so the wide M8 and M9 straps cost no tracks. In the grid study
(runs/grid-01), with the top's own current only, they took the top's drop on
the dense load from 2.36% to 1.98%, and the M5 pitch took it to 1.14%. With
the 70.9 mW of each partition, half of the drop lay in the M6 pins of the
partitions between two M7 straps, and the denser M7 over the partitions took
it from 1.74% to 1.30% (runs/grid-02). The bumps lie on a 50 um grid, VDD and
VSS alternating, and each is modelled as a 20 um pad, which covers two M9
straps of its net over 20 um of their length. The sign-off command places its
feed points every 4 um along that length.

Static IR drop
~~~~~~~~~~~~~~

The requirements allow 3% per rail at 1.25 times the power, at the functional
load and in each shift window. The drops of the two levels add, and a static
drop scales with the load. We therefore give the partition 0.8% and the top
1.6% at the measured power, which is 3.0% for the slice at 1.25 times that
power. Each share is the ``ir_drop_pct`` limit of its level's sign-off
configuration. The top is fed at its bumps, and the drop from the package to
the bumps is not in these shares.

A shift window is measured with one phase shifting alone at the 1.25 ns
stagger interval (runs/ir-windows-01). On the dense functional load
runs/signoff-08 reads 0.464% (VDD) and 0.365% (VSS) in the partition, and
1.28% and 0.93% at the top, with each partition instance drawing the 69.2 mW
of the partition's run. That is 2.18% and 1.61% for the slice at 1.25 times
the power.

``make ir-table`` writes the table below from the sign-off reports of the
functional run and the four window runs of each level, here those of
runs/signoff-08. Phase 3 does not shift in the simulation of the sign-off
command, so its rows read no shift. The cause is in runs/ir-windows-02.
``make ir-window3`` and ``make ir-window-top3`` give our own figures for
phase 3 on the same layouts, 0.276% (VDD) and 0.267% (VSS) in the partition
and 0.390% and 0.363% at the top, which is 0.83% and 0.79% for the slice at
1.25 times the power (runs/signoff-08).

.. include:: ir_drop.rst

Port budgets of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Because one partition GDS is placed four times, each port budget must hold
where it is tightest. For each copy, flat timing (runs/flat-timing-03) reads
the latest arrival at its input pins and the time its output pins must hold,
both against the mean register latency of that copy:

================ ======== ======== ======== ======== =========
Inputs           copy 0   copy 1   copy 2   copy 3   Budget
================ ======== ======== ======== ======== =========
``feed_west_*``  467.9    437.0    440.5    451.6    455 ps
``pause_west*``  237.0    305.3    370.8    451.4    455 ps
``cfg_west_*``   324.8    379.5    400.0    478.2    465 ps
``rst_west_n``   210.1    497.5    500.4    510.3    465 ps
================ ======== ======== ======== ======== =========

The configuration rows were read on plain-wire buses, before the registers
per hop. Copy 0's slot inputs come straight from the feeders, whose own slot
arrives latest at copy 0 and has the shortest path inside. Every budget counts from
the mean clock arrival at one reference register. The partition's own run
derates the clock path of that register late at launch and early at capture,
without crediting the common path. A port-to-port path inside the partition
therefore loses about 46 ps at SS against what the same path gets flat, and
a port-to-register path about half of that. The budgets are set so that
the partition's run pays that loss and still closes:

==================== ========================================== =========
Ports                Rule                                       Budget
==================== ========================================== =========
west slot and pause  the far copy's flat arrival                455 ps
inputs
reset input          the first pass's budget; the flat arrival  465 ps
                     at copy 3 is later, and the path inside
                     is a short one to the edge register
configuration        copy 0's flat arrival from the core half   330 ps
request in, response (324.8 ps) with margin; the other copies
in from the east     get theirs from a neighbour's register
configuration        620 - 330 + 10 for the channel, and 20     320 ps
request out,         more for the mean clock arrivals of two
response out west    copies; at least 25 ps after the clock
other west outputs   three feedthroughs and the column          420 ps
other east inputs    620 - 420 - 155                            45 ps
other east outputs   620 - 455 - 150                            15 ps
scan, shift mode     against the chain's own shift clock        2 ns
==================== ========================================== =========

These budgets are the ``[[timing.port]]`` entries of the partition. A
feedthrough gets 150 to 155 ps against the about 105 ps that it takes flat,
which leaves the derate loss inside the partition's own run.

The configuration buses had the same window as a feedthrough until the first
sign-off showed -13.8 ps setup and -7.1 ps hold at the edge register, where
the clock arrival of the four phase trees spreads by about 55 ps. With a
register at each hop the edge register gets about 160 ps of window instead of
about 25 (465 - 330 more). The hold side is unchanged (design review, F8), and
the hold repair of the flow now has the setup slack to pad those inputs.

Flat timing on the layouts of runs/signoff-03 keeps at least 24.0 ps of setup
on every path into or out of a copy (runs/flat-timing-05). The split therefore
holds at both levels and flat.

For hold, the inputs carry a minimum delay of 25 ps. Flat timing at FF keeps
at least 15.7 ps of hold on every path into a copy when the inputs change 15
ps after the mean clock arrival, so 10 ps more stays inside what the copies
see. Outputs keep a minimum of 0, but for the configuration hop outputs,
which must not change until 25 ps after the clock (a minimum of -25 ps),
because the next copy's inputs assume those 25 ps. Without a minimum, hold repair put up to 90 ps
of buffers on the west inputs and the feedthroughs, which then missed setup.

In functional mode the scan ports carry no data but stay timed. The scan ports
of the partition get half a period and those of the top a quarter, which leaves
a quarter for the wires of the column to the scan pins of a partition. In shift
mode the functional ports are timed against ``shift_clk0`` with 500 ps, which
leaves the 1.25 ns between two phases for a path from such a port into a
phase 1 flop, or from a phase 3 flop to such a port.

Verification
------------

The reference model (``model/``) computes the verdict of every packet from the
configured tables, and the self-checking testbench (``tb/``) compares the
verdicts of the slice with it by sequence number. The bench was written from
*Eidsvoll-SME interface* alone.
