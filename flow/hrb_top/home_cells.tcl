# hrb_top cells in their strips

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

# Keep the units that capture the partitions' pins in their own strip.
# A capture register's only input is a pin on a partition's edge, so
# placement pulls it to the strip nearest that pin: the miss merge's return
# stage for the banks of column 0 went to the south and west strips, 300 um
# from the rest of its unit, and its read select crossed the die (run
# top-29: -251 ps at placement with ideal clocks). The response stations of
# row 1 went to the west and north strips in the same way, which gave the
# stations' root gate copies in 13 clock regions (run top-31). The south
# strip's reset synchronizer is cleared from the west strip's copy, so it
# is sent to the stations that it resets.
set home_strips [dict create u_miss_merge/* east u_lane_ingress/* west gen_bank*.u_rsp_station/* south \
  u_south_reset/* south]
set clearance [expr { 2 * $dbu }]
set core [$block getCoreArea]
set homed 0
set ::hrb_homed_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst isFixed] || ![$inst isPlaced] } {
    continue
  }
  set home {}
  dict for {pattern strip} $home_strips {
    if { [string match $pattern [$inst getName]] } {
      set home $strip
    }
  }
  lassign [$inst getLocation] x y
  if { $home eq "east" && $x < $array_x1 } {
    set x [expr { $array_x1 + $clearance }]
  } elseif { $home eq "west" && $x + [$master getWidth] > $array_x0 } {
    set x [expr { $array_x0 - $clearance - [$master getWidth] }]
  } elseif { $home eq "south" && $y + [$master getHeight] > $array_y0 } {
    set y [expr { $array_y0 - $clearance - [$master getHeight] }]
  } else {
    continue
  }
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $inst setLocation $x $y
  lappend ::hrb_homed_cells [$inst getName]
  incr homed
}
puts "Moved $homed cells into their unit's strip"

# Move the rest of the cells inside the array to the nearest strip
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
