proc check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "supplies: [llength $open] supply pins not on VDD or VSS, such as [lrange $open 0 9]"
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial] || [llength [$net getSWires]] == 0} {
      error "supplies: $name has no grid"
    }
  }
  puts "supplies: every supply pin of [llength [$block getInsts]] instances is on VDD or VSS"
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db] getTech]
  set step [$grid getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macros: $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macros: $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $step || $y % $step} {
      error "macros: $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "macros: $name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "macros: [expr {[llength $boxes] / 2}] macros fixed inside the core, apart"
}

# before the stitch (scan_open 1) the SI pins that the swap left open are
# unconstrained endpoints and pass; every other finding of check_setup stops
# the flow, and after the stitch an open SI does too.
proc check_constraints {label {scan_open 0}} {
  set block [ord::get_db_block]
  set open_scan_inputs {}
  if {$scan_open} {
    foreach inst [$block getInsts] {
      if {![string match SDF* [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] ne "NULL"} continue
      dict set open_scan_inputs "[string map {\\ {}} [$inst getName]]/SI" 1
    }
  }

  set found $::env(REPORTS_DIR)/${label}_check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks > $found
  set waiting 0
  set faults {}
  set heading ""
  set report [open $found]
  while {[gets $report line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {![string match " *" $line]} {
      set heading $line
      continue
    }
    set pin [string trim $line]
    if {[string match "*unconstrained endpoint*" $heading] && [dict exists $open_scan_inputs $pin]} {
      incr waiting
      continue
    }
    lappend faults "$heading $pin"
  }
  close $report
  if {[llength $faults]} {
    error "constraints ($label): [llength $faults] findings, such as [lrange $faults 0 4]; see $found"
  }
  if {$scan_open} {
    puts "constraints ($label): clean, with $waiting scan inputs open until the chains are stitched"
  } else {
    puts "constraints ($label): clean"
  }
}

proc report_placed_timing {stage} {
  set report $::env(REPORTS_DIR)/${stage}_setup.rpt
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $report
  report_checks -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 >> $report
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -max -digits 1 >> $report
  report_tns -digits 1 >> $report
}
