# The modules around the sequencer, the write crossbar and the bank port
# selection are cut out, and all they drove becomes free in every cycle, so
# the proof holds whatever the cut modules do.
read_verilog -sv -lib cells.v
read_slang --ignore-assertions --top cdeq_engine -f engine.f --blackboxed-module axi_regs --blackboxed-module cfg_bridge --blackboxed-module coef_store --blackboxed-module read_xbar --blackboxed-module factor_stage --blackboxed-module butterfly --blackboxed-module in_packer --blackboxed-module out_stage --blackboxed-module bank_ram
hierarchy -top cdeq_engine
expose w:bank_write_enable w:bank_write_mask w:write_half

# cut
tee -q -o cut.txt select -count t:axi_regs t:cfg_bridge %u t:coef_store %u t:read_xbar %u t:factor_stage %u t:butterfly %u t:in_packer %u t:out_stage %u t:bank_ram %u
delete t:axi_regs t:cfg_bridge %u t:coef_store %u t:read_xbar %u t:factor_stage %u t:butterfly %u t:in_packer %u t:out_stage %u t:bank_ram %u
opt_clean
setundef -undriven -anyseq
memory_map
dffunmap

# a start of zeros, as in the mutant draw
setundef -zero -init
opt_clean
write_json engine.json
