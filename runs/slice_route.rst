.. ===========================================================================
.. slice_route.rst : clock tree and routing of fbwc_slice
.. ===========================================================================

==========================================
Runs C0 to R1: Slice Clock Tree and Route
==========================================

Run C0: first clock trees
=========================

The first trees of the placed slice (run P5) were built with RVT and then
LVT BUFx4 to BUFx12 cells, sink clustering on, and the register files
taken off the tree and hung afterwards on tree nets that arrive 50 ps
before the mean flop latency. Both failed in hold repair::

    [INFO RSZ-0046] Found 4908 endpoints with hold violations.
    [ERROR RSZ-0060] Max buffer count reached.

The register files had been put straight on upper tree nets up to 79 um
away. The extra wire slowed those branches by up to 190 ps, so the flops
below them spread from 267 to 465 ps (198 ps of skew at SS), and the mask
macro's inputs missed hold by 180 ps at FF. Four short trials of the tree
builder alone on the same placement gave the lowest latency without sink
clustering (296 ps at most, against 315 to 343 ps with it). The flow now
builds the tree that way and gives each register file a BUFx4 beside its
clock pins, fed from a clock buffer's net that already reaches within 15 um.

The same trees failed setup by 173 ps at the FIFO entry clock gates,
whose enable came from qbus_valid through the 720 ps port budget while the
tree clocks the gates 160 ps ahead of the flops. The FIFO now enables the
entry at its write pointer from a register (commit f6867b7).

Run C1: clock tree
==================

The tree of run C1 has 1,261 clock buffers, and 4,459 hold buffers were
added with a 10 ps margin. The latencies are listed in the following
table.

============== ========== ========== ==========
Corner         Flops (ps) Mean (ps)  Skew (ps)
============== ========== ========== ==========
SS             242 to 336 273        94
FF             137 to 190 156        53
============== ========== ========== ==========

The register files' clock pins arrive at 295 ps on average at SS, 22 ps
after the flops and not 50 ps before them as the plan intends (design
review R10). The reach limit of 15 um leaves only leaf nets near the
macros, which arrive late. Their input hold is met by buffers instead.
After repair, setup at SS is -6.4 ps on the FIFO entry gate enables, hold
at FF is +9.7 ps and utilization is 57.2%.

Run G1: global route
====================

Global routing of run C1 with layer adjustments of 0.25 on M2 and M3 and
0.2 above left an overflow of 31, all along the register files' pin edges,
where the gcells have no horizontal capacity::

    violation type: Horizontal congestion
        comment: capacity:0 usage:1 overflow:1

The first attempt, with 0.5 on M2, spent its iterations removing the
tree's double-spaced rule one clock net at a time and was stopped after
20 minutes. The flow now takes the rule off before global routing and
leaves the last overflow to the detailed router. After repair on the
global-route parasitics, setup at SS is -19.9 ps (TNS -0.39 ns), hold at
FF -6.3 ps, and utilization 58.3% with 23,754 cells.

Run R1: detailed route
======================

Detailed routing of run G1 with the router's default of 64 iterations
stood at 32 violations from its 7th iteration on, each iteration taking
longer, and was stopped. With 12 iterations the counts were::

    11045  2717  2412  278  74  50  33  32  32  5  5  3

Filler placement then stopped the stage before the database was written::

    [ERROR DPL-0050] No fillers found for LVTN.

The filler list held only RVT cells, and the LVT cells sit in their own
implant. It now lists the FILLER and DECAP cells of every flavour, and the
same placement was checked on the database of run C1 (30,520 fillers, no
error).

Run R2: detailed route
======================

Run R2 routed run G1 again with 10 iterations on 6 threads (55 minutes)::

    11045  2717  2412  278  74  50  33  32  32  5  5

Fill placed 30,068 cells. The 5 violations left lie on M4 at the pins of
the register file u_storage.g_bank[0].g_row[4] (a short of net2241 to the
VDD strap at 76.1, 5.4 um, and spacing to its obstruction). 215,432 um of
wire.

Runs E1 to E4: repair on the routed slice
=========================================

On its own extraction, the routed slice read -60.8 ps of setup at SS
(qbus inputs into the FIFO entries, through the hold buffers that the
earlier stages added) and -6.4 ps of hold at FF (scan-in pins of one
eviction-buffer cell, whose gated clock is late).

- Run E1 repaired with buffers and resizing, placed the new cells around
  the locked rest and routed their 191 nets again in the same session.
  The detailed router lost pins of untouched nets ("pin not visited") and
  stopped in checkConnectivity with a segmentation fault.
- Run E2 swapped Vt only, through the resizer (28 cells). Sign-off run V1
  found 52 nets without wires: the resizer's swaps had taken the routing
  of the cells' nets. It also found 8,360 Min_Area misses on M2 and V1
  enclosure misses in the GDS, since final.tcl wrote the database after
  extract_parasitics, which drops the router's patches. Both are fixed: the
  swaps are written onto a copy of the routed database read apart from the
  session, and final.tcl writes before it extracts.
- Run E3 read the SDC again on the extracted parasitics (the port budgets
  count from the register nearest the mean latency) and swapped 566 cells.
  Four of the resizer's moves went from BUFx2 to BUFx3, which overlapped
  their neighbours and shorted on M1 (sign-off run V2: placement, lvs,
  drc ACTIVE.S.2A). Setup read -8.5 ps in the final report; more rounds on
  the extraction swapped nothing more.
- Run E4 keeps only swaps between flavours of one cell: 562 swaps, and the
  final report reads -32.6 ps of setup at SS (TNS -0.36 ns) and -6.4 ps of
  hold at FF. The four BUFx3 swaps were worth 24 ps on the qbus input
  paths, whose capture flops sit on a gated branch 51 ps ahead of the
  mean latency that the port budget counts from.

Final figures of run E4 (6_final.figures, 6_final.clock.rpt)::

    utilization      58.26%     cells 23,754, flops 5,916, 9 register files
    cells            RVT 81.8%, LVT 18.2%, SLVT 0%
    setup (SS)       -32.6 ps, TNS -0.36 ns
    hold (FF)        -6.4 ps
    flops at SS      237.8 to 339.2 ps, mean 278.7, skew 101.4 ps
    register files   mean 297.2 ps, 18.4 ps after the flops (R10)

Sign-off of run E4 is run V3 (runs/signoff_runs.rst).
