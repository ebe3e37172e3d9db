# Constraints of one mode as the final database resolves them

puts "views: $::env(HRB_LEVEL) $::env(HRB_MODE), reading the libraries"
foreach lib $::env(HRB_LIBS) {
  read_liberty $lib
}

puts "views: $::env(HRB_LEVEL) $::env(HRB_MODE), reading $::env(HRB_ODB)"
read_db $::env(HRB_ODB)

# Resolve the port budgets on the built tree, against the extracted wires
read_spef $::env(HRB_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HRB_SDC)

write_sdc -no_timestamp $::env(HRB_OUT)
puts "views: $::env(HRB_LEVEL) $::env(HRB_MODE), wrote $::env(HRB_OUT)"
