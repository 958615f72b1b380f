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
