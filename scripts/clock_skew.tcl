set root [file normalize [file join [file dirname [info script]] ..]]
set misses 0

proc miss {text} {
  global misses
  puts "MISS: $text"
  incr misses
}

proc finish {} {
  global misses
  if {$misses > 0} {
    puts "clock-skew: FAIL, $misses misses"
    exit 1
  }
  puts "clock-skew: PASS"
  exit 0
}

# openroad passes no arguments to a script, so they come as environment
# variables (CLOCK_SKEW_SPEF is optional)
foreach name {CLOCK_SKEW_DB CLOCK_SKEW_CORNER CLOCK_SKEW_LIMIT_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    miss "$name is not set"
  }
}
if {$misses > 0} {
  finish
}
set database $::env(CLOCK_SKEW_DB)
set corner $::env(CLOCK_SKEW_CORNER)
set limit $::env(CLOCK_SKEW_LIMIT_PS)
if {![string is double -strict $limit]} {
  miss "limit $limit is not a number"
}
if {![file exists $database]} {
  miss "no database $database"
}
if {$corner ni {slow fast}} {
  miss "corner $corner is neither slow nor fast"
  finish
}

# one corner in the session, from the flow's own lists
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set variable [string toupper $corner]_LIB_FILES
foreach name {MAKEFLAGS MFLAGS MAKELEVEL} {
  unset -nocomplain ::env($name)
}
if {[catch {exec make -s --no-print-directory -f $flow_home/Makefile DESIGN_CONFIG=$root/flow/config.mk print-$variable} listing]} {
  miss "the flow gives no $variable: [lindex [split $listing \n] 0]"
  finish
}
if {![regexp "^$variable: (.+)\$" [lindex [split [string trim $listing] \n] end] -> libraries]} {
  miss "unparsed line from the flow: $listing"
  finish
}
foreach library $libraries {
  if {![file exists $library]} {
    miss "no Liberty file $library"
  }
}
if {$misses > 0} {
  finish
}
foreach library $libraries {
  read_liberty $library
}
read_db $database
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
  miss "Liberty time unit is [sta::unit_scale time] s, not 1 ps"
  finish
}
if {[llength [get_cells -quiet clkbuf_*]] == 0} {
  miss "$database has no clock tree"
  finish
}

# constraints, then parasitics
source $flow_home/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source $root/flow/cdeq_engine.func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SKEW_SPEF)] && $::env(CLOCK_SKEW_SPEF) ne ""} {
  if {![file exists $::env(CLOCK_SKEW_SPEF)]} {
    miss "no SPEF $::env(CLOCK_SKEW_SPEF)"
    finish
  }
  read_spef $::env(CLOCK_SKEW_SPEF)
  set parasitics "SPEF $::env(CLOCK_SKEW_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires on M5"
}

# arrival of the rising edge at each cfg_bridge register, midway between early and late
puts "clock arrival at the cfg_bridge registers, $corner corner, $parasitics (ps)"
set means {}
foreach clock {clk cfg_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {![string match cfg_bridge.* $name]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      miss "no arrival at $name: '$early' '$late'"
      continue
    }
    set arrival [expr {($early + $late) / 2.0}]
    lappend arrivals $arrival
    puts [format "%-8s %-64s %7.1f" $clock [file dirname $name] $arrival]
  }
  if {[llength $arrivals] == 0} {
    miss "no $clock register in cfg_bridge"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set means $clock $mean
  puts [format "%-8s %d registers, mean %.1f, from %.1f to %.1f" $clock [llength $arrivals] $mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

if {[dict size $means] == 2} {
  set skew [expr {[dict get $means cfg_clk] - [dict get $means clk]}]
  puts [format "cfg_clk minus clk at cfg_bridge, %s corner: %.1f ps, limit %s ps" $corner $skew $limit]
  if {abs($skew) > $limit} {
    miss [format "skew between the trees at cfg_bridge is %.1f ps at the %s corner, above %s ps" $skew $corner $limit]
  }
}
finish
