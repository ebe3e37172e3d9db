# hrb_top after the tree

# Pad the trunk's branches to the latest one
source $::env(HRB_ROOT)/flow/hrb_top/balance.tcl

# Buffer the enables of the leaf clock gates. A synthesized gate whose
# registers lie in more than one strip now has copies in each, and its
# enable net reaches them all.
estimate_parasitics -placement
repair_design
detailed_placement

# Repair slew and load again on the strips' own layers. The M6 and M7
# estimate, which the long buses need, made the strips' nets look light:
# placement found 285 slew misses, and the routed top had 3,342, on the
# resets, scan_en and the enables that stay on M2 to M5 in the strips (run
# top-38). The held partition buses are left out, as held.
set_wire_rc -signal -layers {M2 M3 M4 M5}
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
set_wire_rc -signal -layers {M6 M7}

# Read the constraints again on the built tree and repair timing
source $::env(HRB_ROOT)/flow/lib/post_cts.tcl

# Repair hold into the partitions at the launch side, then legalize
source $::env(HRB_ROOT)/flow/hrb_top/launch_hold.tcl
detailed_placement
report_worst_slack -min
