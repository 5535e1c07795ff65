source $::env(BLOCK_FLOW_DIR)/checks.tcl

report_placed_timing 3_3_place_gp
