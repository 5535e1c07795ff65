# the macros' clock pins come off the clock net here and go on leaf buffers
# of their own after the tree is built (cts_repair.tcl), because the builder
# would give them a macro tree of its own that arrives far too early.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    dict lappend ::macro_clock_pins $inst [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "macro clocks: [llength [concat {*}[dict values $::macro_clock_pins]]] clock pins of [dict size $::macro_clock_pins] macros taken off their nets"
