# hrb_top global routing

# The top routes globally in a session of its own rather than in the ORFS
# step, which routes the power recovery's changes again without
# -allow_congestion and then finds no routes to estimate parasitics from
# (run top-15).
read_db $::env(HRB_IN)
foreach lib $::env(HRB_LIBS) {
  read_liberty $lib
}
read_sdc $::env(HRB_SDC)
source $::env(HRB_ROOT)/flow/hrb_top/setup.tcl

# Adjust the layers and take the non-default rules off
source $::env(HRB_ROOT)/flow/hrb_top/fastroute.tcl

# Route
pin_access
global_route -congestion_iterations $::env(HRB_GRT_ITERATIONS) -allow_congestion -verbose \
  -congestion_report_file $::env(HRB_CONGESTION)
source $::env(HRB_ROOT)/flow/hrb_top/global_route_post.tcl

# Report timing on the global routes
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Size the drivers that the global routes leave short of setup. The buses to
# and from the partitions are held unrepeated, so only their drivers can
# change, and they were sized at placement for straight wires (a maintenance
# bit on an INVx1 missed by 3.5 ns on detoured routes, run top-16).
global_route -start_incremental
repair_timing -setup -sequence "sizeup,swap,vt_swap" -setup_margin 10 -skip_last_gasp
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $::env(HRB_OUT)
