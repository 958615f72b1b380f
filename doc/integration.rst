.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

=====================================
Terebellum-FBWC Integration Notes
=====================================

1. Deliverables
===============

Each revision is delivered with the views in the following table. They are
built by make under build/ and are not kept in the repository.

============ ==================================== =================================
View         File                                 Made by
============ ==================================== =================================
GDS          build/fbwc_top/final.gds             make handoff
Netlist      build/fbwc_top/final.v               make handoff
Parasitics   build/fbwc_top/final_SS.spef,        make handoff
             build/fbwc_top/final_FF.spef
Timing model build/fbwc_top/fbwc_top_SS.lib,      make handoff, one session a corner
             build/fbwc_top/fbwc_top_FF.lib
Abstract     build/fbwc_top/fbwc_top.lef          make handoff
Constraints  constraints/fbwc_top_func.sdc,       committed
             constraints/fbwc_top_shift.sdc
Pin order    doc/integration.rst, section 3       committed
============ ==================================== =================================

2. Clocks and Budgets
=====================

core_clk and ring_clk are asynchronous. The neighbours' clocks are balanced
to the same latency as the block's registers, so the port budgets count from
the mean clock arrival at the registers. The budgets are listed in the
following table. Each is the delay allowed outside the block, in and out,
in func mode.

=============================== ======= ===============================
Ports                           Budget  Clock
=============================== ======= ===============================
quadN_*, flush_req, flush_done  520 ps  core_clk
axi_*                           380 ps  core_clk
ring_in_*, ring_out_*           4.5 ns  ring_clk
scan_in, scan_out               shift   core_clk at 10 ns (shift mode)
=============================== ======= ===============================

The insertion delay from the core_clk pin to any register is at most 590 ps,
with at most 100 ps of skew over the block.

3. Pin Order
============

The pins are placed by edge as listed in the following table. Within an
edge the order follows the table, from south to north on the west and east
edges and from west to east on the north and south edges.

====== ==========================================================================
Edge   Pins in order
====== ==========================================================================
West   quad0_*, quad1_*, quad2_*, quad3_* (valid, ready, urgent, data), flush_req,
       flush_done
East   axi_aw*, axi_w*, axi_b*
North  ring_clk, ring_rst_n, ring_in_valid, ring_in_data, ring_out_valid,
       ring_out_data
South  core_clk, core_rst_n, scan_en, scan_in, scan_out
====== ==========================================================================

4. Resets
=========

core_rst_n must also reset the AXI subordinate that the block writes to.
Both resets must be held low for at least 40 ns with both clocks running.
The behaviour of each reset alone is given in the interface specification,
section 5.
