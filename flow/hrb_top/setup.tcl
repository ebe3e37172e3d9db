# hrb_top session setup

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, as the tree is routed there, not at the platform's average
set_wire_rc -clock -layer M5
