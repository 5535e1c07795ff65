include = ["signoff/cdeq_engine.limits.toml", "signoff/cdeq_engine.power.toml"]
design = "design.json"
patience = 3

# cfg_clk is clk divided by two at the spine, rising edges on alternate clk
# rising edges, so every crossing between them is a timed synchronous path
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/flow/results/asap7/cdeq_engine/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cdeq_engine/base/6_final.odb"
gds = "build/flow/results/asap7/cdeq_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/cdeq_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cdeq_engine.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; the RTL ties scan_out low"

# the architecture holds port registers to 30 ps of the mean arrival, the
# tighter reading of the 5% or 30 ps window
[[goal]]
figure = "port_skew_ns"
max = 0.030

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words and the interface specification ignores address bits 1:0"
