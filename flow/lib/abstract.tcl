# Abstract and timing view of the partition, one corner a session

foreach lib $::env(HRB_LIBS) {
  read_liberty $lib
}
read_db $::env(HRB_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Extract a routed partition before the constraints are read, since the port
# budgets are set against the clock arrival that the parasitics give. The
# parasitics are read again after the SDC, whose loads they must see.
set routed [expr { [info exists ::env(HRB_ROUTED)] && $::env(HRB_ROUTED) }]
if { $routed } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(HRB_LIB_OUT)].spef
  write_spef $spef
  set ::clock_tree_built 1
}

# Leave the port drivers out, since the model would count them into every arc
set hrb_port_drivers 0
read_sdc $::env(HRB_SDC)
if { $routed } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Keep only the clock latency inside the partition
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name hrb_bank_$::env(HRB_CORNER) -cell_name hrb_bank $::env(HRB_LIB_OUT)
if { [info exists ::env(HRB_LEF_OUT)] } {
  write_abstract_lef -bloat_occupied_layers $::env(HRB_LEF_OUT)

  # Cut the supply pins into pieces 4.4 um long every 5 um along each strap,
  # so that each via stack of the top's 2 um mesh straps lands on a piece of
  # its own. The pitch must not divide M8's 12 um: at 3 um every strap over a
  # partition met the pieces at the same offset, which left no room for a
  # stack over the four partitions of row 0 (run top-30, PSM-0069). At 5 um
  # the offset steps by 2 um from strap to strap, and about half the straps
  # land wholly on a piece in either row.
  source [file join [file dirname [info script]] supply_pins.tcl]
  puts "Supply pins cut into [hrb_cut_supply_pins $::env(HRB_LEF_OUT) 4.4 5.0] pieces"
}
puts "Wrote the $::env(HRB_CORNER) view"
