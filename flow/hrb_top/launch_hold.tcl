# hrb_top hold on the held buses

# The flow's hold repair cannot buffer a held bus net, so the endpoints on
# partition inputs get delay cells here, ahead of the held net's driver in
# the strip. A strip register at the end of a held net from a partition
# takes its delay cell at its own pin instead, since the launch side is
# inside the partition: at FF the partitions' cell-heavy trees shrink more
# than the top's wire-heavy trunk, and run top-40 missed hold at FF by up
# to 36 ps on 256 response station registers behind u_bank2. For each endpoint under the margin at FF, the last input pin on
# its path whose net is free takes the smallest delay cell that covers the
# shortfall (about 10, 15, 21 and 29 ps for HB1 to HB4 at light load), up to
# three in a row, and a cell is shrunk or left out where the pin's setup
# slack cannot take about twice its FF delay and 5 ps at SS.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin $::env(HOLD_SLACK_MARGIN)
set capture_margin $::env(HRB_CAPTURE_HOLD_MARGIN)
set setup_margin 10.0
set fast_scene [lindex $::env(CORNERS) end]

set targets [dict create]
set ::hrb_capture_pins [dict create]
set unplaced 0
foreach path [find_timing_paths -path_delay min -scenes $fast_scene -slack_max $capture_margin -group_path_count 20000 \
                -endpoint_path_count 1] {
  set endpoint [sta::sta_to_db_pin [get_property $path endpoint]]
  if { $endpoint eq "NULL" } {
    continue
  }

  # A strip register on a held net from a partition takes the cell at its
  # own pin, the net's far end, and is held to the larger margin
  if { [get_property $path slack] >= $margin && [[$endpoint getInst] isBlock] } {
    continue
  }
  if { ![[$endpoint getInst] isBlock] } {
    set net [$endpoint getNet]
    if { $net ne "NULL" && [$net isDoNotTouch] } {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] && [[$iterm getInst] isBlock] } {
          dict lappend targets [get_full_name [get_property $path endpoint]] [get_property $path slack]
          dict set ::hrb_capture_pins [get_full_name [get_property $path endpoint]] 1
          break
        }
      }
    }
    continue
  }
  set points [get_property $path points]
  set found {}
  for { set index [expr { [llength $points] - 1 }] } { $index >= 1 } { incr index -1 } {
    set pin [get_property [lindex $points $index] pin]
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [$iterm getIoType] ne "INPUT" || [[$iterm getInst] isBlock]
         || [[$iterm getNet] isDoNotTouch] } {
      continue
    }
    set found [get_full_name $pin]
    break
  }
  if { $found eq {} } {
    incr unplaced
    continue
  }
  dict lappend targets $found [get_property $path slack]
}
puts "Launch-side hold: [dict size $targets] pins under the margin at FF, [dict size $::hrb_capture_pins] of them strip registers at the end of a held net (under $capture_margin ps), $unplaced without a free net"

set cells {}
foreach name $::env(HRB_HOLD_CELLS) covers {9.0 14.0 20.0 28.0} {
  lappend cells [list [lindex [get_lib_cells */$name] 0] $covers]
}
set delay_cells 0
set short 0
foreach target [dict keys $targets] {
  set pin [get_pins $target]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set target_margin [expr { [dict exists $::hrb_capture_pins $target] ? $capture_margin : $margin }]
  for { set step 0 } { $step < 3 } { incr step } {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if { $hold >= $target_margin } {
      break
    }
    set need [expr { $target_margin - $hold }]
    set choice 0
    while { $choice < 3 && [lindex $cells $choice 1] < $need } {
      incr choice
    }
    while { $choice >= 0 && $setup - (2.0 * [lindex $cells $choice 1] + 5.0) < $setup_margin } {
      incr choice -1
    }
    if { $choice < 0 } {
      incr short
      break
    }
    set held [$iterm getNet]
    set capture [expr { [dict exists $::hrb_capture_pins $target] && [$held isDoNotTouch] }]
    if { $capture } {
      $held setDoNotTouch 0
    }
    insert_buffer -buffer_cell [lindex $cells $choice 0] -load_pins $pin \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name launch_hold -net_name launch_hold_net
    if { $capture } {
      $held setDoNotTouch 1
    }
    incr delay_cells
  }
}
puts "Launch-side hold: $delay_cells delay cells, $short pins without room in setup"
