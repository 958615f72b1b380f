# Terebellum-FBWC

Terebellum-FBWC is the framebuffer write combiner of one GPU memory
partition, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). Four 176-bit quad-write
ports enter an ingress partition, a one-iteration request/grant/accept
allocator sends each quad to one of four slice partitions, and each slice
combines quads into 24 resident 8x8 tiles that it evicts as 8-beat bursts on
a 256-bit AXI4 write master. A register ring on its own 100 MHz clock
configures the block.

![fbwc_top after placement: ingress west, four slices, top logic east](runs/img/fbwc_top_place.png)

The design is not signed off. Every level is placed with setup met at SS.
The partitions have clock trees and global routes, the slice's detailed
route reached 3 router violations but was lost at filler placement, and the
top's first clock tree misses its insertion and hold targets (see Status).

## Targets and measured results

The targets are the specification's. Each figure names the run that made it
(records in runs/) and the commit it was made from.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Resident throughput | at least 4.0 quads/cycle | 4.000, with one false signature match between two resident tiles | bench run test=resident alias=1, `make test`, commit 1e64d77 |
| Uniform throughput | at least 3.5 quads/cycle | 3.779 | bench run test=workload, `make test`, commit 1e64d77 |
| Cells | about 112,000 placed | 124,954 placed (ingress 46,300, four slices of 16,573, top 12,362) | runs P5, P6, T2, commit 926daad |
| Placed setup WNS at SS, fbwc_top | no worse than -50 ps | +27.5 ps | run T2, commit 926daad |
| Placed setup WNS at SS, fbwc_slice | no worse than -50 ps | +0.5 ps | run P5, commit 926daad |
| Placed setup WNS at SS, fbwc_ingress | no worse than -50 ps | -0.6 ps | run P6, commit 926daad |
| Outline | 1.5:1 rectangle | 377.1 x 251.6 um (1.50:1), trial outline | run T2, commit 926daad |
| Utilization | ingress 46%, slices 52% | ingress 46.7%, slice 52.1% (placement) | runs P6, P5, commit 926daad |
| SLVT share | at most 25% per level | 0% at every placed level | runs P5, P6, T2, commit 926daad |
| Coverage of the RTL by the bench | at least 90% of lines and branches | 100% of 773 lines, 100% of 312 branches (one written exclusion) | `make coverage`, commit e295418 |
| Latency, transfer to tile storage | at most 12 cycles | 10 cycles by design (doc/plan.rst, section 3) | not measured by a run |
| Insertion delay inside a partition | at most 350 ps | slice 242 to 336 ps, ingress 342 to 407 ps at SS (mean 375) | runs C1, K1, commit 926daad |
| Insertion delay, block pin to any sink | at most 590 ps | up to 961 ps at the top's own registers | run K3, commit f4e0d3c |
| Skew over the whole block | at most 100 ps | slice 94 ps, ingress 65 ps at SS; the top's tree is not balanced (run K3) | runs C1, K1 (926daad), K3 (f4e0d3c) |
| Hold after the tree | met at FF | slice +9.7 ps, ingress +9.5 ps, top -82.6 ps | runs C1, K1 (926daad), K3 (f4e0d3c) |
| IR drop, DRC, LVS, routed timing | see doc/plan.rst | not yet measured; no level has a GDS | none |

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
| `make final-LEVEL`, `make abstract-LEVEL` | clock tree, routing, extraction, GDS and the partition views |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at each level, then the project's own scripts |
| `make scan_shift`, `make reset_x`, `make flat_timing`, `make layout_targets` | the project's own checks on the final netlists and layouts (each has a `-selftest` target) |
| `make model` | the Murphi models (outside CI; needs the rumur package) |
| `make mutants`, `make coverage` | the sign-off command's mutant and coverage checks |

## Status

The RTL of every level is written at full size (RESIDENT_TILES = 24, 48
macros) and passes the twelve runs of the bench, and the sign-off command's
mutant check passes with no survivor. Both Murphi models run without
error. Every level synthesizes and passes `signoff run --early`, and every
level is floorplanned, scan-stitched and placed with setup met at SS and no
global-route overflow (runs P5, P6, T2). The allocator grants ports with a
single eligible head first, with a bounded fallback to round robin
(doc/plan.rst, section 3.2), which keeps four quads per cycle after a false
signature match.

The flow continues through the clock tree, global and detailed routing,
extraction, GDS and the partition views (runs/slice_route.rst,
runs/ingress_cts.rst, runs/top_cts.rst). The slice and the ingress have
clock trees and global routes. The top's first tree chains delay buffers
to match the partitions' internal insertion, which takes its own
registers to 961 ps and leaves hold at -82.6 ps. No level has a GDS or a
whole sign-off run yet.

Open, and listed in signoff/pending:

- detailed routing, GDS and the whole sign-off run of every level;
- the top's clock trunk (own balanced tree to the partitions), and the
  ingress insertion of 375 ps against 350;
- register files clocked ahead of the flops (design review R10): they
  arrive 14 to 22 ps after them, and their hold is met by buffers;
- runs of the project's own scripts (scan shift simulation, four-state
  reset simulation, flat timing, layout targets) on the final netlists;
  each script exists with a self-test that fails as intended;
- gate-level simulation, RTL freeze and the die outline that joins the
  limits with it.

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
