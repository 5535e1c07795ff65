set root [file normalize [file join [file dirname [info script]] ..]]

proc fail {text} {
  puts "MISS: $text"
  puts "clock-power: FAIL"
  exit 1
}

# openroad passes no arguments to a script, so they come as environment variables
foreach name {CLOCK_POWER_DB CLOCK_POWER_CORNER CLOCK_POWER_SIGNOFF_DIR CLOCK_POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database [file normalize $::env(CLOCK_POWER_DB)]
set corner $::env(CLOCK_POWER_CORNER)
set signoff_dir [file normalize $::env(CLOCK_POWER_SIGNOFF_DIR)]
set spef [expr {[info exists ::env(CLOCK_POWER_SPEF)] ? $::env(CLOCK_POWER_SPEF) : ""}]
set corner_lists {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
if {![dict exists $corner_lists $corner]} {
  fail "corner $corner is none of SS, TT and FF"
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

set libraries [concat [flow_list [dict get $corner_lists $corner]] [flow_list MACRO_LIBS]]
set mode $signoff_dir/power/mode.sdc
set ports $signoff_dir/power/ports.sdc
set activity $signoff_dir/activity/activity.tcl
foreach file [list {*}$libraries $database $mode $ports $activity {*}[expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "no file $file, or it is empty"
  }
}

if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  read_db $database
} message]} {
  fail "reading the $corner inputs failed: $message"
}

# a routed database takes its extracted parasitics, a placed one the flow's
# estimate with clock nets on M5
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    fail "reading $spef failed: $message"
  }
  set parasitics [file tail $spef]
} else {
  set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
  set ::env(BLOCK_FLOW_DIR) $root/flow
  source $root/flow/session.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# clocks, loads and the workload's activity of a sign-off run; cells that it
# does not name (a new tree's buffers) take the activity that their inputs
# propagate
if {[catch {
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  source $mode
  source $ports
  namespace eval ::so {}
  source $activity
  set_cmd_units -time ps -capacitance fF
} message]} {
  fail "reading the loads or the activity failed: $message"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# capacitance of a net in fF: pins and wire
proc net_caps {name} {
  sta::redirect_string_begin
  report_net -digits 4 $name
  set text [sta::redirect_string_end]
  if {![regexp {Pin capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> pin_low pin_high] ||
      ![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> wire_low wire_high]} {
    fail "no capacitance in report_net for $name"
  }
  list [expr {$pin_high eq "" ? $pin_low : $pin_high}] [expr {$wire_high eq "" ? $wire_low : $wire_high}]
}

proc output_slew {name} {
  set pin [get_pins $name]
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

proc part_of {name master below_gate drives_register} {
  switch -glob -- $name {
    clk_pad_* - cfg_clk_pad_* { return pad }
    delaybuf_* { return delay }
    clkload* { return dummy }
    macro_clock_branch_* { return macro_branch }
    macro_clock_leaf_* { return macro_leaf }
    input_port_lead_* { return input_lead }
  }
  if {[string match ICG* $master]} {
    return clock_gate
  }
  if {$drives_register} {
    return leaf
  }
  return [expr {$below_gate ? "branch" : "trunk"}]
}

# the clock network from each clock port through buffers, inverters and gates
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set out [open $::env(CLOCK_POWER_OUT) w]
puts $out [join {clock instance master part depth fanout pin_ff wire_ff slew_ps internal_w switching_w leakage_w} \t]
set seen {}
foreach clock {clk cfg_clk} {
  set pending [list [list [[$block findBTerm $clock] getNet] 0 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net depth below_gate
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $seen $inst] || ![regexp {^(BUF|INV|CKINV|ICG)} $master]} continue
      dict set seen $inst 1
      set output ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal]} {
          set output $candidate
        }
      }
      set fanout 0
      set drives_register 0
      set pin_cap 0.0
      set wire_cap 0.0
      set slew 0.0
      if {$output ne "" && [$output getNet] ne "NULL"} {
        set output_net [$output getNet]
        foreach sink [$output_net getITerms] {
          if {![$sink isInputSignal]} continue
          incr fanout
          set sink_master [[$sink getInst] getMaster]
          if {[$sink_master isBlock] || [string match *DF* [$sink_master getName]]} {
            set drives_register 1
          }
        }
        lassign [net_caps [$output_net getName]] pin_cap wire_cap
        set slew [output_slew [pin_name $output]]
        set gated [expr {$below_gate || [string match ICG* $master]}]
        lappend pending [list $output_net [expr {$depth + 1}] $gated]
      }
      set power [sta::instance_power [get_cells [$inst getName]] $scene]
      puts $out [join [list $clock [$inst getName] $master [part_of [$inst getName] $master $below_gate $drives_register] \
        $depth $fanout [format %.3f $pin_cap] [format %.3f $wire_cap] [format %.2f $slew] {*}[lrange $power 0 2]] \t]
    }
  }
}
close $out

sta::redirect_string_begin
report_power -digits 4
set report [sta::redirect_string_end]
if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> internal switching leakage total]} {
  fail "no clock row in report_power"
}
puts $report

# the walk from the clock ports must account for the timer's whole clock group
set walked 0.0
set table [open $::env(CLOCK_POWER_OUT)]
gets $table
while {[gets $table line] >= 0} {
  set walked [expr {$walked + [tcl::mathop::+ {*}[lrange [split $line \t] 9 11]]}]
}
close $table
if {$total <= 0.0} {
  fail "the clock group draws no power: no clock reaches the tree"
}
if {abs($walked - $total) > 0.01 * $total} {
  fail [format "the cells walked from the clock ports draw %.4f mW, the clock group %.4f mW" [expr {$walked * 1e3}] [expr {$total * 1e3}]]
}
puts [format "clock-power %s: clock network %.3f mW (report_power's clock group), %s, activity of %s" \
  $corner [expr {$total * 1e3}] $parasitics $signoff_dir]
