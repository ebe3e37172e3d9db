# Abstract and timing view of the placed partition, one corner a session

foreach lib $::env(HRB_LIBS) {
  read_liberty $lib
}
read_db $::env(HRB_ODB)

# Leave the port drivers out, since the model would count them into every arc
set hrb_port_drivers 0
read_sdc $::env(HRB_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Keep only the clock latency inside the partition
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name hrb_bank_$::env(HRB_CORNER) -cell_name hrb_bank $::env(HRB_LIB_OUT)
if { [info exists ::env(HRB_LEF_OUT)] } {
  write_abstract_lef -bloat_occupied_layers $::env(HRB_LEF_OUT)
}
puts "Wrote the $::env(HRB_CORNER) view"
