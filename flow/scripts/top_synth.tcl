# Tile instances as plain black boxes

# read_slang writes the default THREADS onto each black-box tile, and a parameter on a cell
# instance stops OpenSTA's Verilog reader.
setparam -unset THREADS t:ccx_tile
