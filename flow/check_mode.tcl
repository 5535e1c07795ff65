source $::env(BLOCK_FLOW_DIR)/checks.tcl
source $::env(BLOCK_FLOW_DIR)/query_guard.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)

set mode $::env(CHECK_MODE)
guard_queries
read_sdc $::env(BLOCK_FLOW_DIR)/cdeq_engine.$mode.sdc
release_queries

# the scan inputs are open only until the stitch after global placement
set stage [string index $::env(CHECK_DB) 0]
check_constraints ${stage}_$mode [expr {$stage < 3}]
