# hrb_top slew and capacitance repair on the global routes
#
# The last sizing repair stood after the clock tree, on placement estimates.
# On run top-42, 2,320 pins missed the 320 ps slew limit at SS in sign-off
# after routing, most of them by less than 180 ps, on nets inside the strip
# units (the swap engine, the miss merge, the lane ingress, the response
# stations' scan enables). Only 750 of them missed on run 42's global
# routes: the other non-held ones read 240 to 320 ps there, so sign-off's
# extraction gives these nets about a third more slew than the global
# route's estimate, and the repair here works to a margin that covers it.
# The held bus nets are dont_touch, and the repair leaves them as they are.
#
# Hold at FF is repaired here too, after the slew repair, on the strip
# registers whose nets are free. Release 1.0 missed hold at FF by up to
# 31.1 ps on 115 endpoints in sign-off, mostly the miss merge's entries
# behind its return stage, whose clocks come from two subtrees; the global
# routes' estimate of release 1.0 read those paths -36.7 ps, close to
# sign-off. The held bus pins are left to launch_hold.tcl after the tree.
#
# The repair is followed by an incremental global route of the nets that it
# changed, with -allow_congestion as in the first route (run top-15 stopped
# without it).

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "grt-repair: [sta::max_slew_violation_count] pins over slew and [sta::max_capacitance_violation_count] over capacitance before"
report_check_types -max_slew -max_capacitance -violators -format end > $::env(HRB_GRT_REPAIR_REPORT).before

repair_design -slew_margin $::env(HRB_GRT_SLEW_MARGIN) -cap_margin $::env(HRB_GRT_CAP_MARGIN)

# Repair hold with the delay cells that the rest of the flow keeps out
puts "grt-repair: hold before"
report_worst_slack -min -digits 1
report_tns -min -digits 1
unset_dont_use $::env(HRB_HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning -verbose
set_dont_use $::env(HRB_HOLD_CELLS)
puts "grt-repair: hold after"
report_worst_slack -min -digits 1
report_tns -min -digits 1
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
puts "grt-repair: [sta::max_slew_violation_count] pins over slew and [sta::max_capacitance_violation_count] over capacitance after"
report_check_types -max_slew -max_capacitance -violators -format end > $::env(HRB_GRT_REPAIR_REPORT).after
