===========================
Churchill-CCX specification
===========================

Churchill-CCX is a processor complex of eight RV32I clusters that share one 32 KB cache. It is built in ASAP7
and runs at 850 MHz. Each cluster interleaves THREADS hardware threads cycle by cycle in a four-stage pipeline
(THREADS is 6, and any value from 4 to 8 works). A cluster therefore issues one instruction per cycle whenever
one of its threads is ready. The shared cache is direct-mapped with 32-byte lines and is split into eight banks by
32-bit word. Cluster k and bank k form tile k (``ccx_tile``, instances ``u_tile0`` to ``u_tile7``). The tile is
hardened once and placed eight times around a spine (``ccx_top``) that holds two crossbars, the line-fill queue,
the AXI4 memory port and the router port.

The thread interleave, the register writes between clusters that are synchronized by scoreboard bits, the
word-interleaved banks and the four line states are taken from the MAP chip described in "The MIT Multi-ALU
Processor", Section II. We keep those ideas and little else. Our clusters are plain RV32I pipelines, and all
configuration and all events travel as 64-bit packets on the router port. The ports, words and packets are
given bit by bit in the companion document "Churchill-CCX interface".

Organization
============

A cluster sends each memory access as an 80-bit request word over the request crossbar to the bank that holds
the word, and the bank answers with a 46-bit return word over the return crossbar. Bank k holds word k of each
line. Address bits [4:2] select the bank, and consecutive words sit in consecutive banks. For example, a load
from byte address 0x00001234 goes to bank 5 (bits [4:2] are 101), where it reads index 0x091 (bits [14:5]) and
compares tag 0 (bits [31:15]). A miss is sent to the line-fill queue, which reads the line from memory and
broadcasts it to all eight banks. A store into the reserved window travels like any store to the bank of its
target cluster, and that bank hands it straight back to the target cluster as a register write. This is how
threads in different clusters pass values and synchronize without going through memory.

=================  ======  ============================================================
unit               level   contents
=================  ======  ============================================================
cluster            tile    pipeline, register file, instruction cache, THREADS threads
bank               tile    4 KB of the unified cache, miss buffer, fill command buffer
request crossbar   top     8 x 8, 80 bits, one arbiter per bank
return crossbar    top     8 x 8, 46 bits, one arbiter per cluster
line-fill queue    top     8 entries, merges misses, serializes each index, flushes
AXI4 master        top     128-bit data, two-beat bursts, on ``mem_clk``
router port        top     64-bit packets in (configuration) and out (events)
=================  ======  ============================================================

Crossbars
---------

Both crossbars work alike. Every input has a four-entry buffer in the top that is bypassed when empty. Every
output has a round-robin arbiter that picks one of the inputs whose head word is for that output, provided it
holds a credit for the receiver behind the output. The arbitration takes one cycle, and the chosen word
traverses the spine in the next cycle into an output register that is placed beside the destination tile. The
request crossbar routes on the bank number (request bits [34:32], which are address bits [4:2]) and the return
crossbar on the destination cluster (return bits [42:40]). Each tile can send one word and receive one word per
cycle on each crossbar. Words from one input to one output keep their order.

Credits
-------

Every path between a tile and the top that can be blocked uses credits. The sender keeps a counter that starts at
the receiver's buffer depth after reset. It decrements the counter for each word it sends, increments it for
each credit pulse, and never sends at zero. The receiver sends one credit pulse for each entry it frees, and the
sender registers the credit input before using it.

==============================================  =====  ==============================================
receiver buffer                                 depth  sender
==============================================  =====  ==============================================
top request input buffer, one per tile          4      cluster (``rq_out``)
bank request input buffer                       4      request crossbar output arbiter
top return input buffer, one per tile           4      bank (``rt_out``)
cluster return buffer                           4      return crossbar output arbiter
top miss input buffer, one per bank             2      bank (``lf_miss``)
top event buffer, one per tile                  2      cluster (``evt_out``)
==============================================  =====  ==============================================

Four entries sustain one word per cycle, which we check by counting the round trip of a credit. Take a word for
which a tile spends a credit in cycle n. It leaves the tile's output flop in cycle n+1 and, with the top's input
buffer empty, is arbitrated in the same cycle, which frees the entry. The credit pulse leaves the top in cycle n+2
and is registered in the tile in cycle n+3, where it can be spent on the next word. Three credits are therefore
always in flight, and the fourth entry is spare. From a crossbar output the loop is one cycle longer, because the
arbiter spends the credit a cycle before the traversal. The word then reaches the tile in cycle n+2, the credit
returns in cycle n+3 and is usable in cycle n+4, and all four entries are needed. Any register that is added to
one of these loops needs a fifth entry at its receiver. The miss and event paths carry far less than one word per
cycle, and two entries are enough there.

Cluster
=======

Pipeline
--------

=====  =====  ==================================================================================
cycle  stage  work
=====  =====  ==================================================================================
1      TS     thread select, register file read addresses driven
2      RR     register file read (macro A gives rs1, macro B gives rs2), operands registered
3      EX     ALU, branch compare, next PC, load and store address. The next PC addresses the
              instruction cache macros, and a memory access enters ``rq_out``.
4      WB/IF  ALU result written to both register file macros. Instruction cache tag compare and
              predecode into the thread's instruction register.
=====  =====  ==================================================================================

A thread's next instruction is in its instruction register at the end of cycle 4, so the thread could issue
again in cycle 5. That is what THREADS = 4 needs, and with more threads each thread waits for its slot. A taken
branch therefore costs nothing. Thread select picks round-robin among the threads that meet all of these
conditions:

* the thread is not halted and its predecoded instruction is valid,
* the scoreboard bits of rs1, rs2 and rd are set (the bit of x0 is always set),
* its last issue was at least THREADS cycles ago,
* a memory access finds a free ``rq_out`` entry, which it reserves at issue,
* an instruction that writes rd cannot overflow the writeback buffer,
* a FENCE finds the thread's count of outstanding loads and stores at zero.

A thread whose instruction register is empty (after a start, or after an instruction cache fill) is fetched in a
cycle in which no instruction issues.

Scoreboard and register file
----------------------------

Each thread has 32 scoreboard bits in flops. A set bit means that the register holds its final value. Issue
clears the bit of rd (unless rd is x0) for each instruction that writes rd, loads and window loads included,
and the write sets it again. This follows the scoreboarded registers of "The MIT Multi-ALU Processor",
Section II, where the same bits tell a thread that a load or a write from another cluster has arrived.

The registers of all threads are kept in two 128x64 1R1W macros. Register r of thread t is row {t[2:0], r[4:1]},
in the 32-bit half selected by r[0], and a write uses that half's write mask. Macro A serves rs1 and macro B
serves rs2, and every write goes to both. x0 reads as zero. With eight threads all 128 rows are used.

The macros have a single write port, shared by ALU results and returns (load data and remote writes). A return
takes the port in the cycle it arrives, so that the load latency below holds. An ALU result that loses the port
waits in a writeback buffer of at least three entries. Thread select sees an instruction three cycles before it
reaches WB, so it holds back instructions that write rd while the buffer could overflow.

Returns must not starve the ALU. After eight consecutive cycles in which the writeback buffer was not empty and a
return took the port, the oldest buffer entry gets the port for one cycle, and the return waits in the cluster's
return buffer. That is why the return input has credits. Under any return traffic an ALU result is therefore
written at least once in nine cycles. Without this rule, several clusters sending remote writes to cluster 0
could fill its write port every cycle, and cluster 0 could never compute the flag that would stop them.

Memory accesses
---------------

A load, store, remote write or instruction fetch leaves the cluster through ``rq_out``, a small queue in which
thread select reserves an entry at issue. A cluster can thus send one request per cycle. Each thread counts its
outstanding loads and stores. The count goes up at issue and down when the return arrives, error returns included.
Remote writes, window loads and instruction fetches are not counted. FENCE issues only when the count is zero and
has no other effect. Because remote writes are neither acknowledged nor counted, FENCE does not order them, and a
thread that publishes data and then signals with a remote write must put a FENCE between the two.

Requests of one thread to one word reach the bank in program order, because one bank serves the word and the
paths on the way are in order. Requests to different banks have no order unless a FENCE separates them.

Load latency
------------

A load that hits in another tile's bank, with nothing in its way, writes the register file ten cycles after
issue. The limit is eleven cycles, and it applies only when there is no contention.

=====  =============  =================================================
cycle  place          load that hits in another tile's bank
=====  =============  =================================================
1-3    source tile    TS, RR, EX into ``rq_out``
4      top            request crossbar arbitration
5      top            traversal into the output register
6      bank tile      B0, SRAM read
7      bank tile      B1, tag compare and word select into ``rt_out``
8      top            return crossbar arbitration
9      top            traversal into the output register
10     source tile    register file write, scoreboard bit set
=====  =============  =================================================

The spare cycle can buy one input register at a tile boundary if timing needs it.

Instruction cache
-----------------

Each cluster has a 4 KB instruction cache with 64-byte lines. The data macro (256x128) holds four instructions a
row at row PC[11:4]. The tag macro (64x21) holds {valid, PC[31:12]} at index PC[11:6]. The next PC from EX
addresses both macros, and in WB/IF the tag is compared and the instruction predecoded.

A miss stops only its thread. The cluster runs one fill at a time. It sends sixteen IFETCH requests, one per word
of the line, with the word index 0 to 15 in the rd field, and gathers the returns in a 64-byte fill register. When
all sixteen are in, it writes the four rows in cycles that thread select leaves free and then writes the tag
valid. If any of the sixteen returns is IFETCH_ERR, the fill is released without writing the tag, and the thread
whose miss started it halts with MEM_ERROR and the failing word's byte address. Another thread waiting for the
same line fetches again and starts a fill of its own. A fill keeps going if its thread is stopped or restarted,
but it halts only a thread that is still waiting for it.

The tags are cleared by a 64-cycle sweep after reset and whenever an ICACHE_INVALIDATE packet arrives. A packet
that arrives during a sweep restarts it. When a sweep that a packet started ends, the tile sends event
ICACHE_INV_DONE, and after reset it sends none. A fill that is in flight when a sweep starts writes its rows but
leaves its tag invalid, and no line read before the invalidate can become valid after it. Threads that keep
running during a sweep may execute old or new code. Software stops them first when that matters.

Remote writes and the reserved window
-------------------------------------

Addresses 0xFFFF0000 to 0xFFFFFFFF form the reserved window. An SW into the window is a remote write: it writes
rs2 into a register of a thread of any cluster and sets that register's scoreboard bit. The target cluster sits
in bits [4:2], where ordinary bank selection finds it, and the request therefore goes to the target's tile.

===========  ==========================================
bits         meaning
===========  ==========================================
[31:16]      0xFFFF
[15:13]      ignored
[12:8]       target register
[7:5]        target thread
[4:2]        target cluster (and so the bank)
[1:0]        0
===========  ==========================================

For example, a store to 0xFFFF0A54 writes x10 of thread 2 in cluster 5. Bank 5 sends the request straight to its
return output without an SRAM cycle, and the return crossbar delivers it to cluster 5. The receiving cluster
drops a remote write to x0 or to a thread number of THREADS or more.

An LW from the window sends no request and only clears rd's scoreboard bit. The thread then waits until a remote
write fills that register. If the remote write arrives before the window load issues, the load clears the bit
again and the thread waits for the next one. The program must therefore order the two (for example by a flag in
memory in the other direction). Any other load or store size in the window halts the thread as misaligned, and
fetching from the window is illegal.

Threads
=======

After reset all threads are halted. Registers are not cleared by reset or by a start, and a program must write a
register before reading it.

A THREAD_START packet for a thread halts it, waits until its count of outstanding loads and stores is zero, sets
all 32 scoreboard bits, sets the PC to the packet's PC with bits [1:0] cleared, clears the instruction register
and starts fetching. A start for a running thread restarts it in the same way. Waiting for the count means that
a load still in flight from before cannot write a register of the restarted program. A THREAD_STOP packet
halts the thread and sends no event. The tile acts on the packets for one thread in the order they arrive. A
start that is still waiting for the count is replaced by a later start (the later PC is used) and cancelled by a
later stop. Packets for a thread number of THREADS or more are ignored by the tiles and reported by the top as
unknown.

A thread halts with an event on the faults below. The event carries the cause and a 32-bit value.

=====  ================  ======================================================================  ===============
cause  name              when                                                                    value
=====  ================  ======================================================================  ===============
0      ECALL             ECALL                                                                   PC
1      EBREAK            EBREAK                                                                  PC
2      ILLEGAL           unknown opcode or funct, any SYSTEM instruction other than ECALL and    PC
                         EBREAK, FENCE.I, a fetch from the reserved window
3      MISALIGNED        load or store address not a multiple of its size, taken branch or jump  PC
                         target not a multiple of 4, a window access other than LW or SW
4      STORE_READ_ONLY   return STORE_RO                                                         byte address
5      MEM_ERROR         return LOAD_ERR or STORE_ERR, or a failed instruction fill              byte address
=====  ================  ======================================================================  ===============

An instruction that faults writes nothing and sets its rd bit again. The faults of the first four causes are
found in EX, before the thread's next instruction can issue, and the thread stops at the faulting
instruction. The last two are reported by a return, and the thread stops when the return arrives. Instructions
issued after the access may have completed by then. A program that must stop at a failing access reads the
loaded register next, or puts a FENCE after the store.

A halted thread issues nothing until a start, but its returns still arrive, are written and decrement its count.
An error return sets rd's bit without writing. Each thread keeps at most one pending event. The fault that halts
a running thread raises the event, and a fault found while the thread is already halted raises none. Each
halt thus gives one HALT packet, and a stop gives none.

Cache bank
==========

Bank k holds word k of each line of the 32 KB cache, which has 1024 lines of 32 bytes. The index is address
[14:5] and the tag is address [31:15] (17 bits). The 1024 rows of a bank are in four 256x64 macros, where
index[9:8] selects the macro and index[7:0] the row.

=========  ==========================
row bits   field
=========  ==========================
[31:0]     word
[48:32]    tag
[50:49]    state
[63:51]    zero
=========  ==========================

Line states
-----------

The four states are those of "The MIT Multi-ALU Processor", Section II, kept here in each row instead of in the
page table.

=====  ==========  ====================================================================
code   state       meaning
=====  ==========  ====================================================================
0      invalid     no data. Every access misses.
1      read-only   loads hit. A store is not performed and returns STORE_RO.
2      read-write  loads and stores hit, and the word equals memory.
3      dirty       written since the fill, and written back when evicted or flushed
=====  ==========  ====================================================================

A fill installs read-only if the line lies in the read-only region set by SET_READ_ONLY, and read-write
otherwise. A store that hits read-write or dirty makes the word dirty, and a flush makes it invalid. Each bank
keeps the state of its word. A line can thus be dirty in some banks and clean in others, and a writeback
carries only the dirty words.

Each install and each flush reaches all eight banks, and the commands of one index are serialized. The valid
rows of one index therefore hold the same line in all banks, and the dirty words of one command share one old
tag.

Bank pipeline
-------------

The bank is a three-stage pipeline. These rules are the whole of its ordering, and the model check covers
them as stated.

* B0 (issue) chooses at most one SRAM read per cycle, by priority:

  1. the head fill command, unless a replay of an earlier line with the same index is still pending, in which
     case it waits,
  2. a replay of the oldest waiting miss-buffer entry whose line has been installed or has failed,
  3. a new request from the input buffer (bypassed when empty).

  A new request is taken only if the bank holds a free miss-buffer entry, a free ``rt_out`` entry and a miss
  credit, beyond those that the operations already in flight may use. A miss therefore does not wait inside the
  pipeline. A REMOTE request takes no SRAM cycle and goes to ``rt_out`` directly.
* B1 (compare) receives the row and compares tag and state. A load that hits returns its data, and a miss joins
  the miss buffer. A store that hits read-write or dirty merges its bytes, and a fill decides to keep or install.
* B2 (write) writes the row for stores (state dirty), fills (word, tag and state) and flushes (state invalid),
  using the row's macro in that cycle.

There is no bypass, and two hazards hold an operation in B0 for a cycle. It may not read macro m while the
operation in B2 writes macro m (structural), and it may not read a row that the operation now in B1 will write
in B2 (stale read). While an operation is held, no other operation for the same line is taken out of order. For
example, two stores to one word arrive back to back. The second is held once because the first is in B1, and
once more because the first writes that macro in B2. It reads the row three cycles after the first and sees
its data. Stores to rows in different macros go through at one per cycle.

Loads return the value already extracted by the byte enables and zero- or sign-extended (op LOAD or
LOAD_SIGNED). A store acknowledgment carries the whole word as written after the merge. A store that hits a
read-only line is not performed and returns STORE_RO with the byte address.

Misses and fills
----------------

A load, store or instruction fetch that misses (invalid, or another tag) goes to the miss buffer, which has eight
entries in arrival order. Its line goes to the queue on ``lf_miss`` unless a miss for that line is already
waiting in this bank. A request whose line has an entry waiting in the miss buffer joins the buffer behind it
even if it would hit, so that the order per line is kept.

Fill commands arrive on ``lf_fill`` without credits. The bank accepts one per cycle and buffers them. At most
eight are outstanding per bank, because the queue has eight entries and each waits for all eight dones.

* Install reads the row. If the row already holds the fill's line in a valid state, the bank keeps it, because it
  may hold a store that has been acknowledged since. Otherwise it writes the word, the tag and the state
  (read-only if ``lf_fill_ro``, else read-write). The done reports the old word and tag if the old row was dirty
  and of another tag.
* Error writes nothing. The old row stays, even if it is dirty with another tag, and the done reports no dirty
  word.
* Flush line writes the row invalid if it holds that line in a valid state. Flush index does the same for
  whatever line the row holds. The done reports the old word and tag if the row was dirty.

After an install or an error, the entries waiting for that line replay in order, before any later fill command
to the same index is taken. After an error each of them returns LOAD_ERR, STORE_ERR or IFETCH_ERR with its byte
address and leaves the buffer. A done is sent when the command's B2 step is finished, one per command, in
command order.

After a core reset the bank writes all 4 x 256 rows invalid in 256 cycles, all four macros in parallel. It takes
no request and no fill during the sweep. No fill can arrive then, because the queue has been reset too.

Line-fill queue
===============

The line-fill queue in the top has eight entries. Each entry holds one line and one command: a fill, a flush of
one line, or a flush of one index.

* Misses arrive from the eight banks through a two-entry input buffer per bank. A miss merges into an open entry
  for the same line only if its bank has not yet answered that entry's command. Otherwise it opens a new entry,
  which starts after the old one. A miss never merges into a flush.
* Entries of one index are serialized. The next one starts after all eight dones of the previous one and after the
  previous writeback has its B response.
* A read of a line whose writeback has not yet had its B response waits for it, since AXI4 does not order reads
  against writes.
* A fill reads the line as one two-beat burst. Once both beats are in, the fill command goes to all eight banks in
  the same cycle, and bank k gets word k. The read-only flag comes from the region in force.
* After all eight dones the entry writes the dirty words, if there are any, as one two-beat burst with write
  strobes, to the line {old tag, index}.
* An error response on either beat of a read sends the command ERROR to all banks and a READ_ERROR event with the
  line address. An error response to a write sends a WRITE_ERROR event. The write is not retried, and its dirty
  words are lost.

The queue holds the read-only region that SET_READ_ONLY sets, and fills whose entries open after the packet use
the new region. A fill already in the queue may use the old or the new one, and software changes the region while
no line in the changed range is being filled. Lines already in the cache keep their state.

LINE_FLUSH and CACHE_FLUSH become entries of the queue, serialized with the fills of the same index. LINE_FLUSH
sends flush line to all banks, and CACHE_FLUSH walks flush index from 0 to 1023. A fill of that line opened after
the flush waits until the flush has finished. The INVALIDATE_DONE event is sent after the dones and writebacks (B
responses) of the last flush command, and after every fill that was older than the packet has been installed and
then invalidated.

.. include:: model_check.rst

Router port
===========

The router port takes one packet per cycle while ``rtr_in_ready`` is high. Ready is low during a core reset, for
300 cycles after it (which covers the banks' 256-cycle sweep and the tiles' 64-cycle sweep), and while the
line-fill queue is full. THREAD_START, THREAD_STOP and ICACHE_INVALIDATE are broadcast to all tiles on ``cfg_in``
one cycle later, and each tile acts on those for its cluster. SET_READ_ONLY, LINE_FLUSH and CACHE_FLUSH go to
the queue. Any other opcode, and a start or stop for a thread number of THREADS or more, is dropped and reported
as UNKNOWN.

Events leave as packets on ``rtr_out``. A tile event with a halt cause becomes a HALT packet with the tile's
number as the cluster. ICACHE_INV_DONE events are counted, and one INVALIDATE_DONE packet goes out when all eight
tiles have reported. The queue adds READ_ERROR, WRITE_ERROR and the INVALIDATE_DONE of the flushes. Events from
different sources leave in any order, and ``rtr_out_ready`` holds them back through the credits. The packet
formats are in "Churchill-CCX interface", section Router port.

Clocks and resets
=================

=========  ==========  =========  ================  ============
clock      period      frequency  pin               use
=========  ==========  =========  ================  ============
core_clk   1.1765 ns   850 MHz    southwest corner  tiles, spine
mem_clk    1.8762 ns   533 MHz    south edge        AXI4 master
=========  ==========  =========  ================  ============

The two clocks are asynchronous. Mode ``func`` runs them at these periods, and mode ``shift`` runs both at 10 ns
with ``scan_en`` high. Crossings go through Gray-coded asynchronous FIFOs (commands from the core side, read beats
and write responses from the memory side) and through the reset synchronizers, and each crossing path is bounded
to one core_clk period.

Both resets are active low, may be asserted at any time, and last at least four cycles of their own clock. Each
is synchronized into both domains by ``ccx_reset_sync``, which samples both the assertion and the release, and the
logic sees either edge two clock edges later. Every other flop resets synchronously, because no ASAP7 scan flop
has an asynchronous reset. Every clock gate is held open during reset, so gated registers reset too.

================================================  ============================================
logic                                             reset by
================================================  ============================================
core_clk logic of the top                         synchronized core reset
tiles                                             ``tile_rst_n``, one flop per tile from the
                                                  synchronized core reset
mem_clk logic                                     synchronized mem reset
both halves of every asynchronous FIFO            either reset
================================================  ============================================

``rtr_in_ready`` and ``rtr_out_valid`` come from flops that the synchronized core reset clears on the same edge
as the logic behind them, and the AXI valid and ready outputs likewise from the synchronized mem reset. These
outputs are timed normally, without an exception. They go low within four rising edges of their clock after the
reset input is asserted, and a transfer can still complete before that. No port accepts a transfer while the
logic behind it is in reset.

A core reset alone clears the tiles, the queue and the top's core logic. Every thread is halted, the cache and
the instruction caches are swept invalid, dirty words not yet written back are lost, and the read-only region
is empty again. The memory side is not reset. It holds each AW, W and AR that it has presented, with its
payload, until it is accepted, completes each burst it has started, and accepts and discards the R and B
responses still owed before it takes new work. Memory then holds each writeback that was presented before the
reset, and none that was still waiting in the core domain.

A mem reset alone ends every AXI transaction on both sides, since the memory system shares ``mem_rst_n``. The
AXI outputs are low during the reset. The tiles keep running, and the queue reissues each read and write that
had not completed once both halves of the FIFOs are out of reset. A write may thus reach memory twice with the
same data. Nothing in the core domain is lost, and threads see only extra latency.

Floorplan
=========

The tiles sit in two rows of four with 10 um channels between them. Tiles 0 to 3 form the top row from west to
east, in orientation R0, and tiles 4 to 7 the bottom row, mirrored (MX), and each tile's port edge faces
the spine between the rows. The spine holds the top's logic. The router logic is at its west end beside the
router port, and the line-fill queue and AXI4 logic are at its centre above the memory port. Each crossbar output
register is placed beside its destination tile. The core_clk pin is at the southwest corner, the router port on
the west edge and the memory port on the south edge. The AXI4 nets reach the spine through the central channel
of the bottom row and over the bottom tiles on M7. The tiles route on M1 to M6 and the top on M1 to M7, and M8
and M9 carry power only.

Inside the tile the instruction cache data macro (84 um tall) stands in a column at the west edge, because it
does not fit behind the 42 um bank macros. East of it the four bank macros sit along the port edge in two pairs
with the bank logic between them, since the bank exchanges most traffic with the spine. The register file
macros, the tag macro and the cluster logic sit behind the banks. Every signal pin and the clock pin are on the
port edge, the clock pin at its middle. Macros are flush with the core edge or at least 14 um from it, and are
placed only as R0, MX, MY or R180 so that their M4 supply stripes stay horizontal and the M5 straps can reach
them. They are mirrored so that their pins (left edge, M4) face the logic, with room at the pins for about five
hold buffers per input.

======================  ========  =====  ===============  ===========================  ======
macro                   per tile  total  size (um)        use                          power
======================  ========  =====  ===============  ===========================  ======
fakeregfile_128x64      2         16     8.36 x 33.6      register file                3.0 mW
fakeram_256x128         1         8      16.72 x 84.0     instruction cache data       4.0 mW
fakeram7_64x21          1         8      5.51 x 11.2      instruction cache tags       0.6 mW
fakeram_256x64          4         32     16.72 x 42.0     cache bank                   2.4 mW
======================  ========  =====  ===============  ===========================  ======

Each macro sits behind a wrapper (``ccx_regfile_128x64``, ``ccx_sram_256x128``, ``ccx_sram_64x21``,
``ccx_sram_256x64``). The power column is the figure used for IR analysis. All four macros have a typical
Liberty view only. Timing derates them by 10%, and all power and IR figures below are estimates.

Tile outline
------------

The macros of one tile cover 4,837 um2 (2 x 280.9 + 1,404.5 + 61.7 + 4 x 702.2). Before synthesis we estimate
2,100 um2 of standard cells, and at 54% utilization the core needs (4,837 + 2,100) / 0.54 = 12,846 um2. We take
a core of 125 x 103 um (12,875 um2, 53.9%). The 103 um depth holds a 42 um bank macro with the 33.6 um register
file macros behind it, and the 84 um instruction cache column. The cell area is an estimate to be replaced by
the figure of the first synthesis. THREADS is then set between 4 and 8 to come nearest 22,000 placed instances
per tile (standard cells with taps, buffers, clock and scan cells, without fill and decap), and the outline is
sized again from the synthesized area.

The tile has 528 signal pins and its clock pin on the 125 um port edge, one every 0.24 um on average. On M5, whose
pitch is 0.048 um, that uses one track in five, and M5 and M6 can pass over the bank macros, which block only M1
to M4.

Spine height
------------

The spine must carry all wires that run along it past its middle. We count them from the tile ports, with the
line-fill queue just east of the middle and the router logic at the west end.

=========================================================================  =====
wires crossing the middle of the spine                                     count
=========================================================================  =====
request crossbar, the word of each input (8 x 80)                            640
return crossbar, the word of each input (8 x 46)                             368
crossbar arbitration, requests and grants between the halves (2 x 64)        128
fill commands to the four western banks (34 shared + 4 x 32 words)           162
misses from the four western banks (4 x 29)                                  116
dones from the four western banks (4 x 54)                                   216
configuration broadcast (64 + valid)                                          65
events from the four eastern tiles (4 x 41)                                  164
queue events and packets to the router logic                                  40
reset and scan enable                                                           2
total                                                                      1,901
=========================================================================  =====

The scan ports are placed on the north and south edges beside their tiles, and scan chains do not run along the
spine. The spine's cells take most of M2, and we count the horizontal tracks of M4 (pitch 48 nm, 20.8 per um)
and M6 (pitch 64 nm, 15.6 per um). After the router's 25% layer adjustment and the power straps, about 26
tracks per um remain. 1,901 wires then need 73 um, and the spine is made 75 um high. Merging the events of each
half before they cross would save about 120 wires, if the spine turns out tighter than this count.

Die outline
-----------

The width is four tiles, three channels and a 5 um margin at each edge for the port pins: 5 + 4 x 125 + 3 x 10 +
5 = 540 um. The height is two tiles, the spine and the margins: 5 + 103 + 75 + 103 + 5 = 291 um. The die is thus
about 540 x 291 um, 1.86 to 1, and will be sized again with the tile. The router port has 132 pins on the 75 um
of the spine's west edge, and the memory port 378 pins on the south edge near the centre.

Clock tree
==========

A placed trunk runs from the southwest pin to the middle of the spine and then branches symmetrically along the
spine to the eight tile clock pins and to the top's register groups. All tile pins thus see the same trunk
delay. The budget is 300 ps for the trunk and 200 ps inside the tile, which leaves 95 ps of the 595 ps cap for
the 5% late derate (25 ps on 500 ps) and for the error in these estimates. The trunk is about 415 um from the pin
to the middle of the spine and about 240 um from there to a tile pin, and 300 ps allows about 46 ps per 100 um
of buffered wire. Inside the tile the farthest flop is about 170 um from the clock pin.

The top's register groups are clocked at the tile's mean internal latency, their branches being delayed to
match it. A crossbar output register clocked at the trunk delay alone would sit about 160 ps before the tile
flops that it feeds, which breaks the skew limit and needs thousands of hold buffers on the tile boundary. The
top's port registers (router and AXI) are also kept near the mean arrival, because port budgets count from it.

===================================================  ======
skew contribution                                    budget
===================================================  ======
spread of the trunk delay to the eight tile pins     20 ps
spread of the arrivals inside a tile                 60 ps
top register groups, within the tile's spread        0 ps
total, against the limit of 100 ps                   80 ps
===================================================  ======

The top groups add nothing as long as they land within the tile's spread, that is within 30 ps of its mean.
Hold inside the tile keeps at least 6 ps of margin in the tile's flow, because flat timing reads it a few ps worse
than the tile alone. ``mem_clk`` has a small separate tree from the south edge to the AXI4 logic.

Tile port budgets
-----------------

Each tile output leaves a flop, and each tile input reaches a flop or an SRAM pin through at most one level of
logic (a single mux of any width, or an AND with an enable from a flop). There is no path from a tile input to a
tile output. An input is driven by a crossbar output register placed beside the tile, and an output crosses up
to about 300 um of spine to the top's input buffer. The input and output delays of the tile follow from this
split of the cycle and from the clock arrivals above. They are set with the first placement of the top and
given here with their derivation.

Power grid and IR drop
======================

There is one supply (VDD, VSS). The tile grid has M1 and M2 rails and M5 and M6 straps, denser over the bank
macros and along the port edge, and its M6 straps are its power pins. The top adds M7 straps over the tiles and
heavy M8 and M9 straps. The bumps are a 50 um array over the die with VDD and VSS alternating by column, and each
M9 strap under a bump column carries one rail. Each bump is a 16 um pad, and the IR analysis feeds each rail at
points along its M9 strap under the pad.

The limit is a static drop of 3% per rail at 1.25 times the power of the power-virus workload. Since static drop
is linear in current, this is 2.4% at the workload's power, or 15.1 mV at 0.63 V. The drops of the two levels add,
and we share the 2.4% as 0.4% inside the tile (2.5 mV) and 2.0% in the top (12.6 mV), at the SS corner.

The SRAMs of one tile draw 20.2 mW (4 x 2.4 + 4.0 + 2 x 3.0 + 0.6) over 12,875 um2, about 1.57 W/mm2. With the
rails alternating by column, each rail has one bump per 5,000 um2, and a VDD bump over a tile feeds about 7.8 mW,
or 12.5 mA, for the SRAMs alone. The top's 12.6 mV then allows about 1 ohm from a bump to the tile's M6 pins,
and less once the logic power is added. This is why M8 and M9 are far denser than a stock grid. An early top
grid is analysed at SRAM power alone before the tile is final, and the split is set again, with the same 2.4%
sum, after the first full IR run at both levels. All these figures are estimates, since the SRAM power is given
and not characterized.

Scan and test
=============

The design has full scan with clock gating throughout. Every flop except the reset synchronizers is on a chain,
and ``scan_en`` drives the test enable of all clock gates. The RTL declares the scan ports and ties
``scan_out`` low, and the chains are stitched after synthesis.

=================================  ============================  ==========
top ports                          chain                         clock
=================================  ============================  ==========
``scan_in/scan_out[4k+3:4k]``      tile k, its four chains       core_clk
``scan_in/scan_out[34:32]``        top core_clk logic            core_clk
``scan_in/scan_out[35]``           top mem_clk logic             mem_clk
=================================  ============================  ==========

No chain mixes clock domains or ends on a synchronizer's first stage. The ASAP7 scan flop has only an inverted
output, and a chain may therefore invert its data. Shift runs at 10 ns on both clocks. A scan shift simulation
passes a pattern through each chain, and a short four-state simulation checks that no control output is unknown
after reset.

Verification
============

A Python reference model runs the RV32I programs of all clusters and predicts the final memory image and the
event packets. The self-checking top-level testbench drives the router port, models the AXI4 memory with latency,
back-pressure and error responses, and compares the results with the model. It is written from this document
and "Churchill-CCX interface", not from the RTL.

===========  ==============================================================================================
run          what it covers
===========  ==============================================================================================
compute      all threads always ready. The warm phase gives FIGURE ``issue_per_kcycle``, at least 7,800.
workload     the power virus: every thread stores, all banks in read-modify-write, store data alternating
             0x55555555 and 0xAAAAAAAA. FIGURE ``issue_per_kcycle``, at least 6,000, and the activity for power.
misses       misses, dirty evictions, merges across banks, two lines on one index
remote       remote writes, window loads, FENCE, sustained remote writes into one cluster, load latency
reset_core   a core reset alone in mid-traffic, then an access in the first cycle it is allowed
reset_mem    a mem reset alone in mid-traffic, then an access in the first cycle after it
config       thread start and stop, instruction cache invalidate, line and cache flush in mid-traffic
faults       each halt cause, unknown packets, AXI read and write errors, restart after a fault
stress       AXI and router back-pressure and latency
model        the cases found by the model check
===========  ==============================================================================================

A figure counts the instructions issued over all clusters per 1,000 core_clk cycles. The bench runs from
``make ci``, and the model check from ``make model``.
