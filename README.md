# Terebellum-FBWC

Terebellum-FBWC is the framebuffer write combiner of one GPU memory
partition, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). Four 176-bit quad-write
ports enter an ingress partition, a one-iteration request/grant/accept
allocator sends each quad to one of four slice partitions, and each slice
combines quads into 24 resident 8x8 tiles that it evicts as 8-beat bursts on
a 256-bit AXI4 write master. A register ring on its own 100 MHz clock
configures the block.

![fbwc_slice routed (run E4): nine register files in two rows, logic between](runs/img/fbwc_slice_final.png)

The design is not signed off. The RTL is frozen at commit f6867b7. Every
level is routed, repaired, extracted and streamed to GDS, and each has a
whole sign-off run: the slice and the ingress SIGNOFF OPEN (runs V5, V6),
the top SIGNOFF FAIL in its whole run (run V7, runs/signoff_runs.rst).
Two of its failures were configuration faults, since mended; the rest
(hold, clock slew, IR drop and port buffers) are open under the pending
list (run V10). Every miss is listed in signoff/pending with its figure.

![fbwc_top routed (run R5): the ingress on the west, four slices, the top's own logic in the east column and the channels](runs/img/fbwc_top_final.png)

## Targets and measured results

The targets are the specification's. Each figure names the run that made it
(records in runs/) and the commit it was made from.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Resident throughput | at least 4.0 quads/cycle | 4.000, with one false signature match between two resident tiles | bench run test=resident alias=1, `make test`, commit 1e64d77 |
| Uniform throughput | at least 3.5 quads/cycle | 3.779 | bench run test=workload, `make test`, commit 1e64d77 |
| Cells | about 112,000 placed | 124,954 placed (ingress 46,300, four slices of 16,573, top 12,362); routed: ingress 55,594, slice 23,754, top 22,413 (173,023 in all, with taps and hold buffers) | runs P5, P6, T2 (926daad); E4 (e679f45), E5 (a2702ad), E6 (f17dd64) |
| Setup at SS, routed | met | slice -31.3 ps (31 endpoints), ingress +0.02 ps, top -28.4 ps (3 endpoints) | sign-off runs V5, V6 (d354907), V7 (f17dd64) |
| Hold at FF, routed | met | slice -6.4 ps (20 scan-in pins), ingress +1.9 ps, top -46.9 ps (987 endpoints) | sign-off runs V5, V6 (d354907), V7 (f17dd64) |
| DRC, LVS | clean | ingress clean; slice: one short of net2241 to VDD on M4 and 3 router spacing misses at a register file's pins | sign-off runs V5, V6, commit d354907 |
| IR drop, partition share | at most 1.0% | slice 0.81%, ingress 1.17% (VDD) | sign-off runs V5, V6, commit d354907 |
| IR drop, block | at most 2% | 5.65% on VDD, 6.38% on VSS, worst inside slice 1 | sign-off run V7 (f17dd64) |
| Outline | 1.5:1 rectangle | 377.136 x 251.640 um (1.50:1), fixed at RTL freeze | run T3 (d354907); `make layout_targets` on run E6 |
| Utilization | ingress 46%, slices 52% | ingress 50.91%, slice 58.26% (final layouts) | `make layout_targets`, runs E4, E5 |
| SLVT share | at most 25% per level | 0% at every level | `make layout_targets`, runs E4, E5, E6 |
| Coverage of the RTL by the bench | at least 90% of lines and branches | 100% of lines and branches | sign-off runs V5, V6 (coverage) |
| Latency, transfer to tile storage | at most 12 cycles | 10 cycles by design (Terebellum-FBWC Design Plan, section 3) | not measured by a run |
| Insertion delay inside a partition | at most 350 ps | slice 220.9 to 320.0 ps, ingress 310.2 to 376.7 ps at SS | `make layout_targets`, runs E4, E5 |
| Insertion delay, block pin to any sink | at most 590 ps | top's own registers 543.0 to 711.9 ps at SS; flat, every sink 447.4 to 711.9 ps | `make layout_targets` and `make flat_timing` on run E6 (f17dd64) |
| Skew over the whole block | at most 100 ps | slice 99.1 ps, ingress 66.5 ps; top's own registers 168.9 ps; flat, every sink 264.5 ps | `make layout_targets` (E4, E5, E6); `make flat_timing` (E6) |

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
routed with 5 router violations left (run R2), the ingress and the top
with none (runs R3, R5). The top takes the partitions' clock pins off its
tree and drives each one through a buffer chain that lines the
partition's mean latency up with the top registers' at FF (runs K4 to K9).
The partitions stand on a 192 nm grid, so their M4, M5 and M6 pins lie on
the top's tracks (run R4 stalled with the ingress's M6 pins 16 nm off).

Sign-off (runs/signoff_runs.rst): the ingress passes slack, clocks,
routing, DRC and LVS; the slice misses setup by 31 ps on its qbus inputs,
hold by 6 ps on 20 scan-in pins, the clock slew limit on 53 leaf pins,
and keeps one router short to VDD. The top passes routing, LVS, grid,
equivalence, bench, mutants and coverage, and misses hold at FF by
46.9 ps on 987 endpoints, clock slew on 709 leaf pins, IR drop (6.38%
against 2%) and port buffers on 755 ports. The project's own scripts on
the final layouts: `make scan_shift` passes all 23 chains of the top with
the partitions (4 in the slice, 4 in the ingress), `make reset_x` passes
(47 control outputs, none unknown after reset), `make layout_targets`
measures utilization, channels, SLVT share, outline and insertion, and
`make flat_timing` fails on hold, skew and insertion (figures in
signoff/pending).

Open, and listed in signoff/pending with figures:

- the top's clock tree: 122.6 ps of skew among its own registers at SS,
  which hold repair covers with thousands of buffers that legalization
  then moves (runs K9, G5), and leaf slews up to 284 ps after routing;
- routing ECOs with buffers: an incremental detailed route crashed on the
  routed slice (run E1), so hold misses and clock-leaf slews after routing
  stay unrepaired at every level;
- the top's grid over the partitions (design review R9): the joins pass
  the grid check, but the drop inside the slices is three times the limit;
- the ingress's gate-level simulation from all-ones flops (a register
  file read and written on one edge before reset); the wrapper fix needs
  the ingress implemented again;
- the ingress's IR drop (1.17% against its 1.0% share) and insertion
  (376.7 ps alone, 352.8 ps flat, against 350);
- register files clocked ahead of the flops (design review R10): they
  arrive 12 to 18 ps after them;
- input and output buffers on the top's ports.

The ingress's mutant score rose from 70% to 96.7% of 30 with an
arrival-compare sweep over every slice, port pair, queue slot and
signature value (`signoff run --only mutants` on the ingress); the one
survivor, a warm-up count bit, is not visible at the block's pins.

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
