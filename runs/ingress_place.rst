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

Runs IP2 to IP4: the whole-key compare
======================================

The whole 22-bit pixel key in every queue entry (runs A1 to A3,
runs/allocator.rst) took the ingress from 43,130 to 58,728 synthesized
cells (6,038 to 8,156 um2). Sized from that area at 46%, the floorplan gave
a die of 121.986 x 225.990 um, wider than the block's outline allows, so
the ingress core is now fixed at the 96.066 x 223.830 um of RTL freeze
(commit 0186f61).

Run IP2 (commit 11954b5) stopped in placement's repair at -216 ps over
4,345 endpoints, all wait slots and wait flags. At global placement the
worst path ran from a port's slice select through four buffer levels into
the key multiplexers, the 22-bit compare, the match OR and a fanout of 40
into a wait flag:

    place20167/Y (BUFx2_ASAP7_75t_R)      472.8
    _081837_/Y (NAND3x1_ASAP7_75t_R)      691.5   (end of the compare)
    place14797/Y (BUFx6f_ASAP7_75t_R)    1132.1   (fanout 40)
    ...wait_flag[0]_reg/D                1186.2   -257.7 slack

The compare result is now registered and written into the entry one edge
later (commit c9f433a). Run IP3 then missed by 106.9 ps after repair, on
the allocator into the credit counters (-173.4 ps at global placement),
on the release compare of the newest entry into the wait flags (-164.9
ps), and on the slice select's fanout (-55.5 ps). Commit 6f68e41 masks
the free grant class with the other slices' pointed ports, applies a pop
on the append edge one cycle later, and keeps six copies of the slice
select. Run IP4 then met setup after placement, as listed in the
following table.

======================= ================ ================ ==========
Figure                  IP2              IP3              IP4
======================= ================ ================ ==========
Commit                  11954b5          c9f433a          6f68e41
WNS at SS (ps)          -216 (stopped)   -106.9 (stopped) +0.6
Hold at FF (ps)         not read         not read         +0.6
Utilization             not read         not read         57.03%
Cells (with taps)       not read         not read         59,311
Global route overflow   not read         not read         0
======================= ================ ================ ==========

Utilization stays above the specification's 46% (signoff/pending), since
the outline is fixed.

Run IP5: the Allocator with the Reference's Pointer Rule
========================================================

Placement of the ingress with the allocator of run A4 (first choice at the
round-robin choice, the pointer one past the accepted port, passed ports
owed), still with the clock pin on the south edge, gave setup +0.2 ps and
hold +4.6 ps at FF (ideal clocks), 59,231 cells and 56.99%, against +0.6
ps, 59,311 and 57.03% for run IP4. The worst paths are the qbus output
registers, as before, and no allocator path is among the five worst, so
the longer first-choice logic costs no slack at placement.
