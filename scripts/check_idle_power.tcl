# Standard-cell power over one activity window

# Load both levels at the typical corner
foreach lib $::env(HRB_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HRB_PARTITION_NETLIST)
read_verilog $::env(HRB_TOP_NETLIST)
link_design hrb_top

# Annotate the top, then each copy of the partition under its own path
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "hrb_bank"} {
    lappend partitions [get_full_name $cell]
  }
}
if {![info exists partitions]} {
  puts "power: ERROR no hrb_bank instance in the top netlist"
  exit 1
}
read_spef $::env(HRB_TOP_SPEF)
foreach path $partitions {
  read_spef -path $path $::env(HRB_PARTITION_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(HRB_SDC)
set_propagated_clock [all_clocks]

# Activity of the window, then power by group
read_saif -scope $::env(HRB_SCOPE) $::env(HRB_SAIF)
report_activity_annotation
report_power

# Power of every leaf cell, for the breakdown by unit and kind
set leaves {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical]} {
    lappend leaves $cell
  }
}
report_power -instances $leaves -digits 9
