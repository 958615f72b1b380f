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

quadN_urgent reaches the ingress partition and is not read in this revision.
Its value never changes the behavior of the block.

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
2. Every quadN_ready is 0 from the second rising edge after the first edge
   that samples flush_req high. Quads transferred up to then belong to the
   flush.
3. The block writes every quad that it has accepted into its tiles, then
   evicts every resident tile, and waits for the B response of every burst.
   It then raises flush_done.
4. The requester lowers flush_req. flush_done falls once the block has
   returned to normal operation, and only then do the ports accept quads
   again. A new flush may be requested as soon as flush_done is 0.

When flush_done rises, every byte of every accepted quad has been written to
memory and acknowledged, and no tile is resident. A flush with no resident
tile completes without any burst. While a flush is in progress flush_req
must not fall.

A flush may also be started by software (CTRL.FLUSH, section 4). It behaves
the same, except that it does not drive flush_done.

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
pixel key before the eviction. Bursts of one tile are issued in the order of
their evictions. All bursts of one tile carry the same AXI ID, so the
subordinate keeps their order. The order of bursts of different tiles is
free. W bursts follow the order of their AW transfers.

axi_bready is 1 at all times outside reset. A response with an error code
sets STATUS.AXI_ERROR, and the burst is not repeated. The block sends at most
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

A forwarded frame leaves the node no sooner than two ring_clk cycles after
it arrived, as two words on consecutive cycles. An executed frame takes at
most 16 ring_clk cycles from its header's arrival to its header's departure.
The ring master must not send a frame until the previous one has returned,
so at most one frame is on the ring. A frame whose words arrive on
non-consecutive cycles is discarded.

3. Throughput and Latency
=========================

With every target tile resident, and quads spread evenly over the four
slices, the block accepts four quads per cycle without a stall. On uniform
traffic in which every tile takes 32 quads before it is evicted and the AXI
subordinate is always ready, it accepts at least 3.5 quads per cycle. A quad
accepted without contention reaches its tile storage within 12 cycles.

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
0x10    STATUS          see    0           bit 0 AXI_ERROR (write 1 to clear),
                        text               bit 1 FLUSH_BUSY (ro), bit 2 IDLE (ro)
0x14    QUAD_COUNT      rw     0           quads accepted; a write clears it
0x18    BURST_COUNT     rw     0           B responses received; a write clears
0x1C    ID              ro     0x46425743  identification
======= =============== ====== =========== ======================================

- CTRL.ENABLE: while 0, every quadN_ready is 0. It is 0 after core reset, so
  software must set it before any quad is accepted.
- CTRL.FLUSH: writing 1 starts a software flush, unless a flush is already
  in progress. The bit reads 1 until the flush completes. Writing 0 has no
  effect.
- STATUS.FLUSH_BUSY is 1 while a flush from either source is in progress.
- STATUS.IDLE is 1 when no quad is held anywhere in the block, no tile is
  being evicted and no burst awaits a response. Resident tiles may remain.
- The counters wrap at 2^32.

Unused bits read 0 and ignore writes.

5. Resets
=========

5.1 Core reset
--------------

core_rst_n may be asserted at any time, with or without ring_rst_n. Its
assertion and release are both synchronized to core_clk. After it is
asserted, every quadN_ready and axi_bready falls on a core_clk edge, at most
6 edges later, and before any logic behind them is reset. A quad transferred
in those cycles is discarded by the reset. quadN_ready and axi_bready stay 0
while core_rst_n is low and for at least 8 cycles after it rises.

axi_awvalid and axi_wvalid are 0 whenever core_rst_n is low, because the
AXI subordinate is reset by the same pin (see 5.3) and the AXI protocol
requires both valids to be low during reset. With ring_out_valid (see 5.2)
they are the only outputs that follow a reset pin without a clock edge.

The core reset discards every quad held in the block and every resident
tile; none of them is written to memory. It returns all registers of
section 4 to their reset values, so ENABLE is 0 and the ports stay not
ready until software sets it again. flush_done is 0, and a flush in
progress is abandoned; the requester must lower flush_req.

A ring frame that is being executed when the core reset arrives is
discarded: it never leaves the node. Frames that arrive while the core is in
reset and are addressed to this node are discarded too. Frames for other
nodes are forwarded as usual.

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

6.1 fbwc_ingress
----------------

The ingress ports beyond clock, reset and scan are listed in the following
table. The quad, urgent and flush pins connect directly to the block's pins.

================== ====== ====== =============================================
Port               Dir    Width  Description
================== ====== ====== =============================================
quadN_valid/ready  in/out 1      as at the block, N = 0 to 3
quadN_data         in     176    as at the block
quadN_urgent       in     1      as at the block, unread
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
evict_all          in    1      evict every resident tile (flush)
slice_idle         out   1      input FIFO, pipeline and eviction buffer empty,
                                and no tile resident while evict_all is 1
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
