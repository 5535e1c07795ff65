kind = "block"
kit = "asap7"
cells = 100000

[limits]
# the block's share of the 3% per rail; the chip grid above M7 owns the rest
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeram_256x128 = 2.0

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.914
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.828
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.914]
output_ns = [0.0, 0.914]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cfg_rst_n"
modes = ["func"]
input_ns = [0.0, 0.914]
output_ns = [0.0, 0.914]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.366]
output_ns = [0.0, 0.366]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "block_interval_excess_cycles"
value = "bench_block_cycles * bench_butterflies - 11264 - 256 * bench_butterflies"
max = 0

# outline frozen with the RTL: 237.60 x 118.80 um at 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 28227
