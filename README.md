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
- The skew over all sinks of the block is 139.3 ps at SS against 100, and
  flat timing misses setup by 12.8 ps on quad inputs (flat_timing, on the
  top of run E28 with the ingress of run E29, whose build folder is lost).
- The ingress places at 56.96% against the 46% that the plan aims at
  (utilization), and its register files lead its flops by more than the
  planned 50 ps (macro_clock_lead).
- The ingress is not signed off: on run E35 every item of every check
  passed (run V58), but electrical failed on two pending rows of run V57
  that nothing failed under any more, now removed, and no run without
  them has been made; run V57 on run E34 failed on one enable net at
  323.3 ps of slew at SS against 320, which run E35 buffers.
- Revision B's patch adds 292 cells at every hash seed on the final
  netlist of run E34 (run X95), against 453 to 485 before (run X83), but
  its edit round has not been routed, counted or proved equivalent:
  revision B has no database on the current ingress (eco_cells_b and the
  fbwc_ingress_b rows).
- Revision C's patch adds 391 cells and its edit round 396 with the setup
  repair limited to sizing and Vt swaps, which leaves setup at -56.8 ps
  at SS on placement estimates (run X91); its room route does not
  converge, since the patch's wiring overflows a column beside a register
  file (runs X85, X92), so revision C has no routed database.
- The allocator's wait bounds of 32 and 25 cycles are not proved: the
  proofs did not finish, and bounded model checks found waits of 31 and 22
  cycles (allocator_bounds).

With three ports on fixed overlapping slice sets the allocator settles at
2.333 quads per cycle where a matching of 3 exists (bench figure
allocator_spread_quads_per_cycle); the specification states no rate for
such traffic.

The slice gives SIGNOFF PASS (run V55 on run E30, and run V56 on its
rebuild at commit 1cb13aa, run E32, with the same figures). Every build is
lost when the machine is replaced. The ingress now makes the wire stage's
clones and buffers in its ECO stage, ahead of the repair, and its rebuild
by make at commit b8f624d (run E34, 12 threads) reached its final stage
4 hours 8 minutes after the start, where run E33 had needed 4 hours 50
minutes to reach its second wire pass. Its sign-off (run V57, 38 minutes)
passed 27 checks and failed electrical alone: the route of the wire
stage's buffers on two enable nets put a third at 323.3 ps at SS, which
no later stage read. The ingress now ends with a second wire pass
(5_6_wire, commit e93aca8), which buffered that net when run by hand on
run E34's wire stage: run E35 routed clean, and its final stage reads
setup +2.5 ps at SS, hold +3.0 ps at FF and no net over a slew or
capacitance limit. Run E35 is the last finished layout of the ingress.
Its sign-off run (V58) passed every item of every check (setup
+2.5 ps at SS, hold +3.0 ps at FF), but its electrical check failed on the
two pending rows of run V57, which it had read before they were taken
out, so the ingress is not signed off until a run without them. The
top builds on the ingress's
final views for about 2.5 hours and was not built; its last layout, run
E28, had passed slack and the bench when its sign-off (run V54) was cut
off. Neither revision has a routed database on the current ingress or
slice. signoff/pending lists each level and check that is not signed
off, and runs/signoff_runs.rst the sign-off runs.

## Targets and measured results

The targets are the specification's. Each figure names the run that made it
(records in runs/) and the commit it was made from.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Resident throughput | at least 4.0 quads/cycle | 4.000 on 24 random tiles per slice in revisions A, B and C; 3.842 in A and B and 3.8253 in C when 0.4% of the quads repeat a pixel key that another port transferred one edge before, not met | bench run test=resident seed=3 (`make test`); probe run test=resident shared=1 (`make probes-a`, `-b`, `-c`); commit 7f7f0b0 |
| Uniform throughput | at least 3.5 quads/cycle | revision C 3.5954; revisions A and B 3.2060, not met: a new tile waits behind demand eviction reads, which revision C's early eviction removes | bench run test=workload, `make test` and the bench of revision C, commit 7f7f0b0 |
| Cells | about 112,000 placed | 140,891 placed (ingress 59,148, four slices of 17,054, top 13,527), over the estimate since every queue entry holds the whole pixel key; routed: slice 19,853, ingress 66,771, top 16,236 | runs E34 (ingress, commit b8f624d), E32 (slice, commit 1cb13aa), E28 (top, on the ingress views of runs E25 and E27); routed E30, E34, E28 |
| Setup at SS, routed | met | slice +8.5 ps; ingress +1.8 ps on run E34; the top's slack check passed on run E28 (run V54, cut off) | sign-off runs V55 (commit 4fbdcda), V57 (commit b8f624d), V54 |
| Hold, routed, every corner | met | slice +0.4 ps at FF; ingress +2.3 ps at FF on run E34; the top's slack check passed on run E28 | sign-off runs V55, V57, V54 |
| Clock slew at TT | at most 60 ps | slice 49.9 ps; ingress 54.3 ps on run E34 | sign-off runs V55, V57 |
| DRC, LVS | clean | slice clean; the ingress of run E34 clean (DRC on the windows the deck draws) | sign-off runs V55, V57 |
| IR drop, partition share | at most 1.0% | slice 0.866%; ingress 0.834% on run E34, with the grid's two more strap pairs (1.768% on run E25 without them) | sign-off runs V55, V57, V49 |
| IR drop, block | at most 2% | 1.14% on the top of run E23 with the ingress of run E24; not read on run E28 (run V54 was cut off before it) | sign-off run V48 |
| Outline | 1.5:1 rectangle | 377.1 x 251.6 um (1.499:1) | `make layout_targets` on run E28 |
| Utilization, placed (plan 9.1) | ingress 46%, slices 52% | ingress 56.96%, final 60.28%, not met: the whole pixel key in every queue entry in the outline of RTL freeze (design review D2); slice 52.52%, final 56.09% | `make layout_targets` on runs E30 and E34 |
| SLVT share | at most 25% per level | 0% in the slice and the ingress (ingress 24.9% LVT, final) | runs E32, E34 (`make layout_targets`) |
| Coverage of the RTL by the bench | at least 90% of lines and branches | the sign-off's coverage check passes for the slice, the ingress (100% of lines and branches) and the block's RTL | sign-off runs V55, V57; `make test` (commit ade2dba) |
| Latency, transfer to tile storage | at most 12 cycles | 10 cycles, maximum and mean, uncontended | probe run test=latency, `make probes-a`, commit 7f7f0b0 |
| Insertion delay inside a partition | at most 350 ps | slice 204.7 to 307.6 ps at SS; ingress 228.0 to 317.7 ps; block 418.3 to 557.6 ps from its pin (on the ingress of run E29), against 590 | `make layout_targets` on runs E30 and E34; `make flat_timing` on runs E28 and E29 |
| Skew over the whole block | at most 100 ps | 139.3 ps at SS and 101.3 ps at FF, not met | `make flat_timing` on runs E28 and E29 |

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
| `make final-LEVEL`, `make abstract-LEVEL` | clock tree, routing, the ECO stage (repair and route on the routed level; on the ingress the wire edits first), the Vt stage, at the top and the ingress the wire stage (buffers on routed nets over a slew or capacitance limit, clones of clock gates over the clock slew limit), extraction, GDS and the partition views |
| `make revision-b`, `make revision-c` | a revision's patched tree, its changed level patched into the routed database, routed, finished, its views and its top |
| `make eco_count-b`, `make eco_count-c` | cells the revision's ECO added or moved, against the 400-cell limit |
| `make handoff` | the views for chip integration of each revision in build/handoff/REVISION: GDS, LEF, Liberty per corner of the block and each partition, netlists, SPEF per corner, SDC per mode and the pin order (doc/integration.rst) |
| `make signoff` | every level of every revision from a clean checkout to GDS, the sign-off command at each level, the ECO counts, then the project's own scripts |
| `make modules-LEVEL` | cells by module from a hierarchical synthesis |
| `make scan_shift`, `make reset_x`, `make flat_timing`, `make layout_targets` | the project's own checks on the final netlists and layouts (each has a `-selftest` target) |
| `make bench_faults` | the bench run test=resets on RTL with each reset fault of tb/faults, which must fail, and without, which must pass |
| `make model` | the Murphi models (outside CI; needs the rumur package) |
| `make mutants`, `make coverage` | the sign-off command's mutant and coverage checks |

## Status

The RTL of every level is written at full size (RESIDENT_TILES = 24, 48
macros) and was frozen at commit f6867b7 (Terebellum-FBWC Design Plan,
section 11.1). Since then it has changed for a wrapper fault found by the
ingress's gate-level runs (commit db5b9fa), for the ingress repairs of
commits 11954b5, c9f433a and 6f68e41, and for the allocator's pointer rule
(commit 7f7f0b0), each with its reason in its commit. `make test` passes
the locked limits, the design description, the twelve bench runs (16
items), coverage and the mutant draw (50 of 50 caught, run B4 at commit
de32fe9), and the probe runs of every revision pass (`make probes-a`,
`-b`, `-c`). Run test=resets also resets the core with every allocator
pointer at each position and at every edge of an eviction's start, and
`make bench_faults` shows that it fails on two RTL patches that each leave
one register out of the core reset (run B4, runs/reset_faults.rst). The
bench does not reach a reset fault in the accept pointer of ports 0 to 2,
and the new phases have not run at gate level. The probe bench models
the allocation rules of the Terebellum-FBWC Interface Specification,
section 2.5, compares the allocator with the model at every edge, and
checks that a grant pointer moves only at an edge at which a grant of its
slice is accepted.

Sign-off of the last databases (runs/signoff_runs.rst):

| Level | Database | Sign-off | Figures |
|---|---|---|---|
| fbwc_slice | run E32 (make at commit 1cb13aa, run E21's figures again) | SIGNOFF PASS, 28 checks (runs V55 on run E30, V56 on run E32) | setup +8.5 ps, hold +0.4 ps, clock slew 49.9 ps at TT, IR 0.866%, power 68.3 mW |
| fbwc_ingress | run E34 (make at commit b8f624d); run E35, its wire stage again (the chain of commit e93aca8, its last two stages by hand) | E34: SIGNOFF FAIL on electrical alone, 27 checks passed (run V57): one enable net at 323.3 ps of slew at SS against 320; E35: run V58 passed every item of every check and failed only on two stale pending rows (electrical), now removed | E34: setup +1.8 ps, hold +2.3 ps, clock slew 54.3 ps at TT, IR 0.834%, power 99.5 mW; E35 (flow): setup +2.5 ps, hold +3.0 ps, no net over a limit |
| fbwc_ingress, revision B | none on the current ingress; its patch adds 292 cells on run E34's final netlist (run X95), not routed | the last database (run X82 on run E25) failed run V50: equiv and rtl (6 allocator registers), slack, clocks, IR | setup -31.7 ps, clock slew 69.1 ps at TT, 505 ECO cells (run X82) |
| fbwc_top | none on this machine; last layout run E28 (commit 4479a46 for its last stages; its earlier stages at commit 59e0fcf on run E25's ingress views, finished on run E27's), lost with the machine | run V54 cut off: slack and the bench passed | flow: hold +2.0 ps at FF; setup -52.7 ps only on scan_out ports, which sign-off's func mode does not time |
| fbwc_slice, revision C | none: its room route does not converge (runs X85, X92) | not run | patch 391 cells; edit round 396 cells with setup -56.8 ps on placement estimates (run X91) |

The flow builds each partition with a planned tree (gate clones beside
their registers, leaves and a trunk fitted on global-route parasitics), a
scan-enable tree over the gate clones, an ECO stage that repairs and
routes on the routed level, and a Vt-swap stage. The wire edits buffer
routed nets over a slew or capacitance limit and give each clock gate over
the clock slew limit at TT a clone beside half of its registers
(flow/pnr/wire_edits.tcl). The top takes them in a wire stage after its
Vt stage (flow/pnr/eco_wire.tcl) and ends with the repair stage again.
The ingress makes them in its ECO stage, ahead of the repair, so that one
route pass takes both, and each clone's enable pin gets a buffer beside
the gate (flow/fbwc_ingress/eco_stage.tcl); the wire stage then follows
its Vt stage twice, and each pass passes the database through when
nothing is over a limit. The ingress's earlier chain, two wire passes and the repair stage
again, four route passes in all, stays in flow/Makefile.inc (5_6_wire,
5_7_eco) and ran at commit eb74ec7 (runs E27 to E33). The top
is placed in the channels between the partitions' views, with its planned
trunk and the channels' layer adjustments (runs/top_tree.rst). The stage of
flow/pnr/eco_power.tcl, which moves strong clock buffers onto the supply
straps, stays in the tree but no level takes it; it ran at commit 9909f7d
(run E26, rejected).

`make scan_shift-fbwc_slice` and `make layout_targets-fbwc_slice` pass
on run E30 (4 chains of 1,479 flops; 52.52% placed, insertion 204.7 to
307.6 ps at SS). On the top of run E28 with the ingress of run E29, `make
scan_shift-fbwc_top` passed its 23 chains, `make layout_targets` passed
the top and failed the ingress only on its placed utilization, and `make
flat_timing` failed the block's skew (139.3 ps at SS) and setup at 3 quad
inputs (-12.8 ps), with hold, shift, and insertion passing
(runs/top_tree.rst). `make reset_x` last passed on the layouts of runs
E13, E14 and E18. No whole `make signoff` has run from a clean checkout,
and release 1.0 is not made.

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
| ECO cells added (limit 400) | 292 added by the patch at every seed on the final netlist of run E34 (run X95, commit b8f624d), as on netlists of run E33's placement, global route and repair stage (runs X87, X88, commit e4cf0e2), against 453 on run E27's (run X83); 332 after the edit round's repair on run E33's wire stage, with setup +20.1 ps and hold -14.1 ps at FF on placement estimates (run X94, commit 9a8022b); not yet counted by `eco_count` on a routed revision | 391 added in the patch on the slice of runs E21, E30 and E32; 411 after the edit round's repair with buffers (run X85), 396 with sizing and Vt swaps only (run X91, commit 2684770, setup -56.8 ps on placement estimates) |
| Routed database | none on the current ingress; run X82 on run E25 read setup -31.7 ps at SS, hold +1.2 ps at FF (flow) | none: the room route in passes of 24 iterations read 18,240, 2,622, 1,844, 756 and then down to 109 markers after 21 iterations of its first pass (run X85), unfinished; its global route overflows by 141, 107 of it in the column at x 40 to 50 um beside a register file's pin edge (run X91) |
| Sign-off | the ingress of run X82 failed (run V50): six allocator registers differ from the RTL in the equivalence proof, setup -31.7 ps, clock slew 69.1 ps at TT, IR 1.77%; the patch's own check now finds those registers (commit 425396b); its top is not built | not run |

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
