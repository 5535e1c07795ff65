# Clock arrival at a register as sign-off reads it: at each corner, the
# midpoint of the earliest and latest arrival of the rising edge (ps). The
# corners are those of CORNERS, in that order.
proc corner_arrivals {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner name] || $name ne $clock} continue
      dict lappend times $corner [$path arrival]
    }
    $paths finish
  }
  set arrivals {}
  foreach corner $::env(CORNERS) {
    if {![dict exists $times $corner]} {
      error "clock spread: no $clock arrival at [get_full_name $pin] for corner $corner"
    }
    set values [dict get $times $corner]
    lappend arrivals [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0 * 1e12}]
  }
  return $arrivals
}

# buffers and clock gates above a clock pin, from its leaf up to the clock
# port
proc clock_chain {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input CLK
    } elseif {[string match BUF* $master]} {
      set input A
    } else {
      break
    }
    lappend cells $inst
    set net [[$inst findITerm $input] getNet]
  }
  return $cells
}

# flip-flops of a clock: their clock pins and the cells above each
proc clock_registers {clock} {
  set registers {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -cells] -filter "is_clock"] {
    if {![string match */CLK [get_full_name $pin]]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lappend registers [list $pin [clock_chain [$inst findITerm CLK]]]
  }
  return $registers
}

# each register's offsets from the mean of all at each corner (ps)
proc clock_offsets {registers clock} {
  sta::worst_slack_cmd max
  set arrivals [lmap register $registers {corner_arrivals [lindex $register 0] $clock}]
  set means {}
  for {set index 0} {$index < [llength $::env(CORNERS)]} {incr index} {
    set total 0.0
    foreach times $arrivals {
      set total [expr {$total + [lindex $times $index]}]
    }
    lappend means [expr {$total / [llength $arrivals]}]
  }
  lmap times $arrivals {lmap time $times mean $means {expr {$time - $mean}}}
}

# earliest and latest offset over every register and corner, with the
# register and corner of each
proc offset_range {registers offsets} {
  set earliest {1e9 {} {}}
  set latest {-1e9 {} {}}
  foreach register $registers times $offsets {
    foreach time $times corner $::env(CORNERS) {
      if {$time < [lindex $earliest 0]} {
        set earliest [list $time [get_full_name [lindex $register 0]] $corner]
      }
      if {$time > [lindex $latest 0]} {
        set latest [list $time [get_full_name [lindex $register 0]] $corner]
      }
    }
  }
  list $earliest $latest
}

# Each clock cell's side of the mean, "late" where all of its registers lie
# after the mean at every corner, "early" where all lie before it, and
# otherwise "mixed", with its registers' mean offset at each corner.
proc branch_sides {registers offsets} {
  set corners [llength $::env(CORNERS)]
  set below {}
  foreach register $registers times $offsets {
    set late [expr {[tcl::mathfunc::min {*}$times] > 0}]
    set early [expr {[tcl::mathfunc::max {*}$times] < 0}]
    foreach cell [lindex $register 1] {
      if {![dict exists $below $cell]} {
        dict set below $cell [list 1 1 0 [lrepeat $corners 0.0]]
      }
      lassign [dict get $below $cell] all_late all_early count sums
      set sums [lmap sum $sums time $times {expr {$sum + $time}}]
      dict set below $cell [list [expr {$all_late && $late}] [expr {$all_early && $early}] [incr count] $sums]
    }
  }
  dict map {cell entry} $below {
    lassign $entry all_late all_early count sums
    set side [expr {$all_late ? "late" : ($all_early ? "early" : "mixed")}]
    list $side [lmap sum $sums {expr {$sum / $count}}]
  }
}

# The cells that may move a register beyond the limit on one side, most
# preferred first: those whose registers all lie on that side at every
# corner, from the highest down, then from its driver up, those whose
# registers lie more than half the limit on that side on average at each
# corner where it is beyond.
proc movers {cells sides side times limit} {
  set found {}
  foreach cell [lreverse $cells] {
    if {[lindex [dict get $sides $cell] 0] eq $side} {
      lappend found $cell
    }
  }
  foreach cell $cells {
    if {$cell in $found} continue
    set leaning 1
    foreach time $times mean [lindex [dict get $sides $cell] 1] {
      if {$side eq "late" && $time > $limit && $mean <= $limit / 2.0} {
        set leaning 0
      }
      if {$side eq "early" && $time < -$limit && $mean >= -$limit / 2.0} {
        set leaning 0
      }
    }
    if {$leaning} {
      lappend found $cell
    }
  }
  return $found
}

# earliest and latest register about the mean, by clock and corner, and the
# worst of them
proc report_spread {channel clocks} {
  set worst 0.0
  foreach clock $clocks {
    set offsets [clock_offsets [clock_registers $clock] $clock]
    set index 0
    foreach corner $::env(CORNERS) {
      set column [lmap times $offsets {lindex $times $index}]
      set earliest [tcl::mathfunc::min {*}$column]
      set latest [tcl::mathfunc::max {*}$column]
      puts $channel [format "%s %s %+.1f %+.1f" $clock $corner $earliest $latest]
      set worst [expr {max($worst, -$earliest, $latest)}]
      incr index
    }
  }
  return $worst
}
