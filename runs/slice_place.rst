.. ===========================================================================
.. slice_place.rst : first placements of fbwc_slice
.. ===========================================================================

================================
Runs P1 and P2: Slice Placement
================================

Run P1 placed fbwc_slice at RESIDENT_TILES 24 in a 107.8 x 108.0 um die at
52.4% utilization, with the data macros in a north and a south row and the
logic between them. Setup at SS missed by 114 ps, with 190 ns of total
negative slack. Every failing path ran from scan_en::

    500.00  500.00 v input external delay
     30.19  530.19 v scan_en (in)
    ...        (18 buffers)
      2.91 1019.16 v u_fifo.entries[591]_reg/SE (SDFHx1_ASAP7_75t_R)
               -114.05   slack (VIOLATED)

The flow leaves scan_en free so that shift paths get hold repair, and the
partition SDC gave it 500 ps of outside delay at the functional period. Its
tree to about 5,900 scan-enable pins takes about 490 ps, so no repair could
meet it. scan_en only changes while the clocks run at the shift period, so
the flow SDC now times it from the clock edge.

Run P2, with that change alone, met setup with 12.2 ps to spare and no
overflow, as listed in the following table. Hold at FF misses by 10.8 ps
before the clock tree, which the repair after the tree addresses.

======================= ========== ==========
Figure                  P1         P2
======================= ========== ==========
WNS at SS (ps)          -114.0     +12.2
TNS at SS (ns)          -189.9     0.0
Utilization             52.40%     52.28%
Cells (no taps)         16,705     16,612
Global route overflow   not run    0
======================= ========== ==========

The picture runs/img/fbwc_slice_place.png is from run P2.

Run P5: scan_en tree
====================

Run P5 placed the slice of run S3 with a 350 ps outside budget on scan_en.
The resizer had chained up to 20 buffers along the scan_en net, 915 ps in
run P2, which the top could not meet (run T1). The flow now removes those
buffers after global placement and builds a tree by median cuts, at most 24
loads a BUFx8 (272 buffers in two levels for 5,974 sinks). Setup at SS is
+0.5 ps with no failing endpoint, hold at FF -10.8 ps before the tree,
utilization 52.09%, 16,573 cells, and global routing shows no overflow.
