# Clock wires and macro clock pins ahead of the tree

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a macro tree of their own, clocked well before the flops that
# they exchange data with. Their clock pins leave the net here and join the register tree after it
# is built (post_cts.tcl).
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set library_pins [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]]
    if {![llength $library_pins] || ![get_property [lindex $library_pins 0] is_clock]} continue
    lappend ::macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 930 "[llength $::macro_clock_pins] macro clock pins held off the tree"
