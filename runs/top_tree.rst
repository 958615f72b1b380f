.. ===========================================================================
.. top_tree.rst : top clock tree with bounded leaf clusters
.. ===========================================================================

====================================
Runs K10a to K10j: Top Clock Tree
====================================

Each try repeated the tree stage on the placement of run T4, with the
partitions' views of runs E4 and E5. The figures come from the tree before
repair (placement estimate), from the stage's own reports, and from an
analysis of the leaf nets' pin boxes against the partitions' outlines.

Cause
=====

The top's registers sit in the 10 um channels between the partitions, in
the east column and at a few places along the die's edge. In run K9 the
tree builder drew one tree over their bounding box (x 223 to 373 um, y 49
to 229 um), so that leaf points fell inside slices 1 and 3 and channel
registers hung on distant leaves. Leaf net clknet_7_18_0 spans 170 um of
half-perimeter down to y 11.5 um, and clknet_7_85_0 takes 15 u_regs sinks
from y 129 to 239 um at 642 to 649 ps. Twenty-nine leaf nets reached more
than 10 um into a partition. These long leaves made the late sinks (u_regs
at a mean of 615 ps at SS) and the clock slew of run V7. With bounded
clusters, the builder still clocked the 2,700 gated registers of the east
column about 25 ps ahead of the free register tree at both corners.

Tries
=====

The results are listed in the following table. Skew is among the top's
own registers, insertion is from the core_clk pin at SS, and "across"
counts leaf nets whose pins reach more than 10 um into a partition. Slew
is the worst register clock pin at TT, with the pins over 60 ps (registers
and all clock pins) in parentheses.

====== ===================================== ============= =========== ============= ============ ======= ======= =======
Run    Setting                               Skew SS/FF    Insertion   Longest leaf  TT slew      Hold    WNS SS  Hold FF
                                             (ps)          SS (ps)     (um)/across   (ps)         bufs    (ps)    (ps)
====== ===================================== ============= =========== ============= ============ ======= ======= =======
K9     stock clustering                      122.6/120.3   526.1-648.6 169.7/29      265.3 (576/  5,967   -39.7   +5.5
                                                                                     609)
K10a   clusters 20 um, 20 sinks              159.2/126.3   499.2-658.4 166.0/4       not read     stopped
K10b   clusters 30 um, 30 sinks              141.8/109.9   500.5-642.3 166.5/3       270.5 (3/54) 5,437   -63.8   +9.9
K10c   clusters 10 um, 8 sinks               98.7/74.2     522.3-620.9 150.7/4       166.8 (3/26) 5,175   -54.7   +9.9
K10e   K10c with BUFx12, BUFx16f, BUFx24     109.0/96.4    533.1-642.1 not read      not read     stopped
K10f   clusters 8 um, 6 sinks                96.9/75.2     526.3-623.2 not read      not read     stopped
K10h   K10c, clock wires at most 60 um       111.3/70.4    522.3-633.6 74.0/2        37.4 (0/0)   5,277   failed
K10i   K10c, gated branches balanced         75.9/59.4     544.8-620.7 150.7/4       166.8 (3/26) 4,536   -65.0   +10.0
K10j   K10c, wires at most 80 um, balanced   86.1/57.3     544.8-630.9 74.0/2        37.4 (0/0)   4,429   -65.9   +10.0
====== ===================================== ============= =========== ============= ============ ======= ======= =======

K10d (K10b with two clustering levels) and K10g (K10c with a delay buffer
derate of 1.5) built the same trees as K10b and K10c and were stopped.
With clusters of 20 or 30 um, the tree's last level ran about 110 um down
the channels with 16 loads each. The option -balance_levels is obsolete in
this OpenROAD. The stage script was edited while run K10h read it, so its
final repair failed (STA-0564); its tree figures stand.

Against run K9, run K10j put the eviction-merge registers at most 28.3 ps
(SS) and 25.4 ps (FF) after the top's mean, down from 68.5 and 64.9 ps.
Before repair, hold at FF read -86.1 ps (TNS -19.5 ns) against -144.9 ps
(-36.4 ns), and the worst u_evict_merge data pin -34.9 ps against -79.0
ps. The 80 um wire bound costs about 10 ps of skew at SS and takes the far
reset flops (ingress_rst_n_reg, slice_rst_n[0..1]_reg) from 167 to 37 ps of
slew.

Settings taken
==============

flow/fbwc_top/setup.tcl takes run K10j: sink clusters of at most 10 um and
8 sinks, clock wires of at most 80 um (repair_clock_nets), and a BUFx4
delay stage ahead of the clock gates' tree where it brings the gated and
free means at FF nearest (balance_gated_clocks, one stage in K10j, -6.3 ps
left).

Open
====

- Insertion stays over 590 ps: the register tree's root input arrives at
  342 ps at SS through the six root stages, with about 40 ps of wire from
  the chain's end at the roots' centroid (311, 130) back to the root at
  (266, 126). The tree adds about 250 ps on average.
- Setup on scan_in[16..19] into u_slice3 follows the top's mean at SS,
  which rose from 548 to 591 ps. The cause is the port budget together with
  a trunk lined up at FF, not the tree's shape.
- The trunk fits its chains to a top mean of 350.1 ps at FF, and the
  stage's report gives 365.3 ps (K9: 329.4 against 344.6), so the
  partitions' registers run about 15 ps ahead of the top's. The step that
  moves the mean was not found.
- None of the tries was routed, so the routed slew and hold are unknown.
