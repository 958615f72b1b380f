.. ===========================================================================
.. reset_faults.rst : bench run B4, core resets that reach held state
.. ===========================================================================

====================================
Run B4: Core Resets at Held State
====================================

Two one-line reset faults of the RTL passed every run of `make test` at
commit 6410836. Each leaves one register out of the core reset, and both
are seen at the ports of fbwc_top. They are kept as patches in tb/faults
and `make bench_faults` runs the bench on each.

======================= ==================================================
Patch                   Fault
======================= ==================================================
grant_pointer_bit3      bit 3 of each slice's grant pointer is not reset
                        (fbwc_allocator, `grant_pointer[4*s +: 3]` in the
                        reset arm)
merge_request_reset     the eviction bus request register of fbwc_evict_merge
                        is not reset
======================= ==================================================

Both registers reset to 0, the value that every bench run starts from, so
a fault shows only when a core reset lands while the register holds a 1.
A grant pointer holds bit 3 when the last choice accepted at its slice came
from port 2. It is then two-hot after the reset, the slice grants ports 0
and 3 together, both accept, and the crossbar merges their quads into one.
The request register holds a 1 only in the cycle after a slice's one-cycle
eviction request, so a reset in that cycle leaves a tile pending after the
release. The merge then gives credits to a slice that has nothing to send,
its W reservations never return, STATUS.IDLE stays 0 and every later burst
waits. The run test=resets reset the core at random points in traffic, so
it reached these states at some seeds and not at others. CI runs seed 1,
which reached neither.

Bench phases added
==================

Run test=resets now ends with two phases, both at the minimum core reset
length of 40 ns.

- Allocator pointers. For each position k from 0 to 3, lone quads leave
  every grant pointer at port k and every accept pointer at slice k, and
  the core is reset. Four quads for one slice then wait at the four ports
  while CTRL.ENABLE is 0 and request together on the edge at which ready
  rises, and the other slices take the same four-port contention in turn.
  After a second reset at the same position, ports 0 to 2 go first at
  three, two and one slices, so that port 3 is granted by all four slices
  at once. Each round ends with a flush, the scoreboard, the counters and
  STATUS.
- Eviction. With one tile resident in each slice, flush_req rises and the
  core reset is asserted a quarter cycle after edge n, for n from 0 to 39,
  edge 0 being the first to sample flush_req. After each reset the bench
  checks the reset values and STATUS.IDLE, that no AW or W transfer comes
  before a quad, and then quads, a pin flush and the counters. The sweep
  checks its own window: no W beat before the reset at edge 0, and at least
  two before the one at edge 39 (the first came at edge 36).

Results
=======

The bench was built by `make bench_faults` (Verilator, run test=resets
seed=1) on the RTL with and without each patch. The results are listed in
the following table. The same faults were also run at seeds 1 to 6 on the
bench of commit 6410836, and at seeds 1 to 3 on the new bench, in a
Verilator build with the sign-off command's options.

======================= =================== ===================== ======================
RTL                     Bench at 6410836    Bench at 6410836      New bench,
                        (seed 1)            (seeds 2 to 6)        seeds 1 to 3
======================= =================== ===================== ======================
unpatched               pass                pass at 2 and 3       pass
grant_pointer_bit3      pass (missed)       fail at 2 to 6        fail
merge_request_reset     pass (missed)       fail at 2, 3, 4       fail
======================= =================== ===================== ======================

The first errors at seed 1 of the new bench::

    grant_pointer_bit3:  ERROR 84307.500 ns scoreboard: burst mismatch: tile 0x17a10 qx 3 qy 0:
                         strobe d678 data c362cfb25be21102bf61f1b0403f662c matches no prefix
                         of 2 pending quads
    merge_request_reset: ERROR 116362.000 ns bench: core reset 25 edges into a flush:
                         STATUS reads 00000000
                         ERROR 118725.500 ns bench: flush_done did not rise within 2000 cycles

The first fault is caught in the round with the pointers at port 3, and
only there. The second is caught at the reset 25 edges into the flush, and
at no other offset. At seeds 2 and 3 an earlier phase fails first on the
second fault, and the run then ends at its watchdog. `make bench_faults`
itself was run on the bench of commit 6410836 with the same patches and
failed, as it must::

    FAIL  grant_pointer_bit3 not caught
    FAIL  merge_request_reset not caught

`make test` at commit 6410836 and with the new phases gave the following
figures.

=============================== =============== ===============
Figure                          6410836         New bench
=============================== =============== ===============
Bench items passed              16 of 16        16 of 16
CPU of run test=resets, seed 1  5.2 s           9.6 s
CPU of the 12 runs together     26.7 s          29.9 s
Mutant draw caught              50 of 50        50 of 50
Mutant check time               394 s           528 s
Coverage items passed           4 of 4          4 of 4
=============================== =============== ===============

The machine was more loaded during the second run, so the times are
approximate. The benches of revisions B and C, which make patches from the
new bench, passed their design and bench checks (16 of 16 each).

Not covered
===========

- A fault that leaves a bit of the accept pointer of port 0, 1 or 2 out of
  the reset is not reached. After a reset only port 3 is ever granted by
  two slices before it has accepted once, so the stale bit of another port
  never decides an accept.
- The eviction sweep finds the request cycle only through the pipeline's
  timing. The request is not seen at the pins, so the sweep's window is
  checked through the W beats, which come later.
- When wait_sent times out it holds every quad source and does not release
  them, so a run that fails there waits for its watchdog, and the phases
  after it do not run.
- The new phases have not run at gate level. The sign-off command's gate
  simulation of the top needs the partitions' views, which no build on
  this machine has.
