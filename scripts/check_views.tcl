# Hand-off views read back in sta

source [file join [file dirname [info script]] view_ports.tcl]
set level $::env(HRB_LEVEL)
set label $::env(HRB_LABEL)

# Run a reader and stop on any warning that it gives
proc hrb_read_clean { what command } {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $command } error]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if { $failed } {
    puts "views: FAIL, $::level $::label $what did not read: $error"
    exit 1
  }
  if { [regexp {Warning|Error} $messages] } {
    puts "views: FAIL, $::level $::label $what gave warnings"
    exit 1
  }
}

# Take the ports from the netlist's header
set ports [hrb_view_ports $::env(HRB_NETLIST)]
if { ![llength $ports] } {
  puts "views: FAIL, no ports in the header of $::env(HRB_NETLIST)"
  exit 1
}

if { $::env(HRB_CHECK) eq "liberty" } {
  # Instance the level once, by its model alone
  set wrapper $::env(HRB_WORK)/${level}_view.v
  set out [open $wrapper w]
  set names {}
  set connections {}
  foreach port $ports {
    lassign $port direction name msb lsb
    lappend names $name
    lappend connections ".$name\($name\)"
  }
  puts $out "module ${level}_view ([join $names {, }]);"
  foreach port $ports {
    lassign $port direction name msb lsb
    puts $out "  $direction [expr { $msb eq {} ? {} : "\[$msb:$lsb\] " }]$name;"
  }
  puts $out "  $level u_view ([join $connections {, }]);"
  puts $out "endmodule"
  close $out

  hrb_read_clean model {
    read_liberty $::env(HRB_LIB)
    read_verilog $wrapper
    link_design ${level}_view
  }

  # Compare the model's pins with the netlist's ports. The model also lists
  # the supply pins, as inputs without arcs.
  set bits [hrb_view_bits $ports]
  set pins {}
  foreach pin [get_pins u_view/*] {
    lappend pins [get_property $pin lib_pin_name]
  }
  set missing {}
  foreach bit $bits {
    if { $bit ni $pins } {
      lappend missing $bit
    }
  }
  set extra {}
  foreach pin $pins {
    if { $pin ni $bits && $pin ni {VDD VSS} } {
      lappend extra $pin
    }
  }
  if { [llength $missing] || [llength $extra] } {
    puts "views: FAIL, $level $label model lacks [llength $missing] of the netlist's ports ([join [lrange $missing 0 4] {, }]) and has [llength $extra] others ([join [lrange $extra 0 4] {, }])"
    exit 1
  }
  set found [llength $bits]

  # Clock the ports, the fabric ones on their own clock
  set clock_names {}
  foreach {clock period} $::env(HRB_CLOCKS) {
    create_clock -name $clock -period $period [get_ports $clock]
    lappend clock_names $clock
  }
  set fabric_ports {}
  if { [info exists ::env(HRB_FABRIC_PORTS)] } {
    set fabric_ports $::env(HRB_FABRIC_PORTS)
  }
  if { [llength $clock_names] > 1 } {
    set_clock_groups -asynchronous -group [lindex $clock_names 0] -group [lindex $clock_names 1]
  }
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if { $name in $clock_names } {
      continue
    }
    set clock [lindex $clock_names 0]
    foreach pattern $fabric_ports {
      if { [string match $pattern $name] } {
        set clock [lindex $clock_names 1]
      }
    }
    if { [get_property $port direction] eq "input" } {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
  puts "views: $level $label model linked, $found pins"
} else {
  # Read the netlist with its constraints and parasitics
  foreach lib $::env(HRB_LIBS) {
    read_liberty $lib
  }
  hrb_read_clean netlist {
    read_verilog $::env(HRB_NETLIST)
    link_design $level
  }
  hrb_read_clean constraints {
    read_sdc $::env(HRB_SDC)
  }
  hrb_read_clean parasitics {
    read_spef $::env(HRB_SPEF)
  }

  # Count the drivers without parasitics (the tree's dummy loads and unread
  # inputs drive no net)
  report_parasitic_annotation
}

# Report the worst path each way
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
set setup [worst_slack -max]
set hold [worst_slack -min]
if { $setup > 1e20 || $hold > 1e20 } {
  puts "views: FAIL, $level $label has no timed path"
  exit 1
}
puts [format "views: %s %s read back, worst setup %.1f ps, worst hold %.1f ps" $level $label $setup $hold]
