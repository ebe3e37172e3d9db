# Timing view of a level at one corner

# Load only this corner's libraries, since with several corners loaded the
# fast view would carry the slow clock-to-output
puts "views: $::env(HRB_LEVEL) $::env(HRB_CORNER), reading the libraries"
foreach lib $::env(HRB_LIBS) {
  read_liberty $lib
}

puts "views: $::env(HRB_LEVEL) $::env(HRB_CORNER), reading $::env(HRB_ODB)"
read_db $::env(HRB_ODB)

# Read the parasitics ahead of the constraints, since the port budgets count
# from the clock arrival that they give, and again after them, since the
# constraints' loads are timed wrongly until the SPEF is read again.
puts "views: $::env(HRB_LEVEL) $::env(HRB_CORNER), reading $::env(HRB_SPEF)"
read_spef $::env(HRB_SPEF)

# Leave the port drivers out, since the model would count the clock port's
# driver into every arc
set ::clock_tree_built 1
set hrb_port_drivers 0
read_sdc $::env(HRB_SDC)
read_spef $::env(HRB_SPEF)

# Keep only the clock latency inside the level
set_clock_latency -source 0 [all_clocks]

set library $::env(HRB_LEVEL)_$::env(HRB_CORNER)
write_timing_model -library_name $library -cell_name $::env(HRB_LEVEL) $::env(HRB_OUT)
puts "views: $::env(HRB_LEVEL) $::env(HRB_CORNER), wrote $::env(HRB_OUT)"
