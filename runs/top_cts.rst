.. ===========================================================================
.. top_cts.rst : first clock tree of fbwc_top
.. ===========================================================================

============================
Run K3: Top-Level Clock Tree
============================

Run K3 built the top's tree on the placement of run T2 (repeated with views
written from the partitions' trees, runs C1 and K1, before their hold
repair). The tree builder reads each partition's internal insertion from
its view (max_clock_tree_path) and delays the top's own registers to
match it, with chains of up to 20 delay buffers::

     47.15   97.87 ^ clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_L)
     24.98  154.89 ^ delaybuf_26_core_clk/Y (BUFx12_ASAP7_75t_L)
    ...          (18 delay buffers)
     35.31  496.76 ^ delaybuf_21_core_clk/Y (BUFx12_ASAP7_75t_L)

The latencies at SS are listed in the following table. The ring_clk
registers (184) are counted among the flops.

=================== ============ ==========
Sinks               Latency (ps) Mean (ps)
=================== ============ ==========
Top registers       115 to 961   751
Partition pins      345 to 499   433
=================== ============ ==========

A partition pin at 433 ps and 300 to 375 ps inside the partition put the
partitions' flops at about 730 to 810 ps from the block pin, against the
specification's 590 ps. The trunk to the partition pins alone takes 345 to
499 ps, against the plan's 240 ps. Hold repair stopped after 8,534 buffers
with hold at FF still -82.6 ps (RSZ-0060), and setup at SS is -133.9 ps
(TNS -22.9 ns), mostly on scan_en into the ring_clk registers, which the
flow alone times. The run was stopped during the repair on global-route
parasitics, where hold read -177 ps.

The top needs its own trunk: a short balanced tree to the five partition
pins and the top's own registers clocked at the partitions' mean internal
arrival, built without the tool's delay chains. That is the next work of
the top, and no top-level route, GDS or sign-off run exists yet.

Runs K4 to K6: Own Trunk
========================

Runs K4 to K6 took the partitions' clock pins off the net before the tree,
built the tree for the top's own registers, and drove each partition pin
by a chain of BUFx12 buffers at most 80 um apart (procs.tcl,
drive_partition_clocks). All three ran on the placement of run T2 with
views written from the partitions' trees before their hold repair, so
their hold figures at the partition pins are pessimistic (the views' hold
times leave out the partitions' own hold buffers).

====== ============================== ========= ========= ============= ===========
Run    Alignment                      Top mean  Ingress   Slice pins    Hold
                                      (SS, ps)  pin (ps)  (ps)          buffers
====== ============================== ========= ========= ============= ===========
K4     middle of range, SS            493       148       231 to 242    7,698
K5     mean latency, SS               514       148       254 to 263    6,376
K6     mean latency, FF (tree root    559       163       300 to 308    6,879
       fed from the port)
====== ============================== ========= ========= ============= ===========

Pin arrivals are at SS. In run K5 the quad inputs of the ingress missed
hold by 79 ps at FF before repair, although the means met at SS: the
chains and the partitions' trees scale apart between the corners. Run K6
lined the means up at FF (ingress pin 100.8 ps plus 246.3 ps inside, top
registers 340.8 ps), which moved the top's registers to a mean of 559 ps
at SS. The ingress's chain needs three stages from the core_clk port under
the slice columns to its pin 160 um west, and the top's registers wait
for it, so the next floorplan brings the port under the channel between
the ingress and the slices (run T3).

Run K6's hold misses before repair were 2,467 endpoints, of which 609 are
eviction-merge registers fed by the slices' ebus outputs and 672 are quad
inputs of the ingress. The merge registers hang on a leaf buffer whose
last wire takes 89 ps at FF (clkbuf_7_88__f_core_clk_regs), 117 ps after
the top registers' mean. After repair, setup at SS was -17.3 ps and hold
at FF +10.0 ps, with 20,182 cells (77.06% of the core with the
partitions).

Run T3: core_clk beside the ingress
===================================

The top's placement was repeated with the core_clk port under the channel
between the ingress and the west slices (run K6 had it under the channel
between the slice columns, 160 um from the ingress's clock pin), with the
tree-stage views. Setup at SS reads -8.8 ps on scan_en into the ingress,
which the flow alone times; hold at FF -7.5 ps before the tree; 12,398
cells at 76.33% of the core with the partitions.

Runs K7 and K8: trees on run T3
===============================

Run K7 built the tree with the tree-stage views, run K8 with the final
views of runs E4 and E5 (mean latency of the ingress's registers 210.6 ps
at FF, 36 ps below its tree-stage view). Run K8's trunk::

    trunk: top registers' mean latency 324.0 ps after 6 root stages (root 176.7 ps)
    trunk: u_ingress  pin  108.4 ps (target  113.4),  6 stages, internal mean  210.6 ps
    trunk: u_slice0   pin  162.8 ps (target  168.9), 10 stages, internal mean  155.1 ps
    trunk: u_slice1   pin  168.9 ps (target  168.9),  9 stages, internal mean  155.1 ps
    trunk: u_slice2   pin  170.1 ps (target  168.9),  9 stages, internal mean  155.1 ps
    trunk: u_slice3   pin  163.9 ps (target  168.9),  6 stages, internal mean  155.1 ps
    trunk: at slow, top registers' mean 533.6 ps, partition pins u_ingress 185.6
           u_slice0 275.4 u_slice1 281.8 u_slice2 283.6 u_slice3 262.5

With the port beside the ingress, the top's own tree is now the late one:
its root, at the middle of the east column, takes six stages (177 ps at
FF) from the port, and the ingress's chain is lengthened to match. The
top's core_clk registers span 514.9 to 660.8 ps at SS (mean 544.0, skew
145.8 ps), against the plan's 590 ps and 100 ps. Hold repair added 6,795
buffers (7,174 in run K7); after repair, setup at SS reads -34.4 ps on
scan_in into slice 3 (a wire of 167 ps, which global-route repair takes
up), and hold at FF +7.9 ps.

Run K7's global route (G3) was stopped: its repair found the eviction-merge
registers 95 ps short of hold at FF, with the trunk and tree nets free to
use M2 and M3, whose estimate the tree's M5 wire setting does not cover.
The top's clock nets are now routed on M4 to M7, and run K8's global route
(G4) started at -58.8 ps and repaired hold to +8.8 ps.

Run G4: global route of run K8
==============================

With the clock nets on M4 to M7, global routing had no overflow (434,798 um).
Repair on its parasitics buffered 274 nets for slew and added 2,135 hold
buffers, which took hold at FF from -58.8 ps to +8.8 ps. Legalizing them
moved cells up to 12 um (HPWL +6%), and after the incremental route the
stage ended at -86.5 ps of setup at SS (TNS -0.66 ns) and -28.2 ps of hold
at FF, with 23,813 cells at 77.44%.

Run R4: detailed route of run G4
================================

The first attempt stopped at pin access: no access point for the
ingress's clock pin (DRT-0073). The partitions' M5 pins lie on their own
M5 tracks (offset 12 nm, pitch 48 nm), and the ingress's origin stood 6 nm
off that grid at the top (the slices 30 and 12 nm). The partitions were
moved onto multiples of 192 nm in the global-routed database (the ingress
150 nm west, the slices 78 and 156 nm west) before detailed routing, by a
one-off script, and the committed floorplan now puts their x origins on
the 48 nm M5 pitch (place_macro_at with partition_pin_pitch), so a rebuild
from the floorplan differs from this run by those moves. Pin access then
passed. The router's counts in 10 iterations (about 95 minutes on 6
threads)::

    14357  5923  5655  3780  3669  3615  3613  3613  3600  3593  3593

It stalled at 3,593 violations, almost all on M6, V6 and M7 (1,307 and 699
end-of-line keep-outs on M6 and M7, 620 and 233 shorts, 359 V6 cut shorts,
356 Rect Only on M6), and 5,840 of the markers name qbus_data nets. Their
markers lie at x 100 to 125 um and y 100 to 150 um: the east edge of the
ingress and the 10 um channel to the west slices, where the quad buses to
all four slices leave the ingress. The slices block M1 to M5 and the
ingress M1 to M6, so the buses to the east slices must cross the west ones
on M6 and M7, beside the top's M6 and M7 straps. The global router, with
0.2 of M6 and M7 held back, saw no overflow there.

The stage then failed its supply check before writing the database::

    [WARNING PSM-0039] Unconnected instance u_slice1/VDD at location (284.808um, 66.816um).
    [WARNING PSM-0039] Unconnected instance u_slice3/VDD at location (284.808um, 184.800um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The one-off moves left the top's grid, built at the floorplan, off the
moved partitions' supply pins, so this run cannot separate the router's
misses that the moves caused from those of the buses. Run R4 is a failed
run: the top must be built again from its floorplan, which now places the
partitions on the track grid before the grid is built, and its bus
routing judged at global route with M6 and M7 counted as the straps leave
them. The top has no routed database, GDS or sign-off run yet.

The cause, found after the run: the ingress's M6 pins lie on its own M6
tracks (offset 16 nm, pitch 64 nm), and its origin stood at y = 12.816 um,
16 nm off the top's M6 grid. Its M4 and M5 pins, on a 48 nm pitch, were on
grid, and no marker lies at them or at the slices' pins. All but a few
hundred of the 3,593 markers lie at x = 104.1 to 104.2 um, the ingress's
east pin edge, and the rest at its west edge, where its few M6 quad pins
are. The partitions' origins are now placed on multiples of 192 nm in x
and y, the least common multiple of the M4, M5 and M6 pitches.

Runs T4, K9, G5 and R5: the top on the track grid
=================================================

The top was built again from its floorplan with the final partition views
and the partitions on the 192 nm grid (ingress at 5.952, 12.672 um; slices
at x 114.240 and 231.936, y 12.672 and 130.752), so the top's grid is built
on the placed partitions. The channels came out at 10.06 um (ingress to
west slices), 9.91 um (between the slice columns) and 10.08 um (between
the slice rows).

The following table compares the stages with those of the last build.

============ ============== ============== ================================
Stage        Last build     This build     Note
============ ============== ============== ================================
Placement    T3: +12.2 ps   T4: +12.2 ps   12,438 cells, 76.33%, hold -25.7
Clock tree   K8: -34.4 ps   K9: -39.7 ps   hold +5.5 ps at FF, 5,967 buffers
Global route G4: -86.5 ps   G5: -70.8 ps   hold -21.7 ps, 22,413 cells
============ ============== ============== ================================

Run K9's trunk gave the top's core_clk registers 526.1 to 648.6 ps at SS
(mean 548.2, skew 122.6 ps), against the plan's 590 ps and 100 ps, with
the partition pins at 185.6 (ingress) and 262.4 to 283.6 ps (slices).

Run G5 had an overflow of 1 in three gcells after its first pass, in the
channel between the east slices near the east column, where the west
slices' eviction buses turn east, and in one gcell after its repair.
Repair buffered 302 nets for slew and repaired hold from -24.1 ps to
+10.0 ps at FF over 1,595 endpoints with 1,163 buffers (the eviction-merge registers fed by
the slices); legalizing the new buffers then moved cells, and the stage
ended at -70.8 ps of setup at SS (TNS -0.29 ns) and -21.7 ps of hold at FF.

Run R5 routed the top clean: pin access found every partition pin, and
the detailed router's counts in 7 iterations (58 minutes on 8 threads)
were::

    8601  1889  1332  80  2  2  0

Fill placed 77,146 filler cells, and both supplies were connected. Run R4's
stall at the ingress's pin edges is gone with the pins on the grid.

Run E6 (Vt swaps on the extracted parasitics) took setup at SS from
-71.5 ps to -28.6 ps with 95 swaps (79 of them drivers of nets over the
slew limit), and left hold at FF at -46.9 ps. The final database has
22,413 cells at 77.34%, setup -28.6 ps at SS (TNS -0.07 ns) and hold
-46.9 ps at FF. The worst hold path runs from slice 1's eviction bus
(arriving at 361.8 ps at FF after its 145.6 ps trunk and 216.2 ps inside
the slice) through three hold buffers into an eviction-merge register,
whose clock arrives at 431.4 ps, 87 ps after the mean of the top's
registers::

    145.59 ^ u_slice1/core_clk (fbwc_slice)
    361.78 v u_slice1/ebus_last (fbwc_slice)
    408.72 v u_evict_merge.beat_last[1]_reg/D (SDFHx2_ASAP7_75t_R)
    431.37 ^ u_evict_merge.beat_last[1]_reg/CLK
    -46.88   slack (VIOLATED)

The top's own tree, with 122.6 ps of skew at SS, is the cause: hold
repair at global route covered it with 1,163 buffers, which legalization
then moved, and an ECO of buffers needs a routing ECO that this flow does
not yet have.

The clock slew misses of run V7 (709 pins over 60 ps at TT, worst 284.5
ps) come from leaf nets that the tree builder clustered across a
partition. The worst, clknet_7_18_0_core_clk_regs, is driven from the
channel between the east slices at (229.9, 120.4) um and reaches nine
registers from (226.9, 11.3) to (287.5, 120.4) um, around slice 1 and into
the edge strip below it. The top's registers that stand in the channels
and edge strips (reset and scan registers by the partitions' pins) need
clusters bounded by the channels, or leaf buffers placed beside them.

The IR drop of run V7 (6.38% on VSS, 5.65% on VDD) follows from the
power density: 365.4 mW on 0.0949 mm2 is 3.9 W/mm2, 522 mA at 0.7 V. The
sign-off's voltage list gives each partition one load point, and slice
1's, at (284.8, 66.7) um, reads 0.6605 V; the top's own cells in the channel beside it read 0.6767
V (3.3%), so the top's M8 and M9 straps (1.6 um at a 25 um pitch) are too
sparse for this density even before the joins into the partitions.

Runs T5 to G7: the top with bounded leaf clusters, port buffers and the new grid
================================================================================

The top was built again from its floorplan (commit 713aaab, 10 threads)
on the ingress of run E7, with every port buffered (place.tcl), the tree
settings of run K10j (runs/top_tree.rst), a hold margin of 20 ps and the
grid of run I2 (runs/top_grid.rst). The ingress is one site wider, so the
die is 377.190 x 251.640 um. The stage figures are listed in the
following table, with setup at SS and hold at FF.

====== ============ ========= ========== ========= ========== ======== ==========
Run    Stage        WNS (ps)  TNS (ns)   Hold (ps) Overflow   Util.    Cells
====== ============ ========= ========== ========= ========== ======== ==========
T5     placement    +5.3      0.0        -5.7      0          76.46%   13,588
K12    clock tree   -54.3     -0.11      +19.4     n/a        77.29%   22,795
G7     global route -48.8     -0.30      +4.3      6,268      77.54%   24,629
====== ============ ========= ========== ========= ========== ======== ==========

Placement buffered 770 inputs and 394 outputs, and the 1,164 port nets are
kept through repair. The tree put the top's registers at 521.1 to 621.6 ps
at SS (skew 100.5 ps, against 122.6 ps in run K9) and 321.1 to 383.6 ps
at FF (62.5 ps). No stage went ahead of the clock gates' tree, since the
gated registers' mean was not ahead of the free ones'. Hold repair added
8,125 buffers at the tree stage and 1,295 at global route, where hold
read +20.0 ps before legalization and +4.3 ps after it (run G5: +3.0 and
-21.7 ps).

Global route ended with 6,268 units of overflow after its 10 extra
iterations (M4 3,431, M6 2,202, M5 560). A probe that routed the tree
stage's database again with the router's default 50 extra iterations
ended with none, so the overflow is the iteration bound's and not the
grid's or the port buffers'. The detailed route was started on the
bounded result.

Runs R7 and E8: detailed route and final
========================================

The router reached no violation at its eighth iteration in 66 minutes on
10 threads, on the global route of run G7 with its overflow::

    9404  1491  1345  97  5  4  4  0

The layout is in img/fbwc_top_final.png (and img/fbwc_ingress_final.png
for run E7).

On its own extraction the ECO stage read -75.3 ps of setup at SS and
-22.3 ps of hold at FF. It swapped 145 cells to LVT, among them 90
drivers of nets over the slew limit, left out 23 swaps to another drive
strength and kept all 27,065 routed nets. The final figures are listed in
the following table against run E6.

=========================== ==================== ====================
Figure                      Run E6               Run E8
=========================== ==================== ====================
Setup at SS                 -28.6 ps (-0.07 ns)  -58.2 ps (-0.77 ns)
Hold at FF                  -46.9 ps             -22.3 ps
Top registers at SS         not recorded         586.9 to 703.0 ps
Skew at SS / FF             122.6 / not recorded 116.0 / 73.1 ps
Cells, utilization          22,413, 77.34%       24,629, 77.54%
Wire                        not recorded         391,401 um
=========================== ==================== ====================

The extracted wires put the top's registers about 66 ps later at SS and
54 ps later at FF than the tree stage's report (mean 633.7 against 568.0
ps at SS, 404.5 against 350.6 ps at FF). Most of it is in the six root
stages of up to 80 um ahead of the top's tree: trunk_root_6 is reached at
229.1 ps at FF on the extracted wires, against 177.2 ps in the tree
stage. The partitions' trunks, with short stages, moved little, so the
top's registers now run late against the partitions' pins:

- hold: the slices' eviction buses into u_evict_merge miss by up to
  22.3 ps at FF (u_slice0/ebus_data[224] through four hold buffers into a
  register clocked at 417.4 ps);
- setup: the quad port budgets count from the top registers' mean
  latency, so quad2_data[163] reaches its ingress pin at 1,202.2 ps
  against 1,120.7 ps required (-58.2 ps), 45.2 ps of it in the new port
  buffer.

Stages of 40 um ahead of the tree (tried on run T4's placement) brought
the estimate within reach of the extraction but added 40 ps at FF and
55 ps at SS to every register's latency, over the 590 ps insertion limit
already missed, so they were not kept. The next step is to route the root
chain on M6 and M7 with wider wires, or to fit it on the extracted
delays.
