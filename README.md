# Terebellum-FBWC

Terebellum-FBWC is the framebuffer write combiner of one GPU memory
partition, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). Four 176-bit quad-write
ports enter an ingress partition, a one-iteration request/grant/accept
allocator sends each quad to one of four slice partitions, and each slice
combines quads into 24 resident 8x8 tiles that it evicts as 8-beat bursts on
a 256-bit AXI4 write master. A register ring on its own 100 MHz clock
configures the block.

![fbwc_slice routed (run E4): nine register files in two rows, logic between](runs/img/fbwc_slice_final.png)

The design is not signed off. The RTL is frozen at commit f6867b7. The
slice and the ingress are routed, repaired, extracted and streamed to GDS,
and each has a whole sign-off run (runs V5 and V6, runs/signoff_runs.rst,
both SIGNOFF OPEN). The top has its clock tree and global route on their
final views (runs K8, G4); its detailed route (run R4) stalled at 3,593
router violations on M6 and M7 and failed its supply check after the
partitions were moved onto the track grid by a one-off script, so the top
has no routed database, GDS or whole sign-off run yet. Every miss is
listed in signoff/pending with its figure.

## Targets and measured results

The targets are the specification's. Each figure names the run that made it
(records in runs/) and the commit it was made from.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Resident throughput | at least 4.0 quads/cycle | 4.000, with one false signature match between two resident tiles | bench run test=resident alias=1, `make test`, commit 1e64d77 |
| Uniform throughput | at least 3.5 quads/cycle | 3.779 | bench run test=workload, `make test`, commit 1e64d77 |
| Cells | about 112,000 placed | 124,954 placed (ingress 46,300, four slices of 16,573, top 12,362); routed: ingress 55,594, slice 23,754 | runs P5, P6, T2 (926daad); E4 (e679f45), E5 (a2702ad) |
| Setup at SS, routed | met | slice -31.3 ps (31 endpoints), ingress +0.02 ps | sign-off runs V5, V6, commit d354907 |
| Hold at FF, routed | met | slice -6.4 ps (20 scan-in pins), ingress +1.9 ps | sign-off runs V5, V6, commit d354907 |
| DRC, LVS | clean | ingress clean; slice: one short of net2241 to VDD on M4 and 3 router spacing misses at a register file's pins | sign-off runs V5, V6, commit d354907 |
| IR drop, partition share | at most 1.0% | slice 0.81%, ingress 1.17% (VDD) | sign-off runs V5, V6, commit d354907 |
| Outline | 1.5:1 rectangle | 377.136 x 251.640 um (1.50:1), fixed at RTL freeze | run T3, commit d354907 |
| Utilization | ingress 46%, slices 52% | ingress 50.91%, slice 58.26% (final layouts) | `make layout_targets`, runs E4, E5 |
| SLVT share | at most 25% per level | 0% at the slice and the ingress | `make layout_targets`, runs E4, E5 |
| Coverage of the RTL by the bench | at least 90% of lines and branches | 100% of lines and branches | sign-off runs V5, V6 (coverage) |
| Latency, transfer to tile storage | at most 12 cycles | 10 cycles by design (Terebellum-FBWC Design Plan, section 3) | not measured by a run |
| Insertion delay inside a partition | at most 350 ps | slice 220.9 to 320.0 ps, ingress 310.2 to 376.7 ps at SS | `make layout_targets`, runs E4, E5 |
| Insertion delay, block pin to any sink | at most 590 ps | top's own registers 514.9 to 660.8 ps at SS after the tree | run K8, commit d354907 |
| Skew over the whole block | at most 100 ps | slice 99.1 ps, ingress 66.5 ps; top's own registers 145.8 ps | `make layout_targets` (E4, E5); run K8 |

## Building and testing

The project needs the `signoff` command of the machine (the project's
sign-off), Yosys, OpenROAD, Verilator, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Make `build/` a link to a folder
outside the checkout before a long run.

The test command, which CI runs first:

    make test

It runs `signoff run signoff/fbwc_top.toml --only lock,design,bench,mutants`:
the locked limits, the design description, the twelve runs of the top-level
bench and the mutant draw. The other targets are listed in the following table.

| Target | What it does |
|---|---|
| `make synth` | Yosys synthesis of every level |
| `make early` | `signoff run --early` on every synthesized level |
| `make place-LEVEL` | floorplan, power grid, scan, placement of one level |
| `make final-LEVEL`, `make abstract-LEVEL` | clock tree, routing, Vt-swap repair on the routed level, extraction, GDS and the partition views |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at each level, then the project's own scripts |
| `make scan_shift`, `make reset_x`, `make flat_timing`, `make layout_targets` | the project's own checks on the final netlists and layouts (each has a `-selftest` target) |
| `make model` | the Murphi models (outside CI; needs the rumur package) |
| `make mutants`, `make coverage` | the sign-off command's mutant and coverage checks |

## Status

The RTL of every level is written at full size (RESIDENT_TILES = 24, 48
macros), passes the twelve runs of the bench with 100% line and branch
coverage, and is frozen at commit f6867b7 (Terebellum-FBWC Design Plan,
section 11.1). Every level is placed with setup met at SS (runs P5, P6, T2).

The flow carries each level through the clock tree, global and detailed
routing, a Vt-swap repair on the routed level, extraction, GDS and the
partition views (Terebellum-FBWC Design Plan, section 11). The slice
routed with 5 router violations left (run R2) and the ingress with none
(run R3). The top takes the partitions' clock pins off its tree and drives
each one through a buffer chain that lines the partition's mean latency
up with the top registers' at FF (runs K4 to K8).

Sign-off of the partitions (runs/signoff_runs.rst): the ingress passes
slack, clocks, routing, DRC and LVS; the slice misses setup by 31 ps on
its qbus inputs, hold by 6 ps on 20 scan-in pins, the clock slew limit on
53 leaf pins, and keeps one router short to VDD. The project's own scripts
on the final layouts: `make scan_shift` passes every chain of the slice
and the ingress, and all 23 of the top on its global-route netlist (run
G4) with the final partition netlists; `make reset_x` passes on the same
netlists; `make layout_targets` measures utilization, SLVT share and
insertion. `make flat_timing` waits for the routed top.

Open, and listed in signoff/pending with figures:

- the ingress's gate-level simulation from all-ones flops (a register
  file read and written on one edge before reset); the wrapper fix needs
  the ingress implemented again;
- the ingress's mutant score (70% of 30 against 85%): the bench lacks a
  sweep of same-key quads over every port, entry and signature bit;
- the ingress's IR drop (1.17% against its 1.0% share) and insertion
  (376.7 ps against 350);
- routing ECOs with buffers: an incremental detailed route crashed on the
  routed slice (run E1), so hold misses and clock-leaf slews after routing
  stay unrepaired;
- register files clocked ahead of the flops (design review R10): they
  arrive 12 to 18 ps after them;
- the top built again from its floorplan (partitions on the M5 track
  grid before the power grid), its quad-bus routing over the west slices,
  detailed route, GDS, sign-off run and flat timing;
- the top's insertion (up to 661 ps at its own registers) and skew
  (146 ps) against 590 and 100 ps.

The two functional changes (urgent grant, early eviction) and the hand-off
views have not been started.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | Verilog of every level, one module per file; macro models in rtl/macros |
| tb/, model/ | top-level bench, reference model and Murphi models |
| constraints/ | SDC per level and mode |
| flow/ | synthesis scripts and the OpenROAD Tcl flow |
| signoff/ | sign-off configurations and locked limits; signoff/pending lists open items |
| doc/ | plan, interface specification, integration notes, design review |
| runs/ | run table, run records and layout pictures |
