# Terebellum-FBWC

Terebellum-FBWC is the framebuffer write combiner of one GPU memory
partition, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). Four 176-bit quad-write
ports enter an ingress partition, a one-iteration request/grant/accept
allocator sends each quad to one of four slice partitions, and each slice
combines quads into 24 resident 8x8 tiles that it evicts as 8-beat bursts on
a 256-bit AXI4 write master. A register ring on its own 100 MHz clock
configures the block.

![fbwc_slice after placement](runs/img/fbwc_slice_place.png)

The design is not signed off. It has been carried through placement of the
partitions; clock tree, routing and the full sign-off runs are the next work
(see Status).

## Targets and measured results

The targets are the specification's. Each figure names the run that made it
(records in runs/).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Resident throughput | at least 4.0 quads/cycle | RESIDENT_FIGURE | RESIDENT_RUN |
| Uniform throughput | at least 3.5 quads/cycle | UNIFORM_FIGURE | UNIFORM_RUN |
| Cells | about 112,000 placed | CELLS_FIGURE | CELLS_RUN |
| Placed WNS at SS, fbwc_slice | within 50 ps of 1.0 ns | SLICE_WNS | SLICE_RUN |
| Placed WNS at SS, fbwc_ingress | within 50 ps of 1.0 ns | INGRESS_WNS | INGRESS_RUN |
| Utilization | ingress 46%, slices 52% | UTIL_FIGURE | UTIL_RUN |
| SLVT share | at most 25% per level | SLVT_FIGURE | SLVT_RUN |
| Insertion delay, skew, IR drop, routing, DRC, LVS | see doc/plan.rst | not yet measured | none |

## Building and testing

The project needs the `signoff` command of the machine (the project's
sign-off), Yosys, OpenROAD, Verilator, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Make `build/` a link to a folder
outside the checkout before a long run.

The test command, which CI runs first:

    make test

It runs `signoff run signoff/fbwc_top.toml --only lock,design,bench`: the
locked limits, the design description and the twelve runs of the top-level
bench. The other targets are listed in the following table.

| Target | What it does |
|---|---|
| `make synth` | Yosys synthesis of every level |
| `make early` | `signoff run --early` on every synthesized level |
| `make place-LEVEL` | floorplan, power grid, scan, placement of one level |
| `make model` | the Murphi models (outside CI; needs the rumur package) |
| `make mutants`, `make coverage` | the sign-off command's mutant and coverage checks |

## Status

STATUS_TEXT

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
