# hrb_top clock tree

# Estimate the tree's wires on M5, where it is routed
set_wire_rc -clock -layer M5

# Clone the wide clock gates into leaf gates
source $::env(HRB_ROOT)/flow/lib/split_gates.tcl
