# Timing repair on the built tree

# Hang the SRAM clock pins taken off before the tree was built
if { [info exists ::hrb_sram_clock_pins] } {
  source $::env(HRB_ROOT)/flow/lib/sram_clocks.tcl
}

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
source $::env(HRB_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold, then legalize. Hold may take the delay cells, which
# give the input ports' hold margin with a third of the buffers.
if { [info exists ::env(HRB_HOLD_CELLS)] } {
  foreach cell $::env(HRB_HOLD_CELLS) {
    unset_dont_use [get_lib_cells */$cell]
  }
}
if { ![info exists ::env(HRB_CTS_REPAIR)] || $::env(HRB_CTS_REPAIR) } {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
