# Clock at the partition pins

# Load the func mode at one corner
read_db $::env(HRB_ODB)
foreach lib $::env(HRB_LIBS) {
  read_liberty $lib
}
read_spef $::env(HRB_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HRB_SDC)
set_propagated_clock [all_clocks]

# Report the rising arrival and slew at each partition's clock pin
set found 0
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ne "hrb_bank"} {
    continue
  }
  set pin [get_pins -quiet "[get_full_name $cell]/$::env(HRB_CLOCK_PIN)"]
  if {[llength $pin] == 0} {
    puts "bank_clock: ERROR [get_full_name $cell] has no pin $::env(HRB_CLOCK_PIN)"
    exit 1
  }
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6 || ![string is double -strict $slew]} {
    puts "bank_clock: ERROR [get_full_name $pin] has no clock arrival"
    exit 1
  }
  puts [format "bank_clock: %s %s arrival_ps %.1f slew_ps %.1f" $::env(HRB_CORNER) [get_full_name $pin] $arrival $slew]
  incr found
}
if {$found == 0} {
  puts "bank_clock: ERROR no hrb_bank instance"
  exit 1
}
