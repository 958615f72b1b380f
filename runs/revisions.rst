.. ===========================================================================
.. revisions.rst : layout ECOs of revisions B and C
.. ===========================================================================

=========================================
Runs X1 to X4 and V14: Revision Layouts
=========================================

Each revision patches its changed level's routed database: the revision's
RTL is synthesized with the flow's script, scripts/eco_patch.py computes
the edits against the routed netlist, and the ECO stages apply, repair and
route them (flow/eco.mk). Revision B changes the ingress of run E7, and
revision C the slice of run E4. The runs used 4 threads.

Run X1: revision B, edits and route
===================================

The patch tool simulated both netlists on shared random values at every
register, macro and port, found the routed nets that equal changed nodes
with the urgent flags at 0, lifted that cut toward the new flags, copied
the rest and swept the dead gates::

    eco_patch: 483 anchors differ; 328 cells added, 111 removed, 432 nets touched
    eco_patch: verification PASS over 11,549 anchors

The stage joined the four urgent flags to the clock leaf of a neighbouring
allocator register and inserted them in scan chain 2 after it, repaired
the new cells on placement estimates (22 buffers, 43 upsized), and routed
524 nets with eco_route in about 70 minutes: the detailed router works the
whole die in each iteration, so a small change costs a full route's time.

Runs X2 and X3: revision B, slack
=================================

The final stage on the routed edits (run X2) read setup -91.0 ps at SS
(TNS -2.26 ns): the urgent flags are SDFHx1 flops whose output drives the
new grant logic of four slices (141 ps of slew), and from there the port
queues' counters. The edit stage had estimated those nets from placement
and shown no miss. A Vt-swap stage on the extraction (run X3, eco.tcl as on
the base level) moved 126 cells to LVT and left out five drive-strength
changes that would need a new route, among them the flags' SDFHx1 to x2.
The figures are listed in the following table.

============================= ========= ========= =========
Figure                        E7 (base) X2        X3
============================= ========= ========= =========
Setup at SS (ps)              -0.0      -91.0     -41.3
Setup TNS at SS (ns)          0.0       -2.26     -0.197
Hold at FF (ps)               -3.7      -3.5      -3.5
Cells added, moved, removed   n/a       351, 0,   351, 0,
                                        110       110
Cells resized in place        n/a       41        152
============================= ========= ========= =========

make eco_count-b passes (351 cells added or moved, against 400), and make
scan_shift-rev_b passes 4 of 4 ingress chains (chain 2 has 2,229 stages
with the flags) and 23 of 23 chains of the top.

A repair round on X3's extraction (run X4: the ECO's cells sized, Vt swaps
of 396 routed cells, estimated at +1.1 ps) was started with a route of
1,248 nets and had not ended when this record was written, so make builds
it but no figure of it is given.

Run V14: revision B, sign-off of the ingress
============================================

`signoff run signoff/fbwc_ingress_b.toml` on run X3's final database
(commit 6ffce90 of the flow) gave::

    SIGNOFF FAIL fbwc_ingress_b (not signed off)

equiv proved all 8,903 registers' next states, their clocks and resets,
678 outputs and 1,728 macro inputs equal to the revision's resynthesized
netlist (scan_en = 0). bench, coverage, mutants, gatesim (on the changed
RTL), frozen (clock tree, pins, pin order, outline and ports against run
E7, with the four flags excepted), placement, routing, drc, lvs, grid and
goals passed. The failed checks are listed in the following table.

============ ================================================ ==================
Check        Miss                                             Revision A (V11)
============ ================================================ ==================
slack        setup -41.3 ps at SS, 14 endpoints, from the     -0.7 ps, 2
             urgent flags; hold -3.5 ps at FF, 5 endpoints    endpoints; -3.7 ps
ir           1.157% on VDD, 1.154% on VSS (share 1.0%)        1.16%, 1.15%
clocks       slew 82.6 ps at TT on 17 pins                    the same
electrical   2 slew pins at 0.3248 ns; 12 ports without a     2 pins; 8 ports
             buffer (the four urgent pins added)
record       no recorded row for the revision                 n/a
============ ================================================ ==================

Every miss but the setup paths from the urgent flags and the four urgent
ports is revision A's own. The top's run on revision B had not ended when
this record was written.

Revision C
==========

Revision C's patch could not be built within the limit. Its change orders
the recency matrix differently (a freed entry becomes the newest), which
changes the next state of all 276 of the matrix's flops, and the routed
netlist holds their logic flattened, with no net that carries one entry's
write touch alone. Every cut that the tool built held 419 to 479 cells and
still left 277 registers to copies of their cones::

    eco_patch: cut from depth 5: 7 twins, built 366 cells, 269 anchors left to cone copies
    eco_patch: cut built: 419 cells, 277 anchors differ in 51729 patterns

The cone copies had not ended after 90 minutes of one core. Revision C was
therefore not routed, finished or signed off, and its bench results (run
B1) are the only figures it has. A design whose new logic drives existing
nets that reach only the recency matrix, or a patch tool that rewires only
the loads of a net that lie in the changed cone, are the two ways left to
try.
