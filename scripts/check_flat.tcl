# Flat timing of the top and its partitions

# Load both levels at one corner
foreach lib $::env(HRB_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HRB_PARTITION_NETLIST)
read_verilog $::env(HRB_TOP_NETLIST)
link_design hrb_top

# Annotate the top, then each copy of the partition under its own path
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "hrb_bank"} {
    lappend partitions [get_full_name $cell]
  }
}
puts "flat: [llength $partitions] partitions: $partitions"
if {[llength $partitions] == 0} {
  puts "flat: ERROR no hrb_bank instance in the top netlist"
  exit 1
}
read_spef $::env(HRB_TOP_SPEF)
foreach path $partitions {
  read_spef -path $path $::env(HRB_PARTITION_SPEF)
}

# Constrain as the top, with the macros' typical views derated by 10%
set ::clock_tree_built 1
read_sdc $::env(HRB_SDC)
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_propagated_clock [all_clocks]

# Whole design
foreach {check limit} {setup max hold min} {
  puts [format "flat: %s %s %s wns_ps %.1f tns_ps %.1f" $::env(HRB_MODE) $::env(HRB_CORNER) $check \
    [worst_slack -$limit] [total_negative_slack -$limit]]
}

# Worst path through each long bus segment at the partition pins
set segments {
  request {req_*}
  credits {credit*}
  responses {rsp_*}
  maintenance {maint_valid maint_op* maint_bucket* maint_way* maint_slot* maint_key* maint_data*}
  return {ret_valid ret_kind ret_data* ret_credit maint_done}
}
foreach {segment patterns} $segments {
  set pins {}
  foreach pattern $patterns {
    foreach path $partitions {
      set pins [concat $pins [get_pins -quiet "$path/$pattern"]]
    }
  }
  if {[llength $pins] == 0} {
    puts "flat: ERROR no partition pin for the $segment segment"
    exit 1
  }
  foreach {check limit} {setup max hold min} {
    set ends [find_timing_paths -through $pins -path_delay $limit -group_path_count 1]
    if {[llength $ends] == 0} {
      puts [format "flat: %s %s %s segment %s pins %d slack_ps none" \
        $::env(HRB_MODE) $::env(HRB_CORNER) $check $segment [llength $pins]]
      continue
    }
    set end [lindex $ends 0]
    puts [format "flat: %s %s %s segment %s pins %d slack_ps %.1f from %s to %s" \
      $::env(HRB_MODE) $::env(HRB_CORNER) $check $segment [llength $pins] [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}
