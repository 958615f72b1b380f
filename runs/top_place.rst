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

Run T2: scan_en budgeted in the partitions
==========================================

Run T2 repeated the top's floorplan and placement with partition views
from runs P5 and P6, which give scan_en a 350 ps outside budget. The
resizer had built each partition's scan_en net as a chain of up to 20
buffers along the net. The flow now removes those buffers after global
placement and builds a tree of BUFx8 cells by median cuts, at most 24 loads
a buffer (5,974 sinks in two levels in the slice). The same tree serves the
top's own 4,618 scan_en sinks and partition pins. The views are written
with ideal clocks from placed databases, since the clock net has no buffers
yet. The worst scan_en path to a partition now reads::

     37.36   37.36 v scan_en (in)
    ...          (4 buffers)
     83.24  439.45 v scan_en_tree_1_263/Y (BUFx8_ASAP7_75t_L)
    123.30  562.75 v scan_en_tree_0_62/Y (BUFx8_ASAP7_75t_L)
     10.60  573.36 v u_slice3/scan_en (fbwc_slice)
            126.93   slack (MET)

The figures of both runs are listed in the following table.

======================= ============== ==============
Figure                  T1             T2
======================= ============== ==============
WNS at SS (ps)          -202.2         +27.5
TNS at SS (ns)          -0.7           0.0
Setup at FF (ps)        +160.9         +147.8
Hold at FF (ps)         not read       -6.5
Die (um)                375.1 x 250.3  377.1 x 251.6
Utilization             76.67%         76.32%
Own cells (no taps)     12,278         12,362
Global route overflow   0              0
======================= ============== ==============

The die grew by 2 um in each direction because the ingress partition of
run P6 is 2 um wider. Hold is repaired after the clock tree. The picture
runs/img/fbwc_top_place.png is now from run T2.
