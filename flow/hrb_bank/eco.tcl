# hrb_bank ECO on the routed partition

set out $::env(HRB_ECO_DIR)

# Load the three corners and the filled routed partition
define_corners slow fast typical
foreach corner {slow fast typical} {
  foreach lib $::env(HRB_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HRB_ECO_IN)
source $::env(HRB_ROOT)/flow/hrb_bank/setup.tcl
set block [ord::get_db_block]

# Annotate every corner with the wires extracted outside the session. A
# session with several corners gets no parasitics from extract_parasitics
# alone, and without them it read hold 38 ps worse at the input ports than
# sign-off.
proc annotate { spef } {
  foreach corner {slow fast typical} {
    read_spef -corner $corner $spef
  }
}
set last_spef $::env(HRB_ECO_SPEF)
annotate $last_spef

# Read the functional constraints as sign-off does, after the parasitics,
# since the port budgets count from the clock arrival that they give. The
# parasitics are read again so that the SDC's loads are timed.
set ::clock_tree_built 1
source $::env(HRB_SDC)
set_propagated_clock [all_clocks]
annotate $::env(HRB_ECO_SPEF)

# Report the worst slacks and the worst clock pin slew
proc report_figures { label } {
  set text "$label:"
  foreach corner {slow fast typical} {
    set scene [sta::find_scene $corner]
    append text [format " %s setup %.1f hold %.1f," $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  puts [format "%s clock pin slew %.1f ps" [string trimright $text ,] $worst]
}
report_figures "ECO before"

# Buffer that drives an SRAM pin's wire after a delay cell
set ::eco_sram_driver [lindex [get_lib_cells */BUFx4f_ASAP7_75t_L] 0]

# Keep the flow's cell choices, and free the delay cells for hold
set_dont_use $::env(HRB_DONT_USE)
foreach cell $::env(HRB_HOLD_CELLS) {
  unset_dont_use [get_lib_cells */$cell]
}

# Take the fill cells out, so that sized and new cells find room
set fillers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isFiller] } {
    lappend fillers [[$inst getMaster] getName]
  }
}
set fillers [lsort -unique $fillers]
remove_fillers
source $::env(HRB_ROOT)/flow/hrb_bank/fastroute.tcl

# Start a round of edits: note each cell's master, place and status, and
# lock every cell, so that the repair's own legalizer moves only the cells
# that it adds
proc begin_round { } {
  global_route -start_incremental
  set ::rerouted [dict create]
  set ::before [dict create]
  foreach inst [$::block getInsts] {
    dict set ::before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
}

# Move a point that lies within 10 um of an SRAM to the nearest point 10 um
# from it. With delay cells where their endpoints are, the lane queues of
# lanes 6 and 7 took 21 of them within 10 um of the remap SRAM's lower pin
# corner, and the first detailed route was left with 8 to 27 violations
# there after 40 iterations (run bank-23).
proc clear_of_macros { x y } {
  set gap [expr { 10 * [$::block getDbUnitsPerMicron] }]
  foreach inst [$::block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr { [$box xMin] - $gap }]
    set x1 [expr { [$box xMax] + $gap }]
    set y0 [expr { [$box yMin] - $gap }]
    set y1 [expr { [$box yMax] + $gap }]
    if { $x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1 } {
      continue
    }
    set moves [list [list [expr { $x - $x0 }] $x0 $y] [list [expr { $x1 - $x }] $x1 $y] \
                    [list [expr { $y - $y0 }] $x $y0] [list [expr { $y1 - $y }] $x $y1]]
    set core [$::block getCoreArea]
    foreach move [lsort -real -index 0 $moves] {
      lassign $move distance to_x to_y
      if { $to_x > [$core xMin] && $to_x < [$core xMax] && $to_y > [$core yMin] && $to_y < [$core yMax] } {
        set x $to_x
        set y $to_y
        break
      }
    }
  }
  return [list $x $y]
}

# Size the driver of each net that has a pin over the slew limit at the
# slow corner to the strongest inverter or buffer of its kind and Vt
proc size_slow_drivers { limit } {
  set drivers [dict create]
  foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    if { [get_property $pin slew_max] <= $limit } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if { [$driver isOutputSignal] } {
        dict set drivers [[$driver getInst] getName] [get_full_name $pin]
      }
    }
  }
  dict for {name pin} $drivers {
    set inst [$::block findInst $name]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(INV|BUF)x([0-9]+)f?_ASAP7_75t_(L|SL|R)$} $master -> kind drive vt] } {
      puts "ECO: $pin over $limit ps of slew, driven by $name ($master), left as it is"
      continue
    }
    set target [expr { $kind eq "INV" ? "INVx13" : "BUFx16f" }]_ASAP7_75t_$vt
    regexp {x([0-9]+)} $target -> target_drive
    if { $drive >= $target_drive } {
      puts "ECO: $pin over $limit ps of slew, driven by $name ($master), already the strongest"
      continue
    }
    puts "ECO: $name sized from $master to $target for $pin"
    $inst swapMaster [[ord::get_db] findMaster $target]
  }
}

# Finish a round of edits: repair setup by sizing only and hold with delay
# cells, then legalize and route the changes
proc finish_round { label } {
  # Size up the driver of every net with a pin over 300 ps of slew at SS on
  # the last extraction, against sign-off's 320 ps: the lane queues'
  # scan-enable pins ended at 341 ps after a stage without it (run bank-21).
  # The flow's repair_design added buffers instead, and with them the first
  # detailed route did not settle (301 violations after 19 iterations, run
  # bank-23).
  annotate $::last_spef
  size_slow_drivers 300.0
  repair_timing -setup -sequence "sizeup,swap,vt_swap" -setup_margin 5 -skip_last_gasp

  # Hold is repaired on the last extracted wires only, by a delay cell right
  # ahead of each endpoint below the margin (below). The flow's hold repair
  # times every net on its global routes instead: it left the input
  # req_key[92] at -3.1 ps of hold through four rounds (run bank-20), and
  # its 446 delay cells left a first detailed route that did not settle
  # (641 violations after 25 iterations, run bank-22). Nets that the sizing
  # added keep their estimates.
  annotate $::last_spef

  # Move each delay cell on a path that misses setup on those wires to the
  # path's endpoint, by connections only, since destroying the cell crashed
  # the session. The hold repair put HB4 cells between input ports and
  # their port buffers, and the legalizer then moved them far from the pins
  # beside the row SRAMs, where no row is: an HB4 driving 10 fF of wire took
  # 192 ps and the input missed setup by 160 ps (run bank-21).
  set moved [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set end_iterm [sta::sta_to_db_pin $endpoint]
    if { $end_iterm eq "NULL" } {
      continue
    }
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if { $iterm eq "NULL" || ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set out_net [$iterm getNet]
      if { [string match HB* [[$inst getMaster] getName]] && ![dict exists $moved [$inst getName]]
           && [$end_iterm getNet] ne $out_net && [llength [$out_net getITerms]] == 2
           && [llength [$out_net getBTerms]] == 0 } {
        dict set moved [$inst getName] $endpoint
      }
    }
  }
  set dbu [$::block getDbUnitsPerMicron]
  dict for {name endpoint} $moved {
    set inst [$::block findInst $name]
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    set in_net [$input getNet]
    set out_net [$output getNet]
    foreach load [$out_net getITerms] {
      if { $load ne $output } {
        $load disconnect
        $load connect $in_net
      }
    }
    set end_iterm [sta::sta_to_db_pin $endpoint]
    set end_net [$end_iterm getNet]
    $input disconnect
    $input connect $end_net
    $end_iterm disconnect
    $end_iterm connect $out_net
    lassign [$end_iterm getAvgXY] found x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    dict set ::rerouted [$in_net getName] $in_net
    puts "ECO: delay cell $name moved ahead of [get_full_name $endpoint]"
  }

  # Take each endpoint once, since a path comes back for every corner that
  # misses, and a second insertion on one pin crashed the session. The delay
  # cell is the smallest whose delay at FF (about 10, 15, 21 and 29 ps for
  # HB1 to HB4 at light load) covers the shortfall below the margin; an
  # endpoint whose setup slack at SS cannot take it is left for the next
  # round and reported.
  set margin 5.0
  set cells {}
  foreach {name covers} [list [lindex $::env(HRB_HOLD_CELLS) 0] 9.0 [lindex $::env(HRB_HOLD_CELLS) 1] 14.0 \
                             [lindex $::env(HRB_HOLD_CELLS) 2] 20.0 [lindex $::env(HRB_HOLD_CELLS) 3] 1e9] {
    lappend cells [lindex [get_lib_cells */$name] 0] $covers
  }
  set missing [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 3000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if { ![dict exists $missing $name] || $slack < [lindex [dict get $missing $name] 1] } {
      dict set missing $name [list $pin $slack]
    }
  }
  dict for {name entry} $missing {
    lassign $entry pin slack
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" } {
      puts [format "ECO: output %s at %.1f ps of hold left as it is" $name $slack]
      continue
    }
    set need [expr { $margin - $slack }]
    foreach {cell covers} $cells {
      if { $need <= $covers } {
        break
      }
    }
    set setup [get_property $pin slack_max]
    set cost [expr { 2.0 * $covers > 1e8 ? 70.0 : 2.0 * $covers + 5.0 }]
    if { $setup < $cost } {
      puts [format "ECO: %s at %.1f ps of hold has %.1f ps of setup, too little for %s" $name $slack $setup \
        [get_name $cell]]
      continue
    }
    puts [format "ECO: %s ahead of %s at %.1f ps of hold" [get_name $cell] $name $slack]
    lassign [$iterm getAvgXY] found x y
    set load_pins [list $pin]
    # A delay cell ahead of an SRAM input goes beside the input's driver
    # instead: legalized at the SRAM's pin edge, 34 such cells crowded its
    # pins, and the detailed route was left with 8 shorts between the
    # SRAM's output wires, its obstruction and its supply bars (run bank-23).
    # Where that driver is a buffer or inverter with no other load, the
    # delay cell goes ahead of it, so that the driver still drives the wire
    # to the pin: driving the 40 to 50 um themselves, the HB1 cells left 16
    # write data pins of a row SRAM at 322 to 404 ps of slew (run bank-27).
    if { [[[$iterm getInst] getMaster] isBlock] } {
      foreach driver [[$iterm getNet] getITerms] {
        if { [$driver isOutputSignal] } {
          lassign [$driver getAvgXY] found x y
        }
      }
      set net_pins [get_pins -of_objects [get_nets -of_objects $pin]]
      set driver_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if { [llength $net_pins] == 2 && [llength $driver_pin] == 1 } {
        set driver_cell [get_cells -of_objects $driver_pin]
        set driver_inputs [get_pins -of_objects $driver_cell -filter "direction == input"]
        if { [regexp {^(BUF|INV)} [get_property $driver_cell ref_name]] && [llength $driver_inputs] == 1 } {
          set load_pins $driver_inputs
        }
      }
    }
    lassign [clear_of_macros $x $y] x y
    incr ::delay_cells
    insert_buffer -buffer_cell $cell -load_pins $load_pins \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name eco_hold_$::delay_cells -net_name eco_hold_net_$::delay_cells

    # Drive the wire to an SRAM pin with a buffer after the delay cell where
    # the delay cell took the driver's place. Three HB cells ahead of remap
    # SRAM pins drove their wires to 326 to 394 ps of slew against 320 ps
    # (run bank-30).
    if { [[[$iterm getInst] getMaster] isBlock] && $load_pins eq [list $pin] } {
      insert_buffer -buffer_cell $::eco_sram_driver -load_pins [list $pin] \
        -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
        -buffer_name eco_drive_$::delay_cells -net_name eco_drive_net_$::delay_cells
    }
  }

  # Legalize only the new and resized cells
  set changed 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { ![dict exists $::before $name] } {
      incr changed
    } elseif { [lindex [dict get $::before $name] 0] ne [[$inst getMaster] getName] } {
      $inst setPlacementStatus PLACED
      incr changed
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [dict exists $::before $name] } {
      $inst setPlacementStatus [lindex [dict get $::before $name] 3]
    }
  }
  check_placement -verbose

  # Destroy the wires of every net on a new, resized or moved cell
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [dict exists $::before $name] } {
      lassign [dict get $::before $name] master location orient
      if { $master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]
           && $orient eq [$inst getOrient] } {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set ::rerouted [$net getName] $net
      }
    }
  }
  dict for {name net} $::rerouted {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO $label: $changed cells new or resized, [dict size $::rerouted] nets to route again"

  # Route those nets and stop on any violation left
  global_route -end_incremental -congestion_report_file $::out/congestion_$label.rpt
  detailed_route -output_drc $::out/drc_$label.rpt -drc_report_iter_step 5 -droute_end_iter 40 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set antennas [check_antennas -report_file $::out/antennas_$label.log]
  puts "ECO $label: detailed route left $violations violations and $antennas antenna violations"
  if { $violations > 0 || $antennas > 0 || ![design_is_routed] } {
    utl::error FLW 920 "The ECO's route is not clean."
  }
}

# Start the first round
set delay_cells 0
begin_round

# Find the gate or port above a chain of clock buffers
proc gate_of { inst } {
  while { [string match BUF* [[$inst getMaster] getName]] } {
    set input [[$inst findITerm A] getNet]
    set driver {}
    foreach iterm [$input getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq {} } {
      return [$input getName]
    }
    set inst $driver
  }
  return [$inst getName]
}

# Find the cell that drives a net
proc leaf_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return {}
}

# Move each clock pin whose slew is over the limit to the nearest leaf
# buffer behind the same clock gate. The limit is sign-off's 60 ps at TT,
# read here at the slowest corner, which is stricter.
set slew_limit 60.0
set leaves {}
foreach inst [$block getInsts] {
  if { [string match clkbuf_leaf_* [$inst getName]] } {
    lappend leaves $inst
  }
}
foreach pin [all_registers -clock_pins] {
  if { [get_property $pin slew_max] <= $slew_limit } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set old_net [$iterm getNet]
  set old_driver [leaf_driver $old_net]
  set gate [gate_of $old_driver]
  lassign [[$iterm getInst] getLocation] x y
  set best {}
  set best_distance 1e12
  foreach leaf $leaves {
    if { $leaf eq $old_driver || [gate_of $leaf] ne $gate } {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best eq {} } {
    puts "ECO: no other leaf behind $gate for [get_full_name $pin]"
    continue
  }
  set new_net [[$best findITerm Y] getNet]
  puts [format "ECO: clock pin %s at %.1f ps moved from %s to %s, %.1f um away" [get_full_name $pin] \
    [get_property $pin slew_max] [$old_net getName] [$new_net getName] \
    [expr { double($best_distance) / [$block getDbUnitsPerMicron] }]]
  $iterm disconnect
  $iterm connect $new_net
  dict set rerouted [$old_net getName] $old_net
  dict set rerouted [$new_net getName] $new_net
}

# Find every pin's access points again. Without this, detailed routing
# stopped with DRT-1231 (no access point) on the scan enable pin of a flop
# that the ECO had not touched.
pin_access

# Run the first round. In a fresh session the detailed router routes every
# net again, which moved the worst hold slack at FF by several ps.
finish_round first

# Extract the new wires in a session of their own, since OpenRCX rewrites
# the wires of the database that it reads
write_db $out/first.odb
exec env HRB_ODB=$out/first.odb HRB_SPEF=$out/first.spef PLATFORM_DIR=$::env(PLATFORM_DIR) \
  [info nameofexecutable] -exit -no_splash $::env(HRB_ROOT)/flow/lib/extract.tcl > $out/extract_first.log 2>@1
set last_spef $out/first.spef
annotate $last_spef
report_figures "ECO first round"

# Run further rounds on the new wires until no corner misses setup or hold.
# The router keeps its design in the session now, so each route is
# incremental. One round was not always enough: the second round's own
# reroute left one input at -3.1 ps of hold at FF (run bank-20).
proc max_data_slew { } {
  set worst 0.0
  foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  puts [format "ECO: worst input pin slew %.1f ps" $worst]
  return $worst
}
proc worst_slack_all { side } {
  set worst 1e9
  foreach corner {slow fast typical} {
    set worst [expr { min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]) }]
  }
  return $worst
}
foreach label {second third fourth} {
  begin_round
  finish_round $label
  write_db $out/$label.odb
  exec env HRB_ODB=$out/$label.odb HRB_SPEF=$out/$label.spef PLATFORM_DIR=$::env(PLATFORM_DIR) \
    [info nameofexecutable] -exit -no_splash $::env(HRB_ROOT)/flow/lib/extract.tcl > $out/extract_$label.log 2>@1
  set last_spef $out/$label.spef
  annotate $last_spef
  report_figures "ECO $label round"
  if { [worst_slack_all min] >= 0 && [worst_slack_all max] >= 0 && [max_data_slew] <= 320.0 } {
    break
  }
}

# Fill again and tie the supplies of the new cells
filler_placement $fillers
check_placement
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
write_db $::env(HRB_ECO_OUT)

# Time the result on its own extracted wires, once it is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/after.spef
annotate $out/after.spef
report_figures "ECO after"
