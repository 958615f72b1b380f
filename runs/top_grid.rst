.. ===========================================================================
.. top_grid.rst : top power grid against static IR drop
.. ===========================================================================

=============================
Runs I1, I2: Top Power Grid
=============================

The sign-off ir check of run V7 read 5.65% on VDD and 6.38% on VSS against
the top's 2.0% share, worst inside u_slice1 at (284.8, 66.7) um. Run I1
repeated the check alone (``signoff run signoff/fbwc_top.toml --only ir``)
on run E6's database and gave the same figures in 532 s::

    fail drop/VDD: 5.6497 % (at most 2), 39.5 mV at u_slice1 (284.808, 66.672)
    fail drop/VSS: 6.3783 % (at most 2), 44.6 mV at u_slice1 (284.616, 66.671)
    note: static, with ideal supplies: VDD over its 15 pin shapes on M9

Cause
=====

The check draws each partition's whole current from the centre of each of
its supply pin shapes: 66.3 mW a slice, entering at 20 points per net on
the row 54.0 um above the slice's origin, and 91.3 mW for the ingress at
the centre column of its M6 pins. The old grid took no account of those
points. On the north slices the nearest VDD strap on M6 lay 0.83 um from a
pin centre along a 0.12 um M5 pin, and the current then ran along one M6
strap, up to 5.4 um to M7, and 11 to 14 um along M7 to M8 at 25 um pitch.

An own PSM run that follows the check (kit resistances, the instance
powers of run V7, sources on the M9 pin shapes) reproduced 5.65% and 6.38%.
With one layer's resistance cut to 1% in turn, the 39.5 mV on VDD split
into about 22 mV along the M5 pins, 12 mV on M7, 8.5 mV on M6 and 4.7 mV on
M8, and under 2 mV in each via layer.

Tries
=====

Each try rebuilt the VDD and VSS grid on a copy of run E6's database and
left the signal wiring as it was, so these databases served the estimate
only. The drops of the own PSM runs are listed in the following table.

===== =============================================================== ====== ======
Try   Grid                                                            VDD %  VSS %
===== =============================================================== ====== ======
base  run E6                                                          5.65   6.38
t1    M8 and M9 at 6.4 um pitch                                       4.19   3.27
t2    t1 and the top's M7 at 5.4 um                                   3.28   2.27
t3    t2 and a denser V5 cut array                                    3.28   2.27
t5    t2 and an M6 pair over each slice's pin centre row              1.91   1.75
t7    t5 and M7, M8 pairs over each slice lined up with its pins      1.06   1.11
t8    t7 with the top's M7 back at 10.8 um                            1.22   1.11
t9    t8 with the slices' M7 at 10.8 um                               1.81   1.91
t10   t8 and M7 pairs over the ingress's pin centre column            1.06   1.11
t11   t10 with M9 at 25 um                                            1.62   1.60
t12   t10 with M8 and M9 at 25 um                                     2.21   1.60
===== =============================================================== ====== ======

The V5 cut array changed nothing, since the via already holds two cuts of
the strap's full width.

Run I2: the chosen grid
=======================

flow/fbwc_top/pdn.tcl now draws try t10. M8 and M9 are 1.6 um wide at 6.4
um pitch. Over each slice, M6 and M8 pairs straddle the pins' centre row
and M7 pairs at 5.4 um straddle each VSS and VDD pin pair. Over the ingress,
M7 pairs at 10.8 um straddle its pins' centre column. The offsets come
from the partitions' LEF pins when the grid is built. The sign-off ir check
on run E6's database with this grid rebuilt gave::

    drop/VDD 1.0613 %, 7.43 mV at u_slice2 (167.112, 184.752)
    drop/VSS 1.1079 %, 7.75 mV at u_slice3 (284.616, 184.751)

The supply now takes 18.3% of the M7 track length (12.8% before), 435 of
1,684 tracks across a slice's centre row. Run E6 used about 3% of M7 for
signals. A geometric check of the supply wires on M6 to M9 against the
technology LEF's width and spacing rules found no error; vias and signal
wires were not part of it.

These figures are estimates. The rebuilt grid was neither placed around
nor routed, the estimate databases short to signal wires, and the result
rests on the check's load model, in which a partition's current enters at
its pin centres. The slices' own grids are judged by their own runs. The
grid is confirmed only by the sign-off run of a top built with it.
