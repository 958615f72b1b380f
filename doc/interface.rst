.. ===========================================================================
.. interface.rst : ports, registers and ordering rules of fbwc_top
.. ===========================================================================

=========================================
Terebellum-FBWC Interface Specification
=========================================

1. Overview
===========

fbwc_top combines quad writes from four ports into resident 8x8 pixel tiles
and writes each tile back to memory as one 8-beat AXI4 burst. It runs on
core_clk (1.0 GHz). A register ring on ring_clk (100 MHz, asynchronous to
core_clk) configures it. This document gives what is seen at the ports and
registers, fully enough to verify the block from.

The document describes revision C. Revision A is the base design. Revision
B adds the urgent grant of 2.5 to it, and revision C adds the early
eviction of 3.1 to revision B. A rule that belongs to one revision says so.

2. Top-Level Ports
==================

2.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed in the following table.

============== ===== ====== =====================================================
Port           Dir   Width  Description
============== ===== ====== =====================================================
core_clk       in    1      core clock, 1.0 ns
core_rst_n     in    1      core reset, active low, asynchronous to core_clk
ring_clk       in    1      ring clock, 10 ns, asynchronous to core_clk
ring_rst_n     in    1      ring reset, active low, asynchronous to ring_clk
scan_en        in    1      scan shift enable, 0 in functional operation
scan_in        in    23     scan chain inputs
scan_out       out   23     scan chain outputs
============== ===== ====== =====================================================

Chains 0 to 3 belong to the ingress partition, chains 4 to 19 to the slices
(four per slice, slice s has chains 4+4s to 7+4s), chains 20 and 21 to the top
logic on core_clk and chain 22 to the ring node on ring_clk. In functional
operation scan_in is ignored and scan_out is don't-care, so the scan ports
are timed in shift mode only.

2.2 Quad ports
--------------

Each of the four quad ports n (0 to 3) has the signals in the following table.

================ ===== ====== ===============================================
Port             Dir   Width  Description
================ ===== ====== ===============================================
quadN_valid      in    1      a quad is presented
quadN_ready      out   1      the port can accept a quad
quadN_data       in    176    the quad, see 2.3
quadN_urgent     in    1      display-layer priority hint, see 2.5
================ ===== ====== ===============================================

A quad is transferred on a rising edge of core_clk at which quadN_valid and
quadN_ready are both 1. The sender must hold valid and data stable until the
transfer. quadN_ready is driven directly by a flop and does not depend on
quadN_valid in the same cycle, so a sender may wait for ready before it
raises valid.

2.3 Quad format
---------------

The bit fields of quadN_data are listed in the following table.

========= ========= =====================================================
Bits      Field     Meaning
========= ========= =====================================================
127:0     data      pixels (x,y), (x+1,y), (x,y+1), (x+1,y+1) in bits
                    31:0, 63:32, 95:64 and 127:96, RGBA8, byte i of the
                    pixel in bits 8i+7:8i
143:128   byte_mask bit i enables data byte i (data bits 8i+7:8i)
145:144   qx        quad column in the tile, pixel x = 2 qx
147:146   qy        quad row in the tile, pixel y = 2 qy
167:148   tile      linear tile index; tile[1:0] selects the slice
175:168   stamp     blend-order stamp, 8-bit serial-number arithmetic
========= ========= =====================================================

A quad writes only the bytes whose byte_mask bit is 1. A quad with a zero
byte_mask is accepted and makes its tile resident, but writes no byte.

The pixel key of a quad is the pair (tile, position), where position is
(qx, qy). Two quads overlap in any pixel only when their pixel keys are
equal, and then they cover the same four pixels.

2.4 Ordering rule for the sender
--------------------------------

Quads to one pixel key must be accepted in stamp order. The sender must not
present a quad until every stamp-older quad with the same pixel key has been
transferred, on whichever port. Two quads with the same pixel key are
therefore never transferred on the same edge. Quads with different pixel
keys may be presented in any order on any ports.

The block writes the quads of one pixel key into memory in the order in
which they were transferred. Where the sender breaks the rule and two quads
with one pixel key are transferred on the same edge, the quad on the lower
numbered port is written first.

The stamp is carried for the sender's bookkeeping. The block does not
reorder by it.

2.5 Urgent pins
---------------

From revision B each port has an urgent flag, which sends the quads queued
at that port to the slices ahead of those of ports without the flag. In
revision A quadN_urgent is not read and never changes the behavior of the
block.

The flag of port N is a flop that is loaded from quadN_urgent at every
rising edge of core_clk and cleared by the core reset. The pin has no
handshake and may change at any edge. It is not a field of a quad. The flag
loaded at edge k makes port N urgent in the allocation cycle that ends at
edge k+1, and it then applies to every head that port N holds in its slice
queues, whatever the pin was when those quads were transferred. A quad
transferred at edge k first takes part in the allocation cycle that ends at
edge k+3, so quadN_urgent must be 1 at edge k+2 for the quad to be urgent
from its first allocation.

The flag changes nothing that the sender sees directly. quadN_ready and the
transfer rule of 2.2 are unchanged, and the quads of one port leave each of
its slice queues in transfer order. An urgent port's queues drain sooner, so
its ready can return sooner.

The allocator matches ports to slices once per cycle. Port N requests slice
s when the head of its queue for s is eligible (it waits for no older quad
with the same pixel key on another port) and slice s has a credit. Each
slice has a grant pointer to one port and each port an accept pointer to one
slice, and the core reset sets both to 0. The first requester at or after a
pointer p is searched in the order p, p+1, p+2, p+3 modulo 4. The
round-robin choice of slice s is the first requesting port at or after its
grant pointer, and it is the first choice of s unless a lower-numbered
slice has the same round-robin choice. The rules of one allocation cycle
are listed in the following table, with the revision that each belongs
to.

======== ======== ===========================================================
Rule     Revision Definition
======== ======== ===========================================================
Choice   B        When a port with its urgent flag set requests slice s, the
                  choice of s is the first such urgent port at or after the
                  grant pointer of s.
Choice   A        Otherwise the choice of s is its round-robin choice.
Grant    B        When a port with its urgent flag set requests slice s, s
                  grants its choice, in hold or not.
Grant    A        Otherwise, when s is in hold, s grants its choice. When s
                  has a first choice, s grants it. Otherwise s grants the
                  first requesting port at or after its grant pointer that
                  is no other slice's round-robin choice, or its choice if
                  every requesting port is one.
Accept   A        A port that has grants accepts the first granting slice at
                  or after its accept pointer.
Pointers A        When the choice of s accepts s, the grant pointer of s
                  moves to the port after the choice. Otherwise it stays,
                  also when another port accepts s. The accept pointer
                  moves to the slice after the accepted slice on every
                  accept.
Hold     A        Slice s counts the cycles in which it is not in hold, some
                  port requests it and its choice does not accept it. The
                  second such cycle puts s in hold. An accepted choice clears
                  the count and the hold.
======== ======== ===========================================================

With every urgent flag 0 the allocation is exactly that of revision A. A
grant to an urgent port is always the choice, so in revision B an accepted
urgent grant moves the grant pointer past that port and clears the hold
count of the slice.

Because a slice that an urgent port requests grants only urgent ports, a
head of a port without the flag can wait at that slice without bound for as
long as urgent ports keep requesting it. Among urgent ports the grant
pointer bounds the wait. While slice s has a credit in every cycle, the
urgent flags do not change and every urgent head at s keeps requesting until
it is accepted, an urgent head at s is accepted within 25 cycles. At most
three other urgent ports are served first, each chosen port accepts s
within 4 cycles, and an urgent port that starts requesting between the
pointer and the choice replaces the choice at most three times. In the
cycles in which no urgent port requests slice s, the rules of revision A
apply unchanged, and so does its bound: while s has a credit in every cycle
and no urgent port requests it, a waiting eligible head at s is accepted
within 32 cycles.

The urgent bound needs flags that hold. When urgent flags change from cycle
to cycle, no bound is given: a port that is urgent only in alternate cycles
can miss its slice indefinitely while its accept pointer serves its other
slices. A head that waits for an older quad with the same pixel key on
another port is outside the urgent bound, since it does not request, and it
is served once that older quad is, which may be a normal head at a slice
that urgent ports keep busy. The core reset clears the urgent flags, the
untaken counts and the holds, and sets every grant and accept pointer to 0.

Urgency does not change the ordering rule of 2.4. A head that waits for an
older quad with the same pixel key on another port does not request the
allocator, urgent or not, so no quad overtakes an older quad to the same
pixel key. Urgency changes only the order in which quads of different pixel
keys reach the slices, which was free already. At the end of any run the
memory holds the same bytes as in revision A for the same transferred quads,
though bursts may be issued at other times and in another order.

2.6 Flush pins
--------------

The flush pins are listed in the following table.

============== ===== ====== ===================================================
Port           Dir   Width  Description
============== ===== ====== ===================================================
flush_req      in    1      flush request, four-phase handshake
flush_done     out   1      flush complete
============== ===== ====== ===================================================

The flush is a four-phase handshake:

1. The requester raises flush_req and holds it high until flush_done is 1.
2. No quad is transferred at or after the second rising edge after the
   first edge that samples flush_req high. Quads transferred before it
   belong to the flush.
3. The block writes every quad that it has accepted into its tiles, then
   evicts every resident tile, and waits for the B response of every burst.
   It then raises flush_done.
4. The requester lowers flush_req. flush_done falls on the edge after the
   first edge that samples flush_req low, and only then do the ports accept
   quads again. A new flush may be requested as soon as flush_done is 0.

When flush_done rises, every byte of every accepted quad has been written to
memory and acknowledged, and no tile is resident. A flush with no resident
tile completes without any burst. While a flush is in progress flush_req
must not fall.

A flush may also be started by software (CTRL.FLUSH, section 4). It behaves
the same, except that it does not drive flush_done. A pin flush requested
during a software flush completes with it and raises flush_done.

2.7 AXI4 write master
---------------------

The AXI4 write channels are listed in the following table. The read channels
are not present. ARESETn of the interface is core_rst_n (see 5.3).

============== ===== ====== ===================================================
Port           Dir   Width  Description
============== ===== ====== ===================================================
axi_awvalid    out   1      write address valid
axi_awready    in    1      write address ready
axi_awid       out   2      slice number of the tile
axi_awaddr     out   40     FB_BASE + 256 x tile
axi_awlen      out   8      always 7 (8 beats)
axi_awsize     out   3      always 5 (32 bytes)
axi_awburst    out   2      always 1 (INCR)
axi_awcache    out   4      AXI_ATTR.CACHE
axi_awprot     out   3      AXI_ATTR.PROT
axi_wvalid     out   1      write data valid
axi_wready     in    1      write data ready
axi_wdata      out   256    one pixel row of the tile
axi_wstrb      out   32     bytes written since the tile became resident
axi_wlast      out   1      last beat of a burst
axi_bvalid     in    1      write response valid
axi_bready     out   1      write response ready
axi_bid        in    2      response ID
axi_bresp      in    2      response; SLVERR or DECERR sets STATUS.AXI_ERROR
============== ===== ====== ===================================================

Each eviction writes one tile as one burst. Beat r (0 to 7) carries pixel row
r of the tile, pixel x (0 to 7) of the row in bytes 4x+3 to 4x of the beat.
axi_wstrb marks the bytes written by any quad since the tile became resident.
A beat may have a zero strobe.

The data of a strobed byte is the byte of the last quad transferred for that
pixel key whose byte_mask enables it, before the eviction. A burst takes
FB_BASE when its first beat is queued for the W channel, and AXI_ATTR when
its AW is issued. Bursts of one tile are issued in the order of their
evictions. All bursts of one tile carry the same AXI ID, so the
subordinate keeps their order. The order of bursts of different tiles is
free. W bursts follow the order of their AW transfers.

axi_bready falls within 6 core_clk edges after core_rst_n falls, rises 12
or 13 edges after core_rst_n rises, and is 1 at all other times. A response
with an error code sets STATUS.AXI_ERROR, and the burst is not repeated. The block sends at most
16 bursts without a response, counting a burst from its AW transfer or its
first W beat, whichever comes first. W beats of a burst may be presented
before its AW transfer.

2.8 Register ring
-----------------

The ring ports are listed in the following table. All are on ring_clk.

================ ===== ====== ==============================================
Port             Dir   Width  Description
================ ===== ====== ==============================================
ring_in_valid    in    1      a ring word is presented
ring_in_data     in    32     ring word
ring_out_valid   out   1      a ring word is sent to the next node
ring_out_data    out   32     ring word
================ ===== ====== ==============================================

The ring has no back-pressure. A frame is two words on consecutive ring_clk
cycles with valid high: a header and a data word. The header fields are
listed in the following table.

========= ======== ========================================================
Bits      Field    Meaning
========= ======== ========================================================
31        WRITE    1 for a write, 0 for a read
30        ACK      0 on the way to the node, 1 once a node has executed it
29:24     HOP      number of nodes to pass before the addressed one
23:8      reserved written as 0, forwarded unchanged
7:0       ADDR     register byte address; bits 1:0 are ignored
========= ======== ========================================================

The node handles each frame as follows:

- ACK = 1: the frame is forwarded unchanged.
- ACK = 0, HOP > 0: the frame is forwarded with HOP reduced by one.
- ACK = 0, HOP = 0: the node executes the access, then forwards the frame
  with ACK = 1. For a read the data word is replaced by the register value;
  for a write it is forwarded unchanged. An address with no register reads
  as 0 and ignores writes.

A forwarded frame leaves the node two ring_clk cycles after it arrived, as
two words on consecutive cycles. An executed frame takes at most 16
ring_clk cycles from its header's arrival to its header's departure.
The ring master must not send a frame until the previous one has returned,
so at most one frame is on the ring. A frame whose words arrive on
non-consecutive cycles is discarded.

3. Throughput and Latency
=========================

With every target tile resident, and quads spread evenly over the four
slices (in every cycle the four ports present quads for four different
slices), the block accepts four quads per cycle without a stall. On uniform
traffic (every port presents a quad in every cycle, for a slice drawn
uniformly at random, and a tile's 32 quads, each position twice, arrive on
any ports) in which every tile takes 32 quads before it is evicted and the
AXI subordinate is always ready, it accepts at least 3.5 quads per cycle.
A quad accepted without contention reaches its tile storage within 12
cycles.

These figures hold while every urgent flag is 0. In revision B a slice that
an urgent port requests grants only urgent ports, and a port accepts one
slice per cycle, so while urgent ports request, those slices together take
at most one quad per urgent port in each cycle.

In revision C each slice keeps at least three entries free whenever its
eviction buffer allows (3.1), so the tiles of one slice stay resident
without eviction only while at most 21 of them are in use. The resident
figure above holds for such a working set.

3.1 Resident tiles and eviction
-------------------------------

Each slice holds up to 24 resident tiles, all with tile[1:0] equal to the
slice number. A tile becomes resident when the first quad of it reaches its
slice, and an eviction ends its residency and writes it to memory as one
burst (2.7). The next quad of an evicted tile makes it resident again, and
its next burst strobes only the bytes written since then. The slice orders
its resident tiles by the last quad written to each, and the least recently
written tile is the one whose last write is the oldest. A zero-mask quad
counts as a write to its tile in this order. The evictions are
listed in the following table.

========= ======== ==========================================================
Eviction  Revision Condition and tile
========= ======== ==========================================================
Demand    A        A quad of a tile that is not resident finds all 24 entries
                   valid. The least recently written tile is evicted and the
                   quad takes its entry. The quad waits until the eviction
                   buffer is free and then until its own column pair has been
                   read from the entry.
Early     C        At most two entries are free, the eviction buffer is
                   idle, no flush is in progress and the least recently
                   written entry holds a tile. That tile is evicted and its
                   entry becomes free, so a new tile then installs without
                   waiting.
Flush     A        A flush is in progress (2.6). Every resident tile is
                   evicted.
========= ======== ==========================================================

A slice evicts one tile at a time through its eviction buffer. In revision
C a freed entry is placed at the recent end of the write order, and a new
tile takes the lowest numbered free entry. This choice is not visible at
the ports, except that a flush may evict the tiles of a slice in another
order than revision B does, which 2.7 leaves free.

In revision C an early eviction is decided one cycle before it starts, in
a cycle in which the conditions of the table hold and no tile is installed
or starts an eviction. In that cycle the slice's decide stage must hold no
quad or a quad that writes a resident tile other than the least recently
written one, and its match stage must be empty or hold such a quad behind
a quad in the decide stage. After a cycle in which the conditions of the
table hold and those of the stages do not, the slice takes no quad into
its match stage, so the stages drain and no stream of quads delays the
decision by more than three cycles. The eviction then starts in the next
cycle unless a flush has begun. A quad that writes the least recently
written tile makes another tile the least recently written, which is then
evicted. Free entries that are older than every resident tile, as after a
core reset or a flush, are moved to the recent end of the order one per
cycle, so that the first early eviction of a fill also starts at two free
entries, a few cycles later. Revision C otherwise evicts as revision B
does.

A quad of an early evicted tile that has already been transferred to the
slice, or arrives later, makes the tile resident again, and the tile is
evicted again later like any other tile. A slice therefore keeps at most
21 tiles resident without bursts, and a working set of 22 or more tiles
per slice is written back repeatedly. The order in which the writes of one
pixel reach memory is the same as in revision B, and so is the memory image
after a flush that follows the last quad. Before that flush, revision C has
written back more tiles than revision B. A tile can give more bursts in
revision C, and bursts come earlier. A slice is not idle while at most two
of its entries are free, so after the last quad a slice evicts until three
of its entries are free before the block reports idle.

4. Registers
============

The registers are reached by the ring and are held in core_clk flops. Only
core_rst_n resets them. A ring read returns the value in the core domain at
the time of the access. Word addresses are given in the following table.

======= =============== ====== =========== ======================================
Address Name            Access Reset       Description
======= =============== ====== =========== ======================================
0x00    CTRL            rw     0           bit 0 ENABLE, bit 1 FLUSH
0x04    FB_BASE_LO      rw     0           FB_BASE[31:8] in bits 31:8;
                                           bits 7:0 read 0
0x08    FB_BASE_HI      rw     0           FB_BASE[39:32] in bits 7:0
0x0C    AXI_ATTR        rw     0x003       bits 3:0 CACHE, bits 6:4 PROT
0x10    STATUS          see    0x4         bit 0 AXI_ERROR (write 1 to clear),
                        text               bit 1 FLUSH_BUSY (ro), bit 2 IDLE (ro)
0x14    QUAD_COUNT      rw     0           quads accepted; a write clears it
0x18    BURST_COUNT     rw     0           B responses received; a write clears
0x1C    ID              ro     0x46425743  identification
======= =============== ====== =========== ======================================

- CTRL.ENABLE: while 0, every quadN_ready is 0. It is 0 after core reset, so
  software must set it before any quad is accepted.
- CTRL.FLUSH: writing 1 starts a software flush, unless a flush is already
  in progress. The bit reads 1 until the flush completes. Writing 0 has no
  effect. A write of 1 during a pin flush is ignored, and the bit stays 0.
- STATUS.AXI_ERROR: an error response in the cycle of the clearing write
  leaves the bit set.
- STATUS.FLUSH_BUSY is 1 from the start of a flush until two core_clk cycles
  after flush_done falls (a pin flush) or until CTRL.FLUSH reads 0 (a
  software flush).
- STATUS.IDLE is 1 when no quad is held anywhere in the block, no tile is
  being evicted and no burst awaits a response. Resident tiles may remain.
- The counters wrap at 2^32. A quad is counted on the third core_clk edge
  after its transfer, and a response on the edge after its handshake. An
  event that reaches a counter on the edge of a clearing write is not
  counted.

Unused bits read 0 and ignore writes.

5. Resets
=========

5.1 Core reset
--------------

core_rst_n may be asserted at any time, with or without ring_rst_n. Its
assertion and release are both synchronized to core_clk. After it is
asserted, every quadN_ready and axi_bready falls on a core_clk edge, at most
6 edges later, and before any logic behind them is reset. A quad transferred
in those cycles is discarded by the reset. quadN_ready stays 0 while
core_rst_n is low and for at least 8 cycles after it rises, and axi_bready
rises 12 or 13 edges after core_rst_n rises (2.7).

axi_awvalid and axi_wvalid are 0 whenever core_rst_n is low, because the
AXI subordinate is reset by the same pin (see 5.3) and the AXI protocol
requires both valids to be low during reset. With ring_out_valid (see 5.2)
they are the only outputs that follow a reset pin without a clock edge.

The core reset discards every quad held in the block and every resident
tile; none of them is written to memory. It returns all registers of
section 4 to their reset values, so ENABLE is 0 and the ports stay not
ready until software sets it again. flush_done is 0, and a flush in
progress is abandoned; the requester must lower flush_req.

The node sees the core reset only through synchronizers. A frame whose
execution ends within 4 ring_clk cycles after core_rst_n falls may still
leave the node, with ACK and the register value from before the reset. A
frame executed later is discarded and never leaves the node. Frames that
arrive while the core is in reset and are addressed to this node are
discarded too, and a frame for this node that arrives within 3 ring_clk
cycles after core_rst_n rises may also be discarded. Frames for other nodes
are forwarded as usual.

5.2 Ring reset
--------------

ring_rst_n clears the ring node alone. Every node of the ring shares
ring_rst_n. A frame held in the node is discarded, and ring_out_valid is 0
whenever ring_rst_n is low and for 4 ring_clk cycles after it rises. A frame
whose data word is cut by the reset leaves as a lone header, which the next
node discards. Words arriving during the reset are ignored. The registers of
section 4, the tiles and the quad and AXI traffic are unchanged. A frame
being executed in the core when the ring reset arrives has either taken
effect in the registers or has not; it is not repeated.

5.3 Reset lengths and the AXI subordinate
-----------------------------------------

Each reset must be held low for at least 40 ns, which is 4 ring_clk cycles
and 40 core_clk cycles, with both clocks running. The first frame after a
ring reset may be sent 4 ring_clk cycles after ring_rst_n rises, and the
first quad may be presented in the first cycle after core_rst_n rises; it is
transferred once ENABLE is set.

core_rst_n is also the ARESETn of the AXI subordinate. The subordinate is
held in reset while core_rst_n is low, so a burst that was cut by the reset
is abandoned on both sides and no response to a burst from before the reset
arrives after it.

5.4 No transfer during reset
----------------------------

No port completes a transfer while the logic behind it is in reset:
quadN_ready and axi_bready are 0 from before that logic enters reset until
after it leaves, and the ring node ignores its input while the ring reset is
in effect.

6. Internal Partition Ports
===========================

Every partition port is driven by a flop and captured by a flop on the other
side. Each partition has core_clk, rst_n (a registered copy of the
synchronized core reset), scan_en, scan_in[3:0] and scan_out[3:0].
qbus_valid must be 0 until the third core_clk edge after rst_n rises.

6.1 fbwc_ingress
----------------

The ingress ports beyond clock, reset and scan are listed in the following
table. The quad, urgent and flush pins connect directly to the block's pins.

================== ====== ====== =============================================
Port               Dir    Width  Description
================== ====== ====== =============================================
quadN_valid/ready  in/out 1      as at the block, N = 0 to 3
quadN_data         in     176    as at the block
quadN_urgent       in     1      as at the block, unread in revision A
flush_req          in     1      as at the block
flush_done         out    1      as at the block
accept_enable      in     1      from the top: ENABLE and no software flush
flush_pending      out    1      flush_req as sampled by the ingress
flush_complete     in     1      from the top: the pin flush is complete
ingress_idle       out    1      no quad in an input stage, queue or crossbar,
                                 and all credits returned
quad_count         out    3      quads transferred in the previous cycle
qbusS_valid        out    1      a quad for slice S, S = 0 to 3
qbusS_data         out    166    quad for slice S, see 6.3
qbusS_credit       in     1      one entry of slice S's input FIFO was freed
================== ====== ====== =============================================

6.2 fbwc_slice
--------------

The slice ports beyond clock, reset and scan are listed in the following
table.

================== ===== ====== =============================================
Port               Dir   Width  Description
================== ===== ====== =============================================
qbus_valid         in    1      a quad for this slice
qbus_data          in    166    the quad, see 6.3
qbus_credit        out   1      one input FIFO entry was freed (pulse)
ebus_request       out   1      a tile is ready in the eviction buffer (pulse)
ebus_credit        in    1      one beat may be sent (pulse)
ebus_valid         out   1      an eviction beat
ebus_data          out   256    pixel row of the evicted tile
ebus_strb          out   32     byte strobes of that row
ebus_tile          out   18     tile[19:2] of the evicted tile
ebus_last          out   1      last beat of the tile
evict_all          in    1      evict every resident tile (flush); quads
                                that arrive while it is 1 are written, and
                                their tiles evicted, before slice_idle
slice_idle         out   1      input FIFO, pipeline and eviction buffer empty,
                                no tile resident while evict_all is 1, and no
                                early eviction due (revision C)
================== ===== ====== =============================================

The slice's input FIFO has 12 entries and the ingress holds 12 credits for
it. The slice sends one beat for each credit, in row order, and sends
ebus_request once for each tile. The top gives the credits of one tile to
one slice, all eight in a row as far as its W FIFO allows, then moves to
the next requesting slice, so beats of two tiles never interleave.

6.3 Quad bus format
-------------------

The quad bus carries the fields of a quad that the slice needs, as listed in
the following table.

========= ========= ===================================================
Bits      Field     Meaning
========= ========= ===================================================
127:0     data      as in 2.3
143:128   byte_mask as in 2.3
145:144   qx        as in 2.3
147:146   qy        as in 2.3
165:148   tag       tile[19:2]
========= ========= ===================================================
