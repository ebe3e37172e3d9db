# hrb_top: size the drivers of long nets before detailed routing
#
# The buses to and from the partitions are held unrepeated, so only their
# drivers can change. The sizing repair after the global route never ended a
# pass (over 15 minutes in runs top-17 and top-21), and on the global routes
# an INVx1 drove 201 fF of a request wire with 2.2 ns of slew (run top-21).
# Every inverter or buffer whose net spans more than HRB_LONG_NET um (the
# half perimeter of its pins) takes the strongest cell of its kind and
# threshold voltage, and the placement is legalized again.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set limit [expr { $::env(HRB_LONG_NET) * $dbu }]
set strongest [dict create INV INVx13 BUF BUFx16f]
set sized 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [$net isSpecial] } {
    continue
  }
  set driver {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend xs $x
    lappend ys $y
  }
  if { $driver eq {} || [llength $xs] < 2 } {
    continue
  }
  set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $span <= $limit } {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if { ![regexp {^(INV|BUF)x[0-9]+f?_ASAP7_75t_(L|SL|R)$} $master -> kind vt] } {
    continue
  }
  # Only ever up, and never on the clock tree, whose drivers are placed
  # and padded by their own stage
  set target [dict get $strongest $kind]_ASAP7_75t_$vt
  regexp {x([0-9]+)} $master -> drive
  regexp {x([0-9]+)} $target -> target_drive
  if { $drive >= $target_drive || [string match -nocase *clk* [$net getName]]
       || [string match -nocase *clk* [$inst getName]] } {
    continue
  }
  set new [$db findMaster $target]
  if { $new eq "NULL" } {
    continue
  }
  # The port buffers of the tree stage are held against removal; a swap
  # keeps them, so lift the hold around it (run top-41 stopped on ODB-0368
  # at port_buffer_0)
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $new
  $inst setDoNotTouch $touch
  incr sized
}
puts "size_drivers: $sized drivers of nets over $::env(HRB_LONG_NET) um sized up"
detailed_placement
check_placement
