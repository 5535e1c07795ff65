# Every pattern of an object query must match something, or reading the
# constraints stops: a constraint on nothing would pass silently otherwise.
set ::guarded_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc guard_queries {} {
  foreach query $::guarded_queries {
    rename ::$query ::unguarded_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set options {}
      set patterns {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-filter -of_objects}} {
          lappend options $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      foreach pattern $patterns {
        if {![llength [::unguarded_QUERY -quiet {*}$options $pattern]]} {
          error "QUERY $pattern matches nothing"
        }
      }
      return [::unguarded_QUERY {*}$args]
    }]
  }
}

proc release_queries {} {
  foreach query $::guarded_queries {
    rename ::$query {}
    rename ::unguarded_$query ::$query
  }
}
