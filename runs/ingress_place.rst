.. ===========================================================================
.. ingress_place.rst : first placements of fbwc_ingress
.. ===========================================================================

=====================================
Runs P3 and P4: Ingress Placement
=====================================

Run P3 placed fbwc_ingress in a 96.2 x 226.0 um die at 46.7% utilization,
with each port's three buffer macros in one row and the four rows stacked
from south to north. Setup at SS missed by 208 ps. The worst paths ran from
one input-stage flop to the write-mask pins of its port's three macros::

    125.82  125.82 v g_port[1].u_input.stage_valid_reg/QN (SDFHx1_ASAP7_75t_R)
     62.67  188.49 ^ _60656_/Y (INVx8_ASAP7_75t_R)
    ...         (7 buffers, one of them at 384 ps slew)
      3.49 1128.42 ^ g_port[1].u_queue.u_buffer_high.u_macro/wmask_in[0]
               -208.42   slack (VIOLATED)

The RTL drove every bit of the write mask from the append's valid flag, to
save tie cells, so one flop fanned out to 192 macro pins on three macros.
The macros write only under their write enable, so the mask is now tied to
all ones.

Run P4, with that change alone, met setup with 3.9 ps to spare and no
overflow, as listed in the following table. Hold at FF misses by 8.7 ps
before the clock tree, which the repair after the tree addresses.

======================= ========== ==========
Figure                  P3         P4
======================= ========== ==========
WNS at SS (ps)          -208.4     +3.9
TNS at SS (ns)          not read   0.0
Hold at FF (ps)         -8.3       -8.7
Utilization             46.68%     46.49%
Cells (no taps)         43,178     42,915
Global route overflow   0          0
======================= ========== ==========

The picture runs/img/fbwc_ingress_place.png is from run P4.

Run P6: allocator classes and the scan_en tree
==============================================

Run P6 placed the ingress of run S3 with the same scan_en tree as run P5.
Before the tree, the same netlist missed setup by 127.6 ps on a chain of 20
buffers from scan_en. With it, setup at SS is -0.6 ps on one path into a
wait flag, hold at FF -8.4 ps before the tree, utilization 46.73%, 46,300
cells, and global routing shows no overflow.
