# Timing repair on the built tree

# Reconnect each clock gate that the tree builder left without a clock. One
# of 248 leaf gates came out of the tree with its clock pin unconnected and
# its 15 registers unclocked, which only sign-off found (run bank-25). Such a
# gate takes the clock net of its nearest copy, which shares its enable.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne "NULL" } {
    continue
  }
  lassign [$inst getLocation] x y
  set best {}
  set best_distance 0
  foreach iterm [[[$inst findITerm ENA] getNet] getITerms] {
    set other [$iterm getInst]
    if { $other eq $inst || ![string match ICG* [[$other getMaster] getName]] } {
      continue
    }
    set clock [[$other findITerm CLK] getNet]
    lassign [$other getLocation] other_x other_y
    set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
    if { $clock ne "NULL" && ($best eq {} || $distance < $best_distance) } {
      set best $clock
      set best_distance $distance
    }
  }
  if { $best eq {} } {
    utl::error FLW 912 "Clock gate [$inst getName] has no clock and no clocked copy."
  }
  [$inst findITerm CLK] connect $best
  puts "Clock gate [$inst getName] had no clock, now on [$best getName]"
}

# Hang the SRAM clock pins taken off before the tree was built
if { [info exists ::hrb_sram_clock_pins] } {
  source $::env(HRB_ROOT)/flow/lib/sram_clocks.tcl
}

# Put a buffer right at the clock pin. The tree's root stood 114 um from the
# pin, so the top saw 23.5 fF there, and a branch that crosses a partition to
# a row 0 pin reached it with 613 ps of slew (run top-38). The buffer leaves
# the top about 3 fF.
if { [info exists ::env(HRB_CLOCK_PIN_BUFFER)] } {
  set port [$block findBTerm $::env(HRB_CLOCK_PIN)]
  set port_net [$port getNet]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(HRB_CLOCK_PIN_BUFFER)] clk_pin_buffer]
  set pin_net [odb::dbNet_create $block clk_pin_net]
  $pin_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $pin_net
  }
  [$pin_buffer findITerm A] connect $port_net
  [$pin_buffer findITerm Y] connect $pin_net
  set core [$block getCoreArea]
  set x [expr { min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$pin_buffer getMaster] getWidth]) }]
  set y [expr { min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$pin_buffer getMaster] getHeight]) }]
  $pin_buffer setLocation $x $y
  $pin_buffer setPlacementStatus PLACED
  global_connect
  puts "Clock pin buffer [$pin_buffer getName] at ([expr { $x / 1000.0 }] [expr { $y / 1000.0 }])"
}

# Drive every output with a strong buffer. The top's wires from these pins
# run up to 480 um without a repeater, and with the BUFx2 to BUFx6f that the
# 60 fF and 30 fF port loads gave, the registers at their far ends saw up to
# 0.95 ns of slew and the lane credits missed setup by 144 ps (run top-38).
# The response pins take a smaller one, since most of theirs are short.
if { [info exists ::env(HRB_OUTPUT_DRIVER)] } {
  set swapped 0
  foreach port [$block getBTerms] {
    if { [$port getIoType] ne "OUTPUT" || [string match scan_out* [$port getName]] } {
      continue
    }
    set master [[ord::get_db] findMaster $::env(HRB_OUTPUT_DRIVER)]
    if { [string match rsp_* [$port getName]] } {
      set master [[ord::get_db] findMaster $::env(HRB_RESPONSE_DRIVER)]
    }
    foreach iterm [[$port getNet] getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
        $inst swapMaster $master
        incr swapped
      }
    }
  }
  puts "Output drivers swapped to $::env(HRB_OUTPUT_DRIVER) and $::env(HRB_RESPONSE_DRIVER): $swapped"
}

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
source $::env(HRB_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold, then legalize. Hold may take the delay cells, which
# give the input ports' hold margin with a third of the buffers.
if { [info exists ::env(HRB_HOLD_CELLS)] } {
  foreach cell $::env(HRB_HOLD_CELLS) {
    unset_dont_use [get_lib_cells */$cell]
  }
}
if { ![info exists ::env(HRB_CTS_REPAIR)] || $::env(HRB_CTS_REPAIR) } {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

# Stop on any register or clock gate left without a clock
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^(DFF|SDF|ICG)} $master] && [[$inst findITerm CLK] getNet] eq "NULL" } {
    utl::error FLW 913 "[$inst getName] has no clock after the tree."
  }
}
