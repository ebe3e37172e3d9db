# Pin placement by edge

# Return the block's ports that match the patterns, bus bits in index order
proc ports_matching { patterns } {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if { [string match $pattern $name] && [lsearch -exact $names $name] < 0 } {
        set index 0
        regexp {\[([0-9]+)\]$} $name -> index
        lappend group [list $index $name]
      }
    }
    foreach entry [lsort -integer -index 0 $group] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

# Spread ports evenly along one die edge between two fractions of its length,
# each on a routing track of the given layer
proc place_edge_pins { ports edge layer from to } {
  set count [llength $ports]
  if { $count == 0 } {
    return
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  if { $edge == "west" || $edge == "east" } {
    set low [$die yMin]
    set high [$die yMax]
    set tracks [$grid getGridY]
    set size {0.1 0.024}
  } else {
    set low [$die xMin]
    set high [$die xMax]
    set tracks [$grid getGridX]
    set size {0.024 0.1}
  }
  set span_low [expr { $low + $from * ($high - $low) }]
  set span_high [expr { $low + $to * ($high - $low) }]
  set usable {}
  foreach track $tracks {
    if { $track >= $span_low && $track <= $span_high } {
      lappend usable $track
    }
  }
  if { [llength $usable] < $count } {
    utl::error FLW 901 "Only [llength $usable] $layer tracks for $count pins on the $edge edge."
  }
  set step [expr { double([llength $usable]) / $count }]

  for { set i 0 } { $i < $count } { incr i } {
    set track [lindex $usable [expr { int(($i + 0.5) * $step) }]]
    set position [expr { double($track) / $dbu }]
    switch $edge {
      west { set location [list [expr { double([$die xMin]) / $dbu + 0.05 }] $position] }
      east { set location [list [expr { double([$die xMax]) / $dbu - 0.05 }] $position] }
      south { set location [list $position [expr { double([$die yMin]) / $dbu + 0.05 }]] }
      north { set location [list $position [expr { double([$die yMax]) / $dbu - 0.05 }]] }
    }
    place_pin -pin_name [lindex $ports $i] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
  puts "Placed $count pins on the $edge edge ($layer)"
}

# Spread the second list's ports evenly among the first list's
proc interleave_ports { ports spread } {
  set total [expr { [llength $ports] + [llength $spread] }]
  if { [llength $spread] == 0 } {
    return $ports
  }
  set step [expr { double($total) / [llength $spread] }]
  set merged {}
  set next 0
  set taken 0
  for { set slot 0 } { $slot < $total } { incr slot } {
    if { $taken < [llength $spread] && $slot >= int(($taken + 0.5) * $step) } {
      lappend merged [lindex $spread $taken]
      incr taken
    } else {
      lappend merged [lindex $ports $next]
      incr next
    }
  }
  return $merged
}
