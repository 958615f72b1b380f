.. ===========================================================================
.. slice_eco.rst : buffer repair and incremental route of fbwc_slice
.. ===========================================================================

==========================================
Runs E9a to E10: Slice ECO with Rerouting
==========================================

The ECO stage (eco.tcl, make eco-fbwc_slice) now repairs the routed slice
with buffers and sizing, and routes the nets that changed again
(eco_route.tcl). It replaces the Vt swaps of run E4. Every run started from
the routed database of run R2 with 4 threads, and final.tcl was run on the
result.

1. Repair
=========

On its own extraction, the routed slice of run R2 reads::

    eco: before  setup -60.8 ps at slow (1556 endpoints under 0), hold -6.4 ps at fast (20 under 0), 4 slew and 0 capacitance misses

The stage repairs on that extraction, with placement estimates for the nets
that the resizer changes: repair_design for slew and capacitance,
repair_timing for setup, clock buffers for the setup misses that sizing
leaves, repair_timing for hold with a 2 ps margin, and a buffer in front of
any hold endpoint that the resizer leaves (none was needed). The following
table lists the changes of each run.

==================================== ============ ============
Change                               E9           E10
==================================== ============ ============
Slew buffers (repair_design)         8            8
Setup buffers and clones             3            2 and 7
Skew buffers at clock pins           5            4
Hold buffers                         34           34
Cells added in all                   50           55
Cells resized (other footprint)      174          362
Vt swaps (same footprint)            216          185
Cells legalized, largest move        224, 9.7 um  417, 11.9 um
Nets routed again                    432          663
==================================== ============ ============

The setup misses that sizing left (-19.2 ps over 14 endpoints in run E9)
were the FIFO entry gate enables (u_fifo.g_entry[*].u_gate.enable_reg/D),
fed from qbus_valid through the 720 ps budget. These flops are clocked at
253 ps at SS, 26 ps ahead of the register that the budget counts from. Each
leaf net's failing flops got a BUFx2_ASAP7_75t_R in front of their clock
pins, where their D pin had 17 ps of hold to spare and their outputs 60 ps
of setup. The delayed flops come nearer the mean latency, which the port
skew check counts from.

Two limits of OpenROAD shaped the stage. The incremental global router
reroutes only nets that change while its window is open: a buffer inserted
before global_route -start_incremental got no guides at all, and
reconnecting its pins inside the window did not help. The window therefore
opens ahead of every edit (eco_route_start). Buffer removal inside the
window stopped the resizer::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

since merging two nets needs their global routes, which a session that
starts from a routed database does not have. Loading them from the stored
guides (estimate_parasitics -global_routing) did not cure it, and made
-end_incremental rewrite the guides of 22,529 nets. Repair therefore runs
with -skip_buffer_removal, which leaves the hold buffers of earlier stages
in place.

2. Route
========

eco_route destroys the wires of the changed nets, ends the incremental
global route and runs detailed_route with the flow's 10 iterations in
sessions of its own, each from the database that the last one saved.
Pass 1 stopped on a net that no edit had touched, as the earlier tries
did::

    [ERROR DRT-1231] Pin u_fifo.entries\[476\]_reg/SE does not have access point

The wire of scan_en_tree_0_75_net was then destroyed as well, and pass 2
routed. Its violation counts by iteration (iterations 8 and 9 were skipped)
are listed in the following table.

====== ========= ========= =================================================
Run    Pass 1    Pass 2    Violations after iterations 0 to 7 and 10
====== ========= ========= =================================================
E9a    919 s     2,954 s   1884 63 39 12 12 4 4 4 4
E9     890 s     3,114 s   1884 63 39 12 12 4 4 4 4
E10    955 s     3,232 s   2268 88 55 13 13 2 2 2 2
====== ========= ========= =================================================

Run E9 left 4 markers and run E10 left 2, all on M4 at the pin edge of
register file u_storage.g_bank[0].g_row[4], where run R2 left its 5::

    violation type: Short
        srcs: net:VDD net:net2241
        bbox = (71.9760, 3.0720) - (80.2400, 3.0960) on Layer M4
    violation type: Metal Spacing
        srcs: inst:u_storage.g_bank\[0\].g_row\[4\].u_data.u_macro
              net:clknet_3_0_0_u_evict.g_row\[4\].g_column\[3\].cell_clk

The route does touch the known short. net2241 was rerouted in every run,
and its short to the VDD strap (and to the macro) moved from y 5.4 to 3.1
um. The spacing misses of net2564 and rd_data[13] against the macro are
gone; in run E9 a clock leaf net had one there instead (with its end-of-line
twin), and in run E10 only the two markers of the short were left. Run E9a
failed its 4 markers and was stopped in pass 3. eco_route now reports a
marker as carried from the input (FLW-0069) when a marker of the input's
report has the same type and layer, a signal net or cell in common, and
lies within 5 um, and fails on any other. By wire encoding against run R2,
the router also changed the wires of 348 nets outside the ECO's list in
run E9 and 317 in run E10. Wire length went from 215,432 um to 215,339 um
(E9) and 215,707 um (E10).

Runs E9a and E9 made the same edits and gave the same violation counts and
markers, so the stage repeats at 4 threads. Run E10 was not repeated.

3. Results
==========

Slack is listed in the following table, from the final reports
(6_final.figures, and endpoint counts on 6_final.spef) against run R2's
extraction and the final reports of run E4.

============================ ============ ============ ============ ============
Figure                       R2 (stage    E4           E9           E10
                             input)
============================ ============ ============ ============ ============
Setup at SS (ps)             -60.8        -32.6        -18.9        -2.2
Setup endpoints under 0      1,556        31           236          3
Setup TNS at SS (ns)         not read     -0.36        -1.04        -0.004
Hold at FF (ps)              -6.4         -6.4         +2.0         +2.0
Hold endpoints under 0, FF   20           20           0            0
Hold at SS (ps)              +23.4        +23.4        +13.8        +16.1
Slew and capacitance misses  4 and 0      0 and 0      0 and 0      0 and 0
Cells                        23,754       23,754       23,804       23,809
Utilization                  58.26%       58.26%       58.34%       58.44%
Stage time                   n/a          not read     69 min 47 s  72 min 30 s
============================ ============ ============ ============ ============

Run E9's stage estimated +0.1 ps of setup, and the final report read -18.9
ps on qbus_data inputs into FIFO entries, through hold buffers of earlier
stages, the last of which the repair had swapped to LVT::

    qbus_data[137] (in)                 1005.62
    hold7884/Y (BUFx2_ASAP7_75t_R)      1047.65
    hold4318/Y (BUFx2_ASAP7_75t_R)      1113.37   (9.59 fF, 80.10 ps slew)
    hold4650/Y (BUFx2_ASAP7_75t_L)      1171.27
    u_fifo.entries[801]_reg/D           1175.82   slack -18.92

The resizer estimates every net of a cell it changes from placement, also
where the route stays, and the placement estimate reads these long nets
light. Run E10 therefore repairs setup to a margin of 20 ps. The resizer
reached +2.8 ps in its estimate (1,154 cells resized, 606 of them up), and
the final report reads -2.2 ps over 3 endpoints: qbus_valid into
u_fifo.write_slot[5]_reg through hold buffers of earlier stages (hold8530,
hold7863, hold7864), and qbus_data[133] into two FIFO entries. Hold at FF
and SS is met at every endpoint.

4. Sign-off
===========

`signoff run signoff/fbwc_slice.toml --only routing,lvs` on the GDS of run
E10 reads::

    OPEN  lvs          6 of 7 items passed, 81 s
            fail shorts: 1 shorts: VDD to net2241
    OPEN  routing      3 of 5 items passed, 1001 s
            fail rules/Short/M4: 2 ... VDD and net2241 at 76.108 3.084 um,
            inst:u_storage.g_bank[0].g_row[4].u_data.u_macro and net2241 at 76.108 3.084 um
            fail shorts: 1 shorts: VDD to net2241 on M4 at 76.108 3.084 um

No open net was found, and the short of net2241 is the only miss of either
check. The pending rows of the slice still name run R2's 5 markers and
the misses of run E4.

5. Open and unchecked
=====================

- Setup at SS stays 2.2 ps short on 3 endpoints. The hold buffers on these
  qbus paths could go once a route session can merge nets (GRT-0703), or a
  second ECO round on the stage's own extraction could size them.
- The short of net2241 to VDD is left to the floorplan work. eco_route
  carries it as a warning, and a stage that reaches its 4 passes with any
  other marker fails.
- Every run spent a pass of about 15 minutes on DRT-1231 at the same pin
  before the route that counts. The pin is not cleared ahead of the router.
- Only routing and lvs of the sign-off were run on run E10. Slack, clocks
  and electrical were read from final.tcl's reports, not from the sign-off.
  The clock pin slew at TT (53 pins over 60 ps in run V3) and the missing
  buffer at qbus_valid were not in this stage's scope and were not checked.
- The ingress and the top were not run through the new stage. At the top,
  the partitions are hardened blocks, and neither the legalization around
  them nor the route passes were tried there.
- Run E10 was not repeated, so its repeatability rests on runs E9a and E9.
- Inside the global router's window, only buffer insertion, resizing and
  cell moves were used. Destroying swept gates and nets there, as a
  functional ECO does, was not tried.
