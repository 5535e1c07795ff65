# Hold buffers of a database by path class and mode, in an OpenROAD-flow-scripts
# session (make hold-buffers). HOLD_DB names the database in the results
# folder. With HOLD_REPAIR_MARGIN set, the database must be the tree before
# repair: the flow's repair runs first at that hold margin, so that two margins
# can be compared on one tree.
source $::env(BLOCK_FLOW_DIR)/checks.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(HOLD_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set label [file rootname $::env(HOLD_DB)]

if {[info exists ::env(HOLD_REPAIR_MARGIN)]} {
  set ::env(HOLD_SLACK_MARGIN) $::env(HOLD_REPAIR_MARGIN)
  set label ${label}_margin_$::env(HOLD_REPAIR_MARGIN)

  # hold misses before repair, by the margin that the repair aims at
  foreach margin [list 0 $::env(HOLD_REPAIR_MARGIN)] {
    set ends [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
    puts "hold-buffers $label: [llength $ends] endpoints under $margin ps of hold slack at the fast corner before repair"
  }
  set before [llength [$block getInsts]]
  repair_timing_helper
  puts "hold-buffers $label: repair added [expr {[llength [$block getInsts]] - $before}] cells"
}

# clock domain of every register and clock gate, from the clock ports through
# buffers, inverters and gates
set domain {}
foreach port {clk cfg_clk} {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]} {
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        dict set domain [$inst getName] $port
      }
    }
  }
}

proc is_hold_buffer {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [string match SDF* [$master getName]] || [string match DFF* [$master getName]] || [string match ICG* [$master getName]]}
}

# endpoints behind a net, through combinational cells: pin kind and clock
proc endpoints {net} {
  global domain
  set found {}
  set seen {}
  set pending [list $net]
  while {[llength $pending] && [llength $found] < 64} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName] {}]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_register $inst]} {
        set clock [expr {[dict exists $domain [$inst getName]] ? [dict get $domain [$inst getName]] : {}}]
        if {[[$inst getMaster] isBlock]} {
          lappend found [list macro $pin $clock]
        } else {
          lappend found [list register $pin $clock]
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# startpoints ahead of a net, through combinational cells
proc startpoints {net} {
  global domain
  set found {}
  set seen {}
  set pending [list $net]
  while {[llength $pending] && [llength $found] < 64} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName] {}]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        set clock [expr {[dict exists $domain [$inst getName]] ? [dict get $domain [$inst getName]] : {}}]
        lappend found [list [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}] {} $clock]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return $found
}

# class of a path by its ends; the first class that matches wins
proc path_class {starts ends} {
  foreach end $ends {
    lassign $end kind pin clock
    if {$kind eq "register" && $pin eq "SI"} { return "scan stitch (shift)" }
  }
  foreach start $starts {
    lassign $start kind name
    if {$kind eq "port" && [string match scan_en* $name]} { return "scan enable (shift)" }
    if {$kind eq "port" && [string match scan_in* $name]} { return "scan stitch (shift)" }
  }
  foreach end $ends {
    lassign $end kind pin
    if {$kind eq "register" && $pin eq "SE"} { return "scan enable (shift)" }
    if {$kind eq "port" && [string match scan_out* $pin]} { return "scan stitch (shift)" }
  }
  foreach start $starts {
    if {[lindex $start 0] eq "port"} { return "input port" }
  }
  foreach end $ends {
    if {[lindex $end 0] eq "port"} { return "output port" }
  }
  foreach end $ends {
    if {[lindex $end 0] eq "macro"} { return "macro input" }
  }
  foreach start $starts {
    if {[lindex $start 0] eq "macro"} { return "macro output" }
  }
  set start_clocks [lsort -unique [lmap start $starts {lindex $start 2}]]
  set end_clocks [lsort -unique [lmap end $ends {lindex $end 2}]]
  if {[llength [lsort -unique [concat $start_clocks $end_clocks]]] > 1} {
    return "clk and cfg_clk crossing"
  }
  return "register to register (func)"
}

# each chain of hold buffers is classed once, by the net ahead of its first
# buffer and the loads after its last ones
set counts {}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  incr total
  set input [[$inst findITerm A] getNet]
  set head $input
  while {1} {
    set driver [$head getFirstOutput]
    if {$driver eq "NULL" || ![is_hold_buffer [$driver getInst]]} break
    set head [[[$driver getInst] findITerm A] getNet]
  }
  set class [path_class [startpoints $head] [endpoints [[$inst findITerm Y] getNet]]]
  dict incr counts $class
}

set report [open $::env(REPORTS_DIR)/hold_buffers_$label.rpt w]
foreach channel [list stdout $report] {
  puts $channel "hold-buffers $label: $total hold buffers"
  dict for {class count} [lsort -stride 2 -index 0 $counts] {
    puts $channel [format "hold-buffers $label: %-28s %5d" $class $count]
  }
}
close $report
if {$total == 0} {
  puts "hold-buffers $label: no hold buffer found (names hold<N>)"
}
