# hrb_top global routing

# The top routes globally in a session of its own rather than in the ORFS
# step, which routes the power recovery's changes again without
# -allow_congestion and then finds no routes to estimate parasitics from
# (run top-15).
read_db $::env(HRB_IN)
define_corners slow fast
foreach lib $::env(HRB_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(HRB_LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_sdc $::env(HRB_SDC)
source $::env(HRB_ROOT)/flow/hrb_top/setup.tcl

# Adjust the layers and take the non-default rules off
source $::env(HRB_ROOT)/flow/hrb_top/fastroute.tcl

# Route
pin_access
global_route -congestion_iterations $::env(HRB_GRT_ITERATIONS) -allow_congestion -verbose \
  -congestion_report_file $::env(HRB_CONGESTION)
if { [info exists ::env(HRB_GRT_REPAIR)] && $::env(HRB_GRT_REPAIR) } {
  set_dont_use $::env(DONT_USE_CELLS)
  source $::env(HRB_ROOT)/flow/hrb_top/grt_repair.tcl
}
source $::env(HRB_ROOT)/flow/hrb_top/global_route_post.tcl

# Write the routed database, then report its timing
write_db $::env(HRB_OUT)

# Report timing on the global routes, with the worst path in full
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1

# The drivers of the long nets are sized in the detailed-route stage
# (size_drivers.tcl), since the sizing repair with incremental global routes
# that stood here never ended a pass (runs top-17 and top-21).
