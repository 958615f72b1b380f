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
error). The rerun with 10 iterations was stopped before it ended, so the
slice has no routed database, GDS or sign-off run yet, and the 3 remaining
violations were not examined.
