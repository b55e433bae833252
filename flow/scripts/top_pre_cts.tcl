# Tile clock pins off the register tree, ahead of the tree builder

# Clock wires are estimated on M5, where the trunk and the tree are routed.
set_wire_rc -clock -layer M5

# The tree builder would hang the eight tiles on its tree as macro sinks. They get a placed trunk of
# their own instead (top_post_cts.tcl), and the builder clocks only the top's registers.
set ::tile_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "ccx_tile"} continue
  set iterm [$inst findITerm core_clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 950 "[$inst getName]/core_clk is not connected"
  }
  lappend ::tile_clock_pins [list $iterm [$net getName]]
  $iterm disconnect
}
if {[llength $::tile_clock_pins] != 8} {
  utl::error FLW 951 "found [llength $::tile_clock_pins] tile clock pins, not 8"
}
utl::info FLW 952 "8 tile clock pins held off the tree"
