# hrb_top session setup

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, as the tree is routed there, not at the platform's average
set_wire_rc -clock -layer M5

# Estimate signal wires on M6 and M7, which carry the long buses over the partitions
set_wire_rc -signal -layers {M6 M7}
