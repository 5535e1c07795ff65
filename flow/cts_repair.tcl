source $::env(BLOCK_FLOW_DIR)/checks.tcl
source $::env(BLOCK_FLOW_DIR)/clock_spread.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# arrival in ps at a pin (ODB name): late at the slow corner, early at the
# fast one; a clock port is the tree's origin
proc arrival {name corner} {
  if {[string first / $name] < 0} {
    return 0.0
  }
  set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
  get_property [get_pins $name] $property
}

proc mean_arrival {names corner} {
  set total 0.0
  foreach name $names {
    set total [expr {$total + [arrival $name $corner]}]
  }
  expr {$total / [llength $names]}
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc plain {name} {
  string map {\\ {}} $name
}

proc safe {name} {
  regsub -all {[^A-Za-z0-9]+} [plain $name] _
}

# registers that launch into a macro's inputs, through logic and buffers
proc launching_registers {macro} {
  set found {}
  set seen {}
  set pending {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[string match SDF* [[$driver getMaster] getName]]} {
        dict set found [pin_name [$driver findITerm CLK]] 1
      } elseif {![[$driver getMaster] isBlock]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  dict keys $found
}

# nets of a clock's tree above its clock gates, through buffers only so
# that no tap is inverted: net, driving pin, location
proc tree_nets {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set found [list [list $net $port [$box xMin] [$box yMin]]]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} continue
      lassign [$inst getLocation] x y
      lappend found [list [$output getNet] [pin_name $output] $x $y]
      lappend pending [$output getNet]
    }
  }
  return $found
}

# flip-flops of a clock, by their clock pins (the macros' pins are lower case)
proc clock_pins {clock} {
  set names [lmap pin [get_pins -of_objects [all_registers -clock $clock -cells] -filter "is_clock"] {get_full_name $pin}]
  lsearch -all -inline -glob $names */CLK
}

# total capacitance of a net at the slow corner (fF)
proc net_load {net} {
  sta::redirect_string_begin
  report_net -digits 3 [$net getName]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> load]} {
    error "net_load: no capacitance for [$net getName]"
  }
  return $load
}

# Late arrivals (slow corner) at the sinks of every tap net and each net's
# load, read with the branch being placed off the tree.
proc tap_baseline {} {
  set arrivals {}
  set loads {}
  foreach tap $::macro_taps {
    set net [lindex $tap 0]
    dict set loads $net [net_load $net]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict set arrivals [pin_name $iterm] [arrival [pin_name $iterm] slow]
      }
    }
  }
  list $arrivals $loads
}

# largest change of late arrival at the other sinks of a tap net
proc tap_shift {net branch_input arrivals} {
  set shift 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || $iterm eq $branch_input} continue
    set name [pin_name $iterm]
    set shift [expr {max($shift, abs([arrival $name slow] - [dict get $arrivals $name]))}]
  }
  return $shift
}

# Each macro's clock runs from a tap net of the tree through a branch buffer
# of its own, set beside the tap net's driver, to the leaf buffer at its
# clock pins. The tap net then carries one buffer input and a short wire, and
# the long wire to the macro hangs on the branch. Run 12 had three leaves on
# one tree net, which made bank 2's read branch 36 ps late.
# The tap is the one whose arrival at the macro's clock pin (fast corner)
# comes nearest a target. The branch's own delay is learnt from each try; the
# wire is taken at 0.05 ps/um, and a far tap pays 0.1 ps/um more so that the
# branch stays short. A tap that moves another sink of its net by more than
# the allowed shift (slow corner) is refused.
proc tap_branch {branch macro_pin x y target {latest 1e9}} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set branch_input [$branch findITerm A]
  if {[$branch_input getNet] ne "NULL"} {
    $branch_input disconnect
  }
  estimate_parasitics -placement
  lassign [tap_baseline] arrivals loads
  set allowed $::env(MACRO_TAP_SHIFT_PS)
  set branch_delay 30.0
  set tried {}
  set chosen {}
  for {set round 0} {$round < 6} {incr round} {
    set best {}
    foreach tap $::macro_taps {
      lassign $tap net driver tap_x tap_y
      if {[dict exists $tried $net]} continue
      set far [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($micron)}]
      set estimate [expr {[arrival $driver fast] + $branch_delay + 0.05 * $far}]
      set score [expr {abs($estimate - $target) + 0.1 * $far + ($estimate > $latest ? 1000.0 : 0.0)}]
      if {![llength $best] || $score < [lindex $best 0]} {
        set best [list $score $net $estimate $tap_x $tap_y]
      }
    }
    if {![llength $best]} break
    lassign $best score net estimate tap_x tap_y
    dict set tried $net 1
    if {[$branch_input getNet] ne "NULL"} {
      $branch_input disconnect
    }
    $branch setLocation $tap_x $tap_y
    $branch_input connect $net
    estimate_parasitics -placement
    set reached [arrival $macro_pin fast]
    set shift [tap_shift $net $branch_input $arrivals]
    set load [expr {[net_load $net] - [dict get $loads $net]}]
    set branch_delay [expr {$branch_delay + $reached - $estimate}]
    set refused [expr {$shift > $allowed}]
    set over [expr {$reached > $latest}]
    puts [format "macro clocks: try %s, %.1f ps fast (target %.1f), %.2f fF added, %.1f ps shift" [$net getName] $reached $target $load $shift]
    set rank [list $refused $over]
    if {![llength $chosen] || $rank < [lindex $chosen 1] ||
        ($rank == [lindex $chosen 1] && abs($reached - $target) < abs([lindex $chosen 2] - $target))} {
      set chosen [list $net $rank $reached $tap_x $tap_y $load $shift]
    }
    if {abs($reached - $target) < 8.0 && !$over && !$refused} break
  }
  lassign $chosen net rank reached tap_x tap_y load shift
  if {[$branch_input getNet] ne $net} {
    $branch_input disconnect
    $branch setLocation $tap_x $tap_y
    $branch_input connect $net
    estimate_parasitics -placement
  }
  if {[lindex $rank 0]} {
    puts [format "macro clocks: every tap tried moves its net's sinks by more than %.1f ps, least %.1f ps on %s" $allowed $shift [$net getName]]
  }
  return [list $reached $net $load $shift]
}

# a macro's own slacks in ps: worst setup into its inputs and out of its
# clock pins at the slow corner, and the hold slack of each input at the
# fast corner, least first
proc macro_slacks {macro} {
  set inputs {}
  set clocks {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend clocks [get_pins [pin_name $iterm]]
    } else {
      lappend inputs [get_pins [pin_name $iterm]]
    }
  }
  set setup_in [get_property [lindex [find_timing_paths -to $inputs -path_delay max -corner slow] 0] slack]
  set setup_out [get_property [lindex [find_timing_paths -from $clocks -path_delay max -corner slow] 0] slack]
  set holds {}
  foreach path [find_timing_paths -to $inputs -path_delay min -corner fast -group_path_count [llength $inputs] -endpoint_path_count 1] {
    lappend holds [get_property $path slack]
  }
  list $setup_in $setup_out [lsort -real $holds]
}

# cfg_clk is padded at its root to the insertion of clk, so that the two
# trees meet at the cfg_bridge registers. The first pad also takes the
# tree's load off the port, so a pad's own delay is measured between one
# pad and three; the count then balances both corners as well as it can.
proc bridge_difference {corner} {
  set clk_side [lsearch -all -inline [clock_pins clk] cfg_bridge.*]
  set cfg_side [lsearch -all -inline [clock_pins cfg_clk] cfg_bridge.*]
  expr {[mean_arrival $clk_side $corner] - [mean_arrival $cfg_side $corner]}
}

proc pad_root {block master port count} {
  set bterm [$block findBTerm $port]
  set root [$bterm getNet]
  set loads [lmap iterm [$root getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set net $root
  for {set index 0} {$index < $count} {incr index} {
    set pad [odb::dbInst_create $block $master ${port}_pad_$index]
    $pad setLocation [$box xMin] [expr {[$core yMax] - (2 + $index) * [$master getHeight]}]
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $net
    set net [odb::dbNet_create $block ${port}_padded_$index]
    $net setSigType CLOCK
    [$pad findITerm Y] connect $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  estimate_parasitics -placement
}

proc unpad_root {block port count} {
  set root [[$block findBTerm $port] getNet]
  set last [$block findNet ${port}_padded_[expr {$count - 1}]]
  foreach iterm [$last getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $root
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_destroy [$block findInst ${port}_pad_$index]
    odb::dbNet_destroy [$block findNet ${port}_padded_$index]
  }
  estimate_parasitics -placement
}

set pad_master [$db findMaster BUFx4_ASAP7_75t_L]

# clk drives its tree through one pad as well, so that the two clock pins
# load the chip's driver alike. With the tree on the pin, a BUFx2 there took
# 34 ps longer on clk than on cfg_clk at SS (run 11), a skew between the
# trees that the timing views, read at ideal pins, do not have.
set leaves {}
pad_root $block $pad_master clk 1
lappend leaves clk_pad_0

set unpadded [dict create slow [bridge_difference slow] fast [bridge_difference fast]]
set trial {}
foreach count {1 3} {
  pad_root $block $pad_master cfg_clk $count
  foreach corner {slow fast} {
    dict set trial $count $corner [bridge_difference $corner]
  }
  unpad_root $block cfg_clk $count
}
set step {}
set offset {}
foreach corner {slow fast} {
  dict set step $corner [expr {([dict get $trial 1 $corner] - [dict get $trial 3 $corner]) / 2.0}]
  dict set offset $corner [expr {[dict get $trial 1 $corner] + [dict get $step $corner]}]
}
set pads 0
set worst [expr {max(abs([dict get $unpadded slow]), abs([dict get $unpadded fast]))}]
for {set count 1} {$count <= 40} {incr count} {
  set left 0.0
  foreach corner {slow fast} {
    set left [expr {max($left, abs([dict get $offset $corner] - $count * [dict get $step $corner]))}]
  }
  if {$left < $worst} {
    set pads $count
    set worst $left
  }
}
if {$pads} {
  pad_root $block $pad_master cfg_clk $pads
  for {set index 0} {$index < $pads} {incr index} {
    lappend leaves cfg_clk_pad_$index
  }
}
puts [format "clock balance: %d pad buffers on cfg_clk, a pad adds %.1f ps slow and %.1f ps fast" $pads [dict get $step slow] [dict get $step fast]]

# Macro clock leaves, once the trees are balanced. Each macro gets a buffer
# of its own beside its clock pins, first tapped about 50 ps (fast corner)
# ahead of the registers that launch into the macro. The lead is then set
# from the macro's own slacks: the clock moves later by what input hold
# leaves over the repair margin, past the few pins that may take hold
# buffers of their own, and no further than balances setup into and out of
# the macro.
set first_lead 50.0
# Global route found macro input hold 13.4 ps worse than the tree stage on
# average in run 16 (data paths 10.2 ps faster, the macro clocks 3.3 ps later
# against their launching registers), and added 184 hold buffers there. The
# macro clocks keep that allowance above the repair margin.
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + $::env(MACRO_HOLD_ALLOWANCE_PS)}]
set hold_pins $::env(MACRO_HOLD_PINS)
# the port net itself is left out: its pad matches the load of the two clock pins
set ::macro_taps [lrange [tree_nets $block clk] 1 end]
set macro_lines {}
set leaf_master $pad_master
dict for {macro entries} $::macro_clock_pins {
  set name [plain [$macro getName]]
  set launching [launching_registers $macro]
  if {![llength $launching]} {
    error "macro clocks: no register launches into $name"
  }

  # just outside the pin edge, level with the clock pins
  set pin_y 0
  set pin_x 0
  foreach entry $entries {
    set box [[lindex $entry 0] getBBox]
    incr pin_x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $entries]}]
    incr pin_y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $entries]}]
  }
  set macro_box [$macro getBBox]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] - 2 * $micron - [$leaf_master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + 2 * $micron}]
  }
  set leaf [odb::dbInst_create $block $leaf_master macro_clock_leaf_[safe $name]]
  $leaf setLocation $x $pin_y
  $leaf setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block macro_clock_[safe $name]]
  $leaf_net setSigType CLOCK
  [$leaf findITerm Y] connect $leaf_net
  foreach entry $entries {
    [lindex $entry 0] connect $leaf_net
  }
  set branch [odb::dbInst_create $block $leaf_master macro_clock_branch_[safe $name]]
  $branch setLocation $x $pin_y
  $branch setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block macro_clock_tap_[safe $name]]
  $branch_net setSigType CLOCK
  [$branch findITerm Y] connect $branch_net
  [$leaf findITerm A] connect $branch_net
  set macro_pin [pin_name [lindex $entries 0 0]]

  set registers_fast [mean_arrival $launching fast]
  set tap [tap_branch $branch $macro_pin $x $pin_y [expr {$registers_fast - $first_lead}]]
  set reached [lindex $tap 0]

  # the slow corner moves the leaf by a larger step than the fast one
  set lead_slow [expr {[mean_arrival $launching slow] - [arrival $macro_pin slow]}]
  set lead_fast [expr {$registers_fast - $reached}]
  set ratio [expr {$lead_fast > 10.0 ? max(1.0, $lead_slow / $lead_fast) : 1.5}]
  lassign [macro_slacks $macro] setup_in setup_out holds
  set hold_room [expr {[llength $holds] > $hold_pins ? [lindex $holds $hold_pins] - $hold_margin : 1e9}]
  set setup_room [expr {($setup_out - $setup_in) / 2.0 / $ratio}]
  set shift [expr {min($hold_room, $setup_room)}]
  puts [format "macro clocks: %s first lead %.1f ps fast, %.1f slow; setup in %.1f, out %.1f; hold room %.1f; moved %.1f ps later" $name $lead_fast $lead_slow $setup_in $setup_out $hold_room $shift]
  # aim short of the hold limit by the tap search's tolerance, never past it
  if {abs($shift) >= 8.0} {
    set tap [tap_branch $branch $macro_pin $x $pin_y [expr {$reached + $shift - 8.0}] [expr {$reached + $hold_room}]]
  }
  lappend leaves [$leaf getName] [$branch getName]
  lassign $tap reached tap_net load tap_shift
  dict set macro_lines $name [list $macro_pin $launching [$tap_net getName] $macro $load $tap_shift]
}
puts "macro clocks: [dict size $macro_lines] branch and leaf buffer pairs"

# Registers on port paths must lie within 30 ps of the mean clock arrival at
# every corner (the specification's), and in the shift mode every register
# is on one. The builder balances gated branches coarsely, so each register
# of clk beyond the tree stage's own limit at any loaded corner moves with
# the highest cell above it whose registers all lie on its side of the mean
# at every corner or, where none can move, with the lowest cell whose
# registers lie on its side on average where it is beyond the limit. Sizing
# up each leaf under a late buffer instead would load that buffer further
# and make all of its leaves later.
proc flavour {master direction} {
  set order {SL L R}
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} {
    return ""
  }
  set index [expr {[lsearch $order $vt] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return $stem[lindex $order $index]
}

proc set_master {inst master} {
  set before [[$inst getMaster] getName]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [get_cells [$inst getName]] $master
  $inst setDoNotTouch $held
  puts "branch balance: [plain [$inst getName]] $before -> $master"
  lappend ::branch_swaps "[plain [$inst getName]] $before $master"
}

proc other_size {master direction} {
  set sizes {BUFx4f BUFx6f BUFx12f BUFx16f BUFx24}
  if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_.*)$} $master -> size rest]} {
    return ""
  }
  set index [expr {[lsearch $sizes $size] + ($direction eq "faster" ? 1 : -1)}]
  if {[lsearch $sizes $size] < 0 || $index < 0 || $index >= [llength $sizes]} {
    return ""
  }
  return [lindex $sizes $index]$rest
}

# a buffer that drives one other buffer and nothing else only delays the
# clock, and the builder adds chains of them to match insertion
proc delay_stage {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  expr {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]}
}

proc bypass {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set load [lindex [lmap iterm [$output getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}] 0]
  set record [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] $input [$output getName] $load]
  $load disconnect
  $load connect $input
  puts "branch balance: [plain [$inst getName]] [[$inst getMaster] getName] removed"
  lappend ::branch_swaps "[plain [$inst getName]] [[$inst getMaster] getName] removed"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return $record
}

proc restore {name master location input output_name load} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $load disconnect
  $load connect $output
  puts "branch balance: [plain $name] $master put back"
  lappend ::branch_swaps "[plain $name] removed $master"
}

# One step of a clock cell towards an earlier or a later arrival: another
# flavour, then for an earlier one a delay stage taken out or a larger
# buffer, for a later one a smaller buffer. Clock gates only change flavour.
# Returns how to undo the step, or nothing where no step is left.
proc step {inst direction} {
  set master [[$inst getMaster] getName]
  set other [flavour $master $direction]
  if {$other ne ""} {
    set_master $inst $other
    return [list set_master $inst $master]
  }
  if {[string match ICG* $master]} {
    return ""
  }
  if {$direction eq "faster" && [delay_stage $inst]} {
    return [list restore {*}[bypass $inst]]
  }
  set other [other_size $master $direction]
  if {$other ne ""} {
    set_master $inst $other
    return [list set_master $inst $master]
  }
  return ""
}

# the worst slew at the pins that a cell's output drives, either edge, at the
# slow corner
proc load_slew {inst} {
  set worst 0.0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [pin_name $iterm]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $worst
}

# Parasitics are estimated again each round, because a resized cell drops
# those of its nets and its loads then read as bare pins, far early. A cell
# moves at most once a round, and never together with a cell above or below
# it. A slowed cell whose loads exceed the slew limit at the slow corner is
# put back and left alone, since a shrunk branch buffer can break the clock
# slew limit once routed. A round that leaves the worst register further
# from the mean is undone, and the balance ends there.
proc balance_branches {limit slew_limit fixed_names} {
  set fixed [lmap name $fixed_names {[ord::get_db_block] findInst $name}]
  set held {}
  set undo {}
  set best 1e9
  for {set round 0} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set registers [clock_registers clk]
    set offsets [clock_offsets $registers clk]
    lassign [offset_range $registers $offsets] earliest latest
    set worst [expr {max(-[lindex $earliest 0], [lindex $latest 0])}]
    puts [format "branch balance: registers from %+.1f ps (%s, %s) to %+.1f ps (%s, %s) about the mean" \
      {*}$earliest {*}$latest]
    if {$worst > $best} {
      foreach change [lreverse $undo] {
        {*}$change
      }
      estimate_parasitics -placement
      puts [format "branch balance: the last round left %.1f ps against %.1f ps before it, and is undone" $worst $best]
      return
    }
    set best $worst
    set undo {}
    if {$worst <= $limit || $round == 4} {
      return
    }

    set sides [branch_sides $registers $offsets]
    set moved {}
    set above {}
    set slowed {}
    foreach register $registers times $offsets {
      if {[tcl::mathfunc::max {*}$times] > $limit} {
        set direction faster
        set side late
      } elseif {[tcl::mathfunc::min {*}$times] < -$limit} {
        set direction slower
        set side early
      } else {
        continue
      }
      set cells [lindex $register 1]
      if {[llength [lmap cell $cells {if {[dict exists $moved $cell]} {set cell} else continue}]]} continue
      foreach cell [movers $cells $sides $side $times $limit] {
        if {$cell in $fixed || [dict exists $above $cell]} continue
        if {$direction eq "slower" && [dict exists $held $cell]} continue
        set master [[$cell getMaster] getName]
        set change [step $cell $direction]
        if {$change eq ""} continue
        lappend undo $change
        dict set moved $cell 1
        foreach upper [lrange $cells [expr {[lsearch -exact $cells $cell] + 1}] end] {
          dict set above $upper 1
        }
        if {$direction eq "slower"} {
          dict set slowed $cell $master
        }
        break
      }
    }
    if {![llength $undo]} {
      return
    }
    if {[dict size $slowed]} {
      estimate_parasitics -placement
    }
    dict for {inst master} $slowed {
      set slew [load_slew $inst]
      if {$slew > $slew_limit} {
        set_master $inst $master
        dict set held $inst 1
        puts [format "branch balance: [plain [$inst getName]] back to %s for %.1f ps of slew at its loads" $master $slew]
      }
    }
  }
}

# Input port registers, clocked early. Their minimum input delay is 0 at the
# mean clock arrival, so a leaf that the builder left late costs hold buffers
# on every port bit. A leaf whose registers are mostly input port registers
# is driven from one level up the tree, through a lead buffer set beside the
# driver of that net like a macro's branch. Trial 14d hung the leaf buffers
# on that net directly, and each moved the net's other sinks by 4.5 to 6.1 ps;
# trial 14e's BUFx4 leads, LVT, were slower than the level they skipped. A
# lead is kept where it brings its registers earlier at every corner, they
# stay within the tree stage's limit of the mean at every corner, and the
# other sinks of its net move by no more than a macro tap may.
proc input_port_registers {} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set pending {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [regexp {^(in_valid|in_first|in_data|out_ready)} [$bterm getName]]} {
      lappend pending [$bterm getNet]
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$inst findITerm CLK] ne "NULL"} {
        dict set found $inst 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# offsets of clk's registers from their mean at each loaded corner, by pin
proc clk_offsets {} {
  set registers [clock_registers clk]
  set result {}
  foreach register $registers times [clock_offsets $registers clk] {
    dict set result [get_full_name [lindex $register 0]] $times
  }
  return $result
}

# mean offset of some clock pins (ODB names) at each corner, and the earliest
# over every pin and corner
proc pins_offset {offsets names} {
  set found [lmap name $names {plain $name}]
  set found [lmap name $found {if {[dict exists $offsets $name]} {dict get $offsets $name} else continue}]
  set means {}
  for {set index 0} {$index < [llength $::env(CORNERS)]} {incr index} {
    lappend means [expr {[tcl::mathop::+ {*}[lmap times $found {lindex $times $index}]] / [llength $found]}]
  }
  list $means [tcl::mathfunc::min {*}[concat {*}$found]]
}

proc lead_input_leaves {limit allowed} {
  set registers [input_port_registers]
  set leaves {}
  dict for {inst unused} $registers {
    set net [[$inst findITerm CLK] getNet]
    dict incr leaves $net
  }
  dict for {net count} $leaves {
    set sinks [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    set driver [$net getFirstOutput]
    if {$count < 0.8 * [llength $sinks] || $driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} continue
    set leaf_input [$leaf findITerm A]
    set parent [$leaf_input getNet]
    set above [$parent getFirstOutput]
    if {$above eq "NULL" || ![string match BUF* [[[$above getInst] getMaster] getName]]} continue
    set grandparent [[[$above getInst] findITerm A] getNet]
    set pins [lmap iterm $sinks {pin_name $iterm}]
    set before [lindex [pins_offset [clk_offsets] $pins] 0]
    set others {}
    foreach iterm [$grandparent getITerms] {
      if {[$iterm isInputSignal]} {
        dict set others [pin_name $iterm] [arrival [pin_name $iterm] slow]
      }
    }
    set name input_port_lead_[safe [$net getName]]
    set lead [odb::dbInst_create [ord::get_db_block] $::lead_master $name]
    $lead setLocation {*}[[$above getInst] getLocation]
    $lead setPlacementStatus PLACED
    set lead_net [odb::dbNet_create [ord::get_db_block] ${name}_clock]
    $lead_net setSigType CLOCK
    [$lead findITerm A] connect $grandparent
    [$lead findITerm Y] connect $lead_net
    $leaf_input disconnect
    $leaf_input connect $lead_net
    estimate_parasitics -placement
    lassign [pins_offset [clk_offsets] $pins] after earliest
    set shift 0.0
    dict for {pin time} $others {
      set shift [expr {max($shift, abs([arrival $pin slow] - $time))}]
    }
    set earlier [expr {[llength [lmap a $after b $before {if {$a < $b} {set a} else continue}]] == [llength $after]}]
    set kept [expr {$earlier && $earliest >= -$limit && $shift <= $allowed}]
    set before [tcl::mathfunc::max {*}$before]
    set after [tcl::mathfunc::max {*}$after]
    puts [format "input ports: %s, %d of %d sinks, %+.1f to %+.1f ps about the mean at the latest corner, earliest %+.1f ps, %.1f ps shift on %s, %s" \
      [$net getName] $count [llength $sinks] $before $after $earliest $shift [$grandparent getName] [expr {$kept ? "kept" : "undone"}]]
    lappend ::input_leads [format "%s %d %d %.1f %.1f %.2f %s" [$net getName] $count [llength $sinks] $before $after $shift [expr {$kept ? "kept" : "undone"}]]
    if {$kept} {
      lappend ::lead_buffers $name
    } else {
      $leaf_input disconnect
      $leaf_input connect $parent
      odb::dbInst_destroy $lead
      odb::dbNet_destroy $lead_net
      estimate_parasitics -placement
    }
  }
}

# A register that the builder hung on a net above the leaves, beside two or
# more leaf buffers, arrives a whole level before its neighbours. It moves to
# the output of the nearest of those leaf buffers.
proc rehang_strays {clock} {
  set nets {}
  foreach register [clock_registers $clock] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [lindex $register 0]]]
    dict set nets [[$inst findITerm CLK] getNet] 1
  }
  set moved 0
  foreach net [dict keys $nets] {
    if {$net eq "NULL"} continue
    set leaves {}
    set strays {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set registers 0
        foreach load [$output getITerms] {
          if {[[$load getMTerm] getName] eq "CLK" && ![string match ICG* [[[$load getInst] getMaster] getName]]} {
            incr registers
          }
        }
        if {$registers} {
          lappend leaves $inst
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        lappend strays $iterm
      }
    }
    if {[llength $leaves] < 2} continue
    foreach iterm $strays {
      lassign [[$iterm getInst] getLocation] x y
      set nearest ""
      set best 1e12
      foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $leaf
        }
      }
      $iterm disconnect
      $iterm connect [[$nearest findITerm Y] getNet]
      puts "stray registers: [plain [pin_name $iterm]] from [plain [$net getName]] to [plain [$nearest getName]]"
      lappend ::strays "[plain [pin_name $iterm]] [plain [$net getName]] [plain [$nearest getName]]"
      incr moved
    }
  }
  if {$moved} {
    estimate_parasitics -placement
  }
}

set ::strays {}
rehang_strays clk

set ::input_leads {}
set ::lead_buffers {}
set ::lead_master [$db findMaster BUFx8_ASAP7_75t_SL]
if {$::env(INPUT_PORT_LEAD)} {
  lead_input_leaves $::env(CTS_PORT_SKEW_PS) $::env(MACRO_TAP_SHIFT_PS)
}
lappend leaves {*}$::lead_buffers

set ::branch_swaps {}
balance_branches $::env(CTS_PORT_SKEW_PS) $::env(CTS_BRANCH_SLEW_PS) $leaves

# supplies first: global_connect skips cells marked dont_touch (ODB-0383)
global_connect
set_dont_touch [get_cells $leaves]

# constraints again, now with the port delays against the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# The core's input ports are repaired for more hold than sign-off asks,
# because their paths lose up to 11 ps of hold at the fast corner between the
# global route estimate and the routed layout. The later stages take this
# from the tree stage's constraints.
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::env(FLOW_INPUT_HOLD_PS)}] \
  [get_ports {rst_n in_valid in_first in_data[*] out_ready}]
estimate_parasitics -placement
source $::env(BLOCK_FLOW_DIR)/scan_restitch.tcl
check_constraints 4_1_cts

# clock figures
set clock_report [open $::env(REPORTS_DIR)/4_clock_tree.rpt w]
puts $clock_report "clock insertion and skew at the registers (ps): clock, corner, mean, earliest, latest"
foreach clock {clk cfg_clk} {
  foreach corner {slow fast} {
    set times [lmap pin [clock_pins $clock] {arrival $pin $corner}]
    puts $clock_report [format "%s %s %.1f %.1f %.1f" $clock $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
puts $clock_report "\nregisters about their clock's mean, as sign-off reads them (ps): clock, corner, earliest, latest"
report_spread $clock_report {clk cfg_clk}
puts $clock_report "\nclock tree cells by master, from the clock port through buffers and clock gates: clock, master, count"
foreach clock {clk cfg_clk} {
  set masters {}
  set pending [list [[$block findBTerm $clock] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ni {A CLK}} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [$inst findITerm Y]
      } elseif {[string match ICG* $master]} {
        set output [$inst findITerm GCLK]
      } else {
        continue
      }
      dict incr masters $master
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  foreach master [lsort [dict keys $masters]] {
    puts $clock_report "$clock $master [dict get $masters $master]"
  }
}
puts $clock_report "\ninput port leaves led from one level up: leaf net, input port registers, sinks, mean about the clock mean before and after (ps), shift on the new net (ps), outcome"
foreach lead $::input_leads {
  puts $clock_report $lead
}
puts $clock_report "\nregisters moved from a net above the leaves to a leaf: clock pin, net, leaf buffer"
foreach stray $::strays {
  puts $clock_report $stray
}
puts $clock_report "\nbranch balance: cell, from, to"
foreach swap $::branch_swaps {
  puts $clock_report $swap
}
puts $clock_report "\nmacro clock taps: macro, tap net, load added (fF), largest arrival shift at the tap net's other sinks, slow corner (ps)"
dict for {name line} $macro_lines {
  lassign $line macro_pin launching tap macro load tap_shift
  puts $clock_report [format "%s %s %.2f %.2f" $name $tap $load $tap_shift]
}
puts $clock_report "\nmacro clock lead over the launching registers (ps): macro, tap net, corner, leaf arrival, registers' mean, lead"
dict for {name line} $macro_lines {
  lassign $line macro_pin launching tap
  foreach corner {slow fast} {
    set reached [arrival $macro_pin $corner]
    set registers [mean_arrival $launching $corner]
    puts $clock_report [format "%s %s %s %.1f %.1f %.1f" $name $tap $corner $reached $registers [expr {$registers - $reached}]]
  }
}
proc report_macro_slacks {channel title macro_lines} {
  puts $channel "\nmacro slacks $title (ps): macro, setup in and out at the slow corner, least input hold at the fast corner"
  dict for {name line} $macro_lines {
    lassign [macro_slacks [lindex $line 3]] setup_in setup_out holds
    puts $channel [format "%s %.1f %.1f %.1f" $name $setup_in $setup_out [lindex $holds 0]]
  }
}
report_macro_slacks $clock_report "before repair" $macro_lines
puts $clock_report "\ncfg_bridge registers, clk mean less cfg_clk mean (ps): corner, before padding, after $pads pads"
foreach corner {slow fast} {
  puts $clock_report [format "%s %.1f %.1f" $corner [dict get $unpadded $corner] [bridge_difference $corner]]
}
close $clock_report
puts [exec cat $::env(REPORTS_DIR)/4_clock_tree.rpt]

# repair at both corners against the built tree
report_placed_timing 4_1_cts_before_repair
set before [llength [$block getInsts]]
repair_timing_helper
puts "repair: [expr {[llength [$block getInsts]] - $before}] cells added"
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_placed_timing 4_1_cts
set clock_report [open $::env(REPORTS_DIR)/4_clock_tree.rpt a]
report_macro_slacks $clock_report "after repair" $macro_lines
close $clock_report
report_worst_slack -min -digits 1
report_tns -min -digits 1

# static drop of the tree-stage database, fed over every M7 strap with the
# timer's default activity: a reading to compare trees, not sign-off's figure
foreach {net volts} [list VDD $::env(TC_VOLTAGE) VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -corner slow -voltage_file $::env(REPORTS_DIR)/4_ir_$net.csv
  set worst {}
  set file [open $::env(REPORTS_DIR)/4_ir_$net.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    set drop [expr {abs($voltage - $volts)}]
    if {![llength $worst] || $drop > [lindex $worst 0]} {
      set worst [list $drop $inst $x $y]
    }
  }
  close $file
  puts [format "tree-stage drop on %s: %.2f mV at %s (%s, %s)" $net [expr {1000 * [lindex $worst 0]}] {*}[lrange $worst 1 end]]
}
