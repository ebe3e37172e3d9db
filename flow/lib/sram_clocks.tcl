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

# Give each SRAM a leaf buffer of its own, beside the nearest leaf buffer of
# its clock's tree and fed from the same net, so that the SRAM is clocked at
# the registers' level without stretching a leaf net to its pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_nets [dict create]
foreach entry $::hrb_sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]

  # Both clock pins of one SRAM share its buffer
  if { [dict exists $sram_nets $inst_name] } {
    $iterm connect [dict get $sram_nets $inst_name]
    continue
  }

  # Find the leaf buffer nearest the pin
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
  set leaf_driver {}
  foreach driver_iterm [$best getITerms] {
    if { [$driver_iterm isOutputSignal] } {
      set leaf_driver [$driver_iterm getInst]
    }
  }
  set parent {}
  foreach input [$leaf_driver getITerms] {
    if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
      set parent [$input getNet]
    }
  }

  # Add a buffer of the same cell on the leaf buffer's input net, at the pin
  set index [dict size $sram_nets]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  foreach buffer_iterm [$buffer getITerms] {
    if { [$buffer_iterm isInputSignal] } {
      $buffer_iterm connect $parent
    } elseif { [$buffer_iterm isOutputSignal] } {
      $buffer_iterm connect $net
    }
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  $iterm connect $net
  dict set sram_nets $inst_name $net
  puts [format "Clock pin %s/%s on its own buffer beside %s, %.1f um from the pin" $inst_name $pin_name \
    [$leaf_driver getName] [expr { double($best_distance) / $dbu }]]
}
global_connect
