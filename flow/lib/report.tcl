# Timing, size and congestion summary of a placed level

read_db $::env(HRB_ODB)
foreach lib $::env(HRB_LIBS) {
  read_liberty $lib
}
read_sdc $::env(HRB_SDC)
source $::env(HRB_SETUP)
estimate_parasitics -placement

# Report the worst paths at the slow corner
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
report_checks -path_delay max -group_path_count 40 -format end

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr cells
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [string match *_SL [$master getName]] } {
    incr slvt
  }
}

# Route globally for the overflow only
if { $::env(HRB_GLOBAL_ROUTE) } {
  source $::env(PLATFORM_DIR)/fastroute.tcl
  global_route -allow_congestion -congestion_report_file $::env(HRB_CONGESTION)
}

set setup [worst_slack -max]
puts [format "summary worst_setup_slack_ns %.3f" [expr { $setup / 1000.0 }]]
puts [format "summary wns_ns %.3f" [expr { min(0, $setup) / 1000.0 }]]
puts [format "summary tns_ns %.3f" [expr { [total_negative_slack -max] / 1000.0 }]]
puts [format "summary worst_hold_slack_ns %.3f" [expr { [worst_slack -min] / 1000.0 }]]
puts [format "summary cell_area_um2 %.1f" $area]
puts "summary cells $cells"
puts [format "summary slvt_pct %.1f" [expr { 100.0 * $slvt / $cells }]]
