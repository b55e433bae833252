# Views of the placed tile for the top: its abstract and a timing model for one corner a session

foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc constraints/ccx_tile.func.sdc

# write_timing_model counts a port's driving cell into every arc, so the views get ideal drivers.
set_drive 0 [all_inputs]

# The arcs count the clock's path inside the tile, as the clock-tree figures of the view do, so that
# a top with ideal clocks takes that path out of both.
set_propagated_clock [all_clocks]

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# The corner's name goes into the library's, so that the top can load every corner's view.
write_timing_model -library_name ccx_tile_$::env(VIEW_CORNER) $::env(VIEW_RESULTS)/ccx_tile_$::env(VIEW_CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_RESULTS)/ccx_tile.lef
