.. ===========================================================================
.. plan.rst : implementation plan of Terebellum-FBWC
.. ===========================================================================

==============================
Terebellum-FBWC Design Plan
==============================

1. Design
=========

Terebellum-FBWC is the framebuffer write combiner of one GPU memory
partition. Four quad-write ports enter an ingress partition, which buffers
each port in three 64x64 dual-port macros and queues every entry by its
destination slice. A one-iteration request/grant/accept allocator
("Research on Scheduling Algorithms Based on Priority Input Queuing",
section 2) matches ports to four slice partitions. Each slice holds
RESIDENT_TILES resident 8x8 tiles and evicts a tile as one 8-beat burst on a
256-bit AXI4 write master. A daisy-chained register ring on its own clock
configures the block. The ports, registers and ordering rules are given in
the interface specification.

The block is built in ASAP7 and signed off at 1.0 GHz at SS, 0.63 V, 100 C.
It is implemented as three hardened levels, listed in the following table.

============ ============ ==================== =================== =========
Level        Module       Instances            Macros              Layers
============ ============ ==================== =================== =========
fbwc_ingress fbwc_ingress u_ingress            12 fakeregfile_64x64 M1-M6
fbwc_slice   fbwc_slice   u_slice0 to u_slice3 9 fakeregfile_128x64 M1-M5
fbwc_top     fbwc_top     top                  the five partitions M1-M7
============ ============ ==================== =================== =========

2. Targets
==========

The specification's targets are listed in the following table. The locked
limits in signoff/ carry the timing, port, routing and power parts; the
project's own scripts check the rest.

======================= ==================================================
Item                    Target
======================= ==================================================
core_clk                1.0 ns func, 10 ns shift
ring_clk                10 ns, asynchronous to core_clk
Uncertainty             setup 30 ps, hold 8 ps
Insertion delay         590 ps pin to sink, 350 ps inside a partition
Skew                    100 ps over the whole block
Quad and flush ports    520 ps in and out
AXI ports               380 ps in and out
Ring ports              4.5 ns in and out
Outline                 1.5:1 rectangle; quad, urgent and flush pins west,
                        AXI east, ring north
Utilization             ingress 46%, slices 52%
Channels                at most 12 um between partitions
Routing layers          slices M5, ingress M6, top M7
SLVT share              at most 25% of cells at each level
Static IR drop          3% per rail: 1.0% per partition, 2.0% at the top
Throughput              4.0 quads per cycle resident, 3.5 uniform
Latency                 12 cycles from transfer to tile storage
======================= ==================================================

3. Pipeline
===========

A quad that meets no contention passes the stages in the following table.
It reaches its tile storage 9 cycles after its transfer, 3 cycles inside the
limit of 12.

===== ===================== =================================================
Cycle Unit                  Work
===== ===================== =================================================
1     ingress input stage   capture the quad; ready comes from a flop
2     ingress queue         write the port buffer, append to the slice
                            queue, arrival compare
3     allocator             request, grant and accept
4     ingress queue         read the accepted head
5     ingress crossbar      select one port per slice onto the quad bus
6     slice input           write the 12-entry input FIFO
7     slice tag stage       match the resident tags; hit, allocate or evict
8     slice write stage     register data, mask and address
9     slice storage         write two data macros and the mask macro
===== ===================== =================================================

3.1 Credit loop
---------------

The ingress holds 12 credits for each slice input FIFO. A credit is taken on
accept (cycle 3) and returned when the slice moves the quad out of its FIFO.
The loop from a grant to the reuse of its credit is 7 cycles, so 12 credits
cover it with room for two further register stages in each direction.

4. Ordering
===========

No quad may overtake an older quad to the same pixel key. Older means
transferred on an earlier edge, or on the same edge at a lower-numbered
port. The sender's rule in the interface specification makes the transfer
order of one pixel key agree with stamp order.

Each queue entry keeps a 12-bit signature of its pixel key in flops. On
append, the new quad is compared with the entries of the same slice queue at
the other three ports and with the quads that lower-numbered ports append on
the same edge. For each port with a match, the entry sets a wait bit and
saves the slot of that queue's newest entry. The bit clears when that slot is
popped. A head is eligible only when all its wait bits are clear.

The wait holds for as long as it takes, because it names a slot and not an
age. A false signature match only delays a quad. The oldest entry of each
slice queue set never waits on a younger one, so some head is always
eligible and the queues cannot deadlock.

5. Slice
========

The tag array has RESIDENT_TILES entries of an 18-bit tag and a valid bit,
in flops, matched in one cycle. A least-recently-written matrix, updated on
every write, gives the victim before a miss arrives.

Tile storage uses eight data macros and one mask macro. Data macro r holds
pixel row r, and word 4e+c of each macro holds column pair c of entry e. The
mask macro's word 4e+c holds the 64 byte-written bits of column pair c over
all eight rows. Four flags for each entry mark mask words not yet written
since allocation. The first write of such a word writes all 64 bits, and an
eviction reads zero for a word that was never written.

A new tile takes a free entry. When none is free, the least recently written
entry is evicted and retagged to the new tile in the same cycle. The
eviction reads the new quad's column pair first and the other three after
it, one word per cycle, into a one-tile eviction buffer. A write to the
retagged entry waits only until its word has been read, so a new tile waits
at most 2 cycles when the buffer is free.

The buffer drains to the top as eight beats, one pixel row each, on credits
from the top. A flush evicts every valid entry.

6. Top Logic
============

The top merges the four eviction buses into one 8-entry W FIFO in front of
the AXI4 write master. It gives the eight credits of one tile to one slice in
a row and then moves round-robin to the next slice that has requested, so
the next tile's first beat follows the previous tile's last beat. The credit
loop is 5 cycles, so 8 entries keep the W channel at one beat per cycle.
Every burst has awlen 7, awsize 5, awburst INCR and awaddr FB_BASE + 256 x
tile, with the slice number as AWID. At most 16 bursts await a response.

The register ring node runs on ring_clk at the north end of the top column.
The registers themselves are core_clk flops that only the core reset clears.
The node reaches them through a toggle handshake in each direction.

7. Clocks, Resets and Modes
===========================

The clocks and resets are listed in the following table.

=========== ====== =========== ============ ===================================
Port        Domain Func period Shift period Notes
=========== ====== =========== ============ ===================================
core_clk    core   1.0 ns      10 ns        uncertainty 30 ps setup, 8 ps hold
ring_clk    ring   10 ns       10 ns        asynchronous to core_clk
core_rst_n  core                            synchronized assertion and release
ring_rst_n  ring                            synchronized assertion and release
=========== ====== =========== ============ ===================================

There are two sign-off modes. In func, scan_en is 0. In shift, scan_en is 1
and both clocks run at 100 MHz. Capture uses the functional clocks and is
timed by func.

ASAP7 scan flops have no asynchronous reset, so every flop has a synchronous
reset. The core reset is synchronized for assertion and release. Each
partition captures its registered copy in a first flop, which clears the
ready outputs, and resets its other logic from a second flop one cycle later.
The ready outputs therefore fall on a clock edge before the logic behind them
is reset, and rise only after it has left reset.

Every flop is scanned. The chains stay inside one partition and one clock,
each with its own top-level pin, so no lockup latch is needed. Clock gates
use ICGx1 behind fbwc_clock_gate, with the test enable on scan_en.
