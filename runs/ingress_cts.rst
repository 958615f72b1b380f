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
