The top's sixth ECO round: the trunk at the layers' own width (``top_eco_round6``)
=================================================================================

All three runs continue run ``top_eco_round5`` (``top_eco_port_chains.rst``) on the same build folder: the
same tile (``tile_eco_hold10``), the top routed in run ``top_m5_cut`` and its five ECO rounds. Each aimed
at the drc check's two open rules, rule/M6.W.3 and rule/M7.W.3, which the core_clk trunk's rule of double
width breaks where its wires jog on the spine's middle line (``top_clock_eco.rst``). The first also aimed
at the last data-slew pin. Only the third is in the flow.

``top_eco_round6_chains``: port chains again and every net routed again (not kept)
-----------------------------------------------------------------------------------

The fourth round's script (``flow/scripts/top_eco4.tcl``) on the fifth round's result, with its own
extraction, a threshold of 150 ps for the chains' slew, and a first step that took the ``clock_trunk`` rule
off the trunk's 15 nets. The round rebuilt 201 memory-port chains (289 buffers out, 368 repeaters in), read
+11.3 ps of setup at SS on its own extraction and estimates after repair, and its whole reroute (10
threads) ended with 0 violations. ``make ccx_top-final NUM_CORES=10``, then ``signoff run
signoff/ccx_top.toml -j 8 --only`` every check but coverage, mutants, drc and rebuilt:

=================================  =========================  ==============================
figure                             ``top_eco_round5``         ``top_eco_round6_chains``
=================================  =========================  ==============================
setup, SS                          +1.9 ps                    -13.7 ps, 15 endpoints, from
                                                              ``axi_wready``
hold, FF                           +8.3 ps                    -3.6 ps, 4 endpoints (scan paths
                                                              in the request crossbar's FIFO)
data-slew pins over 0.32 ns        1 (``output366/Y``,        1 (``hold35823/A``, 0.377 ns
                                   0.324 ns)                  at SS, 0.347 ns at TT)
checks passed                      22                         22, slack failed
=================================  =========================  ==============================

``axi_wready``'s chain was built again with one repeater on the row above its pin; routed, the pin drove
38.3 fF and the path missed by 13.7 ps, where the round's estimate read +126.7 ps. This is the weakness the
README lists: the rounds' estimates are optimistic for the long wires that they add, and each whole
reroute moves the wires of nets that the round did not touch. The round was not kept.

``top_trunk_reroute``: the trunk's 15 nets routed alone (stopped)
-----------------------------------------------------------------

A script that took the rule off the trunk's nets, removed their wires, kept every other wire and let the
detailed router route those 15 nets alone (8 threads). It stopped in the router's first pass, at 70% of the
die, with::

    [ERROR DRT-1231] Pin u_request_xbar.g_input\[2\].u_buffer.u_fifo.g_entry\[3\].entry\[19\]$_DFF_P_/SE
    does not have access point

on a flop that the round had not touched, as the tile's ECO once stopped when it routed only the nets
around its changed cells (``tile_eco.rst``).

``top_eco_round6``: the rule's widths set to the layers' own (kept)
-------------------------------------------------------------------

``flow/scripts/top_trunk_plain.tcl`` (settings ``flow/ccx_top/eco6.mk``, stage ``ccx_top-eco6``) reads the
fifth round's database, sets the ``clock_trunk`` rule's widths on M6 and M7 from 0.064 um to the layers'
own 0.032 um, and writes the database; every wire keeps its path and vias, and each wire drawn under the
rule is drawn at the least width on the same centre line, so that it keeps at least the spacing that it was
routed with. The finished DEF lists ``clock_trunk`` with ``LAYER M6 WIDTH 32`` and ``LAYER M7 WIDTH 32``
(DEF units of 1/1000 um). It changes no cell, no connection and no route, and needs no extraction. The stage stops where the
database holds no such rule: run by hand on the clock-tree database of the study in ``top_cts_rework.rst``,
whose trunk has no rule, it stopped with ``[ERROR FLW-0977] no clock_trunk rule in x_no_trunk_rule.odb``.
``make ccx_top-final NUM_CORES=6``; then ``signoff run signoff/ccx_top.toml -j 7 --record --only`` every check
but coverage, mutants, drc and rebuilt (``runs/signoff.csv``, ``runs/ccx_top_signoff.txt``), the project's own
scripts (``make flat-clock flat-timing top-ir floorplan-targets scan-shift-sim four-state-sim NUM_CORES=4
-k``, then ``make flat-ir``), and signoff's drc check on its own (``top_drc_round6``, below):

=================================  =========================  ==========================
figure (SS unless named)           ``top_eco_round5``         ``top_eco_round6``
=================================  =========================  ==========================
setup in sign-off                  +1.899 ps                  +2.082 ps (``u_tile3`` into
                                                              the return crossbar)
hold in sign-off, FF               +8.297 ps                  +7.649 ps
data-slew pins over 0.32 ns        1, ``output366/Y``         1, ``output366/Y``
                                   0.324 ns                   0.324 ns
checks passed (of those run)       22, slack failing on its   23; electrical open, power
                                   pending row                and ir stop on the locked
                                                              limits
drc (``--only drc``)               rule/M6.W.3 and            passes on the deck's 396
                                   rule/M7.W.3, 2 markers     windows of 1,980
                                   each
flat core_clk insertion            537.0 to 675.8 ps          535.7 to 674.4 ps
flat core_clk skew                 138.8 ps                   138.7 ps
flat setup, functional             -6.4 ps, 18 endpoints      -6.2 ps, 18 endpoints
                                                              (-58.2 ps in all)
flat hold at SS and FF             +27.6 ps, +8.2 ps          +27.6 ps, +8.2 ps
top IR (own), VDD and VSS          1.903%, 1.896%             1.903%, 1.896%
flat IR at 1.25 times              2.739%, 2.721%             2.739%, 2.721%
=================================  =========================  ==========================

The wire length that signoff records is unchanged (1.31459e+06 um), as no route moved. The narrower trunk
took 1.4 ps off the latest flat sink and 1.3 ps off the earliest.

``top_drc_round6``: ``signoff run signoff/ccx_top.toml -j 11 --only drc --out build/signoff/ccx_top_drc``
on this round's GDS ran for 2,144 s and failed only on its pending row::

    FAIL  drc          3 of 4 items passed, 2144 s
            fail pending/*: nothing fails under the pending row ccx_top:drc: remove the row
            note: the deck ran on 396 of the die's 1980 windows; --seed draws others
            note: 708391 markers lie in 18 rules that stock blocks break too, and are not judged

so the row ``ccx_top:drc`` is removed (708,397 markers lay in those rules on the fifth round's GDS, with the
4 of the two open rules besides).
Run again with the row removed (``-j 10``, 2,600 s, the same windows)::

    PASS  drc          3 of 3 items passed, 2600 s
            note: the deck ran on 396 of the die's 1980 windows; --seed draws others
            note: 708391 markers lie in 18 rules that stock blocks break too, and are not judged

The check reads the deck on the windows that it draws, not on the whole die; a run with another ``--seed``
was not made.

What the round leaves open: the flat clock and flat timing, which need the top's tree built again at the
clock-tree stage (``top_cts_rework.rst``), and the one data-slew pin, ``output366/Y``.
