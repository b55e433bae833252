# M7 capacity for the global router
#
# With M7 as its top layer the global router counted 1.13 million M7 resources on the top, and 2.11
# million once M8 was a routing layer too: over the tiles, where M7 is the only layer free, it then
# saw no capacity in most gcells, and the memory port's wires, which cross the bottom row on M7,
# overflowed in 11,650 gcells (a run with only those nets). M8 is therefore named a routing layer for
# the global and detailed router and blocked over the whole die, so that no signal is routed on it:
# the same run then overflowed in 219 gcells. top_post_drt.tcl takes the blockage away again.

set block [ord::get_db_block]
set die [$block getDieArea]
set ::m8_blockage [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M8] \
  [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
# The router keeps the clock nets above the leaves (the trunk and the trees' upper levels) within the
# clock range, and the leaves within the signal range. In run top_step_103 the trunk's guides lay
# mostly on M4, the platform's lowest clock layer; on M6 and M7 it would have about 40% less
# resistance at its rule.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8 -clock M6-M8
utl::info FLW 970 "M8 blocked over the die and named a routing layer for global routing"

# Clock nets without the tree builder's non-default rules
#
# The tree builder gives the root net of every gated tree a rule of double spacing. Where such a net had
# to cross a gcell with little room, the global router counted about 200 tracks of use for it: two of
# those nets, mem_clk's root in the central channel and a line-fill gate's root, made 17,927 of the
# 28,591 overflow after five extra iterations. The trunk keeps its own rule.
set stripped 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [string match CTS_NDR_* [$rule getName]]} {
    $net setNonDefaultRule NULL
    incr stripped
  }
}
utl::info FLW 971 "non-default rules taken off $stripped clock nets of the tree builder"

# The rest of the overflow lay on the horizontal layers of the spine's centre. The platform derates every
# layer by a quarter; M4 to M7 are derated by 15% here, since pin access, which the derating mostly
# stands for, happens on M2 and M3. With that, run top_budget_route still overflowed by one track in 258
# gcells of 16 to 25 tracks after fifteen extra iterations, all horizontal and all in the spine's centre,
# and the router then began to take the trunk's rule off one net at a time, twenty iterations each
# (GRT-0273). The horizontal layers above M3 are derated by 10%, which gives those gcells about 6% more.
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M7 0.15
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10

# No repair at global route
#
# After global route the flow repairs setup and hold on its estimates. On the top its hold repair
# legalizes the whole placement after every few fixes: run top_route_repair took 18 minutes for its first
# ten of 381 failing endpoints. That also skips its slew repair, which run top_route missed (379 slew
# violations on the global route's parasitics), so top_post_grt.tcl repairs slew and setup with one
# legalization, and hold is left to an ECO on the routed database.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
utl::info FLW 972 "no repair after global route"
