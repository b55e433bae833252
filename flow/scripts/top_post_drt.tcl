# The M8 blockage of top_pre_grt.tcl leaves the routed database, and M7 is its top routing layer again.

set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
set removed 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m8} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != 1} {
  utl::error FLW 971 "found $removed M8 blockages after detailed routing, not 1"
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

