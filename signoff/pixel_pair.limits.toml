kind = "block"
kit = "asap7"
cells = 48000                  # twice the 24,000 planned for one partition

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
ir_drop_pct = 0.5              # partition share of the 2.5% limit; the top takes 2.0%

[power]
macro_mw.fakeregfile_128x64 = 3.0

[routing]
top_layer = "M6"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375             # one eighth of 8533.33 MT/s (LPDDR5X-8533), the fabric clock
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 14114                    # 118.80 um square, sized for 54% utilization
