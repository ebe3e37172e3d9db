# Placement faults for the CI checks

# Move one SRAM onto another and turn a third
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
lassign [[lindex $macros 1] getLocation] x y
[lindex $macros 0] setPlacementStatus PLACED
[lindex $macros 0] setLocation [expr { $x + 1 }] [expr { $y + 1 }]
[lindex $macros 0] setPlacementStatus FIRM
[lindex $macros 2] setPlacementStatus PLACED
[lindex $macros 2] setOrient R90
[lindex $macros 2] setPlacementStatus FIRM

# Take one cell off its ground net
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    [$inst findITerm VSS] disconnect
    break
  }
}
