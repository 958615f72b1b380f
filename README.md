# Terebellum-FBWC

Terebellum-FBWC is the framebuffer write combiner of one GPU memory
partition, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). Four 176-bit quad-write
ports enter an ingress partition, a one-iteration request/grant/accept
allocator sends each quad to one of four slice partitions, and each slice
combines quads into 24 resident 8x8 tiles that it evicts as 8-beat bursts on
a 256-bit AXI4 write master. A register ring on its own 100 MHz clock
configures the block.

![fbwc_top final layout (run E18): the ingress on the west, four slices, the top's own logic in the east column and the channels, under the M8 and M9 supply mesh](runs/img/fbwc_top_final.png)

Revision A, the base, gives SIGNOFF PASS at every level: the slice and
the ingress (runs V26 and V27, runs/signoff_runs.rst), built by make
(runs P9 to E13, runs/slice_tree.rst; IP1 to E14, runs/ingress_tree.rst),
and the top built by make on their views (runs T7 to E18,
runs/top_tree.rst; sign-off run V38). The top's last four slew misses
were long routes across the channel between the slice columns, which a
wire stage on the routed database now buffers (run E18). On a new
machine with an empty build folder, make rebuilt the slice to run E13's
database exactly (run E19, commit 69b9d51: 19,853 cells, setup +8.3 ps),
and sign-off passed it again with run V26's figures (run V44). The
ingress did not rebuild: the committed flow had set its clock trunk to
three times the default width (commit 030494f), while the signed-off
ingress was routed from the default-width tree (run IG3), and that wide
trunk's first route failed the ECO stage with 17 router markers on the
trunk wires (run E20). The trunk is back at the default width (commit
6058a87); the ingress, the top and revision B have not yet been rebuilt
and signed off at that commit, so the ingress, top and revision B sign-offs
above stand on the databases of the earlier machine. The project's
own scripts still fail on three items, listed in signoff/pending: the
block's flat skew (211.2 ps at SS against 100 ps), 13 quad inputs timed
flat (-38.5 ps at SS) and the ingress's placed utilization (47.39%
against 46%). The RTL is frozen at commit f6867b7, with one change
since, in the register file wrapper, for the ingress's gate-level runs
(commit db5b9fa).

Two late changes are made as ECOs on the routed databases (Terebellum-FBWC
Interface Specification, sections 2.5 and 3.1): revision B adds the urgent
grant to the ingress's allocator, and revision C adds early eviction to the
slices. Revision B is built by make on the signed-off ingress (run E14)
with 352 cells added (limit 400) and gives SIGNOFF PASS on its ingress
(runs X66 and V36), and its top gives SIGNOFF PASS with 30 checks (run
V41, commit c0efb96), so revision B is signed off at every level, the
unchanged slice by run V26. Revision C's patch holds 357 cells and its
edit round meets setup on the placement estimate (run X47). Its route
through the column beside the slice's register files took several
attempts: the room route of every signal net, now a make stage, left 14
markers, all on three write-data nets drawn across a
register file (run X73, commit 6aca06c). A scratch session that gave those nets their
base wires back routed clean (run X75), and make's room mode, which now
keeps the register files' nets, routed it clean (run X74, commit c0321a5,
10,278 s). Its Vt stage's own figure (+0.3 ps at SS) held drive-strength
swaps that its database leaves out: read from the database, setup is
-34.6 ps at SS. The repair round's route did not finish (runs X76 and X77:
four M2 shorts left after 39 iterations), so revision C has no final
database, no views and no sign-off (runs/revisions.rst). The machine that
held those databases was replaced; on the rebuilt slice make repeated the
patch and the edit round exactly, and its room route stood at one marker
after 50 iterations (run X78), with the later stages not yet run.

## Targets and measured results

The targets are the specification's. Each figure names the run that made it
(records in runs/) and the commit it was made from.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Resident throughput | at least 4.0 quads/cycle | 4.000, with one false signature match between two resident tiles | bench run test=resident alias=1, `make test`, commit 1e64d77 |
| Uniform throughput | at least 3.5 quads/cycle | 3.779 | bench run test=workload, `make test`, commit 1e64d77 |
| Cells | about 112,000 placed | 129,693 placed (ingress 47,959, four slices of 17,054, top 13,518); routed: ingress 53,910, slice 19,853, top 15,581 (148,903 in all, with taps, port and hold buffers) | runs IP1, P9, T7 (63a8468); E14 (6ebf1fa), E13 (8fcaf11), E18 (5b29ca4) |
| Setup at SS, routed | met | slice +8.5 ps, ingress +0.9 ps, top +6.7 ps | sign-off runs V26 (8fcaf11), V27 (6ebf1fa), V38 (5b29ca4) |
| Hold, routed, every corner | met | slice +0.4 ps at SS, +1.0 ps at FF, ingress +5.3 ps at FF, top +2.4 ps at FF (met at SS, TT and FF) | sign-off runs V26 (8fcaf11), V27 (6ebf1fa), V38 (5b29ca4) |
| DRC, LVS | clean | slice, ingress and top clean (DRC on the windows the deck draws, 258 rules at the top) | sign-off runs V26 (8fcaf11), V27 (6ebf1fa), V38 (5b29ca4) |
| IR drop, partition share | at most 1.0% | slice 0.87%, ingress 0.79% | sign-off runs V26 (8fcaf11), V27 (6ebf1fa) |
| IR drop, block | at most 2% | 1.09% on VDD, 1.13% on VSS (run V28 on an earlier grid: 8.14% on VDD) | sign-off runs V33 (63a8468), V38 (5b29ca4) |
| Outline | 1.5:1 rectangle | 377.190 x 251.640 um (1.499:1); 377.136 um wide at RTL freeze, one site wider with the wrapper change | `make layout_targets` on run E18 (5b29ca4) |
| Utilization, placed (plan 9.1) | ingress 46%, slices 52% | ingress 47.39%: not met (its own grid with straps over the register files, and a buffer kept on every input); slice 52.52%; final layouts 50.27% and 56.09% (+5,951 and +2,799 cells after placement) | `make layout_targets` on runs IP1/E14 and P9/E13 (e0f404f) |
| SLVT share | at most 25% per level | 0% at every level | `make layout_targets` on runs E13, E14 (e0f404f), E18 (5b29ca4) |
| Coverage of the RTL by the bench | at least 90% of lines and branches | 100% of lines (773) and branches (312) | sign-off run V28 (e0f404f), coverage; passed again in run V38 (5b29ca4) |
| Latency, transfer to tile storage | at most 12 cycles | 9 cycles, maximum and mean, uncontended | probe bench run test=latency (run B1), commit c86326e |
| Insertion delay inside a partition | at most 350 ps | slice 299.8 ps, ingress 326.0 ps at SS, latest sink | `make flat_timing` on runs E13, E14, E18 (5b29ca4) |
| Insertion delay, block pin to any sink | at most 590 ps | 334.7 to 545.9 ps at SS, 208.8 to 332.8 ps at FF, every sink; the top's own registers 440.8 to 464.7 ps at SS | `make flat_timing`, `make layout_targets` on runs E13, E14, E18 (5b29ca4) |
| Skew over the whole block | at most 100 ps | 211.2 ps at SS and 124.0 ps at FF over all 37,075 sinks, the register files included, which the partitions lead by design (each partition alone spans 103 to 105 ps): not met; the top's own registers 24.0 ps | `make flat_timing`, `make layout_targets` on runs E13, E14, E18 (5b29ca4) |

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
| `make final-LEVEL`, `make abstract-LEVEL` | clock tree, routing, the ECO stage (repair and route on the routed level), the Vt stage, at the top the wire stage (buffers on routed nets over a slew or capacitance limit), extraction, GDS and the partition views |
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
skew 41.5 ps, IR 0.87%, DRC and LVS clean), and so does the ingress (run
V27: setup +0.9 ps, hold +5.3 ps, clock slew 56.7 ps at TT, IR 0.79%,
every input buffered). Each partition has a planned tree fitted on
global-route parasitics, a scan-enable tree built again over the
clock-gate clones, an ECO stage that repairs and routes on the routed
level, and a last Vt-swap stage.

The top (runs T7 to E18, runs/top_tree.rst) is built on those
partitions' views with its planned trunk, the partitions' chains refitted
at global route, and the channels' layer adjustments: 34 units of overflow
and 685 hold buffers at global route (the old top of run G7: 6,268 and
9,420), a clean detailed route and a clean ECO route. Run V28 on an
earlier build had found 8.14% static drop on VDD on one rail below the
south slices, which met the grid only in the channels because the
partitions' grids took over at the row cut. They now take over 0.8 um
from a partition, and a rail check in `make check_floorplan-LEVEL` holds
every rail within 30 um of a supply via. Four pins were then still over
the slew limit at SS (worst 347.9 ps, run V33), at the far ends of
routes of 116 to 118 um, which the ECO stage had estimated from
placement. A wire stage after the Vt stage (flow/pnr/eco_wire.tcl) reads
the routed extraction, puts a buffer halfway along each net over a slew
or capacitance limit and routes it again (run E18: four buffers, eight
nets routed clean). The whole run V38 (`signoff run
signoff/fbwc_top.toml -j 8 --record`) then gives SIGNOFF PASS.

The project's own scripts on the final layouts (runs E13, E14, E18):
`make scan_shift` passes all chains of the slice (4), the ingress (4) and
the top (23); `make reset_x` passes; `make layout_targets` passes the
insertion, SLVT share, channels and outline of every level and fails the
ingress's placed utilization (47.39% against 46%); `make flat_timing`
passes hold and insertion (334.7 to 545.9 ps from the block pin, at most
326.0 ps inside a partition) in both modes and corners, and fails skew
(211.2 ps at SS over every sink, the register files included; each
partition alone spans 103 to 105 ps) and setup in func at SS (-38.5 ps
over 13 quad inputs into the ingress, which the sign-off view of the
ingress meets).

Open, and listed in signoff/pending with figures: the flat skew and
quad-input setup, the ingress's placed utilization, the register files'
lead in the ingress (67.2 ps against the plan's 50 ps), the base
allocator's lock after a legal same-key wait (run B3), early eviction's
starvation (design review L10 and L11), and revision C. No whole `make
signoff` has run from a clean checkout, and release 1.0 is not made.

## Revisions

Revisions B and C are built by make from the patches in eco/ (`make
revision-b`, `make revision-c`), each on the routed database of the
revision before it. The results are listed in the following table
(runs/revisions.rst, runs/late_changes.rst).

| Figure | Revision B (urgent grant, ingress) | Revision C (early eviction, slice) |
|---|---|---|
| Bench and coverage of the changed RTL | 16 of 16 runs, 100% (run B1) | 16 of 16 runs with the early start decided one cycle ahead (run X48); sign-off's design, bench, coverage and mutant checks pass, 29 of 30 mutants and 19 of 20 control mutants caught (run V43, commit ff66cf0) |
| Service | urgent wait 9.0 mean, 9 max cycles under contention; normal 117.4 and 739 | uniform 4.000 quads/cycle (B 3.7786), new-tile stalls behind eviction reads 0 (B 498) |
| ECO cells added or moved (limit 400) | 352 added, 0 moved (`make eco_count-b` passes on run E14's ingress, run X66) | 357 in the patch, 377 added after the edit round's repair (eco_count on the edit database, run X47); not built |
| Setup at SS, hold at FF | setup +12.1 ps, hold +2.3 ps (run V36) | +13.4 ps on the edit round's placement estimate (run X47); routed by make: -34.6 ps at SS read from the Vt stage's database (its session read +0.3 ps with swaps that the database leaves out; run X74, commit c0321a5); the repair round's route left 4 markers after 39 iterations (run X77) |
| Sign-off | ingress on run E14: SIGNOFF PASS, 29 checks (run V36, after the wire stage buffered the patch's one pin over its capacitance limit, run X66); the revision's top on run E18: SIGNOFF PASS, 30 checks, setup +6.3 ps, hold +2.4 ps (run V41) | not run |

Revision C's RTL was changed so that its early start is decided one cycle
ahead (a new flop) and the decide stage's hit and the advance stay off the
routed recency enables. The review of that change found no data fault in
174 runs and four weaknesses (design review L11 to L14), among them that
early eviction is still held off while the least recently written tile
keeps passing the decide or match stage. `make handoff-a` and `make
handoff-b` build the hand-off views, 27 files each, and were run on the
builds above (run E18, and run E18 with revision B's ingress of run X66),
and `make scan_shift-rev_b` passes the 4 chains of revision B's ingress
and the 23 of its top.
A trial ECO stage that spreads the new cells under a density limit and
may split the nets of ECO cells did not make revision C routable (runs
X60 to X65) and was not kept. The room mode's route of every signal net
(runs X72 and X73) came down to the three nets of run X73, and neither
the incremental route nor the spread cells did (runs X47 and X62).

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
