# hrb_top before global placement

# Hold the lane wake copies in the west strip, at the mouth of the channel
# between the partition rows, while the global placer runs, so that it places
# their gates and buffers from there. The lane ingress is moved to the west
# strip only after global placement (home_cells.tcl), and each copy's only
# load is its partition's wake gate at the pin: free, the placer put the
# copies for the upper row near the north strip's middle, with the buffers
# that it inserts on their input net, and once the copies were moved west
# that net ran from the west strip to the north strip's middle and back
# (trial top-44 at global route: -317.9 ps at
# u_lane_ingress/bank_wake[7]/D, on seven copies). The east strip's wake
# registers are held in the east strip in the same way: free, the placer put
# three of them in the west strip beside their wake gates, 400 um from the
# miss merge and the swap engine that load them (trial top-45 at global
# route: -448.7 ps at east_wake[1]/D). global_place_post.tcl frees them
# again for legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clearance [expr { 2 * $dbu }]
set array_x0 1e12
set array_x1 -1e12
set lower_top -1e12
set upper_bottom 1e12
set core_middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "hrb_bank" } {
    continue
  }
  set box [$inst getBBox]
  set array_x0 [expr { min($array_x0, [$box xMin]) }]
  set array_x1 [expr { max($array_x1, [$box xMax]) }]
  # Row 0 lies below the core's middle, row 1 above it
  if { [$box yMin] < $core_middle } {
    set lower_top [expr { max($lower_top, [$box yMax]) }]
  } else {
    set upper_bottom [expr { min($upper_bottom, [$box yMin]) }]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set mouth [expr { ($lower_top + $upper_bottom) / 2 }]
set ::hrb_hold_patterns [dict create {u_lane_ingress/bank_wake*} west {east_wake*} east]
dict for {pattern strip} $::hrb_hold_patterns {
  set y [expr { [$core yMin] + int(($mouth - [$core yMin]) / $row_height - 4) * $row_height }]
  set count 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if { ![string match $pattern [$inst getName]] || [[$inst getMaster] isBlock] } {
      continue
    }
    if { $strip eq "west" } {
      set x [expr { $array_x0 - $clearance - [[$inst getMaster] getWidth] }]
    } else {
      set x [expr { $array_x1 + $clearance }]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set y [expr { $y + $row_height }]
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 914 "No cell matches $pattern to hold in the $strip strip."
  }
  puts "Held $count cells ($pattern) in the $strip strip at the channel mouth, y [expr { $mouth / double($dbu) }] um"
}
