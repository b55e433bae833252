# Top ECO, sixth round: the core_clk trunk's wires at the layers' own width
#
# Run by the Makefile after the fifth round (flow/ccx_top/eco6.mk). It reads 5_8_eco.odb and writes
# 5_9_eco.odb. The clock-tree stage (top_pre_cts.tcl) gives the trunk's nets a rule of double width on M6
# and M7, clock_trunk. The drc check of run top_eco_round5's GDS broke rule/M6.W.3 and rule/M7.W.3, 2
# markers each, where trunk wires jog on the spine's middle line: a wire across its layer's direction may
# not be an even multiple of the least width. The platform's extraction rules hold one width for each layer,
# so the wider wire extracted at the layer's own resistance (about 14 ohm a micron) and bought nothing
# (runs/top_clock_eco.rst).
#
# The routed wires keep their paths and vias, and the rule's widths on M6 and M7 become the layers' own, so
# that every wire drawn under the rule is drawn at the least width: narrower wires on the same centre lines
# keep at least the spacing that they were routed with. Two ways of routing the trunk again were tried and
# not taken (runs/top_eco_round6.rst): a round that also rebuilt the memory port's chains and routed every
# net again lost setup and hold, and routing the trunk's 15 nets alone stopped in the detailed router with
# DRT-1231 on an untouched flop's scan-enable pin, as the tile's ECO once did.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc

source [file join [file dirname [info script]] eco_util.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  utl::error FLW 977 "no clock_trunk rule in $::env(ECO_INPUT)"
}
foreach name {M6 M7} {
  set layer [$tech findLayer $name]
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    utl::error FLW 978 "the clock_trunk rule has no width on $name"
  }
  set before [$layer_rule getWidth]
  $layer_rule setWidth [$layer getWidth]
  eco_note [format "trunk: the clock_trunk rule's width on %s from %.3f to %.3f um" $name \
    [ord::dbu_to_microns $before] [ord::dbu_to_microns [$layer_rule getWidth]]]
}
set nets 0
foreach net [$block getNets] {
  set net_rule [$net getNonDefaultRule]
  if {$net_rule ne "NULL" && [$net_rule getName] eq "clock_trunk"} { incr nets }
}
if {$nets == 0} {
  utl::error FLW 979 "no net carries the clock_trunk rule in $::env(ECO_INPUT)"
}
eco_note "trunk: $nets nets drawn at the layers' own width"
close $::eco_report
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_REPORT_STEM).odb
