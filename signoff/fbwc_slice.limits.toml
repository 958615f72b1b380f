kind = "block"
kit = "asap7"
cells = 40000                    # twice the planned 20,000

[limits]
ir_drop_pct = 1.0                # this level's share of the 3% static drop

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M5"

[power]                          # macro power estimates
macro_mw.fakeregfile_128x64 = 1.2

# outline at RTL freeze: 107.784 x 108.000 um, 52% placed utilization
[[goal]]
figure = "die_area_um2"
max = 11641
