# Scan flip-flops in place of the plain ones

source [file join [file dirname [info script]] scan_util.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The reset synchronizers keep plain flops and stay off the chains.
set kept [scan::reset_synchronizer_flops [env_var_or_empty RESET_SYNCHRONIZED_PORTS]]

# odb refuses swapMaster between masters with different pin counts, so each flop is made anew
# under its own name.  SDFH has the QN output and function of DFFHQN when SE is low.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> size]} continue
  if {$inst in $kept} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [scan::pin_net $inst $pin]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFH$size] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 910 "$swapped flip-flops swapped to scan flip-flops, [llength $kept] kept for reset synchronizers"
