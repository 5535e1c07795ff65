source $::env(BLOCK_FLOW_DIR)/query_guard.tcl
source $::env(SCRIPTS_DIR)/util.tcl

# one corner a session: with both loaded, the fast view would take the
# slow corner's clock-to-output and hide hold misses at the chip
if {[llength $::env(CORNERS)] != 1} {
  error "views: one corner a session, not '$::env(CORNERS)'"
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
file mkdir $views

set ::timing_view 1
set ::clock_tree_built 1
guard_queries
read_sdc $::env(BLOCK_FLOW_DIR)/cdeq_engine.func.sdc
release_queries
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# the chip's own tree gives the source latency
set_clock_latency -source 0 [all_clocks]
set library $views/cdeq_engine_$corner.lib
write_timing_model -library_name cdeq_engine_$corner $library
report_checks -path_delay min_max -format end -group_path_count 4 > $views/cdeq_engine_$corner.timing.rpt

# supply pins and footprint
# write_timing_model lists VDD and VSS as signal inputs, which the chip would
# have to connect as logic, and writes the area of the cells inside without a
# semicolon. The chip needs supply pins and the block's footprint.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set footprint [format %.3f [expr {double([$die dx]) * [$die dy] / $micron / $micron}]]

set file [open $library]
set text [read $file]
close $file

if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);} $text -> volts]} {
  error "views: no nominal voltage in $library"
}
regsub {(\n  nom_voltage\s*:\s*[0-9.]+;)} $text "\\1\n  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);" text

if {[regsub -all {\n    area : [0-9.]+ *;? *\n} $text "\n    area : $footprint;\n" text] != 1} {
  error "views: expected one cell area in $library"
}

foreach {name type} {VDD primary_power VSS primary_ground} {
  set pattern [format {\n    pin\("%s"\) \{\n      direction : input;\n      capacitance : [0-9.]+;\n    \}} $name]
  set supply "\n    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
  if {[regsub $pattern $text $supply text] != 1} {
    error "views: no $name pin to turn into a supply pin in $library"
  }
}

set file [open $library w]
puts -nonewline $file $text
close $file

# abstract, once
if {$corner eq "slow"} {
  set abstract $views/cdeq_engine.lef
  write_abstract_lef -bloat_occupied_layers $abstract

  # the row north of the spine takes the block mirrored about its x axis (MX),
  # which a macro without a symmetry statement does not allow
  set file [open $abstract]
  set text [read $file]
  close $file
  if {[regsub {(\n  SIZE [0-9.]+ BY [0-9.]+ ;)} $text "\\1\n  SYMMETRY X ;" text] != 1} {
    error "views: no SIZE statement in $abstract"
  }
  set file [open $abstract w]
  puts -nonewline $file $text
  close $file
}
