# hrb_top session setup

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M7, where the tree's long branches cross the partitions
set_wire_rc -clock -layer M7

# Estimate signal wires on M6 and M7, which carry the long buses over the partitions
set_wire_rc -signal -layers {M6 M7}
