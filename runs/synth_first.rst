.. ===========================================================================
.. synth_first.rst : first synthesis of every level
.. ===========================================================================

=========================
Run S1: First Synthesis
=========================

Every level was synthesized by Yosys at the SS corner (RVT then LVT, no
SLVT, an empty adder map, ABC for delay at 1000 ps) with RESIDENT_TILES at
its planned 32. The counts are listed in the following table.

============= ============== ======= =========== ====================
Level         Standard cells Flops   Clock gates Cell area (um2)
============= ============== ======= =========== ====================
fbwc_ingress  40,127         8,883   264         5,829
fbwc_slice    18,530         6,268   78          2,977
fbwc_top      11,719         4,488   13          1,934
============= ============== ======= =========== ====================

With four slices the block held 126,093 cells, against about 112,000 in the
specification. The ingress is twice its estimate: every DFFHQN flop has only
an inverted output, which brings about 8,500 inverters and buffers, and each
port's compare, wait slots and queue bookkeeping take about 7,000 cells.

The slice was then synthesized at 24, 32 and 48 resident tiles (run S2), as
listed in the following table.

============== ======= ======= ======
RESIDENT_TILES Cells   Flops   Macros
============== ======= ======= ======
24             15,716  5,904   9
32             18,114  6,348   9
48             24,430  7,432   18
============== ======= ======= ======

RESIDENT_TILES was set to 24, which gives about 115,000 cells over the
block, the nearest to 112,000 within 24 to 48. Every slice keeps 9 macros,
so the block keeps 48.

Run S3 synthesized the partitions again after two RTL changes: the
allocator's request classes (plan section 3.2) and the slice FIFO's gate
enables from a register. The counts are listed in the following table.

============ ======= =======
Level        S2/S1   S3
============ ======= =======
fbwc_slice   15,716  15,641
fbwc_ingress 40,127  42,911
============ ======= =======

The ingress grew by 2,784 cells, more than the new logic needs (about 100
flops and gates). The mix of AO22, NOR2 and AO221 cells changed across the
whole partition. Run S4 below examines the growth by module.

Run S4: Cells by Module
=======================

`make modules-LEVEL` synthesizes a level with the same libraries, flop
mapping and ABC script as the flow, but keeps every module and maps each on
its own (flow/synth/modules.tcl), and flow/synth/modules_report.py lists the
cells by module. ABC cannot merge logic across a module boundary there, so
the totals differ from the flat netlists that the flow uses: ingress 38,162
against 43,130, slice 16,233 against 15,641, top 11,334 against 11,128. The
flat ingress has 1,674 more buffers and inverters (8,761 against 7,087).

The ingress at the frozen RTL, beside the same synthesis of the RTL before
run S3's two changes (commit fb71127), is listed in the following table.

============================== ========= ========== ====== ============
Module                         Instances Cells each Cells  Before S3
============================== ========= ========== ====== ============
fbwc_port_queue                4         5,684      22,736 22,056
fbwc_crossbar                  1         3,011      3,011  3,011
fbwc_arrival_compare (PORT=3)  1         2,507      2,507  2,507
fbwc_arrival_compare (PORT=2)  1         2,428      2,428  2,428
fbwc_arrival_compare (PORT=0)  1         2,302      2,302  2,302
fbwc_arrival_compare (PORT=1)  1         2,287      2,287  2,287
fbwc_input_stage               4         408        1,632  1,632
fbwc_allocator                 1         549        549    365
fbwc_clock_gate                264       1          264    264
fbwc_ram_64x64                 12        17         204    12
fbwc_ingress_credit            1         143        143    143
fbwc_ingress_control           1         60         60     60
fbwc_ingress                   1         39         39     39
Total                                               38,162 37,106
============================== ========= ========== ====== ============

Every module that the two changes left alone maps to exactly the same count.
The allocator's request classes add 184 cells and each port queue's
single-head flag 170, 864 in all. The register file wrapper's same-word
check (commit db5b9fa, after run S3) adds 16 cells to each of the 12
wrappers. Of the 2,784 cells by which the flat ingress grew in run S3, 864
are therefore logic, and the other 1,920 come from ABC mapping the flat
partition differently once its input changed. The flat netlist is what the
flow builds, so its counts stand in the run table.

The slice and the top at the frozen RTL are listed in the following table.

=============================== ========= ========== ======
Module                          Instances Cells each Cells
=============================== ========= ========== ======
fbwc_slice_evict                1         5,680      5,680
fbwc_slice_fifo                 1         4,597      4,597
fbwc_slice_tags                 1         2,843      2,843
fbwc_slice_recency (ENTRIES=24) 1         1,842      1,842
fbwc_slice_storage              1         1,173      1,173
fbwc_clock_gate                 70        1          70
fbwc_slice                      1         19         19
fbwc_ram_128x64                 9         1          9
Slice total                                          16,233
fbwc_axi_fifo (W data)          1         4,908      4,908
fbwc_evict_merge                1         3,167      3,167
fbwc_axi_master                 1         884        884
fbwc_ring_node                  1         770        770
fbwc_regs                       1         741        741
fbwc_axi_fifo (AW)              1         335        335
fbwc_regs_counter (STEP_BITS=3) 1         186        186
fbwc_regs_counter (STEP_BITS=1) 1         179        179
fbwc_flush                      1         91         91
fbwc_sync                       6         6          36
fbwc_reset                      1         17         17
fbwc_clock_gate                 13        1          13
fbwc_top                        1         7          7
Top total                                            11,334
=============================== ========= ========== ======
