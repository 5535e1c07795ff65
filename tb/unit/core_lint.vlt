`verilator_config
lint_off -rule UNUSEDSIGNAL -file "*cdeq_engine.sv" -match "*'scan_in'*"

// the banks and crossbars select on the sequencer's copies of the half
lint_off -rule PINCONNECTEMPTY -file "*cdeq_engine.sv" -match "*'compute_half'*"

// carries out of the top bit, which the widths make redundant
lint_off -rule PINCONNECTEMPTY -file "*butterfly.sv" -match "*'carry_out'*"
lint_off -rule PINCONNECTEMPTY -file "*product_adder.sv" -match "*'carry_out'*"
lint_off -rule UNUSEDSIGNAL -file "*product_adder.sv" -match "*'partial_carry'*"
lint_off -rule UNUSEDSIGNAL -file "*carry_save_adder.sv" -match "*'majority'*"
lint_off -rule UNUSEDSIGNAL -file "*prefix_adder.sv" -match "*'propagate_term'*"
lint_off -rule PINCONNECTEMPTY -file "*product_compressor.sv" -match "*'sum'*"

// registers are word aligned
lint_off -rule UNUSEDSIGNAL -file "*axi_regs.sv" -match "*'s_axi_araddr'*"
lint_off -rule UNUSEDSIGNAL -file "*axi_regs.sv" -match "*'s_axi_awaddr'*"
