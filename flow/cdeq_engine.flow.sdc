source $::env(BLOCK_FLOW_DIR)/query_guard.tcl
guard_queries
source $::env(BLOCK_FLOW_DIR)/cdeq_engine.func.sdc
release_queries

# scan_en stays free in the flow, so that the shift paths into the scan
# flip-flops and through the clock gates get their hold repair
unset_case_analysis [get_ports scan_en]

# its setup belongs to the shift mode (5 ns), not to this clock: timed at
# 914 ps, the enable's tree into every SE pin and clock gate would be
# repaired for nothing once the clock gates sit early on the built tree.
set_false_path -setup -from [get_ports scan_en]
