# hrb_top after the tree

# Pad the trunk's branches to the latest one
source $::env(HRB_ROOT)/flow/hrb_top/balance.tcl

# Buffer the enables of the leaf clock gates. A synthesized gate whose
# registers lie in more than one strip now has copies in each, and its
# enable net reaches them all.
estimate_parasitics -placement
repair_design
detailed_placement

# Read the constraints again on the built tree and repair timing
source $::env(HRB_ROOT)/flow/lib/post_cts.tcl
