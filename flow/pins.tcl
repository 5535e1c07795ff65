set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $micron}]
set die_width [expr {double([$die dx]) / $micron}]
set die_top [expr {double([$die yMax]) / $micron}]

# pin order file: section and port bit, west to east
set sections {west {} center {} east {}}
set listed {}
set order [open $::env(PIN_ORDER_FILE)]
while {[gets $order line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {[llength $line] != 2 || [lindex $line 0] ni {west center east}} {
    error "pins: cannot read '$line' in $::env(PIN_ORDER_FILE)"
  }
  lassign $line section pin
  if {[dict exists $listed $pin]} {
    error "pins: $pin is listed twice in $::env(PIN_ORDER_FILE)"
  }
  dict set listed $pin 1
  dict lappend sections $section $pin
}
close $order

# the file and the netlist must name the same ports
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  dict set ports [$bterm getName] 1
}
set missing {}
foreach pin [dict keys $ports] {
  if {![dict exists $listed $pin]} { lappend missing $pin }
}
set extra {}
foreach pin [dict keys $listed] {
  if {![dict exists $ports $pin]} { lappend extra $pin }
}
if {[llength $missing] || [llength $extra]} {
  error "pins: ports missing from the pin order file: [lrange $missing 0 9] ([llength $missing]); listed but not ports: [lrange $extra 0 9] ([llength $extra])"
}

# each section takes a third of the north edge, pins evenly spaced on M5 tracks
set pin_layer M5
set track_offset 0.012
set track_pitch 0.048
set third [expr {$die_width / 3.0}]
set index 0
foreach section {west center east} {
  set pins [dict get $sections $section]
  set slot [expr {$third / [llength $pins]}]
  set start [expr {$die_left + $index * $third + $slot / 2.0}]
  foreach pin $pins {
    set x [expr {$track_offset + round(($start - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $pin -layer $pin_layer -location [list $x $die_top] -pin_size {0.024 0.192} -force_to_die_boundary
    set start [expr {$start + $slot}]
  }
  puts "pins: [llength $pins] pins in the $section third, [format %.3f $slot] um apart"
  incr index
}
