# SDF of both levels at one corner

# Load both levels with their parasitics
foreach lib $::env(HRB_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HRB_PARTITION_NETLIST)
read_verilog $::env(HRB_TOP_NETLIST)
link_design hrb_top
read_spef $::env(HRB_TOP_SPEF)
set partitions 0
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "hrb_bank"} {
    read_spef -path [get_full_name $cell] $::env(HRB_PARTITION_SPEF)
    incr partitions
  }
}
puts "sdf: $partitions partitions annotated"
if {$partitions == 0} {
  puts "sdf: ERROR no hrb_bank instance in the top netlist"
  exit 1
}
report_parasitic_annotation

# Write the delays with the clocks propagated
read_sdc $::env(HRB_SDC)
set_propagated_clock [all_clocks]
write_sdf -include_typ -divider . $::env(HRB_SDF)
puts "sdf: wrote $::env(HRB_SDF)"

# Report the mean clock arrival at the lane and response port registers
set registers [concat [get_fanout -from [get_ports lane_valid*] -endpoints_only -flat -only_cells] \
  [get_fanin -to [get_ports rsp_valid*] -startpoints_only -flat -only_cells]]
set arrivals {}
foreach cell $registers {
  set pin [get_pins -quiet "[get_full_name $cell]/CLK"]
  if {[llength $pin] != 1 || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
    lappend arrivals $arrival
  }
}
if {[llength $arrivals] == 0} {
  puts "sdf: ERROR no clock arrival at a lane or response port register"
  exit 1
}
set total 0.0
foreach arrival $arrivals {
  set total [expr {$total + $arrival}]
}
puts [format "sdf: port registers %d clock arrival mean_ps %.1f min_ps %.1f max_ps %.1f" [llength $arrivals] \
  [expr {$total / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
