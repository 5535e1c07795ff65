source $::env(BLOCK_FLOW_DIR)/query_guard.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# one corner a session: with both loaded, the fast view would take the
# slow corner's clock-to-output and hide hold misses at the chip
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "views: one corner a session, not '$corner'"
}
set views $::env(VIEWS_DIR)
file mkdir $views

set ::timing_view 1
set ::clock_tree_built 1
guard_queries
read_sdc $::env(BLOCK_FLOW_DIR)/cdeq_engine.func.sdc
release_queries
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# the chip's own tree gives the source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name cdeq_engine_$corner $views/cdeq_engine_$corner.lib
report_checks -path_delay min_max -format end -group_path_count 4 > $views/cdeq_engine_$corner.timing.rpt

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/cdeq_engine.lef
}
