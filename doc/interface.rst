=======================
Churchill-CCX interface
=======================

From outside, Churchill-CCX (``ccx_top``) has a router port on ``core_clk`` that carries configuration packets in
and event packets out, an AXI4 master on ``mem_clk`` for memory, and scan. Inside, each of the eight tiles
(``ccx_tile``) talks to the spine through the two crossbars, the line-fill queue, a configuration broadcast and
an event path, all on ``core_clk``. This document gives every port, word and packet, and the outcome wherever two
requests can meet. How the units behind the ports work is described in "Churchill-CCX specification".

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - functional clock, 850 MHz (1.1765 ns), 10 ns in shift mode
   * - ``mem_clk``
     - in
     - 1
     -
     - memory port clock, 533 MHz (1.8762 ns), asynchronous to ``core_clk``, 10 ns in shift mode
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low, at least four ``core_clk`` cycles
   * - ``mem_rst_n``
     - in
     - 1
     - async
     - memory domain reset, active low, at least four ``mem_clk`` cycles, shared with the memory system
   * - ``rtr_in_valid``
     - in
     - 1
     - core_clk
     - an inbound packet is offered
   * - ``rtr_in_ready``
     - out
     - 1
     - core_clk
     - the complex takes the packet in this cycle
   * - ``rtr_in_data``
     - in
     - 64
     - core_clk
     - inbound packet
   * - ``rtr_out_valid``
     - out
     - 1
     - core_clk
     - an event packet is offered
   * - ``rtr_out_ready``
     - in
     - 1
     - core_clk
     - the router takes the event packet in this cycle
   * - ``rtr_out_data``
     - out
     - 64
     - core_clk
     - event packet
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1
     - mem_clk
     - write address handshake
   * - ``axi_awaddr``
     - out
     - 32
     - mem_clk
     - line address, bits [4:0] zero
   * - ``axi_awlen``
     - out
     - 8
     - mem_clk
     - always 1 (two beats)
   * - ``axi_awsize``
     - out
     - 3
     - mem_clk
     - always 4 (16 bytes)
   * - ``axi_awburst``
     - out
     - 2
     - mem_clk
     - always 1 (INCR)
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1
     - mem_clk
     - write data handshake
   * - ``axi_wdata``
     - out
     - 128
     - mem_clk
     - beat 0 carries words 0 to 3 of the line, beat 1 words 4 to 7
   * - ``axi_wstrb``
     - out
     - 16
     - mem_clk
     - set for the dirty words only, four bits per word
   * - ``axi_wlast``
     - out
     - 1
     - mem_clk
     - set on beat 1
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1
     - mem_clk
     - write response handshake
   * - ``axi_bresp``
     - in
     - 2
     - mem_clk
     - bit 1 set (SLVERR, DECERR) is an error
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1
     - mem_clk
     - read address handshake
   * - ``axi_araddr``
     - out
     - 32
     - mem_clk
     - line address, bits [4:0] zero
   * - ``axi_arlen``, ``axi_arsize``, ``axi_arburst``
     - out
     - 8, 3, 2
     - mem_clk
     - always 1, 4 and 1
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1
     - mem_clk
     - read data handshake
   * - ``axi_rdata``
     - in
     - 128
     - mem_clk
     - beat 0 carries words 0 to 3 of the line, beat 1 words 4 to 7
   * - ``axi_rresp``
     - in
     - 2
     - mem_clk
     - bit 1 set on either beat is an error for the whole line
   * - ``axi_rlast``
     - in
     - 1
     - mem_clk
     - set on beat 1
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of all clock gates. Held low in mode ``func``.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     -
     - bit k of [31:0] is chain k mod 4 of tile k/4, on ``core_clk``. Bits [34:32] are the top's
       ``core_clk`` chains and bit 35 its ``mem_clk`` chain.

Word w of a line is in beat w/4 of a burst, at data bits [32(w mod 4)+31 : 32(w mod 4)] and strobe bits
[4(w mod 4)+3 : 4(w mod 4)]. For example, word 5 of the line at 0x1220 (byte address 0x1234) is in beat 1 at
bits [63:32]. Bursts have no ID, so reads complete in order and writes are answered in order. Once the master
asserts a VALID, it holds it with a stable payload until READY, and it completes every burst that it has
started. Each burst covers one whole line, and a write may strobe only some of its words.

Router port
===========

Both directions are plain valid/ready handshakes. A packet moves in each cycle in which valid and ready are both
high, and one packet per cycle can move each way. Once ``rtr_out_valid`` is high, it and ``rtr_out_data`` hold
until the packet is taken or a core reset is asserted. Valid and ready outputs on both ports go low within four
rising edges of their clock after the reset of their domain is asserted.

``rtr_in_ready`` is low during a core reset and for 300 ``core_clk`` cycles after it. Counting the reset
synchronizer and the ready flop, it is high after the 302nd rising edge of ``core_clk`` that follows the release
of ``core_rst_n``, so the first packet can move on the 303rd. Inbound
packets are taken in order through a queue of two packets, and ready is also low while that queue is full. The
queue fills while the packet at its head waits: a LINE_FLUSH for a free entry of the line-fill queue, a
CACHE_FLUSH also for the walk of an earlier one to end, an UNKNOWN for its event to be taken, or an
ICACHE_INVALIDATE for an earlier sweep (see below). A THREAD_START, THREAD_STOP or ICACHE_INVALIDATE that finds
the queue empty reaches the tiles in the next cycle.

Inbound packets
---------------

The opcode is in bits [63:60]. Bits that are not listed are ignored.

======  ==================  ============================================================================
opcode  name                fields
======  ==================  ============================================================================
1       THREAD_START        [59:57] cluster, [56:54] thread, [31:0] start PC (bits [1:0] ignored)
2       THREAD_STOP         [59:57] cluster, [56:54] thread
3       SET_READ_ONLY       [58:32] base line, [26:0] limit line (line = byte address [31:5]). Lines L with
                            base <= L < limit are installed read-only. The region is empty after reset.
4       ICACHE_INVALIDATE   invalidate the instruction caches of all clusters
5       LINE_FLUSH          [31:0] byte address. Write back and invalidate that line in all banks.
6       CACHE_FLUSH         write back and invalidate every line
other   unknown             dropped and reported by an UNKNOWN event
======  ==================  ============================================================================

A THREAD_START or THREAD_STOP with a thread number of THREADS or more is also reported as unknown.

Event packets
-------------

The kind is in bits [63:60]. All bits that are not listed are zero.

====  ================  ===================================================================================
kind  name              fields
====  ================  ===================================================================================
1     HALT              [59:57] cluster, [56:54] thread, [53:50] cause, [31:0] value (PC or byte address)
2     READ_ERROR        [31:0] line byte address. An AXI read for a fill had SLVERR or DECERR.
3     WRITE_ERROR       [31:0] line byte address. A writeback's B response was SLVERR or DECERR.
4     UNKNOWN           [59:56] the packet's opcode, [55:0] the packet's bits [55:0]
5     INVALIDATE_DONE   [59:56] opcode of the finished packet (4, 5 or 6). [31:0] for 5 the line byte address
                        (the packet's address with bits [4:0] zero), else zero.
====  ================  ===================================================================================

The HALT causes are 0 ECALL, 1 EBREAK, 2 ILLEGAL, 3 MISALIGNED, 4 STORE_READ_ONLY and 5 MEM_ERROR. Which fault
gives which cause and value is listed in "Churchill-CCX specification", section Threads. A line byte address has
bits [4:0] zero. Each ICACHE_INVALIDATE, LINE_FLUSH and CACHE_FLUSH is answered by one INVALIDATE_DONE, except
that an ICACHE_INVALIDATE that arrives while the tiles are still sweeping for an earlier one shares its answer.
Such a packet is held in the inbound queue until all eight tiles have reported the earlier sweep and is then sent
to them for a sweep of its own. Every ICACHE_INVALIDATE that arrives before the shared answer has left joins it,
and the one INVALIDATE_DONE follows the last sweep, so three back to back give three sweeps and one answer.

=================================================  ======================
packet                                             value
=================================================  ======================
start cluster 2, thread 5 at 0x00000400            0x1540000000000400
read-only region 0x8000 to 0xBFFF                  0x3000040000000600
flush the line of 0x00001234                       0x5000000000001234
its INVALIDATE_DONE                                0x5500000000001220
HALT, cluster 2, thread 5, ECALL at 0x00000420     0x1540000000000420
HALT, cluster 2, thread 5, MEM_ERROR at 0x1234     0x1554000000001234
READ_ERROR for the line at 0x00001220              0x2000000000001220
=================================================  ======================

Software-visible state
======================

There are no software-visible registers beyond the packets. A packet sets the state below, and no packet reads
state back. The events report what happened.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - state
     - after reset
     - changed by
   * - thread run state
     - halted
     - THREAD_START runs the thread once its outstanding loads and stores have returned, its pipeline and
       writeback buffer are empty and its last HALT event has left the tile. THREAD_STOP and every fault halt it.
   * - thread PC
     - unknown
     - THREAD_START, bits [31:2] of its PC, written when the packet arrives
   * - thread scoreboard
     - unknown
     - THREAD_START sets all 32 bits
   * - thread instruction register
     - empty
     - THREAD_START clears it
   * - thread registers x1 to x31
     - unknown
     - not changed by any packet. Remote writes change them.
   * - read-only region
     - empty (0, 0)
     - SET_READ_ONLY, for fills opened after it
   * - instruction cache tags
     - invalid
     - ICACHE_INVALIDATE
   * - unified cache
     - invalid
     - LINE_FLUSH, CACHE_FLUSH (dirty words are written back)

Tile ports
==========

All tile ports are on ``core_clk``. Outputs come straight from flops. An input reaches a flop or an SRAM pin
through at most one level of logic, and there is no path from an input to an output.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``tile_rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``tile_id``
     - in
     - 3
     - cluster and bank number, tied in the top
   * - ``scan_en``
     - in
     - 1
     - scan enable, also the test enable of the clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - four scan chains (``scan_out`` is zero in the RTL)
   * - ``rq_out_valid``, ``rq_out_data``
     - out
     - 1, 80
     - cluster request to the request crossbar
   * - ``rq_out_credit``
     - in
     - 1
     - one pulse when the top frees an entry of this tile's request input buffer (4 entries)
   * - ``rt_in_valid``, ``rt_in_data``
     - in
     - 1, 46
     - return from the return crossbar to this cluster
   * - ``rt_in_credit``
     - out
     - 1
     - one pulse when the cluster frees an entry of its return buffer (5 entries)
   * - ``rq_in_valid``, ``rq_in_data``
     - in
     - 1, 80
     - request from the request crossbar to this bank
   * - ``rq_in_credit``
     - out
     - 1
     - one pulse when the bank frees an entry of its request input buffer (4 entries)
   * - ``rt_out_valid``, ``rt_out_data``
     - out
     - 1, 46
     - bank return to the return crossbar
   * - ``rt_out_credit``
     - in
     - 1
     - one pulse when the top frees an entry of this tile's return input buffer (4 entries)
   * - ``lf_miss_valid``
     - out
     - 1
     - bank miss to the line-fill queue
   * - ``lf_miss_line``
     - out
     - 27
     - line address, byte address [31:5]
   * - ``lf_miss_credit``
     - in
     - 1
     - one pulse when the queue frees an entry of this bank's miss input buffer (2 entries)
   * - ``lf_fill_valid``
     - in
     - 1
     - fill or flush command, one per cycle at most, no credit
   * - ``lf_fill_op``
     - in
     - 2
     - 0 install, 1 error, 2 flush line, 3 flush index
   * - ``lf_fill_ro``
     - in
     - 1
     - install read-only (else read-write)
   * - ``lf_fill_id``
     - in
     - 3
     - queue entry number, returned with the done
   * - ``lf_fill_line``
     - in
     - 27
     - line address. Flush index uses only bits [9:0], the index.
   * - ``lf_fill_word``
     - in
     - 32
     - this bank's word of the line (install only)
   * - ``lf_done_valid``
     - out
     - 1
     - one done per command, in command order
   * - ``lf_done_id``
     - out
     - 3
     - the command's entry number
   * - ``lf_done_dirty``
     - out
     - 1
     - the old word was dirty and is handed over for writeback (another tag on install, or a flush that
       invalidated the row; a flush line on a row of another line reports none)
   * - ``lf_done_tag``
     - out
     - 17
     - tag of the old word, valid with dirty
   * - ``lf_done_word``
     - out
     - 32
     - the old dirty word, valid with dirty
   * - ``cfg_in_valid``, ``cfg_in_data``
     - in
     - 1, 64
     - inbound router packet, broadcast to all tiles. The tile acts on THREAD_START and THREAD_STOP for its own
       cluster and on ICACHE_INVALIDATE.
   * - ``evt_out_valid``, ``evt_out_data``
     - out
     - 1, 39
     - tile event
   * - ``evt_out_credit``
     - in
     - 1
     - one pulse when the top frees an entry of this tile's event buffer (2 entries)

A sender starts with as many credits as the receiver has entries, spends one per word, gets one back per credit
pulse and does not send without one.

Request word
------------

=======  ============  ==================================================================================
bits     field         meaning
=======  ============  ==================================================================================
79:77    op            0 LOAD (zero-extend), 1 LOAD_SIGNED, 2 STORE, 3 REMOTE, 4 IFETCH
76:74    source        source cluster
73:71    thread        source thread. IFETCH: the thread whose miss started the fill.
70:66    rd            loads: destination register. IFETCH: [69:66] word index 0 to 15 of the line, [70] zero.
                       STORE and REMOTE: zero.
65:62    byte enables  loads: the bytes read. STORE: the bytes written. REMOTE and IFETCH: 1111.
61:32    word address  byte address [31:2]. Bits [34:32] are the bank, on which the crossbar routes.
31:0     data          STORE: the data repeated across the word (a byte four times, a halfword twice).
                       REMOTE: the value. Otherwise zero.
=======  ============  ==================================================================================

For example, LB from 0x00001233 sends LOAD_SIGNED with byte enables 1000, LHU from 0x00001232 sends LOAD with
1100, and SB of 0x5A to 0x00001231 sends STORE with 0010 and data 0x5A5A5A5A. LW sends LOAD.

Return word
-----------

=======  ==============  ===================================================================================
bits     field           meaning
=======  ==============  ===================================================================================
45:43    kind            see below
42:40    destination     destination cluster, on which the crossbar routes
39:37    thread          thread
36:32    rd              destination register (IFETCH and IFETCH_ERR: the word index)
31:0     data            see below
=======  ==============  ===================================================================================

====  ============  ================================================================================
kind  name          data
====  ============  ================================================================================
0     LOAD          the loaded value, extracted and zero- or sign-extended by the bank
1     STORE_ACK     the whole word as written after the merge
2     REMOTE        the value
3     IFETCH        the instruction word
4     LOAD_ERR      byte address of the access. The line's read failed.
5     STORE_RO      byte address of the access. The line is read-only and the store was not performed.
6     IFETCH_ERR    byte address of the word. The line's read failed.
7     STORE_ERR     byte address of the access. The line's read failed.
====  ============  ================================================================================

Every LOAD, LOAD_SIGNED, STORE and IFETCH request gets exactly one return, to its source cluster, thread and
rd. A REMOTE request with address A goes to bank A[4:2], which returns it with kind REMOTE to cluster A[4:2],
thread A[7:5] and register A[12:8]. It takes no SRAM cycle but does take an ``rt_out`` entry.

Tile event word
---------------

=======  ==========  =====================================================
bits     field       meaning
=======  ==========  =====================================================
38:35    cause       0 to 5 as for HALT, 6 ICACHE_INV_DONE
34:32    thread      thread that halted (0 for cause 6)
31:0     value       PC or byte address as for HALT (0 for cause 6)
=======  ==========  =====================================================

The top turns causes 0 to 5 into HALT packets with the tile's number as the cluster, and counts cause 6.

Where requests meet
===================

Two clusters store to one word
------------------------------

Both stores go to the one bank that holds the word, and the bank performs them one after the other, in the order
in which the request crossbar delivers them. That order is free. Each is a read-modify-write of the bytes it
writes, and the bank's hazard rules keep the second from reading the row before the first has written it. Bytes
written by only one store keep its value, and bytes written by both end with the later one's value. Each STORE_ACK
carries the word as it stood after that store.

Loads and stores of one thread to one word are performed in program order. Accesses of one thread to different
banks, and accesses of different threads, have no order unless a FENCE or the program's synchronization
orders them.

A load behind a store in the miss buffer
----------------------------------------

Requests that wait in the miss buffer for one line replay in arrival order once the line is installed. A request
for a line that has an entry waiting joins the buffer even if it would hit. A load that reached the bank after a
store to the same word therefore returns the store's data. The requests that wait in the miss buffer when the
read fails get the error (STORE_ERR and LOAD_ERR). A request that joins later sends a miss of its own and may
succeed.

A request can also join behind entries that a fill has already released but that have not yet replayed. It was not
part of that fill, so the bank sends a miss for it, and the line may be read from memory again. The second fill
finds the line valid and keeps it, so memory may see a read of a line that is already cached, and no data is lost.

A fill and a request to one row
-------------------------------

The fill command has priority at B0. A request for the same row that arrives in the same cycle reads the row after
the fill has written it, and finds the new line. If the fill finds its line already valid in the row, it keeps
the row, so a store that was acknowledged before the fill arrived is not overwritten. A request for the old line
then misses, and a dirty old word has been handed to the queue in the fill's done.

A remote write and a load to one register
-----------------------------------------

Both are returns to the same cluster and write the register in the order they arrive there. That order is free,
and the register ends with the later value. A program must not let the two race. A window load that issues after
a remote write to the same register clears its bit again, and the thread waits for a second remote write.

Two misses to one index
-----------------------

Two lines with the same index are served one after the other. The second fill starts only after all eight banks
have answered the first and the first's writeback has its B response. In each bank the requests for the first
line replay before the second fill command is taken. The second install then evicts the first line, and its dirty
words are written back. If the requests alternate between the two lines, the lines alternate in the cache, and
each request is still served.

A read behind an unacknowledged writeback
-----------------------------------------

A read of a line whose writeback has not yet had its B response is not issued until that response arrives. The
fill therefore brings back the written data. An error response to the writeback gives a WRITE_ERROR event, and the
read then returns what memory holds.

A thread start with requests in flight
--------------------------------------

The start halts the thread and writes its new PC at once. It then waits until the thread's loads and stores have
all returned, its pipeline and writeback buffer are empty and the event of its last halt has left the tile. The
returned data are written, and only then are the scoreboard bits set and fetching started at the new PC. While
``rtr_out_ready`` stays low, a thread whose event cannot leave therefore stays halted, and no halt loses its
HALT packet. Remote writes and window loads are not counted. A remote
write that the thread sent before the start may arrive after the restarted program has begun, and one that arrives
for the thread lands in its register whatever the thread is doing. An instruction fill in flight is completed, and
an error in it does not halt the restarted thread.

An instruction cache invalidate and an instruction fill
-------------------------------------------------------

A fill that is in flight when a tile's sweep starts is discarded. It writes no further row and no tag, and the
threads waiting for it fetch again after the sweep, so no line read before the packet becomes valid after it. An
error among its words still halts the thread whose miss started it.

A flush and a fill of one line
------------------------------

A flush is an entry of the queue and is serialized with the fills of its index. A fill that was opened before the
flush is installed first and then invalidated by it, and the INVALIDATE_DONE comes after both. A miss that arrives
after the flush entry opened starts a new fill, whose read waits until the flush and its writeback are finished,
so it reads the written-back data. Threads that keep running may bring the line back into the cache at any time
after the flush has passed their bank.

Two packets for one thread
--------------------------

The tile acts on packets for one thread in the order it receives them, one packet per cycle. A start that is still
waiting for the thread's count is replaced by a later start, whose PC is used, and is cancelled by a later stop.
A stop after a started thread is running halts it. Packets for different threads do not interact.

Events from several sources
---------------------------

Event packets from different tiles and from the queue leave in any order. Each halt gives one HALT packet, and a
fault that a halted thread meets gives none. Errors of loads and stores are imprecise, and a thread that is
halted by an error return may have completed instructions issued after the failing access. ECALL and EBREAK
issue only when the thread's loads and stores have all returned, so a HALT with cause ECALL or EBREAK means that
every earlier load and store of the thread completed without a fault.
