source $::env(PLATFORM_DIR)/setRC.tcl

# clock nets run on M5 (19 ohm/um), not at the platform's 51 ohm/um average
set_wire_rc -clock -layer M5

# write_sdc drops set_timing_derate, so each stage takes the derates again
# from the functional constraints
set constraints [open $::env(BLOCK_FLOW_DIR)/cdeq_engine.func.sdc]
foreach line [split [read $constraints] \n] {
  if {[string match set_timing_derate* $line]} {
    eval $line
  }
}
close $constraints
