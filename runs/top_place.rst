.. ===========================================================================
.. top_place.rst : first placement of fbwc_top
.. ===========================================================================

=============================
Run T1: Top-Level Placement
=============================

Run T1 placed fbwc_top with the partitions as hardened blocks. Their views
were written from the placed databases of runs P2 and P4 (LEF and Liberty,
one session a corner), so every figure that crosses a partition boundary is
an estimate until the partitions are routed. The die is 375.1 x 250.3 um, a
1.5:1 rectangle. The ingress stands in the west column, the four slices in a
2 x 2 block with 10 um channels, and the top's own logic in the east column.
The top's own 12,278 cells and the five partitions fill 76.7% of the core,
and global routing shows no overflow.

Setup at SS misses by 202 ps on five endpoints. All five are the scan_en
pins of the partitions::

     54.05   54.05 v scan_en (in)
    ...          (4 buffers)
      3.82  256.52 v u_slice3/scan_en (fbwc_slice)
          -915.63   54.37   library setup time
            -202.15   slack (VIOLATED)

The partition's view carries its own scan_en tree of about 490 ps as a
915 ps setup time at its pin, so no top-level wiring can meet a 1 ns period.
scan_en only changes at the shift period and is held by case analysis in
sign-off, where these paths do not exist. The flow still times it at the
functional period because it leaves scan_en free for hold repair of the
shift paths. Every functional path of the top meets setup at placement.
The fix is a flow constraint that times scan_en against the shift period
alone; it is not made yet.

The figures are listed in the following table.

======================= ==========
Figure                  T1
======================= ==========
WNS at SS (ps)          -202.2
TNS at SS (ns)          -0.7
Setup at FF (ps)        +160.9
Die (um)                375.1 x 250.3
Utilization             76.67%
Own cells (no taps)     12,278
Global route overflow   0
======================= ==========

Before this run the top SDC gained input delays on both reset pins, whose
synchronizer first stages were otherwise unconstrained endpoints, and a
5 ns bound from ring_rst_n to ring_out_valid, which the reset forces low
without a clock edge.

The picture runs/img/fbwc_top_place.png is from run T1.
