# Abstract and timing model of a hardened level, for one corner a session

set design $::env(VIEW_DESIGN)
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# write_timing_model counts a port's driving cell into every arc, the clock port's included, so the
# views are written from a copy of the functional constraints without set_driving_cell.
set stream [open $::env(VIEW_SDC)]
set constraints [read $stream]
close $stream
if {![regsub -all -line {^set_driving_cell .*$} $constraints {} constraints]} {
  utl::error FLW 940 "$::env(VIEW_SDC) has no set_driving_cell to leave out"
}
set view_sdc [file join $::env(VIEW_RESULTS) ${design}_views.sdc]
set stream [open $view_sdc w]
puts $stream $constraints
close $stream
read_sdc $view_sdc

# The arcs count the clock's path through the level's own tree, so the level above sees the real latency.
set_propagated_clock [all_clocks]
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The corner's name goes into the library's, so that the level above can load every corner's view.
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $::env(VIEW_RESULTS)/${design}_$::env(VIEW_CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_RESULTS)/${design}.lef

# Mean clock latency at the level's registers, which the clock tree above must allow for
report_clock_latency
set stream [open $::env(VIEW_RESULTS)/${design}_$::env(VIEW_CORNER)_latency.txt w]
puts $stream [format %.1f [mean_clock_arrival core_clk]]
close $stream
