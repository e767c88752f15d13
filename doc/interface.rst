Eidsvoll-SME interface
======================

The slice (``sme_slice``) takes the packets of one 100 GbE port on a 64-bit
AXI4-Stream, classifies the header of each packet with a decision tree, matches
its payload against up to 1,024 signature positions in each of four matcher
partitions, and returns one 32-bit verdict per packet. Software configures it
through a 32-bit AHB-Lite slave.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

========================= ===== ======= ==================================================
Port                      Dir   Width   Description
========================= ===== ======= ==================================================
``core_clk``              in    1       core clock, 1.5625 GHz (0.64 ns)
``core_rst_n``            in    1       core reset, active low, asynchronous to both clocks
``fabric_clk``            in    1       AHB clock, 1 GHz, asynchronous to ``core_clk``
``fabric_rst_n``          in    1       AHB reset, active low, asynchronous to both clocks
========================= ===== ======= ==================================================

Packet stream (core clock)
~~~~~~~~~~~~~~~~~~~~~~~~~~

========================= ===== ======= ==================================================
Port                      Dir   Width   Description
========================= ===== ======= ==================================================
``s_axis_tvalid``         in    1       beat valid
``s_axis_tready``         out   1       beat accepted when high with ``s_axis_tvalid``
``s_axis_tdata``          in    64      packet bytes; byte i of the beat is ``tdata[8i+7:8i]``
``s_axis_tkeep``          in    8       byte valid
``s_axis_tlast``          in    1       last beat of the packet
``s_axis_tuser``          in    8       flow context, read on the first beat only
========================= ===== ======= ==================================================

Verdicts (core clock)
~~~~~~~~~~~~~~~~~~~~~

========================= ===== ======= ==================================================
Port                      Dir   Width   Description
========================= ===== ======= ==================================================
``verdict_valid``         out   1       a verdict is presented
``verdict_ready``         in    1       the verdict is taken when high with ``verdict_valid``
``verdict_data``          out   32      the verdict, fields below
========================= ===== ======= ==================================================

========= ========= =============================================================
Bits      Field     Meaning
========= ========= =============================================================
31        match     1 when at least one enabled rule matched the packet
30:23     rule      lowest matched rule index; 0 when ``match`` is 0
22:15     context   the packet's ``s_axis_tuser`` from its first beat
14:0      sequence  arrival number of the packet, modulo 32,768
========= ========= =============================================================

Configuration (fabric clock)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================= ===== ======= ==================================================
Port                      Dir   Width   Description
========================= ===== ======= ==================================================
``ahb_hsel``              in    1       slave select
``ahb_haddr``             in    19      byte address
``ahb_htrans``            in    2       transfer type
``ahb_hwrite``            in    1       write when high
``ahb_hsize``             in    3       transfer size; only 3'b010 (32 bits) is served
``ahb_hwdata``            in    32      write data, in the data phase
``ahb_hready``            in    1       the previous transfer on the bus has ended
``ahb_hreadyout``         out   1       this slave ends its data phase
``ahb_hresp``             out   1       1 for ERROR
``ahb_hrdata``            out   32      read data
========================= ===== ======= ==================================================

Scan (shift clocks)
~~~~~~~~~~~~~~~~~~~

========================= ===== ======= ==================================================
Port                      Dir   Width   Description
========================= ===== ======= ==================================================
``test_mode``             in    1       selects the shift clocks and holds SRAMs disabled
``scan_en``               in    1       shift when high
``shift_clk0`` .. ``3``   in    1 each  shift clocks, 200 MHz, each 1.25 ns after the last
``scan_in``               in    72      chain inputs
``scan_out``              out   72      chain outputs
========================= ===== ======= ==================================================

In functional operation ``test_mode`` and ``scan_en`` are 0 and the shift clocks
are held low. Chains 0 to 7 belong to the top, and chain ``8 + 16k + j`` is
chain j of partition k. Chain j of the top is clocked by ``shift_clk(j / 2)``
and chain j of a partition by ``shift_clk(j / 4)``. The RTL drives
``scan_out`` low, and the chains are stitched in the layout
(*Eidsvoll-SME specification*, section Scan).

Packet stream
-------------

The stream follows AXI4-Stream, with beats transferred at rising edges of
``core_clk``. Bytes are in stream order from byte 0 of the first beat. Every beat but the last of a
packet has all eight ``tkeep`` bits set. The last beat has a contiguous run of
set bits starting at bit 0 (``tkeep`` is 8'h01, 8'h03, ... 8'hFF). Other
``tkeep`` patterns are outside this specification. A packet is at least one
byte long, with no upper bound.

On the first beat of a packet, ``s_axis_tuser[7:6]`` selects the partition and
``s_axis_tuser[5:0]`` the flow within that partition. The whole byte is the
packet's context, returned in its verdict. ``tuser`` of later beats is ignored.

``s_axis_tready`` is driven from a register. It is low during a core reset and
rises only once every partition has left reset. It can fall between any two
beats, for these reasons:

- The partition of a first beat has a full packet buffer (1 KB) or full record
  queues.
- The partition of a later beat has a full packet buffer, and the overflow
  store cannot take the beat. The store holds 24 words of one started packet
  at a time, and the first beat of a packet does not go into it.
- The header path cannot take another header.
- The first beat of a packet is waiting because its partition is paused.

Each accepted packet is numbered with a 15-bit sequence number, counted from 0
after a core reset, in order of the packets' first beats.

Classification
--------------

Header key
~~~~~~~~~~

Sixteen key offsets (``KEY_OFFSET[i]``, 6 bits each) select bytes from the first
64 bytes of the packet. Key byte i is the packet byte at offset ``KEY_OFFSET[i]``,
or 0 when the packet is shorter than ``KEY_OFFSET[i] + 1`` bytes.

Decision tree
~~~~~~~~~~~~~

The node table holds 2,048 nodes of 39 bits. A walk starts at node 0 and reads
at most eight nodes. The first leaf read gives the packet's rule-table index.
If none of the eight nodes read is a leaf, the index is 0.

========= ========= ============================================================
Bits      Field     Meaning
========= ========= ============================================================
38        leaf      1 for a leaf
7:0       index     leaf: the rule-table index
37:34     byte      internal: key byte tested (0 to 15)
33        compare   internal: 0 for equal, 1 for greater than or equal, unsigned
31:24     mask      internal: mask applied to the key byte
23:16     value     internal: value compared with
10:0      child     internal: node read next when the test fails; ``child + 1``
                    (modulo 2,048) is read when it holds
========= ========= ============================================================

The test of an internal node holds when ``(key[byte] & mask) == value``
(compare 0) or ``(key[byte] & mask) >= value`` (compare 1). Bits 32 and 15:11 of
an internal node, and 37:8 of a leaf, are ignored.

Rule vectors
~~~~~~~~~~~~

The rule table holds 256 vectors of 256 bits. Bit i of vector r enables rule i
for packets whose walk ends at index r.

Matching
--------

Each partition has ``N_GROUPS`` matcher groups (4 in this slice) of 256
positions. Each group has a start, a loop and a final vector (256 bits each),
a mask table of 64 entries of 256 bits indexed by byte class, and a flow-state
table of 64 entries of 256 bits indexed by flow. The partition has one class
table of 256 entries of 6 bits, which maps each byte value to its class.

A packet of flow f in partition k is matched byte by byte. At the first byte
the state S of each group is that group's flow-state entry f. For each byte b,
with ``M`` the group's mask entry for class ``C[b]``:

``S'[p] = M[p] & (S[p-1] | start[p] | (S[p] & loop[p]))``, with ``S[-1] = 0``

and the packet's hit vector collects ``S'[p] & final[p]`` over all bytes and all
groups, so that position p of any group reports rule p. After the last byte the
final S of each group is written to its flow-state entry f. Matches therefore
continue across the packets of one flow.

The verdict's match bit is the OR of ``H & R``, where H is the packet's hit
vector and R its rule vector, and its rule field is the lowest set bit of
``H & R``. Rule 0 has the highest priority.

Verdicts
--------

Every accepted packet gets exactly one verdict. Verdicts of one partition leave
in the order of their packets' arrival. The order between verdicts of
different partitions is free, and a long packet in one partition does not hold
up the verdicts of another. ``verdict_valid`` stays high, with ``verdict_data`` unchanged, until
the verdict is taken. While ``verdict_ready`` is low, verdicts queue inside the
slice and, once those queues are full, the stream is held through
``s_axis_tready``. No verdict is lost or repeated.

Latency
~~~~~~~

Without contention a verdict is valid 9 core cycles after the packet's last
byte pair entered its partition, and at most 12 with any packet length. This
figure is measured by the slice itself (``LAT_MAX``) because the partition
boundary cannot be seen at the ports. From the ports, a packet waits for its
header's tree walk (about 20 cycles after its first 64 bytes or its last byte,
whichever comes first) and for its bytes to drain at two a cycle.

Throughput
~~~~~~~~~~

Each partition matches two bytes a cycle, which is 25 Gb/s. The stream runs at
line rate only when traffic is spread over the four partitions, and the tree
takes one header every 8 cycles. Line rate is one beat accepted in every cycle.
With back-to-back frames of one size, sent to the partitions in turn:

=============== ======================= =====================================
Frame (bytes)   Stream rate (Gb/s)      Limit
=============== ======================= =====================================
64              100                     line rate; headers, one per 8 cycles
65 to 1,600     100                     line rate; each partition's 1 KB
                                        buffer and the shared overflow store
                                        absorb each frame's excess
9,000           at least 28             each partition drains 2 bytes a cycle,
                                        one frame at a time
=============== ======================= =====================================

A frame into one partition arrives four times faster than the partition drains
it, so ``0.75 n`` bytes of an ``n``-byte frame are still in the partition when
its last beat is accepted (1,140 bytes at 1,520). The buffer, the overflow
store and the partition's feeder hold about 1,220 bytes, so above about 1,600
bytes the stream is held, and a frame of ``n`` bytes then runs at about
``25 n / (n - 1,220)`` Gb/s.

Words of one partition reach its buffer, and are matched, in stream order. The
overflow store changes no verdict and no verdict order.

Configuration
-------------

Transfers
~~~~~~~~~

The slave serves single 32-bit transfers (``HSIZE`` 3'b010) at word-aligned
addresses. A transfer starts with an address phase in which ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are high. IDLE and BUSY transfers get a
zero-wait OKAY. Bursts are served as consecutive single transfers. The data
phase has wait states while the access crosses into the core domain and back.
They last at most 12 fabric cycles, and 2k + 1 core cycles more (rounded up to
fabric cycles) for an access to the window of partition k. Accesses to the rule and
node tables have no stated bound, since a write there reads, merges and
writes a whole entry. The first transfer after a fabric reset can wait up to
12 fabric cycles more, while the core half finishes an access that the reset
cut short. The data phase ends with OKAY, or with the two-cycle ERROR response
of AHB-Lite in these cases, without any effect:

- another size, or an address with bits 1:0 not zero
- an address outside the map below, or a write to a read-only register
- a partition table access while that partition is not paused
- a write to a top table or key offset while the slice is not quiet
- the core domain is in reset when the transfer starts or while it waits (such
  a transfer may or may not have taken effect, see Resets)

Address map
~~~~~~~~~~~

=================== ============================== ==========================
Address             Contents                       Access
=================== ============================== ==========================
0x00000             ``ID``                         read only
0x00004             ``PAUSE``                      read, write
0x00008             ``STATUS``                     read only
0x0000C             ``LAT_MAX``                    read; a write clears it
0x00040 + 4i        ``KEY_OFFSET[i]``, i = 0..15   read; write when quiet
0x04000 + 32r + 4w  rule vector r, word w          read; write when quiet
0x08000 + 8n + 4w   node n, word w (0 or 1)        read; write when quiet
0x10000 (k + 1)     partition k window, k = 0..3   when paused
=================== ============================== ==========================

Within partition k's window (offset from its base):

=============================== ====================================== ========
Offset                          Contents                               Bits
=============================== ====================================== ========
0x0000 + 4b, b = 0..255         class of byte value b                  5:0
0x2000 (g + 1) + 32c + 4w       group g mask entry c, word w           32
0x2000 (g + 1) + 0x800 + 32f    group g flow-state entry f, word w     32
+ 4w
0x2000 (g + 1) + 0x1000 + 4w    group g start vector, word w           32
0x2000 (g + 1) + 0x1020 + 4w    group g loop vector, word w            32
0x2000 (g + 1) + 0x1040 + 4w    group g final vector, word w           32
=============================== ====================================== ========

Group g exists for g below ``N_GROUPS``. Word w (0 to 7) of a 256-bit entry
holds its bits ``32w + 31`` to ``32w``. Word 1 of a node holds bits 38:32 in its
bits 6:0. Unused bits read as 0 and are ignored on writes. A write changes only
the word written. A mask write sets both byte lanes' copies of the entry.

Registers
~~~~~~~~~

========== ======== ======= ====================================================
Register   Bits     Reset   Description
========== ======== ======= ====================================================
ID         31:16    0x534D  design code
           15:8     0x01    revision
           3:0      4       ``N_GROUPS``
PAUSE      3:0      0       bit k set: partition k starts no new packet, and the
                            stream holds the first beat of any packet for it
                            (that beat may wait in the ingress's two-entry
                            buffer, and goes no further)
STATUS     3:0      0       bit k: partition k is paused (below)
           4        0       quiet: all four partitions are paused and the
                            header of every packet whose first beat was
                            accepted has been walked. A first beat that
                            ``PAUSE`` holds in the ingress buffer does not
                            count. Its header is taken and walked once its
                            partition resumes, with the key offsets and
                            tables then in force.
LAT_MAX    7:0      0       largest latency, in core cycles, from a packet's
                            last byte pair entering its partition to its
                            verdict becoming valid, over verdicts since the
                            last clear; it saturates at 255
========== ======== ======= ====================================================

Partition k is paused when ``PAUSE[k]`` is set and it holds no packet: every
packet that its feeder started has had its hits taken by the verdict stage.
Packets that were accepted but not started wait in the partition's buffer and
continue when ``PAUSE[k]`` is cleared. The verdicts of packets that are still
in the verdict stage are delivered normally.

Key offsets, the node table, the rule table, the class tables, the start, loop
and final vectors, and the mask and flow-state tables keep their contents
through either reset. Their contents after power-up are undefined, and software
writes them before it clears ``PAUSE``.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=========================================== ===============================================
Requests                                    Outcome
=========================================== ===============================================
Table write and matching in one partition   The write is refused (ERROR) unless the
                                            partition is paused, so no packet sees a
                                            partly written table.
Flow-state write by software, then a packet Pausing a partition forgets its last flow, so
of the flow that ran last                   the next packet reads the written entry, even
                                            if it has the same flow as the packet before.
Flow-state read of a packet and the write   A packet always starts from the state that the
back of an earlier packet of the same flow  last earlier packet of its flow in that
                                            partition left, however short the packets.
Top-table or key-offset write and traffic   Refused unless quiet. Packets that are accepted
                                            but not yet started keep the tree index that
                                            their walk gave, and read their rule vector
                                            from the table as it is when their partition
                                            resumes.
Four partitions and software on the rule    Each partition's packet reads the rule table
table's one read port                       in turn. Software reads wait for a free cycle;
                                            the order between them is free and changes no
                                            result.
Software and the walker on the node table   Software reads wait for a cycle the walker
                                            leaves free; the order is free.
Two transfers in a row                      Served in order; the second waits in its
                                            address phase until the first has ended.
Two partitions on the overflow store        The store serves one started packet at a
                                            time, in stream order. A later beat of another
                                            partition whose buffer is full waits, and the
                                            stream with it, until the store is empty.
Pause and the overflow store                A packet that is not started never enters the
                                            store, so pausing any partitions never holds
                                            the store, and every started packet finishes.
``LAT_MAX`` clear and a verdict             A verdict that becomes valid while a write
                                            to ``LAT_MAX`` is in progress may or may not
                                            count.
=========================================== ===============================================

Resets
------

Both resets are asynchronous active-low inputs. Each takes effect at the first
rising edge of the clock of its domain at which it is low, and each must be
held low for at least its minimum length:

================ =========================================== ======================
Reset            Minimum length                              Derived from
================ =========================================== ======================
``core_rst_n``   16 core cycles and 6 fabric cycles          synchroniser (3),
                                                             reset travel to
                                                             partition 3 (5), one
                                                             cycle there, with
                                                             margin; the fabric
                                                             half's synchroniser
                                                             (3) and one cycle
``fabric_rst_n`` 6 fabric cycles and 10 core cycles          synchroniser (3) and
                                                             one cycle; the core
                                                             half's synchroniser
                                                             (3) and one cycle,
                                                             with margin
================ =========================================== ======================

A core reset alone has these effects:

- It drops every packet in flight, including beats accepted at the edge where
  the reset takes effect, and empties the packet buffers, the overflow store,
  queues and partitions.
- It restarts sequence numbers at 0 and clears ``PAUSE``, ``STATUS`` and
  ``LAT_MAX``.
- It keeps the tables and key offsets. A flow-state entry of a flow with
  packets in flight holds its state from before them, or from after one of
  them with every earlier one applied.
- It ends an AHB transfer in progress with ERROR, which may or may not have
  taken effect, and gives ERROR to transfers while the core domain is in reset
  as the fabric half sees it.
- It holds ``s_axis_tready`` low until the reset has ended and every partition
  has left reset. ``verdict_valid`` is low during the reset.

A fabric reset alone returns the AHB slave and both halves of the handshake to
idle. A transfer in progress ends without a response, and may or may not have
taken effect. During the reset ``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY
and transfers are ignored. Traffic and tables are unaffected.

The slave leaves a fabric reset at the second rising edge of ``fabric_clk``
after ``fabric_rst_n`` rises (the third if the rise falls in the synchroniser's
setup window). A transfer in the next cycle is served normally.

After a core reset, transfers get ERROR, with no effect, until the core domain
is ready. It is ready when it is out of reset, with every partition out of
reset, and the synchroniser of the fabric half has seen this. That is at most
24 core cycles plus 4 fabric cycles after ``core_rst_n`` rises. Later transfers
are served normally, and a transfer that is refused and repeated takes effect
exactly once.

``STATUS`` and the stream show the same readiness. ``s_axis_tready`` first
rises at the core edge at which the core domain becomes ready, before the
first transfer after the reset is served. It rises within 24 core cycles of ``core_rst_n`` rising, and a packet offered to any
partition in the first cycle that ``s_axis_tready`` is high is served
normally.
