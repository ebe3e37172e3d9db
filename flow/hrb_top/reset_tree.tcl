# hrb_top core reset tree

# The core reset must reach the strips' synchronizers and every partition's
# reset pin within 400 ps. Its sinks stand in all four strips and on row 0's
# north edges in the channel between the rows, where no cell may stand, and
# the repair's buffer tree took Steiner points inside the array that the
# legalizer then moved to the nearest strip: the branch to the west strip's
# synchronizer ran from the north edge through the east and south strips and
# missed by 171 ps (run top-29). The repair's buffers on rst_n are replaced by
# a chain of buffers along the strips, from a root beside the port both ways
# round, and each sink hangs off the chain buffer nearest to it along the
# strips. Row 0's partition pins take the buffer nearest to the mouth of the
# channel between the rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_step [expr { $::env(HRB_RESET_STEP) * $dbu }]
set chain_master [[ord::get_db] findMaster $::env(HRB_TRUNK_BUFFER)]
set core [$block getCoreArea]

# Find the partition array
set array_x0 1e12
set array_y0 1e12
set array_x1 -1e12
set array_y1 -1e12
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "hrb_bank" } {
    continue
  }
  set box [$inst getBBox]
  set array_x0 [expr { min($array_x0, [$box xMin]) }]
  set array_y0 [expr { min($array_y0, [$box yMin]) }]
  set array_x1 [expr { max($array_x1, [$box xMax]) }]
  set array_y1 [expr { max($array_y1, [$box yMax]) }]
}

# Strip centre lines, and the ring they make, clockwise from its north-west
# corner
set west [expr { ([$core xMin] + $array_x0) / 2 }]
set east [expr { ([$core xMax] + $array_x1) / 2 }]
set south [expr { ([$core yMin] + $array_y0) / 2 }]
set north [expr { ([$core yMax] + $array_y1) / 2 }]
set ring_width [expr { $east - $west }]
set ring_height [expr { $north - $south }]
set ring_length [expr { 2 * ($ring_width + $ring_height) }]

proc reset_ring_arc { x y } {
  upvar west west east east south south north north ring_width ring_width ring_height ring_height
  upvar array_x0 x0 array_y0 y0 array_x1 x1 array_y1 y1
  set x [expr { min(max($x, $west), $east) }]
  set y [expr { min(max($y, $south), $north) }]
  set distances [list [list N [expr { $y1 - $y }]] [list E [expr { $x1 - $x }]] \
    [list S [expr { $y - $y0 }]] [list W [expr { $x - $x0 }]]]
  switch [lindex [lsort -real -index 1 $distances] 0 0] {
    N { return [expr { $x - $west }] }
    E { return [expr { $ring_width + $north - $y }] }
    S { return [expr { $ring_width + $ring_height + $east - $x }] }
    W { return [expr { 2 * $ring_width + $ring_height + $y - $south }] }
  }
}

proc reset_ring_point { arc } {
  upvar west west east east south south north north ring_width ring_width ring_height ring_height
  upvar ring_length ring_length
  set arc [expr { fmod($arc + 2 * $ring_length, $ring_length) }]
  if { $arc < $ring_width } {
    return [list [expr { $west + $arc }] $north]
  }
  if { $arc < $ring_width + $ring_height } {
    return [list $east [expr { $north - ($arc - $ring_width) }]]
  }
  if { $arc < 2 * $ring_width + $ring_height } {
    return [list [expr { $east - ($arc - $ring_width - $ring_height) }] $south]
  }
  return [list $west [expr { $south + ($arc - 2 * $ring_width - $ring_height) }]]
}

proc reset_buffer { name arc input_net } {
  upvar block block chain_master chain_master west west east east south south north north
  upvar ring_width ring_width ring_height ring_height ring_length ring_length
  lassign [reset_ring_point $arc] x y
  set inst [odb::dbInst_create $block $chain_master $name]
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType SIGNAL
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# Build the same chain for scan_mode, a constant in both modes that reaches
# the same synchronizers and partition pins, and whose repair tree left
# pins over the slew limit in release 1.0
foreach {port_name prefix} {rst_n rst_tree scan_mode scan_mode_tree} {
  # Collect the sinks behind the repair's buffers, and the buffers
  set port [$block findBTerm $port_name]
  set port_net [$port getNet]
  set sinks {}
  set buffers {}
  set nets {}
  set pending [list $port_net]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] } {
        lappend buffers $inst
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend pending [$output getNet]
            lappend nets [$output getNet]
          }
        }
      } elseif { $port_name eq "rst_n" && [string match INV* $master] } {
        utl::error FLW 960 "Inverter [$inst getName] on the core reset tree."
      } else {
        lappend sinks $iterm
      }
    }
  }

  # Remove them
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }

  # Place each sink on the ring. A partition's pin on the channel between the
  # rows goes to that channel's nearer mouth.
  set sink_arcs {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if { $x > $array_x0 && $x < $array_x1 && $y > $array_y0 && $y < $array_y1 } {
      set x [expr { ($x - $array_x0 < $array_x1 - $x) ? $west : $east }]
    }
    lappend sink_arcs [list $iterm [reset_ring_arc $x $y]]
  }

  # Build the chain from a root beside the port, both ways round, far enough
  # to pass the last sink on each side
  lassign [$port getFirstPinLocation] found port_x port_y
  set root_arc [reset_ring_arc $port_x $port_y]
  set reach_cw 0
  set reach_ccw 0
  foreach entry $sink_arcs {
    set offset [expr { fmod([lindex $entry 1] - $root_arc + 2 * $ring_length, $ring_length) }]
    if { $offset <= $ring_length / 2 } {
      set reach_cw [expr { max($reach_cw, $offset) }]
    } else {
      set reach_ccw [expr { max($reach_ccw, $ring_length - $offset) }]
    }
  }

  set chain [list [list $root_arc [reset_buffer ${prefix}_root $root_arc $port_net]]]
  foreach {direction reach sign} [list cw $reach_cw 1 ccw $reach_ccw -1] {
    set net [lindex $chain 0 1]
    for { set step 1 } { $step * $chain_step < $reach + $chain_step / 2 } { incr step } {
      set arc [expr { $root_arc + $sign * $step * $chain_step }]
      set net [reset_buffer ${prefix}_${direction}_$step $arc $net]
      lappend chain [list $arc $net]
    }
  }

  # Hang each sink off the nearest chain buffer
  foreach entry $sink_arcs {
    lassign $entry iterm arc
    set best {}
    set best_distance 1e12
    foreach link $chain {
      set distance [expr { fmod(abs($arc - [lindex $link 0]), $ring_length) }]
      set distance [expr { min($distance, $ring_length - $distance) }]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best [lindex $link 1]
      }
    }
    $iterm connect $best
  }
  # Keep the chain as built through the later repairs
  foreach link $chain {
    [lindex $link 1] setDoNotTouch 1
  }
  puts [format "%s tree: %d repair buffers replaced by %d chain buffers every %.0f um for %d sinks" \
    $port_name [llength $buffers] [llength $chain] [expr { $chain_step / $dbu }] [llength $sinks]]
}
