# Terebellum-FBWC

Terebellum-FBWC is the framebuffer write combiner of one GPU memory
partition, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). Four 176-bit quad-write
ports enter an ingress partition, a one-iteration request/grant/accept
allocator sends each quad to one of four slice partitions, and each slice
combines quads into 24 resident 8x8 tiles that it evicts as 8-beat bursts on
a 256-bit AXI4 write master. A register ring on its own 100 MHz clock
configures the block.

![fbwc_top after placement: ingress west, four slices, top logic east](runs/img/fbwc_top_place.png)

The design is not signed off. The partitions have been carried through
placement; the clock trees, routing and the whole sign-off runs are the next
work (see Status).

## Targets and measured results

The targets are the specification's. Each figure names the run that made it
(records in runs/) and the commit it was made from.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Resident throughput | at least 4.0 quads/cycle | 4.000 | bench run test=resident, `make test`, commit 0abec7e |
| Uniform throughput | at least 3.5 quads/cycle | 3.765 | bench run test=workload, `make test`, commit 0abec7e |
| Cells | about 112,000 placed | 121,641 placed (ingress 42,915, four slices of 16,612, top 12,278) | runs P2 (3eae21e), P4 (2e03e18), T1 (5580d74) |
| Placed setup WNS at SS, fbwc_top | no worse than -50 ps | -202.2 ps, all on scan_en into the partitions (runs/top_place.rst) | run T1, commit 5580d74 |
| Outline | 1.5:1 rectangle | 375.1 x 250.3 um (1.50:1), trial outline | run T1, commit 5580d74 |
| Placed setup WNS at SS, fbwc_slice | no worse than -50 ps | +12.2 ps | run P2, commit 3eae21e |
| Placed setup WNS at SS, fbwc_ingress | no worse than -50 ps | +3.9 ps | run P4, commit 2e03e18 |
| Utilization | ingress 46%, slices 52% | ingress 46.5%, slice 52.3% (placement) | runs P4 (2e03e18), P2 (3eae21e) |
| SLVT share | at most 25% per level | 0% at both placed levels | runs P2 (3eae21e), P4 (2e03e18) |
| Latency, transfer to tile storage | at most 12 cycles | 10 cycles by design (doc/plan.rst, section 3) | not measured by a run |
| Insertion delay, skew, hold, IR drop, routing, DRC, LVS, top floorplan | see doc/plan.rst | not yet measured | none |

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
| `make model` | the Murphi models (outside CI; needs the rumur package) |
| `make mutants`, `make coverage` | the sign-off command's mutant and coverage checks |

## Status

The RTL of every level is written at full size (RESIDENT_TILES = 24, 48
macros) and passes the twelve runs of the bench; the sign-off command's
mutant check passes. Both Murphi models run without error. Every level
synthesizes and passes `signoff run --early`. The ingress and the slice are
floorplanned, scan-stitched (4 chains each) and placed with setup met at SS
and no global-route overflow. The top is floorplanned and placed with the
partitions as hardened blocks.

Open, and listed in signoff/pending:

- the top level's placed setup slack, which misses by 202 ps on scan_en
  alone (runs/top_place.rst);
- the clock trees, routing, GDS and every check that needs them (slack,
  clocks, power, IR drop, DRC, LVS);
- four quads per cycle on resident tiles after a false signature match:
  the ingress settles at 3.2 (bench `+test=resident +alias=1`); the listed
  resident run avoids such tiles;
- gate-level simulation;
- the project's own scripts for the scan shift simulation, the four-state
  reset simulation and flat timing;
- RTL freeze, and the die outline that joins the limits with it.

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
