# Checks that stop the flow at the end of placement

set block [ord::get_db_block]

# Buffers added by repair join the supplies here.
global_connect
set failures 0

# Constrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
if {[regexp {unconstrained endpoint} $report]} {
  puts $report
  utl::warn FLW 920 "the design has unconstrained endpoints"
  incr failures
}

# Legal macros
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::warn FLW 921 "$name is not placed by the floorplan"
    incr failures
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    utl::warn FLW 922 "$name is turned to [$inst getOrient], which puts its supply stripes upright"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::warn FLW 923 "$name lies outside the core"
    incr failures
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::warn FLW 924 "$name is off the manufacturing grid"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::warn FLW 925 "$name overlaps [$other getName]"
      incr failures
    }
  }
  lappend macros $inst
}

# Connected supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 10} {
        utl::warn FLW 926 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unconnected
    }
  }
}
if {$unconnected} {
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    utl::warn FLW 927 "the $net grid is not in one piece: $message"
    incr failures
  }
}

if {$failures} {
  utl::error FLW 929 "$failures checks failed after placement"
}
