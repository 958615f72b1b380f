.. ===========================================================================
.. ingress_tree.rst : planned ingress clock tree, register file straps
.. ===========================================================================

==========================================================
Runs IP1 to IG2: Ingress Clock Tree, Grid and Port Buffers
==========================================================

The ingress of run E7 (sign-off run V11) was built with the tool's clock
tree. Its registers arrived 320.6 to 423.4 ps after the clock pin at SS,
its register files 19.2 ps after the flops' mean, and hold repair added
7,081 buffers at the tree stage. Its drop was 1.16% on VDD and 1.15% on
VSS at the port buffers' register files, against the partition's 1.0%, and
8 input ports had lost their buffers in repair. The ingress was placed
again from run E7's netlist (run IP1) with its own grid and port buffers,
given the planned tree of the slice in seven tries (runs IC1 to IC7), and
routed globally (runs IG1 and IG2). It was not routed in detail: a
detailed route of run IG2 at 6 threads (commit a98b180) was stopped by
hand in its second iteration (11,749 violations after the first), since
it could not end with the ECO stage and sign-off in the time left and a
second router on the machine needed its memory.
The flow is that of commit ce273b8, at 4 threads. Since then the trunk
wires have the default width at double spacing, as in the slice (run V13's
DRC), and the slice's tree code has changed (runs C8 to C11); neither has
been run on the ingress.

Cause: the tree
===============

The tool gave the 264 clock gates a tree of their own and built a tree of
two levels below each gate, while the 1,379 free registers got a tree of
their own::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 264 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1379 sinks.

Each register file's BUFx4 was then hung on a leaf net of the register
tree, since no earlier net came near its pins. The leaves arrive at about
290 ps, and the wires ran up to 75.6 um::

    macro clock g_port\[3\].u_queue.u_buffer_middle.u_macro  from clknet_5_30__leaf_core_clk  294.2 ps,  75.6 um (target 314.5 ps)

so the register files came 18.2 ps after the flops at the tree stage, and
their inputs took their hold from buffers.

Cause: the drop
===============

The drop of run V11 was read again with OpenROAD's analyze_power_grid on
the layout of run E7 (scripts/ir_estimate.tcl, with the grid built again
for each try), with V11's instance powers and 0.8 mW more on each register
file (scripts/ir_powers.py), the platform's layer resistances and the M6
pins as sources. It gave the same 1.16% on VDD at the same register file. Each
register file draws about 6.4 mW, which its 18 pairs of M4 bars take from
the one or two M5 pairs that cross it, each bar through a single via. With
four more M5 pairs over each register file the register files dropped
only 3.9 mV, but the worst VSS point moved to clock buffers on the row ends
beside the east register files (1.01%). The shared strap offset of 0.3 um
put the east macros' pairs on their halos, so those row ends were fed
along about 5 um of M1 and M2 rail.

Fix
===

The ingress has its own grid script (flow/fbwc_ingress/pdn.tcl). It adds
four M5 pairs at 2.16 um over each register file, the first 1 um inside
its pin edge, and starts the core's M5 pairs at the core's edge, so that a
pair stands just inside the row ends in front of every pin edge. The
drops on the layout of run E7 are listed in the following table.

====== ================================================ ======== ========
Try    Grid                                             VDD      VSS
====== ================================================ ======== ========
base   run E7's grid                                    1.16%    not read
t1     M5 pairs at 1.08 um over each register file      0.78%    not read
t2     M5 pairs at 2.16 um over each register file      0.78%    1.01%
t3     t2, core M5 pairs from the core's edge           0.59%    0.54%
====== ================================================ ======== ========

Every port but the clock keeps a BUFx4 with its port net kept
(port_buffer_cell), as in the slice: run IP1 kept 1,370 port nets.

The tree is the slice's (runs/slice_tree.rst), switched on by the
ingress's settings, with three changes that the column needed:

- trunk and branch stages of up to 90 um and 12 loads a level buffer, so
  that the trunk from the south pin to the sinks' centre (137.7 um) keeps
  two stages and the 688 leaves two levels;
- BUFx24 in place of BUFx12 for the trunk, the levels and the register
  file branches;
- register file branches that would start at the clock port or the
  first trunk stage start at one BUFx24 beside the port instead
  (macro_clock_root_buffer, a new setting of branch_macro_clocks that the
  slice does not set, so its tree is unchanged).

Tries
=====

Runs IC1 and IC2 ran the tree stage on the placement of run E7 (run P7),
the others on run IP1, whose flops stand where run P7's do (both have the
same global placement, and the port buffers came after it). The figures
are from the tree before repair (placement estimate): the flops' latency
and skew at SS, the register files' lead on the flops' mean, and the skew
over every sink with the register files.

====== ======================================== ============== ========= ======= ========== =========
Run    Tree                                     Flops SS (ps)  Skew SS   Lead SS Every sink Hold bufs
                                                                (ps)      (ps)    SS (ps)
====== ======================================== ============== ========= ======= ========== =========
K11    tool's tree (run E7)                     326.8-430.5    103.7     -18.2   103.7      7,081
IC1    slice's settings: 4 trunk stages,        352.1-383.9    31.9      62.4    87.8       stopped
       3 levels
IC2    75 um trunk stages, 12 loads a level     312.2-344.7    32.5      68.2    100.2      stopped
IC3    IC2 with clusters of 16 in 30 um         stopped        n/a       n/a     n/a        stopped
IC4    IC2 on run IP1                           312.9-345.1    32.2      67.9    100.6      2,624
IC5    IC4, BUFx24, branch root                 279.8-307.7    28.0      53.7    86.8       2,785
IC6    IC5, 90 um stages                        279.8-307.7    28.0      57.8    86.8       2,767
IC7    IC6, 50 um stages (3 trunk stages)       stopped        n/a       n/a     n/a        stopped
====== ======================================== ============== ========= ======= ========== =========

A BUFx12 stage cost 33 to 45 ps at SS whatever its wire in run IC1, and
the levels 50 to 64 ps, since each drove eight to nine loads spread over a
quarter of the column::

    clock_level_2_145/Y   BUFx12_ASAP7_75t_L   205.8 ps  (47.9, 71.1)  fanout 9
    clock_trunk_4/Y       BUFx12_ASAP7_75t_L   152.3 ps  (49.3, 116.5)  fanout 8

Run IC2 took the trunk to two stages and the levels to two, and its latest
unpadded leaf came at 303.7 ps against 356.1. Its flops then moved 28 ps
later after the register files' target was set: six branches hung on the
clock port and three on the first trunk stage, whose input came 15 ps
later with them. With the branches taken off the same tree, the flops
spread over 284.9 to 317.5 ps (mean 297.9) against 312.2 to 344.7 ps
(mean 325.9). Run IC3's clusters of 16 gave 1,133 leaves, three trunk
stages and three levels, and a latest leaf at 335.2 ps, and it was
stopped. Run IC5 put the branches on a root buffer and the tree on
BUFx24, which took the latest unpadded leaf to 283.6 ps. The flops still
moved 12.8 ps after the target (mean 278.5 to 291.3 ps), from the four
branches on the trunk's end and the root on the port. The three register
files of port 3 came late (252.9 to 263.9 ps against a target of 228.5
ps), since five stages of 75 um are the fewest from the root. Run IC6 let
the stages reach 90 um, which took them to four stages and 236.0 to 248.3
ps, and changed nothing else. Its latest flop is reached as follows::

    clock_trunk_1/Y        BUFx24_ASAP7_75t_L    45.3 ps  (68.9, 2.3)    fanout 2
    clock_trunk_2/Y        BUFx24_ASAP7_75t_L   113.9 ps  (49.9, 116.8)  fanout 13
    clock_level_1_65/Y     BUFx24_ASAP7_75t_L   191.2 ps  (29.6, 43.6)   fanout 9
    clock_level_0_8/Y      BUFx24_ASAP7_75t_L   238.4 ps  (45.4, 58.5)   fanout 12
    clock_pad_251_1/Y      BUFx2_ASAP7_75t_L    269.2 ps  (40.6, 60.1)   fanout 2
    ...g_entry[10].u_entry_gate.u_icg/GCLK       306.7 ps  (40.9, 60.3)   fanout 13

Run IC7 tried a third trunk stage (stages of 50 um), to shorten the 135 um
wire ahead of the second trunk buffer. Its latest unpadded leaf came at
301.5 ps against run IC6's 283.6 ps, and it was stopped.

Run IC6 was taken on (commit ce273b8). Hold repair at the tree stage found
1,422 endpoints and added 2,767 buffers, against 7,081 in run K11. Setup at
SS ends at -1.4 ps, on a port queue's head_single register.

Global route
============

Both trees routed globally without overflow. Run IG2, on run IC6, is the
build in the ingress's own folder. Its tree was read again on global-route
parasitics (the nets routed afresh in a session of their own), as listed
in the following table against the tree stage.

=================== ================= =================
Figure at SS        Tree stage (IC6)  Global route (IG2)
=================== ================= =================
flops (ps)          279.8 to 307.7    301.6 to 337.0
flop mean (ps)      291.3             317.1
flop skew (ps)      28.0              35.4
register file lead  57.8              70.8
every sink skew     86.8              104.1
=================== ================= =================

The routed estimate moves the flops 26 ps later and 7 ps wider, and the
register files 12.7 ps later, so that their lead grows to 70.8 ps.

The same reading gives the timing listed in the following table against
run G6 (run E7's global route), read alike. Run G6's reading finds the two
slew pins that failed in run V11 (load_slew17772/A and
g_port[0].u_input.reset_early_reg/QN, 332.6 ps), so it stands for the
routed checks fairly well.

============================== ================= =================
Figure                         Run G6            Run IG2
============================== ================= =================
setup at SS (ps)               -23.7             -24.3
hold at FF (ps)                -10.9             +3.2
hold at FF into register files +4.6              +13.8
slew pins over 320 ps at SS    2 (332.6 ps)      27 (359.8 ps)
============================== ================= =================

The 27 slew pins are all loads of one net, net9976, which a BUFx6f_R
(place9976) drives to 30 loads near (77.0, 32.1). Repair at global route
fixed 8 slew nets before its setup and hold repair, and slew was not
checked again after them.

Clock slew at TT was read the same way, with the typical libraries alone.
On run G6 (run E7's global route) it finds 29 clock pins over 60 ps, worst
87.2 ps at entry_signature[1599]_reg/CLK, the pin at which run V11 failed
with 82.6 ps. On run IG2 no clock pin is over 60 ps, and the worst is
56.9 ps at entry_signature[2888]_reg/CLK.

Results
=======

The figures of runs IP1 to IG2 are listed in the following table against
runs P7 to E7 and their sign-off, run V11.

========================== ================== ==================
Figure                     Runs P7 to E7, V11 Runs IP1 to IG2
========================== ================== ==================
cells after placement      46,596             47,959
utilization, placed        46.75%             47.39%
hold buffers, tree stage   7,081              2,767
hold buffers, global route 923                599
cells at global route      56,259             52,724
utilization, global route  51.06%             49.79%
global route overflow      0                  0
setup at SS, global route  -7.3 ps            -7.1 ps (TNS -17.9 ps)
hold at FF, global route   +7.3 ps            +6.5 ps
flops at SS, tree stage    326.8 to 430.5 ps  279.8 to 307.7 ps
flop skew at SS, tree      103.7 ps           28.0 ps
register file lead, tree   -18.2 ps           +57.8 ps
flops at SS, global route  not read           301.6 to 337.0 ps
flops at SS, final         339.5 to 450.8 ps  not routed
clock slew at TT, over 60  17 pins (V11)      none (global route)
input ports without buffer 8 (V11)            none
IR drop, VDD and VSS       1.16%, 1.15% (V11) 0.55%, 0.54% (estimate)
========================== ================== ==================

The hold buffers at the tree stage fell to 39% of run K11's. Every input
that the logic reads has a BUFx4 on a kept net, except scan_en, which
drives its own fanout tree, and the 36 unread quad bits and urgent pins
have none. The drop was estimated with OpenROAD on run IG2's layout, with
V11's instance powers where the name and master agree and each master's
mean otherwise (3,261 instances): 0.55% on VDD and 0.54% on VSS, worst at
the register files of ports 2 and 3. The sign-off's own ir check was not
run on this layout.

Not run
=======

- Detailed route, the ECO stage, final, the views and sign-off were not
  run, so none of the sign-off figures above is of this layout. The
  routed tree was not extracted: the slice's flops spread twice as wide
  after routing as at the tree stage (runs/slice_tree.rst), and the
  global-route reading here already puts the latest flops at 337 ps.
- Sign-off's own drop was not read, and slew and clock slew only on
  global-route parasitics. The slew of net9976 (27 pins, 359.8 ps) is
  left to the ECO stage's repair.
- The early sign-off run on run IP1's placement (taps, SDC, constrained
  paths, exceptions) gave SIGNOFF PARTIAL with its 4 checks passed.
- Setup at SS at global route misses by 7.1 ps after hold repair (repair
  had reached +0.1 ps before it). On the nets routed afresh the worst
  endpoints are port 0's queue ready and head_single registers (-24.3 and
  -21.2 ps).
- The slice was not placed or routed again. Its tree stage on run P8's
  placement was run with the flow of the main line and with this one up
  to the tree report, which came out the same (flops 248.6 to 279.1 ps,
  register files 60.6 ps ahead, as in run C4). The new branch acts only
  where a level sets macro_clock_root_buffer.

Runs IC8 to IG4: Trunk Width
============================

The main line's flow (commit 1365899) was run by make from run IP1's
placement (runs IC8 and IG3). Its trunk is at the default width with double
spacing, as the slice's since run V13, and its clock levels take equal
shares of the fanout. Read on global-route parasitics the same way as run
IG2, its flops came out 40 to 70 ps later and much wider:

=================== ================= ================= =================
Figure at SS        IG2 (2x width)    IG3 (1x width)    IG4 (3x width)
=================== ================= ================= =================
flops (ps)          301.6 to 337.0    343.6 to 407.6    273.9 to 319.2
flop mean (ps)      317.1             369.0             297.7
flop skew (ps)      35.4              64.0              45.3
flop skew at FF     not read          57.6              38.1
register file lead  70.8              88.7              61.5
hold buffers, tree  2,767             3,037             2,921
hold buffers, GR    599               1,036             375
setup at SS, GR     -7.1 ps           -12.5 ps          -13.4 ps
=================== ================= ================= =================

The tree stage's log shows the cause before any routing: the latest
unpadded leaf mean is 312.3 ps with the default width (IC8) and 266.1 ps
with three times the width (IC9), against 286.9 ps at twice the width
(IC6). The level cuts are not the cause. Run IC8's flow with the former
median cuts gave 325.1 ps, later still, so the equal shares stay. Twice
the width broke M4.W.3 and M5.W.3 in the slice (run V13), because the deck
forbids M4 to M7 wires whose width is an even multiple of the minimum. An
odd multiple is allowed, so the ingress trunk is now three times the
default width at double spacing (commit 030494f, run IC9 and its global
route IG4, both in a scratch copy of that flow). No route of such a trunk
has been checked for DRC yet.

Most hold buffers of the tree stage are on the quad inputs. Before repair,
run IC9's tree has 1,019 endpoints under 0 ps of hold at FF: 649 input
stage registers, 303 scan inputs, 34 register file inputs and 33 others.
The quad inputs' minimum delay is 0 ps at the reference register, whose
early arrival launches them, while the capture register's late arrival
with the 5% derate, the 8 ps hold uncertainty and 7.6 ps of hold time
leaves each 29 to 38 ps short. Each needs two or three hold buffers, which
make most of the 2,921. A minimum input delay that the top's own port
buffer and channel wire guarantee would remove most of them. It needs the
top's output budgets to match and flat timing to show it, and it was not
tried.

Run IG3 went on to the detailed route by make (commit 1365899, before the
width change), so its sign-off shows the default-width tree.

Its first ECO stage (run E14a) repaired setup from -20.6 ps (56 endpoints)
to +20.0 ps and 55 slew nets to none, added 38 cells, resized 127, swapped
331 to LVT, and routed its 421 nets clean in one pass of 3,020 s::

    eco_route: pass 1, 3020 s: status routed violations 0 kept 0 iterations {5000 232 112 2 0}

It then stopped with "invalid command name cells]" at eco.tcl line 187,
since the script had been edited while the session was reading it, and
make deleted its database. The stage was run again from the routed
database (run E14) at 8 threads.

Runs R13 to V27: The Ingress Routed and Signed Off
==================================================

Run IG3 (the default-width trunk, commit 1365899) was routed by make in
107 minutes at 6 threads with no marker left (run R13). The ECO stage was
run again after run E14a (run E14, commit 6ebf1fa), with the same repair
and a route of its 421 nets in 2,198 s at 8 threads, and then the Vt-swap
stage, which moved 5 cells (2 drivers of nets over the slew limit) and
took setup at SS from -2.2 ps to +0.9 ps without a route::

    eco: before, setup -2.2 ps at slow, hold 5.3 ps at fast
    eco: 2 drivers of nets over the slew limit swapped
    eco: 5 cells swapped; after, setup 0.9 ps at slow, hold 5.3 ps at fast

`signoff run signoff/fbwc_ingress.toml --record` gave SIGNOFF FAIL with 24
checks passed (run V25). ir, slack, clocks and electrical failed only on
their six pending rows from run V11, which had nothing left to cover. The
rows were removed, and the same command on the same database was run again
(run V27).

The results are listed in the following table against run V11 (run E7).

============================== =================== ===================
Figure                         Run V11 (run E7)    Run V25 (run E14)
============================== =================== ===================
setup at SS (ps)               -0.7 (2)            +0.9
hold at FF / TT / SS (ps)      -3.7 (5) at FF      +5.3 / +14.7 / +25.1
clock slew at TT               82.6 ps (17 pins)   56.7 ps (none over 60)
port skew at SS (ps)           not read            23.7 (50 allowed)
slew pins over 320 ps          2                   0 (worst 319.6 ps)
input ports without a buffer   8                   0
IR drop VDD / VSS              1.16% / 1.15%       0.79% / 0.66%
flops at SS, extracted (ps)    339.5 to 450.8      306.9 to 365.5
flop skew SS / FF (ps)         111.3 / not read    58.6 / 48.0
register files ahead, SS (ps)  -18.2               67.2
hold buffers (tree + GR)       7,081 + 923         3,037 + 1,036
cells, final                   56,259              53,910
utilization, final             51.06%              50.27%
power (mW)                     not read            93.2
============================== =================== ===================

Run V27 gave::

    SIGNOFF PASS fbwc_ingress: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The latest flops, at 365.5 ps, miss the 350 ps that the plan allows inside
a partition. That is the default-width trunk (run IG3); the flow now
builds the trunk at three times the width (runs IC9 and IG4), which is not
yet routed.

Run E20: the ingress rebuilt by make with the wide trunk
========================================================

On a new machine with an empty build folder, `make PNR_THREADS=6
final-fbwc_ingress abstract-fbwc_ingress` (commit 69b9d51) built the
ingress with the committed flow, whose trunk was then three times the
default width (run IG4's setting, commit 030494f). The signed-off
ingress (runs R13, E14, V27) had been routed from run IG3's tree at the
default width, so this was the first route of the wide trunk. Placement
gave run IP1's 47.39% and 47,959 cells again, the global route -13.4 ps of
setup at SS and +6.3 ps of hold at FF (run IG4's figures), and the
detailed route ended with no marker in 48 minutes.

The ECO stage read setup -51.9 ps at SS over 71 endpoints, hold -18.2 ps
at FF over 260 and 59 slew misses, and repaired them to +20.0 ps and
+2.0 ps with 405 cells added, 157 resized and 470 Vt swaps (run E14: 38,
127 and 331). Its route of 1,235 nets failed::

    eco_route: pass 1: status access violations none iterations {6454 290} (DRT-1231 at entry_signature[183]_reg/D)
    eco_route: pass 2, 1953 s: status access violations none iterations {6472 285} nets {_03017_}
    eco_route: pass 3, 2157 s: status violations violations 17 kept 0 iterations {6468 286 171 19 17 17 17 17}
    eco_route: pass 4, 1762 s: status violations violations 17 kept 0 iterations {17 17 17 17 17 17}
    eco_route: 17 router violations left after 4 passes

Every one of the 17 markers lies on the trunk nets clock_trunk_1_net and
clock_trunk_2_net, which the stage did not touch: 14 metal spacing
markers to the VDD and VSS rails on M1 and M2, and 3 non-rectangular
shapes on M4. The route stage's own report had none on them. The cause
inside the router was not found. The trunk is set back to the default
width (commit 6058a87), the setting of the signed-off ingress, and the
ingress is built again from its floorplan with it.

Run E22: the ingress of the whole-key compare routed
====================================================

`make PNR_THREADS=6 final-fbwc_ingress abstract-fbwc_ingress` built the
ingress of commit 6f68e41 (whole pixel key in every queue entry, compare
result registered, the three grant classes) from its floorplan, in the
core fixed at 96.066 x 223.830 um and with the trunk at the default
width. Placement is run IP4 (runs/ingress_place.rst). The detailed route
took 64 minutes and left no marker::

    [INFO DRT-0199]   Number of violations = 0.   (30653 8740 7481 574 81 7 7 0)

The ECO stage read setup -41.4 ps at SS over 32 endpoints and 57 slew
misses on the extraction, and repaired them with 8 cells added, 38
resized and 278 Vt swaps. Its route of 116 nets ended clean::

    eco_route: pass 1, 1850 s: status routed violations 0 kept 0 iterations {4220 359 159 23 6 6 0}

The stages are listed in the following table.

======================= ========== ========== ========== ========== ==========
Figure                  Placement  Tree       Global     ECO stage  Final
                        (IP4)                 route
======================= ========== ========== ========== ========== ==========
Setup at SS (ps)        +0.6       -0.8       -21.1      +19.6      +5.6
Hold at FF (ps)         +0.6       +7.0       -7.8       +2.3       +2.9
Hold at SS (ps)         +30.7      +15.9      +25.1      +11.5      +13.0
Utilization             57.03%     59.57%     60.19%     60.20%     60.20%
Cells                   59,311     65,041     66,820     66,828     66,828
======================= ========== ========== ========== ========== ==========

The global route added 1,509 hold buffers and had no overflow. The final
ingress has 11,745 flops and 4,012 taps, 24.5% of its cells in LVT and
none in SLVT, and setup at FF of +121.3 ps. Its layout picture is
runs/img/fbwc_ingress_final.png. The LEF and the three corner views were
written, each corner in a session of its own. The sign-off of this
database is run V46 (runs/signoff_runs.rst).

Run E24: clones of the key register gates
=========================================

Sign-off of run E22 failed only on clock slew at TT (run V46: 44 key
register clock pins at up to 79.2 ps against 60). An entry's 22 key
registers hang on one clock gate clone, and some entries were placed over
up to 21 by 26 um. The ingress now takes the wire stage after its Vt stage
(flow/Makefile.inc). The stage reads the clock pins at TT in a session of
its own (flow/pnr/clock_slew.tcl) and gives every gate with a pin over 55
ps the half of its registers away from it, through a clone placed at
their centre. `make PNR_THREADS=6 final-fbwc_ingress
abstract-fbwc_ingress` ran it on run E22's Vt-stage database::

    eco_wire: clock gate g_port\[3\].u_queue.g_queue\[1\].g_entry\[3\].u_key_gate.u_icg (79.2 ps at TT)
      gives 11 of 22 registers to a clone at (51.9, 141.1)
    eco_wire: 0 nets over the slew or capacitance limit
    eco_wire: 14 cells added
    eco_route: pass 1, 1720 s: status routed violations 0 kept 0 iterations {758 46 37 0}

The 14 gates read 55.2 to 79.2 ps at TT before the stage. The final
figures are listed in the following table.

================== ============ ============
Figure             Run E22      Run E24
================== ============ ============
Setup at SS        +5.6 ps      +5.5 ps
Hold at FF         +2.9 ps      +0.9 ps
Hold at SS         +13.0 ps     +13.0 ps
Cells              66,828       66,842
Utilization        60.20%       60.22%
================== ============ ============

The stage repairs no hold. The worst hold path at FF now starts at one of
the moved registers (entry_key[5361] into entry_key[4305], +0.9 ps). The
sign-off of this database is run V47.

Run IC10: the Clock Pin on the East Edge
========================================

The whole-key ingress clocked its latest flop 380.6 ps after the clock pin
at SS (run V47), against the 350 ps that the specification allows inside a
partition. On the tree of run E22, the path to the latest flop spent 133 ps
before the output of the second trunk stage: the 138 um wire from the
south pin cost 31 ps and left 95 ps of slew at that stage, which then took
57 ps into a 226 um net with 14 loads. The levels, the pad buffers (up to
three, 75 ps) and the clock gate follow. Larger gates and leaf buffers
gained 1 to 2 ps, and one or three levels instead of two were slower.

Run IC10 ran the tree stage on run E22's placement with core_clk moved to
the middle of the east edge, 59 um from the sinks' centre, so that the
trunk is one stage. The figures of the two runs are listed in the
following table.

=============================== ===================== =====================
Figure                          Run E22 (south pin)   Run IC10 (east pin)
=============================== ===================== =====================
flops at SS                     343.5 to 383.2 ps     272.5 to 325.3 ps
flop spread at SS and FF        39.7 and 31.9 ps      52.9 and 44.7 ps
register file lead at SS        59.8 ps               48.7 ps
clock buffers (pad buffers)     1,443 (1,209)         1,017 (799)
setup at SS, hold at FF         -0.8 and +7.0 ps      -3.1 and +7.4 ps
TT slew at flop clock pins      50.3 ps               50.2 ps
SS slew at level buffer inputs  124.6 ps              201.0 ps
=============================== ===================== =====================

The flops spread 13 ps more, since nine of the twelve register file
branches start on the trunk's end and are hung after the pad buffers,
and the trunk's single net (18 loads over 242 um) gives the farthest level
buffers slow edges. Neither breaks a limit of the level. The floorplan of
the level now puts core_clk among the status pins in the middle of the east
edge (run E25). The top must be built again for the moved pin.

Run E25: the Ingress with the Pointer Rule and the East Clock Pin
=================================================================

`make PNR_THREADS=8 final-fbwc_ingress abstract-fbwc_ingress` at commit
7f7f0b0's RTL with core_clk on the east edge rebuilt the ingress from
synthesis (2 hours 40 minutes). The edit route of the ECO stage (249 nets)
and of the wire stage (74 nets, 16 more gate clones) were clean in one
pass each. `make layout_targets-fbwc_ingress` on the final layout reads::

    PASS  insertion            core_clk 219.9 to 321.9 ps, mean 285.4, skew 102.0 over 11766 sinks
    FAIL  utilization          56.96% placed (target 46%)

The figures are listed in the following table against run E24.

============================== ==================== ====================
Figure                         Run E24              Run E25
============================== ==================== ====================
placement setup at SS          +0.6 ps (run IP4)    -1.0 ps
tree stage, flops at SS        343.5 to 383.2 ps    285.6 to 318.5 ps
setup at SS, final (flow)      +5.5 ps              +2.1 ps
hold at FF, final (flow)       +0.9 ps              +1.2 ps
latest sink, layout_targets    380.6 ps             321.9 ps
flops at SS, flow clock report not read             290.2 to 348.3 ps
cells, final                   66,842               66,889
utilization, final             60.22%               60.32%
============================== ==================== ====================

The flow's own clock report reads the latest flop at 348.3 ps, 26 ps later
than layout_targets, so the margin against 350 ps depends on which reading
sign-off takes. Its sign-off (run V49) was started on this database and
had not finished when this record was written.

Run E26: Clock Buffers Moved onto the Supply Straps (rejected)
==============================================================

Sign-off V49 on run E25 read 1.77% of drop on VDD and 1.53% on VSS
against 1.0%, at the register file branches' first BUFx24 stages beside
the east clock pin (x 95.4 um, where the logic strip's last strap pair
stands at x 93.0 um) and at branch stages at x 86.0 um in the macro rows,
where the register files' halos cut the VDD strap at x 87.6 um (the next
one stands at x 82.2 um). Two clock gate enable nets that the wire stage's
clones share read 342.7 ps of slew at SS against 320.

Two stages were added after the wire stage and run on run E25's routed
database (`make PNR_THREADS=8 final-fbwc_ingress abstract-fbwc_ingress`
with fbwc_ingress_ROUTED_DB set to 5_7_wire.odb):

* eco_power.tcl (5_6_power.odb): the flow's grid analysis at SS read the
  same spots as sign-off (strong buffers 1.57%; its worst cell, _95837_ at
  2.56%, draws almost nothing in sign-off's activity). The 38 clock
  buffers of drive 12 or more over 0.6% moved onto their nearest strap
  pair, with 2,255 logic cells around the new spots free to make room.
  The same analysis then read 0.74% at the worst strong buffer. The
  incremental global route finished with congestion and took the trunk
  rule off clock_trunk_1_net (GRT-0273); 805 nets routed clean in one pass
  (1,321 s).
* eco_wire.tcl again (5_7_wire.odb): 15 nets over a limit on the routed
  extraction, among them both shared enable nets (each given a buffer)
  and clock_trunk_1_net, which got a BUFx4 for 4 of its loads; 15 cells
  added, routed clean in one pass (1,341 s).

The final database read setup -242.6 ps at SS and hold -27.8 ps at FF
(flow), with the flops at 261.4 to 411.9 ps at SS against 290.2 to 348.3
ps in run E25: the moved trunk lost its rule and its buffer in the trunk
delays part of the tree. The run was rejected and the ingress's route
stage is run E25's again (its final database and views were written once
more from the same wire stage). eco_power.tcl stays in flow/Makefile.inc
as a stage that no level takes, and the second wire pass is now the
ingress's 5_6_wire stage, on the first wire stage's output. What the run shows:

* the second wire pass mends the shared enable nets;
* moving the branch stages lowers the flow's reading of the drop below
  the limit, but packing 14 BUFx24 into the east logic strip congests it
  and disturbs the trunk. The drop has its cause in the grid: no strap
  pair between x 93.1 um and the east edge in the logic strips, and the
  VDD strap at x 87.6 um cut by the halos. A strap pair at the east edge
  of each strip and VDD straps clear of the halos need a new floorplan
  and a rebuild of the level, which this run did not make.

Run IC11: Two More Strap Pairs in the Ingress Grid
==================================================

The ingress's grid (flow/fbwc_ingress/pdn.tcl) now has one more M5 pair
at x 85.2 um, 2.1 um west of the east register files' halos, which cut
the VDD strap at x 87.6 um in front of them, and one at x 95.5 um, at the
east edge of the logic strips, where the register file branches start
beside the clock pin. In the macro rows the second pair falls over the
register files, and the grid leaves it out there.

Run E25's netlist was taken through floorplan, placement and the clock
tree with the new grid, outside make, at 6 threads. Placement and the
tree came out as in run E25 (setup -1.0 ps after placement, +0.1 ps after
the tree, flops at 285.6 to 324.6 ps at SS in both), since M5 straps do
not enter placement. The flow's grid analysis (analyze_power_grid at SS,
placement estimate, the flow's default activity) on both tree databases
reads:

=========================== ============================== ==============================
Figure                      Run E25 grid                   Run IC11 grid
=========================== ============================== ==============================
worst clock buffer          1.57% (clock_trunk_1)          0.97% (clock_level_0_57)
instances over 1.0%         41                             8
clock buffers over 1.0%     11                             0
=========================== ============================== ==============================

The 8 instances still over 1.0% stand around _95837_ at (35.4, 220.6) um,
which draws power in the flow's default activity and almost none in the
sign-off's (run V49 read 0.03% there). The routed level and its sign-off
with the new grid were not run: the next build of the ingress starts from
its floorplan.

Run E27: the Ingress with the New Grid and the Second Wire Pass
===============================================================

`make PNR_THREADS=8 final-fbwc_ingress abstract-fbwc_ingress` at commit
59e0fcf built the ingress from its floorplan with the two more strap pairs
of run IC11 and the second wire pass (5_6_wire). Placement and the tree
came out as in runs E25 and IC11 (59,148 cells at 56.96%, setup +0.1 ps
after the tree). The stages read (flow, SS setup and FF hold):

=================== ========= ========= ======== ================================
Stage               Setup     Hold FF   Cells    Route
=================== ========= ========= ======== ================================
global route        -4.5 ps   +1.1 ps   66,661   no overflow
detailed route      n/a       n/a       66,661   0 violations, 47 minutes, 24.1 GB
repair stage        +20.0 ps  +2.1 ps   66,671   clean in one pass
Vt stage            +3.9 ps   +2.4 ps   66,671   routing kept
wire stage          +3.9 ps   -10.1 ps  66,687   16 gate clones, clean in one pass
second wire pass    +3.7 ps   -0.9 ps   66,689   2 enable nets buffered, clean in one pass
final               +3.3 ps   -0.9 ps   66,689   60.26%
=================== ========= ========= ======== ================================

The second wire pass buffered the two enable nets that a gate and its
clone share (g_port[1].u_queue.g_queue[3].g_entry[2] and
g_queue[2].g_entry[3]). Its LEF is the same as run E25's, line for line.
Its sign-off is run V51: every check passed but hold, which one scan path
missed by 0.93 ps at FF, with the drop at 0.834% (1.768% in run V49) and
no pin over its slew limit.

Run E29: the Repair Stage after the Wire Passes
===============================================

The wire passes' clones and buffers had moved hold at FF after the
repair stage had run, so the ingress now ends with the repair stage again
(eco.tcl on 5_6_wire, the new 5_7_eco stage).
`make PNR_THREADS=8 final-fbwc_ingress abstract-fbwc_ingress` on run E27
read setup +3.3 ps and hold -0.9 ps at FF (1 endpoint) on the extraction,
and +20.0 ps and +2.4 ps after its repair: 2 cells added, 31 resized and
120 Vt swaps. The route of 462 nets was clean in one pass. The final
database reads setup +17.4 ps at SS and hold +1.8 ps at FF (flow), 66,691
cells at 60.27%. `make layout_targets-fbwc_ingress` on run E27 read the
insertion at 224.8 to 314.3 ps at SS (mean 290.5, skew 89.5 ps over 11,766
sinks), within 350. Its sign-off is run V53.

Run E31: the Ingress Rebuilt on a New Machine
=============================================

The machine that held every build was replaced, and its build folder with
it. `make PNR_THREADS=8 final-fbwc_ingress abstract-fbwc_ingress` at
commit 4479a46 rebuilt the ingress from synthesis beside the slice (run
E30) and revision C's patch (run X85, 4 threads). Synthesis, placement
and the tree gave run E27's figures again (55,523 cells from synthesis;
59,148 at 56.96% placed; 65,330 cells, setup +0.1 ps and hold +5.6 ps at
FF after the tree), but the global-route stage did not repeat: from the
same tree it read setup -26.3 ps at SS, hold -2.6 ps at FF and 66,903
cells, where run E27's record reads -4.5 ps, +1.1 ps and 66,661, with no
overflow in either. The stages' times on this machine were:

=================== =========== ===========================================
Stage               Wall time   Result
=================== =========== ===========================================
global placement    14 minutes
placement           4 minutes   59,148 cells, 56.96%
clock tree          46 minutes  65,330 cells, setup +0.1 ps, hold +5.6 ps
global route        14 minutes  66,903 cells, no overflow, setup -26.3 ps
detailed route      107 minutes 0 violations after 8 iterations, 24.0 GB
repair stage        127 minutes 66,914 cells, setup +20.0 ps, hold +2.4 ps (placement-free repair; 3 route passes)
Vt stage            4 minutes   setup +2.7 ps, hold +3.3 ps on its extraction
=================== =========== ===========================================

The repair stage read setup -55.0 ps at SS (51 endpoints) and hold
+7.0 ps at FF on the extraction, and +20.0 ps and +2.4 ps after its
repair (11 cells added, 82 resized, 315 Vt swaps). Its first route pass
stopped at 40% on DRT-1231 (no access point at
g_port[1].u_queue.g_queue[0].g_entry[15].wait_slot[0]_reg/SE), and
eco_route.tcl took that net's wires off and routed again; the second pass
stopped on DRT-1231 at g_port[3].u_input.stage_data[130]_reg/SE, and the
third routed clean. The wire stage (5_5_wire) was routing when the work
was landed, so run E31 has no final database, views or sign-off.

Views written from the tree stage (abstract.tcl on 4_cts.odb, with the
placement's wire estimates) give the registers a mean core_clk latency of
350.9 ps at SS, 290.1 ps at TT and 257.0 ps at FF, where `make
layout_targets` read a mean of 290.5 ps at SS on the routed run E27: a
top built on such views would line its trunk up about 60 ps off, so the
top waits for the ingress's final views.

Run E33: the Ingress Rebuilt at 12 Threads
==========================================

The machine was replaced again, with its build folder.
`make PNR_THREADS=12 final-fbwc_ingress abstract-fbwc_ingress` at commit
1cb13aa rebuilt the ingress from synthesis, beside the slice (run E32, 8
threads) and revision C's and B's patch runs (X86 to X92). Every stage
that finished gave run E27's figures again, the global route included,
which run E31 at 8 threads had not repeated. The stages' wall times and
figures (flow, SS setup and FF hold) are listed in the following table.

=================== =========== ======== ========= ========= ==================================
Stage               Wall time   Cells    Setup     Hold FF   Note
=================== =========== ======== ========= ========= ==================================
synthesis, plan     7 minutes   55,523
global placement    16 minutes
placement           3 minutes   59,148                       56.96%
clock tree          43 minutes  65,330   +0.1 ps   +5.9 ps
global route        12 minutes  66,661   -4.5 ps   +1.1 ps   no overflow
detailed route      84 minutes  66,661   n/a       n/a       0 violations after 8 iterations, 25.3 GB
repair stage        47 minutes  66,671   +20.0 ps  +2.1 ps   10 added, 126 resized, 445 Vt swaps; clean in one pass
Vt stage            3 minutes   66,671   +3.9 ps   +2.4 ps   routing kept
=================== =========== ======== ========= ========= ==================================

The detailed route's first iterations read 29,750, 7,871 and 7,110
markers. The repair stage's route pass took 34 minutes, 25 of them in
its first two iterations, which the router runs over the whole level
(6,818 and 505 markers) however few nets the stage changed. The wire
stages then gave run E27's figures as well:

=================== =========== ======== ========= ========= ==================================
Stage               Wall time   Cells    Setup     Hold FF   Note
=================== =========== ======== ========= ========= ==================================
wire stage          35 minutes  66,687   +3.9 ps   -10.1 ps  16 gate clones; 939, 50, 41, 0 markers
second wire pass    31 minutes  66,689   +3.7 ps   -0.9 ps   2 enable nets buffered; 68, 1, 1, 0 markers
=================== =========== ======== ========= ========= ==================================

The last repair stage (5_7_eco) was running when the work was landed,
4 hours 50 minutes after the start, with the final stage, the views and
the sign-off still to run. So one session from an
empty build folder does not reach a signed-off ingress, and run E33 has
no final database, views or sign-off.

Run E34: the Wire Edits in the Ingress's ECO Stage
==================================================

Run E33's stage times put the ingress's rebuild from an empty build
folder past one working session: its four route passes after the
detailed route (repair, two wire passes, the repair again) took 30 to
35 minutes each. At commit b8f624d the ingress's first ECO stage makes
the wire stage's edits ahead of its repair (flow/fbwc_ingress/eco_stage.tcl,
flow/pnr/wire_edits.tcl): the clock gates over the clock slew limit at TT
on the routed extraction get their clones before any parasitics are set,
each clone's enable pin a buffer beside the gate, and the routed nets over
a slew or capacitance limit their buffers; the repair then runs on the
routed extraction without the nets that the clones touched, which keep
the placement estimate. The wire stage follows the Vt stage and ends the
chain. `make PNR_THREADS=12 final-fbwc_ingress abstract-fbwc_ingress`
rebuilt the ingress from its floorplan, with the synthesized netlist of
the same RTL already in the build folder. The stages read (flow, SS setup
and FF hold):

=================== =========== ======== ========= ========= ==================================
Stage               Wall time   Cells    Setup     Hold FF   Note
=================== =========== ======== ========= ========= ==================================
floorplan           2 minutes   55,523
global placement    14 minutes
placement           3 minutes   59,148   -1.0 ps   +0.1 ps   56.96%
clock tree          40 minutes  65,330   +0.1 ps   +5.9 ps
global route        11 minutes  66,661   -4.5 ps   +1.1 ps   no overflow
detailed route      72 minutes  66,661   n/a       n/a       0 violations after 8 iterations
ECO stage           59 minutes  66,769   +20.0 ps  +2.0 ps   17 gate clones, 4 wire buffers, 126 resized, 438 Vt swaps; 108 added
Vt stage            4 minutes   66,769   +1.8 ps   +2.3 ps   routing kept, 2 swaps
wire stage          40 minutes  66,771   +1.8 ps   +2.3 ps   2 enable nets buffered
final               4 minutes   66,771   +1.8 ps   +2.3 ps   60.28%
=================== =========== ======== ========= ========= ==================================

Every stage up to the detailed route gave run E33's figures again. On
the routed extraction the ECO stage read setup -39.4 ps at SS (77
endpoints), hold -10.6 ps at FF (43 endpoints) and 36 slew misses on 4
nets after the clones; the 4 wire buffers cleared the slew misses, and
the repair put setup at +20.0 ps and hold at +2.0 ps on its estimates.
Its edits took 8 minutes and its one route pass 51 minutes, clean after
9 iterations (8,091, 593, 392, 79, 16, 8, 6, 6, 0 markers for 575
nets). The stage's own log was overwritten by a later make that was
stopped at once (a stamp of a file added to the stage's inputs after the
run had started); these figures come from that log as it was read
during the run, its route log and its figures file.

The enable buffers did not do what they were for. Once routed again,
the enable nets of two of port 1's key gates read 354.2 and 320.45 ps of
slew at SS against 320 (g_port[1].u_queue.g_queue[1].g_entry[2] and
g_queue[3].g_entry[8]), and the wire stage buffered both, with a route
pass of 34 minutes (46, 3, 3, 0 markers); setup and hold stayed at
+1.8 ps and +2.3 ps. Since that pass came after the repair, its edits
have no repair of their own, and the final figures above are those of
the extraction after them.

The final stage ended 4 hours 8 minutes after the start, against 4 hours
50 minutes for run E33 to its second wire pass, and three route passes
fewer ran. `make layout_targets-fbwc_ingress` on the final layout read::

    FAIL  utilization          56.96% placed (target 46%)
    NOTE  final_utilization    60.28% final, +7623 cells and +3.33 points after placement
    PASS  slvt_share           RVT 75.1%, LVT 24.9%, SLVT 0.0% of 66771 cells
    PASS  insertion            core_clk 228.0 to 317.7 ps, mean 293.3, skew 89.7 over 11766 sinks

so every sink is within 350 ps of the partition's clock pin at SS. The
layout picture is runs/img/fbwc_ingress_e34_final.png, and the sign-off
of run E34 is run V57 (runs/signoff_runs.rst).

Run E35: the Wire Stage Again on Run E34
========================================

The ingress now ends with the wire stage run a second time on its own
result (5_6_wire, commit e93aca8), for the net that run V57 found over the
slew limit after the first wire pass's route. The stage was run by hand
with make's recipe (eco_wire.tcl on a copy of run E34's 5_5_wire.odb, in
a build folder of its own, 12 threads for its route pass), and the final
stage after it likewise. It read the one net over the limit on its
extraction and buffered it::

    wire_edits: 1 nets over the slew or capacitance limit
    wire_edits: g_port[1].u_queue.g_queue[0].g_entry[8].u_key_gate.enable (_58076_/Y) gives 2 loads to eco_wire_1 at (40.8, 86.5)
    eco_route: pass 1: status routed violations 0 kept 0 iterations {39 1 1 0}

The final stage then read 66,772 cells at 60.28%, setup +2.5 ps at SS and
hold +3.0 ps at FF, and its report of nets over a slew or capacitance
limit (6_final.drv.rpt) is empty. The route pass was started at 3
threads beside the sign-off of run E34, stopped after 8 minutes and run
again at 12 threads, where it took 36 minutes. `make
layout_targets-fbwc_ingress fbwc_ingress_OUT=FOLDER` on run E35 read::

    FAIL  utilization          56.96% placed (target 46%)
    PASS  slvt_share           RVT 75.1%, LVT 24.9%, SLVT 0.0% of 66772 cells
    PASS  insertion            core_clk 224.6 to 314.8 ps, mean 290.5, skew 90.2 over 11766 sinks

Its sign-off is run V58 (runs/signoff_runs.rst).
