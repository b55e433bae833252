# Churchill-CCX top, the tiles' clock latency ahead of the top's own tree (ps)

# Until the top has its tree, its registers are given the tiles' mean internal clock latency at SS
# (208 ps, from the tile's views), at which its balanced branches will clock them, and the tiles'
# clock pins none, since their views carry their own trees. Without this, every boundary path would
# be off by that latency, early at one end and late at the other.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency 208 [get_clocks core_clk]
  set_clock_latency 0 [get_pins u_tile*/core_clk]
}
