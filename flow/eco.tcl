source $::env(BLOCK_FLOW_DIR)/checks.tcl
source $::env(BLOCK_FLOW_DIR)/query_guard.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)

# routed wires, read for each corner on its own so that the fast corner's
# hold sees its own parasitics
set mode $::env(ECO_MODE)
set spef $::env(RESULTS_DIR)/5_4_eco_$mode.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# the mode's own constraints, as sign-off reads them: with the tree built,
# the port delays count from the registers' mean clock arrival
set ::clock_tree_built 1
guard_queries
read_sdc $::env(BLOCK_FLOW_DIR)/cdeq_engine.$mode.sdc
release_queries
set_propagated_clock [all_clocks]

set report [open $::env(REPORTS_DIR)/5_4_eco_$mode.rpt w]
set hold_margin $::env(ECO_HOLD_MARGIN_PS)

# The worst slack of a kind, from the worst path that a search finds. After
# a flip-flop had been swapped, the timer's own worst slack read -2,436 ps of
# setup in the shift mode while no path had negative slack.
proc worst_slack {kind} {
  set ends [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return 1e6
  }
  return [get_property [lindex $ends 0] slack]
}

# worst setup, worst hold, and pins over their slew or capacitance limit
proc misses {label} {
  global report hold_margin
  set setup [worst_slack max]
  set hold [worst_slack min]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set line [format "%s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $label $setup $hold $slew $capacitance]
  puts $line
  puts $report $line
  if {$hold >= 0 && $hold < $hold_margin} {
    puts $report [format "hold %.1f ps is met but under the %s ps that the swaps aim at" $hold $hold_margin]
  }
  return [expr {$setup < 0 || $hold < 0 || $slew > 0 || $capacitance > 0}]
}

# The extraction drops the router's patches from the database in memory, so
# this session never writes it. It lists its swaps, and flow/eco_apply.py
# makes them on the routed database as it was read.
set swap_list [open $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).swaps w]
proc swap {cell master} {
  global report swap_list
  set name [get_full_name $cell]
  set line "$name [get_property $cell ref_name] -> $master"
  puts $line
  puts $report $line
  set inst [sta::sta_to_db_inst $cell]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $cell $master
  $inst setDoNotTouch $held
  puts $swap_list "[$inst getName] $master"
}

# the two trees at the cfg_bridge registers, cfg_clk less clk (ps), late
# arrivals for the slow corner and early ones for the fast corner
proc bridge_difference {} {
  set result {}
  foreach property {arrival_max_rise arrival_min_rise} {
    set mean {}
    foreach clock {clk cfg_clk} {
      set pins [get_pins -of_objects [all_registers -clock $clock -cells] -filter "is_clock"]
      set times {}
      foreach pin $pins {
        if {[string match cfg_bridge.*/CLK [get_full_name $pin]]} {
          lappend times [get_property $pin $property]
        }
      }
      lappend mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    lappend result [expr {[lindex $mean 1] - [lindex $mean 0]}]
  }
  return $result
}

# cfg_clk's root pads against the skew limits between the trees, in func:
# pads go to SLVT one at a time while that brings the worse corner closer
proc balance_trees {} {
  global report
  set limits [list $::env(ECO_TREE_SKEW_SLOW_PS) $::env(ECO_TREE_SKEW_FAST_PS)]
  set score {{difference limits} {
    expr {max(abs([lindex $difference 0]) / [lindex $limits 0], abs([lindex $difference 1]) / [lindex $limits 1])}
  }}
  set difference [bridge_difference]
  puts $report [format "trees at cfg_bridge: %.1f ps slow, %.1f ps fast" {*}$difference]
  if {[apply $score $difference $limits] <= 1.0} {
    return
  }
  foreach pad [lsort [lmap cell [get_cells cfg_clk_pad_*] {get_full_name $cell}]] {
    set cell [get_cells $pad]
    set master [get_property $cell ref_name]
    if {![string match *_L $master]} continue
    set faster [string range $master 0 end-1]SL
    set before [apply $score $difference $limits]
    swap $cell $faster
    set trial [bridge_difference]
    if {[apply $score $trial $limits] >= $before} {
      swap $cell $master
      break
    }
    set difference $trial
    puts $report [format "trees at cfg_bridge: %.1f ps slow, %.1f ps fast" {*}$difference]
    if {[apply $score $difference $limits] <= 1.0} break
  }
}

# Cells are only swapped between threshold voltages. The three flavours of a
# cell share its layout apart from the implants, so no wire moves and the
# routing stays as it is.
proc flavour {master direction} {
  set order {SL L R}
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} {
    return ""
  }
  set index [expr {[lsearch $order $vt] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name $stem[lindex $order $index]
  if {[get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  return $name
}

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

# setup and hold are mended up to targets of their own, above the zero that
# fails the stage
set setup_target $::env(ECO_SETUP_TARGET_PS)
if {![misses "$mode, routed"] && [worst_slack max] >= $setup_target && [worst_slack min] >= $hold_margin} {
  puts $report "nothing to mend"
  close $report
  close $swap_list
  exit
}
report_checks -path_delay min_max -group_path_count 10 -format end > $::env(REPORTS_DIR)/5_4_eco_${mode}_before.rpt

# the worst path of one kind: its cells, from the endpoint back, with the
# path's slack and the capturing cell
proc worst_path {kind} {
  set ends [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set cells {}
  foreach point [lreverse [get_property $end points]] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    lappend cells [get_cells -of_objects $pin]
  }
  set capture ""
  set end_pin [get_property [lindex [get_property $end points] end] pin]
  if {![$end_pin is_top_level_port]} {
    set capture [get_cells -of_objects $end_pin]
  }
  return [list [get_property $end slack] $cells $capture]
}

# a cell may slow down only where setup keeps its guard band, and speed up
# only where hold keeps its margin
proc pins_allow {cell kind} {
  global hold_margin
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} continue
    if {$kind eq "slower"} {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $::env(ECO_SETUP_GUARD_PS)} {
        return 0
      }
    } else {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $hold_margin + $::env(ECO_SETUP_GUARD_PS) / 2} {
        return 0
      }
    }
  }
  return 1
}

# combinational cells first, and a launching flip-flop only when no other
# cell on the path can move
proc candidate {cells direction} {
  set flops {}
  foreach cell $cells {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro] || [string match ICG* $master]} continue
    set swap [flavour $master $direction]
    if {$swap eq "" || ![pins_allow $cell $direction]} continue
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend flops [list $cell $swap]
      continue
    }
    return [list $cell $swap]
  }
  return [lindex $flops 0]
}

# pins over their slew limit, as the timer reports them, and the cells that
# drive their nets
proc slew_drivers {} {
  set listing $::env(REPORTS_DIR)/5_4_eco_slew.rpt
  report_check_types -max_slew -violators > $listing
  set file [open $listing]
  set lines [split [read $file] \n]
  close $file
  set drivers {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      error "eco: no pin $name of the slew report"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_cells -of_objects $driver] 1
    }
  }
  return [dict keys $drivers]
}

# Slew over the limit after extraction: the driving cell goes to a faster
# flavour, which drives harder on the same footprint. Run 12b routed a
# cfg_bridge register's buffered fan-out of 113 loads at 329 ps, where the
# global route estimate had been within the repair's margin.
set swaps 0
for {set round 0} {$round < 2 && [sta::max_slew_violation_count] > 0} {incr round} {
  foreach cell [slew_drivers] {
    set faster [flavour [get_property $cell ref_name] faster]
    if {$faster eq "" || ![pins_allow $cell faster]} {
      puts $report "no faster flavour allowed for [get_full_name $cell], which drives a net over its slew limit"
      continue
    }
    swap $cell $faster
    incr swaps
  }
}

# An input port's hold path may hold only buffers that are already in the
# slowest flavour. Its capturing flip-flop then goes to the next slower
# flavour, whose hold requirement is lower (1.2 ps for SDFHx1 from LVT to RVT
# at FF).
proc capture_candidate {capture} {
  if {$capture eq "" || ![regexp {^(SDF|DFF)} [get_property $capture ref_name]]} {
    return {}
  }
  set swap [flavour [get_property $capture ref_name] slower]
  if {$swap eq "" || ![pins_allow $capture slower]} {
    return {}
  }
  return [list $capture $swap]
}

foreach {kind direction goal} [list min slower $hold_margin max faster $setup_target] {
  for {set round 0} {$round < $::env(ECO_MAX_SWAPS)} {incr round} {
    lassign [worst_path $kind] slack cells capture
    if {$slack eq "" || $slack >= $goal} break
    lassign [candidate $cells $direction] cell swap
    if {$cell eq "" && $kind eq "min"} {
      lassign [capture_candidate $capture] cell swap
    }
    if {$cell eq ""} {
      puts $report [format "no cell to swap on the worst %s path, slack %.1f ps" $kind $slack]
      break
    }
    swap $cell $swap
    incr swaps
  }
}
puts $report "$swaps cells swapped for slew and on worst paths"

set left [misses "$mode, after the eco"]
report_checks -path_delay min_max -group_path_count 10 -format end > $::env(REPORTS_DIR)/5_4_eco_${mode}_after.rpt
close $report
close $swap_list
if {$left} {
  error "eco: misses remain in $mode, see 5_4_eco_$mode.rpt"
}
