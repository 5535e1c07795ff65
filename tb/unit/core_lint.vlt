`verilator_config
lint_off -rule UNUSEDSIGNAL -file "*cdeq_engine.sv" -match "*'scan_in'*"
