source $::env(BLOCK_FLOW_DIR)/checks.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

# clock of each scan flip-flop, as the swap listed it
set instances {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
  }
}
set domains {}
set listing [open $::env(RESULTS_DIR)/2_scan_flops.txt]
while {[gets $listing line] >= 0} {
  if {[string match #* $line]} continue
  lassign $line name clock
  if {![dict exists $instances $name]} {
    error "scan stitch: $name of the swap's list is not a scan flip-flop here"
  }
  dict lappend domains $clock [dict get $instances $name]
}
close $listing
set listed [llength [concat {*}[dict values $domains]]]
if {$listed != [dict size $instances]} {
  error "scan stitch: the swap listed $listed scan flip-flops, the placement has [dict size $instances]"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# equal shares of a list, the first ones one longer
proc split_even {items parts} {
  set shares {}
  set start 0
  for {set i 0} {$i < $parts} {incr i} {
    set size [expr {[llength $items] / $parts + ($i < [llength $items] % $parts)}]
    lappend shares [lrange $items $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $shares
}

# serpentine through one region, from its north band down. The band height
# sqrt(3 A / n) keeps the sum of band lengths and zigzags smallest.
proc serpentine {insts} {
  set points {}
  foreach inst $insts {
    lappend points [list $inst {*}[centre $inst]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set area [expr {max(1.0, double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]))}]
  set band [expr {max(1.0, sqrt(3.0 * $area / [llength $points]))}]
  set top [tcl::mathfunc::max {*}$ys]
  set bands {}
  foreach point $points {
    dict lappend bands [expr {int(($top - [lindex $point 2]) / $band)}] $point
  }
  set order {}
  foreach index [lsort -integer [dict keys $bands]] {
    set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
    foreach point [lsort -integer -index 1 $direction [dict get $bands $index]] {
      lappend order [lindex $point 0]
    }
  }
  return $order
}

proc by_x {insts} {
  lmap point [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[centre $inst]}]] {lindex $point 0}
}

proc by_y_decreasing {insts} {
  lmap point [lsort -integer -decreasing -index 2 [lmap inst $insts {list $inst {*}[centre $inst]}]] {lindex $point 0}
}

# chain plan: cfg_clk flip-flops on chains of their own, as many as their
# share of all flip-flops, at least one
set configuration [dict get $domains cfg_clk]
set core [dict get $domains clk]
set configuration_chains [expr {max(1, round(double($chain_count) * [llength $configuration] / $listed))}]
set core_chains [expr {$chain_count - $configuration_chains}]

# core chains: columns of equal count west to east, each cut into regions of
# equal count north to south
set columns 5
if {$core_chains % $columns} {
  error "scan stitch: $core_chains clk chains do not split into $columns columns"
}
set chains {}
foreach column [split_even [by_x $core] $columns] {
  foreach region [split_even [by_y_decreasing $column] [expr {$core_chains / $columns}]] {
    lappend chains [list clk [serpentine $region]]
  }
}
foreach region [split_even [by_x $configuration] $configuration_chains] {
  lappend chains [list cfg_clk [serpentine $region]]
}

# a chain must not end on a synchronizer's first stage (data straight from
# a register of the other clock), because that stage would then drive
# scan_out as well as its second stage, which the crossing check fails; the
# last flip-flop that is no first stage moves to the chain's end
set clock_of {}
dict for {clock insts} $domains {
  foreach inst $insts {
    dict set clock_of $inst $clock
  }
}
proc crossing_first_stage {inst clock_of} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[dict exists $clock_of $driver] && [dict get $clock_of $driver] ne [dict get $clock_of $inst]} {
      return 1
    }
  }
  return 0
}
set chains [lmap chain $chains {
  lassign $chain clock order
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [crossing_first_stage [lindex $order $last] $clock_of]} {
    incr last -1
  }
  if {$last == 0} {
    error "scan stitch: every flip-flop of a $clock chain is a synchronizer's first stage"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  list $clock $order
}]

# port buffers, placed under their pins
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
proc port_buffer {block master name bterm} {
  set buffer [odb::dbInst_create $block $master $name]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {[$pin xMin] - [$master getWidth] / 2}] [expr {[$core yMax] - 2 * [$master getHeight]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# stitch: scan_in[i] -> buffer -> SI ... QN -> SI ... last QN -> buffer -> scan_out[i].
# each link inverts, because SDFH has only QN
set stitched 0
set chain_file [open $::env(RESULTS_DIR)/3_scan_chains.txt w]
puts $chain_file "# generated by flow/scan_stitch.tcl: scan chains in shift order"
puts $chain_file "# chain INDEX CLOCK LENGTH, then flop INDEX POSITION INSTANCE INVERSION, position 0 next to scan_in"
puts $chain_file "# every link goes from QN to SI, so position p holds the bit from scan_in inverted p times (INVERSION = p mod 2),"
puts $chain_file "# and a bit leaves at scan_out inverted LENGTH times"
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [lindex $chains $index] clock order

  set input_port [$block findBTerm "scan_in\[$index\]"]
  set output_port [$block findBTerm "scan_out\[$index\]"]
  if {$input_port eq "NULL" || $output_port eq "NULL"} {
    error "scan stitch: no port scan_in\[$index\] or scan_out\[$index\]"
  }

  set input_buffer [port_buffer $block $buffer_master scan_input_$index $input_port]
  [$input_buffer findITerm A] connect [$input_port getNet]
  set link [odb::dbNet_create $block scan_chain_${index}_head]
  [$input_buffer findITerm Y] connect $link

  puts $chain_file "chain $index $clock [llength $order]"
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $link
    set link [[$inst findITerm QN] getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block scan_chain_${index}_link_$position]
      [$inst findITerm QN] connect $link
    }
    puts $chain_file "flop $index $position [string map {\\ {}} [$inst getName]] [expr {$position % 2}]"
    incr position
  }

  # the RTL ties scan_out low; the tie goes
  set output_net [$output_port getNet]
  foreach iterm [$output_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan stitch: scan_out\[$index\] is driven by [$tie getName], not a tie cell"
    }
    if {[llength [[$iterm getNet] getITerms]] == 1} {
      odb::dbInst_destroy $tie
    } else {
      $iterm disconnect
    }
  }
  set output_buffer [port_buffer $block $buffer_master scan_output_$index $output_port]
  [$output_buffer findITerm A] connect $link
  [$output_buffer findITerm Y] connect $output_net
  incr stitched [llength $order]
}
close $chain_file

# every scan input now has a driver
set open {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend open [$inst getName]
  }
}
if {[llength $open] || $stitched != $listed} {
  error "scan stitch: $stitched of $listed flip-flops stitched, [llength $open] SI pins open, such as [lrange $open 0 4]"
}
set lengths [lmap chain $chains {llength [lindex $chain 1]}]
puts "scan stitch: $stitched flip-flops in $chain_count chains, $core_chains on clk and $configuration_chains on cfg_clk, lengths $lengths"

global_connect
estimate_parasitics -placement
check_constraints 3_3_place_gp
report_placed_timing 3_3_place_gp
