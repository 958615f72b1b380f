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
RESIDENT_TILES (24, section 8) resident 8x8 tiles and evicts a tile as one
8-beat burst on a 256-bit AXI4 write master. A daisy-chained register ring
on its own clock configures the block. The ports, registers and ordering
rules are given in the interface specification.

The block is built in ASAP7 and signed off at 1.0 GHz at SS, 0.63 V, 100 C.
It is implemented as three hardened levels, listed in the following table.

============ ============ ==================== ===================== =========
Level        Module       Instances            Macros                Layers
============ ============ ==================== ===================== =========
fbwc_ingress fbwc_ingress u_ingress            12 fakeregfile_64x64  M1-M6
fbwc_slice   fbwc_slice   u_slice0 to u_slice3 9 fakeregfile_128x64  M1-M5
fbwc_top     fbwc_top     top                  the five partitions   M1-M7
============ ============ ==================== ===================== =========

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

A quad that meets no contention passes the stages in the following table,
one register stage a cycle. Cycle 1 ends with the edge on which the quad is
transferred, and the write lands in the tile storage at the end of cycle 11.
The quad therefore takes 10 cycles from its transfer to its tile storage, 2
cycles inside the limit of 12.

===== ===================== =================================================
Cycle Unit                  Work
===== ===================== =================================================
1     ingress input stage   transfer and capture the quad; ready comes from
                            a flop
2     ingress queue         write the port buffer, append to the slice
                            queue, arrival compare
3     ingress queue         write the compare result into the entry as its
                            wait bits and slots
4     allocator             request, grant and accept, take a credit
5     ingress queue         read the accepted head from the port buffer
6     ingress crossbar      select one port per slice and register it onto
                            the quad bus
7     slice input           capture the quad in the 12-entry input FIFO
8     slice match stage     register the head's tag
9     slice compare stage   compare it with the resident tags
10    slice decide stage    hit, allocate or evict, pop the FIFO and free
                            its credit
11    slice storage         write two data macros and the mask macro
===== ===================== =================================================

3.1 Credit loop
---------------

The ingress holds 12 credits for each slice input FIFO. A credit is taken on
accept (cycle 4) and freed when the decide stage pops the quad from the FIFO
(cycle 10). The credit pulse is registered out of the slice and again in the
ingress, so the loop from an accept to the next use of its credit is 9
cycles. That is 2 cycles longer than first planned. The 12 credits
therefore cover one further register stage in each direction (11 cycles),
not two.

3.2 Allocator
-------------

A port requests a slice when its queue for that slice is not empty, the head
is eligible and the slice has a credit. Each slice grants one requesting
port and each port accepts one granting slice, in a single iteration, as in
"Research on Scheduling Algorithms Based on Priority Input Queuing",
section 2. The accept pointer moves one past the accepted slice.

Following the priority levels of the same paper, the grant step has three
classes. A slice's round-robin choice is the first requesting port at or
after its grant pointer, and it is the slice's first choice unless a
lower-numbered slice has the same choice. A slice without a first choice
grants the first requesting port at or after its pointer that is no other
slice's choice, and only if every requesting port is one, its choice. First
choices never meet at a port, so grants meet only in the other two classes.
The classes depart from the reference's grant step, in which every slice
grants its round-robin choice.

The grant pointer moves one past the choice when the choice accepts, and
stays where it is otherwise, so pointers advance only on accepted grants.
A grant of the other classes that is accepted leaves the pointer in
place, since moving it one past that port would pass the choice and other
requesting ports. When the choice has gone untaken in 2 cycles with
requests (K = 2), the slice grants nothing but its choice until that
choice is accepted. The classes alone can starve a port, because a port
that is another slice's choice in every cycle is never granted by the free
class.

The hold bounds the wait. The pointer never moves past a requesting port
without serving it, so at most three other ports are served first, and a
chosen port in hold accepts within 4 cycles, because its accept pointer
moves towards slice s each cycle it accepts another slice. A port that
starts requesting between the pointer and the choice can replace the
choice, and the untaken count runs on through it. While slice s has a
credit in every cycle, a waiting eligible head at slice s is to be
accepted within the 32 cycles that the interface specification states.
Bounded model checks found waits of up to 31 cycles, a head behind three
ports that took about 10 cycles each, and the proof of the bound did not
finish (design review D12). A slice without credit grants nothing, and its
wait is then set by the slice.

Plain one-iteration round robin lost about a sixth of the slots on uniform
traffic. Its pointers stay apart only while every port requests every slice,
and with about 13 of the 16 requests present, grants from two slices met
at one port in most cycles. An ingress simulation with credits returned two
cycles after each quad, and a pointer that moved onto an untaken choice,
gives the figures of the following table (runs A1 to A3,
runs/allocator.rst).

=============================== ============ =========== ===================
Traffic                         Round robin  Classes     Maximum matching
=============================== ============ =========== ===================
Uniform, random slices          3.28 to 3.31 3.55 to 3.57 3.86 to 3.89
Resident, legal same-key pairs  3.56 to 3.60 3.78 to 3.80 4.00
Resident, four slices a cycle   4.00         4.00        4.00
=============================== ============ =========== ===================

The maximum matching column is an allocator that finds a maximum matching
of the request matrix in every cycle, which the single iteration cannot.
The longest wait of an eligible head in those runs was 11 cycles. With the
pointer rule above, the bench's uniform traffic in revision C runs at 3.26
to 3.29 with plain round robin and at 3.56 to 3.60 with the classes (run
A4).

4. Ordering
===========

No quad may overtake an older quad to the same pixel key. Older means
transferred on an earlier edge, or on the same edge at a lower-numbered
port. The sender's rule in the interface specification makes the transfer
order of one pixel key agree with stamp order.

Each queue entry keeps its whole 22-bit pixel key (qy, qx and tile[19:2])
in flops. On append, the new quad is compared with the entries of the same
slice queue at the other three ports and with the quads that lower-numbered
ports append on the same edge. The compare result is registered, and one
edge after its append the entry takes, for each port with a match, a wait
bit and a slot of that port's queue: the slot of the matching entry, or the
newest slot when several entries match (repeats of one key on that port), or
the slot appended when the match is a lower port's append on the same edge,
which is younger than every queued entry and so takes precedence.
A pop of that slot on the append edge is found in the cycle between and
clears the bit one edge later, and a later pop clears it when it is seen,
one edge late. In the cycle between the entry is eligible only without any
match, and a head is eligible only when all its wait bits are clear.

The wait holds for as long as it takes, because it names a slot and not an
age. Every older entry with the same key at that port lies at or before the
saved slot, so it has left the queue when the bit clears. The oldest entry
of each slice queue set never waits on a younger one, so some head is always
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
the next tile's first beat follows the previous tile's last beat. The
eviction credit loop is listed edge by edge in the following table. A beat
leaves the FIFO at edge p.

====== ==========================================================
Edge   Event
====== ==========================================================
p      a beat leaves the W FIFO and frees an entry
p+1    the top registers a credit onto the eviction bus
p+2    the slice captures the credit
p+3    the slice registers its beat onto the eviction bus
p+4    the top captures the beat
p+5    the beat is written into the W FIFO
p+6    the beat can leave the W FIFO
====== ==========================================================

The loop is 6 edges, so the 8 entries keep the W channel at one beat per
cycle with 2 entries to spare.

Every burst has awlen 7, awsize 5, awburst INCR and awaddr FB_BASE + 256 x
tile, with the slice number as AWID. An AW queue entry is reserved when a
tile's first credit is issued, so the first beat of a tile never finds the
AW queue full. W beats may run ahead of their AW transfer. At most 16 bursts
are sent without a response, and a burst counts from its AW transfer or its
first W beat, whichever comes first.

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

There are two sign-off modes. In func, scan_en is 0. In shift, both clocks
run at 100 MHz and scan_en is a timed input, so that its paths to the SE
pins of the scan flops and clock gates are checked for setup and hold. Capture uses the functional clocks and is
timed by func. The scan ports carry no function in func, so sign-off times
them in shift only, with 4.0 ns budgets at the block's pins. The flow keeps
a 500 ps budget on them in func as well, so that the chains' first and last
stages get hold repair.

ASAP7 scan flops have no asynchronous reset, so every flop has a synchronous
reset. The core reset is synchronized for assertion and release. Each
partition captures its registered copy in a first flop, which clears the
ready outputs, and resets its other logic from a second flop one cycle later.
The ready outputs therefore fall on a clock edge before the logic behind them
is reset, and rise only after it has left reset.

The ingress also holds its ready outputs low for 8 cycles after its logic
leaves reset, by a warm-up count of its own. At the block's pins the count
changes no cycle, because ENABLE is cleared by the same reset and software
can set it again only by a ring frame, which takes over 30 core cycles. The
count keeps the 8-cycle rule of the core reset inside the partition, so the
rule does not rest on the ring's speed or on software. For the same reason
the block's bench cannot see a fault in the count (the mutant that stops it
after 9 edges in place of 13 survives).

Every flop is scanned. The chains stay inside one partition and one clock,
each with its own top-level pin, so no lockup latch is needed. Clock gates
use ICGx1 behind fbwc_clock_gate, with the test enable on scan_en.

8. Sizes
========

RESIDENT_TILES was set to 24 after the first synthesis. At the planned 32
the block held 126,093 cells in run S1, against about 112,000 in the
specification. The slice was then synthesized at each size that the
specification allows (run S2), with the results in the following table. The
block column adds four such slices to the ingress and top of run S1.

============== =========== =========== ================ ============ ============
RESIDENT_TILES Slice cells Slice flops Macros per slice Block macros Block cells
============== =========== =========== ================ ============ ============
24             15,716      5,904       9                48           114,710
32             18,114      6,348       9                48           124,302
48             24,430      7,432       18               84           149,566
============== =========== =========== ================ ============ ============

At 24 the block holds about 115,000 cells, the nearest to 112,000. Every
slice keeps 9 macros, so the block keeps 48. Each slice macro uses 96 of its
128 words (24 entries of four column pairs).

The levels as synthesized are listed in the following table, at
RESIDENT_TILES 24. The ingress and the top are from run S1, and the slice
from run S2.

================ === ============== ======= =============== ======================
Level            Run Standard cells Flops   Cell area (um2) Macros
================ === ============== ======= =============== ======================
fbwc_ingress     S1  40,127         8,883   5,829           12 (2,752 um2)
fbwc_slice       S2  15,716         5,904   not recorded    9
fbwc_top (own)   S1  11,719         4,488   1,934           none
================ === ============== ======= =============== ======================

The macro area is the Liberty area of the macros. The slice and the top
logic are within their estimates of 20,000 and 12,000 cells. The ingress is
twice its estimate of 20,000 cells, for two reasons. Every DFFHQN flop has
only an inverted output, which brings about 8,500 inverters and buffers.
The compare, wait slots and queue bookkeeping of each port take about 7,000
cells.

The whole-key compare of section 4 later raised the ingress to 55,748 cells
and 7,998 um2 (commit 6f68e41), against 43,130 cells and 6,038 um2 with the
folded signature: 2,560 key flops with their inverters, and a key
multiplexer and compare twice as wide. The block then synthesizes to about
130,000 cells. The outline is not changed for it (section 9.1).

9. Floorplan
============

9.1 Partitions
--------------

The partitions as placed are listed in the following table.

============ === ============== =========== ====== =============
Partition    Run Die (um)       Utilization Macros Routing layer
============ === ============== =========== ====== =============
fbwc_slice   P2  107.8 x 108.0  52.3%       9      M5
fbwc_ingress P3  96.2 x 226.0   46.7%       12     M6
============ === ============== =========== ====== =============

Utilization, as the specification sizes a partition, is the area of the
standard cells, taps and macros over the partition's core after detailed
placement and before the clock tree. make layout_targets holds that placed
figure to the target within one point and reports the final figure beside
it, with the cells that the clock tree and the repairs added.

In each slice the macros stand in a north and a south row, with their pins
toward the logic between the rows. Even data rows take write data bits 63:0
and stand in the south row. Odd rows take bits 127:64 and stand in the north
row, which the mask macro ends next to the strobe outputs. The logic runs
between the rows from the quad bus on the west edge to the eviction bus on
the east edge.

The ingress is a column whose die is exactly as tall as two slices and the
channel between them (2 x 108.0 + 10 um), so that it ends level with the
slices. Each port owns a quarter of the column, with its quad pins on the
west edge and its three buffer macros in one row. The quad buses leave on
the east edge, those of slices 0 and 1 in the south half. The column is
96.2 um wide, against 68 um in the first estimate, because its cell area
doubled (section 8). It keeps that width for the whole-key compare, so it
places at 57.0% (run IP4) instead of the 46% that the specification gives.

9.2 Outline
-----------

The ingress column stands on the west edge and the top's own logic in a
column on the east edge. The slices stand two high between them, slices 0
and 2 west of the centre (south and north) and 1 and 3 east of it. Every
channel between partitions is 10 um wide, within the limit of 12 um, and
5 um separate the partitions from the core's edges. The outline that the
partitions' final sizes give (slice 107.784 x 108.000 um at 58.3% of its
core, ingress 98.226 x 225.990 um at 50.9%, routed runs R2 and R3) is
derived in the following table, as the top's floorplan script computes it
(flow/fbwc_top/setup.tcl, core_size).

===================== ========== ===========
Item                  Width (um) Height (um)
===================== ========== ===========
edge gap              5.0        5.0
ingress column        98.2       226.0
channel               10.0
slice column 0 and 2  107.8      226.0
channel               10.0
slice column 1 and 3  107.8      226.0
channel               10.0
top column            21.2
edge gap              5.0        5.0
core                  375.0      236.0
die (1.08 um margin)  377.1      238.2
1.5:1 outline         377.1      251.6
===================== ========== ===========

The top column holds the top's own cells (2,268.6 um2 after scan insertion,
grown by 10% for repair) at 50%: 2,268.6 x 1.1 / (0.5 x 236.0) = 21.2 um.
The columns set the width at 377.1 um, and the slices and the ingress set
the height at 238.2 um, which is 1.58:1. The width cannot come down to
1.5 x 238.2 = 357.2 um, since the partitions and channels alone take
353.8 um of core, so the ratio sets the height at 377.1 / 1.5 = 251.6 um
(rounded to the rows). The die is 377.136 x 251.640 um, 94,902 um2
(0.0949 mm2), with a core of 374.976 x 249.480 um, of which the five
partitions take 68,760.8 um2 (73.5%).

This outline is fixed at RTL freeze (section 11.1).

The pins are placed by edge as the specification requires: the quad, urgent
and flush pins on the west edge, each facing its ingress pin, the AXI pins
on the east edge, the ring pins on the north edge, and the clock, reset and
scan pins on the south edge. core_clk enters under the channel between the
slice columns (section 9.4), and the reset and scan pins under the channel
beside the ingress.

The ingress routes M6, so the top crosses it only on M7. The slices stop at
M5, so the quad buses to the far slices and the eviction buses from the near
slices cross the slices on M6 and M7. These wires are 130 to 200 um long
and get no repeater flop.

Global routing at the top counts a tenth of M2 and a fifth of M3 (layer
adjustments of 0.9 and 0.8, against 0.25 in the partitions). Layer
assignment puts the long bus wires on M4 and above, so M2 and M3 in the
channels carry little beyond the top's own cells. Counted at 0.25, they
drew both east slices' quad buses (228 nets) into the channel between the
west slices, where M4 and M6 then overflowed (run G7).

9.3 Power grid
--------------

Every partition has M1 rails and M2 followpins. Its supply pins are straps
on its own top routing layer (M5 in the slices, M6 in the ingress), whose
tracks are taken from that layer's signal budget. The top joins them from
the layer above (M6 over the slices, M7 over the ingress), because a supply
via inside a partition's obstruction would short to its wiring (design
review R9). The top adds
straps on M5 to M7 in its own area and a mesh on M8 and M9, fed from bumps.
Around each partition the top's rows are cut 1.0 um away, while the
partition's grid takes over from the core grid only 0.8 um away, so that
the core's M5 straps reach the outer rail of the last row beside the
partition. With both at 1.0 um, the VDD rail below the south slices and the
VSS rail above the north slices met a strap only in the channels, 118.8 um
apart, and run V28 read an 8.14% drop there. make check_floorplan-LEVEL
holds every rail within 30 um of a supply via.
The static IR-drop limit of 3% is shared out as 1.0% in each partition and
2.0% at the top, since the drops of the levels add. The macro powers used
for it are estimates (1.2 mW a slice macro, 0.8 mW an ingress macro).

An ingress register file draws about 6.4 mW in the sign-off workload (its
Liberty's 5.5 mW and the 0.8 mW estimate) through 18 pairs of M4 bars. The
ingress grid therefore adds four M5 pairs at 2.16 um over each register
file, the first 1 um inside its pin edge, and starts the core's M5 pairs at
the core's edge, so that a pair stands just inside the row ends in front of
every pin edge. The core pairs alone dropped 1.16% at a register file
(run V11).

9.4 Clock
---------

core_clk enters on the south edge under the channel between the two slice
columns, near the middle of the edge, so that no partition clock pin is
more than 190 um of channel away. A trunk runs up that channel and east
along the channel between the slice rows to the top's own tree, and the
chains to the clock pins of the four slices and the ingress branch from it
(section 9.6). The top's own registers are delayed to the mean arrival at
the partitions' sinks.

The specification's 590 ps of insertion and 100 ps of skew are shared
between the levels as listed in the following table, at SS.

================ ============== ========= ==========================================
Part             Insertion (ps) Skew (ps) From and to
================ ============== ========= ==========================================
partition tree   300            50        partition clock pin to its registers
top trunk        290                      block pin to each partition clock pin
whole block      590            100       block pin to every sink of the block
================ ============== ========= ==========================================

A partition keeps 50 ps below the specification's 350 ps for the extracted
routed tree, which arrives later than the tree stage estimates. The trunk
gets the 290 ps that remain of the 590 ps. Since each partition's
registers spread by at most 50 ps, the top lines the partitions' means and
its own registers up within the other 50 ps of the block's 100 ps.

The register file inputs need 50 ps of hold. Each register file is
therefore clocked 50 ps ahead of its partition's register mean at SS, from
an earlier point of the partition's tree rather than through hold buffers
on its inputs (design review R10). The register files are sinks of the
block too, so the register files' advance and the registers' spread together must stay within
the 100 ps. The earlier clock also gives the register file's read path the
same time back.

The ingress's clock pin is on its south edge, 138 um from the centre of its
sinks, and its farthest register file is 265 um away. At SS its trunk of
two BUFx24 stages takes about 115 ps, its two levels about 125 ps, and a
gate clone or leaf buffer with its registers about 40 ps. The latest leaf
then arrives at about 280 ps, and a leaf with one pad stage (30 ps) at
about 310 ps, just over the 300 ps, before routing adds its share.

9.5 Partition Clock Trees
-------------------------

Most partition registers sit behind clock gates (70 in a slice, 264 in the
ingress), whose registers are spread over the logic. Each partition's tree
is therefore planned so that gated and free registers end at the same
depth. The stages are listed in the following table, from the clock pin
down. The trunk buffer, its stage reach and the level fanout are set by
each partition, as listed after the table.

============== ================================== ==========================================
Stage          Cells                              Placement
============== ================================== ==========================================
trunk          trunk buffer, at the stage reach   clock pin to the centre of the sinks, on
                                                  wires at double spacing
levels         trunk buffer, at most the level    centre of their loads, by median cuts,
               fanout each                        each level with an equal share of the
                                                  fanout
leaves         ICGx5 clone for each cluster of    centre of the cluster
               at most 32 gated registers within
               50 um, BUFx8 for each such cluster
               of free registers; in the slice
               each is split in two while its
               slew exceeds 55 ps
pads           BUFx2 ahead of an early leaf (the  beside the leaf
               slice: BUFx2 to BUFx5, LVT or RVT)
register files branch of trunk buffers, stages    L path from the trunk or the clock pin to
               fitted to the advance              the pin edge
============== ================================== ==========================================

Every gate is cloned, and the clones drive their registers directly, as
leaf buffers would. The tree is first built and padded on the placement
estimate. It is then routed globally with the rest of the slice, and the
leaves, pads and register file branches are fitted again on global-route
parasitics, since the placement estimate misses most of the upper levels'
wire delay. A leaf whose worst clock pin exceeds 55 ps of slew at SS there
is split, and the levels are then built again. Each leaf then gets the
pads that bring its registers' mean within 6 ps of the latest leaf, from
pads of 21 to 38 ps measured in place, in rounds that are each routed
globally afresh. Each register file branch starts at
the latest point of the trunk from which it can still reach its pins by
the register mean less the register files' lead, and gains or loses a stage at global
route where it misses that by more than 0.6 of a pad.

The two partitions differ in the settings listed in the following table.
The ingress column is twice as tall as a slice, and a buffer stage costs
about the same whatever its wire, so its tree takes longer stages, more
loads a level and a stronger buffer to keep the same depth.

==================== ======================== ================================
Setting              Slice                    Ingress
==================== ======================== ================================
trunk buffer         BUFx12                   BUFx24
stage reach          40 um                    90 um
level fanout         8                        12
leaves               336                      688
trunk stages, levels 2, 2                     2, 2
branch sources       trunk, clock pin         trunk's end, root buffer
==================== ======================== ================================

In the ingress a register file branch that would start at the clock pin or
at the trunk's first stage starts at one BUFx24 beside the pin instead (the
root buffer). Six branches on the pin and three on the first stage slowed
them so that every flop came 28 ps later once the branches' target was set
(run IC2).

9.6 Top Clock Tree
------------------

The top's own registers stand in the channel between the slice columns
(the eviction-merge registers of slices 0 and 2 and the register block),
in the east column, and as single reset registers beside the partitions'
pins. Their tree is planned as the partitions' are, with the stages listed
in the following table, from the clock pin down.

============== ================================== ==========================================
Stage          Cells                              Placement
============== ================================== ==========================================
root chain     BUFx12, as many as the ingress     beside the clock pin
               needs
trunk          BUFx12, at most 80 um apart,       up the channel between the slice columns
               wires at double spacing            and east along the channel between the
                                                  slice rows, below the centre of the sinks
levels         three levels of BUFx12, at most    on the load nearest the group's centre,
               four loads each                    with no group across a gap of 40 um
leaves         ICGx5 clone for each cluster of    centre of the cluster
               at most 32 gated registers within
               50 um, BUFx8 for each such cluster
               of free registers
pads           BUFx2 to BUFx5, LVT or RVT, ahead  beside the leaf
               of an early leaf
chains         BUFx12 at most 80 um apart, then   from the latest trunk net that reaches the
               up to three BUFx2 pads             target, along the channels to the pin
============== ================================== ==========================================

A group centre can fall inside a slice, and a group that spans the middle
channel and the east column hangs one of them on a wire of over 100 um. A
level buffer in the middle channel fed clock gates in the east column at
157 ps of slew before both rules were set (run H1).

Each partition clock pin, and each leaf with fewer than three others within
40 um (the reset registers beside the partitions' pins), is driven by a
chain of its own. The chain starts at the latest net of the trunk from
which it still reaches the top registers' mean less the partition's mean
latency, as its view gives it. The 5% derates of a path between the top
and the partition then apply only to the clock paths after the branch.
The ingress, whose tree is the longest, starts at the clock pin, and the
root chain delays the rest of the top until its mean matches the
ingress's.

The tree is routed globally with the rest of the top and fitted again on
those parasitics. Leaves over 55 ps of slew are split, the leaves are
padded to the latest one within 6 ps, and each chain then gets the stages
and pads that bring its partition's mean nearest the top registers' mean,
taken as the mean of the errors at SS and FF. The root chain gains a stage
where the ingress cannot be reached that early and loses one where every
chain from the clock pin has a stage to spare. ring_clk gets leaves
and a level of its own from its pin, which are neither padded nor split.

10. Partition Budgets
=====================

Every partition port is registered on both sides. The budgets of the
partition SDC files are listed in the following table, as delays outside the
partition in func mode.

=============================== =========== ===================================
Ports                           Budget (ps) Note
=============================== =========== ===================================
quad buses, eviction buses,     720         250 ps left inside the partition
flush and status
ingress quad and flush pins     540         520 ps at the block and 20 ps of
                                            top route
scan_en                         350         shift, and func in the flow only
=============================== =========== ===================================

A partition port keeps 250 ps inside the partition (1,000 ps less 720 ps
and the 30 ps setup uncertainty), enough for a clock-to-output or a setup
time and one buffer. Between two partition flops this leaves 720 + 720 -
970 = 470 ps for the channel. That covers 130 to 200 um of M6 and M7 wire
with its driver and up to 100 ps of skew.

Partition inputs are driven by a BUFx4_ASAP7_75t_R, and partition outputs
carry 20 fF, which stands for the channel wire and the next receiver. The
block's outputs carry 10 fF at the top. Cells and nets are derated by 5%,
and the macros by 10%, because their Liberty views are typical only.
Figures that rest on those views are estimates.

scan_en only changes while the clocks run at the shift period. Sign-off
holds it at 0 in func and times it in shift with the budgets of the table
(4.0 ns at the block's pin). The flow times it at the functional clock, so
that its tree and the shift paths are placed and repaired for hold. Each partition gets 650 ps for its own scan_en tree and
the top 350 ps from its pin to the partition pins. With no budget the
slices' trees took 915 ps, which the top could not meet (run T1). The tree
is built again once the clock gates and their clones are final, because a
clone joins its original's leaf (run V15: 19 SE pins at up to 383.5 ps).

11. Implementation
==================

Every level is synthesized by Yosys at the SS corner from the RVT and LVT
libraries, with no SLVT. The flops, ties and clock gates are RVT cells. The
adder map is empty and ABC maps for delay at 1,000 ps. The top is
synthesized with its partitions as black boxes.

Placement uses the project's own Tcl library for OpenROAD. Each level has a
setup file and a floorplan file, and shared scripts run the floorplan, the
power grid, global placement and detailed placement, each saving one
database. Before the floorplan an odb script swaps every flop for its SDFH
or SDFL scan twin. After global placement the chains are stitched by
location, four in each partition and three in the top's own logic. The
tool's own DFT commands are not used, because they map the ASAP7 flops
badly. The flow's make targets are listed in the following table.

=========================== ================================================
Target                      Result
=========================== ================================================
make synth-LEVEL            netlist and reports of one level
make early-LEVEL            early sign-off of one level on its netlist
make floorplan-LEVEL        scan swap, floorplan and power grid
make global_place-LEVEL     global placement, scan chains (CI stops here)
make place-LEVEL            scan_en tree, detailed placement, its picture
make cts-LEVEL              clock tree, gate clones, scan_en tree over them
make route-LEVEL            global route and repair, detailed route, fill
make eco-LEVEL              repair and route on the routed level, Vt swaps,
                            and at the top and the ingress the wire stage
make final-LEVEL            extraction, netlist, reports, GDS, picture
make abstract-LEVEL         LEF, timing views and mean latency per corner
make check_floorplan-LEVEL  floorplan and scan checks on the placement
make signoff                every level to GDS, sign-off, own scripts
make ci                     bench, early sign-off and slice placement
=========================== ================================================

Each stage depends on content stamps of its inputs, so a touched file
rebuilds nothing. The clock tree is built from LVT buffers with the
register files off the tree. It is the planned tree of section 9.5 in the
partitions and that of section 9.6 at the top. The SDC is read again with
the tree built before timing repair. Hold is repaired with a 10 ps margin at both corners. Partition
views are written from the routed database, one corner a session, from
the SDC without its drivers, each with the registers' mean latency at its
corner.

At the top, the partitions' clock pins are taken off the net before the
tree, which is built for the top's own registers alone. Each partition pin
is then driven by a chain of BUFx12 buffers at most 80 um apart from the
top's trunk, first on the placement estimate at FF and then at global
route at both corners (section 9.6). The tree stage repairs nothing on the
placement estimate, and the global-route stage repairs setup and hold on
the parasitics that the tree was fitted on.

The ECO stage repairs the routed level on its own extraction. Design
rules, setup (to a 20 ps margin) and hold (to 2 ps) are repaired by the
resizer, which only adds and resizes cells, and a flop whose setup still
fails gets a clock buffer of its own where its hold can spare it. Only the
new and resized cells are legalized. Their nets, and the nets of the
markers that the detailed route left, lose their wires and are routed
again in fresh sessions, up to four passes. A pin without an access point
(DRT-1231) puts its net into the next pass (runs E1 and E9 to E12). A last
stage moves the drivers of any remaining slew miss, and cells on failing
setup paths, to the faster flavour of the same cell, which keeps the
routing. At the top, in the ingress and in the revisions a wire stage
follows. It reads the routed extraction and puts a buffer halfway along
each net that is still over a slew or capacitance limit, since a long
route on the lower layers can exceed the limit at its far loads while the
placement estimate meets it (run E16: four nets of 116 to 118 um). A clock
gate whose registers read over 55 ps of clock slew at TT gives the half of
them away from it to a clone beside that half, since the ingress's key
registers of one entry can spread over 21 by 26 um (run V46: up to 79.2
ps against the 60 ps that sign-off allows). The new cells and their nets
are placed and routed as in the ECO stage (runs E18, X66 and E24).

A revision's edit stage routes its touched nets in the same way, except
where its configuration (flow/eco.mk) names the room mode, as revision C
does. Its new nets cross the column between the tag pipeline and the
recency matrix, where the base route leaves too few free tracks (runs X47
and X62). In that mode every signal net loses its wire and the level is
routed again from a fresh global route (flow/pnr/eco_room.tcl), while the
clock nets and the nets on the register files' pins keep their wires
unless the edits touched them, and no cell moves. Routed again, three of
the register files' write-data nets were drawn across a register file on
M4 and held every marker left (run X73).
Each detailed route pass there runs the router's whole schedule of
iterations, since passes that ended after the level's seven iterations
and began the schedule again stood at 161 to 168 markers (run X72).

11.1 RTL freeze
---------------

RTL freeze is declared at commit f6867b7, the RTL that every routed level
was built from (runs R2, R3 and the top's run T3). The outline of section
9.2 is fixed with it: die 377.136 x 251.640 um (94,902 um2), core 374.976 x
249.480 um, from the partitions' final sizes. From here on an RTL change
needs a reason from a report, a review finding or a failing test, named in
its commit.

The first such change was made at commit db5b9fa. Sign-off's gate-level
simulation of the ingress starts every flop at one, and a port buffer's
register file was then read and written at word 63 on the first edge,
before reset reaches the queue (runs V4, V6 and V9). The register file
wrapper now lets a write of the same word hold off its read. After reset
no cycle changes, because the input stage keeps one of a queue's sixteen
slots free. The ingress was synthesized and implemented again for it
(runs P7 to E7). Its twelve compares made the ingress one site (54 nm)
wider, 98.280 x 225.990 um, and the die with it: 377.190 x 251.640 um
(94,916 um2, 1.499:1).
