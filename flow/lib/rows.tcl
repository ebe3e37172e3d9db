# Row removal

# Keep a channel plain: no rows, so no taps, and a hard blockage
proc clear_channel { x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [list [expr { int($x0 * $dbu) }] [expr { int($y0 * $dbu) }] \
    [expr { int($x1 * $dbu) }] [expr { int($y1 * $dbu) }]] left bottom right top
  odb::dbBlockage_create $block $left $bottom $right $top
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right } {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set row_left [$box xMin]
    set row_right [$box xMax]
    odb::dbRow_destroy $row
    set sites [expr { ($left - $row_left) / $step }]
    if { $sites > 0 } {
      odb::dbRow_create $block ${name}_w $site $row_left $y $orient HORIZONTAL $sites $step
    }
    set start [expr { $row_left + (($right - $row_left + $step - 1) / $step) * $step }]
    set sites [expr { ($row_right - $start) / $step }]
    if { $sites > 0 } {
      odb::dbRow_create $block ${name}_e $site $start $y $orient HORIZONTAL $sites $step
    }
  }
}
