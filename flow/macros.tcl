set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]

# data banks and coefficient macros, by master and instance path
set banks {}
set coefficients {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeregfile_128x64"} {
    if {![regexp {bank(?:_|\\?\[)(\d+)} $name -> index]} {
      error "macros: cannot tell the bank number of $name"
    }
    dict set banks $index $inst
  } elseif {$master eq "fakeram_256x128"} {
    if {![regexp {coef(?:_|\\?\[)(\d+)} $name -> index]} {
      error "macros: cannot tell the coefficient macro of $name"
    }
    dict set coefficients $index $inst
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7} || [lsort -integer [dict keys $coefficients]] ne {0 1}} {
  error "macros: expected banks 0 to 7 and coefficient macros 0 and 1, found banks [dict keys $banks] and [dict keys $coefficients]"
}

set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $micron}]
set bank_height [expr {double([$bank_master getHeight]) / $micron}]
set coefficient_width [expr {double([[[dict get $coefficients 0] getMaster] getWidth]) / $micron}]
set pair_width [expr {2.0 * $bank_width}]

# the south row holds C0, two bank pairs of half 0, two of half 1 and C1, with
# five gaps: the outer two open towards the core, a channel inside each half
# and the center channel below the butterflies
set free [expr {$core_right - $core_left - 2.0 * $coefficient_width - 4.0 * $pair_width}]
set channel 16.0
set center 20.0
set outer [expr {($free - 2.0 * $channel - $center) / 2.0}]
if {$outer < $channel} {
  set channel [expr {$free / 5.0}]
  set center $channel
  set outer $channel
}
puts "macros: gaps along the south edge [format {%.2f %.2f %.2f %.2f %.2f} $outer $channel $center $channel $outer] um"

# x on the site grid, unless the macro must abut an edge or its partner
proc put_macro {inst x y orientation {snap 1}} {
  if {$snap} {
    set x [expr {round($x / 0.054) * 0.054}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# coefficient macros at the west and east edges, pins facing inward
put_macro [dict get $coefficients 0] $core_left $core_bottom MY
put_macro [dict get $coefficients 1] [expr {$core_right - $coefficient_width}] $core_bottom R0 0

# bank pairs back to back, pins towards the channels on either side
set x [expr {$core_left + $coefficient_width + $outer}]
foreach {west east} {0 1 2 3 4 5 6 7} gap [list $channel $center $channel 0] {
  put_macro [dict get $banks $west] $x $core_bottom R0
  set back [expr {double([[[dict get $banks $west] getBBox] xMax]) / $micron}]
  put_macro [dict get $banks $east] $back $core_bottom MY 0
  set x [expr {$x + $pair_width + $gap}]
}

# soft blockages keep logic out of the channels between pairs, which carry the
# pin traffic of two banks; buffers may still go there
set row {}
foreach index {0 1 2 3 4 5 6 7} {
  set box [[dict get $banks $index] getBBox]
  lappend row [list [$box xMin] [$box xMax]]
}
foreach {left right} {1 2 3 4 5 6} {
  set x_min [lindex $row $left 1]
  set x_max [lindex $row $right 0]
  set y_min [$core yMin]
  set y_max [expr {[$core yMin] + [$bank_master getHeight]}]
  set blockage [odb::dbBlockage_create $block $x_min $y_min $x_max $y_max]
  $blockage setSoft
  puts "macros: soft blockage between banks $left and $right, [format %.2f [expr {double($x_max - $x_min) / $micron}]] um wide"
}
