# Parasitics of a routed database

# Extract in a session of its own. OpenRCX rewrites the wires that it reads,
# and a detailed route in the same session then found 170 nets to the remap
# SRAM broken (checkConnectivity break) that it had never touched.
read_db $::env(HRB_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(HRB_SPEF)
