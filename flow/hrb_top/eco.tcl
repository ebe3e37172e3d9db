# hrb_top ECO on the routed top

set out $::env(HRB_ECO_DIR)

# Load both corners, each with the partition's own view, and the filled top
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(HRB_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HRB_ECO_IN)
source $::env(HRB_ROOT)/flow/hrb_top/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Rename each clock trunk buffer that bears its output net's name, as the
# finishing stage does. The SPEF reader takes the nodes of such a net for
# pins of the buffer, and left the partition clock branches without wires.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$block findNet $name] ne "NULL" } {
    $inst rename "${name}_driver"
  }
}

# Extract the wires in a session of its own, since OpenRCX rewrites the
# wires of the database that it reads, and annotate both corners with them
proc extract { odb spef } {
  exec env HRB_ODB=$odb HRB_SPEF=$spef PLATFORM_DIR=$::env(PLATFORM_DIR) [info nameofexecutable] \
    -exit -no_splash $::env(HRB_ROOT)/flow/lib/extract.tcl > [file rootname $spef]_extract.log 2>@1
}
proc annotate { spef } {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
write_db $out/before.odb
extract $out/before.odb $out/before.spef
annotate $out/before.spef

# Read the functional constraints after the parasitics, since the port
# budgets count from the clock arrival that they give, then read the
# parasitics again so that the SDC's loads are timed
set ::clock_tree_built 1
source $::env(HRB_SDC)
set_propagated_clock [all_clocks]
annotate $out/before.spef

# Report setup at SS, hold at FF and the pins over the slew limit
proc endpoint_count { side corner } {
  set names [dict create]
  foreach path [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
                  -group_path_count 100000 -endpoint_path_count 1] {
    dict set names [get_full_name [get_property $path endpoint]] 1
  }
  return [dict size $names]
}
proc report_figures { label } {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
  set over 0
  set worst 0.0
  foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    set slew [get_property $pin slew_max]
    set worst [expr { max($worst, $slew) }]
    if { $slew > 320.0 } {
      incr over
    }
  }
  puts [format "ECO %s: setup at SS %.1f ps on %d endpoints, hold at FF %.1f ps on %d endpoints" $label \
    $setup [endpoint_count max slow] $hold [endpoint_count min fast]]
  puts [format "ECO %s: %d input pins over 320 ps of slew at SS, worst %.1f ps" $label $over $worst]
}
report_figures before

# Keep the flow's cell choices, and free the delay cells for hold
set_dont_use $::env(HRB_DONT_USE)
foreach cell $::env(HRB_HOLD_CELLS) {
  unset_dont_use [get_lib_cells */$cell]
}

# Take the fill cells out, so that new cells find room
set fillers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isFiller] } {
    lappend fillers [[$inst getMaster] getName]
  }
}
set fillers [lsort -unique $fillers]
remove_fillers

# Set the layers as the global route did. Its script also takes the
# non-default rules off, so the wide partition clock branches are noted
# first and get their rule back before the detailed route.
set wide_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" && [$rule getName] eq "hrb_clock_wide" } {
    lappend wide_nets [$net getName]
  }
}
source $::env(HRB_ROOT)/flow/hrb_top/fastroute.tcl

# Note each cell's master, place and status, and lock every placed cell, so
# that the legalizer moves only the delay cells
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}

# Find, for each endpoint under the hold margin at FF, the last input pin on
# its path whose net is free. On a partition input that is the input of the
# held net's driver in the strip, so the delay cell goes on the launch side
# and never on a held net.
set margin 5.0
set targets [dict create]
set unplaced 0
foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $margin -group_path_count 5000 \
                -endpoint_path_count 1] {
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
    puts [format "ECO: %s at %.1f ps of hold has no free net on its path" \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    incr unplaced
    continue
  }
  dict lappend targets $found [get_property $path slack]
}
puts "ECO: [dict size $targets] launch-side pins for the endpoints under $margin ps of hold at FF"

# Put delay cells ahead of each such pin, the smallest that covers the
# shortfall at FF (about 10, 15, 21 and 29 ps for HB1 to HB4 at light
# load), up to three in a row. Each one costs about twice its FF delay and
# 5 ps at SS, so it is shrunk or left out where the pin's setup slack
# cannot take it with 10 ps to spare, and a cell that still leaves setup
# short once timed is sized down.
set setup_margin 10.0
set cells {}
foreach name $::env(HRB_HOLD_CELLS) covers {9.0 14.0 20.0 28.0} {
  lappend cells [list [lindex [get_lib_cells */$name] 0] $covers]
}
set delay_cells 0
set short 0
set shrunk 0
foreach target [dict keys $targets] {
  set pin [get_pins $target]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  for { set step 0 } { $step < 3 } { incr step } {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if { $hold >= $margin } {
      break
    }
    set need [expr { $margin - $hold }]
    set choice 0
    while { $choice < 3 && [lindex $cells $choice 1] < $need } {
      incr choice
    }
    while { $choice >= 0 && $setup - (2.0 * [lindex $cells $choice 1] + 5.0) < $setup_margin } {
      incr choice -1
    }
    if { $choice < 0 } {
      puts [format "ECO: %s at %.1f ps of hold has %.1f ps of setup, too little for a delay cell" \
        $target $hold $setup]
      incr short
      break
    }
    incr delay_cells
    set cell [lindex $cells $choice 0]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name eco_hold -net_name eco_hold_net]
    set inst [$block findInst [get_full_name $buffer]]
    while { [get_property $pin slack_max] < $setup_margin && $choice > 0 } {
      incr choice -1
      $inst swapMaster [[ord::get_db] findMaster [get_name [lindex $cells $choice 0]]]
      incr shrunk
    }
    puts [format "ECO: %s ahead of %s, hold %.1f to %.1f ps, setup %.1f to %.1f ps" \
      [[$inst getMaster] getName] $target $hold [get_property $pin slack_min] $setup [get_property $pin slack_max]]
  }
}
puts "ECO: $delay_cells delay cells, $shrunk sized down, $short pins without room in setup"

# Legalize the delay cells alone
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    $inst setPlacementStatus [lindex [dict get $before $name] 3]
  }
}
check_placement -verbose

# Apply a known fault, to show that the checks below stop the stage
if { [info exists ::env(HRB_FAULT)] } {
  puts "ECO: applying $::env(HRB_FAULT)"
  source $::env(HRB_FAULT)
}

# Stop if a new cell stands inside the partition array, which holds the
# partitions and the channels between them
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set array_x0 [tcl::mathfunc::min {*}$xs]
set array_x1 [tcl::mathfunc::max {*}$xs]
set array_y0 [tcl::mathfunc::min {*}$ys]
set array_y1 [tcl::mathfunc::max {*}$ys]
set inside 0
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMax] > $array_x0 && [$box xMin] < $array_x1 && [$box yMax] > $array_y0 && [$box yMin] < $array_y1 } {
    puts "ECO: [$inst getName] stands inside the partition array"
    incr inside
  }
}
if { $inside > 0 } {
  utl::error FLW 921 "$inside new cells stand inside the partition array."
}

# Destroy the wires of every net on a new or moved cell
set rerouted [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] master location orient
    if { $master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]
         && $orient eq [$inst getOrient] } {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  if { [$net isDoNotTouch] } {
    utl::error FLW 922 "The ECO changed the held net $name."
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $rerouted] nets to route again"

# Route those nets globally, with the wide rule back on the partition
# clock branches
global_route -end_incremental -congestion_report_file $out/congestion.rpt
foreach name $wide_nets {
  assign_ndr -ndr hrb_clock_wide -net $name
}

# Hold every other net as special wiring, a copy of its own shapes, while
# the changed nets are routed. In a fresh session the detailed router
# otherwise routes the whole top again, and half of its first pass took 24
# minutes at four threads with 15,641 violations. Their global routes are
# dropped, since the router stops on the guides of a special net (DRT-0218).
proc freeze_nets { skip } {
  set frozen {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$::block getNets] {
    if { [dict exists $skip [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL" } {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set walker [odb::dbWirePathItr]
    $walker begin [$net getWire]
    while { [$walker getNextPath $path] } {
      while { [$walker getNextShape $path_shape] } {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if { [$shape isVia] } {
          set point [odb::dbWirePathShape_point_get $path_shape]
          set via [$shape getTechVia]
          if { $via eq "NULL" } {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    $net setSpecial
    $net clearGuides
    lappend frozen $net
  }
  return $frozen
}
set frozen [freeze_nets $rerouted]
puts "ECO: [llength $frozen] other nets held as special wiring"
detailed_route -output_drc $out/drc.rpt -drc_report_iter_step 5 -droute_end_iter 40 -verbose 1
set violations [drt::detailed_route_num_drvs]

# Release the held nets, and stop if one of them lost its wires
set lost 0
foreach net $frozen {
  $net destroySWires
  $net clearSpecial
  if { [$net getWire] eq "NULL" } {
    incr lost
  }
}
if { $lost > 0 } {
  utl::error FLW 923 "$lost held nets lost their wires in the detailed route."
}
set antennas [check_antennas -report_file $out/antennas.log]
puts "ECO: detailed route left $violations violations and $antennas antenna violations"
if { $violations > 0 || $antennas > 0 || ![design_is_routed] } {
  utl::error FLW 920 "The ECO's route is not clean."
}

# Fill again and tie the supplies of the new cells
filler_placement $fillers
check_placement
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
write_db $::env(HRB_ECO_OUT)

# Time the result on its own extracted wires, in a session of its own
extract $::env(HRB_ECO_OUT) $out/after.spef
annotate $out/after.spef
report_figures after
