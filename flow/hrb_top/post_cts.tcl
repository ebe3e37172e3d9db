# hrb_top after the tree

# Pad the trunk's branches to the latest one
source $::env(HRB_ROOT)/flow/hrb_top/balance.tcl

# Put a buffer between each port and the partition pin or gate that it
# meets. On run top-40, 82 ports (the partitions' scan inputs and outputs
# among them) met a partition pin or logic with no buffer, which sign-off's
# electrical check fails.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster $::env(HRB_PORT_BUFFER)]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buffered 0
set port_buffers {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if { $net eq "NULL" || [$port getSigType] ne "SIGNAL" || [lsearch -exact $clock_ports [$port getName]] >= 0 } {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if { ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]] } {
      set bare 1
    }
  }
  if { !$bare } {
    continue
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set name "port_buffer_$buffered"
  set inst [odb::dbInst_create $block $port_buffer $name]
  set inner [odb::dbNet_create $block "${name}_net"]
  # The port keeps its own net, whose name the netlist gives the port: on
  # run top-41 the output ports were moved to the new net instead, so the
  # netlist wrote the partitions' scan outputs as the ports' names, and
  # sign-off found 40 loops through scan_out and the gate-level bench did
  # not build
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if { [$port getIoType] eq "INPUT" } {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $net
  }
  $net setDoNotTouch $held
  $inner setDoNotTouch $held
  lassign [$port getFirstPinLocation] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend port_buffers $inst
  incr buffered
}
# Tie the supplies before the buffers are held: on run top-41 the held
# buffers kept no supply connection (166 pins on no net at sign-off)
global_connect
foreach inst $port_buffers {
  $inst setDoNotTouch 1
}
puts "Port buffers added: $buffered"


# Buffer the enables of the leaf clock gates. A synthesized gate whose
# registers lie in more than one strip now has copies in each, and its
# enable net reaches them all.
estimate_parasitics -placement
repair_design
detailed_placement

# Repair slew and load again on the strips' own layers. The M6 and M7
# estimate, which the long buses need, made the strips' nets look light:
# placement found 285 slew misses, and the routed top had 3,342, on the
# resets, scan_en and the enables that stay on M2 to M5 in the strips (run
# top-38). The held partition buses are left out, as held.
set_wire_rc -signal -layers {M2 M3 M4 M5}
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
set_wire_rc -signal -layers {M6 M7}

# Read the constraints again on the built tree and repair timing
source $::env(HRB_ROOT)/flow/lib/post_cts.tcl

# Repair hold into the partitions at the launch side, then legalize
source $::env(HRB_ROOT)/flow/hrb_top/launch_hold.tcl
detailed_placement
report_worst_slack -min
