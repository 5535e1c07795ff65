read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# bank 1 turned to face its partner
set bank [$block findInst bank_1.regfile]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus FIRM

# scan_en moved to the south edge
place_pin -pin_name scan_en -layer M5 -location {100.044 0} -pin_size {0.024 0.192} -force_to_die_boundary

# one scan flip-flop back to a plain flip-flop
foreach inst [$block getInsts] {
  if {[regexp {^SDFHx1_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> suffix]} break
}
set name [$inst getName]
set location [$inst getLocation]
set nets {}
foreach pin_name {CLK D QN} {
  lappend nets $pin_name [[$inst findITerm $pin_name] getNet]
}
odb::dbInst_destroy $inst
set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_$suffix] $name]
$plain setLocation {*}$location
$plain setPlacementStatus PLACED
foreach {pin_name net} $nets {
  [$plain findITerm $pin_name] connect $net
}

write_db $::env(BROKEN_DB)
