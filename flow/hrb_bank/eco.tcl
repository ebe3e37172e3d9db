# hrb_bank ECO on the routed partition

# Extract the routed wires. The constraints are the ones the flow wrote after
# the tree: reading the SDC again would add a second input delay to every
# port, from another reference register, since OpenSTA keeps a delay that has
# a reference pin. Scan shift is turned off, as in sign-off's functional mode.
source $::env(HRB_ROOT)/flow/hrb_bank/setup.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
puts "ECO before: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# Note each cell's master, to find what the repair changes
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair setup by sizing only, on the extracted wires. Hold is not repaired
# here: this session reads about 40 ps less hold slack at the input ports than
# sign-off does, and would add delay cells on hundreds of paths that pass.
global_route -start_incremental
repair_timing -setup -sequence "sizeup,vt_swap" -skip_last_gasp -setup_margin 0.005
detailed_placement

# Route again every net on a resized cell, and every net that detailed
# routing left with a violation
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND" } {
      dict set nets [$net getName] $net
    }
  }
}
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if { [file exists $report] } {
  set handle [open $report]
  foreach name [regexp -all -inline {net:(\S+)} [read $handle]] {
    if { [string match net:* $name] } {
      continue
    }
    set net [$block findNet [string map {\\ {}} $name]]
    if { $net eq "NULL" } {
      set net [$block findNet $name]
    }
    if { $net ne "NULL" } {
      dict set nets [$net getName] $net
    }
  }
  close $handle
}
dict for {name net} $nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $nets] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
global_connect
estimate_parasitics -global_routing
puts "ECO after, with global-route parasitics for the new wires: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
