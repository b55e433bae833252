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
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8 -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
utl::info FLW 970 "M8 blocked over the die and named a routing layer for global routing"
