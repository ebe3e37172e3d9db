# hrb_top after global placement

# Home the cells to their strips before the chains are ordered. Ordered where
# global placement left them, over the partition array, flops that the
# legalizer later sent to opposite strips became neighbours in a chain: a link
# from a response station in the south strip to a launch register ran 336 um up
# the middle channel (run top-35: -282.8 ps at u_lane_ingress/req_bucket[57]/SI).
source $::env(HRB_ROOT)/flow/hrb_top/home_cells.tcl

# Send the register that captures each partition output named in
# HRB_NEAR_PIN_CAPTURE to the strip point nearest that output's pin, before
# the chains are ordered. The held net from the pin then stays short, and the
# register's own output, which repair may buffer, takes the distance. Left
# with its unit, the swap engine's done_q[0] in the north strip's east end
# took u_bank0's maint_done over 580 um of held wire from the south-west
# (run top-40, flat timing: -285.9 ps at SS, -107.5 ps at FF).
proc hrb_near_strip_point { block inst pin_x pin_y } {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set clearance [expr { 2 * $dbu }]
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach bank [$block getInsts] {
    if { [[$bank getMaster] getName] != "hrb_bank" } {
      continue
    }
    set box [$bank getBBox]
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
  }
  set master [$inst getMaster]
  set distances [list [list W [expr { $pin_x - $x0 }]] [list E [expr { $x1 - $pin_x }]] \
    [list S [expr { $pin_y - $y0 }]] [list N [expr { $y1 - $pin_y }]]]
  switch [lindex [lsort -real -index 1 $distances] 0 0] {
    W { lassign [list [expr { $x0 - $clearance - [$master getWidth] }] $pin_y] x y }
    E { lassign [list [expr { $x1 + $clearance }] $pin_y] x y }
    S { lassign [list $pin_x [expr { $y0 - $clearance - [$master getHeight] }]] x y }
    N { lassign [list $pin_x [expr { $y1 + $clearance }]] x y }
  }
  set x [expr { int(min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])) }]
  set y [expr { int(min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])) }]
  return [list $x $y]
}

set near_captured 0
if { [info exists ::env(HRB_NEAR_PIN_CAPTURE)] } {
  set block [ord::get_db_block]
  foreach bank [$block getInsts] {
    if { [[$bank getMaster] getName] != "hrb_bank" } {
      continue
    }
    foreach iterm [$bank getITerms] {
      set name [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if { ![$iterm isOutputSignal] || $net == "NULL" } {
        continue
      }
      set listed 0
      foreach pattern $::env(HRB_NEAR_PIN_CAPTURE) {
        if { [string match $pattern $name] } {
          set listed 1
        }
      }
      if { !$listed } {
        continue
      }
      set box [$iterm getBBox]
      set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if { $inst == $bank || ![$sink isInputSignal] } {
          continue
        }
        # The register, or the gate that synthesis put ahead of its D pin
        # for a synchronous reset (an AND2 in the swap engine) and the
        # register that it alone drives
        set moved {}
        if { [regexp {DFF|SDF} [[$inst getMaster] getName]] && [[$sink getMTerm] getName] == "D" } {
          set moved [list $inst]
        } else {
          foreach output [$inst getITerms] {
            if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
              continue
            }
            set loads {}
            foreach load [[$output getNet] getITerms] {
              if { [$load isInputSignal] } {
                lappend loads $load
              }
            }
            if { [llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] == "D"
                 && [regexp {DFF|SDF} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
              set moved [list $inst [[lindex $loads 0] getInst]]
            }
          }
        }
        foreach cell $moved {
          lassign [hrb_near_strip_point $block $cell $pin_x $pin_y] x y
          $cell setLocation $x $y
          puts "Capture cell [$cell getName] of [$bank getName]/$name sent to ([expr { $x / 1000.0 }], [expr { $y / 1000.0 }])"
        }
        if { [llength $moved] > 0 } {
          incr near_captured
        }
      }
    }
  }
  # Each listed output must have found its register
  if { $near_captured == 0 } {
    error "HRB_NEAR_PIN_CAPTURE: no capture register found for $::env(HRB_NEAR_PIN_CAPTURE)"
  }
}
puts "Sent $near_captured partition output capture registers to the strip nearest each pin"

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

  # Take the gate along when the driver is its only load
  set gate_net [[$inst findITerm A] getNet]
  if { [llength [$gate_net getITerms]] == 2 } {
    foreach iterm [$gate_net getITerms] {
      if { [$iterm isOutputSignal] } {
        [$iterm getInst] setLocation $x $y
      }
    }
  }
}
puts "Moved $moved partition pin drivers and their gates to the strip nearest each pin"
