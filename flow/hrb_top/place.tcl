# hrb_top placement repair

# Restore the top's wire estimates, which the detailed placement step resets
source $::env(HRB_ROOT)/flow/hrb_top/setup.tcl
estimate_parasitics -placement

# Repair setup by sizing and Vt only. A new or removed buffer on a bus would
# touch a net that is held unrepeated, and stops repair_timing (ODB-0373).
repair_timing -setup -sequence "sizeup,vt_swap" -repair_tns 100 -skip_last_gasp -verbose
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns
