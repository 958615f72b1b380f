.. ===========================================================================
.. slice_tree.rst : planned slice clock tree and pin channels
.. ===========================================================================

=============================================
Runs P8 to V13: Slice Clock Tree and Channels
=============================================

The slice of run E4 spent about 100 ps of skew inside itself, took 4,459
hold buffers at the tree stage and clocked its register files after the
flops. It also kept a short of net2241 to VDD on M4 at a register file. The
slice was placed again (run P8), given a planned clock tree in three tries
(runs C2 to C4), routed (runs G8 and R8), finished (run E11) and signed
off (run V13, runs/signoff_runs.rst). The detailed route ran by hand with
7 iterations in place of the flow's 10, after the flow's own route stage
was stopped twice by the kernel at about 21 GB while other jobs ran.

Cause: the tree
===============

The tree of run C1 (4_cts_tree.odb) was read again sink by sink at SS on
the placement estimate. The tree report had counted the nine register
files' clock pins twice, once as flops under the timer's own names, so its
flop skew of 93.8 ps held register files at up to 352 ps. The flops alone
spread over 61 ps (245 to 306 ps).

The tree builder gave the 70 clock gates a tree of their own and then
built a further tree below each gate::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 70 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 652 sinks.
    [INFO CTS-0101]  Average sink wire length 80.57 um
    [INFO CTS-0102]  Path depth 2 - 2

The gates' clock pins arrived between 108.8 ps (the write gate) and
203.8 ps (tag entries), and the trees below them were two levels deep for
the tag and eviction cells and three for the FIFO entries, the write gate
and the beat gate. The means of the gates' registers therefore ran from
246.2 ps (tag entry 16) to 302.6 ps (eviction cell 3,2), against 289.9 ps
for the 652 free registers. 5,264 of the 5,916 flops are gated.

Each register file's clock buffer (BUFx4) was fed from a net of the upper
tree and drove both clock pins, 25 fF each in the register file's Liberty.
It took 105 to 115 ps, against the 20 ps that the flow assumed::

    macro_clock_u_storage_g_bank_0_g_row_7_u_data_u_macro  A 233.6  Y 348.8  clknet_0_core_clk_regs

so the register files arrived 18.4 ps after the flops' mean rather than
50 ps before it, and their inputs took their 50 ps of hold from buffers.

Cause: the short
================

The router ran net2241 (write data bit 7 of the even rows) from its
driver at 44.4 um along M2 under the south row and then on M4 straight
across register file g_row[4], over its VDD bar::

    NEW M4 ( 71865 5388 ) ( 80361 * )
    violation type: Short  srcs: net:VDD net:net2241  (71.9760, 5.3760) - (80.2400, 5.4000) on Layer M4

Global route had already overflowed at the same pin edges (31 gcells, all
at the register files' pin edges and corners). The M5 strap pairs, at a
pitch of 5.4 um from the core's edge, fell wherever the macros did: a pair
stood 0.1 to 1.4 um in front of six pin edges, and the VDD strap of g_row[7]
ran over its pin column. Where the rows reach into a pin channel, each
strap also drops a via stack to the M1 and M2 rails, with an M4 landing pad
every 0.27 um beside the pins.

Fix
===

The slice floorplan moves each register file west, a site at a time, until
no strap pair lies over its 4 um pin channel and halo or within 0.4 um
behind its pin edge. Every pin edge now has the same view: a pair 0.40 to
0.71 um inside the macro and the next 4.69 um in front of the edge. Every
port but the clock gets a BUFx4 with its port net kept (dont_touch), as at
the top.

The tree (plan section 9.5) is built by the flow itself in cts.tcl, behind
per-level settings that the ingress and the top leave unset:

- a trunk of two BUFx12 from the clock pin to the sinks' centre, on wires
  at double width and spacing (create_ndr, assign_ndr), which global
  routing now keeps;
- every clock gate cloned (ICGx5, LVT) for each cluster of at most 32 of
  its registers within 50 um, and a BUFx8 for each such cluster of free
  registers, so both kinds end one cell below the tree;
- two levels of BUFx12 by median cuts, at most 8 loads each;
- BUFx2 pads, whole stages of 22.5 ps, ahead of leaves that come more than
  0.6 of a stage early;
- each register file on a BUFx12 branch with as many stages as put it
  50 ps ahead of the flops' mean at SS, started from the latest point of
  the trunk (or the clock pin) that can still make it.

Clock wires are estimated as M5 (set_wire_rc -clock -layer M5) and routed
on M3 to M5. Hold is repaired only after the tree is complete.

Tries
=====

Each try ran the tree stage on the placement of run P8. The figures are
from the tree before repair (placement estimate): skew among the flops,
insertion from the clock pin, the register files' lead on the flops' mean,
and the skew over every sink with the register files.

====== =========================================== =========== =========== ========= ========== ======= ======= =======
Run    Tree                                        Flop skew   Insertion   Lead      Every sink Hold    WNS SS  Hold FF
                                                   SS/FF (ps)  SS (ps)     SS/FF     SS (ps)    bufs    (ps)    (ps)
====== =========================================== =========== =========== ========= ========== ======= ======= =======
C1     stock tree (run E4's)                       61/not read 245-306     -22/-9    108        4,459   -6.4    +9.7
C2     ICGx3 and ICGx8DC clones, tool's tree,      79.3/47.5   285.7-364.9 57.0/28.5 123.8      stopped
       pads
C3     ICGx5 clones, free leaves, own levels,      30.5/19.0   230.5-261.0 26.2/14.0 71.2       stopped
       pads, branches from the trunk's end
C4     C3, branches from the latest trunk point    30.5/19.0   248.6-279.1 60.6/31.0 84.9       804     -11.5   +10.0
====== =========================================== =========== =========== ========= ========== ======= ======= =======

In run C2 the tool gave the clones a tree of their own, two to four levels
deep with 70 um of wire a sink, so their clock pins arrived 221 to 258 ps
and the leaves 240 to 300 ps, while the free registers' leaves came at 210
to 229 ps. The clones' delay followed their clusters' spread (ICGx3: 53 ps
at 5.6 um, 96 ps at 55 um), and ICGx8DC loads the tree with 5.7 fF of
clock pin. A pad stage was first taken as 12 ps and measured on a chain of
pads (31.6 ps), and removing and adding pads shifted the shared nets, so
the padding never settled (1,033 pads, latest leaf 312 ps). Run C3's own
levels put every leaf three buffers below the trunk's end, and the pads
settled in three passes::

    clock leaves: pass 1, 336 leaves, latest unpadded mean 240.6 ps, widest gap 32.6 ps, 279 changed
    clock leaves: pass 3, 336 leaves, latest unpadded mean 239.8 ps, widest gap 16.4 ps, 1 changed

Its register file branches all began at the trunk's end, so the north row
and the mask macro, 60 to 100 um away, could not arrive early (g_row[1] at
246.5 ps, target 188.9 ps). Run C4 starts each branch at the latest of the
trunk's end, its first stage and the clock pin that still reaches the
target. The five branches from the clock pin load the port, which moved
every flop about 18 ps later after the target was set, so the advance came
out at 60.6 ps rather than 50.

Run C4 was taken on. Hold repair at the tree stage found 2,227 endpoints
and added 804 buffers. Setup at SS stays at -11.5 ps on qbus_valid into the
FIFO entries' enable registers, whose free leaf arrives 40 ps before the
gated FIFO leaves that the port budget counts from.

Placement and global route
==========================

The figures of the slice through the stages that ended are listed in the
following table against run E4, whose sign-off is run V5.

======================= ============== ==============
Figure                  Run E4 (V5)    Runs P8 to G8
======================= ============== ==============
cells after placement   16,573         17,054
cells at the tree stage 22,317         18,591
hold buffers, tree      4,459          804
utilization, placed     52.09%         52.52%
utilization, tree stage 57.22%         54.31%
global route overflow   31             3
setup at SS, tree (ps)  -6.4           -11.5
setup at SS, G8 (ps)    -19.9 (G1)     -13.1
hold at FF, G8 (ps)     -6.3 (G1)      -6.4
======================= ============== ==============

After the route (run V13 against V5): cells 23,754 -> 19,323 final,
utilization 58.26% -> 54.87%, 1 router marker and no short (5 with the
short), setup at SS -31.3 ps (31) -> -18.1 ps (12), hold at FF -6.4 ps
(20) -> -13.7 ps (20) and -8.1 ps at TT (4), sign-off clock skew 88 ->
55.6 ps at a latency of 270.7 ps, register files 75 ps ahead at SS, every
port buffered, IR 0.71%; LVS and routing pass. New misses: clock slew at TT
109.2 ps on 78 pins, and DRC M4.W.3 (4) and M5.W.3 (6) on the trunk's
double-width wires where they turn. The flops spread over 61 ps at SS on
the extraction, against 30.5 ps at the tree stage: the pads were fitted on
the placement estimate, which misses the routed upper levels, and the
leaves' clock pins spread from 229 to 281 ps. Read on global-route
parasitics the same tree gives 51 ps, so the next tree is to be balanced
there, and its trunk to use double spacing at the default width (neither
built yet). The ingress and the top keep their trees, since the new
behaviour is switched on by the slice's own settings.

Runs C8 to V15: Tree Fitted at Global Route
===========================================

Cause
-----

The tree of run C4 (4_cts_tree.odb of run V13) was read again at SS on
global-route parasitics, leaf by leaf. The leaves' inputs spread from 225
to 282 ps and the leaves' own delays from 25 to 68 ps, where the
placement estimate had 201 to 243 ps and 25 to 56 ps. Every leaf came 14
to 45 ps later than estimated, most of it in the upper levels, whose nets
span 30 to 115 um::

    level 1 outputs   placement 159.9 to 163.5 ps   global route 172.6 to 187.9 ps
    level 0 outputs   placement 191.3 to 207.3 ps   global route 207.2 to 233.8 ps

The pads had been fitted to the placement estimate, so the flops spread
over 47.8 ps there and 61 ps once extracted. The same leaves explain the
clock slew: 171 of the 336 leaves exceeded 55 ps at SS on global-route
parasitics. Those under 55 ps stayed under 47 ps at TT once extracted,
and those over it reached up to 109 ps, the worst on FIFO clones of 21
registers over 40 um::

    u_fifo.g_entry[5].u_gate.u_icg_clone7   21 sinks over 41.5 um   SS 115.8 ps (global route)   TT 109.2 ps (extracted)

The register file branches came out at 198 to 279 ps against about
239 ps, since each of their stages took 30 to 63 ps at global route. The
setup miss of run V13 (qbus_valid into the FIFO entries' enable
registers) came from the enable registers' free leaf arriving 46 ps
before the port budget's reference register.

Fix
---

The slice's tree is built and padded on the placement estimate as before,
and then fitted again on global-route parasitics in the tree stage
(cts.tcl, fit_tree_on_global_route in procs.tcl):

- the whole slice is routed globally with the flow's layer adjustments;
- every leaf whose worst clock pin exceeds 55 ps of slew at SS is split
  in two by a median cut (a new gate clone or leaf buffer for the second
  half), twice at most, and the two levels are then built again with an
  equal share of the fanout at each level (at most 9);
- the slice is routed globally again, and in up to four rounds each leaf
  gets the pads that bring its registers' mean within 6 ps of the latest
  leaf as it would arrive without pads, the register file branches gain or
  lose a stage where they miss their target by over 15 ps, and the edits
  are placed and routed incrementally (afresh since run C11, below);
- the pads come in ten masters (BUFx2 to BUFx5, LVT and RVT) whose delays
  are measured in place on 24 pads (21.5 to 37.6 ps at SS), so that a
  chain can be fitted to about 2 ps rather than the 22.5 ps of a BUFx2
  stage.

The resizer stopped with EST-0104 in a session whose netlist had been
edited under global-route parasitics (run C8), so a tree fitted at global
route leaves the stage's repair to the global-route stage, which repairs
on the same parasitics. The trunk's rule is double spacing at the default
width, and the route stage ends after seven iterations (route_iterations
6 in the slice setup), the count that the route of run V13 survived.

Tries
-----

Each try built the tree stage from the placement of run P8. The figures
are on global-route parasitics at SS (FF for the second skew), before any
timing repair.

====== ============================================ ======= =========== =========== ======= ======== ========
Run    Tree                                         Leaves  Flops SS    Skew SS/FF  Lead SS Clock    Result
                                                            (ps)        (ps)        (ps)    buffers
====== ============================================ ======= =========== =========== ======= ======== ========
C4     run V13's tree, read at global route          336    270.3-318.1 47.8/36.7   63.9    458      run V13
C8     split, levels rebuilt, ten pad masters, the   514    291.2-326.1 34.9/38.7   48.4    1,022    stopped
       target following the latest leaf
C9     C8 with the target kept from the first round  514    298.9-332.1 33.3/37.0   52.0    1,042    routed
C10    C9 with LVT pads only (BUFx2 to BUFx12)       514    298.2-321.8 23.6/32.1   51.3    1,220    probe
C11    C9 with a fresh global route in every round   514    300.9-332.2 31.3/31.0   58.5    822      probe
====== ============================================ ======= =========== =========== ======= ======== ========

Run C8's last round re-padded 341 leaves after the latest leaf had moved
by 8 ps, and its repair stopped with EST-0104. A fresh global route of its
tree read 283.3 to 325.3 ps, so a leaf moves by several ps from one global
route to the next, which the 6 ps tolerance allows for. Run C9 is the
committed flow and was routed. Run C10, a probe outside the flow, shows
that the RVT pads cost skew at FF, since they lose more of their delay from
SS to FF than the LVT cells of the rest of the tree (BUFx2: 26.3 to 14.4 ps
in RVT, 20.6 to 12.1 ps in LVT, in the Liberty). Its skew at SS came out
lower too, for a cause not traced. Its global-route stage stopped with
ODB-0373, the resizer connecting a new buffer to the kept port net
qbus_valid.

Route, ECO stage and sign-off
-----------------------------

Run C9's tree went through the committed flow at commit 93b0255: global
route with the stage's repair (run G9), detailed route with seven
iterations (run R9, 64 minutes through the route slot), the ECO stage
(run E12), final, GDS, views and sign-off (run V15). The global-route
stage added 1,519 hold buffers, since it now repairs hold on the clock as
global routing sees it, where the tree stage of run C4 had added 804 on
the placement estimate. The router left 11 markers, of which the ECO
stage's route cleared all but two, a short of a register file's write
address to VSS on M4 at the pin edge of g_row[4]::

    Short M4 (79.2850, 26.4480) - (79.4300, 26.4720)  net:VSS net:u_storage.g_bank[0].g_row[0].u_data.wr_addr[1]

The ECO stage read setup at -13.2 ps (27 endpoints) and hold at -4.6 ps
at FF (8), and left +3.6 and +2.1 ps with 27 cells, one of them a skew
buffer for the FIFO enable registers' leaf, and 131 Vt swaps.

The refit did not survive routing. Extracted, the flops spread over
62.9 ps at SS (257.2 to 320.1 ps), against 33.3 ps in the refit's last
round. A fresh global route of the same tree reads 65.4 ps, and the
extraction follows it leaf by leaf within 6 ps (standard deviation),
the upper levels 8 to 20 ps faster. The refit's rounds had read their
own incremental routes, whose parasitics did not show the edits as a
fresh route does. Run C11 (a probe from a copy of the flow, with a fresh
global route in every round) reads 31.3 ps in its last round and 31.0 ps
on a fresh global route of its tree, at SS and at FF. The flow now routes
every round afresh (commit 7fe0b87).

The results of run V15 are listed in the following table against run V13.

======================================= ======================= ==========================
Figure                                  Run V13 (runs C4-E11)   Run V15 (runs C9-E12)
======================================= ======================= ==========================
flop skew SS, tree stage (ps)           30.5 (placement)        33.3 (global route)
flop skew SS, fresh global route (ps)   47.8                    65.4
flop skew SS, extracted route (ps)      60.9                    62.9 (82.2 with the ECO's
                                                                skew buffer)
sign-off clock skew (ps)                55.6                    75.8
latest flop SS, extracted (ps)          333.8                   320.1 (339.8 with the
                                                                skew buffer)
register files ahead, SS/FF (ps)        75.0/49.5               47.2/28.4
clock slew TT, pins over 60 ps          78, worst 109.2 ps      2, worst 75.0 ps
trunk DRC (M4.W.3, M5.W.3)              4 and 6                 none
hold buffers (tree and global route)    805                     1,519
setup SS, sign-off (ps)                 -18.1 (12)              +3.3
hold FF and TT, sign-off (ps)           -13.7 (20), -8.1 (4)    +1.5, +5.0
router markers after the ECO stage      1                       2 (one short)
port skew SS (ps)                       21.9                    43.5 (50 allowed)
cells, final                            19,323                  20,181
utilization, final                      54.87%                  56.14%
wire (um)                               209,650                 211,172
IR drop                                 0.71%                   0.86%
======================================= ======================= ==========================

Still open after run V15: the flop skew (the goal is well under 50 ps
extracted), the latest flop over 300 ps, the hold buffers over a thousand,
the short at g_row[4], two clock pins of write gate clone 13 at 75.0 ps at
TT, and 18 to 19 SE pins of gate clones at up to 0.3835 ns against
0.32 ns. A split clone's SE pin joins its original's net, so the splits
lengthened those nets (net4898: 43 pins behind one BUFx24). The global-route stage stopped twice on later trees (runs C10 and
G11) with ODB-0373: gate cloning copied a port buffer and joined the copy
to its kept port net qbus_valid. The slice's setup repair there now runs
without gate cloning (commit 191a776), and on run C11's tree it left
setup at -12.8 ps and hold at FF at -0.4 ps with 1,273 hold buffers (run
G12). Run C11's route (run R11) was started from run G11, whose setup
repair had run without buffering as well (-20.2 ps, 1,273 hold buffers).

Run R11 routed to the end in 84 minutes at 4 threads, with 3 router
markers left,
and its extraction, before any ECO stage, gave the clock figures listed in the following table against run E12.

=========================== ================ ================
Figure, extracted           Run E12          Run R11
=========================== ================ ================
flops at SS (ps)            257.2 to 320.1   278.5 to 304.3
flop skew at SS (ps)        62.9             25.8
flop skew at FF (ps)        45.7             28.6
register file lead, SS (ps) 47.0             43.9
skew over every sink, SS    n/a              74.3
=========================== ================ ================

The refit on a fresh global route in every round therefore holds through
the detailed route. Run R11 was not taken through the ECO stage, final or
sign-off, and it was made from a scratch copy of the flow with the fix
of commit 7fe0b87 rather than by make.

Runs P9 to V24: The Slice by Make
=================================

The slice was built again by make from its synthesis netlist with the
committed flow (commit e1403dd): placement P9, tree C12, global route G13,
route R12 and ECO stage E13, signed off as run V24. Two faults of run V15
were fixed first. The scan-enable fanout tree is built again once the gate
clones are final (commit 1365899), since a split clone joined its
original's leaf (net4898, 43 pins). The ECO stage routes the nets of the
route's own remaining markers again with its touched nets (commit
e1403dd), since run V15's short had been carried through it.

Placement P9 reproduced run P8 exactly (52.52%, 17,054 cells, setup
+0.5 ps, hold -5.7 ps at FF). The tree was fitted on global-route
parasitics in four padding rounds::

    clock tree at global route: round 4, 514 leaves, flops 295.3 to 329.0 ps (mean 308.7), target 307.6 ps, widest gap 15.1 ps, 54 leaves padded again
    fanout tree of scan_en: 274 buffers removed, 6395 sinks
    fanout tree of scan_en: 541 buffers in 3 levels

The route left 7 markers after its seven iterations (6 metal spacing, 1
end-of-line keep-out). The ECO stage repaired 7 slew nets, set 2 clock
buffers for skew, and routed 70 nets, 4 of them from the route's markers,
in one pass of 50 minutes::

    eco_route: 4 nets of the routed database's markers routed again
    eco_route: pass 1, 3001 s: status routed violations 0 kept 0 iterations {652 27 18 6 6 0}

The results are listed in the following table against run V15.

======================================= ======================= ==========================
Figure                                  Run V15 (runs C9-E12)   Run V24 (runs P9-E13)
======================================= ======================= ==========================
flops SS, tree on global route (ps)     not read fresh          299.1 to 329.9 (30.8)
flops SS, extracted final (ps)          257.2 to 339.8          279.6 to 332.7 (53.1)
flop skew FF, extracted final (ps)      45.7                    30.8
register files ahead, SS (ps)           47.2                    46.0
clock slew TT, pins over 60 ps          2, worst 75.0 ps        0, worst 49.9 ps
port skew SS (ps)                       43.5                    41.5 (50 allowed)
hold buffers (tree and global route)    1,519                   36
router markers after the ECO stage      2 (one short)           0
setup SS, sign-off (ps)                 +3.3                    +8.5
hold SS / TT / FF, sign-off (ps)        n/a / +5.0 / +1.5       +0.4 / +5.5 / +1.0
slew pins over 320 ps                   19 (SE pins of clones)  1 (_14441_/B, 327.1 ps)
cells, final                            20,181                  19,853
utilization, final                      56.14%                  56.09%
IR drop VDD / VSS                       0.86%                   0.87% / 0.76%
======================================= ======================= ==========================

Run V24 gave SIGNOFF FAIL with 24 checks passed. routing, lvs and clocks
failed only because their pending rows had nothing left to cover (the
short and the clock slew are gone). electrical stayed open on one pin:
_14441_/B, an OR5x1 input 28 um from its OAI21x1_R driver, at 327.1 ps at
SS. The ECO's repair had fixed seven slew nets before its setup and hold
moves, and one of those moves left this one. Every level now runs the
Vt-swap stage after its ECO stage (commit 8fcaf11), which moves the driver
of a net over the slew limit to its LVT twin without a route.

The extracted flop skew at SS (53.1 ps) includes the registers behind the
ECO stage's two clock buffers for setup; the flops were not read without
them (run R11 read 25.8 ps before any ECO stage). The global route needed
36 hold buffers, against 1,273 for the same tree settings in run G12. The
scan-enable tree built over the clones is the only change to the tree
stage between the two, and the drop was not examined further.

The picture runs/img/fbwc_slice_final.png is the final layout of run V26.
