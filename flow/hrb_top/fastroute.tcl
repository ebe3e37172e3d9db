# hrb_top global routing layers

# Reserve a quarter of the lower layers, and nothing on M6 and M7, which
# carry long straight bus wires and the clock trunk. The reserve is taken
# from each global-routing cell and rounded down: on the cells that the via
# stacks down to the partitions leave with 2 to 4 M6 tracks, a tenth took a
# quarter to a half of them. Without it, a trial global route of the placed
# top overflowed by 744 instead of 2,042 (trial top-21).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M6-M7 0.0
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Give M6 over the partitions its whole capacity back. The router treats M6
# as a transition layer, whose default via is nearly a track wide, and
# halves it wherever M5 below is obstructed, which is every partition. No
# wire drops into a partition there, since the partitions' pins lie on their
# edges. A region adjustment cannot give capacity back: the router applies
# an increase to its per-layer view only, not to the two-dimensional
# routing, and a negative value cuts the tiles along the region's edge
# instead (the partitions' edge tiles on M6 fell to one track, and run
# top-27 detoured its row buses round them through the channels on M3 and
# M5). So M6 is doubled for the whole die, and halved again outside the
# partitions, which the router applies to both views.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set m6 [[$tech findLayer M6] getRoutingLevel]
grt::add_layer_adjustment $m6 -1.0

set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "hrb_bank" } {
    lappend banks [$inst getBBox]
  }
}
set xs {}
set ys {}
foreach box $banks {
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set array_x0 [tcl::mathfunc::min {*}$xs]
set array_x1 [tcl::mathfunc::max {*}$xs]
set array_y0 [tcl::mathfunc::min {*}$ys]
set array_y1 [tcl::mathfunc::max {*}$ys]
set die [$block getDieArea]

# Strips round the array and channels between the partitions. Each region
# stops 1.2 um, two routing cells, short of the partitions, since the router
# also cuts the cells along a region's edge, and the cells just inside a
# partition's edge then fell to two tracks (trial top-27b).
set gap [expr { int(1.2 * $dbu) }]
set outside [list \
  [list [$die xMin] [$die yMin] [expr { $array_x0 - $gap }] [$die yMax]] \
  [list [expr { $array_x1 + $gap }] [$die yMin] [$die xMax] [$die yMax]] \
  [list $array_x0 [$die yMin] $array_x1 [expr { $array_y0 - $gap }]] \
  [list $array_x0 [expr { $array_y1 + $gap }] $array_x1 [$die yMax]]]

set columns [lsort -integer -unique [lmap box $banks { $box xMin }]]
set rows [lsort -integer -unique [lmap box $banks { $box yMin }]]
set bank_w [[lindex $banks 0] getDX]
set bank_h [[lindex $banks 0] getDY]
for { set index 1 } { $index < [llength $columns] } { incr index } {
  set left [expr { [lindex $columns [expr { $index - 1 }]] + $bank_w + $gap }]
  lappend outside [list $left $array_y0 [expr { [lindex $columns $index] - $gap }] $array_y1]
}
for { set index 1 } { $index < [llength $rows] } { incr index } {
  set bottom [expr { [lindex $rows [expr { $index - 1 }]] + $bank_h + $gap }]
  lappend outside [list $array_x0 $bottom $array_x1 [expr { [lindex $rows $index] - $gap }]]
}
foreach box $outside {
  grt::add_region_adjustment {*}$box $m6 0.5
}
puts "M6 doubled, and halved again in [llength $outside] strips and channels"

# Give capacity back along the partitions' side edges on M4. A side pin is a
# short M4 shape at the edge, reached by its own M4 track from the strip or
# the channel, but the global-routing cell that holds it lies inside the
# partition, whose obstructions leave that cell about one horizontal track.
# This raises the per-layer view only, which is what layer assignment reads
# when it puts the pins' last stretch on M4 (trial top-23).
set edge [expr { int(0.6 * $dbu) }]
set m4 [[$tech findLayer M4] getRoutingLevel]
foreach box $banks {
  foreach x [list [$box xMin] [$box xMax]] {
    grt::add_region_adjustment [expr { $x - $edge }] [$box yMin] [expr { $x + $edge }] [$box yMax] $m4 -4.0
  }
}

# Take the non-default rules off for global routing. With them, the router
# spent its iterations, took the rule off one congested clock net, and began
# as many again, once for each of four partition clock branches (run
# top-14). The wide rule of those branches goes back on after global routing
# (global_route_post.tcl), so that the detailed router draws them wide.
set ::hrb_wide_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" } {
    if { [$rule getName] eq "hrb_clock_wide" } {
      lappend ::hrb_wide_nets [$net getName]
    }
    $net setNonDefaultRule NULL
  }
}

# ORFS routes the nets that its power recovery changed again, incrementally
# and without -allow_congestion, and stops on the overflow that the first
# route was allowed to leave. Pass the flag to those calls as well.
if { [info commands ::hrb_global_route] eq "" } {
  rename ::global_route ::hrb_global_route
  proc ::global_route { args } {
    if { [lsearch $args -end_incremental] >= 0 && [lsearch $args -allow_congestion] < 0 } {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::hrb_global_route {*}$args]
  }
}
