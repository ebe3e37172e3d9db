# Hand-off abstract read back in OpenROAD

source [file join [file dirname [info script]] view_ports.tcl]
set level $::env(HRB_LEVEL)

read_lef $::env(HRB_TECH_LEF)
read_lef $::env(HRB_LEF)
set master [[ord::get_db] findMaster $level]
if { $master eq "NULL" } {
  puts "views: FAIL, $::env(HRB_LEF) holds no macro $level"
  exit 1
}

# Sort the macro's pins into signals and supplies
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
    lappend supplies "[$mterm getName] ([$mterm getSigType] on [join [dict keys $layers] {, }])"
  } else {
    lappend signals [$mterm getName]
  }
}

# Compare the signal pins with the netlist's ports
set bits [hrb_view_bits [hrb_view_ports $::env(HRB_NETLIST)]]
set missing {}
foreach bit $bits {
  if { $bit ni $signals } {
    lappend missing $bit
  }
}
set extra {}
foreach signal $signals {
  if { $signal ni $bits } {
    lappend extra $signal
  }
}
if { [llength $missing] || [llength $extra] } {
  puts "views: FAIL, $level abstract lacks [llength $missing] of the netlist's ports ([join [lrange $missing 0 4] {, }]) and has [llength $extra] others ([join [lrange $extra 0 4] {, }])"
  exit 1
}
if { [llength $supplies] < 2 } {
  puts "views: FAIL, $level abstract has supply pins [join $supplies {, }] only"
  exit 1
}

set width [expr { [$master getWidth] / 1000.0 }]
set height [expr { [$master getHeight] / 1000.0 }]
puts "views: $level abstract read back, $width by $height um, [llength $signals] signal pins as in the netlist, supplies [join $supplies {, }]"
