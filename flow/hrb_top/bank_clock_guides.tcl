# hrb_top partition clock branches on M7

# Lay each long partition clock branch on one M7 column straight down from
# its driver in the north strip to the channel above its pin. The global
# router holds only clock nets without a register pin to the clock layers,
# so it took three of the four row 0 branches 175 um down a vertical channel
# on M3, at 6 kohm, and u_bank2's pin saw 613 ps of slew (run top-38). The
# detailed router follows these guides in place of the router's.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set cell_x [expr { [lindex $grid_x 1] - [lindex $grid_x 0] }]
set cell_y [expr { [lindex $grid_y 1] - [lindex $grid_y 0] }]
set layers [dict create]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  dict set layers $name [$tech findLayer $name]
}

proc gcell_box { column0 row0 column1 row1 } {
  upvar cell_x cell_x cell_y cell_y
  return [odb::new_Rect [expr { int(min($column0, $column1) * $cell_x) }] [expr { int(min($row0, $row1) * $cell_y) }] \
    [expr { int((max($column0, $column1) + 1) * $cell_x) }] [expr { int((max($row0, $row1) + 1) * $cell_y) }]]
}

proc guide { net layer via_layer box { term 0 } } {
  upvar layers layers
  set guide [odb::dbGuide_create $net [dict get $layers $layer] [dict get $layers $via_layer] $box 0]
  if { $term } {
    $guide setIsConnectedToTerm 1
  }
}

# Rise this many gcells from the pin into the channel before turning up to
# M7, as the router does, since M5 and M6 just inside the partition's edge
# are the partition's own
set rise 8
set laid 0
foreach name $::hrb_wide_nets {
  set net [$block findNet $name]
  set driver {}
  set pin {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [[[$iterm getInst] getMaster] getName] eq "hrb_bank" } {
      set pin $iterm
    }
  }
  if { $driver eq {} || $pin eq {} } {
    utl::error FLW 970 "Partition clock branch $name has no driver or no partition pin."
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set pin_box [$pin getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set driver_column [expr { int($driver_x / $cell_x) }]
  set driver_row [expr { int($driver_y / $cell_y) }]
  set pin_column [expr { int($pin_x / $cell_x) }]
  set pin_row [expr { int($pin_y / $cell_y) }]
  set landing_row [expr { $pin_row + $rise }]

  # Replace the router's guides
  foreach old [$net getGuides] {
    odb::dbGuide_destroy $old
  }

  # Up from the pin into the channel on M5, then to M7
  guide $net M5 M5 [gcell_box $pin_column $pin_row $pin_column $landing_row] 1
  guide $net M5 M6 [gcell_box $pin_column $landing_row $pin_column $landing_row]
  guide $net M6 M6 [gcell_box $pin_column $landing_row $pin_column $landing_row]
  guide $net M6 M7 [gcell_box $pin_column $landing_row $pin_column $landing_row]

  # One M7 column to the driver's row, then M6 across to the driver
  guide $net M7 M7 [gcell_box $pin_column $landing_row $pin_column $driver_row]
  guide $net M6 M7 [gcell_box $pin_column $driver_row $pin_column $driver_row]
  guide $net M6 M6 [gcell_box $pin_column $driver_row $driver_column $driver_row]

  # Down the via stack to the driver's pin
  foreach {lower upper} {M5 M6 M4 M5 M3 M4 M2 M3} {
    guide $net $lower $upper [gcell_box $driver_column $driver_row $driver_column $driver_row]
  }
  guide $net M1 M2 [gcell_box $driver_column $driver_row $driver_column $driver_row] 1
  incr laid
  puts [format "Partition clock branch %s on M7 at x %.2f um from y %.2f to %.2f um" $name \
    [expr { ($pin_column + 0.5) * $cell_x / 1000.0 }] [expr { $landing_row * $cell_y / 1000.0 }] \
    [expr { $driver_row * $cell_y / 1000.0 }]]
}
puts "Partition clock branches laid on M7: $laid"
