# hrb_top global routing layers

# Reserve a quarter of the lower layers, and a tenth of M6 and M7, which
# carry long straight bus wires and the clock trunk
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M6-M7 0.10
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

# Take the tree builder's non-default rules off, and keep only the wide rule
# of the partitions' clock branches (trunk.tcl). With them, the router spent
# 20 iterations, then took the rules off the congested clock nets itself and
# began 20 more (run top-14).
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" && [$rule getName] ne "hrb_clock_wide" } {
    $net setNonDefaultRule NULL
  }
}
