# Abstract and netlists of a level

set level $::env(HRB_LEVEL)
set folder $::env(HRB_VIEWS)
puts "views: $level, reading $::env(HRB_ODB)"
read_db $::env(HRB_ODB)

# Write the abstract
write_abstract_lef -bloat_occupied_layers $folder/$level.lef
puts "views: $level, wrote $folder/$level.lef"

# Cut the partition's supply pins as the top was built on them (see abstract.tcl)
if { [info exists ::env(HRB_SUPPLY_PIECES)] } {
  source [file join [file dirname [info script]] supply_pins.tcl]
  set pieces [hrb_cut_supply_pins $folder/$level.lef {*}$::env(HRB_SUPPLY_PIECES)]
  puts "views: $level, supply pins cut into $pieces pieces"
}

# Find the fill, decap and tap masters
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
      lappend physical [$master getName]
    }
  }
}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] in $physical } {
    incr count
  }
}

# Write the netlists. The one with the physical cells carries the supply
# pins, since a fill, decap or tap cell has no other connection.
write_verilog $folder/$level.v -remove_cells $physical
puts "views: $level, wrote $folder/$level.v without $count fill, decap and tap cells"
write_verilog -include_pwr_gnd $folder/${level}_physical.v
puts "views: $level, wrote $folder/${level}_physical.v with them and the supply pins"
