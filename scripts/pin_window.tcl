set root [file normalize [file join [file dirname [info script]] ..]]
set misses 0
set label pin-window

proc miss {text} {
  global misses
  puts "MISS: $text"
  incr misses
}

proc finish {} {
  global misses label
  if {$misses > 0} {
    puts "$label: FAIL, $misses misses"
    exit 1
  }
  puts "$label: PASS"
  exit 0
}

# openroad passes no arguments to a script, so they come as environment
# variables (PIN_WINDOW_SDC and PIN_WINDOW_DRIVE are optional; without a
# drive the session times both)
foreach name {PIN_WINDOW_SIGNOFF_DIR PIN_WINDOW_MODE PIN_WINDOW_CORNER PIN_WINDOW_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    miss "$name is not set"
  }
}
if {$misses > 0} {
  finish
}
set signoff_dir [file normalize $::env(PIN_WINDOW_SIGNOFF_DIR)]
set mode $::env(PIN_WINDOW_MODE)
set corner $::env(PIN_WINDOW_CORNER)
set work [file normalize $::env(PIN_WINDOW_WORK)]
set drive [expr {[info exists ::env(PIN_WINDOW_DRIVE)] ? $::env(PIN_WINDOW_DRIVE) : ""}]
set sdc $root/flow/cdeq_engine.$mode.sdc
if {[info exists ::env(PIN_WINDOW_SDC)] && $::env(PIN_WINDOW_SDC) ne ""} {
  set sdc [file normalize $::env(PIN_WINDOW_SDC)]
}
if {$mode ni {func shift}} {
  miss "mode $mode is neither func nor shift"
}
if {$corner ni {SS TT FF}} {
  miss "corner $corner is none of SS, TT and FF"
}
if {$drive ni {{} bufx2 ideal}} {
  miss "drive $drive is neither bufx2 nor ideal"
}
if {[string first $signoff_dir/ $work/] == 0} {
  miss "the work folder $work is inside the sign-off folder"
}
if {$misses > 0} {
  finish
}
set label "pin-window $mode $corner"

# the sign-off's own Liberty list for the corner, which holds its patched copies
set sta_script $signoff_dir/timing/$mode/$corner/sta.tcl
if {![file isfile $sta_script]} {
  miss "no file $sta_script"
  finish
}
set file [open $sta_script]
set text [read $file]
close $file
if {![regexp -line {^set ::so::libs \[list (.+)\]$} $text -> libraries]
    || ![string is list $libraries] || [regexp {[][$\\]} $libraries] || [llength $libraries] == 0} {
  miss "unparsed Liberty list in $sta_script"
  finish
}

# inputs of the sign-off run
set database $signoff_dir/layout/final.odb
set spef $signoff_dir/parasitics/$corner.spef
foreach file [list {*}$libraries $database $spef $sdc] {
  if {![file isfile $file]} {
    miss "no file $file"
  } elseif {[file size $file] == 0} {
    miss "empty file $file"
  }
}
if {$misses > 0} {
  finish
}
set spef_design ""
set spef_divider ""
set header [open $spef]
for {set line 0} {$line < 40 && [gets $header text] >= 0} {incr line} {
  regexp {^\*DESIGN\s+"([^"]*)"} $text -> spef_design
  regexp {^\*DIVIDER\s+(\S+)} $text -> spef_divider
}
close $header
if {$spef_design ne "cdeq_engine" || $spef_divider ne "/"} {
  miss "$spef is not a SPEF of cdeq_engine with divider /: design '$spef_design', divider '$spef_divider'"
  finish
}
file mkdir $work

# The ideal pins are timed in a second session, before this one loads anything:
# a second read of the SDC here would keep the driving cells of the first.
if {$drive eq ""} {
  set log $work/$mode-$corner-ideal.log
  set ::env(PIN_WINDOW_DRIVE) ideal
  set failed [catch {exec openroad -exit -no_init -no_splash -threads [thread_count] [file normalize [info script]] >& $log} message]
  unset ::env(PIN_WINDOW_DRIVE)
  set verdict ""
  set lines [list $message]
  if {[file isfile $log]} {
    set file [open $log]
    set lines [split [read $file] \n]
    close $file
  }
  foreach line $lines {
    if {[regexp {^MISS: (.*)$} $line -> text]} {
      miss $text
    } elseif {[regexp "^pin-window $mode $corner: (PASS|FAIL)" $line -> verdict]} {
      continue
    } elseif {[regexp {^(clock pins|crossing|pin-window) } $line]} {
      puts $line
    }
  }
  if {$verdict eq "" || ($verdict eq "PASS") == $failed} {
    miss "the ideal-pin session gave no verdict of its own, see $log"
  }
  set drive bufx2
}

# read the corner
suppress_message STA 1212
if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  read_db $database
} message]} {
  miss "reading the $corner libraries or the layout failed: $message"
  finish
}
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
  miss "Liberty time unit is [sta::unit_scale time] s, not 1 ps"
  finish
}

# Parasitics go in before the SDC as well as after it, as in the sign-off: the
# port delays count from the routed tree's arrivals, and the timer keeps each
# net it reduced for them past the SDC's loads.
if {[catch {read_spef $spef} message]} {
  miss "reading $spef failed: $message"
  finish
}
if {$drive eq "ideal"} {
  set ::timing_view 1
}
set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
  miss "reading $sdc failed: $message"
  finish
}
if {[llength [get_clocks -quiet {clk cfg_clk}]] != 2} {
  miss "$sdc does not define both clk and cfg_clk"
  finish
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $spef} message]} {
  miss "reading $spef after the SDC failed: $message"
  finish
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# the constraints as the timer holds them
set readback $work/$mode-$corner-$drive.sdc
write_sdc -no_timestamp $readback
set file [open $readback]
set lines [split [read $file] \n]
close $file
set driven {}
set own {}
set between {}
foreach line $lines {
  if {[regexp {^set_driving_cell -lib_cell (\S+) .*\[get_ports \{(clk|cfg_clk)\}\]$} $line -> cell port]} {
    dict set driven $port $cell
  } elseif {[regexp {^set_clock_uncertainty (?:-(setup|hold) )?(\S+) (\S+)$} $line -> side value clock]} {
    foreach side [expr {$side eq "" ? {setup hold} : $side}] {
      dict set own $clock $side $value
    }
  } elseif {[regexp {^set_clock_uncertainty -(rise_|fall_)?from \[get_clocks \{([^\}]+)\}\] -(rise_|fall_)?to \[get_clocks \{([^\}]+)\}\]\s+(?:-(setup|hold) )?(\S+)$} \
      $line -> from_edge from to_edge to side value]} {
    foreach side [expr {$side eq "" ? {setup hold} : $side}] {
      foreach from_edge [expr {$from_edge eq "" ? {rise_ fall_} : $from_edge}] {
        foreach to_edge [expr {$to_edge eq "" ? {rise_ fall_} : $to_edge}] {
          dict set between $side $from $to $from_edge$to_edge $value
        }
      }
    }
  } elseif {[string match set_clock_uncertainty* $line]} {
    miss "unparsed line in the timer's constraints $readback: $line"
  }
}

# clock pins: the BUFx2 of the sign-off's drive, or nothing at ideal pins
foreach port {clk cfg_clk} {
  set cell [expr {[dict exists $driven $port] ? [dict get $driven $port] : "none"}]
  set slew [get_property [sta::get_port_pin_error pin $port] slew_max_rise]
  puts [format "clock pins %s %s %s: %s driven by %s, slew %.1f ps" $mode $corner $drive $port $cell $slew]
  if {$drive eq "bufx2" && ($cell ne "BUFx2_ASAP7_75t_R" || $slew <= 0)} {
    miss "$port is driven by $cell with a slew of $slew ps, where the sign-off has a BUFx2"
  }
  if {$drive eq "ideal" && ($cell ne "none" || $slew != 0)} {
    miss "$port is driven by $cell with a slew of $slew ps at an ideal pin"
  }
}

# The SDC carries the chip's 25 ps between the pins as inter-clock uncertainty over
# the capture clock's own. The window adds that figure back to each crossing slack,
# so an SDC with another one is a miss rather than a silently shifted window.
set required 25
set extra {}
foreach side {setup hold} {
  foreach {from to} {clk cfg_clk cfg_clk clk} {
    if {![dict exists $own $to $side]} {
      miss "no $side uncertainty on $to in $readback"
      dict set extra $side $from 0
      continue
    }
    set values {}
    if {[dict exists $between $side $from $to]} {
      set values [dict values [dict get $between $side $from $to]]
    }
    if {[llength $values] < 4} {
      lappend values [dict get $own $to $side]
    }
    set values [lmap value $values {expr {$value - [dict get $own $to $side]}}]
    set smallest [tcl::mathfunc::min {*}$values]
    dict set extra $side $from $smallest
    if {$smallest != [tcl::mathfunc::max {*}$values] || abs($smallest - $required) > 0.001} {
      miss [format "the SDC puts %s ps of %s uncertainty on %s->%s over %s's own, not %d" \
        [join [lmap value [lsort -unique -real $values] {format %g $value}] /] $side $from $to $to $required]
    }
  }
}

# worst crossing each way, late and early
set slacks {}
foreach {from to} {clk cfg_clk cfg_clk clk} {
  foreach {side delay} {setup max hold min} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      miss "no $side path from $from to $to"
      continue
    }
    set end [lindex $ends 0]
    set slack [sta::time_sta_ui [$end slack]]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      miss "no finite $side slack from $from to $to: $slack"
      continue
    }
    set role [$end check_role]
    puts [format "crossing %s %s %s %s %s->%s: %.1f ps from %s to %s%s" $mode $corner $drive $side $from $to $slack \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
      [expr {$role eq $side ? "" : " ($role)"}]]
    dict set slacks $side $from $slack
  }
}

# d = cfg_clk pin arrival minus clk pin arrival; a late cfg_clk helps setup into
# cfg_clk and hold into clk, and costs the other two
set bounds {}
foreach {side from bound} {setup clk low hold cfg_clk low hold clk high setup cfg_clk high} {
  if {![dict exists $slacks $side $from]} {
    continue
  }
  set slack [dict get $slacks $side $from]
  set reach [expr {[dict get $extra $side $from] + $slack}]
  dict lappend bounds $bound $reach
  set to [expr {$from eq "clk" ? "cfg_clk" : "clk"}]
  if {$reach < $required} {
    if {$bound eq "low"} {
      miss [format "%s %s %s %s %s->%s slack %.1f ps: the window starts at %+.1f ps, inside -%d ps" \
        $mode $corner $drive $side $from $to $slack [expr {-$reach}] $required]
    } else {
      miss [format "%s %s %s %s %s->%s slack %.1f ps: the window ends at %+.1f ps, inside +%d ps" \
        $mode $corner $drive $side $from $to $slack $reach $required]
    }
  }
}
if {[dict size $bounds] == 2 && [llength [concat {*}[dict values $bounds]]] == 4} {
  puts [format "pin-window %s %s %s: %+.1f to %+.1f ps" $mode $corner $drive \
    [expr {-[tcl::mathfunc::min {*}[dict get $bounds low]]}] [tcl::mathfunc::min {*}[dict get $bounds high]]]
}
finish
