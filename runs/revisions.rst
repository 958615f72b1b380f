.. ===========================================================================
.. revisions.rst : layout ECOs of revisions B and C
.. ===========================================================================

=========================================================================
Runs X1 to X26, X40 to X58, V14, V16, V17, V30 and V31: Revision Layouts
=========================================================================

Each revision patches its changed level's routed database: the revision's
RTL is synthesized with the flow's script, scripts/eco_patch.py computes
the edits against the routed netlist, and the ECO stages apply, repair and
route them (flow/eco.mk). Revision B changed the ingress of run E7 and
now changes that of run E14, and revision C the slice of run E4 and, from
run X40 on, that of run E13. The runs used 3 or 4 threads.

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

Runs X4, X10 and X11: revision B, the repair round
==================================================

A repair round on X3's extraction (run X4, make eco_repair-b) upsized and
swapped the ECO's own cells (-41.3 to -22.6 ps on the placement estimate
of their nets) and moved 396 routed cells on failing paths to LVT (+1.1 ps
estimated), then routed the 1,248 nets of the changed cells again. Two
attempts were stopped by the kernel at 19.5 GB while other routes ran; the
third routed clean in 59 minutes of detailed routing (markers 3,372, 110,
51, 1, 1, 0). A Vt stage on its extraction (5_6_eco, eco_vt.tcl) found
only one drive-strength change, which needs a route and was left out. The
final stage read setup -0.1 ps at SS on one endpoint (u_credit's slice
availability into a port queue's ready register) and hold -3.5 ps at FF,
revision A's own.

Run X4's round ran before the stage buffered input ports that reach only
the ECO's cells, so the four urgent pins met their flags directly. The
round was therefore run again by make from X3's database (run X10, commit
9992896): the same repair, four input buffers (eco_input_1 to 4), 1,256
nets routed in 3,964 s with no marker left (3,455, 103, 47, 1, 1, 0). The
Vt stage (run X11) swapped one driver over the slew limit. The figures
are listed in the following table.

============================= ========= ========= ========= =========
Figure                        X3        X4        X10, X11  E7 (A)
============================= ========= ========= ========= =========
Setup at SS (ps)              -41.3     -0.1      +0.8      -0.0
Setup TNS at SS (ns)          -0.197    -0.0001   0.0       0.0
Hold at FF (ps)               -3.5      -3.5      -3.5      -3.7
Cells added, moved            351, 0    351, 0    355, 0    n/a
Cells resized in place        152       548       548       n/a
Cells removed                 110       110       110       n/a
LVT share                     n/a       21.6%     21.6%     n/a
============================= ========= ========= ========= =========

make eco_count-b passes on X11 (355 cells added or moved, against 400).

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

Runs V20 and V21: revision B, sign-off of the ingress and the top
=================================================================

`signoff run signoff/fbwc_ingress_b.toml -j4 --record` on run X11's final
database (commit 9992896 of the flow) took 45 minutes and gave::

    SIGNOFF FAIL fbwc_ingress_b (not signed off): 24 passed; failed: slack,
    record; open: ir, clocks, electrical

Setup at SS is met (+0.8 ps), and the four urgent pins now have their
buffers. slack and record failed only on two pending rows that no longer
matched (the flags' setup miss and the missing record), which were then
removed, and the run wrote the revision's figures to runs/signoff.csv.
equiv, rtl, bench (15 runs), coverage, mutants, gatesim (24 runs), frozen
(the four flags excepted), placement, routing, drc, lvs, grid, crossings,
power and goals passed. What stays open is revision A's own: hold -3.5 ps
at FF on 4 endpoints, IR drop 1.16% against the 1.0% share, clock slew at
TT on 21 pins (82.5 ps), 2 data pins at 0.3248 ns and the 8 ports whose
buffers went in repair.

The same run with the rows removed (run V22, commit 7c63786, -j8, 40
minutes) gave::

    SIGNOFF OPEN fbwc_ingress_b (not signed off): 25 passed; open: ir, slack,
    clocks, electrical

so every miss of revision B's ingress is a listed one of revision A, and
its figures lie within the recorded ones.

make scan_shift-rev_b passes the 4 ingress chains (chain 2 with the flags)
and the 23 chains of the top, and make handoff-b builds the revision's 27
views (build/handoff/b/MANIFEST).

`signoff run signoff/fbwc_top_b.toml -j6 --record` (run V21) on revision
A's top with revision B's ingress views passed design, size, equiv, rtl,
bench (16 runs), coverage, mutants, gatesim, crossings (the scan inputs
listed as static in func mode), clocks, ir, grid, lvs, routing, power,
macros, drc (99 minutes of the run's 105), goals and the constraint
checks, and wrote its figures to runs/signoff.csv::

    SIGNOFF FAIL fbwc_top_b (not signed off): 25 passed; failed: frozen,
    slack, electrical, levels

slack and electrical failed with revision A's top figures: setup -58.2 ps
at SS on 26 quad inputs into the ingress, hold -22.3 ps at FF on 925
eviction-bus endpoints, -0.14 ps at TT on one, and 55 slew pins. levels
failed on run V20's FAIL verdict (its stale rows; run V22 came later)
and the slice's OPEN run V5. frozen did not run: the revision's top database is revision A's file,
copied, so the check found its start to be the final layout itself. A top
database that reads the revision's partition abstracts would give it a
second layout to compare.

Run V23: the revision's top database
------------------------------------

make now writes the revision's top database by reading revision A's top
DEF again over the revision's partition LEFs (flow/pnr/rev_top.tcl), in
place of the copy. The database was built so on run V21's inputs (revision
B of run X11 and run E8's top) and judged by
`signoff run signoff/fbwc_top_b.toml --only frozen` (run V23, 97 s). Every
kept item passed::

    pass netlist 0 changes        pass clock_tree 0 changes
    pass placement 0 changes      pass pins 0 changes
    pass pin_order 0 changes      pass outline 0 changes
    pass ports 0 changes

The only failure was the pending row of the check, which had nothing left
to cover and was removed. The other checks of the revision's top were not
run again, so run V21's verdict stands for them.

Revision B on the ingress of run E14
====================================

The base ingress is now run E14 (sign-off run V27), whose planned tree,
grid and port buffers replace run E7's layout. Revision B was built again
on it by make, in a copy whose build folder holds run E14's ingress and
run E13's slice as the base files (make passed -o for each, so that no
base stage was planned). The flow, patch tool and patch settings are
those of commit e0f404f, unchanged. The runs used 4 threads.

Runs X22 to X26: patch, edits and repair
----------------------------------------

The patch on run E14's routed netlist (run X22, make eco_patch-b) came out
as on run E7::

    eco_patch: 483 anchors differ, 4 new registers, 0 registers dropped
    eco_patch: cut from depth 20: 46 twins, built 320 cells, 4 anchors left to cone copies
    eco_patch: 328 cells added, 110 removed, 432 nets touched; verification PASS over 11549 anchors (0 failing) in 52.2 s

The edit stage (run X23, make eco_function-b) joined the flags to the
clock leaves of the nearest allocator and queue registers (10.4 to 53.7
um away) and put them in scan chain 2. On placement estimates the new
grant logic missed setup by 305.0 ps at SS, and the repair of the new
cells and 206 Vt swaps of routed cells took it to +2.9 ps. Three urgent
pins got an input buffer, and the fourth (quad1_urgent) a hold buffer
from the same round. The 523 touched nets were routed clean in one pass::

    eco: after edits   setup -305.0 ps (TNS -20201.8 ps) at slow, hold 5.3 ps at fast, 25.1 ps at slow
    eco: after Vt swaps setup 2.9 ps (TNS 0.0 ps) at slow, hold 2.1 ps at fast, 23.0 ps at slow
    eco_route: pass 1, 3634 s: status routed violations 0 kept 0 iterations {2414 229 110 6 0}

Routed, the flags' paths read -77.1 ps at SS. The Vt stage (run X24)
swapped 29 cells and left out the change of urgent[3] from SDFHx1 to x2,
which needs a route. The repair round on its extraction (run X25, make
eco_repair-b) started from -24.0 ps (TNS -72.5 ps) on the path from
urgent[3] through the new grant terms into an accept pointer, sized the
ECO's own cells, swapped 50 routed cells to LVT and routed the 185 nets
of the changed cells clean::

    eco: after Vt swaps setup 8.9 ps (TNS 0.0 ps) at slow, hold 2.3 ps at fast, 24.0 ps at slow
    eco_route: pass 1, 3447 s: status routed violations 0 kept 0 iterations {678 35 11 0}

The last Vt stage (run X26, make eco_close-b) found no miss, and the final
stage read setup +4.6 ps at SS (urgent[2] into the same accept pointer)
and hold +2.3 ps at FF (qbus2_data[0]_reg/SI). The two detailed routes peaked at 19.1 and 19.4 GB.
make eco_count-b passed::

    eco_count: 351 added, 0 moved, 280 resized in place, 110 removed, 74129 fill and decap cells
    PASS  eco_cells  351 cells added or moved (at most 400)

The figures are read on the extraction of each run's database, listed in
the following table against the base and against revision B on run E7.
Run X26 changed nothing, so the final database reads as run X25's.

============================= ========== ========= ========= ========= ===========
Figure                        E14 (base) X23       X24       X25,      X10, X11
                                                             final     (B on E7)
============================= ========== ========= ========= ========= ===========
Setup at SS (ps)              +0.9       -77.1     -24.0     +4.6      +0.8
Setup TNS at SS (ns)          0.0        not read  -0.073    0.0       0.0
Hold at FF (ps)               +5.3       +2.3      +2.3      +2.3      -3.5
Cells added, moved            n/a        351, 0    351, 0    351, 0    355, 0
Cells removed                 n/a        110       110       110       110
Cells resized in place        n/a        not read  not read  280       548
Nets routed                   n/a        523       none      185       1,256
Cells                         53,910     54,151    54,151    54,151    56,504
LVT share                     22.0%      not read  22.8%     22.8%     21.6%
============================= ========== ========= ========= ========= ===========

Run V30: sign-off of the ingress
--------------------------------

`signoff run signoff/fbwc_ingress_b.toml -j4` on run X26's final database
took 59 minutes and gave::

    SIGNOFF FAIL fbwc_ingress_b (not signed off): 24 passed; failed: ir, slack,
    clocks, electrical, record

equiv and rtl proved the layout equal to the revision's resynthesized
netlist (scan_en = 0), frozen kept the clock tree, pins, pin order, outline
and ports of run E14 with the four flags excepted, and bench (15 runs),
gatesim (24 runs), coverage (100% of lines and branches), mutants (29 of
30 caught), placement, routing, drc, lvs, grid, crossings, power and goals
passed. Revision A's misses on run E7 are gone on the new base, so ir,
slack and clocks failed only on their pending rows, which had nothing left
to cover. Setup at SS is +4.6 ps, hold at FF +2.3 ps, the drop 0.79% on VDD
and 0.66% on VSS, clock slew at TT 56.7 ps and port skew 23.6 ps.

electrical found one new miss beside its two stale rows::

    fail capacitance/func/FF: 1 pins over; worst eco_rev_b_cell193/Y 23.15 fF (at most 23.04)

The AOI21x1 of the patch sits beside the routed BUFx5 place6414 at (59,
128) and drives three new AO22 cells near (50, 50) and a new OA21x2 as
well, 20.5 fF of routed wire in all (22.72 fF at SS, 23.15 fF at FF with
the fast corner's pin capacitances). The edit round had estimated the net
under the limit, and the repair round may neither buffer a net with a
routed load (ODB-0370) nor upsize the driver, since AOI21x1 is the largest
AOI21. A buffer on the branch to the AO22 cells needs a repair round that
may split such a net, and a route of about an hour, which was not run. The
row is now pending.

record failed on the cell area, 7,911.3 um2 against the 8,080 recorded
for revision B on run E7 (2.1% apart), since the base moved.

Run V31: the rows renewed
-------------------------

The five stale rows of revision B were removed and the capacitance miss
given a row of its own. The same command with --record (57 minutes) then
gave::

    SIGNOFF OPEN fbwc_ingress_b (not signed off): 27 passed; open: electrical

and wrote the revision's figures to runs/signoff.csv. The results are
listed in the following table against revision B on run E7 (run V22).

============================== =================== ===================
Figure                         Run V22 (B on E7)   Run V31 (B on E14)
============================== =================== ===================
verdict                        OPEN, 4 checks      OPEN, electrical
setup at SS (ps)               +0.8                +4.6
hold at FF (ps)                -3.5 (4 endpoints)  +2.3
clock slew at TT               82.5 ps (21 pins)   56.7 ps (none over 60)
slew pins over 320 ps at SS    2 (324.8 ps)        0 (worst 319.8 ps)
capacitance pins over limit    0                   1 (23.15 fF at FF)
input ports without a buffer   8                   0
IR drop VDD / VSS              1.16% / 1.15%       0.79% / 0.66%
cells, final                   56,504              54,151
power (mW)                     91.6                93.3
============================== =================== ===================

Scan and views
--------------

make scan_shift-rev_b needs the revision's top, which was not built, so
its ingress half was run by the recipe's own command. It first stopped
with no model for ICGx5_ASAP7_75t_L, the gate that the planned trees of
runs E13 and E14 use, so the base levels could not be shifted either. With
that model in scripts/scan_shift/clock_gate.v the 4 ingress chains pass
(chain 2 has 2,229 stages with the flags)::

    scan_shift fbwc_ingress: 4 chains, 4 passed, 0 failed (build 113 s, simulation 3 s, total 129 s)

make also wrote the revision's LEF and its SS, TT and FF timing views.

Not run
-------

- The revision's top (fbwc_top_b) was not built or checked on this
  ingress, so runs V21 and V23 stand for revision A's top with revision
  B's ingress of run E7, and the top's half of make scan_shift-rev_b was
  not run.
- The capacitance miss was not repaired. Its fix is a buffer on the new
  net eco_rev_b_net194 toward the AO22 cells, in a repair round allowed
  to split a net whose driver is new, then a route of about an hour and a
  sign-off run.

Revision C
==========

Revision C patches the slice of run E4. Its first RTL (run B1) changed the
next state of all 276 recency registers even with its new flag at 0,
because a new tile took the lowest free entry where revision B takes the
oldest, and random register values seldom agree on the two. The patch
tool's cuts held 419 to 479 cells and left those registers to cone copies
that had not ended after 90 minutes of one core::

    eco_patch: cut built: 419 cells, 277 anchors differ in 51729 patterns

Run X5: the RTL reworked for the patch
--------------------------------------

Until the first drop or early eviction after a reset, entries fill in
index order and the oldest entry is the lowest free one. A second flag
(free_unordered) now keeps the recency choice of the install entry until
then, the victim takes the oldest entry only in cycles that read it (a
decide stage that holds a quad or a pending early eviction), and the fresh
flags and prior_entry read the entry changed on the edge. The function at
the ports is that of run B1, since the flag only chooses between two equal
entries while it is low. With both new flags at 0 the resynthesized slice
then equals revision B at every register, macro pin and output, against
263 differing registers before. The nets that carry the change (install,
victim, changed and touched entries, the eviction start and the
early-eviction terms) have keep attributes, so that the resynthesized
netlist names them. On the revision's tree the bench passed 16 of 16 runs
(uniform workload 4.000 quads per cycle, 21 resident tiles per slice, as
in run B1), coverage reached 100% of lines and branches, the benches
caught 96.7% of the mutants and 95.0% of those in control logic, and make
probes-c passed its four runs (latency 9 cycles).

The tool's own method on this RTL found 433 twins and built cuts of 777 to
854 cells, and its best cut was not kept because it broke an anchor. The
run was stopped before its cone copies.

Runs X6 to X9: the patch tool on the kept nets
----------------------------------------------

Random register values almost never leave one recency entry the oldest,
so that the signatures of every net behind the oldest entry were nearly
constant. The tool now draws the recency registers of half the patterns
from random entry orders (--order). The lifted cut then held 1,093 cells
(run X6).

The tool then placed the change on the kept nets, in a given order
(--cut): each routed net that carries a kept net's value with the new
flags at 0 hands its loads to the new net, all together or one at a time,
where the anchors improve and none breaks. A new net is built as one cell
on nets that already carry its inputs where such a cell exists, and else
as a copy of the resynthesized gates. A gate whose output feeds both
changed and unchanged logic is copied for the changed loads (runs X8 and
X9), and run X9 adds 4,096 patterns in which an early eviction shows
(--events). The results are listed in the following table.

====== ============================== ========= ========= ================== ========
Run    Method                         Added     Removed   Verification       Time
====== ============================== ========= ========= ================== ========
X5     lifted cut                     not built not built stopped            2 min
X6     lifted cut, entry orders       1,093     not built not run            1 min
X7     kept nets, RTL of X5           1,291     677       PASS               5 min
X8     kept nets, RTL as committed    982       452       FAIL, 22 anchors   4 min
X9     X8 with event patterns         907       392       FAIL, 14 anchors   7 min
====== ============================== ========= ========= ================== ========

Run X9 was make eco_patch-c with the tool and arguments of commit
4c0b0f8. Its cells are placed in two steps. The kept nets take 469
cells, given in the following table, and the copies of the 75 registers
that they still leave wrong (tag and fresh registers of the eviction
buffer, recency and prior-entry registers, and the new flags) take the rest.

======================================= ======== =====
Kept nets                               Nets     Cells
======================================= ======== =====
evict_start (early-eviction logic)      1        112
victim_recent                           1        17
install_entry                           24       152
victim                                  24       40
changed_entry                           24       57
touch_entry                             24       39
entry_drop                              21       52
======================================= ======== =====

A one-cell rebuild exists only where the kept inputs of a net are already
routed. The wide terms (the oldest entry's valid bit, a hit on the oldest
entry, the lowest free entry and the free-entry counter) are copies of
the resynthesized gates, which read the recency registers directly rather
than the kept oldest-entry nets. The victim and changed-entry nets have
the same value with the flags at 0, and an early eviction raises five
conditions at once, so that a move that helps is often seen in no pattern
and is left out. Each verification round then finds other registers wrong.

Revision C was therefore not edited into the layout, routed, finished or
signed off, and no eco_count, scan shift or view of it exists. The ideal
patch (about 200 cells) needs rebuilds of wide AND-OR terms on the kept
buses and an exact check in place of the pattern gain for rare events.

Runs X12 to X20: copies from a cut synthesis
--------------------------------------------

The copies of runs X6 to X9 came from the resynthesized netlist, whose
gates reach across the kept nets to the recency registers. The revision's
RTL is now also synthesized with every kept net cut into an output and an
input of its own (scripts/eco_structure.tcl, make target
build/rev_c/fbwc_slice/fbwc_slice.structure.v), and the patch tool copies
new logic from that netlist (--structure). A copy then reads the kept
nets, reuses a routed net wherever one carries a net's value and is built
once for every twin of a cut net. The tool checks that the cut netlist
gives the changed netlist's value at every kept net before it uses it.
That synthesis gives every cell an area of 1, so that ABC's area recovery
counts cells, and the tool replaces a copied gate and the gates that feed
only it by one library cell where an exact truth table over at most four
inputs allows (--collapse).

Random register values start an early eviction in 4 of 8,192 patterns,
so the tool now adds the patterns of a pool 64 times the pattern width in
which early_start or an entry_drop bit is 1 (several hundred, at most
4,096 each, --event-net). These patterns go into the verification as
well. A cut net whose base value is rare has no twins, because unrelated
nets that are almost always 0 share its value: in run X14 a term of the
victim's tag select took the move of entry_drop[20] (a gain of 7
patterns) and broke the eviction buffer's tag registers.

The placement of the loads changed in three ways. No move may make a
register differ in more patterns than before (--cut-strict). After each
option's cut nets, those of the earlier options are placed again
(--cut-revisit), since a move often gains only once another is in (the
eviction buffer's registers need the new victim and the new start
together). A new gate whose only load is a new inverter becomes its
complement, a routed inverter of a net is reused, and the loads behind a
buffer take the new net themselves (--absorb). The order puts
changed_entry first, so that the victim select keeps victim's moves.

The RTL keeps more nets: group_valid (four entries' valid bits, on which
lowest_free is built), the pair and group terms of the free-entry count,
which adds the groups in turn, the decide stage's hits and target,
early_pending, target_evicting and evicting_match. The resynthesized
netlist equals run X9's at all 7,595 anchors on three sets of 32,768
random patterns, the new count equals the adder tree for every valid
vector with up to five free entries, and the bench passed 16 of 16 runs on
the revision's tree (uniform workload 4.000 quads per cycle, 21 resident
tiles per slice). The results are listed in the following table.

====== ===================================== ========= ========= ============ ========
Run    Method                                Added     Removed   Verification Time
====== ===================================== ========= ========= ============ ========
X9     kept nets, event patterns             907       392       FAIL, 14     7 min
X12    X9 with cut copies and early_start    864       453       PASS         4 min
       patterns
X13    X12 with builds shared between twins  918       460       PASS         5 min
X14    X13, new cut order, two passes        908       570       PASS         4 min
X15    X14, no rare twins, entry_drop        697       499       PASS         5 min
       patterns, collapse, unit areas
X16    X15 with buffered kept nets found     606       498       PASS         4 min
X17    X16 with the grouped free count       611       495       PASS         2 min
X18    victim and evict_start first, no      453       267       PASS         6 min
       register made worse, inverters
X19    changed_entry first, cut nets placed  409       238       PASS         4 min
       again, more kept nets
X20    X19 with pair terms, buffer loads     383       234       PASS         4 min
X21    X20, inverters beside shared gates    382       234       PASS         4 min
====== ===================================== ========= ========= ============ ========

Run X21 is make eco_patch-c as committed::

    eco_patch: cut nets placed: 250 cells, 314 loads moved, 11 anchors differ in 894 patterns
    eco_patch: 382 cells added, 234 removed, 825 nets touched; verification PASS over 7595 anchors

The cut nets take 250 cells, and the copies for the 11 registers that they
leave wrong take the rest: four tag and one fresh register of the eviction
buffer (about 90 cells), whose tag select still reads some victim bits
through terms that another cut net's moves reached, the early_armed
counter (about 50), and the eviction flag, slice_idle and two write
address registers of the storage (about 40). The result varies by a few
cells from run to run, since some of the tool's choices follow the hash
order of net names (revision B's patch on the committed tool of the main
tree gave 328 cells added and 112 or 110 removed in two runs).

Five other changes were tried and dropped. Keeping load moves that change
no anchor left 145 registers wrong after the cut. Moving the cut-net loads
in the cone of each wrong register together, and copying the gates from
such loads to each wrong register, fixed none of them. Skipping twins
that earlier moves had changed, and counting a register as worse when it
differs in any new pattern, blocked needed moves (758 to 1,333 cells). A
cut of target_evicting cost more than the copy it saved (84 cells for its
build).

Runs X20 and X21: the edit stage of the ECO
-------------------------------------------

The edit part of make eco_function-c (3 threads) ran on runs X20 and X21,
and was to be stopped by process id when its detailed route began. Neither
reached that point, so no edit database and no eco_count of revision C
exist. On run X20 the placement of the new cells stopped::

    [ERROR FLW-0086] eco: 2 new cells connect to no placed cell, first eco_rev_c_cell31

That cell was an inverter between two new nets of 30 and 35 pins, and the
placement anchors a new cell only on nets of at most 24 pins. The tool now
turns such an inverter into a complement of the gate before it, which
reads the gate's own inputs (run X21). Run X21 placed its cells, joined
the two new flags to clock leaves and chain 1, and then read::

    eco: after edits   setup -402.2 ps (TNS -94940.0 ps) at slow, hold -6.4 ps at fast
    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net _07070_

The worst path runs from prior_change through the decide stage's hits,
the 24-way hit on the oldest entry (decide_clear, seven new cells),
early_start and the new evict_start onto the routed net that the base
evict_start drove (fanout 30 and 37 behind two buffers), and on into the
recency registers, 1913 endpoints in all. The routed level itself reads
-32.6 ps. The timing repair, which may clone gates in the edit round,
then connected a new pin to the routed net _07070_, which the stage holds
dont_touch. The slice's global-route stage met the same error and repairs
without gate cloning since runs C10 and G11. The option was not changed
here, since eco_function.tcl is also a dependency of revision B's built
layout.

Revision C's patch is now within the limit at 382 cells, but no ECO stage
finished, so no database, eco_count, scan shift or sign-off of it exists.
Two items stay open: the edit round's repair without gate cloning, and a
decide stage whose early_start does not wait for the 24-way hit on the
oldest entry, since no repair of new cells alone recovers 400 ps.

Runs V16 and V17: checks without a database
-------------------------------------------

`signoff run signoff/fbwc_slice_c.toml` and `fbwc_top_c.toml` ran with every
check but bench, coverage and mutants, so that the pending rows name each
check that the missing database fails::

    SIGNOFF FAIL fbwc_slice_c (not signed off): 2 passed; failed: gatesim, equiv,
      rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna,
      power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
      constrained, exceptions, goals, record

design and size passed on the slice (16,114 cells synthesized), and gatesim
passed 12 of its 13 runs on the synthesized netlist of the revision. The
top's run failed every check but design, on the missing views of the
revision's slice (the first error of size, equiv and gatesim is the
missing fbwc_slice_SS.lib) or on the missing database of its own.

Runs X40 to X58: revision C on run E13's slice
----------------------------------------------

Revision C's base is now run E13's slice, signed off in run V26. Its final
database, netlist, DEF, parasitics, chain list, views and synthesized
netlist were copied into the revision's own build folder, and make ran
with each of those files marked old, so that it planned no base stage.
make eco_patch-c on the committed RTL (run X40) gave 326 cells added and
122 removed, with its verification passing over 7,595 anchors.

The edit round's timing repair now runs without gate cloning (commit
02eaac8). A clone takes the input nets of its original, which the stage
holds when an old cell drives them, and that is the ODB-0373 of run X21.
Revision B's edit round cloned no gate in run X10, so its result does not
change. The edit round of make eco_function-c (run X41) then read::

    eco: after edits   setup -255.8 ps (TNS -45631.6 ps) at slow, hold 1.0 ps at fast

The worst paths on run E13 start at the write stage's read_pending
registers and reach advance (_07070_) at 811 ps. From there the patch's
entry select (changed_entry, whose install_free term holds install) adds a
NAND2, two load buffers and an AO22 in front of the routed per-entry nets
of the recency matrix, which take another 452 ps to the registers::

    811.70 ^ _17178_/Y (AND3x1_ASAP7_75t_R)
    859.82 v eco_rev_c_cell731/Y (NAND2x1_ASAP7_75t_L)
    953.02 v load_slew4553/Y (BUFx6f_ASAP7_75t_R)
   1000.06 v eco_rev_c_cell263/Y (AO22x1_ASAP7_75t_R)
   1452.17 ^ u_recency.g_row[8].g_column[23].g_stored.row_newer_reg/D
   -255.80   slack (VIOLATED)

Run X21's worst path on run E4 was of the same kind: prior_change through
the decide stage's hits and the 24-way hit on the oldest entry
(decide_clear) into early_start, and from there through evict_start onto
the same routed enables. In both the late signal of the decide stage
reaches a routed network that revision B drives only from early nets. The
repair, which may size and buffer the new cells only, stood at -172.0 ps
after 1,300 iterations and was stopped. The cause is therefore the
revision's RTL, which waits on the decide stage's hit and advance in the
same cycle as the enables that they gate.

The RTL was changed in three places (eco/early_evict.patch, commit
6f25736):

* The early start is decided one cycle ahead into a new flop
  (u_tags.early_go) from the conditions of the old start, with the decide
  stage holding no quad or a hit on another entry and the match stage
  empty or holding such a quad behind it. Nothing is then installed,
  dropped or evicted on the deciding edge, so the oldest entry, its tile
  and the idle eviction buffer are the same on the next edge, where the
  eviction starts unless a flush has begun. The start is also gated by the
  decide stage's registered hit, a term that always holds after a
  decision. Without it random patterns raise an install and an early
  start together, and the patch left 40 anchors wrong after its cut
  instead of 6.
* A free oldest entry is skipped in any cycle, not only in cycles without
  an advance, so that advance stays off the early touch.
* The entry select takes the lowest free entry without the install term
  (on ~full, free_unordered, no early start, and a quad in the decide
  stage or no flush), since the select matters only on an install, a drop
  or an early start. With ~flush_start in its place the patch built the
  select from a routed net of evict_start (_09712_), which holds install &
  full, and the edit round read -312.3 ps on it.

The change keeps the early eviction's conditions and hazard rules, and
starts it one cycle later than the old RTL. doc/interface.rst states the
new rule. Revision C's bench passed 16 of 16 runs on each version (runs
X42, X43, X46 and X48, `signoff run signoff/fbwc_top_c.toml --only
design,bench` on the revision's tree), with 4.000 quads per cycle on the
uniform workload and 21 resident tiles per slice. The tile-change runs
gave 0.908 to 0.992 quads per cycle per slice against 0.972 to 0.982
before. The probe bench (the runs of tb/probes.mk, built with one thread)
passed on revisions B and C with the figures in the following table.

=========================================== =========== ===========
Figure (probe bench)                        Revision B  Revision C
=========================================== =========== ===========
new-tile cycles behind eviction reads       498         0
uniform throughput (quads per cycle)        3.7786      4.0000
tile-change throughput per slice            0.944-0.948 0.908-0.992
quad latency, max and mean (cycles)         9, 9.000    9, 9.000
=========================================== =========== ===========

The patch tool was run outside make on each version with make's
arguments. The results are listed in the following table.

====== ========================================================= ===== =======
Run    RTL                                                       Added Removed
====== ========================================================= ===== =======
X40    committed (one-cycle start on the decide stage's hit)     326   122
X44    early_go, skip in any cycle, select without install       466   206
X49    X44, match check on revision B's victim hit               456   203
X50    X49, skip only without an advance                         473   204
X51    X49, kept match terms                                     491   198
X52    X51, start gated by the registered hit                    361   103
X45    X52 by make                                               361   103
X53    X52, select on decide_valid                               402   100
X54    X53, full from the group terms                            401   100
X55    X54, match check at the start on registered hits          392   137
X56    X55, select with ~flush_start                             680   138
X57    X52, select with a quad in the decide stage or no flush   357   95
X58    X57, full from the group terms                            357   96
X47    X57 by make (make eco_function-c)                         357   96
====== ========================================================= ===== =======

Most of the spread comes from the copies of whole register cones where
the cut leaves a register wrong: early_go's decision took 16 to 112 cells,
and the decide_victim_hit register 81 cells in run X55. Run X54 also
stopped the edit round on FLW-0086 (a new cell with no placed neighbour).
X57 was taken. Its edit round in a scratch session read -234.5 ps, on a
path from entry_valid[0] through the patch's own full and select chain,
which the repair may size.

Run X47: the edit round and its route
-------------------------------------

make eco_function-c (3 threads) placed the 357 cells, joined the three new
flops to clock leaves and chain 1, and repaired::

    eco: after edits   setup -235.3 ps (TNS -44993.1 ps) at slow, hold 1.0 ps at fast, 0.2 ps at slow
    eco: after setup   setup -102.6 ps (TNS -8286.1 ps) at slow, hold 1.0 ps at fast, 0.2 ps at slow
    eco: 19 routed cells swapped to another flavour, 0 resizes taken back
    eco: after Vt swaps setup 13.4 ps (TNS 0.0 ps) at slow, hold 1.0 ps at fast, 0.2 ps at slow
    eco: 377 cells added, 96 removed, 769 nets to route

The repair added 20 buffers and sized 8 of the new cells up, and the Vt
swaps of 19 routed cells on the failing paths closed the rest on the
placement estimates of the new nets.

The global route of the 769 touched nets finished with congestion
(GRT-0115), and the detailed route's first pass left 793 markers after
its seven iterations, mostly shorts and end-of-line keep-outs on M2 to M4.
It took 82 minutes at 3 threads on a machine that ran two other routes::

    eco_route: pass 1, 4897 s: status violations violations 793 kept 0 iterations {9808 2968 2419 1311 904 846 793}

The second pass stayed at 787 markers through three iterations and was
stopped by process id in its fourth, so the stage ended with FLW-0064 and
wrote no database.

Run E13's own ECO route took its 70 nets from 652 markers to none in one
pass. Here 441 of the 793 markers lie in one window of 10 by 10 um (x 40
to 50 um, y 50 to 60 um), next to the storage's register files, and 405
of them name a net of the patch. The stage places each new cell at the
centroid of the cells that it connects to, and 103 of the 377 new cells
went to that window, where the legalizer packed them among 388 routed
cells (66% of the window's area in cells), with 129 more in the window
above it. The first iteration's 9,808
markers are the routes of the new nets into that cluster. eco_count.tcl
on the edit database before the route counts 377 cells added, none moved,
19 resized in place and 96 removed, which is within the limit of 400. The
figures are listed in the following table.

============================= ============ ============ ============
Figure                        X21 (E4)     X41 (E13)    X47 (E13)
============================= ============ ============ ============
RTL                           committed    committed    early_go
Cells added, removed (patch)  382, 234     326, 122     357, 96
Setup at SS after the edits   -402.2 ps    -255.8 ps    -235.3 ps
Setup at SS after the repair  ODB-0373     -172.0 ps    -102.6 ps
                                           (stopped)
Setup at SS after Vt swaps    not reached  not reached  +13.4 ps
Cells added with the repair   n/a          n/a          377 (PASS)
Router markers, pass 1 and 2  not reached  not reached  793, 787
============================= ============ ============ ============

Setup figures of the edit round rest on placement estimates of the new
nets. The open item is the placement of the new cells, which needs a
density limit or a spread around the cluster before the route. An edit
round outside make with four sites of padding on each side of the new
cells (one in the stage) left 126 and 97 of them in the two windows, so
the legalizer's padding alone does not spread the cluster, since the
centroids stay where they are. No routed
database of revision C exists, so eco_vt-c, eco_repair-c, eco_close-c,
the final database, GDS and views, make eco_count-c on a final database,
the scan shift and the sign-off of the revision's slice were not run, and
signoff/pending keeps its rows with these figures. The changed RTL was checked by the revision's bench and probe
bench only. The paired bench of the design review, the mutants and
coverage were not run on it, and the change has not been reviewed.
