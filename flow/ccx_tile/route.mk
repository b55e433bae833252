# Churchill-CCX tile: settings of the stages after the clock tree
include flow/ccx_tile/config.mk

# The SRAM views have no layout, and the register file is not one of the kit's fakerams.
export GDS_ALLOW_EMPTY = fake.*
