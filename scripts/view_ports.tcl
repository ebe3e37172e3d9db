# Ports of a netlist's module

# Return {direction name msb lsb} for each port declared in the header of a
# flat netlist, with msb and lsb empty for a single bit
proc hrb_view_ports { netlist } {
  set in [open $netlist]
  set ports {}
  while { [gets $in line] >= 0 } {
    if { [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} $line -> direction msb lsb name] } {
      lappend ports [list $direction $name $msb $lsb]
    } elseif { [regexp {^\s*(wire|endmodule)\M} $line] || [regexp {^\s*\S+_ASAP7_} $line] } {
      break
    }
  }
  close $in
  return $ports
}

# Return every bit of those ports by name, as a LEF or a linked netlist names them
proc hrb_view_bits { ports } {
  set bits {}
  foreach port $ports {
    lassign $port direction name msb lsb
    if { $msb eq "" } {
      lappend bits $name
      continue
    }
    for { set bit [expr { min($msb, $lsb) }] } { $bit <= max($msb, $lsb) } { incr bit } {
      lappend bits "$name\[$bit\]"
    }
  }
  return $bits
}
