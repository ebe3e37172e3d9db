# hrb_top clock tree

# Estimate the tree's wires on M7, since its long branches cross the
# partitions, where only M6 and M7 are free
set_wire_rc -clock -layer M7

# Clone the wide clock gates into leaf gates
source $::env(HRB_ROOT)/flow/lib/split_gates.tcl

# Lay the trunk along the strips and give each region a tree
source $::env(HRB_ROOT)/flow/hrb_top/trunk.tcl
