# release 1.5's branch steps of the ECO stage, retired in release 1.6; they run
# inside flow/eco.tcl of commit a83fe81, which calls them in the functional mode

# registers of clk, their clock gate, and how far the latest lies over the
# mean arrival at the slow corner (ps)
proc late_gates {limit} {
  set times {}
  foreach pin [get_pins -of_objects [all_registers -clock clk -cells] -filter "is_clock"] {
    if {![string match */CLK [get_full_name $pin]]} continue
    lappend times [list $pin [get_property $pin arrival_max_rise]]
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap time $times {lindex $time 1}]] / [llength $times]}]
  set gates {}
  set over 0.0
  foreach time $times {
    lassign $time pin arrival
    set over [expr {max($over, $arrival - $mean)}]
    if {$arrival - $mean <= $limit} continue
    set net [get_nets -of_objects $pin]
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver eq ""} break
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {[string match ICG* $master]} {
        dict set gates $cell 1
        break
      }
      if {![string match BUF* $master]} break
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
  list $over [dict keys $gates]
}

# Registers on port paths must stay within 30 ps of the mean clock arrival,
# and in the shift mode scan_en puts every register on a port path. A gated
# branch that the tree left late gets a faster flavour of its clock gate,
# one step at a time: run 12's macro leaves loaded the tree net above bank
# 2's read gate, and its registers arrived 36 ps after the mean at SS.
proc balance_gates {} {
  global report
  set limit $::env(ECO_PORT_SKEW_PS)
  for {set round 0} {$round < 2} {incr round} {
    lassign [late_gates $limit] over gates
    puts $report [format "latest clk register %.1f ps over the mean at the slow corner" $over]
    if {$over <= $limit} {
      return
    }
    foreach gate $gates {
      set faster [flavour [get_property $gate ref_name] faster]
      if {$faster ne ""} {
        swap $gate $faster
      }
    }
  }
  lassign [late_gates $limit] over gates
  puts $report [format "latest clk register %.1f ps over the mean at the slow corner" $over]
}

# clock pins of clk's registers and their late arrivals at the slow corner
proc register_arrivals {} {
  set times {}
  foreach pin [get_pins -of_objects [all_registers -clock clk -cells] -filter "is_clock"] {
    if {![string match */CLK [get_full_name $pin]]} continue
    lappend times [list $pin [get_property $pin arrival_max_rise]]
  }
  return $times
}

proc mean_of {times} {
  expr {[tcl::mathop::+ {*}[lmap time $times {lindex $time 1}]] / [llength $times]}
}

proc load_slew {cell} {
  set worst 0.0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $worst
}

# buffers and the clock gate above a register, from its leaf up
proc clock_cells {pin} {
  set cells {}
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![string match BUF* $master] && ![string match ICG* $master]} break
    lappend cells $cell
    if {[string match ICG* $master]} break
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return $cells
}

# An early branch gets the next slower flavour of the lowest cell above its
# registers that has one. The swap is undone when that cell's loads pass the
# clock slew limit at the slow corner or the latest register moves past the
# port limit, since a shared cell also delays late registers.
proc balance_early {} {
  global report
  set limit $::env(ECO_PORT_SKEW_PS)
  set held {}
  for {set round 0} {$round < 3} {incr round} {
    set times [register_arrivals]
    set mean [mean_of $times]
    set under [expr {$mean - [tcl::mathfunc::min {*}[lmap time $times {lindex $time 1}]]}]
    puts $report [format "earliest clk register %.1f ps under the mean at the slow corner" $under]
    if {$under <= $limit} {
      return
    }
    set slowed {}
    foreach time $times {
      lassign $time pin arrival
      if {$mean - $arrival <= $limit} continue
      set cells [clock_cells $pin]
      if {[llength [lmap cell $cells {if {[dict exists $slowed [get_full_name $cell]]} {set cell} else continue}]]} continue
      foreach cell $cells {
        set name [get_full_name $cell]
        if {[dict exists $held $name]} continue
        set master [get_property $cell ref_name]
        set slower [flavour $master slower]
        if {$slower eq ""} continue
        set latest_before [expr {[tcl::mathfunc::max {*}[lmap time [register_arrivals] {lindex $time 1}]] - $mean}]
        swap $cell $slower
        set after [register_arrivals]
        set latest [expr {[tcl::mathfunc::max {*}[lmap time $after {lindex $time 1}]] - [mean_of $after]}]
        set slew [load_slew $cell]
        if {$slew > $::env(ECO_CLOCK_SLEW_PS) || $latest > max($limit, $latest_before)} {
          swap $cell $master
          dict set held $name 1
          puts $report [format "%s back to %s: %.1f ps of slew at its loads, latest register %.1f ps over the mean" $name $master $slew $latest]
          continue
        }
        dict set slowed $name 1
        break
      }
    }
    if {![dict size $slowed]} break
  }
  set times [register_arrivals]
  set mean [mean_of $times]
  puts $report [format "earliest clk register %.1f ps under the mean at the slow corner" \
    [expr {$mean - [tcl::mathfunc::min {*}[lmap time $times {lindex $time 1}]]}]]
}

if {$mode eq "func"} {
  balance_trees
  balance_gates
  balance_early
}

