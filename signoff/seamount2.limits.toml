# Seamount-IPE two-lane derivative (seamount2) sign-off limits, from the block's specification
kind = "block"
kit = "asap7"
cells = 166000                     # ceiling: twice the two-lane estimate of 83,000 cells

[limits]
ir_drop_pct = 3
size_ratio = 1.0                   # the cell count above is the ceiling itself

[timing]
max_delay_ns = 1.0                 # crossings and asynchronous inputs

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.149                  # 870 MHz at netlist freeze
uncertainty_ns = [0.008, 0.0345]   # 8 ps hold, 3% of the period for setup

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 2.5                    # 400 MHz
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.3]

# port budgets
[[timing.port]]
name = "upd_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "quote_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0, 1.0]
output_ns = [0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram7_128x64 = 1.0

# throughput: one spread, both sides to four levels, every 4 cycles with two lanes
[[goal]]
figure = "bench_spread_cycles"
max = 4.0

# update-to-quote latency without contention
[[goal]]
figure = "bench_quote_latency_cycles"
max = 24

# outline fixed at the derivative's RTL freeze: die 262.224 um x 166.320 um, 53% starting
# utilization at 1.59:1
[[goal]]
figure = "die_area_um2"
max = 43614
