===========================
Churchill-CCX design review
===========================

The plan was reviewed before design work by working concrete cases through it and recomputing its budgets. Each
row below is a fault that was shown with a failing case, with its severity, the fix that is now in
"Churchill-CCX specification" (or the reason for none), and the test or run that covers it. Rows R1 to R18 come
from the first review. Rows S1 to S6 come from a second review of the revised plan, and all six were taken.
Rows MC1 to MC3 are rules that the model check of the line-fill protocol and the bank pipeline found missing from
the plan. Each counterexample is described in "Churchill-CCX specification", section Model check.

Bench runs are named by their plusarg (``+test=NAME``) and run in ``make ci``, as do the floorplan check of the
placed tile (``scripts/check_floorplan.tcl``) and the early sign-off runs. The Murphi models run in
``make model``, each rule under a switch that ``make -C model counterexamples`` turns off to see the model fail.
The tile is routed and has had a whole sign-off run, and the top is placed (its clock tree is not finished).
Checks that need the routed top (flat timing, the flat clock and IR scripts, the top's gate-level and
four-state runs, and the top's sign-off run) have not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - The queue heard from a bank only when the old word was dirty, so a clean bank and a bank that had not yet
       answered looked alike. A bank held up by back-pressure let the entry retire, the old line was read back
       before its dirty word was written, and a stale word was installed.
     - Every bank answers every fill with a done, which carries the old word if it was dirty. An entry, its index
       and its writeback finish only after all eight dones.
     - Murphi line-fill model. ``+test=misses`` and ``+test=model``: dirty eviction with one bank held, then a
       reload of the old line.
   * - R2
     - serious
     - A second miss to a line was sent just before the first fill arrived. A store then dirtied the word and was
       acknowledged, and the second fill overwrote it.
     - A fill that finds its own line valid keeps the row and only replays.
     - Murphi bank pipeline and line-fill models. ``+test=misses`` and ``+test=model``: miss, second miss,
       store, second fill, reload.
   * - R3
     - serious
     - With one ``rq_out`` register and a registered grant a tile sent a request only every second cycle, and a
       bank returned likewise. The complex was capped at four memory accesses a cycle.
     - Credits in both directions, a four-entry input buffer per crossbar input (bypassed when empty), and
       ``rq_out`` and ``rt_out`` as small queues reserved at issue and at accept.
     - ``+test=compute`` and ``+test=workload`` against their issue-rate goals. Back-to-back stores from one tile
       to different banks in ``+test=workload`` and ``+test=model``.
   * - R4
     - serious
     - A remote write was counted like a store but never acknowledged, so a FENCE after it never issued.
     - Remote writes are neither acknowledged nor counted. FENCE orders loads and stores only.
     - ``+test=remote`` and ``+test=model``: remote write then FENCE, and publishing data with a FENCE before
       the remote write.
   * - R5
     - serious
     - Instruction fills installed lines read-only. A store to data that shared a line with code halted its
       thread or not, depending on which access filled the line first.
     - Every fill installs read-write and clean, except lines in the read-only region set by SET_READ_ONLY.
     - ``+test=model``: code and data in one line. ``+test=faults``: store into the read-only region.
   * - R6
     - serious
     - The 84 um instruction cache data macro did not fit behind the 42 um bank macros in the tile, and turning it
       by 90 degrees put its M4 supply stripes parallel to the M5 straps.
     - The macro stands in a column at the tile's west edge. Macros are placed only as R0, MX, MY or R180.
     - The tile's placement (``make ccx_tile-place``) and its picture. ``scripts/check_floorplan.tcl`` in
       ``make ci`` checks orientations and edge distances.
   * - R7
     - serious
     - The top's crossbar output registers, clocked at the trunk delay, sat about 160 ps before the tile flops
       they feed. That broke the 100 ps skew limit and needed thousands of hold buffers.
     - The top's register groups are clocked at the tile's mean internal latency.
     - Flat insertion-delay and skew script (``scripts/flat_clock.tcl``), flat timing at SS and FF
       (``scripts/flat_timing.tcl``), signoff ``clocks``. On the top routed without violations and finished
       without its ECO (``top_m5_cut_noeco``, ``runs/top_m5_cut.rst``) the flat insertion is 535.0 to 669.6 ps
       and the skew 134.6 ps, over 595 and 100 ps, the latest sinks being the crossbars' output words; after the
       first two ECO rounds (``top_eco_slew``, ``runs/top_eco_slew.rst``) 535.3 to 678.7 ps and 143.4 ps; after
       five (``top_eco_round5``, ``runs/top_eco_port_chains.rst``) 537.0 to 675.8 ps and 138.8 ps, the top's own
       registers alone spanning 537.0 to 675.8 ps, and flat timing misses by 6.4 ps on 18 tile-to-crossbar paths
       from that skew while the top's own timing passes; after six (``top_eco_round6``, ``runs/top_eco_round6.rst``)
       535.7 to 674.4 ps and 138.7 ps, flat timing -6.2 ps on 18 paths (open). A tree built again at the
       clock-tree stage was studied to the global route and is not in the flow (``runs/top_cts_rework.rst``).
   * - R8
     - serious
     - At 1.5 W/mm2 from the SRAMs and one bump per rail per 5,000 um2, the top's share of the drop could not be
       met with a stock grid. Bumps alternating by row put both rails under one M9 strap.
     - Bumps alternate by column and each M9 strap carries one rail, fed along the strap under a 16 um pad. The
       2.4% is split as 0.4% tile and 2.0% top, checked early on the top grid at SRAM power and set again after
       the first full IR run.
     - The early top-grid IR run (``runs/ir_early_top.rst``: VDD 2.21%, open). Signoff ``ir`` at the tile
       (``runs/tile_budget.rst``: VDD 0.364%, VSS 0.405% against 0.4%, open; 1.37% in ``runs/tile_route.rst``).
       Signoff ``ir`` at the tile of the present flow: 0.289% (``runs/tile_slvt_route.rst``, met). Signoff ``ir``
       at the top stops on the locked limits; our own top analysis (``scripts/top_ir.tcl``) reads VDD 2.58% on
       ``top_step_103`` and the flat IR script 3.36% from it (``runs/top_ir.rst``, open). After the clock tree of
       ``top_pad_v7``, on placement estimates, the grid with M5 at half the pitch reads 1.88% and 1.87%
       (``top_m5_half``). On the routed, extracted top of ``top_m5_cut_noeco`` our own top analysis reads 1.903%
       on VDD and 1.895% on VSS and the flat IR script 2.739% and 2.719% at 1.25 times the power (met,
       ``runs/top_m5_cut.rst``); after the first two ECO rounds (``top_eco_slew``) 1.903% and 1.896%, and
       2.739% and 2.720% (met, ``runs/top_eco_slew.rst``); after five (``top_eco_round5``) 1.903% and 1.896%,
       and 2.739% and 2.721% (met, ``runs/top_eco_port_chains.rst``); after six (``top_eco_round6``) the same
       (met, ``runs/top_eco_round6.rst``). The early top-grid run repeated on the present floorplan reads
       VDD 0.790% and VSS 1.940% at SRAM power alone (``ir_early_top_m5_cut``, ``runs/ir_early_top.rst``, met).
       Signoff ``ir`` at the top runs on the present locked limits: 2.0586% and 2.0232% on ``top_held_events``
       (our own analysis 0.15 points lower, since psm there took M8 and M9 at the extraction rules' resistance),
       and 1.4416% and 1.5138% on ``top_eco_round7`` after the eighth ECO round's M8 and M9 rework, with the
       flat IR script 2.163% and 2.243% from signoff's maps of both levels (met, ``runs/top_eco_round7.rst``).
   * - R9
     - serious
     - A reset of one clock domain alone left the other half of each Gray FIFO at its old pointer. That gave
       phantom entries, stale AXI beats written to memory and a reissued burst answered by the old one.
     - Either reset clears both halves of every crossing FIFO. After a core reset the memory side completes what
       it has presented and drains owed responses. A mem reset also resets the slave, and the queue reissues
       what was lost.
     - ``+test=reset_core`` and ``+test=reset_mem`` with fills and writebacks in flight, an access right after
       the reset, and the memory image checked.
   * - R10
     - serious
     - A thread halted with a load in flight, or a faulted load, kept a cleared scoreboard bit and hung after a
       restart, or a late load return overwrote a register of the restarted program.
     - A faulting instruction sets its rd bit again. Loads and stores are counted, and a start waits for a zero
       count and then sets every bit.
     - ``+test=faults`` and ``+test=model``: misaligned load then restart, ECALL with a miss in flight then
       restart with new code.
   * - R11
     - serious
     - A miss that found the queue full waited inside the bank pipeline, ahead of the fill that would free the
       queue, and the bank deadlocked.
     - A bank takes a request only with a free miss-buffer entry, a miss credit and an ``rt_out`` entry. Fills
       never wait behind requests.
     - Murphi bank pipeline model (deadlock). ``+test=stress``: slow AXI read channel with misses from all
       clusters.
   * - R12
     - serious
     - Registers behind a clock gate kept their power-up value through a synchronous reset, and a port handshake
       could complete in the cycle that reset began.
     - Clock gates are forced open during reset, and a reset lasts at least four cycles. Port ready and valid
       come from flops cleared by the synchronized reset (see S3).
     - ``+test=reset_core`` and ``+test=reset_mem`` with a transfer offered at the reset edge. Signoff
       ``gatesim`` from random and all-ones starts passed on the routed tile (``runs/tile_route.rst``). The
       four-state Icarus run (``scripts/four_state_sim.sh``) passes on the RTL. On the top of ``top_m5_cut_noeco``
       signoff ``gatesim`` passes (24 of 24 items) and so does the four-state run on the final netlists
       (``runs/top_m5_cut.rst``), and both again on ``top_eco_slew`` (``runs/top_eco_slew.rst``) and on
       ``top_eco_round5`` (``runs/top_eco_port_chains.rst``) and ``top_eco_round6`` (``runs/top_eco_round6.rst``).
   * - R13
     - minor
     - Instruction fill words queued in the return buffer and waited for rare free macro cycles, blocking loads
       behind them.
     - A separate 64-byte fill register, written as four rows in cycles that thread select leaves free.
     - ``+test=model``, and the cold phase of ``+test=compute``: instruction misses while the other threads run.
   * - R14
     - minor
     - The count of wires along the spine left out the fill commands, misses, dones and events.
     - The count is redone from the tile ports (now about 2,000 wires). The spine is built at 64.8 um with M2
       counted for wires along it, and the die is 547.992 x 316.44 um at four threads.
     - The top's placement (``make ccx_top-place``) and its global routes (``runs/top_spread_route.rst``): the
       overflow came from local wiring in the spine's centre, the tree builder's spacing rules and the memory
       port's packed pins, not from the buses along the spine; with those fixed and the horizontal layers
       above M3 derated by 10%, the global route after the clock tree ends without overflow
       (``runs/top_route.rst``). No top run has been routed in detail yet.
   * - R15
     - minor
     - An invalidate could report its end while an older fill was still on its way, which later installed data
       read before the packet.
     - The end waits until every older fill has been installed and then invalidated.
     - ``+test=config`` and ``+test=model``: cache flush with a fill in flight. Murphi line-fill model (flush
       entries).
   * - R16
     - minor
     - AXI error responses had no outcome, and a failed read installed junk as a valid line.
     - Nothing is installed, waiting requests get error returns and their threads halt, and an event carries the
       line address.
     - ``+test=faults`` and ``+test=model``: SLVERR on a read and on a write.
   * - R17
     - minor
     - Hold inside the tile was held to the flat 8 ps with no margin, though flat timing reads hold a few ps
       worse than the tile alone.
     - Not tightened in the limits. The tile's flow repairs hold to 10 ps of margin (at least 6 ps is needed),
       and flat timing is the check.
     - Flat timing at FF (``scripts/flat_timing.tcl``), which waits for the routed top. The routed tile alone
       holds +1.1 ps at FF on an input port, under the 6 ps (``runs/tile_budget.rst``, open in
       ``signoff/pending``); ``tile_grid`` held +6.8 ps. The tile's ECO stage repairs hold to 10 ps on its
       estimate, and the routed tile then held +4.6 ps (``tile_eco_skew``) and -2.1 ps (``tile_slvt_route``) at
       FF; repaired to 20 ps on the estimate, -5.5 ps (``tile_eco_leaf``), since the estimate left out the wires
       of the clock nets that the ECO edits. A second round on the routed tile's own extraction now repairs hold to
       10 ps, and the tile routed with both rounds holds +8.2 ps at FF in its passing sign-off
       (``tile_eco_hold10``, ``runs/tile_eco_rounds.rst``), over the 6 ps. Flat timing at FF on that tile and the
       top of ``top_m5_cut_noeco``, finished without the top's hold ECO, reads +1.4 ps in functional mode and
       -0.1 ps on one endpoint in shift mode (``runs/top_m5_cut.rst``); after the top's first two ECO rounds
       (``top_eco_slew``) -1.7 ps at FF and -10.6 ps at SS on one endpoint each, a top path (``runs/top_eco_slew.rst``);
       after five (``top_eco_round5``) and six (``top_eco_round6``) flat hold passes, +8.2 ps at FF and
       +27.6 ps at SS in both modes (``runs/top_eco_port_chains.rst``, ``runs/top_eco_round6.rst``, met).
   * - R18
     - minor
     - A cell limit at twice the estimate lets a synthesized netlist of three times the planned size pass.
     - Not changed. Synthesis settings alone move the size by half, so the limit is a ceiling. The size is held
       by the placed instance count against 22,000 per tile, which set THREADS to 4 (about 5% over at the
       nearest setting).
     - Synthesized cell counts at four, five and six threads and the placed counts in the run records
       (``runs/``). Signoff ``size`` at both levels in the first full pass.
   * - S1
     - serious
     - The slave took beat 0 of a writeback and held AWREADY low. A core reset then dropped the burst and
       withdrew AWVALID, and the next writeback's address was paired with the orphan beat. A stalled AR was also
       withdrawn.
     - Once the memory side presents AW, W or AR it holds VALID and the payload until accepted and completes the
       whole burst, whatever the core reset does. It then drains the responses still owed.
     - ``+test=reset_core`` with a memory that takes W before AW and stalls AW, and the bench's AXI protocol
       assertions.
   * - S2
     - serious
     - During a cache flush, bank 0 had invalidated line L while bank 3 still held a dirty word B. A load missed,
       the queue read L from memory and installed the old word over B, losing an acknowledged store.
     - LINE_FLUSH and CACHE_FLUSH are queue entries, serialized with fills of the same index, and a read of the
       line waits for the flush's dones and writeback.
     - ``+test=config``: flush with loads and stores to the line in flight. Murphi line-fill model.
   * - S3
     - serious
     - The router port outputs were gated by the synchronizer output, which asserts asynchronously, so a core
       reset alone could change them inside the setup window of a router that keeps running.
     - Reset assertion is synchronized too. ``rtr_in_ready``, ``rtr_out_valid`` and the AXI valid and ready
       outputs come from flops cleared on the edge that resets the logic, and are timed without an exception.
     - ``+test=reset_core``: outputs low during reset and no handshake. Signoff ``constrained`` and
       ``exceptions`` in the early runs of ``make ci``. Signoff ``slack`` and the four-state Icarus run belong to
       the first full pass and are not run yet.
   * - S4
     - serious
     - A load whose line read failed got no return, so its thread's count stayed at one and a restart hung. An
       instruction fill with a failed word held the fill register, and every later instruction miss of the
       cluster hung.
     - Every counted load and store and every instruction fetch gets one return, with an error kind on failure.
       Error returns decrement the count, and a failed instruction fill is released without setting its tag.
     - ``+test=faults``: SLVERR on a data line then restart, SLVERR on a code line then another thread's
       instruction miss, and a code line whose first read fails while the other threads of its cluster are
       stopped. Murphi line-fill model with errors.
   * - S5
     - serious
     - Several clusters sent remote writes to cluster 0 until it set a flag. Returns always won the write port,
       so cluster 0 never wrote an ALU result and could never set the flag.
     - After eight consecutive cycles with a waiting ALU result and a return on the port, the oldest writeback
       buffer entry gets the port for one cycle. The latency limit applies only without contention.
     - ``+test=remote``: sustained remote writes into one cluster until it sets a flag.
   * - S6
     - serious
     - A read failed. Bank 5 answered the error while bank 6 had not, so the entry stayed open. A new miss of
       bank 5 for the line merged into it and was never served, and the bank's miss buffer filled up.
     - A miss merges into an open entry only if its bank has not yet answered it. Otherwise it opens a new entry
       that starts after the old one.
     - ``+test=faults``. Murphi line-fill model with error responses.
   * - MC1
     - serious
     - The acceptance rule reserved an ``rt_out`` entry only for new requests. A replay held by a fill's write was
       passed by a REMOTE request that took the last entry, and the replay then found ``rt_out`` full in B1.
     - A replay issues only if a free ``rt_out`` entry remains beyond what the operation in B1 may use. Fills
       need none.
     - Murphi bank pipeline model (switch ``REPLAY_NEEDS_RETURN_ENTRY``). ``+test=remote``: misses that replay
       into a return path congested by remote writes.
   * - MC2
     - serious
     - A second load joined behind an entry that the fill had just released and sent its own miss. The queue took
       that miss before the bank's done, counted the bank as not yet answered and merged the miss into the
       finished entry, so the load waited forever.
     - A done counts from the cycle it reaches the queue, and a miss reaches the merge check no earlier than the
       cycle after the bank sent it. The bank sends its done no later than any miss it sends after the fill.
     - Murphi line-fill model (switch ``MISS_AFTER_EARLIER_DONE``). ``+test=model``: a second load of the same
       word swept over twelve issue slots behind the first.
   * - MC3
     - serious
     - In the same trace, a request that joined behind released entries sent no miss, because an entry of its line
       was still in the miss buffer. Nothing would ever release it.
     - A request that joins sends a miss unless an entry of its line is still waiting for a fill. The new fill
       finds the line valid and keeps it, or brings a fresh read after an error.
     - Murphi line-fill model (switch ``MISS_UNLESS_ENTRY_WAITING``). ``+test=model``, the same sweep, also on
       lines whose reads fail.
