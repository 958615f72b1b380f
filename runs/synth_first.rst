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
whole partition, so the rest is taken to be a different mapping by ABC of
the same compare logic. This was not examined further.
