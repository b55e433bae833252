# What-if of the clock's insertion delay at SS with SLVT clock cells, on a level's own database
#
# WHATIF_LEVEL=tile: the routed tile (WHATIF_ODB, WHATIF_SPEF); every LVT buffer and inverter on a clock net
#   becomes its SLVT twin, and the registers' clock arrival from the tile's port is read before and after.
# WHATIF_LEVEL=top: the top after its clock tree (WHATIF_ODB, placement estimates); the mean arrival at the
#   eight tile clock pins is read with the trunk's wires at M5's RC, at half M5's resistance and 1.1 times
#   its capacitance (the trunk's rule of twice the width and spacing), and the same on M7, first with the
#   trunk's LVT BUFx16f and then with SLVT ones.
# WHATIF_LIBS names the level's slow Liberty files. The SLVT cells come from the platform's INVBUF Liberty
# and cell LEF, read at run time; nothing is written.
# Example, from the project's root:
#   WHATIF_LEVEL=tile WHATIF_LIBS="$SLOW_LIB_FILES" WHATIF_ODB=build/ccx_tile/results/asap7/ccx_tile/base/6_final.odb \
#   WHATIF_SPEF=build/ccx_tile/results/asap7/ccx_tile/base/6_final.spef openroad -exit scripts/clock_whatif.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib $::env(WHATIF_LIBS) {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
read_db $::env(WHATIF_ODB)
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set level $::env(WHATIF_LEVEL)
set ::clock_tree_built 1
read_sdc constraints/ccx_$level.func.sdc
set_propagated_clock [all_clocks]

proc registers {label} {
  set min inf
  set max -inf
  set sum 0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set min [expr {min($min, $arrival)}]
    set max [expr {max($max, $arrival)}]
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "no clocked register read"
  }
  puts [format "%s: %d sinks, clock arrival min %.1f mean %.1f max %.1f ps; worst setup %s, hold %s ps" $label \
    $count $min [expr {$sum / $count}] $max [sta::format_time [sta::worst_slack_cmd max] 2] \
    [sta::format_time [sta::worst_slack_cmd min] 2]]
}

proc tile_pins {label} {
  estimate_parasitics -placement
  set sum 0
  foreach tile {0 1 2 3 4 5 6 7} {
    set sum [expr {$sum + [get_property [get_pins u_tile$tile/core_clk] arrival_max_rise]}]
  }
  puts [format "%s: tile clock pins, mean arrival %.1f ps" $label [expr {$sum / 8}]]
}

if {$level eq "tile"} {
  read_spef $::env(WHATIF_SPEF)
  registers "as routed"
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^((BUF|INV)x\S+_ASAP7_75t)_L$} [[$inst getMaster] getName] -> stem]} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {!$clocked} continue
    replace_cell [get_cells [$inst getName]] ${stem}_SL
    incr swapped
  }
  if {$swapped == 0} {
    error "no LVT clock cell found"
  }
  puts "$swapped clock buffers and inverters swapped to SLVT"
  registers "SLVT clock cells"
} else {
  source $platform/setRC.tcl
  set m5 [list [expr {1.93005E-02 * 0.5}] [expr {1.71593E-01 * 1.1}]]
  set m7 [list [expr {1.25311E-02 * 0.5}] [expr {1.47030E-01 * 1.1}]]
  foreach vt {LVT SLVT} {
    if {$vt eq "SLVT"} {
      foreach inst [get_cells clock_trunk_*] {
        replace_cell $inst BUFx16f_ASAP7_75t_SL
      }
    }
    set_wire_rc -clock -layer M5
    tile_pins "$vt trunk, M5"
    set_wire_rc -clock -resistance [lindex $m5 0] -capacitance [lindex $m5 1]
    tile_pins "$vt trunk, M5 at twice the width and spacing"
    set_wire_rc -clock -resistance [lindex $m7 0] -capacitance [lindex $m7 1]
    tile_pins "$vt trunk, M7 at twice the width and spacing"
  }
}
