# Churchill-CCX tile, constraints read by the implementation flow

source constraints/ccx_tile.func.sdc

# The flow leaves scan_en free, so that shift paths also get hold repair.
unset_case_analysis [get_ports scan_en]
