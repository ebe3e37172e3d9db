# SRAM clocks on the register tree

# Collect the nets of the tree that the clock net has become which clock
# registers directly. Nets that feed only clock gates are passed over.
proc hrb_leaf_nets { root_name } {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [$block findNet $root_name]]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|HB)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [$output getNet]
          }
        }
      } elseif { [regexp {^(DFF|SDF)} $master] } {
        incr registers
      }
    }
    if { $registers > 0 } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc hrb_driver_location { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# Hang each SRAM clock pin on the nearest leaf of its own clock's tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach entry $::hrb_sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best {}
  set best_distance {}
  foreach net [hrb_leaf_nets $root_name] {
    set location [hrb_driver_location $net]
    if { $location == {} } {
      continue
    }
    set distance [expr { abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y) }]
    if { $best == {} || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == {} } {
    utl::error FLW 911 "No leaf of $root_name found for $inst_name/$pin_name."
  }
  $iterm connect $best
  puts [format "Clock pin %s/%s on %s, driver %.1f um away" $inst_name $pin_name [$best getName] \
    [expr { double($best_distance) / $dbu }]]
}
