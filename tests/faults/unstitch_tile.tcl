# Deliberate test bug: the placed tile's scan flops lose their SI nets, as on a tile whose chains were never stitched

set odb build/ccx_tile/results/asap7/ccx_tile/base/3_place.odb
read_db $odb
set cut 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    incr cut
  }
}
if {!$cut} {
  utl::error FLW 990 "$odb has no scan flops to unstitch"
}
write_db $odb
