.. ===========================================================================
.. top_tree.rst : top clock tree, bounded leaf clusters and planned tree
.. ===========================================================================

====================================
Runs K10a to K10j: Top Clock Tree
====================================

Each try repeated the tree stage on the placement of run T4, with the
partitions' views of runs E4 and E5. The figures come from the tree before
repair (placement estimate), from the stage's own reports, and from an
analysis of the leaf nets' pin boxes against the partitions' outlines.

Cause
=====

The top's registers sit in the 10 um channels between the partitions, in
the east column and at a few places along the die's edge. In run K9 the
tree builder drew one tree over their bounding box (x 223 to 373 um, y 49
to 229 um), so that leaf points fell inside slices 1 and 3 and channel
registers hung on distant leaves. Leaf net clknet_7_18_0 spans 170 um of
half-perimeter down to y 11.5 um, and clknet_7_85_0 takes 15 u_regs sinks
from y 129 to 239 um at 642 to 649 ps. Twenty-nine leaf nets reached more
than 10 um into a partition. These long leaves made the late sinks (u_regs
at a mean of 615 ps at SS) and the clock slew of run V7. With bounded
clusters, the builder still clocked the 2,700 gated registers of the east
column about 25 ps ahead of the free register tree at both corners.

Tries
=====

The results are listed in the following table. Skew is among the top's
own registers, insertion is from the core_clk pin at SS, and "across"
counts leaf nets whose pins reach more than 10 um into a partition. Slew
is the worst register clock pin at TT, with the pins over 60 ps (registers
and all clock pins) in parentheses.

====== ===================================== ============= =========== ============= ============ ======= ======= =======
Run    Setting                               Skew SS/FF    Insertion   Longest leaf  TT slew      Hold    WNS SS  Hold FF
                                             (ps)          SS (ps)     (um)/across   (ps)         bufs    (ps)    (ps)
====== ===================================== ============= =========== ============= ============ ======= ======= =======
K9     stock clustering                      122.6/120.3   526.1-648.6 169.7/29      265.3 (576/  5,967   -39.7   +5.5
                                                                                     609)
K10a   clusters 20 um, 20 sinks              159.2/126.3   499.2-658.4 166.0/4       not read     stopped
K10b   clusters 30 um, 30 sinks              141.8/109.9   500.5-642.3 166.5/3       270.5 (3/54) 5,437   -63.8   +9.9
K10c   clusters 10 um, 8 sinks               98.7/74.2     522.3-620.9 150.7/4       166.8 (3/26) 5,175   -54.7   +9.9
K10e   K10c with BUFx12, BUFx16f, BUFx24     109.0/96.4    533.1-642.1 not read      not read     stopped
K10f   clusters 8 um, 6 sinks                96.9/75.2     526.3-623.2 not read      not read     stopped
K10h   K10c, clock wires at most 60 um       111.3/70.4    522.3-633.6 74.0/2        37.4 (0/0)   5,277   failed
K10i   K10c, gated branches balanced         75.9/59.4     544.8-620.7 150.7/4       166.8 (3/26) 4,536   -65.0   +10.0
K10j   K10c, wires at most 80 um, balanced   86.1/57.3     544.8-630.9 74.0/2        37.4 (0/0)   4,429   -65.9   +10.0
====== ===================================== ============= =========== ============= ============ ======= ======= =======

K10d (K10b with two clustering levels) and K10g (K10c with a delay buffer
derate of 1.5) built the same trees as K10b and K10c and were stopped.
With clusters of 20 or 30 um, the tree's last level ran about 110 um down
the channels with 16 loads each. The option -balance_levels is obsolete in
this OpenROAD. The stage script was edited while run K10h read it, so its
final repair failed (STA-0564); its tree figures stand.

Against run K9, run K10j put the eviction-merge registers at most 28.3 ps
(SS) and 25.4 ps (FF) after the top's mean, down from 68.5 and 64.9 ps.
Before repair, hold at FF read -86.1 ps (TNS -19.5 ns) against -144.9 ps
(-36.4 ns), and the worst u_evict_merge data pin -34.9 ps against -79.0
ps. The 80 um wire bound costs about 10 ps of skew at SS and takes the far
reset flops (ingress_rst_n_reg, slice_rst_n[0..1]_reg) from 167 to 37 ps of
slew.

Settings taken
==============

flow/fbwc_top/setup.tcl takes run K10j: sink clusters of at most 10 um and
8 sinks, clock wires of at most 80 um (repair_clock_nets), and a BUFx4
delay stage ahead of the clock gates' tree where it brings the gated and
free means at FF nearest (balance_gated_clocks, one stage in K10j, -6.3 ps
left).

Open
====

- Insertion stays over 590 ps: the register tree's root input arrives at
  342 ps at SS through the six root stages, with about 40 ps of wire from
  the chain's end at the roots' centroid (311, 130) back to the root at
  (266, 126). The tree adds about 250 ps on average.
- Setup on scan_in[16..19] into u_slice3 follows the top's mean at SS,
  which rose from 548 to 591 ps. The cause is the port budget together with
  a trunk lined up at FF, not the tree's shape.
- The trunk fits its chains to a top mean of 350.1 ps at FF, and the
  stage's report gives 365.3 ps (K9: 329.4 against 344.6), so the
  partitions' registers run about 15 ps ahead of the top's. The step that
  moves the mean was not found.
- None of the tries was routed, so the routed slew and hold are unknown.

Runs H1 to H7: Planned Top Tree
===============================

Runs H1 and H2 repeated the tree stage on the placement of run T5 with the
views of runs E7 and E4, as run K12 had. Run H3 placed the top again with
core_clk moved, and runs H4 to H6 built the tree and the global route on
it. From run H3 on, the partitions' views were written from the rebuilt
partitions' tree-stage databases (ingress of 19:49, slice of 19:38), as
listed in the following table.

====== ============================= ============================================
Runs   Views                         Register mean and range at SS (ps)
====== ============================= ============================================
H1, H2 final, runs E7 and E4         ingress 360.6 (299.2 to 410.5), slice 255.0
                                     (214.1 to 314.9)
H3, H4 tree stage, abstract.tcl on   ingress 367.7 (338.5 to 401.9), slice 261.5
       the placement estimate        (243.4 to 277.4)
H5, H6 tree stage on global-route    ingress 350.5 (323.8 to 389.3), slice 284.2
       parasitics                    (275.3 to 306.1)
====== ============================= ============================================

abstract.tcl estimates a tree-stage database at placement with the
platform's clock wire (51 ohm/um, against 19 on M5), which stretches the
ingress's long trunk and leaves its view's SS to FF ratio at 1.39. The
views of runs H5 and H6 were therefore written by a probe that routes the
same database globally and writes the timing model and mean latency as
abstract.tcl does. At FF they give the ingress 246.5 ps and the slice
181.7 ps.

Global-route overflow
---------------------

Run G7's 6,268 units of overflow are the layer assignment's. Its route
left a single gcell over capacity in the two-dimensional grid, and the
overflow is counted per layer after assignment::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4              703150        125483           17.85%             5 /  0 / 3777
    M5              673108        115645           17.18%             0 /  8 / 664
    M6              853138        118570           13.90%             3 /  0 / 1959

(run K12's database routed again, 10 extra iterations). The router's
congestion map, dumped per layer, puts 1,722 gcells of M4 and 1,446 of M6
over capacity in the channel between slices 0 and 2 (x 104 to 232 um, y
120 to 131 um), and 316 gcells of M5 in the channels beside the ingress
and between the slice columns, at y 100 to 180 um. The nets on M4 and M6
in that channel are the quad buses of slices 1 and 3 (112 and 116 nets):
the router ran both east slices' buses along the 10 um channel rather
than over slices 0 and 2 on M6. M2 and M3 there stood at 42% and 29%
usage, since layer assignment puts the long bus wires on M4 and above, but
the two-dimensional route counted their capacity at 0.75 and so saw room
in the channel.

The top now counts a tenth of M2 and a fifth of M3 (layer adjustments of
0.9 and 0.8). The probes in the following table routed run K12's
database again, each with 10 extra iterations.

=================================== ============== ========== ================
Adjustments                         Overflow       Wire (um)  Note
=================================== ============== ========== ================
M2 0.25, M3 0.25, M4 to M7 0.2      6,521          425,575    as run G7
same, M6 0                          3,830          401,647
M2 0.65, M3 0.5                     999            430,640
M2 0.65, M3 0.5, M6 0.15, M7 0.1    1,062          424,582
M2 0.8, M3 0.7                      73             440,581
M2 0.85, M3 0.75                    110            440,031
M2 0.9, M3 0.8                      27             439,752    taken
M2 0.9, M3 0.8, M6 0.1              35             442,551
M2 0.9, M3 0.8, M4 to M7 0.15       79             442,874
M2 0.25, M3 0.25, 50 iterations     0              435,314    5 min 18 s
=================================== ============== ========== ================

More capacity on M6 changed little, and less derating above M3 nothing.
With 0.9 and 0.8 the remaining 27 lay on M6 in the channel between the
slice columns at y 160 to 180 um, where slice 2's eviction bus turns east
over slice 3.

The global-route stage of run H6's tree (run H7) started with 22 units
of overflow after its extra iterations, 21 of them on M6::

    M6              857296        158183           18.45%             1 /  0 / 21
    M7             1264399        103526            8.19%             0 /  1 /  1
    Total          3817266        647570           16.96%             1 /  1 / 22

Top clock tree
--------------

Run E8's root chain of six BUFx12 stages reached the tool's tree 229 ps
after the clock pin at FF on the extracted wires, and the tool's tree
added about 250 ps at SS with 100 ps of skew among the top's own
registers. The top is now built as the partitions are (plan section 9.6),
with its own stages on the placement and a refit at global route.

Run H1 grouped the leaves into levels across the middle channel and the
east column. A level buffer placed in the middle channel at (228.9, 72.4)
um drove clock gates in the east column at (339.7, 121.2) um, whose clock
pins read 156.9 ps of slew at SS::

    u_axi_master.u_w_fifo.g_entry[0].u_gate.u_icg/CLK  ICGx5   (339.7,121.2) arr 549.4 slew 156.9
    clock_level_0_5/A                                  BUFx12  (228.9, 72.4) arr 448.0 slew  51.2

On the placement estimate its leaves spread from 467 to 613 ps at SS, and
the padding added 1,396 buffers to bring them to the latest. The run was
stopped. The levels now group no leaves across a gap of 40 um, and each
level buffer stands on the load nearest its group's centre. The five
leaves of single reset registers beside the partitions' pins (ingress at
(156.3, 11.4) um, slices 0 to 2) hang on chains of their own.

Run H2 kept core_clk beside the ingress. At global route its flops
spread from 467.8 to 573.8 ps at SS (mean 540.3) and 273.3 to 347.0 ps at
FF (mean 334.6), the partitions' means within 15 ps of the top's at SS
and 9 ps at FF. The early end was two of the lone leaves, whose chains
the refit's search of stages could not lengthen enough (it now searches
from the chain's own length). The padded leaves spread from 530.6 to
549.1 ps. Slice 3's pin, 307 um of channel from the clock pin, took 263
ps at SS in five stages on the placement estimate. The slices' pins then
stood at 274 to 300 ps at SS, and with the slice's latest register at
314.9 ps the block's insertion reached 614 ps.

Run H3 placed the top again with core_clk under the channel between the
slice columns (x 227.2 um). Runs H3 and H4 were stopped in the tree stage:
with the views written on the placement estimate the top's mean followed
the ingress's 265.1 ps at FF to 354.9 ps, and the top's stages, which
scale from FF to SS by 1.62 where that view scales by 1.39, then put the
top's registers at 587.6 to 615.0 ps at SS at global route (run H4).

Run H5 built the tree on the views written at global route. After its
three rounds of padding at global route the top's flops stood at 589.9 to
614.4 ps at SS (mean 600.3). It then stopped in the chains' refit::

    Error: cts.tcl, 161 Empty command name ""

The leaf splits had made the level rebuild take every load of the root
net into the new levels, the chains of the lone leaves that start there
among them, so that those chains no longer started on the trunk. The
rebuild now leaves chains on the root net alone, as it does the register
files' branches, and a chain found off the trunk stops the stage with
FLW-0092.

Run H6 repeated run H5 with the fix. The tree's stages are listed in the
following table.

================================= ==================================================
Part                              Built
================================= ==================================================
gate clones, leaf buffers         148 clones of 13 gates, 95 leaf buffers (1,679 free
                                  registers), 5 lone leaves on chains of their own
trunk and levels                  3 BUFx12 stages over 224.9 um to (325.4, 125.7) um,
                                  84 level buffers in 3 levels
root chain                        7 stages on the placement estimate, 5 after the
                                  refit at global route
pads                              295 on the placement estimate, refitted in 3 rounds
ring_clk                          8 leaf buffers, 3 level buffers
================================= ==================================================

On the placement estimate the chains lined the partitions up at FF with
the top's mean of 336.5 ps, the ingress at the clock pin (3 stages, 95.3
ps) and the slices at 149.0 to 157.3 ps. At global route the padding
put the top's flops at 589.5 to 621.0 ps at SS, and the refit then took
two root stages out and refitted every chain::

    partition clocks: -2 root stages (20.0 ps a stage), top registers' mean 482.9 ps
    partition clocks: trunk_u_slice0  9 stages 3 pads, mean error  +49.7 ps, now  7 stages 3 pads
    partition clocks: at slow, top registers' mean 565.2 ps, partition pins u_ingress 178.3
                      u_slice0 285.2 u_slice1 284.5 u_slice2 279.8 u_slice3 287.6
    partition clocks: at fast, top registers' mean 357.3 ps, partition pins u_ingress 109.2
                      u_slice0 165.1 u_slice1 164.6 u_slice2 167.0 u_slice3 172.9

Its first round had lengthened every chain instead. It counted the
ingress's fewest stages to the pin itself, one more than to the end of the
chain in the channel, so that the ingress seemed to have no stage to
spare. The refit now counts to the chain's end (not yet run).

The partitions' means against the top's, from those lines and the views,
are listed in the following table.

========= ============== ============== ==================================
Partition Error at SS    Error at FF    Latest register at SS (pin + view)
========= ============== ============== ==================================
u_ingress -36.4 ps       -1.6 ps        567.6 ps
u_slice0  +4.2 ps        -10.5 ps       591.3 ps
u_slice1  +3.5 ps        -11.0 ps       590.6 ps
u_slice2  -1.2 ps        -8.6 ps        585.9 ps
u_slice3  +6.6 ps        -2.7 ps        593.7 ps
========= ============== ============== ==================================

The stage's last global route, after the scan-enable tree, moved the
clock again, and its report reads::

    slow   flops    4416 sinks  latency  530.1 to  590.5 ps, mean  544.0, skew  60.4 ps
    fast   flops    4416 sinks  latency  329.7 to  370.4 ps, mean  339.7, skew  40.7 ps

The same tree read 21 ps earlier at SS on that route than on the refit's
last one, so the clock nets, which detour on M4 to M7 around the
congestion, move by about 20 ps from one global route to the next.
Before repair, hold at FF read -32.0 ps on scan_in[20] into
ingress_rst_n_reg and -6.3 ps at worst between the top's own registers.

The stage's database routed again (the global-route stage's own first
pass, the same route) put the top's mean at 542.1 ps at SS and 338.0 ps
at FF, with the chains as the refit left them. On that route the slices
stand 23 to 27 ps after the top's mean at SS and 9 to 12 ps after it at
FF, the ingress 13 ps before it at SS and 18 ps after it at FF, and the
slices' latest registers (pin plus view) at 590.1 to 591.3 ps at SS,
against the top's own at 590.5 ps. The block's insertion therefore sits
at the 590 ps limit with the views of run H6, bound by the ingress's
view through the top's mean.

Under 10 ps of hold slack at FF that route lists 518 endpoints (78 under
0), against 3,735 under 20 ps on run H2's tree. The eviction-merge
registers are no longer among them, since the slices now launch after
the top's mean at FF. The rest are scan-in pins of the W FIFO and the AXI
registers (235), the ring node's data pins from its ports (32), and two
quad inputs of the ingress, which stands late at FF.

Run H7, the global-route stage, found the 518 endpoints under the 10 ps
margin and inserted 3 hold buffers. Its repair spent 560 iterations on
one scan path, scan_in[20] into ingress_rst_n_reg/SI, which it could not
bring above -32.1 ps until its last ones, and then stopped::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 3 hold buffers.

The stage ended at -132.2 ps of setup at SS (TNS -0.50 ns; the setup
repair had left -102.4 ps on scan_out[19]) and -4.7 ps of hold at FF,
with 14,959 cells at 76.70%. The other endpoints under the margin were
left between 0 and 10 ps.

The figures of the runs are compared in the following table. Run K12
was the last tree stage on the placement estimate, and runs E8 and V12
the extracted and signed-off top built on it. The figures of runs H2 and
H6 are read at global route, from the tree stages' reports and the
probes above.

=========================== ========================== ========================== ==========================
Figure                      Runs K12, G7, E8, V12      Run H2                     Run H6
=========================== ========================== ========================== ==========================
Views                       E7, E4                     E7, E4                     tree stage at global route
core_clk pin                beside the ingress         beside the ingress         between the slice columns
Top flops at SS             521.1 to 621.6 (K12),      467.8 to 573.8             530.1 to 590.5
                            549.5 to 662.3 (V12)
Top flops at FF             321.1 to 383.6 (K12)       273.3 to 347.0             329.7 to 370.4
Top skew at SS / FF         100.5 / 62.5 (K12)         106.0 / 73.7               60.4 / 40.7
Partition means against the not read                   within 15 / 9 ps           -36 to +7 / -11 to -2 ps
top's at SS / FF
Latest partition register   not read (flat 231.8 ps    614 ps                     591.3 ps
at SS                       of skew, V12)
Hold before repair at FF    -34.6 ps, 3,897 under 20   -12.1 ps                   -32.0 ps, 518 under 10
Hold buffers                8,125 (K12), 1,295 (G7)    not routed                 3 (H7)
Overflow after 10 extra     6,268 (G7)                 not routed                 22 (H7)
iterations
=========================== ========================== ========================== ==========================

Run H2's skew includes two lone leaves 66 ps early. Run H6's partition
errors are the refit's, on the route before the stage's last one.

Hold
----

Run E8's tree stage added 8,125 hold buffers on the placement estimate
and its global route 1,295 more, at a margin of 20 ps. The tree stage now
repairs nothing, and the global-route stage repairs on the parasitics that
the tree was fitted on. Run H2's tree, routed again with the new layer
adjustments, listed 3,735 endpoints under 20 ps of hold slack at FF: 681
under 0, 824 under 10, and 2,230 between 10 and 20, of which 1,869 are
scan-in pins of the W FIFO. (The tree had been fitted on the old
adjustments, and one of its level nets took 77.4 ps on the new route
against 35.6 ps, so the first two counts are high.) The
margin of 20 ps was set when the tree was judged on the placement estimate
and lost 25 ps by extraction (runs G5 and E6), so the top now repairs to
the shared 10 ps.

In run H2 the eviction-merge registers' data pins made most of the rest.
A slice's eviction bus leaves its view 40 ps after the slice's register
mean at FF, and the 5% derates on the unshared clock paths take back
about 35 ps of it, so that a slice lined up exactly with the top's mean
falls short::

     150.1 ^ u_slice2/core_clk (fbwc_slice)           trunk_u_slice2, 8 stages from the pin
     345.4 v u_slice2/ebus_data[29] (fbwc_slice)
     341.7 ^ u_evict_merge.beat_data[541]_reg/CLK     7.3 ps after the top's mean
     -11.9   slack (VIOLATED)

In run H6 the slices stand 9 to 12 ps after the top's mean at FF, and
none of these pins is left under the margin. A chain that starts later on
the trunk shares more of it with the top's registers and gets that part
of the derates back, but a slice pin near the clock pin can share only
the root chain and the first trunk stage (about 130 ps at FF, 13 ps of
derates).

Open
----

- The corners scale apart. The ingress's view goes from 246.5 ps at FF to
  350.5 ps at SS (1.42), its long BUFx24 stages being mostly wire, while
  the top's tree and root chain scale by about 1.62. Lined up on the mean
  of the two corners, the ingress stands early at SS and late at FF. A
  refit that lines the ingress up at SS, where its quad ports' setup
  counts from the top's mean, and the slices at FF, where their eviction
  buses' hold is, was not tried.
- The ingress sets the top's mean. Its view's registers reach 389.3 ps at
  SS, against 300 to 337 ps expected of the rebuilt ingress, so the
  block's insertion read here is bound by the ingress's view, and the
  views are the tree stage's, not the routed partitions'.
- The eviction buses' hold rests on the slices standing after the top's
  mean at FF (section Hold). Lined up exactly, those paths fall about 12
  ps short of hold at FF.
- The clock nets move by about 20 ps from one global route to the next,
  which is as much as the refit's tolerance allows, so the alignment
  read after the stage's last route differs from the refit's.
- Global route ends with 22 units of overflow on M6, where slice 2's
  eviction bus turns east over slice 3 in the channel between the slice
  columns, not zero.
- The refit's chain choices still moved by 10 to 15 ps a round (the pad
  at a partition pin takes about 0.8 of a stage, not the 0.45 first
  assumed), and three rounds were run.
- Run H7's hold repair stopped on one scan path and left endpoints
  between 0 and 10 ps, so the hold-buffer count of a full repair is not
  known. Setup at SS after it reads -132.2 ps.
- Nothing was routed in detail, so the extracted insertion, slew and hold,
  and whether the hold margin of 10 ps holds after routing, are unknown.
- The views of runs H5 and H6 come from a probe, not from abstract.tcl,
  and the probe is not in the repository.

Runs T6 to E15: the Top on the Signed-Off Partitions
====================================================

Runs T6 to E15 built the top by make (commit e0f404f) on the views that
make writes from the signed-off partitions: run E13's slice (run V26) and
run E14's ingress (run V27). Their mean register latency, written with the
views, is listed in the following table.

========= ================================ ================================
Partition SS mean (min to max), ps         FF mean (min to max), ps
========= ================================ ================================
ingress   313.1 (288.0 to 346.6)           215.9 (195.9 to 243.9)
slice     265.4 (256.8 to 309.9)           167.9 (156.7 to 187.5)
========= ================================ ================================

These are 37 and 19 ps earlier at SS than the global-route views of runs
H5 and H6, so the top's mean could come down. The tree stage (run H8, 70
minutes at 8 threads) first lined the trunk's chains up on the placement
estimate, then padded the leaves at global route towards the latest one::

    clock tree at global route: round 1, 245 leaves, flops 529.1 to 596.6 ps (mean 550.5), target 596.0 ps
    clock tree at global route: round 2, 245 leaves, flops 585.3 to 616.0 ps (mean 600.6), target 596.0 ps
    clock tree at global route: round 3, 245 leaves, flops 585.4 to 625.5 ps (mean 610.6), target 596.0 ps
    partition clocks: -3 root stages (20.3 ps a stage), top registers' mean 472.9 ps
    partition clocks: -1 root stages (22.2 ps a stage), top registers' mean 416.1 ps
    partition clocks: at slow, top registers' mean 490.9 ps, partition pins u_ingress 191.5
                      u_slice0 264.4 u_slice1 268.1 u_slice2 257.7 u_slice3 262.8

The padding rounds raised the top's registers by about 60 ps, and the
refit then took four root stages out, so the padding set the spread and the
refit the mean. On the stage's last global route the top's flops stood at
470.2 to 497.7 ps at SS (skew 27.5 ps) and 290.5 to 322.3 ps at FF.

The global-route stage (run G14) ended with 9 units of overflow (7 on M6,
2 on M7) and 520 hold buffers (run H7: 22 and 3, its repair stalled; run
G7: 6,268 and 1,295). Its setup paths at SS were read on a probe of the
same database: the worst were scan_out[8], [11] and [16] to [21] from slices
1 and 3, at -53.0 to -12.6 ps against the flow's 500 ps budget on the scan
ports in func mode, which sign-off does not time (constraints, scan
section), then -1.4 ps at worst on four AXI address registers. Hold at FF
was +6.7 ps at worst (scan-in pins of the eviction merge and the W FIFO).
The detailed route (run R14, 8 threads) took 56 minutes and ended with 0
violations.

The ECO stage (run E15) read the routed level as follows::

    eco: before  setup -72.3 ps at slow (9 endpoints under 0), hold 3.7 ps at fast (0 under 0), 82 slew and 0 capacitance misses
    eco: after   setup -117.3 ps at slow (9 endpoints under 0), hold 3.7 ps at fast (0 under 0), 5 slew and 0 capacitance misses
    eco: 68 cells added, 5 resized, 10 Vt swaps, 0 removed
    [INFO FLW-0065] eco_route: pass 1, 3685 s: status routed violations 0 kept 0 iterations {1892 44 19 0}

The 82 slew misses were long nets of the routed level, buffered where they
run. The nine endpoints under 0 are the scan outputs above, whose budget
the flow keeps only for hold repair. The Vt stage swapped 8 drivers over
the slew limit. The final database's figures are listed in the following
table, against run E8, the top on the old partitions.

================================= ====================== ======================
Figure                            Run E8                 Run E15 (final)
================================= ====================== ======================
Partition views                   runs E7, E4            runs E14, E13
Cells (with taps)                 24,629                 15,234
Utilization                       77.54%                 76.74%
Hold buffers (tree, global route) 8,125, 1,295           0, 520
Overflow after extra iterations   6,268                  9
Setup at SS, flow                 -58.2 ps               -71.1 ps (scan_out
                                                         only, not timed at
                                                         sign-off); func
                                                         registers met
Hold at FF, flow                  -22.3 ps               +5.0 ps
Top flops at SS, extracted        549.5 to 662.3 ps      437.8 to 480.6 ps
                                                         (skew 42.9 ps)
Top flops at FF, extracted        not read               272.7 to 299.2 ps
                                                         (skew 26.5 ps)
================================= ====================== ======================

The project's own scripts on the final databases of runs E13, E14 and E15
(make at commit e0f404f with the partitions taken as built, and at
8e9ea7c for scan shift, whose model of the x5 clock gate was missing)
gave the following lines::

    flat timing func slow:  FAIL setup worst -42.1 ps, from quad3_data[160] to u_ingress/g_port[0].other_new_signature[26]_reg/D (31 endpoints)
                            PASS hold worst 16.7 ps
                            PASS insertion core_clk 370.7 to 549.4 ps, mean 478.3
                            PASS partition_insertion max u_ingress 330.8, u_slice0 300.0, u_slice1 299.8, u_slice2 299.8, u_slice3 300.2 ps
                            FAIL skew core_clk 178.7 ps over 37075 sinks
    flat timing func fast:  PASS setup, PASS hold worst 1.0 ps, PASS insertion 228.9 to 333.6 ps, FAIL skew 104.8 ps
    flat timing shift:      setup, hold and insertion pass at both corners, skew as in func
    layout_targets:         fbwc_slice passed (utilization 52.52% placed, insertion 204.7 to 307.6 ps)
                            fbwc_ingress FAILED: utilization 47.39% placed (target 46%); insertion 232.8 to 337.6 ps passes
                            fbwc_top passed (channels 10.01 to 10.10 um, outline 1.499:1, insertion 409.9 to 448.3 ps)
    scan_shift:             fbwc_slice 4 of 4 chains, fbwc_ingress 4 of 4, fbwc_top 23 of 23 passed
    reset_x:                RESULT PASS (47 control signals, none unknown)

Against run E8 (flat skew 231.8 ps, insertion to 662.3 ps, hold -38.5 ps
at FF) the block now meets insertion and hold. The skew counts every
register file, which the partitions clock ahead of their flops by 46 to
67 ps by design (design review R10); the flops alone were not measured
by the script. The quad inputs' setup is met in sign-off, which times the
ingress through its Liberty view, and missed when timed flat.

Runs I3 to V32: the Grid Beside the Slices
==========================================

Run V28 read an 8.14% static drop on VDD (56.9 mV at trunk_u_slice0_6,
182.4 um, 11.61 um), against the top's 2.0% share. Every instance under
0.695 V (319 of them) stood on the rail at y 11.61 um, from x 48 to 328 um.
That rail is the outer rail of the last row below the south slices. The
rows are cut 1.0 um from a partition, and the partitions' grids took over
from the core grid at the same 1.0 um. The core grid's M5 straps then had
no room for a via on that rail, and pdngen trimmed them back to the rail
below (y 11.07 um). The rail met a strap only in the channels between the
partitions, 118.8 um apart, and three BUFx12 stages of the trunk's chains
sat on it. The VSS rail above the north slices (y 239.76 um) was cut off
the same way, under cells that draw little.

A rail check was added to make check_floorplan-LEVEL: every M2 rail must
meet a supply via within 30 um along its length. On run E15's placement it
fails on exactly those two rails::

    FAIL  rails          2 problems
            VDD rail at y 11.610 (x 1.08 to 376.11): 10 vias, 118.8 um without one
            VSS rail at y 239.760 (x 1.08 to 376.11): 29 vias, 118.8 um without one

The partitions' grids at the top now take over 0.8 um from a partition,
inside the 1.0 um row cut (flow/fbwc_top/pdn.tcl, commit 63a8468). With
that grid on run T6's floorplan the check passes on all 3,397 rail
segments, and pdngen leaves no via out. Run I3 built the grid again on run
E15's routed database, with run V28's instance powers, and solved the drop
with scripts/ir_estimate.tcl (which now takes M7's resistance for M8 and
M9, since the platform gives none for them). The old grid reproduces run
V28's figure, so the estimate stands for the sign-off's on this net:

================== ======================= =======================
Drop (estimate)    Grid of run E15         Grid of commit 63a8468
================== ======================= =======================
VDD                8.14% (57.0 mV)         0.75% (5.3 mV)
VSS                0.65%                   0.65%
================== ======================= =======================

The estimate reads VSS at 0.65% where run V28 read 1.13%. The two use
different layer resistances, and only the VDD figure was matched against
the sign-off's.

The grid is part of the floorplan, so make built the top again from its
floorplan at 8 threads (runs T7 to E16), on the same partitions and
scripts as runs T6 to E15.

Runs T7 to E16
--------------

Placement (run T7) came out as run T6's, since the grid is not seen by
the placer's estimate. The trunk's fit at global route differed from run
H8's, because the new M5 strap ends change the routing resources in the
channels: it took three rounds with 6 and 8 changes (run H8: 1), and the
top's registers ended at 482.6 ps mean at SS (run E15: 465.6). Run G15
left 34 overflow after its extra iterations (run G14: 9), 16 edges on M6
and 17 on M7, each over by one track. The detailed route (run R15) cleared
them, so the run went on rather than placing again, which the time left
did not allow. Its first iteration left 6,212 markers (R14: 6,132) and
the last none, in 77 minutes at 8 threads beside two ECO routes of the
revisions (R14: 56 minutes).

The ECO stage (run E16) buffered 87 slew misses, routed the 183 touched
nets clean in one pass (4,619 s), and the Vt stage swapped the drivers of
4 nets still over the slew limit::

    eco: before  setup -48.4 ps at slow (9 endpoints under 0), hold -1.4 ps at fast (1 under 0), 87 slew and 0 capacitance misses
    eco: 75 cells added, 13 resized, 24 Vt swaps, 0 removed
    eco_route: pass 1, 4619 s: status routed violations 0 kept 0 iterations {2029 45 28 0}
    eco: 4 drivers of nets over the slew limit swapped

The flow's setup misses at the final stage are the func-mode paths from
slice 3 to scan_out[16] to [19] (worst -48.7 ps), which the sign-off does
not time in func mode. The figures are listed in the following table.

================================= ====================== ======================
Figure                            Runs T6 to E15         Runs T7 to E16
================================= ====================== ======================
Grid halo of the partitions       1.0 um                 0.8 um
Rails over 30 um from a via       2                      0
Trunk fit rounds, changes         3, last with 1         3, last with 8
Hold buffers (tree, global route) 0, 520                 0, 685
Overflow after extra iterations   9                      34
Detailed route markers, first     6,132                  6,212
iteration; time                   56 min                 77 min
ECO: slew misses, nets routed     82, 146                87, 183
Cells, final                      15,234                 15,577
Utilization, final                76.74%                 76.76%
Setup at SS, flow                 -71.1 ps (scan_out)    -48.7 ps (scan_out)
Hold at FF, flow                  +5.0 ps                +2.2 ps
Top flops at SS, extracted        437.8 to 480.6 ps      471.6 to 495.6 ps
                                  (skew 42.9 ps)         (skew 24.0 ps)
Top flops at FF, extracted        272.7 to 299.2 ps      286.2 to 319.3 ps
                                  (skew 26.5 ps)         (skew 33.1 ps)
================================= ====================== ======================

The sign-off's quick run V33 (`--only ir,slack,electrical`, 13 minutes)
on run E16 read the drop within the top's share, and slack met at every
corner and mode::

    PASS  drop/VDD: 1.0861 % (at most 2), 7.6 mV at u_slice2 (167.112, 184.752)
    PASS  drop/VSS: 1.1334 % (at most 2), 7.93 mV at u_slice3 (284.808, 184.751)
    PASS  slack        30 of 30 items passed
    fail slew/func/SS: 4 pins over; worst u_evict_merge.beat_tile[18]_reg/D 0.3479 ns (at most 0.32), _14423_/B 0.3455 ns (at most 0.32)

The worst VDD point moved from the south channel (8.14%) to the grid over
slice 2 (1.09%). The slew misses are in the
flow's own final report too (6_final.drv.rpt: the same four pins, 341.0
to 347.9 ps). The ECO stage's second repair found three of them on nets
with routed loads and buffered none, and the Vt stage swapped the four
drivers without bringing them under the limit, so a repair round that
may buffer a routed net is still missing (run V28 had one such pin,
323.2 ps).

The project's own scripts on the final databases of runs E13, E14 and E16
(make with the partitions taken as built) gave::

    flat timing func slow:  FAIL setup worst -38.5 ps, from quad3_data[150] to u_ingress/g_port[0].other_new_signature[24]_reg/D (13 endpoints)
                            PASS hold worst 16.7 ps
                            PASS insertion core_clk 334.7 to 545.9 ps, mean 467.9
                            PASS partition_insertion max u_ingress 326.0, u_slice0 299.8, u_slice1 299.6, u_slice2 299.8, u_slice3 299.8 ps
                            FAIL skew core_clk 211.2 ps over 37075 sinks
    flat timing func fast:  PASS setup, PASS hold worst 1.0 ps, PASS insertion 208.8 to 332.8 ps, FAIL skew 124.0 ps
    layout_targets:         fbwc_top passed (channels 10.01 to 10.10 um, outline 1.499:1, insertion 441.4 to 465.3 ps, skew 23.9 ps)
    scan_shift:             fbwc_slice 4 of 4 chains, fbwc_ingress 4 of 4, fbwc_top 23 of 23 passed

The refit trunk brings the ingress's clock pin in 36 ps earlier than run
E15's, so the block's skew grew from 178.7 to 211.2 ps at SS. Each
partition alone spans 102.9 to 104.9 ps inside, since its register files
lead its flops by design (design review R10), so no trunk brings the
block under 100 ps, and the item stays listed. make handoff-a built the
revision's views from run E16 after the pin table of doc/integration.rst
was brought up to date (core_clk now enters under the channel between the
slice columns).

Runs E17 and E18: Buffers on the Long Routes
============================================

Run E16 left four pins over the 320 ps slew limit at SS (run V33), all at
the far end of nets of 116 to 118 um that cross the channel between the
slice columns near x 282 to 286 um::

    u_evict_merge.beat_tile[18]_reg/D     320.00  347.94  -27.94 (VIOLATED)
    _14423_/B                             320.00  345.50  -25.50 (VIOLATED)
    wire4193/A                            320.00  341.99  -21.99 (VIOLATED)
    _13627_/A2                            320.00  340.96  -20.96 (VIOLATED)

Their drivers switch at 78 to 230 ps (ebus_tile[18] leaves slice 1's
port at 229.6 ps with 53.7 fF, 52.6 fF of it wire), and the rest is the
resistance of the routed wire, which the ECO stage's repair estimated
from placement and left alone. The wire stage (flow/pnr/eco_wire.tcl,
the top's ROUTED_DB in flow/Makefile.inc) now follows the Vt stage at the
top. It read the four nets on a fresh extraction, put a BUFx4 (LVT)
halfway along each, and routed the eight touched nets::

    eco_wire: ebus_tile[18] (u_slice1/ebus_tile[0]) gives 1 loads to eco_wire_1 at (281.8, 79.7)
    eco_wire: net1867 (place1867/Y) gives 1 loads to eco_wire_2 at (284.7, 192.0)
    eco_wire: net4190 (wire4194/Y) gives 1 loads to eco_wire_3 at (286.0, 191.2)
    eco_wire: net2899 (place2899/Y) gives 1 loads to eco_wire_4 at (285.9, 48.6)
    eco_route: pass 1, 3969 s: status routed violations 0 kept 0 iterations {126 9 9 0}

The legalizer placed the four cells with 176.5 um of displacement in all
(48.6 um at most), since the channel at the midpoints is full. The
route of eight nets took 66 minutes at 8 threads, nearly all of it in
the router's first iteration over the whole top.

Run E17 was the same stage. Its route finished clean (4,846 s, the same
iterations), but the stage's script was changed on disk while its session
was still reading it, the session stopped on the changed text after the
route, and make deleted the routed database. Run E18 is make's second
run of the stage with the committed script, which found the same four
nets at the same places.

The figures of run E18 are listed in the following table against run E16.

================================= ================== ==================
Figure                            Run E16            Run E18
================================= ================== ==================
cells, final                      15,577             15,581
utilization, final                76.76%             76.77%
slew and capacitance misses, flow 4 (6_final.drv.rpt) none
setup at SS, flow SDC             -48.7 ps           -49.4 ps
                                  (scan_out only)    (scan_out only)
hold at FF, flow                  +2.2 ps            +2.4 ps
================================= ================== ==================

The project's own scripts on run E18 (with the partitions of runs E13
and E14) read as on run E16, since the wire stage touched no clock net::

    flat timing func slow:  FAIL setup worst -38.5 ps, from quad3_data[150] to u_ingress/g_port[0].other_new_signature[24]_reg/D (13 endpoints)
                            PASS hold worst 16.7 ps
                            PASS insertion core_clk 334.7 to 545.9 ps, mean 467.8
                            FAIL skew core_clk 211.2 ps over 37075 sinks
    flat timing func fast:  PASS setup, PASS hold worst 1.0 ps, PASS insertion 208.8 to 332.8 ps, FAIL skew 124.0 ps
    flat timing shift:      setup, hold and insertion pass at both corners, skew as in func
    layout_targets:         fbwc_top passed (channels 10.01 to 10.10 um, outline 1.499:1, insertion 440.8 to 464.7 ps, skew 24.0 ps)
                            fbwc_ingress FAILED: utilization 47.39% placed (target 46%)

Run E23: the Top on the Whole-Key Ingress
=========================================

`make final-fbwc_top` on the views of run E22 placed 13,546 cells and
finished at 16,197 (76.81%). The flow's setup figure at SS, -44.3 ps, is
again only on the scan_out ports, which sign-off's func mode does not
time, and hold at FF read +3.5 ps. Sign-off read +19.0 ps of setup (run
V48). The project's own scripts on run E23 with the ingress of run E24
read as follows::

    flat timing func slow:   FAIL setup worst -29.1 ps, from quad2_data[148] to u_ingress/g_port[2].u_input.select_copy[0]_reg/D
                             PASS hold 13.0 ps, PASS insertion 429.7 to 566.5 ps
                             FAIL partition_insertion u_ingress 373.8 ps
                             FAIL skew core_clk 136.8 ps over 39921 sinks
    flat timing func fast:   PASS setup, FAIL hold -5.8 ps (u_slice2/ebus_data[62]_reg to u_evict_merge.beat_data[574]_reg), FAIL skew 105.6 ps
    flat timing shift:       FAIL setup -4128.8 ps from scan_en (the crossings' 1.0 ns bound, before the bound from the port)
    layout_targets:          fbwc_slice passed; fbwc_ingress FAILED utilization 57.03% and insertion 380.6 ps

The ingress views changed after this run (run E24), so make builds the
top again.

Run E28: the Top on the Ingress of Runs E27 and E29
===================================================

The top's stages up to the wire stage ran while the ingress of run E27
was being built, in a second checkout of commit 59e0fcf whose build tree
held run E25's views of the ingress (`make PNR_THREADS=7 final-fbwc_top`,
with those views taken as up to date). Run E27's LEF of the ingress came
out the same as run E25's line for line, so the placement and routes fit
it; its mean register latency is 5.3 ps later at SS and 4.8 ps at FF. The
results were copied into the build tree, and the new repair stage
(5_6_eco) and the final stage ran there on run E27's views, with the
commands of their make rules; the GDS was merged with run E29's ingress.
A make of the top from the committed files builds every stage on the
current views instead.

=================== ========= ========= ======== ===================================
Stage               Setup     Hold FF   Cells    Note
=================== ========= ========= ======== ===================================
placement           -39.2 ps  +9.9 ps   13,527   76.45%
clock tree          -60.3 ps  -25.8 ps  14,718
global route        -68.0 ps  +8.8 ps   15,882   38 overflow left
detailed route      n/a       n/a       15,882   0 violations, 33 minutes, 12.7 GB
repair stage        -109.9 ps +2.1 ps   15,966   84 cells; clean in one pass
Vt stage            -52.7 ps  -6.6 ps   15,966   3 swaps
wire stage          -52.7 ps  -6.6 ps   15,967   1 net buffered
repair stage again  -52.9 ps  +2.0 ps   16,236   on run E27's views: 269 hold cells, 551 nets clean in one pass
final               -52.7 ps  +2.0 ps   16,236   76.83%
=================== ========= ========= ======== ===================================

The flow's setup misses are on the scan_out ports, which sign-off's func
mode does not time. On run E27's views, before the second repair stage,
sign-off's timing read hold -7.8 ps at FF at 189 of 10,717 endpoints,
all ingress inputs such as u_ingress/quad1_data[124] (run V52, stopped
after its timing checks); the flow read -8.0 ps at 200. Its sign-off is
run V54.

The project's scripts ran on run E28 with the ingress of run E29 before
the build folder was lost. `make flat_timing` failed: core_clk skew
139.3 ps at SS and 101.3 ps at FF over all 39,918 sinks against 100, and
setup -12.8 ps at SS at 3 endpoints (quad3_data[149] into
u_ingress/g_port[3].u_input.select_copy[1]_reg); hold (+1.0 ps at FF),
the shift mode, the insertion from the block pin (418.3 to 557.6 ps at
SS) and inside each partition (at most 301.8 ps) passed. `make
layout_targets` passed the top (377.1 x 251.6 um, 1.499:1, insertion
433.4 to 487.5 ps at SS; u_slice2 and u_slice3 noted at 260.5 and
250.8 ps of partition clock against the plan's 240) and the slice, and
failed the ingress only on its placed utilization (56.96%). `make
scan_shift-fbwc_top` passed its 23 chains. The result of `make reset_x`
was not read before the folder was lost.
