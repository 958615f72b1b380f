.. ===========================================================================
.. late_changes.rst : revisions B and C, RTL, bench and patches
.. ===========================================================================

====================================
Runs B1 to B3: the Late Changes
====================================

Revision B adds the urgent grant to the base, and revision C adds early
eviction to revision B (Terebellum-FBWC Interface Specification, sections
2.5 and 3.1). Each change is a pair of patches in eco/, one for the RTL and
one for the bench, that make applies to a copy of the tree in
build/rev_X/src. The runs below judge the RTL and the bench. Layout, ECO
and sign-off runs of the revisions have records of their own.

Run B1: bench of both revisions
===============================

`signoff run signoff/fbwc_top_X.toml --only design,bench,coverage` ran on
each revision's tree. The figures of the probe runs come from the coverage
check, which then ran the probe bench as an extra bench (the main bench
cannot read inside the design). The probe bench has since left the
sign-off configurations, since the mutant check builds its benches on a
flattened design in which the probes' names do not exist (the test
command failed there), and make probes-X runs it instead. The results are listed in the following table.

=============================================== ========== ========== ==========
Figure                                          A          B          C
=============================================== ========== ========== ==========
Bench runs passing                              16 of 16   16 of 16   16 of 16
Coverage, lines and branches                    100%       100%       100%
Resident throughput, quads per cycle            4.000      4.000      4.000
Resident tiles per slice in that run            24         24         21
Uniform throughput, quads per cycle             3.7786     3.7786     4.000
New-tile stalls behind eviction reads (uniform) 498        498        0
Bursts in the workload run                      864        864        864
Latency to tile storage, maximum and mean       9, 9.0     9, 9.0     9, 9.0
Urgent port wait under contention, mean and max n/a        9.0, 9     9.0, 9
Normal port wait beside it, mean and max        n/a        117.4, 739 117.4, 739
=============================================== ========== ========== ==========

The urgent runs fail on revision A, as they must: the urgent port gets a
quarter of the slice, and the allocator model, which predicts every grant,
accept and pointer move, differs on the first urgent cycle. The throughput
runs hold the urgent pins low in revisions B and C, since a slice with an
urgent requester serves only urgent ports (interface 2.5).

Run B2: the first design of revision C
======================================

The first early-eviction RTL passed the memory, order and flush checks but
gave 2.2273 quads per cycle on the uniform workload, against 3.7786 in
revision B, and evicted 75 of 160 tiles per slice twice (1,165 bursts in
the run where revision B has 864). Traced cycle by cycle, the register that names the entry under
eviction still named the last victim after its reads had ended. In
revision C a new tile takes the lowest free entry, which is that same
entry, so the quad written on the edge on which the next early eviction
started matched it and stalled one cycle behind the new victim's reads.
Each such stall added one quad to the slice's input queue for good. Once
a slice had no credit, one port was left with a single head, took the
allocator's priority grant in every cycle, and ran ahead of the others, so
that early eviction then removed tiles which the slower ports still had
quads for::

    slice 3: early evictions at cycles 1443, 1475, 1507, 1539
             write stalls     at cycles 1444, 1476, 1508, 1540
             input queue      2 -> 3 -> 4 -> 5 -> 6
    window:  3678 write beats in 3678 cycles, 1165 bursts

The match is now ignored on the edge on which an early eviction starts.
The bench then found that after a reset or a flush the first early
eviction came with 24 tiles resident instead of 22, because the free
entries were then the oldest in the write order and the eviction waited
for a resident oldest tile. Such free entries are now moved to the recent
end one per cycle while no quad leaves the decide stage. Both checks stay
in the bench.

Run B3: the base allocator's lock
=================================

The investigation of run B2 ran a resident version of the workload (16
tile groups in turn, so no evictions) on revision B's allocation with the
urgent pins low, which is revision A's, and added one quad at group 40 that
repeats the pixel key of the quad before it on the next port. Before that
quad the block took 4.0 quads per cycle. After it, ports 0, 1 and 3 ran at
0.77 and port 2 at 1.00 for about 2,000 cycles, and the window gave 3.586.
The one-head port takes the priority grant in every cycle while the other
slices' round-robin pointers collide. Revision C, with the same extra quad
in the uniform workload, fell to 2.42. This is a weakness of the base
allocator, not fixed, and listed in signoff/pending. A rule that stops a
port with one head from passing over a backlogged round-robin choice would
cost about four flops, and needs the alias, class and bound tests again.
