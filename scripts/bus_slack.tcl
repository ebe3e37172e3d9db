# Worst slack through each long bus of the top

# Reads a top database with the partition's timing view and reports the worst
# setup and hold slack of the paths through each bus's partition pins, with
# estimated parasitics for a placed database, at one corner.
foreach lib $::env(HRB_LIBS) {
  read_liberty $lib
}
read_db $::env(HRB_ODB)
source $::env(HRB_SETUP)
estimate_parasitics -placement
set ::clock_tree_built $::env(HRB_CLOCK_TREE)
read_sdc $::env(HRB_SDC)
estimate_parasitics -placement

set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "hrb_bank" } {
    lappend partitions [$inst getName]
  }
}
if { [llength $partitions] == 0 } {
  puts "bus: ERROR no partition in $::env(HRB_ODB)"
  exit 1
}

set segments {
  request {req_*}
  credits {credit*}
  responses {rsp_*}
  maintenance {maint_valid maint_op* maint_bucket* maint_way* maint_slot* maint_key* maint_data*}
  return {ret_valid ret_kind ret_data* maint_done}
  return_credit {ret_credit}
  wake {wake}
  bank_ready {bank_ready}
}
foreach {segment patterns} $segments {
  set pins {}
  foreach pattern $patterns {
    foreach path $partitions {
      set pins [concat $pins [get_pins -quiet "$path/$pattern"]]
    }
  }
  if { [llength $pins] == 0 } {
    puts "bus: ERROR no partition pin for the $segment bus"
    exit 1
  }
  foreach {check limit} {setup max hold min} {
    set ends [find_timing_paths -through $pins -path_delay $limit -group_path_count 1]
    if { [llength $ends] == 0 } {
      puts "bus: ERROR no $check path through the $segment bus"
      exit 1
    }
    set end [lindex $ends 0]
    puts [format "bus: %s %s pins %d slack_ps %.1f from %s to %s" $segment $check [llength $pins] \
      [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}
