Scan chains in the floorplan check
==================================

``scripts/check_floorplan.tcl`` walks each ``scan_in[k]`` through SI pins to ``scan_out[k]`` on the placed
tile. It passed a tile on which no chain was stitched: every ``scan_in`` net then reaches no SI pin, all four
pairs are broken after 0 flops, and a branch for that case printed ``PASS scan_chains unstitched``. The check
runs only on the placed database, which comes after the stitching stage, so a tile without chains there can
only be a fault. The branch is gone, and an unstitched tile fails like a broken one. The check also fails
when the tile has no scan flop at all.

Seen to fail
------------

The tile's placement was run once without the stitching hook (the ``POST_GLOBAL_PLACE_SKIP_IO_TCL`` line
taken out of a copy of ``flow/ccx_tile/config.mk``, from this build's floorplan, 3 threads). The flow's own
check at the end of placement (``flow/scripts/place_checks.tcl``) already stopped it with ``FLW-0929``, on
4,481 scan flops whose SI pins float, so no ``3_place.odb`` was written. The check was run on the stage
before, ``3_4_place_resized.odb``:

========================  ====================================================================================
script                    ``scan_chains`` on the unstitched tile
========================  ====================================================================================
commit 1ed7ff6            ``PASS  scan_chains  unstitched: 4 pairs of scan ports present``
this commit               ``FAIL  scan_chains  0 of 4 chains complete, 4481 scan flops, 4481 left out, 0
                          repeated, broken: scan_in[0] after 0 flops, ...`` and ``check_floorplan: 1 failed``
========================  ====================================================================================

The tile's sign-off configuration plants the same fault in its ``faults`` check (``tile_unstitched``:
``tests/faults/unstitch_tile.tcl`` takes every scan flop's SI off its net in the placed tile), and the check
must then print ``FAIL  scan_chains``. The layout is not changed by any of this.
