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
