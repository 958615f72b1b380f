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
