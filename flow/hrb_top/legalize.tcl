# hrb_top cells left inside the partition array

# Move every cell that placement or repair left over a partition or in a channel
# to the nearest strip, because the legalizer searches only 100 by 60 um and the
# array holds no rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set array_x0 {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "hrb_bank" } {
    continue
  }
  set box [$inst getBBox]
  if { $array_x0 == {} } {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] array_x0 array_y0 array_x1 array_y1
  }
  set array_x0 [expr { min($array_x0, [$box xMin]) }]
  set array_y0 [expr { min($array_y0, [$box yMin]) }]
  set array_x1 [expr { max($array_x1, [$box xMax]) }]
  set array_y1 [expr { max($array_y1, [$box yMax]) }]
}

set clearance [expr { 2 * $dbu }]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst isFixed] || ![$inst isPlaced] } {
    continue
  }
  lassign [$inst getLocation] x y
  if { $x < $array_x0 || $x >= $array_x1 || $y < $array_y0 || $y >= $array_y1 } {
    continue
  }
  set west [expr { $x - $array_x0 }]
  set east [expr { $array_x1 - $x }]
  set south [expr { $y - $array_y0 }]
  set north [expr { $array_y1 - $y }]
  set nearest [expr { min($west, $east, $south, $north) }]
  if { $nearest == $west } {
    set x [expr { $array_x0 - $clearance - [$master getWidth] }]
  } elseif { $nearest == $east } {
    set x [expr { $array_x1 + $clearance }]
  } elseif { $nearest == $south } {
    set y [expr { $array_y0 - $clearance - [$master getHeight] }]
  } else {
    set y [expr { $array_y1 + $clearance }]
  }
  $inst setLocation $x $y
  incr moved
}
puts "Moved $moved cells out of the partition array"
