.. ===========================================================================
.. ingress_cts.rst : clock tree of fbwc_ingress
.. ===========================================================================

===============================
Runs K1, K2: Ingress Clock Tree
===============================

Run K1 built the ingress tree on the placement of run P6 with the flow of
run C1 (runs/slice_route.rst). The latencies are listed in the following
table.

============== ========== ========== ==========
Corner         Flops (ps) Mean (ps)  Skew (ps)
============== ========== ========== ==========
SS             342 to 407 375        65
FF             194 to 235 218        41
============== ========== ========== ==========

The mean latency at SS is 25 ps over the plan's 350 ps inside a partition.
The register files arrive at 389 ps on average, 14 ps after the flops
rather than 50 ps before them (design review R10). Hold repair added 6,504
buffers with a 10 ps margin, and the run ended with setup at SS -2.7 ps,
hold at FF +9.5 ps and 50.4% utilization. The database was lost: the stage
script was edited while the run read it, the report that followed failed,
and make deleted the database it had written.

Run K2 repeated the same stage with the same result, since the flow is
deterministic at a fixed thread count. Global routing of run K2 (run G2)
showed no overflow. After repair on the global-route parasitics, setup at
SS is -22.5 ps (TNS -0.17 ns), hold at FF +3.1 ps, and utilization 50.9%
with 55,594 cells. Detailed routing of run G2 was stopped before it ended,
so the ingress has no routed database or GDS yet.

Run R3: detailed route
======================

Run R3 routed run G2 with up to 10 iterations on 8 threads. The router
reached no violation at its sixth iteration::

    14714  2543  2107  143  24  0

Fill placed 75,716 cells, and the level has 452,287 um of wire.

Run E5: repair on the routed ingress
====================================

On its own extraction, with the SDC read again, the routed ingress read
-13.0 ps of setup at SS and +1.9 ps of hold at FF. The ECO stage swapped
33 cells to LVT (all between flavours of one cell) and no slew driver,
and wrote the swaps onto a copy of the routed database with all 56,682
routed nets kept. Final figures (6_final.figures, 6_final.clock.rpt)::

    utilization      50.91%     cells 55,594, flops 8,899, 12 register files
    cells            RVT 78.8%, LVT 21.2%, SLVT 0%
    setup (SS)       0.0 ps, TNS 0
    hold (FF)        +1.9 ps
    flops at SS      328.9 to 402.4 ps, mean 367.2, skew 73.5 ps
    register files   mean 379.3 ps, 12.2 ps after the flops (R10)

The ingress's mean latency stays over the plan's 350 ps inside a
partition. Sign-off of run E5 is run V4 (runs/signoff_runs.rst).

Runs P7 to E7: the ingress with the register file wrapper change
=================================================================

The register file wrapper's read now yields to a write of the same word
(commit db5b9fa, Terebellum-FBWC Design Plan, section 11.1), so the
ingress was synthesized and carried to GDS again with the flow of commit
713aaab on 8 threads (2 h 28 min). The stage figures are listed in the
following table, with setup at SS and hold at FF.

====== ============ ========= ========== ========= ========== ======== ==========
Run    Stage        WNS (ps)  TNS (ns)   Hold (ps) Overflow   Util.    Cells
====== ============ ========= ========== ========= ========== ======== ==========
P7     placement    -1.5      -0.0015    -9.5      0          46.75%   46,596
K11    clock tree   +0.3      0.0        +9.4      n/a        50.64%   55,129
G6     global route -7.3      -0.014     +7.3      0          51.06%   56,259
R6     detailed     -20.4     not read   -3.7      n/a        51.06%   56,259
E7     final        -0.0      0.0        -3.7      n/a        51.06%   56,259
====== ============ ========= ========== ========= ========== ======== ==========

The tree stage added 7,081 hold buffers (run K1: 6,504) and global route
another 923. The router reached no violation at its eighth iteration in
66 minutes::

    16030  2955  2224  96  10  3  3  0

The ECO stage read -20.4 ps of setup and -3.7 ps of hold on its own
extraction, swapped 87 cells to LVT and one slew driver, and kept all
57,334 routed nets. Fill placed 75,170 cells, and the level has 468,599 um
of wire.

The clock came out later and wider than in run E5, as listed in the
following table (6_final.clock.rpt).

============== ===================== ===================== ==========
Corner         Flops, run E5 (ps)    Flops, run E7 (ps)    Skew E7
============== ===================== ===================== ==========
SS             328.9 to 402.4        339.5 to 450.8        111.3 ps
FF             not recorded          201.5 to 273.9        72.4 ps
============== ===================== ===================== ==========

The register files arrive 19.2 ps (SS) after the flops' mean. The change
itself adds a 6-bit compare per register file. The tree of run K11 differs
from run K1's because the placement differs, and which branch came out
late was not traced. The skew at SS is over the plan's 100 ps and hold at
FF is 3.7 ps short, and neither was repaired in this pass.
