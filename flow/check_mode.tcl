source $::env(BLOCK_FLOW_DIR)/checks.tcl
source $::env(BLOCK_FLOW_DIR)/query_guard.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb

set mode $::env(CHECK_MODE)
guard_queries
read_sdc $::env(BLOCK_FLOW_DIR)/cdeq_engine.$mode.sdc
release_queries

check_constraints 2_$mode
