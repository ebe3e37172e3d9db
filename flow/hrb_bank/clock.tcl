# hrb_bank clock tree

# Estimate the tree's wires on M5, where it is routed
set_wire_rc -clock -layer M5

# Clone the wide clock gates into leaf gates
source $::env(HRB_ROOT)/flow/lib/split_gates.tcl

# Take the SRAM clock pins off the tree before it is built. The tree builder
# would give the SRAMs a macro tree of their own, clocked well before the
# registers that feed them, so they go on leaf nets of the register tree once
# it stands (flow/lib/sram_clocks.tcl).
set ::hrb_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if { ![get_property $pin is_clock] } {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    lappend ::hrb_sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    puts "Clock pin [get_full_name $pin] taken off [$net getName]"
    $iterm disconnect
  }
}
