.. ===========================================================================
.. design_review.rst : review findings and the tests that cover them
.. ===========================================================================

=================================
Terebellum-FBWC Design Review
=================================

1. Review of the Plan
=====================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. The findings below were fixed in the plan. Each is
covered by the test or run in its last column.

==== ========================================= ======== ========================================== ==========================================
ID   Failing case                              Severity Fix                                        Covered by
==== ========================================= ======== ========================================== ==========================================
R1   A quad accepted into an input skid while  high     No skid. Ready is high only while every    bench run test=ordering (full buffer, then
     its buffer is full escapes the arrival             slice queue of the port has room for the   a same-key quad on another port); Murphi
     compare and is overtaken by a younger              quad in the input stage and one more.      model fbwc_messages
     same-pixel quad on another port.
R2   Same-cycle ties broken by stamp form a    high     Within one edge the lower port is older,   bench run test=ordering (same-edge
     cycle over three ports in 8-bit serial             which is a strict order (see C2 below).    signature matches, spread stamps);
     arithmetic, and the heads deadlock.                                                           Murphi model fbwc_messages
R3   Quads presented in stamp order are        high     The interface rule: a quad is presented    interface specification 2.4; bench sender
     accepted out of stamp order when one               only after every stamp-older quad with     model; bench run test=ordering
     port's ready is low.                               the same pixel key has been transferred.
R4   A toggle handshake replays or invents a   high     Every handshake flop is reset by both      bench run test=resets (each reset alone
     ring transfer when only one side is                resets, each synchronized into its own     in each cycle of a ring transfer)
     reset.                                             clock; a frame in flight is dropped.
R5   A registered ready accepts a transfer in  medium   Ready falls on a clock edge before the     bench run test=resets (no handshake while
     the cycle in which reset arrives.                  logic behind it enters reset (see C3).     the logic behind it is in reset)
R6   Eight credits do not cover the credit     medium   12-entry slice FIFO and 12 credits.        bench run test=resident (4.0 quads per
     loop with a register stage each way.                                                          cycle); bench FIFO overflow assertion
R7   quad_ready cannot fall in the cycle in    medium   Ready falls two edges after flush_req is   bench run test=flush (flush_req at every
     which flush_req rises.                             first sampled; quads accepted until then   offset from a transfer)
                                                        belong to the flush.
R8   The all-entries arrival compare does not  high     Four fixed 16-entry queues per port, 48    first synthesis and placement of
     fit the ingress.                                   compares per append.                       fbwc_ingress (runs/)
R9   The top cannot reach the ingress grid     high     Partition supply pins on the partition's   top sign-off run V7: grid and routing
     through the ingress's M6 routing.                  top layer, joined from the layer above.    pass and the top routes clean (run R5),
                                                                                                   but ir fails, 5.65% on VDD and 6.38% on
                                                                                                   VSS against 2%: the joins are sound,
                                                                                                   their number and the grid above them
                                                                                                   are not enough. With straps over each
                                                                                                   partition placed from its pin centres
                                                                                                   and M8, M9 at 6.4 um (run I2), run V12
                                                                                                   passes grid, routing and ir (1.06% on
                                                                                                   VDD, 1.11% on VSS)
R10  Partition areas contradict the flop       medium   Areas from the flop inventory; macro hold  first synthesis and placement of every
     counts, and macro hold needs thousands             met by early macro clocks.                 level (runs/); clock trees C1 and K1 and
     of buffers.                                                                                   routed runs E4 and E5: the macros arrive
                                                                                                   18.4 and 12.2 ps after the flops (skew
                                                                                                   101.4 and 73.5 ps), with 4,459 and 6,504
                                                                                                   hold buffers from the tree stage; the top
                                                                                                   (runs K9, G5) 5,967 and 1,163 hold buffers
                                                                                                   with 122.6 ps of skew, and still -46.9 ps
                                                                                                   of hold at FF in run V7 (not met as
                                                                                                   planned). Ingress run E7: macros 19.2 ps
                                                                                                   after the flops (skew 111.3 ps), 7,081
                                                                                                   and 923 hold buffers; top runs K12, G7:
                                                                                                   8,125 and 1,295 hold buffers, skew
                                                                                                   116.0 ps at SS after routing (run E8),
                                                                                                   hold -22.3 ps at FF in run V12. Slice
                                                                                                   with its planned tree (run C4, tree
                                                                                                   stage): macros 60.6 ps ahead at SS and
                                                                                                   31.0 at FF, 804 hold buffers. Slice run
                                                                                                   E13 (sign-off V26, passed): macros 46.0
                                                                                                   ps ahead at SS and 33.6 at FF, 36 hold
                                                                                                   buffers. Ingress run E14 (sign-off V25):
                                                                                                   macros 67.2 ps ahead at SS and 50.3 at
                                                                                                   FF, 3,037 and 1,036 hold buffers, most on
                                                                                                   the quad inputs. Top: not yet
==== ========================================= ======== ========================================== ==========================================

2. Second Review of the Plan
============================

A second reading of the plan and the requirements found the cases in the
following table. Each held for the plan as written, and each was settled
before the RTL was written. The changes are those reviewed in section 3.

==== ========================================= ======== ========================================== ==========================================
ID   Failing case                              Severity Fix                                        Covered by
==== ========================================= ======== ========================================== ==========================================
S1   The 9-bit append sequence number wraps    high     No sequence numbers. A wait bit names the  bench run test=wrap (an old quad waits
     while an old quad waits behind a stalled           slot of the other queue's newest entry     while over 300 younger quads pass, then a
     slice, so a younger same-key quad on               and clears when that slot is popped (C1).  same-key quad arrives on another port)
     another port no longer waits for it.
S2   Ready gated by the asynchronously         medium   Reset assertion is synchronized; ready     bench runs test=resets and
     asserted reset falls in mid-cycle toward           falls on a clock edge before the logic     test=resets_ring (ready falls on an edge;
     a running neighbour.                               behind it is reset (C3).                   no handshake during reset)
S3   A core reset in mid-burst leaves the      medium   core_rst_n is also the subordinate's       bench run test=resets (core reset in
     subordinate waiting for the old beats,             ARESETn; both sides drop the burst and no  mid-burst, subordinate reset with the
     and a late response is counted for a new           response survives a reset (C4).            block)
     burst.
S4   After one domain's reset the ring node    medium   The registers are core_clk flops that      bench run test=resets (register contents
     and the core disagree on FB_BASE.                  only the core reset clears; the ring node  after each reset alone)
                                                        reaches them through the handshake (C5).
S5   A registered valid/ready eviction bus     medium   Credits on the eviction buses and one      bench runs test=workload (3.765 quads per
     carries half a beat per cycle, below the           shared 8-entry W FIFO; the next slice's    cycle) and test=axi
     0.875 beats per cycle that 3.5 quads per           credits follow the previous tile's
     cycle need.                                        without a gap (C6).
==== ========================================= ======== ========================================== ==========================================

3. Review of the Changes to the Plan
====================================

The plan was changed before its RTL was written: slot-based wait tracking
(C1), order within one edge by port number (C2), synchronized reset
assertion (C3), a shared AXI reset (C4), configuration registers in the core
domain (C5), credits on the eviction buses (C6), flush pins at the ingress
(C7), the ring frame format (C8) and 23 scan chains (C9). A reviewer who had
no part in the changes received only the requirements and the changes, and
worked concrete cases through them. The faults found are listed in the
following table.

==== ========================================= ======== ========================================== ==========================================
ID   Failing case                              Severity Fix                                        Covered by
==== ========================================= ======== ========================================== ==========================================
F1   Ready rule "room for the quad in the      high     Ready needs three free entries in every    bench run test=ordering (full buffer);
     input stage and one more" is one entry             slice queue of the port, counting the      ingress assertion that no quad stays in
     short: a third quad arrives to a full              input stage and assuming no pop.           an input stage for two edges
     queue and is held, and a younger
     same-key quad on another port overtakes.
F2   axi_awvalid and axi_wvalid stay high for  medium   Both valids are gated by the reset pin;    bench run test=resets (AXI valids low
     4 to 6 edges after the AXI subordinate             the ready timing in the interface          while core_rst_n is low)
     enters reset; the stated edge counts are           specification is restated from the
     too short.                                         final reset depth.
F3   With awready low and wready high, W       medium   An AW queue entry is reserved when a       bench run test=axi (awready held low,
     beats keep flowing and the first beat of           tile's first credit is issued.             wready high)
     a tile finds the AW queue full.
F4   A flush requested right after the last    medium   flush_done stays high until the ingress    bench run test=flush (back-to-back flush
     one completes sees the stale complete              has seen the top's complete signal fall.   requests)
     signal, and flush_done rises with quads
     still in the input stages.
F5   Reset flops on a scan chain would clear   low      None: every reset in the block is          scan shift simulation (not yet run)
     their partition during shift through               synchronous, so shifting through a reset
     asynchronous clears.                               flop clears nothing.
==== ========================================= ======== ========================================== ==========================================

No fault was found in C1 (a saved slot cannot be reused while a quad waits on
it), C5 (each reset alone in each phase of the handshake), C6 apart from F3
(credit loop of 6 cycles under 8 FIFO entries; tiles never interleave), C8
and C9.

4. Review of the Allocator Change
=================================

The allocator gained a high request class for ports with a single eligible
head (plan section 3.2), because the resident workload with one false
signature match settled at 3.2 quads per cycle (bench run test=resident
with alias=1). A reviewer who had no part in the change received only the
requirements and the change, and ran closed-loop cases of four port queues
and the allocator in Icarus. The faults found are listed in the following
table, with the figures of the reviewer's cases before and after the fix.

==== ========================================= ======== ========================================== ==========================================
ID   Failing case                              Severity Fix                                        Covered by
==== ========================================= ======== ========================================== ==========================================
A1   Port 0 streams to slice 0 and port 2 to   high     A class grant that passes over the         closed-loop case: maximum wait 3 cycles
     slice 1, both high class. Port 1 spreads           round-robin choice leaves the pointer in   (was 9,999); bench assertion of the
     over slices 0 to 2 and is never granted            place. After 2 cycles with the choice      32-cycle bound (see text)
     slice 0 or 1 (9,999 of 10,000 cycles).             untaken the slice grants only the choice.
A2   A starved port fills its input and idles  medium   As A1.                                     closed-loop case: 3.796 quads per cycle
     a third slice: 3.06 quads per cycle                                                           (plain round robin 3.797)
     where plain round robin gives 3.80.
A3   The flag ignores credits, so a port with  medium   None in the flag. The bound of A1 holds    closed-loop case: maximum wait 3 cycles
     two ready heads, one slice without                 whenever the slice has credit.             (was 1,999)
     credit, is low class and waits 1,980
     cycles.
A4   Waits on random traffic rise from 6 to    low      As A1.                                     closed-loop sweeps: maximum wait 14
     11 cycles to 46 to 110.                                                                       (uniform) and 11 (skewed)
A5   The class cites a section of the          low      The plan follows the idea of the           plan section 3.2
     reference that describes fixed priority            two-level priority and cites no section
     classes of cells, not a class taken from           for it.
     the queue state.
==== ========================================= ======== ========================================== ==========================================

The reviewer found no ordering fault, since the allocator pops only eligible
heads in queue order, and no case in which the registered flag differs from
the head readiness. With the fix, the bench's resident run with alias=1
measures 4.000 quads per cycle on seeds 1 to 3 and the uniform workload
3.779. A fallback after a single untaken cycle (K = 1) gave 3.2 to 3.95 on
the same three seeds, so K = 2 was kept. The 32-cycle bound is argued in the
plan and checked in simulation only.

5. Review of the Late Changes
=============================

The urgent grant (revision B) and early eviction (revision C) change the
allocator and the slice's eviction after RTL freeze. A reviewer who had no
part in either change received only the requirements and the interface
specification's text of the change (sections 2.5, 3 and 3.1), worked the
cases by hand, and ran two small models of its own: an exhaustive search of
one slice's allocation under the rules of 2.5, in which the other slices
grant freely so that waits can only be overstated, and a model of one
slice's evictions. The search found the worst urgent wait at 22 cycles with
the urgent flags held, against the 25 that 2.5 states, and the worst wait of
revision A at 31 cycles against its 32. The flag timing, the pointer and
hold rules with urgent grants, and the ordering through the eligibility rule
were found sound. The faults found in revision B are listed in the
following table.

==== ========================================= ======== ========================================== ==========================================
ID   Failing case                              Severity Fix                                        Covered by
==== ========================================= ======== ========================================== ==========================================
L1   Urgent flags that change every cycle      medium   None in revision B. 2.5 states the bound   interface 2.5; bench run test=urgent
     leave no bound. Port 0 is urgent in odd            only while the flags do not change, and    (allocator rules checked every cycle)
     cycles only and has heads at slices 0, 1           now says that flags changing every cycle
     and 3; its accept pointer never reaches            have no bound. A sticky urgent choice
     slice 0 while urgent port 3 takes slice            (one flop per slice, 16-cycle bound in
     0 in the even cycles.                              the reviewer's search) is left for a
                                                        later revision.
L2   An urgent head waits for an older normal  medium   None in revision B. 2.5 now says that a    interface 2.5
     head with the same pixel key, which a              head waiting on another port is outside
     slice that another urgent port streams             the urgent bound and is served as its
     to never grants: the urgent port's                 older quad is.
     ready stays low.
L3   One urgent port with heads at all four    medium   None in revision B. Section 3 states the   interface 3; bench runs test=resident and
     slices takes every grant: the block                throughput targets with every urgent flag  test=workload hold the urgent pins low
     falls to about 1 quad per cycle.                   at 0, since urgent ports are served first
                                                        by definition.
L4   The reset value of the hold count and     low      The core reset clears both (2.5).          bench run test=resets
     of the hold is not given.
==== ========================================= ======== ========================================== ==========================================

The faults found in revision C are listed in the following table. The
first three were found against the text that described the first design
of the change, and the last two by the bench and an investigation of its
throughput loss.

==== ========================================= ======== ========================================== ==========================================
ID   Failing case                              Severity Fix                                        Covered by
==== ========================================= ======== ========================================== ==========================================
L5   An early evicted entry is taken by a new  high     A quad that installs into an entry whose   bench runs test=axi (every burst checked
     tile before the eviction buffer has read           column pair is still to be read waits, as  against the reference model), test=flush
     it, so the burst carries the new bytes.            after a demand eviction (3.1).
L6   A quad between the decide stage and its   high     The write order and the hit are decided    bench runs test=ordering, test=workload
     macro write goes to an entry that an               in the decide stage, and the early         (every uniform tile leaves in one burst)
     early eviction has freed.                          eviction waits while that stage holds a
                                                        hit or miss on the victim (3.1).
L7   After a reset, 22 tiles and no more       medium   Free entries older than every tile are     bench runs test=axi (first eviction of a
     traffic: the oldest entry is free, so no           moved to the recent end in idle cycles,    fill at 22 resident tiles); the check
     early eviction starts and the slice                so the eviction starts at two free         failed on the first design
     never reports idle.                                entries from the first fill.
L8   A 24-tile working set, resident in        medium   None: it follows from keeping two entries  interface 3 and 3.1; bench runs
     revision B, is written back repeatedly             free. 3.1 states that at most 21 tiles     test=resident and test=wrap on 21 tiles
     in revision C.                                     stay resident without bursts.              per slice
L9   Uniform throughput fell to 2.23 quads per high     A match on the last victim, kept after     bench run test=workload: 4.000 quads per
     cycle: after each early eviction the               its reads, is ignored on the edge on       cycle, 864 bursts for 864 tiles (B
     next write stalled on a stale match,               which an early eviction starts.            3.7786)
     the slice's queue filled, the allocator
     locked and 75 of 160 tiles per slice
     were evicted twice.
==== ========================================= ======== ========================================== ==========================================

The investigation of L9 also found a weakness of the base allocator, present
in revision A: one legal same-key wait in an otherwise resident workload can
leave one port with a single head, which then takes the priority grant in
every cycle while the other slices' pointers collide, so that the block runs
at about 3.3 to 3.6 quads per cycle until that port's traffic ends. It is
not fixed; it is listed in signoff/pending with the figures of the case.

Revision C's RTL was later restructured for its patch of the routed slice,
with no change of function (runs/revisions.rst, run X5). Entries fill in
index order until the first drop or early eviction after a reset, so the
oldest entry is then the lowest free one, and a second flag
(free_unordered) keeps the recency choice of the install entry until that
event. The victim takes the oldest entry only while the decide stage holds
a quad or an early eviction is pending, and the fresh flags and prior_entry
read the entry changed on the edge. With both new flags at 0 the slice is
then revision B's logic. The bench passed 16 of 16 runs with run B1's
figures.

The restructured RTL was reviewed against the requirements with a paired
bench that drives it and the first design with the same stimulus and
compares every port in every cycle, the final memory image and the quad
order (648 random runs, 192 with resets in traffic, 576 aimed at early
eviction and three directed cases). The two designs matched at the ports
in every run, and each race of an early eviction with a hit, an install
or a flush was reached at least 1,555 times. The review found one fault,
which both designs share. It is listed in the following table.

==== ========================================= ======== ========================================== ==========================================
ID   Failing case                              Severity Fix                                        Covered by
==== ========================================= ======== ========================================== ==========================================
L10  With 22 tiles resident and a quad leaving medium   None in revision C. An early eviction      not covered: needs a probe run that
     the decide stage every cycle, a free               needs a resident oldest entry, and the     streams one quad a cycle over 22 tiles
     entry that has become the oldest is never          skip needs a cycle without an advance.     after a fill and checks that an early
     skipped, so no early eviction starts: the          A new tile takes the lowest free entry,    eviction starts whenever the buffer is
     slice keeps 22 tiles, and new tiles wait           so a high-numbered free entry ages into    idle and two entries are free
     behind demand evictions (1,979 cycles              the oldest place. Skipping on cycles
     due in one run, 42 waiting cycles).                without an install cut the longest wait
                                                        from 2,344 to 3 cycles in a random run,
                                                        but leaves a stream that hits the tiles
                                                        in recency order.
==== ========================================= ======== ========================================== ==========================================

The early start was later decided one cycle ahead into a new flop
(u_tags.early_go), the skip of a free oldest entry was allowed in any
cycle, and the changed-entry select lost its install term, so that the
decide stage's hit and the advance no longer reach the recency and
eviction enables on the routed slice (runs/revisions.rst, runs X40 to
X48). This change was reviewed against the requirements and the late
changes' rules with a slice-level bench that checks every burst against an
in-order reference model after a final flush, writes into freed entries,
reads and writes of one word on one edge, and unknown control outputs
after reset. The bench was first seen to fail on two broken copies of the
RTL (a match clear forced high, and the early start taken out of the
install term). Directed sweeps of 0 to 16 cycles around the decision and
the start (102 runs: a quad of the least recently written tile, two quads
of a new tile, a flush or a core reset in the decision cycle, two free
entries reached as an eviction ends) and 72 random runs of 6,000 quads
gave no error, and the memory matched revision B's in each. The cases in
the following table failed.

==== ========================================= ======== ========================================== ==========================================
ID   Failing case                              Severity Fix                                        Covered by
==== ========================================= ======== ========================================== ==========================================
L11  The least recently written tile in the    medium   A cycle in which an early start is due but bench run test=axi of revision C (start 3
     decide or the match stage in every cycle:          blocked sets early_hold, and in the next   cycles after it is due); the second
     no early eviction starts while two                 cycle the match stage takes no quad, so    review's slice bench (section 7)
     entries are free and the buffer is idle,           the stages drain and the start is decided
     and 22 tiles stay resident. With that              within three cycles (commit c0f02c1,
     tile in every other cycle the earlier              interface 3.1).
     design started, this one does not.
L12  The free-entry count is registered, so    low      The interface text is to say that the      review's directed runs (the install
     the decision comes one cycle after two             count is taken from the cycle before.      ending at cycle 119 gives the start at
     entries become free, and the start one                                                        121)
     cycle after that.
L13  A new tile installs into the entry that   low      None. It follows from the lowest-free      review's directed run of two quads of a
     an early eviction has just freed, while            choice of revision B. The quad waits       new tile after an early start (two
     other entries are free, and its write              behind the entry's reads, as after a       stall cycles)
     waits behind that entry's reads.                   demand eviction.
L14  Three new flops (early_armed,             low      None. With early_armed and free_unordered  review's reading of the patch
     free_unordered, early_go) against the              at 0 the logic is revision B's whatever
     plan's estimate of about two.                      early_go holds.
==== ========================================= ======== ========================================== ==========================================

6. Review of the Design Repairs
===============================

The ingress's arrival compare matched a 12-bit signature with a folded
tile, so resident tiles of one slice could match falsely, and a quad that
waited for another port waited for that port's newest slot. Both held the
block below its throughput figures on legal traffic, and the allocator's
single-head class locked after one legal wait. The repair compares the
whole pixel key, waits for the matching slot and grants in three classes
(plan 3.2 and 4, runs A1 to A3). A reviewer who had no part in it received
the requirements and the change (commits 11954b5 and 9d0d127), worked the
cases, and ran an ingress driver with an ordering scoreboard: 864 runs of
revision A and 648 of revision B, 200,000 cycles each, with key pools of 0
to 64 keys, same-edge same-key transfers, credit stalls, resets, flushes
and urgent flags held, changing slowly or every cycle. No quad overtook an
older quad with its key, no queue stalled, and the longest wait of an
eligible head was 15 cycles in revision A and 10 for an urgent head in
revision B. The scoreboard was seen to fail on three broken copies (no
wait, no multiple-match case, no same-edge case). The findings are listed
in the following table.

==== ========================================= ======== ========================================== ==========================================
ID   Failing case                              Severity Fix                                        Covered by
==== ========================================= ======== ========================================== ==========================================
D1   The compare result feeds the wait slots   high     The compare result is registered and the   runs IP2 to IP4 (placement +0.6 ps at SS)
     of 64 entries in the compare cycle:                entry takes its wait bits one edge after
     setup -192.8 ps at SS after placement.             its key (commits c9f433a, 6f68e41).
D2   Ingress utilization 60% placed against    high     None. Any key narrower than tile[19:2]     run IP4 (57.03%); signoff/pending
     46%, cells up by 36%. A 16-bit key (a              with the position lets some pair of        (utilization)
     12-bit fold) gave the same rates.                  resident tiles of one slice match, and
                                                        that tile set then misses 4.0 per cycle.
D3   The grant pointer moves onto the choice   medium   None. The pointer passes a port only when  plan 3.2; runs/allocator.rst (3.49 to
     without an accepted grant, where the               that port's grant is accepted. Keeping it  3.50 with the pointer kept in place)
     requirements say that pointers advance             in place lowers uniform traffic to 3.49
     only on accepted grants.                           to 3.50.
D4   Uniform traffic at the block is 3.22      medium   None in revisions A and B: a new tile      bench run test=workload; signoff/pending
     against 3.5.                                       waits behind demand eviction reads, which  (the uniform goal of revisions A and B)
                                                        revision C's early eviction removes.
D5   The plan's wait bound summed to 4K + 25,  low      Recounted as 4(K + 4) = 24 cycles, since   plan 3.2; bench runs test=ordering (the
     not 4K + 24.                                       the pointer stands on the choice.          32-cycle patterns)
D6   The plan did not say that a lower port's  low      Stated in plan 4; sizes updated in plan 8  the reviewer's mutant of that case (1,736
     same-edge match takes precedence over a            and 9.1.                                   to 16,136 misorders caught)
     queued match; old sizes in plan 8 and 9.1.
==== ========================================= ======== ========================================== ==========================================

7. Review of the Intake Hold and the Registered Compare
=======================================================

Two later changes were reviewed together: the ingress's registered compare
with the pointed-port form of the free class and the delayed pop (commits
c9f433a and 6f68e41), and revision C's intake hold (commit c0f02c1). A
reviewer who had no part in them received the requirements and the two
changes. An ingress driver with an ordering check per pixel key (key pools
of 1, 4 and 16 keys, random credit return, full queues, about 30 flushes
and 5 to 9 core resets a run) ran four runs of 200,000 to 300,000 cycles
on revision A and four on revision B with urgent pins held at random, with
no error. Model checking of the allocator (SymbiYosys, abc pdr) proved
that an eligible head at a slice with a credit in every cycle is accepted
within 32 cycles in revision A, an urgent head within 25 cycles in
revision B, and a normal head at a slice that no urgent port requests
within 32 cycles. A slice driver that compares the memory image byte by
byte after every flush streamed the least recently written tile every
cycle, every other and every third cycle over 22 and 23 tiles, with a
slow eviction bus and full input FIFOs: no quad was lost, repeated or
reordered, nothing hung, and an early eviction that was due started
within 4 cycles. Reset in the middle of a slice stream was traced by
hand only, and the netlist side (the ECO patch and its cell count) was
not part of the review. The findings are listed in the following table.

==== ========================================= ======== ========================================== ==========================================
ID   Failing case                              Severity Fix                                        Covered by
==== ========================================= ======== ========================================== ==========================================
D7   Uniform traffic at the block is 3.2536 in medium   None in revisions A and B (D4): 4,006      bench run test=workload; signoff/pending
     revisions A and B against 3.5; revision            cycles of new tiles waiting behind demand  (the uniform goal of revisions A and B)
     C gives 3.5698.                                    eviction reads over the window, which
                                                        revision C's early eviction removes.
D8   Plan section 3 gave the latency as 11     low      Corrected to 10 cycles, 2 inside the       probe run test=latency (10 cycles, mean
     cycles, 1 inside the limit of 12.                  limit.                                     and longest)
==== ========================================= ======== ========================================== ==========================================

8. Review of the Pointer Rule
=============================

The allocator's grant pointer moved onto its round-robin choice when the
choice did not accept (D3), where the requirements let pointers advance
only on accepted grants. The first change took the reference's rule (the
pointer one past any accepted grant) with the round-robin choice as the
first choice. A reviewer who had no part in it received the requirements
and the change, compared a C model of the allocator with the RTL over 2
million random cycles of each revision without a mismatch, searched every
constant request matrix from every legal state, and ran bounded model
checks of changing requests on the RTL. A later form that owed a grant to
every port that the pointer passed was checked the same way. Every fault
was replayed from reset in Icarus. The findings are listed in the
following table.

==== ========================================= ======== ========================================== ==========================================
ID   Failing case                              Severity Fix                                        Covered by
==== ========================================= ======== ========================================== ==========================================
D9   Request word 0x0223 held from reset: port high     The pointer moves only when the round-     run A4 (uniform 3.56 to 3.60 in revision
     0 is never accepted by slice 1 (0 of 1,000         robin choice accepts, so it passes no      C); the proof of the wait bounds below
     cycles). Slice 1 loses its choice to slice         requesting port, and the hold bounds the
     0, its free grant to port 1 is accepted,           wait.
     and the pointer jumps past port 0 while
     the untaken count restarts. 26,309 of the
     65,535 constant matrices starve a port.
D10  With a grant owed to passed ports, a head high     As D9.                                     run A4
     at slice 3 waited 33 cycles from reset
     (one request word a cycle, 34 words).
==== ========================================= ======== ========================================== ==========================================

The reviewer found the urgent bound of revision B held in every case (22
cycles at most, against 25), and every pointer move one past an accepted
grant, as the requirements and the reference state. Traffic around the
allocator (queues, credits, slice stalls) was not modelled, and urgent
flags that change during a wait are outside the stated bound.

The design then moves the pointer only when the round-robin choice (or
revision B's urgent grant) accepts. A second reviewer who had no part in
it received the requirements and that change and checked the allocator
with SymbiYosys. The pointer rule was proved (abc pdr) in both revisions:
a grant pointer changes only at an edge at which the choice or the urgent
grant accepts, and then to one past it. The checker failed on the earlier
allocator (step 2) and on a revision B copy whose urgent grant leaves the
pointer. The wait bounds were not decided: abc pdr ran 1 hour 38 minutes
on revision A at 32 cycles and 1 hour 3 minutes on revision B's urgent
head at 25 without an answer, and second runs of about 2 hours each
(revision A at 32, revision B's urgent head at 25 and its normal head at
32) were stopped undecided too. Bounded model checks found waits of 31
cycles for a normal head (a head at slice 3 behind three ports ahead of it
in round-robin order, about 10 cycles each) and 22 for an urgent head,
and each harness gave a counterexample on a copy without the hold or with
its limit set below those waits (30 and 21). The harness of revision B's
normal head leaves the urgent pins free and only keeps urgent ports off
the watched slice. The findings are listed in the following table.

==== ========================================= ======== ========================================== ==========================================
ID   Failing case                              Severity Fix                                        Covered by
==== ========================================= ======== ========================================== ==========================================
D11  Reset, then port 0 requests slices 0 and  low      None. The grant classes depart from the    plan 3.2
     1 and port 1 slice 1: slice 1 gives way            reference's grant step, in which every
     on port 0 and grants port 1, which the             slice grants its round-robin choice; the
     reference's grant step would not.                  plan states it.
D12  The 32-cycle bound of a normal head has   medium   None. The proofs did not finish, so the    bounded model checks (31 and 22 cycles);
     a margin of at most one cycle (waits of            bounds stand unproved; the bench checks    the bench's wait checks; signoff/pending
     31 cycles found), and neither bound is             the waits of its traffic.                  (allocator_bounds)
     proved.
==== ========================================= ======== ========================================== ==========================================
