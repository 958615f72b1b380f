kind = "block"
kit = "asap7"
cells = 24000                    # twice the planned 12,000 of the top's own logic

[limits]
ir_drop_pct = 2.0                # this level's share of the 3% static drop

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

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "quad*"
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name = "flush_*"
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.5]

[routing]
top_layer = "M7"

# throughput
[[goal]]
figure = "bench_resident_quads_per_cycle"
min = 4.0

[[goal]]
figure = "bench_uniform_quads_per_cycle"
min = 3.5

# outline at RTL freeze: 377.190 x 251.640 um, 1.5:1
[[goal]]
figure = "die_area_um2"
max = 94917
