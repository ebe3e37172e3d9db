# hrb_top after global placement

# Free the cells that pre_global_place.tcl held in their strips
set block [ord::get_db_block]
set freed 0
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock] } {
    continue
  }
  dict for {pattern strip} $::hrb_hold_patterns {
    if { [string match $pattern [$inst getName]] } {
      $inst setPlacementStatus PLACED
      incr freed
    }
  }
}
puts "Freed $freed held cells for legalization"

# Home the cells to their strips before the chains are ordered. Ordered where
# global placement left them, over the partition array, flops that the
# legalizer later sent to opposite strips became neighbours in a chain: a link
# from a response station in the south strip to a launch register ran 336 um up
# the middle channel (run top-35: -282.8 ps at u_lane_ingress/req_bucket[57]/SI).
source $::env(HRB_ROOT)/flow/hrb_top/home_cells.tcl

# Take out the timing-driven placer's buffers next to the homed cells. They
# stay where the placer put them, so a homed register drives its old spot
# and back (trial top-46 at global route: -173 ps at
# u_lane_ingress/banks_ready_q through a buffer left in the north strip).
# The sizing repair after global placement buffers these nets again from
# the cells' new places. A buffer goes only when it has a single load, and
# a chain goes one buffer a round, from the homed cell outwards, since the
# next buffer of the chain is the homed cell's neighbour once the first
# has gone.
set removed 0
for { set round 0 } { $round < 8 } { incr round } {
  set buffers [dict create]
  foreach inst_name $::hrb_homed_cells {
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] } {
        continue
      }
      foreach other [$net getITerms] {
        set buffer [$other getInst]
        if { $buffer eq $inst || ![string match place* [$buffer getName]]
             || ![regexp {^BUF} [[$buffer getMaster] getName]] } {
          continue
        }
        set output [$buffer findITerm Y]
        if { $output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] isDoNotTouch]
             || [llength [[$output getNet] getITerms]] != 2 || [llength [[$output getNet] getBTerms]] != 0 } {
          continue
        }
        dict set buffers [$buffer getName] 1
      }
    }
  }
  if { [dict size $buffers] == 0 } {
    break
  }

  # Name each buffer alone, since remove_buffers with an empty list
  # removes every buffer in the design
  foreach name [dict keys $buffers] {
    set cell [get_cells -quiet $name]
    if { [llength $cell] != 1 } {
      continue
    }
    remove_buffers $cell
    incr removed
  }
}
puts "Removed $removed placer buffers next to homed cells"

source $::env(HRB_ROOT)/flow/lib/scan_stitch.tcl

# Move each partition pin's driver, and the gate that drives it, to the strip
# point nearest the pin, ahead of the repair. The held wire from the driver to
# the pin then stays short, and the gate's inputs, which repair may buffer,
# take the distance instead. Beside its gate, wherever the placer put that,
# the driver of u_bank0/wake stood at the east mouth of the channel between
# the rows and drove 380 um of held wire to a pin at the west end (run top-35:
# 80 fF, 832 ps of slew and -260 ps); left to the placer, the drivers went
# near their pins and the held net from the gate ran 370 um instead (run
# top-33).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clearance [expr { 2 * $dbu }]
set array_x0 1e12
set array_y0 1e12
set array_x1 -1e12
set array_y1 -1e12
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "hrb_bank" } {
    continue
  }
  set box [$inst getBBox]
  set array_x0 [expr { min($array_x0, [$box xMin]) }]
  set array_y0 [expr { min($array_y0, [$box yMin]) }]
  set array_x1 [expr { max($array_x1, [$box xMax]) }]
  set array_y1 [expr { max($array_y1, [$box yMax]) }]
}

set moved 0
foreach inst [$block getInsts] {
  if { ![string match pin_driver* [$inst getName]] } {
    continue
  }
  set pin ""
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      set pin $iterm
    }
  }
  if { $pin == "" } {
    continue
  }

  # Find the nearest strip edge, over the partitions or along a channel
  set box [$pin getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set master [$inst getMaster]
  set distances [list [list W [expr { $pin_x - $array_x0 }]] [list E [expr { $array_x1 - $pin_x }]] \
    [list S [expr { $pin_y - $array_y0 }]] [list N [expr { $array_y1 - $pin_y }]]]
  switch [lindex [lsort -real -index 1 $distances] 0 0] {
    W { lassign [list [expr { $array_x0 - $clearance - [$master getWidth] }] $pin_y] x y }
    E { lassign [list [expr { $array_x1 + $clearance }] $pin_y] x y }
    S { lassign [list $pin_x [expr { $array_y0 - $clearance - [$master getHeight] }]] x y }
    N { lassign [list $pin_x [expr { $array_y1 + $clearance }]] x y }
  }
  set x [expr { int(min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])) }]
  set y [expr { int(min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])) }]
  $inst setLocation $x $y
  incr moved

  # Take the gate along when the driver is its only load, and with it each
  # inverter or buffer whose only load is one of the gate's inputs. Left
  # where the placer put it, the inverter of lane_wake_bank[2] ahead of the
  # OR gate of u_bank2/wake stood in the east strip, where that copy stood
  # before the lane ingress went to the west strip, and the copy's net ran
  # from the west strip round the north and east strips to it (trial top-43
  # at global route: -172.9 ps at u_bank2/wake).
  set gate_net [[$inst findITerm A] getNet]
  if { [llength [$gate_net getITerms]] == 2 } {
    foreach iterm [$gate_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set gate [$iterm getInst]
        $gate setLocation $x $y
        foreach input [$gate getITerms] {
          set net [$input getNet]
          if { ![$input isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2 } {
            continue
          }
          foreach source [$net getITerms] {
            set source_inst [$source getInst]
            if { [$source isOutputSignal] && ![$source_inst isFixed]
                 && [regexp {^(INV|BUF)x} [[$source_inst getMaster] getName]] } {
              $source_inst setLocation $x $y
            }
          }
        }
      }
    }
  }
}
puts "Moved $moved partition pin drivers and their gates to the strip nearest each pin"
