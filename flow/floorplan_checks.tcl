source $::env(BLOCK_FLOW_DIR)/checks.tcl

check_macros
check_supplies

# the grid must reach every placed instance and macro from the supply pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/2_4_grid_$net.rpt
}
