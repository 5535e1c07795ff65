source $::env(BLOCK_FLOW_DIR)/checks.tcl
source $::env(BLOCK_FLOW_DIR)/clock_spread.tcl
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

# Registers on port paths must lie within 30 ps of the mean clock arrival at
# every corner (the specification's), and in the shift mode every register
# is on one, so each mode's session holds every register of clk to the
# ECO's own limit at every corner. A register beyond it gets the next
# flavour of the cell chosen as in the tree stage (flow/cts_repair.tcl).
# Where no such cell has a flavour left, a cell
# whose registers all lie on the other side moves towards the mean instead,
# the largest first, which shifts the mean. Cells that the tree stage marked
# dont_touch (pads, macro clock buffers, input port leads) stay as they are. A swap is kept only where the
# worst register comes closer to the mean and, for a slowed cell, its loads
# stay under the clock slew limit at the slow corner.
proc spread_candidates {registers offsets limit held} {
  set sides [branch_sides $registers $offsets]
  set sizes {}
  foreach register $registers {
    foreach cell [lindex $register 1] {
      dict incr sizes $cell
    }
  }
  set direct {}
  set beyond {}
  foreach register $registers times $offsets {
    if {[tcl::mathfunc::max {*}$times] > $limit} {
      set side late
      set direction faster
    } elseif {[tcl::mathfunc::min {*}$times] < -$limit} {
      set side early
      set direction slower
    } else {
      continue
    }
    dict set beyond $side 1
    foreach cell [movers [lindex $register 1] $sides $side $times $limit] {
      if {[dict exists $held $cell] || [$cell isDoNotTouch]} continue
      if {[flavour [[$cell getMaster] getName] $direction] eq ""} continue
      dict set direct $cell $direction
      break
    }
  }
  if {[dict size $direct]} {
    return $direct
  }

  # the other side: the highest cell above each register, most registers first
  set indirect {}
  dict for {side unused} $beyond {
    set other [expr {$side eq "late" ? "early" : "late"}]
    set direction [expr {$side eq "late" ? "slower" : "faster"}]
    set taken {}
    foreach register $registers {
      foreach cell [lreverse [lindex $register 1]] {
        if {[lindex [dict get $sides $cell] 0] ne $other} continue
        if {![dict exists $held $cell] && ![$cell isDoNotTouch] && [flavour [[$cell getMaster] getName] $direction] ne ""} {
          dict set taken $cell $direction
        }
        break
      }
    }
    set ranked [lmap cell [dict keys $taken] {list [dict get $sizes $cell] $cell}]
    foreach entry [lsort -integer -decreasing -index 0 $ranked] {
      dict set indirect [lindex $entry 1] [dict get $taken [lindex $entry 1]]
    }
  }
  return $indirect
}

proc spread_worst {} {
  set registers [clock_registers clk]
  set offsets [clock_offsets $registers clk]
  lassign [offset_range $registers $offsets] earliest latest
  list [expr {max(-[lindex $earliest 0], [lindex $latest 0])}] $earliest $latest $registers $offsets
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

proc balance_spread {} {
  global report
  set limit $::env(ECO_PORT_SKEW_PS)
  set held {}
  lassign [spread_worst] worst earliest latest registers offsets
  for {set round 0} {$round < 3} {incr round} {
    puts $report [format "clk registers from %+.1f ps (%s, %s) to %+.1f ps (%s, %s) about the mean" {*}$earliest {*}$latest]
    if {$worst <= $limit} break
    set candidates [spread_candidates $registers $offsets $limit $held]
    if {![dict size $candidates]} break
    set kept 0
    dict for {inst direction} $candidates {
      set cell [get_cells [$inst getName]]
      set master [get_property $cell ref_name]
      swap $cell [flavour $master $direction]
      lassign [spread_worst] trial trial_earliest trial_latest trial_registers trial_offsets
      set slew [expr {$direction eq "slower" ? [load_slew $cell] : 0.0}]
      if {$trial >= $worst || $slew > $::env(ECO_CLOCK_SLEW_PS)} {
        swap $cell $master
        dict set held $inst 1
        puts $report [format "%s back to %s: worst register %.1f ps from the mean, %.1f ps of slew at its loads" [get_full_name $cell] $master $trial $slew]
        continue
      }
      set kept 1
      lassign [list $trial $trial_earliest $trial_latest $trial_registers $trial_offsets] worst earliest latest registers offsets
      if {$worst <= $limit} break
    }
    if {!$kept} break
  }
  puts $report [format "clk registers from %+.1f ps (%s, %s) to %+.1f ps (%s, %s) about the mean" {*}$earliest {*}$latest]
}

if {$mode eq "func"} {
  balance_trees
}
balance_spread

# the specification's limit, for both clocks at every corner
puts $report "registers about their clock's mean (ps): clock, corner, earliest, latest"
set spread [report_spread $report {clk cfg_clk}]
if {$spread > $::env(ECO_PORT_SKEW_PS)} {
  puts $report [format "a register lies %.1f ps from its clock's mean, over the ECO's own limit of %s ps" $spread $::env(ECO_PORT_SKEW_PS)]
}
if {$spread > $::env(PORT_SKEW_LIMIT_PS)} {
  close $report
  close $swap_list
  error [format "eco: a register lies %.1f ps from its clock's mean in %s, over the %s ps limit, see 5_4_eco_%s.rpt" $spread $mode $::env(PORT_SKEW_LIMIT_PS) $mode]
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
