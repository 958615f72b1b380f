# Terebellum-FBWC

Terebellum-FBWC is the framebuffer write combiner of one GPU memory
partition, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). Four 176-bit quad-write
ports enter an ingress partition, a one-iteration request/grant/accept
allocator sends each quad to one of four slice partitions, and each slice
combines quads into 24 resident 8x8 tiles that it evicts as 8-beat bursts on
a 256-bit AXI4 write master. A register ring on its own 100 MHz clock
configures the block.

![fbwc_top final layout (run E18, on the ingress before the whole-key change): the ingress on the west, four slices, the top's own logic in the east column and the channels, under the M8 and M9 supply mesh](runs/img/fbwc_top_final.png)

The block meets its stated rules on legal input as far as the bench, the
probe bench and the reviews reach (doc/design_review.rst), with these
exceptions, each with its row in signoff/pending:

- Uniform traffic runs at 3.2060 quads per cycle in revisions A and B
  against 3.5, since a new tile waits behind demand eviction reads;
  revision C runs it at 3.5954 (fbwc_top goals row).
- Resident traffic in which 0.4% of the quads repeat a pixel key that
  another port transferred one edge before runs at 3.842 in revisions A
  and B and 3.8253 in C against 4.0 (same_key_wait).
- The skew over all sinks of the block is 136.8 ps at SS against 100, and
  flat timing misses setup by 29.1 ps on quad inputs and hold by 5.8 ps on
  a slice-to-top path (flat_timing, on the last top and ingress).
- The ingress places at 56.96% against the 46% that the plan aims at
  (utilization), and its register files lead its flops by more than the
  planned 50 ps (macro_clock_lead).
- Revision B's ECO adds 505 cells to the ingress against the 400 allowed
  (eco_cells_b), and its routed netlist differs from its RTL in six
  allocator registers (run V50).
- The allocator's wait bounds of 32 and 25 cycles are not proved: the
  proofs did not finish, and bounded model checks found waits of 31 and 22
  cycles (allocator_bounds).

With three ports on fixed overlapping slice sets the allocator settles at
2.333 quads per cycle where a matching of 3 exists (bench figure
allocator_spread_quads_per_cycle); the specification states no rate for
such traffic.

The slice gives SIGNOFF PASS (run V45). The ingress is built for the
current RTL (run E25, latest register 321.9 ps after its pin at SS against
350), and its sign-off (run V49) passes every check but two: 4 clock-gate
enable pins at 342.7 ps of slew against 320 at SS, and an IR drop of
1.768% against 1.0% beside the moved clock pin (signoff/pending). Moving
the clock buffers onto the straps on the routed database (run E26) broke
timing and was rejected. The ingress's grid now has two more strap pairs,
which take the flow's reading of the worst clock buffer from 1.57% to
0.97% on the same tree (run IC11), but the level has not been routed with
them. Revision B's ingress is built on run E25 (run X82) and fails its
sign-off (run V50), most gravely its equivalence proof. The top and
revision C are not built on the current ingress, so no level but the
slice has a signed-off database of the current RTL;
their last layouts and sign-offs are listed below and in
runs/signoff_runs.rst.

## Targets and measured results

The targets are the specification's. Each figure names the run that made it
(records in runs/) and the commit it was made from.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Resident throughput | at least 4.0 quads/cycle | 4.000 on 24 random tiles per slice in revisions A, B and C; 3.842 in A and B and 3.8253 in C when 0.4% of the quads repeat a pixel key that another port transferred one edge before, not met | bench run test=resident seed=3 (`make test`); probe run test=resident shared=1 (`make probes-a`, `-b`, `-c`); commit 7f7f0b0 |
| Uniform throughput | at least 3.5 quads/cycle | revision C 3.5954; revisions A and B 3.2060, not met: a new tile waits behind demand eviction reads, which revision C's early eviction removes | bench run test=workload, `make test` and the bench of revision C, commit 7f7f0b0 |
| Cells | about 112,000 placed | 140,910 placed (ingress 59,148, four slices of 17,054, top 13,546), over the estimate since every queue entry holds the whole pixel key; routed: slice 19,853, ingress 66,889 | runs E25 (placement, commit cf9fcf0), P9, E23 (top placement on the run E22 views); E21 |
| Setup at SS, routed | met | slice +8.5 ps; the ingress +5.5 ps and the top +19.0 ps on the layouts before the current allocator | sign-off runs V45 (5d7fb97), V47 (1470291), V48 |
| Hold, routed, every corner | met | slice +0.4 ps at FF; ingress +0.9 ps and top +3.5 ps on the earlier layouts | sign-off runs V45, V47, V48 |
| Clock slew at TT | at most 60 ps | slice 49.9 ps; ingress 54.9 ps on its last signed-off layout (79.2 ps before the wire stage's gate clones, run V46) | sign-off runs V45, V47 |
| DRC, LVS | clean | slice clean, and the ingress's last signed-off layout (DRC on the windows the deck draws) | sign-off runs V45, V47 |
| IR drop, partition share | at most 1.0% | slice 0.87%; ingress 1.768% on run E25, not met, at the clock branch buffers beside its moved clock pin (0.90% on run E24); the current grid, with two more strap pairs, reads 0.97% at its worst clock buffer in the flow's analysis at the tree stage and is not yet routed | sign-off runs V45, V49, V47; run IC11 (commit d9fd39e) |
| IR drop, block | at most 2% | 1.14% on the top of run E23 with the ingress of run E24 | sign-off run V48 |
| Outline | 1.5:1 rectangle | 377.190 x 251.640 um (1.499:1) at the last top build, with the ingress core fixed at that build's size | `make layout_targets` on run E18 (5b29ca4); commit 0186f61 |
| Utilization, placed (plan 9.1) | ingress 46%, slices 52% | ingress 56.96%, not met: the whole pixel key in every queue entry in the outline of RTL freeze (design review D2); slice 52.52%, final 56.09% | runs E25, P9, E21 |
| SLVT share | at most 25% per level | 0% in the slice and the ingress (ingress 22.6% LVT at placement) | runs E21, E25 |
| Coverage of the RTL by the bench | at least 90% of lines and branches | the sign-off's coverage check passes for the slice, the ingress and the block's RTL | sign-off runs V45, V47; `make test` (7f7f0b0) |
| Latency, transfer to tile storage | at most 12 cycles | 10 cycles, maximum and mean, uncontended | probe run test=latency, `make probes-a`, commit 7f7f0b0 |
| Insertion delay inside a partition | at most 350 ps | slice 204.7 to 307.6 ps at SS; ingress 219.9 to 321.9 ps with its clock pin on the east edge (the flow's clock report reads 348.3 ps), 380.6 ps on its last signed-off layout | `make layout_targets` on runs E21 and E25; sign-off run V47 |
| Skew over the whole block | at most 100 ps | 136.8 ps at SS and 105.6 ps at FF, not met | `make flat_timing` on runs E23 and E24 |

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
macros) and was frozen at commit f6867b7 (Terebellum-FBWC Design Plan,
section 11.1). Since then it has changed for a wrapper fault found by the
ingress's gate-level runs (commit db5b9fa), for the ingress repairs of
commits 11954b5, c9f433a and 6f68e41, and for the allocator's pointer rule
(commit 7f7f0b0), each with its reason in its commit. `make test` passes
the locked limits, the design description, the 16 bench runs, coverage and
the mutant draw (50 of 50 caught, commit 7f7f0b0), and the probe runs of
every revision pass (`make probes-a`, `-b`, `-c`). The probe bench models
the allocation rules of the Terebellum-FBWC Interface Specification,
section 2.5, compares the allocator with the model at every edge, and
checks that a grant pointer moves only at an edge at which a grant of its
slice is accepted.

Sign-off of the last databases (runs/signoff_runs.rst):

| Level | Database | Sign-off | Figures |
|---|---|---|---|
| fbwc_slice | run E21 (commit 081ca7e) | SIGNOFF PASS, 28 checks (run V45) | setup +8.5 ps, hold +0.4 ps, clock slew 49.9 ps at TT, IR 0.87% |
| fbwc_ingress | run E25 (commit 8ea800e, before the grid's two extra strap pairs) | not signed off (run V49): electrical (4 enable pins at 342.7 ps of slew, 320 allowed) and IR (1.768%, 1.0 allowed) miss | setup +2.5 ps, hold +1.2 ps, power 99.6 mW; run E24 of the earlier allocator passed (run V47) |
| fbwc_ingress, revision B | run X82 on run E25 (commit 499f484) | not signed off (run V50): equiv and rtl (6 allocator registers differ), slack, clocks and IR miss | setup -31.7 ps, hold +1.2 ps, clock slew 69.1 ps at TT, IR 1.77%, 505 ECO cells |
| fbwc_top | run E23 on the views of run E22 | not signed off (run V48): every layout check passed (setup +19.0 ps, hold +3.5 ps, IR 1.14%); the uniform goal missed and two shift-mode exceptions matched no path, since replaced | must be built again on run E25 |

The flow builds each partition with a planned tree (gate clones beside
their registers, leaves and a trunk fitted on global-route parasitics), a
scan-enable tree over the gate clones, an ECO stage that repairs and
routes on the routed level, and a Vt-swap stage. The top and the ingress
take a wire stage after it, which buffers routed nets over a slew or
capacitance limit and gives each clock gate over the clock slew limit at
TT a clone beside half of its registers (flow/pnr/eco_wire.tcl). The
ingress runs the wire stage a second time on its own result, for nets
that the first one's clones left over a limit. The top
is placed in the channels between the partitions' views, with its planned
trunk and the channels' layer adjustments (runs/top_tree.rst).

`make scan_shift-fbwc_ingress scan_shift-fbwc_slice` passes the 4 chains
of each partition on runs E24 and E21. `make flat_timing` and `make
layout_targets` last ran on the top of run E23 with the ingress of run
E24: the slice passed its layout targets, and the flat skew, flat setup
and hold, the ingress's insertion and its placed utilization failed
(signoff/pending, flat_timing). `make reset_x` last ran on the layouts of
runs E13, E14 and E18 and passed. On run E25, `make
layout_targets-fbwc_ingress` passes insertion and fails the placed
utilization; the other scripts have not run on it. No whole
`make signoff` has run from a clean checkout, and release 1.0 is not
made.

## Revisions

Revisions B and C are built by make from the patches in eco/ (`make
revision-b`, `make revision-c`), each on the routed database of the
revision before it. A revision's patch is computed by scripts/eco_patch.py
at four hash seeds side by side, and the smallest verified patch is kept
(flow/eco.mk). The results are listed in the following table
(runs/revisions.rst, runs/late_changes.rst).

| Figure | Revision B (urgent grant, ingress) | Revision C (early eviction, slice) |
|---|---|---|
| Bench of the changed RTL | the probe runs test=urgent (`make probes-b`, commit 7f7f0b0): every urgent port's ready low for at most 3 cycles, and no normal port served while urgent ports request its slice | the bench run test=axi: an early eviction that is due starts within 3 cycles under a stream of the least recently written tile; uniform 3.5954 (commit 7f7f0b0) |
| ECO cells added (limit 400) | 505 added on run E25's ingress (`eco_count`, run X82 at commit 499f484; the patch adds 452 and removes 522), not met | 366 added in the patch on run E21's slice, 389 after the edit round's repair (run X79) |
| Routed database | run X82 on run E25: setup -31.7 ps at SS, hold +1.2 ps at FF (flow) | none: the room route of every signal net stood at 8 markers from its 30th to its 44th iteration over 4 hours (run X79) |
| Sign-off | the ingress of run X82 fails (run V50): six allocator registers differ from the RTL in the equivalence proof, setup -31.7 ps, clock slew 69.1 ps at TT, IR 1.77%; its top is not built | not run |

A trial ECO stage that spread the new cells under a density limit did not
make revision C routable (runs X60 to X65). The room mode's route of every
signal net with the register files' nets kept routed it clean once (run
X74, 10,278 s), and later attempts stopped at a few markers (runs X77 to
X79). Revision B's ECO on the earlier ingress, signed off in runs V36 and V41,
ran at commit c0efb96. `make handoff-a` and `make handoff-b` build the
hand-off views, 27 files each (doc/integration.rst); they were last run on
the builds before the ingress change.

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
