# Terebellum-FBWC

Terebellum-FBWC is the framebuffer write combiner of one GPU memory
partition, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). Four 176-bit quad-write
ports enter an ingress partition, a one-iteration request/grant/accept
allocator sends each quad to one of four slice partitions, and each slice
combines quads into 24 resident 8x8 tiles that it evicts as 8-beat bursts on
a 256-bit AXI4 write master. A register ring on its own 100 MHz clock
configures the block.

![fbwc_top routed (run R7): the ingress on the west, four slices, the top's own logic in the east column and the channels, under the M8 and M9 supply mesh](runs/img/fbwc_top_final.png)

The two partitions are signed off: the slice and the ingress each give
SIGNOFF PASS with 28 checks passed (runs V26 and V27,
runs/signoff_runs.rst), on builds made by make (runs P9 to E13,
runs/slice_tree.rst; IP1 to E14, runs/ingress_tree.rst). The top is not
signed off (run V12, SIGNOFF FAIL) and has not been built on them, so the
block is not signed off. Its misses are listed in signoff/pending. The RTL is frozen at commit f6867b7, with one change
since, in the register file wrapper, for the ingress's gate-level runs
(commit db5b9fa). The ingress is built on a planned clock
tree with straps over its register files (runs IP1 to E14,
runs/ingress_tree.rst).

Two late changes are made as ECOs on the routed databases (Terebellum-FBWC
Interface Specification, sections 2.5 and 3.1): revision B adds the urgent
grant to the ingress's allocator, and revision C adds early eviction to the
slices. Revision B is built by make on the routed ingress of run E7 with
355 cells added (limit 400), proved equivalent to its changed RTL, and
meets setup; its ingress is SIGNOFF OPEN on revision A's listed misses
(run V22) and its top fails on revision A's top misses, and its frozen
check, which could not run there (run V21), passes on the rebuilt top
database (run V23, runs/revisions.rst). Revision C passes its bench,
and its patch now comes within the limit (382 cells added, run X21), but
the ECO stage's edit round stops in its repair, so it is not built.
Neither revision is signed off.

## Targets and measured results

The targets are the specification's. Each figure names the run that made it
(records in runs/) and the commit it was made from.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Resident throughput | at least 4.0 quads/cycle | 4.000, with one false signature match between two resident tiles | bench run test=resident alias=1, `make test`, commit 1e64d77 |
| Uniform throughput | at least 3.5 quads/cycle | 3.779 | bench run test=workload, `make test`, commit 1e64d77 |
| Cells | about 112,000 placed | 126,476 placed (ingress 46,596, four slices of 16,573, top 13,588); routed: ingress 56,259, slice 19,853, top 24,629 (160,300 in all, with taps, port and hold buffers) | runs P5 (926daad), P7 (db5b9fa), T5 (713aaab); E13 (8fcaf11), E7, E8 (713aaab) |
| Setup at SS, routed | met | slice +8.5 ps, ingress +0.9 ps (met), top -58.5 ps (26 endpoints) | sign-off runs V26 (8fcaf11), V27 (6ebf1fa), V12 (713aaab) |
| Hold, routed, every corner | met | slice +0.4 ps at SS, +1.0 ps at FF, ingress +5.3 ps at FF (met), top -22.3 ps at FF (925 endpoints) | sign-off runs V26 (8fcaf11), V27 (6ebf1fa), V12 (713aaab) |
| DRC, LVS | clean | slice, ingress and top clean (runs V26, V27, V12; DRC on the windows the deck draws) | sign-off runs V26 (8fcaf11), V27 (6ebf1fa), V12 (713aaab) |
| IR drop, partition share | at most 1.0% | slice 0.87%, ingress 0.79% | sign-off runs V26 (8fcaf11), V27 (6ebf1fa) |
| IR drop, block | at most 2% | 1.06% on VDD, 1.11% on VSS | sign-off run V12 (713aaab) |
| Outline | 1.5:1 rectangle | 377.190 x 251.640 um (1.499:1); 377.136 um wide at RTL freeze, one site wider with the wrapper change | `make layout_targets` on run E8 (713aaab) |
| Utilization, placed (plan 9.1) | ingress 46%, slices 52% | ingress 46.75%, slice 52.09% (final layouts 51.06% and 58.26%: the tree and repair add 9,663 and 7,181 cells); slice on the planned tree 52.52% placed, 54.31% at the tree stage | `make layout_targets`, runs P5/E4, P7/E7 (commit 8159dd4); runs P8, C4 |
| SLVT share | at most 25% per level | 0% at every level | `make layout_targets`, runs E4, E7, E8 |
| Coverage of the RTL by the bench | at least 90% of lines and branches | 100% of lines and branches | sign-off runs V5, V11 (coverage) |
| Latency, transfer to tile storage | at most 12 cycles | 9 cycles, maximum and mean, uncontended | probe bench run test=latency (run B1), commit c86326e |
| Insertion delay inside a partition | at most 350 ps | slice flops 279.6 to 332.7 ps at SS (run E13's extraction; `make layout_targets` not run on it); ingress flops 306.9 to 365.5 ps at SS (run E14's extraction), 273.9 to 319.2 ps on the three-times-wide trunk at global route (run IG4, not routed) | final stages of runs E13 (8fcaf11) and E14 (6ebf1fa); run IG4 (030494f) |
| Insertion delay, block pin to any sink | at most 590 ps | top's own registers 549.5 to 662.3 ps at SS; flat, every sink 430.5 to 662.3 ps | `make layout_targets` and `make flat_timing` on run E8 (713aaab) |
| Skew over the whole block | at most 100 ps | slice 99.1 ps, ingress 102.8 ps; top's own registers 112.8 ps; flat, every sink 231.8 ps | `make layout_targets` (E4, E7, E8); `make flat_timing` (E8) |

## Building and testing

The project needs the `signoff` command of the machine (the project's
sign-off), Yosys, OpenROAD, Verilator, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Make `build/` a link to a folder
outside the checkout before a long run.

The test command, which CI runs first:

    make test

It runs `signoff run signoff/fbwc_top.toml --only lock,design,bench,mutants,coverage`:
the locked limits, the design description, the twelve runs of the top-level
bench, the mutant draw and coverage. The probe bench, which reads inside the
design for the latency, stall and allocator measurements, runs apart with
`make probes-a` (or `-b`, `-c` for the revisions). The other targets are listed in the following table.

| Target | What it does |
|---|---|
| `make synth` | Yosys synthesis of every level |
| `make early` | `signoff run --early` on every synthesized level |
| `make place-LEVEL` | floorplan, power grid, scan, placement of one level |
| `make final-LEVEL`, `make abstract-LEVEL` | clock tree, routing, the ECO stage (repair and route on the routed level), extraction, GDS and the partition views |
| `make revision-b`, `make revision-c` | a revision's patched tree, its changed level patched into the routed database, routed, finished, its views and its top |
| `make eco_count-b`, `make eco_count-c` | cells the revision's ECO added or moved, against the 400-cell limit |
| `make handoff` | the views for chip integration of each revision in build/handoff/REVISION: GDS, LEF, Liberty per corner of the block and each partition, netlists, SPEF per corner, SDC per mode and the pin order (doc/integration.rst) |
| `make signoff` | every level of every revision from a clean checkout to GDS, the sign-off command at each level, the ECO counts, then the project's own scripts |
| `make modules-LEVEL` | cells by module from a hierarchical synthesis |
| `make scan_shift`, `make reset_x`, `make flat_timing`, `make layout_targets` | the project's own checks on the final netlists and layouts (each has a `-selftest` target) |
| `make model` | the Murphi models (outside CI; needs the rumur package) |
| `make mutants`, `make coverage` | the sign-off command's mutant and coverage checks |

## Status

The RTL of every level is written at full size (RESIDENT_TILES = 24, 48
macros), passes the twelve runs of the bench and the probe runs with 100%
line and branch coverage, and is frozen at commit f6867b7 (Terebellum-FBWC
Design Plan, section 11.1), with the wrapper change of commit db5b9fa.

Sign-off of the base (runs/signoff_runs.rst): the slice passes (run V26,
28 checks: setup +8.5 ps, hold +0.4 ps, clock slew 49.9 ps at TT, port
skew 41.5 ps, IR 0.87%, DRC and LVS clean). Its planned tree is fitted on
global-route parasitics, its scan-enable tree is built again over the
clock-gate clones, the ECO stage routes its touched nets and the route's
own markers again, and a last Vt-swap stage mends the final slew misses.
The ingress passes too (run V27: setup +0.9 ps, hold +5.3 ps, clock slew
56.7 ps at TT, IR 0.79%, every input buffered), with its flops up to
365.5 ps at SS against the plan's 350 ps inside a partition. The top (run
V12) passes IR drop, clock slew, port skew, port buffers, grid, routing,
DRC and LVS; it misses hold at FF by 22.3 ps on 925 endpoints and setup at
SS by 58.5 ps on 26 quad inputs, both from the root stages ahead of its
tree, and the ingress's own insertion (423 ps inside) that the top must
match.

The ingress is placed again on its own grid, with straps over its register
files, a buffer kept on every input, and the planned tree (runs IP1 to
IG4, runs/ingress_tree.rst). With its trunk at three times the default
width its flops sit at 273.9 to 319.2 ps at SS on global-route parasitics
(skew 45.3 ps) with 375 hold buffers at global route (run IG4), not yet
routed. The signed-off build has the trunk at the default width (runs IC8
to E14).
Most of its remaining hold buffers sit on the quad inputs, whose minimum
input delay of 0 ps leaves each capture register 29 to 38 ps short at FF.

Open, and listed in signoff/pending with figures: the clock structure of
the top (insertion 662 ps at the top's registers, flat skew 231.8 ps, run
E8; its planned tree reads 530.1 to 590.5 ps at global route, runs H1 to
H7, runs/top_tree.rst), the ingress's insertion, the top's global
route overflow (6,268 after 10 extra iterations, run G7; 22 with the channel layer adjustments, run H7), and the base
allocator's lock after a legal same-key wait (run B3).

The project's own scripts on the final layouts: `make scan_shift` passes
all 23 chains of the top with the partitions, `make reset_x` passes, `make
layout_targets` passes utilization, channels, SLVT share and outline and
fails the ingress's insertion, and `make flat_timing` fails on setup, hold,
skew and insertion.

## Revisions

Revisions B and C are built by make from the patches in eco/ (`make
revision-b`, `make revision-c`), each on the routed database of the
revision before it. The results are listed in the following table
(runs/revisions.rst, runs/late_changes.rst).

| Figure | Revision B (urgent grant, ingress) | Revision C (early eviction, slice) |
|---|---|---|
| Bench and coverage of the changed RTL | 16 of 16 runs, 100% (run B1) | 16 of 16 runs, 100% (run B1); the restructured RTL 16 of 16 (run X5) |
| Service | urgent wait 9.0 mean, 9 max cycles under contention; normal 117.4 and 739 | uniform 4.000 quads/cycle (B 3.7786), new-tile stalls behind eviction reads 0 (B 498) |
| ECO cells added or moved (limit 400) | 355 added, 0 moved, 110 removed (`make eco_count-b` passes, run X11) | the patch: 382 added and 234 removed, verification passing (run X21, after 419 to 1,291 in runs X5 to X20); the ECO stage's edit round stops in repair (setup -402.2 ps on the early-eviction path, ODB-0373), so not built |
| Equivalence, final netlist against the changed RTL | pass: 8,903 registers, 678 outputs, 1,728 macro inputs (runs V14, V20) | not run |
| Setup at SS, hold at FF | setup +0.8 ps, hold -3.5 ps (4 endpoints, revision A's) (run X11) | not built |
| Scan shift, every chain | ingress 4 of 4, top 23 of 23, with the urgent flags in chain 2 (run X11) | not built |
| Sign-off | ingress SIGNOFF OPEN (run V22: only revision A's listed misses); top SIGNOFF FAIL (run V21) on revision A's top misses, the ingress's earlier FAIL verdict (run V20, stale pending rows) and frozen (the top's database was revision A's file; run V23 passes frozen on the database that make now reads over revision B's views) | not run |
| Hand-off views | `make handoff-b`: 27 views | not built |

Revision C's design review found that its early eviction never starts
while a quad leaves the decide stage in every cycle and a free entry is
the oldest (design review L10, listed in signoff/pending). The hand-off
views of revision A are built by `make handoff-a` (27 views, checked to
load in OpenROAD). Release 1.0 is not made, since only the partitions of
revision A are signed off and no whole `make signoff` has run from a clean checkout.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | Verilog of every level, one module per file; macro models in rtl/macros |
| tb/, model/ | top-level bench, probe bench, reference model and Murphi models |
| eco/ | the late changes' RTL and bench patches, applied by make to a copy of the tree |
| constraints/ | SDC per level and mode |
| flow/ | synthesis scripts and the OpenROAD Tcl flow |
| signoff/ | sign-off configurations and locked limits; signoff/pending lists open items |
| doc/ | plan, interface specification, integration notes, design review |
| runs/ | run table, run records and layout pictures |

The bench generates its own stimulus, so the project keeps no test input
files, and there is no tests/ folder. Nothing is taken from elsewhere.
