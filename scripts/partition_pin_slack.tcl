# Inside slack of the partition pin groups: worst setup (max) and hold (min)
# slack from each input group or to each output group, on the partition's
# final database with the sign-off parasitics of one corner (HRB_CORNER, SS or
# FF; make passes the corner's libraries, database, SDC and SPEF).
# Used for the measured table of the timing budgets document (make
# partition-pin-slack).
set corner $::env(HRB_CORNER)
foreach lib $::env(HRB_LIBS) {
  read_liberty $lib
}
read_db $::env(HRB_ODB)
set ::clock_tree_built 1
read_sdc $::env(HRB_SDC)
read_spef $::env(HRB_SPEF)
set_propagated_clock [all_clocks]
set groups {
  "request row bus" {req_valid* req_key* req_tag* req_bank* req_bucket*} in
  "lane credits" {credit*} out
  "responses" {rsp_valid rsp_lane* rsp_tag* rsp_data*} out
  "maintenance and return credit" {maint_valid maint_op* maint_bucket* maint_way* maint_slot* maint_key* maint_data* ret_credit} in
  "return bus and done" {maint_done ret_valid ret_kind ret_data*} out
  "wake" {wake} in
  "ready" {bank_ready} out
}
foreach {name pattern dir} $groups {
  set ports [get_ports $pattern]
  foreach delay {max min} {
    if {$dir eq "in"} {
      set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
    }
    if {![llength $paths]} {
      error "partition-pin-slack: no $delay path for $name at $corner"
    }
    set slack [format %.1f [get_property [lindex $paths 0] slack]]
    puts "inside: $corner $name $dir $delay $slack"
  }
}
