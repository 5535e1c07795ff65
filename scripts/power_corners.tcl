set root [file normalize [file join [file dirname [info script]] ..]]
set started [clock seconds]

proc fail {text} {
  puts "MISS: $text"
  puts "power-corners: FAIL"
  exit 1
}

# openroad passes no arguments to a script, so they come as environment variables
foreach name {POWER_SIGNOFF_DIR POWER_CORNER POWER_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set signoff_dir [file normalize $::env(POWER_SIGNOFF_DIR)]
set corner $::env(POWER_CORNER)
set work [file normalize $::env(POWER_WORK)]
set corner_lists {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
if {![dict exists $corner_lists $corner]} {
  fail "corner $corner is none of SS, TT and FF"
}
if {[string first $signoff_dir/ $work/] == 0} {
  fail "the work folder $work is inside the sign-off folder"
}

# liberty lists of the flow
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
foreach name {MAKEFLAGS MFLAGS MAKELEVEL} {
  unset -nocomplain ::env($name)
}

proc flow_list {variable} {
  global flow_home root
  if {[catch {exec make -s --no-print-directory -f $flow_home/Makefile DESIGN_CONFIG=$root/flow/config.mk print-$variable} listing]} {
    fail "the flow gives no $variable: [lindex [split $listing \n] 0]"
  }
  if {![regexp "^$variable: (.+)\$" [lindex [split [string trim $listing] \n] end] -> files]} {
    fail "unparsed line from the flow: $listing"
  }
  return $files
}

set cell_libraries [flow_list [dict get $corner_lists $corner]]
set macro_libraries [flow_list MACRO_LIBS]

# inputs of the sign-off run
set database $signoff_dir/layout/final.odb
set spef $signoff_dir/parasitics/$corner.spef
set ports $signoff_dir/power/ports.sdc
set activity $signoff_dir/activity/activity.tcl
foreach file [list {*}$cell_libraries {*}$macro_libraries $database $spef $ports $activity] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
  if {[file size $file] == 0} {
    fail "empty file $file"
  }
}
set spef_design ""
set spef_divider ""
set header [open $spef]
for {set line 0} {$line < 40 && [gets $header text] >= 0} {incr line} {
  regexp {^\*DESIGN\s+"([^"]*)"} $text -> spef_design
  regexp {^\*DIVIDER\s+(\S+)} $text -> spef_divider
}
close $header
if {$spef_design ne "cdeq_engine" || $spef_divider ne "/"} {
  fail "$spef is not a SPEF of cdeq_engine with divider /: design '$spef_design', divider '$spef_divider'"
}

# OpenSTA ignores the activity of an output whose arc is rising_edge, and the kit's
# macro models give their read data such an arc, so the macros are read from copies
# with that arc made combinational
file mkdir $work
set macro_copies {}
foreach library $macro_libraries {
  set file [open $library]
  set text [read $file]
  close $file
  regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational;} text
  set copy $work/[file tail $library]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  lappend macro_copies $copy
}

# read the corner
if {[catch {
  foreach library [concat $cell_libraries $macro_copies] {
    read_liberty $library
  }
  read_db $database
  read_spef $spef
} message]} {
  fail "reading the $corner inputs failed: $message"
}

# ports.sdc is written in ns and pF, while the kit's Liberty counts ps and fF, and
# the activity file keeps its figures in the sign-off's namespace
if {[catch {
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  source $ports
  namespace eval ::so {}
  source $activity
} message]} {
  fail "reading the loads or the activity failed: $message"
}

# every instance with signal pins has a Liberty cell
set no_liberty {}
foreach instance [get_cells *] {
  if {[$instance liberty_cell] eq "NULL" && [llength [get_pins -quiet -of_objects $instance]] > 0} {
    dict incr no_liberty [get_property $instance ref_name]
  }
}
if {[dict size $no_liberty] > 0} {
  fail "instances without a Liberty cell: $no_liberty"
}

# macros and the requirements' power of each, in mW
set requirements {fakeregfile_128x64 {8 1.2} fakeram_256x128 {2 2.0}}
set macros {}
set required 0.0
dict for {type requirement} $requirements {
  lassign $requirement count figure
  set instances [get_cells -quiet -filter "ref_name == $type" *]
  if {[llength $instances] != $count} {
    fail "[llength $instances] instances of $type, where the requirements count $count"
  }
  lappend macros {*}$instances
  set required [expr {$required + $count * $figure}]
}

# the workload's activity on 95% of the pins as in the sign-off, and on every macro pin
set pins 0
set annotated 0
set macro_bare {}
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
    continue
  }
  incr pins
  if {[lindex [get_property $pin activity] 2] eq "user"} {
    incr annotated
  } elseif {[get_property [get_property $pin instance] ref_name] in [dict keys $requirements]} {
    lappend macro_bare [get_full_name $pin]
  }
}
if {$pins == 0 || $annotated < 0.95 * $pins} {
  fail "the activity covers $annotated of $pins pins"
}
if {[llength $macro_bare] > 0} {
  fail "[llength $macro_bare] macro pins have no activity, first [lrange $macro_bare 0 4]"
}
puts "activity of the workload on $annotated of $pins pins"

# a loaded net without parasitics means the SPEF belongs to another layout
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "no parasitic annotation report for $spef"
}
set bare {}
foreach name [split [string trim $annotation] \n] {
  set name [string trim $name]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  set net [expr {$driver eq "" ? [get_nets -quiet $name] : [$driver net]}]
  if {$driver eq "" && $net eq ""} {
    lappend bare $name
  } elseif {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > [llength $driver]} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  fail "[llength $bare] loaded nets have no parasitics in $spef, first [lrange $bare 0 4]"
}

# supply of the corner, the same in all of the kit's cell libraries
set supplies {}
foreach library [get_libs asap7sc7p5t_*] {
  lappend supplies [format %.3f [[$library default_operating_conditions] voltage]]
}
set supplies [lsort -unique $supplies]
if {[llength $supplies] != 1} {
  fail "the $corner cell libraries disagree on the supply: $supplies"
}
set supply [lindex $supplies 0]

# the cells' switching into the macro inputs rests on the pin capacitance of the
# macros' typical model
set macro_pin_load 0.0
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {[$pin net] eq "NULL"} {
    continue
  }
  set density [lindex [get_property $pin activity] 0]
  set capacitance [expr {[get_property [$pin liberty_port] capacitance] * 1e-12}]
  set macro_pin_load [expr {$macro_pin_load + 0.5 * $capacitance * $supply * $supply * $density}]
}

report_power -digits 4
report_power -instances $macros -digits 4

# design_power starts with internal, switching, leakage and total of the whole design
set scene [sta::cmd_scene]
set design [lrange [sta::design_power $scene] 0 3]
set macro_power {0 0 0 0}
foreach instance $macros {
  set macro_power [lmap sum $macro_power part [sta::instance_power $instance $scene] {expr {$sum + $part}}]
}
set cells [lmap all $design macro $macro_power {expr {$all - $macro}}]
set engine [expr {[lindex $cells 3] * 1e3 + $required}]
set engines 256

puts ""
puts "power at $corner, $supply V, workload of $signoff_dir, mW"
puts [format "%-36s %10s %10s %10s %10s" "" internal switching leakage total]
foreach {label figures} [list "all instances" $design "macros, placeholder Liberty" $macro_power cells $cells] {
  puts [format "%-36s %10.3f %10.3f %10.3f %10.3f" $label {*}[lmap part $figures {expr {$part * 1e3}}]]
}
puts [format "%-36s %21.3f %21s  estimate" "of the cells, into macro inputs" [expr {$macro_pin_load * 1e3}] ""]
puts [format "%-36s %43.3f  estimate" "macros, requirements" $required]
puts [format "%-36s %43.3f  estimate" "engine, cells and requirements" $engine]
puts [format "%-36s %43.3f  estimate" "$engines engines, W" [expr {$engine * $engines / 1e3}]]
puts [format "power-corners %s: engine %.2f mW, %d engines %.3f W (cells %.2f mW, macros %.1f mW by the requirements, estimate); placeholder macros %.2f mW, not used; %d s" \
  $corner $engine $engines [expr {$engine * $engines / 1e3}] [expr {[lindex $cells 3] * 1e3}] $required \
  [expr {[lindex $macro_power 3] * 1e3}] [expr {[clock seconds] - $started}]]
