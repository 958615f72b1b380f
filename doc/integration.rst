.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

=====================================
Terebellum-FBWC Integration Notes
=====================================

1. Block
========

fbwc_top is delivered as one hardened block of 377.190 x 251.640 um in
ASAP7, routed on M1 to M7, with its supply straps on M9. It holds the
ingress partition (u_ingress), four slice partitions (u_slice0 to
u_slice3) and the top's own logic. Its function, ports and registers are
given in the Terebellum-FBWC Interface Specification, and its floorplan and
clocking in the Terebellum-FBWC Design Plan, sections 7 and 9.

The block is delivered in three revisions. Revision A is the base. The
late changes are made as ECOs on the routed databases, with the floorplan,
pins, clock tree and power grid frozen, so every revision has the same
outline, LEF pins and pin order. The revisions are listed in the following
table with the build folders that their views are taken from.

======== ====================================== ======================== ======================== ======================
Revision Change                                 Top                      Ingress                  Slice
======== ====================================== ======================== ======================== ======================
A        base                                   build/fbwc_top           build/fbwc_ingress       build/fbwc_slice
B        A and the urgent grant (ingress only)  build/rev_b/fbwc_top     build/rev_b/fbwc_ingress build/fbwc_slice
C        B and early eviction (slice only)      build/rev_c/fbwc_top     build/rev_c/fbwc_ingress build/rev_c/fbwc_slice
======== ====================================== ======================== ======================== ======================

In revision A the quadN_urgent pins are not read. Revision B serves the
urgent ports first in each slice's grant. A normal port can then wait
without bound at a slice for as long as urgent ports keep requesting it,
and with every urgent pin at 0 the block behaves exactly as revision A.
Revision C lets a slice start evicting its least recently written tile
while at most two entries are free and its eviction buffer is idle, so
that a quad of a new tile no longer waits behind eviction reads. In every
revision the memory contents at the end of any run, and the order of the
writes to one pixel, are those of revision A. The interface specification gives both changes in full.

2. Views
========

Each revision's views are built by make into build/handoff/REVISION/
(section 9) and are not kept in the repository. They are listed in the
following table.

=================== =========================================== ==============================================
View                Files                                       Source
=================== =========================================== ==============================================
Layout              fbwc_top.gds                                top's final database, with the partitions' GDS
Abstract            fbwc_top.lef                                write_abstract_lef on the top's database
Timing, block       fbwc_top_SS.lib, _TT.lib, _FF.lib           write_timing_model, one corner a session
Timing, partitions  fbwc_ingress_SS.lib, fbwc_slice_SS.lib,     the partitions' own views, as the top read them
                    and their _TT and _FF twins
Netlists            fbwc_top.v, fbwc_ingress.v, fbwc_slice.v    final database of each level
Parasitics          LEVEL_SS.spef, LEVEL_TT.spef, LEVEL_FF.spef extraction of each level's final database
                    for each of the three levels
Constraints         fbwc_top_func.sdc, fbwc_top_shift.sdc       write_sdc from the committed constraints
Pin order           fbwc_top.pins                               scripts/pin_order.tcl on the top's database
Contents            MANIFEST                                    make handoff (checksum and size of every file)
=================== =========================================== ==============================================

The corners are SS (0.63 V, 100 C), TT and FF of the ASAP7 libraries. The
timing views are written from the routed and extracted databases with
propagated clocks, from the func constraints with scan_en left free, so
that the shift paths are modelled at the functional period as well. The
drivers of the clock ports are left out of these views, because
write_timing_model would add their delay to every arc. The chip's own
clock driver is then timed once, by the chip.

The register files have a typical timing view only, which the constraints
derate by 10% at SS and FF. Every timing figure through a register file,
in the views as in this document, is therefore an estimate.

ASAP7 has one set of extraction rules, so the three SPEF files of a level
carry the same parasitics, and the corners differ only in their Liberty.
Every net with a load is annotated. The drivers without parasitics drive
nothing: the clock tree's dummy loads (clkload cells), the unread inputs
(axi_bid[1:0] and axi_bresp[0] at the top, the stamp bits of quadN_data
and, in revision A, quadN_urgent at the ingress) and 104 unused read data
outputs of the ingress's register files.

The netlists hold every instance of the database, taps, fillers and decaps
included. These have no timing view and no signal pin, so a timer reads
them as empty black boxes. The top's netlist instantiates fbwc_ingress
and fbwc_slice, whose netlists and SPEF files complete it for flat
timing. For timing with the
partitions as models, the top's netlist is read with the partitions'
Liberty views.

The SDC files are written by the timer from constraints/fbwc_top_func.sdc
and constraints/fbwc_top_shift.sdc on the top's final database, in ps and
fF. scan_en is held at 0 by case analysis in func and is a timed input in
shift, as sign-off has it. Each port budget is relative to the clock arrival at one register of
the top (the -reference_pin of set_input_delay and set_output_delay),
chosen nearest the registers' mean latency at SS and at FF (section 4).
In revisions A and B built on run E18 it is
u_axi_master.u_w_fifo.entries[550]_reg for core_clk and
u_ring_node.ack_header[1]_reg for ring_clk. Read in sta with the top's
netlist and SPEF and the partitions' Liberty views, the files give the
slack of sign-off run V38: +6.7 ps of setup at SS and +2.4 ps of hold at
FF.

3. Clocks
=========

The clocks are listed in the following table.

=========== =========== ============ ========================== =====================
Pin         Func period Shift period Uncertainty (setup, hold)  Relation
=========== =========== ============ ========================== =====================
core_clk    1.0 ns      10 ns        30 ps, 8 ps                asynchronous to ring
ring_clk    10 ns       10 ns        30 ps, 8 ps                asynchronous to core
=========== =========== ============ ========================== =====================

core_clk enters on the south edge at 226.236 um, under the channel between
the slice columns, and ring_clk on the north edge at 184.272 um (section
7). Every path between the two clocks ends in a two-flop synchronizer or
carries data held stable across one, and is bound by 1.0 ns without a
hold check.

The insertion delay of core_clk was measured flat, with every level's
netlist and extracted parasitics, by make flat_timing on the final
databases of runs E13 (slice), E14 (ingress) and E18 (top). It is listed
in the following table from the block pin to the register and register
file clock pins of each group.

============================ ====== ===================== ========= ===================== =========
Sinks                        Count  SS (ps)               Mean (ps) FF (ps)               Mean (ps)
============================ ====== ===================== ========= ===================== =========
every sink                   37,075 334.7 to 545.9        467.8     208.8 to 332.8        293.4
top's own registers          4,416  440.8 to 464.7        450.4     268.9 to 299.6        281.8
u_ingress                    8,923  334.7 to 439.6        408.5     208.8 to 299.1        273.2
u_slice0                     5,934  427.4 to 530.3        488.7     250.9 to 314.4        295.9
u_slice1                     5,934  433.0 to 535.9        494.3     254.9 to 318.5        300.0
u_slice2                     5,934  424.7 to 527.7        486.1     257.6 to 321.1        302.6
u_slice3                     5,934  443.0 to 545.9        504.3     269.2 to 332.8        314.3
ring_clk, every sink         184    84.9 to 93.3          87.5      45.4 to 52.5          47.9
============================ ====== ===================== ========= ===================== =========

The specification allows at most 590 ps of insertion and 100 ps of skew.
Insertion is met at every sink. Skew is missed: 211.2 ps at SS and 124.0
ps at FF over the block, since each partition alone spans 102.9 to 104.9
ps at SS, its register files leading its flops, and stands as an open
item (section 8). The partitions' clock pins are reached in 114.7 ps
(u_ingress) and 230.5 to 248.8 ps (the slices) at SS, against the plan's
240 ps (make layout_targets on run E18).

4. Port Budgets
===============

Each budget is the delay allowed outside the block. It counts from the
clock arrival at the block's registers, at the register nearest their
mean latency (450.4 ps at SS and 281.8 ps at FF in run E18, section 3), so
the neighbours' registers must be clocked at that latency. The budgets of
the func mode are listed in the following table.

================================================== ======== =========== ============
Ports                                              Clock    Input delay Output delay
================================================== ======== =========== ============
quadN_valid, quadN_data, quadN_urgent, flush_req   core_clk 0 to 520 ps
quadN_ready, flush_done                            core_clk             0 to 520 ps
axi_awready, axi_wready, axi_bvalid, axi_bid,      core_clk 0 to 380 ps
axi_bresp
every other axi_* pin                              core_clk             0 to 380 ps
ring_in_valid, ring_in_data                        ring_clk 0 to 4.5 ns
ring_out_valid, ring_out_data                      ring_clk             0 to 4.5 ns
scan_in[21:0], scan_out[21:0]                      core_clk 0 to 500 ps 0 to 500 ps
scan_in[22], scan_out[22]                          ring_clk 0 to 4.0 ns 0 to 4.0 ns
================================================== ======== =========== ============

In the shift mode core_clk runs at 10 ns. The scan budgets of chains 0 to
21 grow to 4.0 ns, and the other budgets stay as written. scan_en changes
only while the clocks run at the shift period. In shift it has 0 to 4.0 ns
against core_clk and against ring_clk, and is timed to every SE pin, with
one shift period between the clocks through it. Every input, the clock pins
included, is driven by a BUFx4_ASAP7_75t_R, and every output carries
10 fF. Cells and nets are derated by 5% early and late.

core_rst_n and ring_rst_n are asynchronous. Each must reach its first
flop within 1.0 ns and has no hold check. ring_rst_n also clears
ring_out_valid without a clock edge, within 5.0 ns.

The block's final layout meets the input and output budgets in sign-off
run V38, which times the partitions by their Liberty views. Timed
flat (make flat_timing on runs E13, E14 and E18), 13 quad inputs into the
ingress miss setup at SS by up to 38.5 ps (section 8).

5. Resets
=========

Each reset is active low and asynchronous to its clock. Its assertion and
release are synchronized to that clock, except that core_rst_n forces
axi_awvalid and axi_wvalid low at once, and ring_rst_n ring_out_valid.
Both must be held low for at least 40 ns, which is 4 ring_clk cycles and
40 core_clk cycles, with both clocks running. core_rst_n is also the ARESETn of the AXI subordinate that the
block writes to, which must be held in reset with it. The resets are
listed in the following table.

=========== ========= ========== ===============================================
Pin         Clock     Minimum    Effect at the pins
=========== ========= ========== ===============================================
core_rst_n  core_clk  40 ns      quadN_ready and axi_bready fall within 6 edges
                                 and stay 0 for at least 8 cycles after release.
                                 axi_awvalid and axi_wvalid are 0 while it is
                                 low. Registers, tiles and held quads are lost.
ring_rst_n  ring_clk  40 ns      ring_out_valid is 0 while it is low and for 4
                                 ring_clk cycles after release. Registers,
                                 tiles and quad and AXI traffic are unchanged.
=========== ========= ========== ===============================================

The first quad may be presented in the first cycle after core_rst_n rises
and is accepted once software has set CTRL.ENABLE. The first ring frame
may be sent 4 ring_clk cycles after ring_rst_n rises. The behaviour of
each reset alone is given in the interface specification, section 5.

6. Power
========

The sign-off power check times the final netlists at the typical corner
with the activity of the bench's sustained workload. Its figures are
listed in the following table with the static IR drop of each level
against its share of the specification's 3%.

============ ========== ===================== ======================== ====== ======
Level        Power (mW) Macro power (mW)      IR drop                  Share  Run
============ ========== ===================== ======================== ====== ======
fbwc_top     365.7      52.8 (48 macros)      1.06% VDD, 1.11% VSS     2.0%   V12
fbwc_top     373.5      52.8 (48 macros)      8.14% VDD, 1.13% VSS     2.0%   V28
fbwc_top     not read   52.8 (48 macros)      1.09% VDD, 1.13% VSS     2.0%   V33
fbwc_top     373.8      52.8 (48 macros)      1.09% VDD, 1.13% VSS     2.0%   V38
fbwc_ingress 93.2       9.6 (12 x 0.8)        0.79% VDD, 0.66% VSS     1.0%   V27
fbwc_slice   67.9       10.8 (9 x 1.2)        0.87% VDD, 0.76% VSS     1.0%   V26
============ ========== ===================== ======================== ====== ======

The block's figure holds the partitions' own figures and the top's logic.
The macro power is an estimate, 1.2 mW for each 128x64 register file in
the slices and 0.8 mW for each 64x64 in the ingress, so every power and
drop figure here is an estimate too. The block draws about 3.9 W/mm2 (run
V12). VDD and VSS are straps on M9, 1.6 um wide at a 6.4 um pitch (run
I2). The drop above is computed with the supply fed over every M9 strap,
since the bumps are placed by the chip. The top of run V28 missed its
share on one rail of the south channel, which met the grid only in the
channels. The grid of runs E16 and E18 meets its share.

7. Pin Order
============

The pin order is generated by scripts/pin_order.tcl from the top's final
database into fbwc_top.pins of each revision's views. That file is the
full list: every signal pin with its direction, edge, layer, offset and
order. The offset is that of the pin's centre from the die's lower-left
corner, along y on the west and east edges and along x on the south and
north edges, in um. The order counts from the same corner, from 1 on each
edge.

The west pins face their ingress pins on the same layer and track, so the
quad buses keep the ingress's bit order. The pin placer put the east,
north and south pins in no bit order. The pins are summarized in the
following table, one row for each bus and each single pin, as the same
script writes it. make handoff fails when the layout no longer matches it.

.. Table as written by scripts/pin_order.tcl into pin_order.rst


=================== ===== ====== ================== ==========
Pins                Edge  Layer  Offset (um)        Order
=================== ===== ====== ================== ==========
quad0_urgent        west  M4     51.612             1
quad0_data[175:0]   west  M4     51.708 to 68.700   2 to 179
quad0_valid         west  M4     53.628             22
quad0_ready         west  M4     55.740             44
quad1_urgent        west  M4     107.484            180
quad1_data[175:0]   west  M4     107.580 to 124.572 181 to 358
quad1_valid         west  M4     109.500            201
quad1_ready         west  M4     111.612            223
flush_req           west  M6     125.648            359
flush_done          west  M6     125.776            360
quad2_data[175:0]   west  M4, M6 126.672 to 180.540 361 to 539
quad2_ready         west  M4     140.604            528
quad2_valid         west  M4     140.700            529
quad2_urgent        west  M4     179.772            531
quad3_data[175:0]   west  M4, M6 182.652 to 236.508 540 to 718
quad3_ready         west  M4     196.668            707
quad3_valid         west  M4     196.764            708
quad3_urgent        west  M4     235.740            710
scan_out[22:0]      south M5, M7 79.452 to 139.356  1 to 48
scan_in[22:0]       south M5     79.548 to 139.164  2 to 44
scan_en             south M5     80.220             9
core_rst_n          south M5     138.492            32
core_clk            south M5     226.236            49
axi_bid[1:0]        east  M4     0.732 to 0.828     1 to 2
axi_bresp[1:0]      east  M4     0.924 to 122.172   3 to 174
axi_wdata[255:0]    east  M4, M6 108.752 to 135.036 4 to 361
axi_wvalid          east  M6     108.880            5
axi_wstrb[31:0]     east  M6     109.008 to 112.976 6 to 37
axi_wready          east  M6     113.104            38
axi_wlast           east  M6     113.232            39
axi_awaddr[39:0]    east  M4     115.932 to 119.676 61 to 129
axi_awburst[1:0]    east  M4     119.772 to 119.868 131 to 132
axi_awcache[3:0]    east  M4     119.964 to 120.252 134 to 139
axi_awid[1:0]       east  M4     120.348 to 120.444 141 to 143
axi_awlen[7:0]      east  M4     120.540 to 121.212 145 to 157
axi_awprot[2:0]     east  M4     121.308 to 121.500 159 to 162
axi_awready         east  M4     121.596            164
axi_awsize[2:0]     east  M4     121.692 to 121.884 166 to 169
axi_awvalid         east  M4     121.980            171
axi_bready          east  M4     122.076            173
axi_bvalid          east  M4     122.268            176
ring_clk            north M7     184.272            1
ring_out_data[31:0] north M7     184.400 to 192.848 2 to 68
ring_in_data[31:0]  north M7     184.656 to 191.184 4 to 55
ring_rst_n          north M7     186.448            18
ring_out_valid      north M7     187.984            30
ring_in_valid       north M7     191.696            59
=================== ===== ====== ================== ==========

VDD and VSS are not in the table. Their straps cross the die on M9.

8. Sign-off Status
==================

Revision A is signed off at every level: the slice and the ingress (runs
V26 and V27) and the top built on them (run E18, sign-off run V38).
Revision B is signed off at every level: its ingress (run V36), the
unchanged slice (run V26) and its top (run V41). Revision C has no final
layout: its route attempts left router markers, the last of them (run
X73) 14 on three nets at a register file. With those nets' wires kept, make
routed it clean (run X74), at -34.6 ps of setup at SS after its Vt stage;
the repair round's route left four markers after 39 iterations (run X77),
so its final database and views have not been made (runs/revisions.rst).
On a new machine, make rebuilt the slice to the signed-off database (run
E19, sign-off run V44); the ingress, top and revision B were not yet
rebuilt there, so their results below are those of the earlier builds.
The last
sign-off run of each level gave the results in the following table.

============ ===== ============ ====== =================================================
Level        Run   Verdict      Passed Missed
============ ===== ============ ====== =================================================
fbwc_slice   V26   SIGNOFF PASS 28     none
fbwc_ingress V27   SIGNOFF PASS 28     none
fbwc_top     V38   SIGNOFF PASS 29     none
(run E18)
fbwc_ingress V36   SIGNOFF PASS 29     none
(revision B,
run X66)
fbwc_top     V41   SIGNOFF PASS 30     none
(revision B,
run E18)
============ ===== ============ ====== =================================================

Revision B's ingress is recorded in runs/revisions.rst, and the tops in
runs/signoff_runs.rst. The checks that passed include, at every level
run in full, equivalence, the bench and its coverage, mutants, the
gate-level runs, crossings, structure, constraints and exceptions. The
project's own scripts miss the items in the following table, which stand
in signoff/pending with their figures.

============ ================= ================================================== ============
Level        Item              Figure                                             Run
============ ================= ================================================== ============
block        flat timing       setup -38.5 ps at SS on 13 quad inputs into the    E13, E14,
                               ingress (func); hold met                           E18
block        skew              211.2 ps at SS, 124.0 ps at FF over every sink,    E13, E14,
                               the register files included, against 100 ps       E18
fbwc_ingress utilization       47.39% placed against 46%                          IP1
============ ================= ================================================== ============

The flat figures are those of make flat_timing and make layout_targets on
the final databases of the runs named. Insertion is met: 334.7 to 545.9
ps at SS from the block pin to every sink, and at most 326.0 ps inside a
partition.

9. Building the Views
=====================

The views are built by make from the committed scripts and the final
databases. Revision A is built from the base build::

    make handoff HANDOFF_REVISIONS=a

make handoff alone builds every revision in HANDOFF_REVISIONS (a, b and c),
and make handoff-REVISION builds one. A revision takes about two minutes
on two threads and 750 MB, most of it GDS and SPEF. The settings are
listed in the following table.

=========================== ======================= ====================================
Variable                    Default                 Meaning
=========================== ======================= ====================================
HANDOFF_DIR                 build/handoff           folder of the revisions' views
HANDOFF_REVISIONS           a b c                   revisions that make handoff builds
handoff_REV_LEVEL_DIR       as in section 1         build folder of LEVEL in revision
                                                    REV (handoff_b_fbwc_ingress_DIR)
HANDOFF_STAGE               6_final                 database stage of every level
handoff_REV_LEVEL_STAGE     HANDOFF_STAGE           database stage of one level
=========================== ======================= ====================================

The top's LEF, Liberty and SDC are written by flow/pnr/abstract.tcl, which
also writes the partitions' views, from the revision's top database with
the revision's partition views. The GDS, netlists, SPEF and partition
Liberty are copied from beside each level's database. The run ends by
writing MANIFEST, and fails if any view is missing or empty.
