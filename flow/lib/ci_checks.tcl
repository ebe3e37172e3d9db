# Placement checks for CI

read_db $::env(HRB_ODB)
foreach lib $::env(HRB_LIBS) {
  read_liberty $lib
}
puts "Reading $::env(HRB_SDC)"
read_sdc $::env(HRB_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Apply a known fault first when the check itself is under test
if { [info exists ::env(HRB_FAULT)] } {
  puts "Applying $::env(HRB_FAULT)"
  source $::env(HRB_FAULT)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Flag unconstrained endpoints and unclocked registers
puts "Checking constraints"
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -no_input_delay -generated_clocks -loops
report_checks -unconstrained -path_delay max -group_path_count 5 -format end

# Check that every macro is fixed, inside the core, unrotated and apart
puts "Checking macros"
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if { [lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0 } {
    puts "FAIL macro $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    puts "FAIL macro $name lies outside the core"
    incr failures
  }
  if { [lsearch {R0 MX MY R180} [$inst getOrient]] < 0 } {
    puts "FAIL macro $name is rotated ([$inst getOrient])"
    incr failures
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      puts "FAIL macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr failures
    }
  }
}
puts "[llength $macros] macros checked"

# Check that every supply pin is on a supply net of its kind
puts "Checking supply pins"
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      if { $unconnected < 10 } {
        puts "FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unconnected
    }
  }
}
puts "$unconnected supply pins unconnected"
incr failures $unconnected
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    puts "FAIL power grid of $net: $message"
    incr failures
  }
}

puts "Checks found $failures failures"
if { $failures > 0 } {
  exit 1
}
