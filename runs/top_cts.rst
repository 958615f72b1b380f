.. ===========================================================================
.. top_cts.rst : first clock tree of fbwc_top
.. ===========================================================================

============================
Run K3: Top-Level Clock Tree
============================

Run K3 built the top's tree on the placement of run T2 (repeated with views
written from the partitions' trees, runs C1 and K1, before their hold
repair). The tree builder reads each partition's internal insertion from
its view (max_clock_tree_path) and delays the top's own registers to
match it, with chains of up to 20 delay buffers::

     47.15   97.87 ^ clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_L)
     24.98  154.89 ^ delaybuf_26_core_clk/Y (BUFx12_ASAP7_75t_L)
    ...          (18 delay buffers)
     35.31  496.76 ^ delaybuf_21_core_clk/Y (BUFx12_ASAP7_75t_L)

The latencies at SS are listed in the following table. The ring_clk
registers (184) are counted among the flops.

=================== ============ ==========
Sinks               Latency (ps) Mean (ps)
=================== ============ ==========
Top registers       115 to 961   751
Partition pins      345 to 499   433
=================== ============ ==========

A partition pin at 433 ps and 300 to 375 ps inside the partition put the
partitions' flops at about 730 to 810 ps from the block pin, against the
specification's 590 ps. The trunk to the partition pins alone takes 345 to
499 ps, against the plan's 240 ps. Hold repair stopped after 8,534 buffers
with hold at FF still -82.6 ps (RSZ-0060), and setup at SS is -133.9 ps
(TNS -22.9 ns), mostly on scan_en into the ring_clk registers, which the
flow alone times. The run was stopped during the repair on global-route
parasitics, where hold read -177 ps.

The top needs its own trunk: a short balanced tree to the five partition
pins and the top's own registers clocked at the partitions' mean internal
arrival, built without the tool's delay chains. That is the next work of
the top, and no top-level route, GDS or sign-off run exists yet.
