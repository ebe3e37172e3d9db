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

# Give M6 over the partitions its whole capacity back. The global router
# halves a layer's capacity above a macro's top obstruction layer, to leave
# room for fat vias down into the macro. The top's wires cross the
# partitions on M6 and never drop into them there, since the partitions'
# pins lie on their edges, which the channels reach. The command that sets a
# region's adjustment takes only a reduction, so the router's own call is
# used for the increase.
set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "hrb_bank" } {
    continue
  }
  set box [$inst getBBox]
  grt::add_region_adjustment [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$m6 getRoutingLevel] -1.0
}

# Give capacity back along the partitions' side edges. A side pin is a short
# M4 shape at the edge, reached by its own M4 track from the strip or the
# channel, but the global-routing cell that holds it lies inside the
# partition, whose obstructions leave that cell about one horizontal track.
# Every cell that a trial global route left over capacity lay in that column
# (trial top-23). The adjustment multiplies the capacity of the cells within
# 0.6 um of each side edge on M4 and M6.
set tech [[ord::get_db] getTech]
set edge [expr { int(0.6 * [$block getDbUnitsPerMicron]) }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "hrb_bank" } {
    continue
  }
  set box [$inst getBBox]
  foreach x [list [$box xMin] [$box xMax]] {
    foreach layer {M4 M6} {
      grt::add_region_adjustment [expr { $x - $edge }] [$box yMin] [expr { $x + $edge }] [$box yMax] \
        [[$tech findLayer $layer] getRoutingLevel] -4.0
    }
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
