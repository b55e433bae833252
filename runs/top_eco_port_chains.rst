The memory port's chains built again (``top_eco_port_chains``, ``top_eco_round5``)
==================================================================================

Both runs continue run ``top_eco_round3`` (``top_eco_slew.rst``) on the same build folder: the same tile,
the top routed in run ``top_m5_cut`` and its three ECO rounds, 12 threads for the flow.

What the third round left
-------------------------

We read the sign-off of ``top_eco_round3`` (its SS report, and OpenSTA on its layout and SS extraction with
the functional constraints) and the places of the cells in its final database.

* All 40 setup misses start at the input ``axi_wready``. Its pin is on the south edge at (292.2, 0) um,
  under ``u_tile5``, whose rows end 122 um up at the spine. The port drove 53.8 fF, 169 um to
  ``eco_repeater_233`` at (249.0, 126.6) um, whose only load was ``eco_repeater_8`` beside it, and then
  ``wire20021``: port 175.9 ps, the two repeaters 88.6 and 29.5 ps, before the 553 ps of logic. The second
  and the third round had each put one repeater there. Each placed its repeaters along the L-shaped path to
  the loads' centre, and both legs ran over the tile. The horizontal leg came first when the two tied, so
  the point slid to the spine 44 um west of the port rather than straight above it.
* Five of the 9 slew misses are on the constant outputs (``axi_awaddr[0]``, ``axi_awlen[4]``,
  ``axi_arlen[6]``, ``axi_awaddr[1]``, ``axi_awaddr[3]``). Their tie cells stood in the die's south-west
  corner (about (27, 3) um), and their chains of four repeaters ran 450 to 465 um to ports about 215 um away
  in a straight line. A tie cell driving a port directly reads 92 to 274 ps at SS on this layout (the ports
  left without a chain), so the chains bought nothing.
* ``axi_araddr[24]`` ran 592 um through five buffers via the same corner (220 um straight). The other three
  misses (``axi_rdata[115]`` and ``axi_rdata[102]`` at 0.327 ns) are first repeaters 170 um from their pins.
* The channels between the tiles hold no rows, so no cell can stand between a south-edge pin and the spine.
  The nearest place with rows for every memory-port pin is the spine's bottom row straight above it,
  122.3 um away.

``top_eco_port_chains``: the fourth round
-----------------------------------------

``flow/scripts/top_eco4.tcl`` (``flow/ccx_top/eco4.mk``) reads the third round's routed database with an
extraction of its own. It takes each memory-port chain (the port's net and the buffers in line with it,
each driving one load) where a pin of it reads over 280 ps at SS, where the port's setup slack is under
10 ps, where its wire runs more than 100 um longer than the straight path, or where a tie cell drives it
through buffers. Each chosen chain is built again from the place on a row nearest its pin, found from the
database's rows:

* a tie cell that drives nothing else moves there and drives its port alone;
* an output driven by logic gets a repeater beside its driver, repeaters at most 100 um apart, and a last
  repeater there;
* an input gets a first repeater there and repeaters at most 100 um apart to its loads.

The new nets have no extraction, so for the round's own figures each gets 0.33 fF a micron of its path as a
lumped load. Setup and hold are then repaired to 10 ps as in the third round. The round also notes the worst
path over all path groups: the figure of ``eco_slacks`` (``eco_util.tcl``), which the earlier rounds
reported, names the worst path of the first group the search returns. On this input it named a
``core_clk`` to ``mem_clk`` max-delay path at +159.3 ps, where ``axi_wready`` read -56.1 ps. The earlier
rounds' ``before`` and ``after`` lines are therefore not the level's worst.

A trial (``ECO_TRIAL=1``), then the run, both from the Makefile's recipe commands by hand on this build
folder (``make ccx_top-eco4``'s extraction and script, 12 threads; the finishing stage the same way, and
the stage files marked done after them):

* 106 chains chosen: 19 tie-driven, 74 outputs driven by logic and 13 inputs. Most were chosen on slew:
  this extraction reads the memory port's BUFx2 output buffers at 282 to 653 ps, while sign-off's read only
  the 9 pins above over 320 ps.
* 204 buffers removed, 172 repeaters added, 19 tie cells moved.
* On the estimate: setup from -56.13 ps to +4.45 ps at SS after the chains, then +11.31 ps after 4
  threshold-voltage swaps; hold +10.12 ps at FF after 17 hold buffers. In all, 212 cells new, resized or
  moved. ``axi_wready`` read +122.2 ps on the estimate.
* Every net was routed again: 38,990 violations after the first pass, then 9,642, 7,911, 273, 38, 12, 12
  and 0 (1 h 23 min from the script's start).

Sign-off (``signoff run signoff/ccx_top.toml -j 10 --record --only`` every check but coverage, mutants, drc
and rebuilt; 23 min; ``runs/ccx_top_signoff.txt``):

===================  =============================================  =============================================
check                top_eco_round3 (three rounds)                  top_eco_port_chains (four rounds)
===================  =============================================  =============================================
setup at SS          -55.9 ps, 40 endpoints                         +2.955 ps (``axi_wready`` to
                                                                    ``u_axi_master.aw_line[15]``); every corner
                                                                    and mode passes
hold                 passes (+7.4 ps at FF)                         passes (+9.28 ps at FF, +28.6 ps at SS)
data slew (SS)       9 pins, 0.613 ns                               4 pins, 0.411 ns (``place13947/Y``, the BUFx2
                                                                    of ``axi_araddr[5]``); TT and FF pass
clock slew           passes                                         passes
cell area            9,848.7 um2                                    9,853.1 um2
===================  =============================================  =============================================

The slack check fails only on its pending row (``nothing fails under the pending row ccx_top:slack: remove
the row``), which is removed. Routing, LVS, levels, gatesim, equiv, rtl, clocks and the other checks pass
(22 in all). Power and ir stop on the locked limits as before.

The estimate was far from the routed result on ``axi_wready``: +122.2 ps against +3.0 ps. The lumped load
leaves out the resistance of the 124 um of M7 from the pin to its first repeater. Whether the port's net,
which keeps its name, was timed on its old extraction or on the lumped load in the round's timer was not
checked.

The 4 slew misses left are the BUFx2 output buffers of ``axi_araddr[5]`` (0.411 ns), ``axi_wdata[36]``
(0.346 ns) and ``axi_awaddr[11]`` (``output336``, 0.340 ns), each driving 140 to 150 um to its pin, and the
input ``axi_rdata[10]`` (0.3205 ns at ``wire20056/A``, 184 um from its pin). On the third round's extraction
none of them read over 280 ps, so the round did not choose them. The whole reroute moved their wires.

The project's scripts on this database:

==================  ===========================================================  ======
script              result                                                       verdict
==================  ===========================================================  ======
flat timing         setup -4.8 ps at SS (func, one endpoint:                     fail
                    ``u_tile0/.../rq_out_data[34]`` through the top's hold
                    buffers ``hold31632`` and ``hold31631`` to
                    ``u_request_xbar.g_input[7].u_buffer.credit``, launched at
                    585.4 ps and captured at 496.7 ps; the next endpoint
                    +0.08 ps); mem_clk +2.96 ps (``axi_wready`` to
                    ``aw_line[15]``); hold +28.6 ps at SS, +8.2 ps at FF; shift
                    mode passes (setup +155.4 ps, hold +19.3 ps at SS)
flat clock          core_clk 536.5 to 672.9 ps, mean 592.8 ps, skew 136.3 ps     fail
                    (caps 595 and 100 ps)
top IR              VDD 1.903%, VSS 1.896% (2.0%)                                pass
flat IR             VDD 2.739%, VSS 2.721% at 1.25 times the power (3.0%)        pass
floorplan targets   tile 56.0%, channels 9.72 um, 1.80 to 1, SLVT 2.2% in the    pass
                    tile, 0.2% in the top, 1.8% overall
scan flush          every top and tile chain                                     pass
four-state reset    RTL and final netlist                                        pass
==================  ===========================================================  ======

The flat miss is the skew of the open flat-clock item: the tile's launching register is clocked 88.7 ps
after the crossbar register that captures. The top's own timing sees the tile only through its Liberty
view, so the round's repair cannot see this.

Known weaknesses of the round:

* Its estimate is optimistic on long new wires, as above.
* Its path points (``eco4_along``) repeat those of ``top_eco2.tcl``. The copy is kept so that the earlier
  rounds' stage inputs do not change, and is to be shared when those rounds are next rebuilt.
* A chain is chosen on this flow's extraction. That extraction read some memory-port wires slower than
  sign-off's (``axi_wdata[18]`` at 537 ps here, under 320 ps in sign-off) and others alike. The round cannot
  see a wire that the reroute will move.

``top_eco_round5``: the fifth round
-----------------------------------

``flow/ccx_top/eco5.mk`` runs ``top_eco4.tcl`` again on the fourth round's routed database with its own
extraction, choosing chains over 250 ps at SS instead of 280, so that chains near the limit are built again
too. This extraction read the four sign-off misses above at the same figures as sign-off (0.411, 0.340,
0.346 and 0.321 ns).

The first two tries stopped after the chains had been chosen, and the script got two fixes, both in the
committed ``top_eco4.tcl``:

* It numbered new repeaters from the first free name. The fourth round had removed repeaters and so left
  gaps (``eco_repeater_8`` to ``37``), and odb refused ``eco_repeater_9``, which is in use: ``invalid
  command name "NULL"``. Now a name that the database held when the round began is never taken again.
* A tie cell that drove its port with no buffer between (``axi_araddr[3]`` and ``axi_awlen[3]``) had its
  own net, the port's, removed before it was moved. The timer then stopped with ORD-2008 (``unknown master
  term type``). Now such a tie cell keeps its net.

Neither case arises in the fourth round's input: no repeater had been removed before it, and each tie cell
that it chose drove its port through buffers. Either case stops the script, and the fourth round ran to its
end, so the fixes do not change what that round did. Its stage was marked done again under the new key after
the fixes. ``make flat-timing``, started once before that, began the fourth round's extraction again and was
stopped. The sign-off run started beside it was stopped with it and started again alone.

The run (``make ccx_top-eco5``'s commands by hand, 12 threads; the finishing stage the same way):

* 64 chains chosen: 2 tie-driven, 57 outputs driven by logic and 5 inputs, among them ``axi_wready``, whose
  slack on this extraction was +3.0 ps.
* 98 buffers removed and 124 repeaters added.
* On the estimate: setup +4.11 ps after the chains, +10.18 ps after 2 threshold-voltage swaps; hold +10.00
  ps at FF after 1 hold buffer. In all, 129 cells new, resized or moved.
* The whole reroute: 39,525 violations after the first pass, then 10,119, 7,769, 446, 49, 7, 7 and 0 (1 h
  0 min from the script's start).

Sign-off with the same checks (23 min; ``runs/ccx_top_signoff.txt``), and the project's scripts:

===================  =============================================  =============================================
check                top_eco_port_chains (four rounds)              top_eco_round5 (five rounds)
===================  =============================================  =============================================
setup at SS          +2.955 ps (``axi_wready``)                     +1.899 ps (``u_tile3/rt_out_valid`` to the
                                                                    return crossbar's input 1
                                                                    ``write_select[0]``); every corner passes
hold                 +9.28 ps at FF                                 +8.30 ps at FF (``rtr_in_data[38]``)
data slew (SS)       4 pins, 0.411 ns                               1 pin, 0.324 ns (``output366/Y``, the BUFx2
                                                                    of ``axi_wdata[100]``, 149 um from its pin)
flat timing          -4.8 ps, 1 endpoint                            -6.4 ps, 18 endpoints, 60.3 ps in all; the
                                                                    ten listed are tile outputs into the return
                                                                    crossbar
                                                                    (``u_tile3/u_bank.u_return_queue.out_valid``
                                                                    launched at 572.4 ps, captured at 488.9 ps);
                                                                    hold +27.6 ps at SS, +8.2 ps at FF; mem_clk
                                                                    +23.5 ps (``axi_wready`` to ``aw_line[15]``);
                                                                    shift mode passes
flat clock           536.5 to 672.9 ps, skew 136.3 ps               537.0 to 675.8 ps, skew 138.8 ps
top IR, flat IR      1.903% / 1.896%; 2.739% / 2.721%               1.903% / 1.896%; 2.739% / 2.721% (pass)
other scripts        floorplan, scan flush, four-state pass         floorplan, scan flush, four-state pass (SLVT
                                                                    0.2% top, 1.8% overall)
cell area            9,853.1 um2                                    9,866.2 um2
===================  =============================================  =============================================

The slack check again fails only on its pending row, which this commit removes; 22 checks pass.

The one slew miss left is of the same kind as the four before it. Its chain read under 250 ps on the fourth
round's extraction, and the reroute moved its wire. Each round's reroute moves the wires of every chain that
it does not rebuild. So a round can close only the chains it sees, and the memory port's remaining BUFx2
output buffers, each driving 130 to 150 um of M7 to its pin, stay near the limit. Building every memory-port
chain from the row above its pin in one round, whatever its slew, would take them all away from it. That has
not been run.

The flat misses moved with the reroute too: 18 endpoints. The ten that the report lists are in the return
crossbar, and the worst starts at a tile register clocked 83.5 ps after the crossbar register that captures. That is the open flat-clock item
(design review R7); the top's own timing, which sees each tile through its Liberty view, passes.
