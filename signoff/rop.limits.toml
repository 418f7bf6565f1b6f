kind = "block"
kit = "asap7"
cells = 54000                  # the top as synthesized at RTL freeze; the texture unit's 128 flop tags,
                               # wait queue and filter put it above the first estimate of 16,000

# CORNERS
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# POWER AND ROUTING
[limits]
ir_drop_pct = 2.0              # top share of the 2.5% limit; the partition takes 0.5%

[power]
macro_mw.fakeram7_256x32 = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375             # one eighth of 8533.33 MT/s (LPDDR5X-8533), the fabric clock
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORTS
[[timing.port]]
name = "setup_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "tex_*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = "resolve_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT
[[goal]]
figure = "bench_opaque_pixels_per_clock"
min = 8.0

[[goal]]
figure = "bench_blend_pixels_per_clock"
min = 4.0                      # one blend unit in each partition, which the specification accepts

[[goal]]
figure = "bench_texture_pixels_per_clock"
min = 1.0

[[goal]]
figure = "bench_resolve_cycles_per_tile"
max = 128

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 150381                   # L in a 524.448 x 286.74 um box, counted as its box
