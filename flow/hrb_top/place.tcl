# hrb_top placement repair

# Restore the top's wire estimates, which the detailed placement step resets
source $::env(HRB_ROOT)/flow/hrb_top/setup.tcl
estimate_parasitics -placement

# Repair setup by sizing and Vt only. A new buffer on a bus could only land
# over a partition, and the buses are held unrepeated.
repair_timing -setup -sequence "unbuffer,sizeup,swap,vt_swap" -repair_tns 100 -skip_last_gasp -verbose
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns
