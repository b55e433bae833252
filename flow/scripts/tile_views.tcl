# Views of the tile: its abstract and a timing model for one corner a session

foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# write_timing_model counts a port's driving cell into every arc, the clock port's included, so the
# views are written from a copy of the functional constraints without set_driving_cell.
set stream [open constraints/ccx_tile.func.sdc]
set constraints [read $stream]
close $stream
if {![regsub -all -line {^set_driving_cell .*$} $constraints {} constraints]} {
  utl::error FLW 940 "constraints/ccx_tile.func.sdc has no set_driving_cell to leave out"
}
set view_sdc [file join $::env(VIEW_RESULTS) ccx_tile_views.sdc]
set stream [open $view_sdc w]
puts $stream $constraints
close $stream
read_sdc $view_sdc

# The arcs count the clock's path through the tile's own tree, so the top sees the real latency.
set_propagated_clock [all_clocks]
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The corner's name goes into the library's, so that the top can load every corner's view.
write_timing_model -library_name ccx_tile_$::env(VIEW_CORNER) $::env(VIEW_RESULTS)/ccx_tile_$::env(VIEW_CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_RESULTS)/ccx_tile.lef

# Mean clock latency at the tile's registers, which the top's tree must allow for
report_clock_latency
set stream [open $::env(VIEW_RESULTS)/ccx_tile_$::env(VIEW_CORNER)_latency.txt w]
puts $stream [format %.1f [mean_clock_arrival core_clk]]
close $stream
