source $::env(BLOCK_FLOW_DIR)/checks.tcl

# buffers from repair have no supply connections yet
global_connect

check_macros
check_supplies
check_constraints 3_5_place_dp
report_placed_timing 3_5_place_dp
