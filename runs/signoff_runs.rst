.. ===========================================================================
.. signoff_runs.rst : whole runs of the sign-off command
.. ===========================================================================

=====================
Whole Sign-off Runs
=====================

Each run is `signoff run signoff/LEVEL.toml` with every check, on the
database and GDS named. The verdict line, the checks that failed on the
design (rows of signoff/pending aside) and the key figures follow. A check
counted as failed only because a pending row no longer matched a miss is
not listed.

Run V1: fbwc_slice, database of run E2
======================================

::

    SIGNOFF FAIL fbwc_slice (not signed off)

- bench, coverage, mutants, gatesim, power and ir could not build the bench:
  the slice's bench simulates the whole block and lacked the model of the
  ingress's register file (MODMISSING fakeregfile_64x64). The design file
  now lists it.
- lvs and parasitics: 52 nets without wires, whose cells the resizer had
  swapped (run E2).
- routing and drc: 8,360 Min_Area misses on M2, 571 on M3, 460 on M4, and
  8,679 V1.M2.EN.2 in the GDS: final.tcl wrote the database after
  extract_parasitics, which drops the router's patches.
- slack: setup -38.8 ps at SS, hold -6.4 ps at FF (func and shift).

Run V2: fbwc_slice, database of run E3
======================================

::

    SIGNOFF FAIL fbwc_slice (not signed off): 6 passed; ... open: placement,
    routing, drc, lvs, slack, clocks, electrical

- placement, lvs and drc: four BUFx3 cells that the resizer's Vt moves had
  put in place of BUFx2 overlapped their neighbours (ACTIVE.S.2A, two M1
  shorts).
- bench, coverage (100% of lines and branches), mutants, gatesim, power
  and ir passed.
- slack: setup -7.2 ps, hold -6.4 ps.

Run V3: fbwc_slice, database of run E4
======================================

::

    SIGNOFF FAIL fbwc_slice (not signed off): 6 passed; failed: gatesim, equiv,
    rtl, structure, crossings, placement, macros, grid, antenna, power, ir,
    drc, corners, parasitics, sdc, constrained, exceptions, record; open:
    routing, lvs, slack, clocks, electrical

Every check under "failed" failed only on a pending row that no longer
matched. The misses of the design:

- slack setup/func/SS: -31.3 ps, 31 of 13,198 endpoints (qbus inputs into
  FIFO entries); hold/func/FF and hold/shift/FF: -6.4 ps, 20 endpoints
  (scan-in pins of one eviction-buffer cell).
- routing and lvs: the router's last violations, with net2241 shorted to
  VDD on M4 at a register file's pin edge.
- clocks slew at TT: 101.4 ps against 60 on 53 of 5,916 clock pins.
- electrical port_buffers: qbus_valid meets logic without a buffer.

Figures: 23,754 placed cells, 58.26% utilization, 215,432 um of wire, 5
router violations, no DRC violation outside the rules that stock blocks
break too, 66.3 mW, IR drop 0.81%, clock latency 257 ps and skew 88 ps,
port skew 34 ps, mutants 96.7%, lines and branches 100%.

Run V4: fbwc_ingress, database of run E5
========================================

::

    SIGNOFF FAIL fbwc_ingress (not signed off): 5 passed; failed: mutants,
    ... ; open: gatesim, structure, ir, electrical

- slack, clocks, routing, drc and lvs passed: setup +0.02 ps at SS, hold
  +1.9 ps at FF, no router or DRC violation, clock latency 342 ps, skew
  48 ps, clock slew 52.7 ps.
- gatesim: every run of both netlists fails from all-ones flops at 1 ns:
  a port buffer's register file is read and written at word 63 on one
  edge before reset reaches the queue.
- mutants: 70% of 30 caught (85% needed); 9 survivors, most of them one
  signature bit of one compare entry.
- ir: 1.17% on VDD and 1.14% on VSS against the partition's 1.0%.
- structure: the 32 stamp bits (quad*_data[175:168]) were unread and not
  listed; they are listed now, and `--only structure` passes.
- electrical port_buffers: 9 input ports meet logic without a buffer.

Figures: 55,594 placed cells, 50.91% utilization, 452,287 um of wire,
91.3 mW, mutants 70%, lines and branches 100%.

Runs V5 and V6: the partitions against the pending list
=======================================================

The slice (database of run E4) and the ingress (run E5, with the stamp
bits listed) were run again with the pending list that runs V3 and V4
gave, and with --record, which writes runs/signoff.csv (a generated file:
`signoff run --record` wrote it, and it is committed as written)::

    SIGNOFF OPEN fbwc_slice (not signed off): 22 passed; open: routing, lvs,
    slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults, record

    SIGNOFF OPEN fbwc_ingress (not signed off): 23 passed; open: mutants,
    gatesim, ir, electrical; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults, record

Every open item is a row of signoff/pending with its figure. The antenna
check has nothing to judge: the kit has no antenna rules.

Run V7: the top, routed
=======================

The top of runs R5 and E6 (commit f17dd64) was run whole with its pending
rows cleared, against the partitions' final views of runs E4 and E5, with
--record::

    SIGNOFF FAIL fbwc_top (not signed off): 22 passed; failed: structure,
    crossings, ir, slack, clocks, electrical; open: levels; not applicable:
    frozen, antenna, rebuilt, faults, record

The following table gives the items that failed, with their figures.

============= =================================================================
Check         Result
============= =================================================================
structure     axi_bid[1:0] and axi_bresp[0] unread and not listed
crossings     75 crossings unlisted: the entries named the RTL's registers, the
              layout's netlist names them with _reg
slack         setup -28.4 ps at SS (3 endpoints, scan_in[18] into slice 3);
              hold -46.9 ps at FF on 987 of 10,593 endpoints, -21.8 ps at TT
              on 30; output hold -14.9 ps at FF on 6 scan_out ports
clocks        slew at TT 284.5 ps (709 of 4,600 pins over 60 ps); port skew
              68.5 ps at SS on ingress_rst_n_reg (50 ps allowed)
electrical    52 pins over the 320 ps slew limit at SS; 755 ports with no
              buffer
ir            5.65% on VDD and 6.38% on VSS against 2%, worst inside slice 1
levels        both partitions' last runs are OPEN (V5, V6)
============= =================================================================

- structure and crossings were configuration faults: the unread response
  bits are listed with their reason, the crossings are named by the
  layout's register names, and an entry for core_rst_n into the AXI valid
  outputs, which matched no crossing, is gone. `signoff run --only
  structure,crossings` then passed both (6 of 6 crossings items).
- drc passed on the 198 windows of the die's 988 that the deck drew;
  99,322 markers in 15 rules that stock blocks break too are not judged.
- lvs, grid, routing, equiv, gatesim (24 runs), bench, mutants (100% of
  30), coverage, corners, power, sdc, exceptions and constrained passed.
- The hold misses come from the top's own tree: the eviction-merge
  registers that take the slices' buses are clocked up to 87 ps after the
  registers' mean (runs K9 and E6, top_cts.rst).

Figures: 22,413 cells at the top, 77.34% with the partitions, DRC 0 in the
drawn windows, LVS clean, IR 6.38%.

Runs V8 and V9: the partitions' benches after the compare sweep
===============================================================

The bench gained an arrival-compare sweep (every slice, ordered port
pair, queue slot and signature value) and runs the allocator patterns on
all four slices. `signoff run --only bench,coverage,mutants,gatesim` was
run on each partition with the same layouts as runs V5 and V6.

============= ============== ==================================================
Partition     Run            Result
============= ============== ==================================================
fbwc_slice    V8             bench, coverage, gatesim (24 runs) and mutants
                             pass; survivors 10, 106 and 109
fbwc_ingress  V9             bench, coverage and mutants pass (29 of 30, 96.7%,
                             from 70% in run V6; control 100%); gatesim stays
                             open, failing from all-ones flops as in run V6
============= ============== ==================================================

The ingress's one survivor, bit 2 of the warm-up count stuck at 1, ends
warm-up after 9 edges in place of 13. Ready cannot rise earlier at the
block's pins, since the enable comes over the register ring about 30 core
cycles after reset, so the top-level bench cannot catch it; a bench of
the ingress alone that drives accept_enable could.

Run V10: the top's failed checks against the pending list
=========================================================

With the configuration fixes of run V7 and the top's pending rows written,
`signoff run --only structure,crossings,slack,clocks,electrical,ir,levels`
on the same database gave::

    SIGNOFF PARTIAL fbwc_top (not signed off): 2 passed; open: ir, slack,
    clocks, electrical, levels

Every miss of run V7 now stands under a row of signoff/pending, and
structure and crossings pass. The other checks were not run again.

Run V11: the ingress with the register file wrapper change
==========================================================

`signoff run signoff/fbwc_ingress.toml -j 4` on the layout of run E7
(commit 713aaab, 51 minutes) gave::

    SIGNOFF FAIL fbwc_ingress (not signed off): 22 passed; failed: gatesim,
    slack, clocks, electrical, record; open: ir

The results are listed in the following table.

============= =================================================================
Check         Result
============= =================================================================
gatesim       all 24 runs pass; the item that failed is the pending row of
              run V6, which nothing fails under any more (row removed)
slack         setup -0.7 ps at SS (2 endpoints, qbus2_credit); hold -3.7 ps
              at FF (5 endpoints, input-stage data into a register file)
clocks        17 of 8,899 clock pins over 60 ps at TT, worst 82.6 ps
electrical    2 pins at 0.3248 ns against 0.32 ns at SS; 8 input ports
              without a buffer
ir            1.16% on VDD and 1.15% on VSS against the 1.0% share (open)
record        wire length 468,600 um against the recorded 452,290 um
============= =================================================================

- drc passed on 46 of the die's 230 windows; 18,536 markers in 13 rules
  that stock blocks break too are not judged. lvs, grid, routing, equiv,
  bench, coverage, mutants (the warm-up count survivor of run V9 stays),
  power, corners, parasitics, sdc, constrained and crossings passed.
- The record item needs the new figures written with `--record`, which
  run V11r did for the size, routing, power, slack, exceptions, sdc and placement
  checks.

Figures: 56,259 cells, 51.06%, 468,600 um of wire, 91.5 mW.

Run V12: the top with bounded leaf clusters, port buffers and the new grid
==========================================================================

`signoff run signoff/fbwc_top.toml -j 12` on the layout of run E8 (commit
713aaab) with the ingress of run E7 took 59 minutes and gave::

    SIGNOFF FAIL fbwc_top (not signed off): 24 passed; failed: ir, slack,
    clocks, electrical, record; open: levels

The results are listed in the following table against run V7.

============= ===================================== =====================================
Check         Run V7                                Run V12
============= ===================================== =====================================
slack         setup -28.4 ps (3 endpoints), hold    setup -58.5 ps (26 quad inputs into
              -46.9 ps at FF (987), -21.8 ps at TT  the ingress), hold -22.3 ps at FF
              (30), output hold -14.9 ps            (925), -0.14 ps at TT (1); output
                                                    hold met
clocks        709 pins over 60 ps at TT (284.5 ps), clock slew and port skew met
              port skew 68.5 ps
electrical    52 slew pins over 320 ps at SS, 755   55 slew pins at SS (415.7 ps); every
              ports without a buffer                port buffered
ir            5.65% VDD, 6.38% VSS                  1.06% VDD, 1.11% VSS
grid, routing pass                                  pass
============= ===================================== =====================================

Where run V12 fails clocks, ir, and the port-buffer and output-hold
items, the check itself passed and only the pending row of run V7 had
gone stale (removed). equiv, bench, mutants, coverage, gatesim (24 runs),
structure, crossings, corners, macros, exceptions, constrained, sdc,
parasitics, placement, size and power passed. drc passed on the 198 windows
of the die's 988 that the deck drew (181,722 markers in 16 rules that
stock blocks break too are not judged), and lvs passed. levels stays open,
since the slice's run V5 is OPEN and the ingress's run V11 FAIL. record
failed on the figures that the run moved (cell area, setup and hold
slack), which run V12r wrote with `--record` (with the placement check for the areas).

Figures: 24,629 cells at the top, 77.54% with the partitions, 391,401 um
of wire, IR 1.11%.

Run V13: the slice with the planned tree and clear pin channels
===============================================================

`signoff run signoff/fbwc_slice.toml -j 4` on the layout of run E11
(runs P8 to E11, slice_tree.rst) took 40 minutes and gave::

    SIGNOFF FAIL fbwc_slice (not signed off): 21 passed; failed: routing, drc,
    lvs, slack, electrical, record; open: clocks

The results are listed in the following table against run V5.

============= ===================================== =====================================
Check         Run V5                                Run V13
============= ===================================== =====================================
slack         setup -31.3 ps (31), hold -6.4 ps at  setup -18.1 ps (12), hold -13.7 ps at
              FF (20)                               FF (20) and -8.1 ps at TT (4)
clocks        slew at TT 101.4 ps (53 pins)         slew at TT 109.2 ps (78 pins)
routing, lvs  net2241 shorted to VDD, 5 router      pass
              violations
electrical    qbus_valid without a port buffer      every port buffered; one data pin at
                                                    0.3287 ns against 0.32 ns
drc           pass                                  M4.W.3 (4) and M5.W.3 (6) on the
                                                    trunk's double-width wires
============= ===================================== =====================================

routing, lvs and the port buffer item failed only on pending rows that no
longer matched. record failed on the moved cell area and wire length. ir
(0.71%), grid, placement, equiv, rtl, gatesim (24 runs), bench, coverage,
mutants, crossings, power, corners, parasitics, sdc, constrained,
exceptions and goals passed.

Figures: 19,323 placed cells, 54.87%, 209,650 um of wire, 66.6 mW, clock
latency 270.7 ps and skew 55.6 ps, port skew 21.9 ps.

Run V15: the slice with its tree fitted at global route
=======================================================

`signoff run signoff/fbwc_slice.toml -j 4`, with -D build naming the
build folder of run E12 (runs C9 to E12, slice_tree.rst, flow at commit
93b0255), took 40 minutes and gave::

    SIGNOFF FAIL fbwc_slice (not signed off): 21 passed; failed: routing, drc,
    lvs, slack, record; open: clocks, electrical

The results are listed in the following table against run V13.

============= ===================================== =====================================
Check         Run V13                               Run V15
============= ===================================== =====================================
slack         setup -18.1 ps (12), hold -13.7 ps at setup +3.3 ps, hold +1.5 ps at FF and
              FF (20) and -8.1 ps at TT (4)         +5.0 ps at TT
clocks        slew at TT 109.2 ps (78 pins)         slew at TT 75.0 ps (2 pins), skew
                                                    75.8 ps, port skew 43.5 ps of 50
routing, lvs  pass                                  short of wr_addr[1] to VSS on M4 at
                                                    register file g_row[4]
electrical    one data pin at 0.3287 ns against     19 SE pins of gate clones at up to
              0.32 ns                               0.3835 ns
drc           M4.W.3 (4) and M5.W.3 (6) on the      pass
              trunk's double-width wires
============= ===================================== =====================================

slack and drc failed only on pending rows that no longer matched. record
failed on cell area, power, setup slack and timed endpoints. design,
size, structure, equiv, placement, grid, crossings, macros, parasitics,
corners, exceptions, constrained, sdc, coverage, power, ir (0.86%), rtl,
gatesim (24 runs), mutants and goals passed.

Figures: 20,181 placed cells, 56.14%, 211,172 um of wire, 68.4 mW, clock
latency 270.7 ps and skew 75.8 ps, port skew 43.5 ps.

Runs V24 and V26: the slice built by make
=========================================

`signoff run signoff/fbwc_slice.toml -j 4 --record` on the build of runs
P9 to E13 (runs/slice_tree.rst; make at commit e1403dd) took 31 minutes and
gave::

    SIGNOFF FAIL fbwc_slice (not signed off): 24 passed; failed: routing, lvs,
    clocks; open: electrical

routing, lvs and clocks failed only on pending rows that had nothing left
to cover. electrical stayed open on one pin, _14441_/B at 0.3271 ns at SS.
The Vt-swap stage that every level now runs after its ECO stage (commit
8fcaf11) moved that pin's driver, an OAI21x1, to its LVT twin, with no
route. The stale rows were removed, and run V26 (the same command, on the
new final database) gave::

    SIGNOFF PASS fbwc_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

============= ===================================== =====================================
Check         Run V15                               Run V26
============= ===================================== =====================================
slack         setup +3.3 ps, hold +1.5 ps at FF,    setup +8.5 ps, hold +0.4 ps at SS,
              +5.0 ps at TT                         +5.5 ps at TT, +1.0 ps at FF
clocks        slew at TT 75.0 ps (2 pins), port     slew at TT 49.9 ps (none over), port
              skew 43.5 ps                          skew 41.5 ps
routing, lvs  short of wr_addr[1] to VSS            pass
electrical    19 SE pins of gate clones at up to    pass (worst 0.2406 ns at TT)
              0.3835 ns
ir            0.86%                                 0.87% VDD, 0.76% VSS
============= ===================================== =====================================

Figures: 19,853 placed cells, 56.09%, 208,200 um of wire, 67.9 mW, 15,641
synthesized cells.

Runs V25 and V27: the ingress on its planned tree
=================================================

`signoff run signoff/fbwc_ingress.toml --record` on the build of runs IP1,
IC8, IG3, R13 and E14 (runs/ingress_tree.rst) gave SIGNOFF FAIL with 24
checks passed (run V25, 23 minutes at -j8). ir, slack, clocks and
electrical failed only on the six pending rows of run V11, which had
nothing left to cover. With the rows removed, the same command (run V27,
20 minutes at -j12) gave::

    SIGNOFF PASS fbwc_ingress: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

============= ===================================== =====================================
Check         Run V11                               Run V27
============= ===================================== =====================================
slack         setup -0.7 ps (2), hold -3.7 ps at    setup +0.9 ps, hold +5.3 ps at FF
              FF (5)
clocks        slew at TT 82.6 ps (17 pins)          slew at TT 56.7 ps (none over), port
                                                    skew 23.7 ps
electrical    2 slew pins, 8 inputs unbuffered      pass (worst 319.6 ps at SS)
ir            1.16% VDD, 1.15% VSS                  0.79% VDD, 0.66% VSS
============= ===================================== =====================================

Figures: 53,910 placed cells, 50.27%, 461,910 um of wire, 93.2 mW, 43,130
synthesized cells.


Run V28: the top on the signed-off partitions
=============================================

`signoff run signoff/fbwc_top.toml -j 10` on the build of runs T6 to E15
(runs/top_tree.rst, commit e0f404f) took 69 minutes at -j10, most of it
in DRC (198 of 988 windows), and gave::

    SIGNOFF FAIL fbwc_top (not signed off): 25 passed; failed: ir, slack,
    levels, record; open: electrical; not applicable: frozen, antenna,
    rebuilt, faults

Every timing check passed at every corner and mode (setup +20.2 ps,
hold +5.6 ps), and slack failed only on the three rows of run V12 that
nothing failed under::

    fail pending/setup/func/SS: nothing fails under the pending row fbwc_top:slack:setup/func/SS: remove the row
    fail pending/hold/*/FF: nothing fails under the pending row fbwc_top:slack:hold/*/FF: remove the row
    fail pending/hold/*/TT: nothing fails under the pending row fbwc_top:slack:hold/*/TT: remove the row

Two real misses remain::

    fail drop/VDD: 8.1357 % (at most 2), 56.9 mV at trunk_u_slice0_6 (182.412, 11.61)
    fail slew/func/SS: 1 pins over; worst wire4193/A 0.3232 ns (at most 0.32)

The voltage report puts every instance under 0.686 V (200 of them) on row
38 of the south channel below slice 0, at x 168 to 192 um and y 11.6 um.
That row segment carries three BUFx12 stages of the trunk's chains
(trunk_u_slice0_6, trunk_clock_leaf_1_6, trunk_clock_leaf_2_10), which
switch every cycle, and its rail reaches the grid only far away. VSS
reads 1.13%. Run V12 had no chains there and read 1.06%. The grid and the
chains' sites come from the floorplan and the tree stage, so a fix places
the top again, with straps over the south channel or the chains kept off
rows without a nearby strap. It was not made in this session. The slew
pin is the input of a repair buffer on a long net; the flow's Vt stage
read it under the limit on its own extraction.

================ ===================================== =====================================
Check            Run V12 (old top)                     Run V28
================ ===================================== =====================================
slack            setup -58.5 ps (26), hold -22.3 ps    met at every corner and mode
                 at FF (925), -0.14 ps at TT (1)
electrical       55 slew pins, worst 415.7 ps          1 slew pin, 323.2 ps
ir               1.06% VDD, 1.11% VSS                  8.14% VDD, 1.13% VSS
levels           partitions' runs not passed           partitions pass (runs V26, V27); failed
                                                       only on run V12's stale row
drc, lvs         clean                                 clean
================ ===================================== =====================================

record failed on the figures of run V12's record, which the rebuilt top
moved (cell area 2,790.1 against 3,544.1 um2, power 373.5 against 365.7
mW, the slacks, and 10 exceptions against 8), since the run was made
without --record. The stale rows were removed, the electrical row carries
the new pin, and rows for the IR drop and the record were added. Figures:
15,234 cells, 76.74%, 367,030 um of wire, 373.5 mW, 11,128 synthesized
cells, 22,232 timed endpoints.

Run V29: the top's open items after the row changes
---------------------------------------------------

`signoff run signoff/fbwc_top.toml --only slack,electrical,levels,ir,record`
(-j 10, 10 minutes, on the same database) read the changed rows::

    SIGNOFF PARTIAL fbwc_top (not signed off): 2 passed; open: ir,
    electrical, record

slack and levels pass, and ir, electrical and record fail only under their
rows, so every miss of the top is a listed one. The other checks were not
run again; run V28 stands for them.


Runs V32 to V34: the top on the mended grid
===========================================

The top was built again from its floorplan (runs T7 to E16,
runs/top_tree.rst, commit 63a8468), with the partitions' grids taking
over 0.8 um from a partition instead of at the 1.0 um row cut, so that
the rails beside the slices meet the core grid's straps.

Run V33: the changed checks first
---------------------------------

`signoff run signoff/fbwc_top.toml --only ir,slack,electrical -j 3`
(13 minutes) read::

    PASS  drop/VDD: 1.0861 % (at most 2), 7.6 mV at u_slice2 (167.112, 184.752)
    PASS  drop/VSS: 1.1334 % (at most 2), 7.93 mV at u_slice3 (284.808, 184.751)
    PASS  slack        30 of 30 items passed
    fail slew/func/SS: 4 pins over; worst u_evict_merge.beat_tile[18]_reg/D 0.3479 ns (at most 0.32), _14423_/B 0.3455 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst _14423_/B 0.3242 ns (at most 0.32)
    fail pending/drop/VDD: nothing fails under the pending row fbwc_top:ir:drop/VDD: remove the row

Setup is +6.5 ps and hold +2.2 ps. The IR row was removed, and the slew
row now carries the four pins, which the flow's own final report lists as
well (runs/top_tree.rst).

Run V34: revision B's top on the new top
----------------------------------------

make built revision B's top database from run E16's DEF over revision
B's ingress of run X26 (flow/pnr/rev_top.tcl, 40 s), and `signoff run
signoff/fbwc_top_b.toml --only slack,electrical,clocks,ir,frozen,levels
-j 3` read it. frozen passed (7 items: the top's layout, pins and tree
are run E16's), slack met every corner and mode and failed only on the
three rows of run V21's old top, and electrical found the same four slew
pins as revision A's top::

    PASS  frozen       7 of 7 items passed
    FAIL  slack        30 of 33 items passed
            fail pending/setup/func/SS: nothing fails under the pending row fbwc_top_b:slack:setup/func/SS: remove the row
    OPEN  electrical   9 of 13 items passed
            fail slew/func/SS: 4 pins over; worst u_evict_merge.beat_tile[18]_reg/D 0.3479 ns (at most 0.32)
    error run: macro.report: there is no file build/signoff/fbwc_ingress_b/report.json

levels and ir look for the ingress's own sign-off run in the build
folder, where run V31 had not been copied, and stopped on that error.
With run V31's folder in place, run V35 (`--only ir,levels`, 12 minutes)
read::

    PASS  ir           2 of 2 items passed
            drop/VDD 1.0861 % (at most 2), 7.6 mV at u_slice0 (167.112, 66.672)
            drop/VSS 1.1334 % (at most 2), 7.93 mV at u_slice1 (284.808, 66.671)
    OPEN  levels       1 of 2 items passed
            fail fbwc_ingress: build/signoff/fbwc_ingress_b/report.json says OPEN

The three slack rows of the old top were removed, the slew row now names
the four pins, and the levels row names run V31's open capacitance pin.
Revision B's top was not run through the other checks (bench, equiv,
DRC, LVS and the rest) on run E16.

Run V32: the whole run, stopped in DRC
--------------------------------------

`signoff run signoff/fbwc_top.toml -j 12 --record` on run E16 started
beside run V33 and passed 24 checks before it was stopped: lock,
design, placement, size, structure, grid, equiv, crossings, rtl,
parasitics, slack, corners, bench (16 runs), coverage, macros, gatesim
(24 runs), routing, exceptions, clocks, constrained, sdc, power,
mutants and lvs. electrical was open on the four slew pins of run V33, and ir
read the drops of run V33 and failed only on the IR row, which the run
had read before it was removed::

    FAIL  ir           2 of 3 items passed, 1780 s
            fail pending/drop/VDD: nothing fails under the pending row fbwc_top:ir:drop/VDD: remove the row

lvs passed (7 items, the GDS's metal and vias traced to the cells'
pins). DRC had written the results of 74 of its 198 windows when the run
was stopped at the end of the session, so DRC, levels, goals and the
record of this build were not checked, and runs/signoff.csv still holds
the top's figures of run V12 (the record row of signoff/pending stays).
Run V28 on the previous build, whose partitions and pins are the same and
whose routing differs only in the top, was DRC clean.

Runs V37 and V38: the top with its long routes buffered
=======================================================

The top of run E18 (runs/top_tree.rst) carries four buffers of the wire
stage on the routes that run V33 had found over the slew limit. Run V37,
`signoff run signoff/fbwc_top.toml -j 8 --record`, was started while
signoff/pending still held the top's slew and record rows, and was
stopped after 18 minutes, since those rows would have failed once
nothing fell under them. With the rows removed, the same command (run
V38, 72 minutes, beside revision B's top) gave::

    PASS  electrical   13 of 13 items passed, 514 s
    PASS  slack        30 of 30 items passed, 518 s
    PASS  ir           2 of 2 items passed, 1572 s
    PASS  lvs          7 of 7 items passed, 2274 s
    PASS  drc          3 of 3 items passed, 4310 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS fbwc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and wrote the top's figures to runs/signoff.csv. The figures against
runs V32 and V33 on run E16 are listed in the following table.

============================= ======================== ========================
Figure                        Runs V32, V33 (E16)      Run V38 (E18)
============================= ======================== ========================
slew, worst at SS             347.9 ps (4 pins over)   318.5 ps (_13930_/B2)
setup at SS                   +6.5 ps                  +6.7 ps (quad3_data[160])
hold at FF                    +2.2 ps                  +2.4 ps
IR drop VDD / VSS             1.09% / 1.13%            1.09% / 1.13%
power (mW)                    not read                 373.8
DRC                           74 of 198 windows        clean (258 rules)
LVS                           clean                    clean
levels                        not run                  slice V26, ingress V27
verdict                       stopped                  SIGNOFF PASS
============================= ======================== ========================

Revision A is signed off at every level by the command: the slice (run
V26), the ingress (run V27) and the top (run V38). The project's own
scripts on these layouts still fail on the flat skew, the quad inputs
timed flat and the ingress's placed utilization (signoff/pending).

Runs V39 and V40: revision B's top on run E18
=============================================

make built revision B's top from run E18's DEF over revision B's ingress
of run X66 (flow/pnr/rev_top.tcl). Its whole run, started beside run
V38 at 4 jobs, would not have finished DRC within the session, so it
was stopped after 9 minutes and split: run V39 (`signoff run
signoff/fbwc_top_b.toml -j 3 --only` every check but drc, 37 minutes)
and, once run V38 had ended, run V40 (`--only drc -j 8`). Run V39 gave::

    PASS  frozen       7 of 7 items passed, 169 s
    PASS  equiv        6 of 6 items passed, 250 s
    PASS  electrical   13 of 13 items passed, 1512 s
    PASS  slack        30 of 30 items passed, 1514 s
    PASS  ir           2 of 2 items passed, 1689 s
    PASS  lvs          7 of 7 items passed, 1981 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PARTIAL fbwc_top_b (not signed off): 29 passed; not run: antenna, drc, rebuilt, faults, record

frozen finds no change of the top's netlist, tree, placement, pins, pin
order, outline or ports against run E18, levels reads runs V36 (revision
B's ingress) and V26 (the slice) as passed, setup is +6.3 ps at SS and
hold +2.4 ps at FF, and the slew and drop figures are those of run V38.
make scan_shift-rev_b passed the 4 chains of revision B's ingress and
the 23 of its top. Being split, the two runs give no single verdict and
write no record, so revision B's top is not signed off in the command's
sense.

Run V40 (`signoff run signoff/fbwc_top_b.toml -j 8 --only drc`, 58
minutes, beside the CI run) gave::

    PASS  drc          3 of 3 items passed, 3449 s
    SIGNOFF PARTIAL fbwc_top_b (not signed off): 1 passed; not run: lock, design, ...

on the same 198 windows as run V38. Between them, runs V39 and V40 pass
every check of revision B's top, but no single run of the command has
given its verdict.

Run V41: revision B's top signed off
====================================

`signoff run signoff/fbwc_top_b.toml -j 8 --record` on the same build as
runs V39 and V40 (revision B's top, made from run E18's DEF over revision
B's ingress of run X66), beside revision C's edit stage at 6 threads, 78
minutes::

    PASS  frozen       7 of 7 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 165 s
    PASS  electrical   13 of 13 items passed, 440 s
    PASS  slack        30 of 30 items passed, 443 s
    PASS  ir           2 of 2 items passed, 1444 s
    PASS  lvs          7 of 7 items passed, 2120 s
    PASS  drc          3 of 3 items passed, 4683 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS fbwc_top_b: 30 passed; not applicable: antenna, rebuilt, faults, record

================================ ==================================================
Figure                           Run V41
================================ ==================================================
setup, SS (func)                 +6.3 ps, quad3_data[160] to u_ingress/quad3_data[160]
hold, FF (func)                  +2.4 ps, u_evict_merge.beat_data[593]_reg/QN to .../SI
worst slew, SS                   318.5 ps at _13930_/B2 (at most 320)
IR drop, VDD and VSS             1.09% and 1.13% (at most 2%)
DRC                              258 rules, no marker
power                            373.9 mW
levels                           runs V36 (revision B's ingress), V26 (slice) PASS
================================ ==================================================

The figures equal those of runs V39 and V40. Revision B therefore passes
sign-off at every level: its ingress in run V36, the slice (unchanged) in
run V26 and its top here. The run wrote its 26 figures to runs/signoff.csv.

Runs V42 and V43: revision C's benches, coverage and mutants
============================================================

`signoff run signoff/fbwc_slice_c.toml --only design,bench,coverage,mutants
-j 4` on revision C's patched tree, before (run V42, commit 761d9ba) and
after (run V43, commit ff66cf0) the bench gained three directed phases of
early eviction in the axi runs. The slice is tested through the top's
bench, as fbwc_tb.dut.u_slice0 to u_slice3.

================== ===================== =====================
Figure             Run V42               Run V43
================== ===================== =====================
design             14 of 14              14 of 14
bench              15 of 15              15 of 15
coverage           3 of 3                3 of 3
mutants (all)      29 of 30              29 of 30
mutants (control)  17 of 20              19 of 20
bench_cycles       11607                 11607
uniform quads      4.0 a cycle           4.0 a cycle
================== ===================== =====================

Run V42 left four survivors, two of them in the early-eviction logic::

    survivor 13 (all): fbwc_slice_evict.v:139: bit 0 of a constant inverted in 'if (reset) begin', in the logic of u_evict.beat_last
    survivor 93 (control): fbwc_slice_tags.v:183: u_tags.entry_valid[15] inverted in ..., in the logic of u_tags.pair_any_valid
    survivor 101 (control): fbwc_slice_tags.v:311: u_tags.prior_change stuck at 0 in '~prior_change', in the logic of u_tags.early_start
    survivor 102 (control): fbwc_slice_tags.v:295: '~|(hits & oldest)' stuck at 0, in the logic of u_tags.decide_clear

The new phases are a stream that writes every tile but the least recently
written one while a 22nd tile joins (that tile must leave during the
stream, and no other), a stream that always writes the least recently
written tile (no tile may leave until it ends), and three new tiles in a
row into 21 resident ones (exactly the three least recently written must
leave, oldest first). test=axi,seed=2 now catches survivors 93 and 102.

Two survivors stay, and neither changes the block's ports:

- 101: early_go can be set only when the decide stage was empty or held a
  hit on another entry than the oldest, so in the cycle it is set the
  decide stage holds no quad with prior_change set, and the stuck term
  equals the original one.
- 13: beat_last is read at the top only as beat_valid & beat_last, and
  beat_valid is low in reset. A bench of the slice alone could catch it;
  the slice has none.

The uniform and resident figures did not move, and in run V43 the twelve
runs took 16.8 s of simulation together (rtl_simulation_s).

Run V44: the slice rebuilt by make on a new machine
===================================================

The machine that held every build was replaced, and its build folder with
it. `make PNR_THREADS=8 final-fbwc_slice abstract-fbwc_slice` rebuilt the
slice from synthesis in 60 minutes (commit 69b9d51, run E19; the ingress
was built beside it at 6 threads). Placement gave run P9's 52.52% and
17,054 cells again, the global route needed 36 hold buffers as in run
G13, and the final database has run E13's 19,853 cells, 56.09%, setup
+8.3 ps at SS and hold +1.0 ps at FF (6_final.figures). `signoff run
signoff/fbwc_slice.toml -j 2` on it (run V44, 35 minutes) gave::

    SIGNOFF PASS fbwc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup_slack_ns=0.008531 hold_slack_ns=0.000366 bench_uniform_quads_per_cycle=3.7786

with the mutant survivors 10, 106 and 109 of run V8, so the rebuilt slice
gives run V26's figures. Each figure was read from the run's own report.

Run E21: the slice rebuilt again
================================

The machine was replaced once more. `make PNR_THREADS=8 final-fbwc_slice
abstract-fbwc_slice` at commit 081ca7e rebuilt the slice in about 60
minutes with run E13's figures again: 19,853 cells, 56.09%, setup +8.3 ps
at SS and hold +1.0 ps at FF (6_final.figures). The slice's RTL and flow
are unchanged by the later ingress and constraint changes, so its database
stands for them.

Run V45: the slice with scan_en timed in shift
==============================================

The shift constraints of every level now leave scan_en free as a timed
input at the shift period (commit e28a302), so the slice of run E21 was
signed off again at commit 5d7fb97, with the bench of random resident
tiles and uniform traffic (`signoff run signoff/fbwc_slice.toml -j 3
--record`, 28 minutes)::

    SIGNOFF PASS fbwc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup_slack_ns=0.008531 hold_slack_ns=0.000366 power_mw=68.344

Setup and hold are run V44's. The mutant survivors are run V8's (10, 106
and 109).

Run V46: the whole-key ingress
==============================

`signoff run signoff/fbwc_ingress.toml -j 4 --record` on run E22's ingress
at commit 5d7fb97 (35 minutes) passed every check but one::

    FAIL  clocks       8 of 10 items passed
          fail slew/func/TT: 79.151 ps (at most 60), entry_key[4661]_reg/CLK; 44 of 11745 pins over
    SIGNOFF FAIL fbwc_ingress (not signed off): 27 passed; failed: clocks

The 44 pins are key registers of queue entries. Each entry's 22 key
registers hang directly on one clock gate clone (ICGx5), and the placement
spread some entries over up to 21 by 26 um, so the far pins of 14 gates
read over 55 ps at TT. The other figures are listed in the following
table.

========================= ====================
Figure                    Run V46 (run E22)
========================= ====================
setup at SS               +5.6 ps
hold at FF                +2.9 ps
clock slew at TT          79.2 ps (44 pins)
port skew at SS           43.8 ps (50 allowed)
mean register latency SS  339.6 ps (latest port register 383.5 ps)
IR drop                   0.90%
power                     99.5 mW
cells, final              66,828 (synthesis 55,748)
utilization, final        60.20%
========================= ====================

The wire stage now clones such gates on the routed database (run E24).

Run V47: the ingress signed off
===============================

`signoff run signoff/fbwc_ingress.toml -j 4 --record` on run E24's
ingress at commit 1470291 (42 minutes) gave::

    SIGNOFF PASS fbwc_ingress: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of the two runs are listed in the following table.

========================= ==================== ====================
Figure                    Run V46 (run E22)    Run V47 (run E24)
========================= ==================== ====================
setup at SS               +5.6 ps              +5.5 ps
hold at FF                +2.9 ps              +0.9 ps
clock slew at TT          79.2 ps (44 pins)    54.9 ps (none over)
port skew at SS           43.8 ps              43.9 ps
mean register latency SS  339.6 ps             336.7 ps
latest port register SS   383.5 ps             380.6 ps
IR drop                   0.90%                0.90%
power                     99.5 mW              99.6 mW
cells, final              66,828               66,842
========================= ==================== ====================

Four mutants of the draw survived: 2 (the lower-slice tie rule of slice
3 for port 2 stuck at 0 in the allocator), 6 (a bit of the warm-up count),
15 (a term of the queue's group select) and 97 (a hold counter bit, a
control mutant). The first changes only which slice a contested port is
granted to, which the bench sees as a rate. The ordering runs have since
gained a phase that checks the allocator's rate with three ports spread
over four slices (commit 6d676bf), which mutants 2 and 97 fail at 2.333
quads per cycle against 3.000. Mutant 6 cannot be told apart at the ports,
since the ring cannot enable the ports before the warm-up ends, and
mutant 15 lengthens a wait by less than the 32-cycle bound lets a test
tell at the ports; no test catches it yet. The draw was not run again on
the new bench.

Run V48: the top on the whole-key ingress
=========================================

`signoff run signoff/fbwc_top.toml -j 6 --record` on the top of run E23
(placed and routed on the views of run E22) with the ingress views of run
E24, at commit 6d676bf with the pending rows of the earlier top, gave::

    SIGNOFF FAIL fbwc_top (not signed off): 5 passed; ... open: exceptions, goals

Every check of the layout passed its limits. The failures were the stale
pending rows of the earlier top, under which nothing failed, and two real
items. The goals check read the uniform rate of revision A (3.2536 against
3.5), and the exceptions check found that the two shift-mode bounds of
scan_en between the clocks, written with -through on the port, match no
path. Without them, shift mode fails setup from scan_en by 4.04 ns at SS,
since the 1.0 ns bound of the crossings applies (a run of slack,
constrained and sdc alone). A bound from the port (set_max_delay 10000
-from scan_en) passes slack, constrained and sdc in a run of those checks
alone. The figures of run V48 are listed in the following table.

========================= ====================
Figure                    Run V48 (run E23)
========================= ====================
setup at SS               +19.0 ps
hold at FF                +3.5 ps
power                     381.7 mW
die                       94,902.5 um2
uniform rate, revision A  3.2536 (goal 3.5)
========================= ====================

The top must be built again on the final ingress, so run V48 signs off
nothing.

Run V49: the ingress of the current RTL
=======================================

`signoff run signoff/fbwc_ingress.toml -j 8 --record` on run E25 (RTL of
commit 7f7f0b0, core_clk on the east edge) took 20 minutes. Its pending
rows were still those of a level without a database, so every check that
passed also failed on a row under which nothing failed. Two checks had
real misses::

    OPEN  electrical   slew/func/SS and slew/shift/SS: 4 pins over; worst g_port[1].u_queue.g_queue[1].g_entry[8].u_key_gate.u_icg/ENA 0.3427 ns (at most 0.32)
    OPEN  ir           drop/VDD: 1.768 % (at most 1), 12.4 mV at macro_clock_g_port_3_u_queue_u_buffer_low_u_macro_1 (96.228, 109.35)
                       drop/VSS: 1.5289 % (at most 1)

The wire stage's clone of that key gate shares the gate's enable net, and
the drop peaks at the register files' clock branch buffers beside the
moved clock pin, where the trunk's end and nine branch buffers now sit.
Every other check passed, among them slack (setup +2.5 ps, hold +1.2 ps),
clocks, drc, lvs, gatesim, equiv and the mutant draw. Power read 99.6 mW.
Both misses stand in signoff/pending.

Run V50: revision B's ingress on run E25
========================================

`signoff run signoff/fbwc_ingress_b.toml -j 10 --record` on run X82 took
16 minutes. Its pending rows were still those of a level without a
database, so every check that passed also failed on a row under which
nothing failed. Five checks had real misses::

    equiv   registers: 6 of 11746 registers' next states differ from the synthesised netlist: u_allocator.grant_pointer[4]_reg, [5], [6], u_allocator.hold[1]_reg, u_allocator.untaken[2]_reg and 1 more
    rtl     registers: 6 of 11847 registers' next states differ from the RTL (the same registers)
    ir      drop/VDD 1.7726 % (at most 1) at macro_clock_g_port_3_u_queue_u_buffer_low_u_macro_1 (96.228, 109.35); drop/VSS 1.5313 %
    slack   setup/func/SS -0.031651 ns, u_credit.g_slice[1].available_reg/QN to g_port[0].u_queue.g_queue[2].head[3]_reg/D; 46 of 25010 endpoints miss
    clocks  slew/func/TT and slew/shift/TT 69.117 ps (at most 60), u_allocator.urgent[3]_reg/CLK; 2 of 11746 pins over

The equivalence miss is the serious one. The patch's own check
(scripts/eco_patch.py) simulated 8,192 patterns and passed over 14,648
anchors, but the sign-off's proof finds six allocator registers whose
next state differs, so the routed revision does not implement revision
B's RTL. The clock gate enable nets that failed electrical in run V49
pass here, since revision B's own wire stage buffered them. The drop is
the base ingress's. Every other check passed, among them hold, drc, lvs,
gatesim, crossings and frozen. The rows in signoff/pending now give these
figures.

Run V51: the ingress of run E27
===============================

`signoff run signoff/fbwc_ingress.toml -j 8 --record` on run E27 (the
grid of run IC11 and the second wire pass) gave a real miss in one check
only::

    slack   hold/func/FF and hold/shift/FF -0.93 ps, entry_key[3763]_reg/QN to entry_key[3143]_reg/SI

Drop fell to 0.834% (1.768% in run V49), no pin was over its slew limit
(the two enable nets that the wire stage's clones share are buffered),
clock slew read 54.8 ps against 60, setup +3.3 ps at SS and power
99.5 mW. The checks ir and electrical failed only on the pending rows of
run V49, under which nothing failed any more. The mutant draw caught 90%
(the control 95%); its survivors were 6 (fbwc_ingress_control.v line 45,
warm_count), 16 (fbwc_port_queue.v line 51, group_any), 23
(fbwc_allocator.v line 61, lower_pointed[2]) and 97 (fbwc_allocator.v
line 114, untaken[6]), which the README lists as weaknesses of the bench.
The scan path's miss came from the wire passes' edits after the repair
stage, which the ingress now runs again (run E29).

Run V52: the top on the views of run E27
========================================

`signoff run signoff/fbwc_top.toml` on the top of run E28 before its
second repair stage, with the views of run E27, was stopped after its
timing checks. Setup passed; hold missed by 7.8 ps at FF at 189 of 10,717
endpoints, every one an ingress input such as u_ingress/quad1_data[124],
since the ingress's register latency in run E27's views is 4.8 ps later
at FF than in the views that the top was built on. Every other failure
that it printed came from pending rows of a top without a database. The
top now ends with the repair stage again (5_6_eco).

Run V53: the ingress of run E29, cut off
========================================

`signoff run signoff/fbwc_ingress.toml -j 6 --record` on run E29 had
passed every check that had finished, among them slack (36 of 36
figures), equiv, lvs, rtl, corners and power, when the session that ran
it ended; gatesim, drc, ir and the mutant draw had not finished, and no
summary line was written. Its build folder was lost with the machine, so
run V53 signs off nothing.

Run V54: the top of run E28, cut off
====================================

`signoff run signoff/fbwc_top.toml -j 8 --record` on run E28 (with run
E29's ingress merged into its GDS) had passed slack and the bench when
the session ended, with every other failure printed so far from the
pending rows of a top without a database; drc, lvs, ir and gatesim had
not finished. Its build folder was lost with the machine, so run V54
signs off nothing.
