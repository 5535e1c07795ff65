source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_routed.odb 5_route.sdc
source $::env(BLOCK_FLOW_DIR)/checks.tcl

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_4_eco.rpt w]
set hold_margin $::env(ECO_HOLD_MARGIN_PS)

# timing on the routed wires, the same extraction as the final report
proc extracted_timing {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set_propagated_clock [all_clocks]
}

# misses: worst setup at the slow corner, worst hold at the fast corner, and
# pins over their slew or capacitance limit
proc misses {label} {
  global report hold_margin
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set line [format "%s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $label $setup $hold $slew $capacitance]
  puts $line
  puts $report $line
  return [expr {$setup < 0 || $hold < $hold_margin || $slew > 0 || $capacitance > 0}]
}

extracted_timing
if {![misses "routed"]} {
  puts $report "nothing to mend"
  close $report
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}
report_checks -path_delay min -group_path_count 10 -format end >> $::env(REPORTS_DIR)/5_4_eco.rpt

# cells that stay put
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend fixed $inst
  }
}
set masters [dict create]
foreach inst $fixed {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# repair against the extracted wires; new and resized cells are placed next
# to their pins and legalized with every other cell locked
foreach inst $fixed {
  $inst setPlacementStatus LOCKED
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -verbose

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    lappend moved $inst
  }
}
detailed_placement
foreach inst $fixed {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts $report "[llength $moved] cells added or resized"

# the nets of those cells lose their wires and are routed again
set touched [dict create]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "[dict size $touched] nets routed again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extracted_timing
if {[misses "after the eco"]} {
  report_checks -path_delay min_max -group_path_count 10 -format end >> $::env(REPORTS_DIR)/5_4_eco.rpt
  close $report
  error "eco: misses remain, see 5_4_eco.rpt"
}
close $report
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
