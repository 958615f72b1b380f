# Terebellum-FBWC

Terebellum-FBWC is the framebuffer write combiner of one GPU memory
partition, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). Four 176-bit quad-write
ports enter an ingress partition, a one-iteration request/grant/accept
allocator sends each quad to one of four slice partitions, and each slice
combines quads into 24 resident 8x8 tiles that it evicts as 8-beat bursts on
a 256-bit AXI4 write master. A register ring on its own 100 MHz clock
configures the block.

![fbwc_slice routed (run E4): nine register files in two rows, logic between](runs/img/fbwc_slice_final.png)

The design is not signed off. The RTL is frozen at commit f6867b7, with
one change since, in the register file wrapper, for the ingress's
gate-level runs (commit db5b9fa). Every level is routed, repaired,
extracted and streamed to GDS, and each has a whole sign-off run: the
slice SIGNOFF OPEN (run V5), the ingress and the top SIGNOFF FAIL (runs
V11 and V12, runs/signoff_runs.rst). Their failed items are misses that
signoff/pending now lists with their figures, pending rows that those
runs found stale and that are now removed, and the recorded figures that
the runs moved.

![fbwc_top routed (run R7): the ingress on the west, four slices, the top's own logic in the east column and the channels, under the M8 and M9 supply mesh](runs/img/fbwc_top_final.png)

## Targets and measured results

The targets are the specification's. Each figure names the run that made it
(records in runs/) and the commit it was made from.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Resident throughput | at least 4.0 quads/cycle | 4.000, with one false signature match between two resident tiles | bench run test=resident alias=1, `make test`, commit 1e64d77 |
| Uniform throughput | at least 3.5 quads/cycle | 3.779 | bench run test=workload, `make test`, commit 1e64d77 |
| Cells | about 112,000 placed | 126,476 placed (ingress 46,596, four slices of 16,573, top 13,588); routed: ingress 56,259, slice 23,754, top 24,629 (175,904 in all, with taps, port and hold buffers) | runs P5 (926daad), P7 (db5b9fa), T5 (713aaab); E4 (e679f45), E7, E8 (713aaab) |
| Setup at SS, routed | met | slice -31.3 ps (31 endpoints), ingress -0.7 ps (2 endpoints), top -58.5 ps (26 endpoints) | sign-off runs V5 (d354907), V11, V12 (713aaab) |
| Hold at FF, routed | met | slice -6.4 ps (20 scan-in pins), ingress -3.7 ps (5 endpoints), top -22.3 ps (925 endpoints) | sign-off runs V5 (d354907), V11, V12 (713aaab) |
| DRC, LVS | clean | ingress and top clean (runs V11, V12, 713aaab; DRC on the windows the deck draws); slice: one short of net2241 to VDD on M4 and 3 router spacing misses at a register file's pins (run V5, d354907) | sign-off runs V5, V11, V12 |
| IR drop, partition share | at most 1.0% | slice 0.81% (run V5, d354907), ingress 1.16% (VDD, run V11, 713aaab) | sign-off runs V5, V11 |
| IR drop, block | at most 2% | 1.06% on VDD, 1.11% on VSS | sign-off run V12 (713aaab) |
| Outline | 1.5:1 rectangle | 377.190 x 251.640 um (1.499:1); 377.136 um wide at RTL freeze, one site wider with the wrapper change | `make layout_targets` on run E8 (713aaab) |
| Utilization | ingress 46%, slices 52% | ingress 51.06%, slice 58.26% (final layouts) | `make layout_targets`, runs E4, E7 |
| SLVT share | at most 25% per level | 0% at every level | `make layout_targets`, runs E4, E7, E8 |
| Coverage of the RTL by the bench | at least 90% of lines and branches | 100% of lines and branches | sign-off runs V5, V11 (coverage) |
| Latency, transfer to tile storage | at most 12 cycles | 9 cycles, maximum and mean, uncontended | probe bench run test=latency (run B1), commit c86326e |
| Insertion delay inside a partition | at most 350 ps | slice 220.9 to 320.0 ps, ingress 320.6 to 423.4 ps at SS | `make layout_targets`, runs E4, E7 |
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
bench, the mutant draw and coverage, which also runs the probe bench (the
latency and stall measurements that read inside the design). The other targets are listed in the following table.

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
section 11.1). The one change since lets a register file's read yield to a
write of the same word, so that the ingress's gate-level runs from
all-ones flops pass (commit db5b9fa; all 24 pass in run V11).

The flow carries each level through the clock tree, global and detailed
routing, a Vt-swap repair on the routed level, extraction, GDS and the
partition views (Terebellum-FBWC Design Plan, section 11). The slice
routed with 5 router violations left (run R2), the ingress and the top
with none (runs R6, R7). The top takes the partitions' clock pins off its
tree and drives each one through a buffer chain that lines the
partition's mean latency up with the top registers' at FF. Its tree has
leaf clusters of at most 10 um and 8 sinks, clock wires of at most 80 um
(runs K10a to K10j), and a buffer on every port. Its grid places the
straps over each partition from the partition's pin centres, with M8 and
M9 at 6.4 um (runs I1, I2).

Sign-off (runs/signoff_runs.rst): the ingress (run V11) misses setup by
0.7 ps and hold by 3.7 ps on a few endpoints, clock slew on 17 pins, and
its IR share (1.16%). The slice (run V5) misses setup by 31 ps on its qbus
inputs, hold by 6 ps on 20 scan-in pins, the clock slew limit on 53 leaf
pins, and keeps one router short to VDD. The top (run V12) passes IR drop
(1.06% and 1.11%), clock slew, port skew and port buffers, which run V7
missed, and grid, routing, DRC and LVS; it misses hold at FF by 22.3 ps
on 925 endpoints and setup at SS by 58.5 ps on 26 quad inputs. Both follow from the six root
stages ahead of its tree, which came out 54 to 66 ps slower on the
extracted wires than the tree stage saw (runs R7, E8). The project's own
scripts on the final layouts: `make scan_shift` passes all 23 chains of
the top with the partitions (4 in the slice, 4 in the ingress), `make
reset_x` passes (47 control outputs, none unknown after reset), `make
layout_targets` measures utilization, channels, SLVT share, outline and
insertion, and `make flat_timing` fails on setup, hold, skew and insertion
(figures in signoff/pending).

Open, and listed in signoff/pending with figures:

- the top's root chain: its stages should be routed on M6 and M7 with
  wider wires, or fitted on extracted delays, so that hold and the port
  budgets see the latency the routed top has;
- routing ECOs with buffers: an incremental detailed route crashed on the
  routed slice (run E1), so hold misses after routing stay unrepaired at
  every level;
- insertion delay: the top's registers reach 662.3 ps and the ingress's
  423.4 ps inside at SS, against 590 and 350 ps;
- the ingress's IR drop (1.16% against its 1.0% share) and the slice's
  router short and clock slews;
- register files clocked ahead of the flops (design review R10): they
  arrive 18 to 19 ps after them.

The ingress's mutant score is 96.7% of 30; the one survivor, a warm-up
count bit, is not visible at the block's pins.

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
