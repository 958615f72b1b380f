Allocator and ordering runs A1 to A3
====================================

The ingress was simulated alone in Verilator, with a C++ driver that was not
kept in the tree: every port presents a quad in every cycle, each slice
returns a credit two cycles after each quad, and the rate counts quads
transferred at the ports over 20,000 cycles after 4,000 of warm-up, seeds 1
to 3. The driver also read the allocator's request and accept vectors in
every cycle and computed the size of a maximum matching of the request
matrix. Three traffic patterns were run.

- Uniform: each quad for a slice drawn at random, three open tiles per slice
  with random tile[19:2], each position of a tile taken twice in random
  order on whichever port draws it, then a new tile.
- Resident: four different slices per cycle, each port on five random tiles
  of its own in every slice, random positions.
- Resident with same-key pairs: as above, and 0.4% of quads repeat the key
  that another port transferred at the previous edge.

The RTL of the previous commit, with its 8-bit folded tile and the wait for
a queue's newest slot, ran the three patterns at 2.96 to 2.97, 3.46 to 3.62
and 3.46 to 3.54 quads per cycle (seeds 1 and 2). With the whole key and the wait for the
matching slot (the allocator unchanged), 3.29 to 3.31, 4.000 and 3.58 to
3.60. The allocator variants on that ordering logic gave the following
figures.

===== ============================== ============ ============ ============
Run   Allocator                      Uniform      Same-key     Resident
===== ============================== ============ ============ ============
A1    one-iteration round robin      3.28 to 3.31 3.56 to 3.60 4.000
A2    three grant classes, K = 2     3.55 to 3.57 3.78 to 3.80 4.000
A3    maximum matching every cycle   3.86 to 3.89 4.000        4.000
===== ============================== ============ ============ ============

In A1 and A2 about 13 of the 16 requests were present in each cycle, and a
maximum matching of the request matrix had 3.98 to 3.99 edges on uniform
traffic. A1 lost about 0.7 slots per cycle to grants from two slices that
met at one port, A2 about 0.43. A3 is a bound and not a design: its
combinational search over 24 permutations is not a one-iteration
allocator.

Other variants were rejected on the same runs: grants by the number of
requests of each port (2.83 to 2.88 on uniform traffic, since the busiest
ports then stall at their ready rule and their other queues run dry), a
pointer that stays on the port it served (3.19 to 3.31), a rotating fixed
schedule (3.15 to 3.18), a class for ports that other heads wait on (3.53
to 3.55, no gain), a hold of 3 cycles (3.57 to 3.58, but the wait bound of
the interface specification then becomes 36 cycles) and a pointer that
moves past any accepted grant (3.53 to 3.56, with waits of up to 27 cycles
and no bound). On the RTL of commit 6f68e41, a pointer that stays in place
unless its choice is taken gave 3.49 to 3.50, and one that moves onto the
choice only in a cycle in which some grant of its slice is accepted 3.51 to
3.53, against 3.54 to 3.56 for the rule kept. Shallower queues (ready at 10 or 6 entries instead of 14)
lowered the uniform rate to 3.51 and 3.39.

With waits for other ports' same-key quads taken out (which breaks the
ordering rule, so only as a measure), the grant classes reached about 3.70
on uniform traffic (seed 1): the
16% of uniform quads that wait for an older quad on another port cost
about 0.15 quads per cycle.

Run A4: the Pointer Rule of the Reference
=========================================

The grant pointer of the allocator above moved onto the round-robin choice
in every cycle in which the choice did not accept, which the requirements
do not allow: a pointer may advance only on an accepted grant, and the
reference moves it one past the granted input only if that grant is
accepted ("Research on Scheduling Algorithms Based on Priority Input
Queuing", section 2). Run A4 measured variants on the sign-off bench's
uniform traffic (test=workload, seeds 0 to 3) in revision C, whose early
eviction leaves the allocator as the limit, and on the allocator phase of
the ordering runs (three ports spread over four slices). The figures are
listed in the following table.

========================================================= ============ =======
Variant                                                   Uniform (C)  Spread
========================================================= ============ =======
first choice at the pointer, pointer past any accept      3.48 to 3.49 2.333
the same, hold of 3 cycles                                3.50 to 3.52 2.333
plain round robin, no classes                             3.26 to 3.29 2.333
first choice the choice, pointer past any accept          3.62 to 3.67 2.333
the same, with ports passed by the pointer owed a grant   3.53 to 3.57 2.333
first choice the choice, pointer moved by the choice only 3.56 to 3.60 2.333
========================================================= ============ =======

With the first choice at the pointer, a pointer that no longer moves onto
the choice points at a port that does not request in most cycles, so few
slices have a first choice and grants meet at ports. Taking the
round-robin choice as the first choice restores the classes. A review of
that variant with the pointer moved one past any accepted port found a
port that is never accepted (request word 0x0223 held from reset: slice 1
loses its choice, port 0, to slice 0, grants port 1 in the free class, and
its pointer jumps past port 0 every other cycle, so the hold never
starts). Owing a grant to the ports that the pointer passes still let a
head wait 33 cycles in a model check from reset. The design moves the
pointer only when the choice accepts, so that it passes no requesting
port, and the hold bounds the wait as before. The design runs revision
A's uniform traffic at 3.20 to 3.23, where new tiles wait behind demand
eviction, and resident traffic at 4.000 in every revision.

On the spread phase each variant settles into a cycle of 7 transfers in 3
cycles. For example, slices 0 and 1 both choose port 2, port 0 is then
granted by slice 3 alone, and port 1 gets no grant, although a matching of
3 exists. The old pointer rule reached 3.000 there.
