===========================
Churchill-CCX specification
===========================

Churchill-CCX is a processor complex of eight RV32I clusters that share one 32 KB cache. It is built in ASAP7
and runs at 850 MHz. Each cluster interleaves THREADS hardware threads cycle by cycle in a four-stage pipeline.
THREADS is 4 (any value from 4 to 8 works), chosen to bring the tile nearest its planned size as explained under
Cell counts. A cluster issues one instruction per cycle whenever one of its threads is ready. The shared cache is
direct-mapped with 32-byte lines and is split into eight banks by 32-bit word. Cluster k and bank k form tile k
(``ccx_tile``, instances ``u_tile0`` to ``u_tile7``). The tile is hardened once and placed eight times around a
spine (``ccx_top``) that holds two crossbars, the line-fill queue, the AXI4 memory port and the router port.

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
holds a credit for the receiver behind the output. Every input has a stage register beside it that takes the
input's head word in each cycle that there is one, so at the end of the arbitration cycle it holds the winning
word. In the next cycle that word traverses the spine through a single AND-OR into an output register that is
placed beside the destination tile. Neither the stage register's clock gate nor the input buffer's entry gates
wait on the arbitration: an arriving word is written into the buffer's free entry whether or not it is stored,
and the arbitration only decides the buffer's pointers. The request crossbar routes on the bank number (request bits
[34:32], which are address bits [4:2]) and the return crossbar on the destination cluster (return bits
[42:40]). Each tile can send one word and receive one word per cycle on each crossbar. Words from one input to
one output keep their order.

Credits
-------

Every path between a tile and the top that can be blocked uses credits. The sender keeps a counter that starts at
the receiver's buffer depth after reset. It decrements the counter for each word it sends, increments it for
each credit pulse, and never sends at zero. The receiver sends one credit pulse for each entry it frees, and the
sender registers the pulse and can spend the credit in the next cycle. The depths are constants of the RTL
package.

==============================================  =====  ==============================================
receiver buffer                                 depth  sender
==============================================  =====  ==============================================
top request input buffer, one per tile          4      cluster (``rq_out``)
bank request input buffer                       4      request crossbar output arbiter
top return input buffer, one per tile           4      bank (``rt_out``)
cluster return buffer                           5      return crossbar output arbiter
top miss input buffer, one per bank             2      bank (``lf_miss``)
top event buffer, one per tile                  2      cluster (``evt_out``)
==============================================  =====  ==============================================

The crossbar depths follow from the round trip of a credit, which we count cycle by cycle. Take a word for which a
tile spends a credit in cycle n. It leaves the tile's output flop in cycle n+1 and, with the top's input buffer
empty, is arbitrated in the same cycle, which frees the entry. The credit pulse leaves the top in cycle n+2, is
registered in the tile at the end of that cycle and can be spent on a word in cycle n+3. Three credits are
therefore always in flight, and the fourth entry is spare.

From a crossbar output the loop is longer, because the arbiter spends the credit two cycles before the word
reaches the tile. A bank reads a request in the cycle it arrives (n+2), so its credit is usable in the top in
cycle n+4, and all four entries are needed. The cluster first loads an arriving return into the head register of
its return buffer and frees the entry only when the head takes the register-file write port in cycle n+3. Its
credit is usable in cycle n+5, so the cluster return buffer has five entries (the head and a four-word queue).
Any register that is added to one of these loops needs one more entry at its receiver. The miss and event paths
carry far less than one word per cycle, and two entries are enough there.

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

A thread's next instruction is in its instruction register at the end of cycle 4, so the thread can issue
again in cycle 5. That is what THREADS = 4 needs, and with more threads each thread waits for its slot. A taken
branch therefore costs nothing. Thread select picks round-robin among the threads that meet all of these
conditions:

* the thread is not halted and its predecoded instruction is valid,
* the scoreboard bits of rs1, rs2 and rd are set (the bit of x0 is always set),
* its last issue was at least THREADS cycles ago,
* a memory access finds a free ``rq_out`` entry, which it reserves at issue,
* an instruction that writes rd cannot overflow the writeback buffer,
* a FENCE or any SYSTEM instruction (ECALL and EBREAK included) finds the thread's count of outstanding loads
  and stores at zero.

Thread select issues nothing while the instruction cache tags are swept. A thread whose instruction register is
empty (after a start, or after an instruction cache fill) is fetched in a cycle in which no instruction issues.

Scoreboard and register file
----------------------------

Each thread has 32 scoreboard bits in flops. A set bit means that the register holds its final value. Issue
clears the bit of rd (unless rd is x0) for each instruction that writes rd, loads and window loads included,
and the write sets it again. This follows the scoreboarded registers of "The MIT Multi-ALU Processor",
Section II, where the same bits tell a thread that a load or a write from another cluster has arrived.

The registers of all threads are kept in two 128x64 1R1W macros. Register r of thread t is row {t[2:0], r[4:1]},
in the 32-bit half selected by r[0], and a write uses that half's write mask. Macro A serves rs1 and macro B
serves rs2, and every write goes to both. x0 reads as zero. Four threads use rows 0 to 63, and eight threads
would use all 128.

The macros have a single write port, shared by ALU results and returns (load data and remote writes). A return
takes the port as soon as it reaches the head of the return buffer, so that the load latency below holds. An ALU
result that loses the port waits in a four-entry writeback buffer. Thread select sees an instruction three
cycles before it reaches WB, so it holds back instructions that write rd while the buffer could overflow.

Returns must not starve the ALU. After eight consecutive cycles in which the writeback buffer was not empty and a
return took the port, the oldest buffer entry gets the port for one cycle, and the return waits in the cluster's
return buffer. That is why the return input has credits. Under any return traffic an ALU result is therefore
written at least once in nine cycles. Without this rule, several clusters sending remote writes to cluster 0
could fill its write port every cycle, and cluster 0 could never compute the flag that would stop them.

Memory accesses
---------------

A load, store, remote write or instruction fetch leaves the cluster through ``rq_out``, a three-entry queue in
which thread select reserves an entry at issue. A cluster can thus send one request per cycle. Each thread counts
its outstanding loads and stores. The count goes up at issue and down when the return arrives, error returns
included. Remote writes, window loads and instruction fetches are not counted. FENCE issues only when the count
is zero and has no other effect. Because remote writes are neither acknowledged nor counted, FENCE does not
order them, and a thread that publishes data and then signals with a remote write must put a FENCE between the
two. ECALL and EBREAK wait for a zero count in the same way, so the HALT that an ECALL raises comes after all of
the thread's loads and stores have completed.

Store data are repeated across the word (a byte in all four lanes, a halfword in both halves), and the byte
enables select what the bank writes. STORE and REMOTE requests carry rd = 0.

Requests of one thread to one word reach the bank in program order, because one bank serves the word and the
paths on the way are in order. Requests to different banks have no order unless a FENCE separates them.

Load latency
------------

A load that hits in another tile's bank, with nothing in its way, writes the register file eleven cycles after
issue. This is the specification's limit, and it applies only when there is no contention.

=====  =============  ==================================================
cycle  place          load that hits in another tile's bank
=====  =============  ==================================================
1-3    source tile    TS, RR, EX into ``rq_out``
4      top            request crossbar arbitration
5      top            traversal into the output register
6      bank tile      B0, SRAM read
7      bank tile      B1, tag compare and word select into ``rt_out``
8      top            return crossbar arbitration
9      top            traversal into the output register
10     source tile    head register of the return buffer
11     source tile    register file write, scoreboard bit set
=====  =============  ==================================================

The first plan left cycle 11 spare for one input register at a tile boundary. The cluster spends it on the head
register of its return buffer, so that the write-port arbitration starts from flops. There is no spare cycle
left, and a tile input must not gain another register on this path.

Instruction cache
-----------------

Each cluster has a 4 KB instruction cache with 64-byte lines. The data macro (256x128) holds four instructions a
row at row PC[11:4]. The tag macro (64x21) holds {valid, PC[31:12]} at index PC[11:6]. The next PC from EX
addresses both macros, and in WB/IF the tag is compared and the instruction predecoded.

A miss stops only its thread. The cluster runs one fill at a time. It sends sixteen IFETCH requests, one per word
of the line, with the word index 0 to 15 in the rd field and the thread that missed in the thread field. It
gathers the returns in a 64-byte fill register. When all sixteen are in, it writes the four rows in cycles that
thread select leaves free and then writes the tag valid. If any of the sixteen returns is IFETCH_ERR, the fill is
released without writing the tag, and the thread whose miss started it halts with MEM_ERROR and the byte
address of the first IFETCH_ERR that arrives. A failed read fails every word of its line, so a failed fill can
have several failing words. Another thread waiting for the same line fetches again and starts a fill of its own. A fill
keeps going if its thread is stopped or restarted, but it halts only a thread that is still waiting for it.

The tags are cleared by a 64-cycle sweep after reset and whenever an ICACHE_INVALIDATE packet arrives. When a
sweep that a packet started ends, the tile sends event ICACHE_INV_DONE, and after reset it sends none. The top
sends the next ICACHE_INVALIDATE only after all eight tiles have reported, so a tile does not see a packet during
its own sweep (if one came, the sweep would restart). A fill that is in flight when a sweep starts is discarded.
It still collects its sixteen words, but writes no further row and no tag, and the threads waiting for it fetch
again. No line read before the invalidate can thus become valid after it. Threads that keep running may execute
old or new code around a sweep, and software stops them first when that matters.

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

A THREAD_START packet for a thread halts it and writes the packet's PC, with bits [1:0] cleared, at once. The
thread then waits until its count of outstanding loads and stores is zero, none of its instructions is left in
the pipeline, its writeback buffer entries have been written and its pending event, if it has one, has been
sent from the tile. Only then are all 32 scoreboard bits set, the instruction register cleared and fetching
started. A start for a running thread restarts it in the same way. Waiting for the count means that a load still
in flight from before cannot write a register of the restarted program, and waiting for the event means that the
next halt finds room for its own, even while the router takes no events. A THREAD_STOP packet halts the thread and sends no event. The tile acts on the packets for one thread in
the order they arrive. A start that is still waiting is replaced by a later start (the later PC is used) and
cancelled by a later stop. Packets for a thread number of THREADS or more are ignored by the tiles and reported
by the top as unknown.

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

An instruction that faults writes nothing and sets its rd bit again. A fetch from the reserved window is a
fault of the instruction whose next PC lies in the window (a jump, or the last instruction below the window), so
that instruction writes nothing (a JAL into the window does not write its link register), and the value is the
fetched address. The faults of the first four causes are
found in EX, before the thread's next instruction can issue, and the thread stops at the faulting
instruction. The last two are imprecise. They are reported by a return, and the thread stops when the return
arrives, by which time instructions issued after the access may have completed. A program that must stop at a
failing access reads the loaded register next, or puts a FENCE after the store.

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
  credit, beyond those that the operation in B1 may use. A replay is taken only if a free ``rt_out`` entry
  remains beyond what the operation in B1 may use, and a fill needs none. A miss therefore does not wait inside
  the pipeline, and a replay never finds ``rt_out`` full. A REMOTE request obeys the same rule as a load, takes
  no SRAM cycle and goes to ``rt_out`` directly.
* B1 (compare) receives the row and compares tag and state. A load that hits returns its data, and a miss joins
  the miss buffer. A store that hits read-write or dirty merges its bytes, and a fill decides to keep or install.
* B2 (write) writes the row for stores (state dirty), fills (word, tag and state) and flushes (state invalid),
  using the row's macro in that cycle.

``rt_out`` holds four words that wait for a return crossbar credit. There is no data bypass, and two hazards hold
an operation in B0 for a cycle. It may not read macro m while the operation in B2 writes macro m (structural),
and it may not read a row that the operation now in B1 may write in B2 (stale read). Any store or fill in B1
counts as a writer here, whether or not it will write the row. While an operation is held, no other operation
for the same line is taken out of order. For example, two stores to one word arrive back to back. The second is
held once because the first is in B1, and once more because the first writes that macro in B2. It reads the row
three cycles after the first and sees its data. Stores to rows in different macros go through at one per cycle.

Two details of the RTL keep the paths to the macro pins short. A request that reaches an empty input buffer reads
its macro in the cycle it arrives and is checked for both hazards one cycle later, in B1. If it meets one, it is
dropped from B1 and issued again from a one-entry hold register, which goes ahead of the input buffer. The effect
is the same as B0 holding it. A fill command is taken at the earliest in its second cycle at the head of the fill
command queue, so that the queue select and the index compare come from flops.

Loads return the value already extracted by the byte enables and zero- or sign-extended (op LOAD or
LOAD_SIGNED). A store acknowledgment carries the whole word as written after the merge. A store that hits a
read-only line is not performed and returns STORE_RO with the byte address.

Misses and fills
----------------

A load, store or instruction fetch that misses (invalid, or another tag) goes to the miss buffer, which has eight
entries in arrival order. A request whose line has an entry in the miss buffer joins the buffer behind it even
if it would hit, so that the order per line is kept. A request that goes to the miss buffer sends its line to the
queue on ``lf_miss`` unless an entry of its line in this bank is still waiting for a fill. Note that a request
can join behind entries that a fill has already released but that have not yet replayed. Such a request was not
part of that fill, so it sends a miss of its own. The new fill finds the line valid and keeps it, or brings a
fresh read after an error.

Fill commands arrive on ``lf_fill`` without credits. The bank accepts one per cycle into an eight-entry command
queue. At most eight are outstanding per bank, because the queue has eight entries and each waits for all eight
dones.

* Install reads the row. If the row already holds the fill's line in a valid state, the bank keeps it, because it
  may hold a store that has been acknowledged since. Otherwise it writes the word, the tag and the state
  (read-only if ``lf_fill_ro``, else read-write). The done reports the old word and tag if the old row was dirty
  and of another tag.
* Error writes nothing. The old row stays, even if it is dirty with another tag, and the done reports no dirty
  word.
* Flush line writes the row invalid if it holds that line in a valid state. A row that holds another line is
  left unchanged, and its done reports no dirty word. Flush index does the same for whatever line the row holds.
  The done reports the old word and tag if the flushed row was dirty.

After an install or an error, the entries waiting for that line are released at the end of the fill's B1 and
replay in order, before any later fill command to the same index is taken. After an error each of them returns
LOAD_ERR, STORE_ERR or IFETCH_ERR with its byte address and leaves the buffer. Only requests that were waiting
when the read failed get the error. The done leaves in the cycle after the command's B2 step, one per command, in
command order.

The queue relies on the order of dones and misses. A request that follows a fill reaches B1 no earlier than the
fill's B2 step, so a bank's done reaches the queue no later than any miss that the bank sends afterwards. The
queue registers every done as it arrives, and a miss passes its input buffer and the lookup register, so a done
is counted one cycle before the compare of any miss that its bank sent in the same cycle or later.

After a core reset the bank writes all 4 x 256 rows invalid in 256 cycles, all four macros in parallel. It takes
no request and no fill during the sweep. No fill can arrive then, because the queue has been reset too.

Line-fill queue
===============

The line-fill queue in the top has eight entries. Each entry holds one line and one command: a fill, a flush of
one line, or a flush of one index.

* Misses arrive from the eight banks through a two-entry input buffer per bank. One miss per cycle moves into a
  lookup register and is compared with the open entries in the next cycle. It merges into an open entry for the
  same line only if its bank has not yet answered that entry's command, and a done that leaves the queue's done
  register in the cycle of the compare already counts as the answer. Otherwise it opens a new entry, which starts after the old one. A
  miss never merges into a flush.
* Entries of one index are serialized. The next one starts after all eight dones of the previous one and after the
  previous writeback has its B response.
* A read of a line whose writeback has not yet had its B response waits for it, since AXI4 does not order reads
  against writes.
* A fill reads the line as one two-beat burst. Once both beats are in, the fill command goes to all eight banks in
  the same cycle, and bank k gets word k. The read-only flag comes from the region in force.
* After all eight dones the entry writes the dirty words, if there are any, as one two-beat burst with write
  strobes, to the line {old tag, index}. The dirty words stay in the entry (2,048 bits over the eight entries)
  until the B response, and the AXI4 master reads them from there.
* An error response on either beat of a read sends the command ERROR to all banks and a READ_ERROR event with the
  line address. An error response to a write sends a WRITE_ERROR event. The write is not retried, and its dirty
  words are lost.

The queue holds the read-only region that SET_READ_ONLY sets, and fills whose entries open after the packet use
the new region. A fill already in the queue may use the old or the new one, and software changes the region while
no line in the changed range is being filled. Lines already in the cache keep their state.

LINE_FLUSH and CACHE_FLUSH become entries of the queue, serialized with the fills of the same index. LINE_FLUSH
sends flush line to all banks, and CACHE_FLUSH walks flush index from 0 to 1023. Misses and flushes share the
allocation of entries in turn. A fill of that line opened after the flush waits until the flush has finished.
The INVALIDATE_DONE event is sent after the dones and writebacks (B responses) of the last flush command, and
after every fill that was older than the packet has been installed and then invalidated.

.. include:: model_check.rst

Router port
===========

The router port takes one packet per cycle while ``rtr_in_ready`` is high. A THREAD_START, THREAD_STOP or
ICACHE_INVALIDATE that finds the inbound queue empty goes straight out on ``cfg_in``, and the tiles see it in the
next cycle. Every other packet waits in the inbound queue, which holds two packets, and the queue is decoded in
order, one packet per cycle. THREAD_START, THREAD_STOP and ICACHE_INVALIDATE are broadcast to all tiles, and each
tile acts on those for its cluster. SET_READ_ONLY, LINE_FLUSH and CACHE_FLUSH go to the line-fill queue. Any other
opcode, and a start or stop for a thread number of THREADS or more, is dropped and reported as UNKNOWN.

``rtr_in_ready`` is low during a core reset and for 300 cycles after it, which covers the banks' 256-cycle sweep
and the tiles' 64-cycle sweep. Counting the reset synchronizer and the ready flop, it is high after the 302nd
rising edge of ``core_clk`` that follows the release of ``core_rst_n``, so the first packet can move on the 303rd.
It is also low while the inbound queue is full, which happens while the
packet at its head waits. A LINE_FLUSH waits for a free entry of the line-fill queue, a CACHE_FLUSH also for the
walk of an earlier one to end, and an UNKNOWN for its event to be taken.

An ICACHE_INVALIDATE that arrives while the tiles are still sweeping for an earlier one is held at the head of
the inbound queue until all eight tiles have reported, and then sent for a sweep of its own. Every
ICACHE_INVALIDATE that arrives before the shared answer has left joins it, and one INVALIDATE_DONE follows the
last sweep, so three back to back give three sweeps and one answer. Sending the second packet at once would leave no way to tell which sweep a
tile's report belongs to.

Events leave as packets on ``rtr_out``. A tile event with a halt cause becomes a HALT packet with the tile's
number as the cluster. ICACHE_INV_DONE events are counted, and one INVALIDATE_DONE packet goes out when all eight
tiles have reported. The queue adds READ_ERROR, WRITE_ERROR and the INVALIDATE_DONE of the flushes. The sources
are merged round-robin into a two-entry output queue, so events from different sources leave in any order, and
``rtr_out_ready`` holds them back through the credits. The packet formats are in "Churchill-CCX interface",
section Router port.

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
and write responses from the memory side) and through the reset synchronizers. The AXI4 master also reads the
writeback words straight from the queue's entries, which hold them unchanged from the write command to its B
response. Each crossing path is bounded to one core_clk period.

Both resets are active low, may be asserted at any time, and last at least four cycles of their own clock. Each
is synchronized into both domains by ``ccx_reset_sync``, which samples both the assertion and the release, and the
logic sees either edge two clock edges later. Every other flop resets synchronously, because no ASAP7 scan flop
has an asynchronous reset.

================================================  ============================================
logic                                             reset by
================================================  ============================================
core_clk logic of the top                         synchronized core reset
tiles                                             ``tile_rst_n``, one flop per tile from the
                                                  synchronized core reset
mem_clk logic                                     synchronized mem reset
both halves of every asynchronous FIFO            either reset
================================================  ============================================

Two design rules follow from the synchronous reset.

* Every clock gate is forced open during reset, so that gated registers reset too. The exceptions are the gates
  of the asynchronous FIFO storage and of the queue's writeback words. Their contents are always written before
  they are read, and they are read from the other clock domain. Forcing them open in a reset of one domain could
  change a word that the other domain is still reading.
* Wide data registers that are always written before they are read carry no reset. Examples are the FIFO words,
  the crossbar stage and output registers, the instruction fill register and the writeback buffer data.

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

The tiles sit in two rows of four with plain channels between them. Tiles 0 to 3 form the top row from west to
east, in orientation R0, and tiles 4 to 7 the bottom row, mirrored (MX), and each tile's port edge faces the
spine between the rows. The spine holds the top's logic. Each tile's crossbar output registers and its reset
flop are placed in the band of the spine beside its port edge. The crossbar input buffers and arbiters gather in
the middle of the spine, because a grant returns to its input's pop and credit in the cycle of the request, so
that loop must not cross the spine. The router logic is at the west end beside the router port, and the
line-fill queue and AXI4 logic are at the centre above the memory port. These register groups are placed on
legal sites before global placement. The core_clk pin is at the southwest corner, at the foot of a strip along
the west edge that holds the clock trunk's first buffers. The router port, ``core_rst_n`` and the scan ports are
on the west edge beside the spine, and the memory port with ``mem_clk`` and ``mem_rst_n`` is on the south edge.
The AXI4 nets reach the spine over the bottom tiles on M7. The tiles route on M1 to M6
and the top on M1 to M7, and M8 and M9 carry power only. The global router counts only about half of its top
layer's resources, and none over the tiles, so the top's flow names M8 a routing layer for the routers and
blocks it over the whole die, and takes the blockage away after detailed routing.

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

Cell counts
-----------

The specification plans about 22,000 placed instances per tile (standard cells with taps, buffers, clock and scan
cells, without fill and decap) and about 18,000 for the top's own logic. THREADS was left open so that the tile
could be brought to its figure after synthesis.

=======  =================  ===================================
threads  synthesized cells  placed instances
=======  =================  ===================================
4        20,822             about 23,100
5        22,123             about 24,400
6        23,063             25,346 (2,672 taps and 8 macros)
=======  =================  ===================================

The tile was placed at six threads, and the other two rows are scaled from that placement. Four threads come
nearest the plan, and the tile is still about 5% over the planned size there. We did not pad or cut function to
close the gap, and THREADS is 4. The measured figures of the four-thread placement are kept in the run records
in ``runs/``.

The top's own logic synthesizes to about 41,800 cells in the flow (31,100 with a plain Yosys mapping), against the
planned 18,000. Most of it is storage (12,514 flip-flops in all). The crossbars hold about 6,500 flops (the
four-entry input buffers and the stage and output registers), and the line-fill queue holds 2,048 bits of
writeback words. The specification sets 36,000 cells for the top and lets a synthesized netlist hold 1.5 times
that, so the top is within its ceiling of 54,000 cells, although it is more than twice its planned size.

Tile outline
------------

The macros of one tile cover 4,837 um2 (2 x 280.9 + 1,404.5 + 61.7 + 4 x 702.2). The first estimate put the
standard cells at 2,100 um2. The synthesis at six threads gave 3,018 um2 (4,803 flip-flops take 1,401 um2, and
there are 72 clock gates), about 44% more. The flow adds about 350 um2 when it swaps every flip-flop for a scan
flip-flop (SDFH against DFFHQN), and taps and placement repair add about 150 um2.

The specification's 54% (cells, taps and macros over the core) is checked on the placed tile and again on the
final one, and the tile grows in between. In run ``tile_budget`` the placed tile held 8,078 um2 (54.1% of a
14,933 um2 core) and the final one 8,691 um2 (58.2%), about 7.6% more from the clock tree, hold repair and the
ECO. We therefore size the core so that both lie within 54% +/- 2: a core of 131.112 x 117.45 um (2,428 sites by
435 rows, 15,399 um2) gives 52.5% placed and 56.4% final on those figures. The core is 1.12 times as wide as it is
tall, so that the top's outline comes nearer 2:1 (below), and it still leaves the 84 um instruction cache column
33 um clear of the port edge. A margin of 1.08 um on every side gives the outline, 133.272 x 119.61 um.

The tile has 528 signal pins and its clock pin on the 131 um port edge, one every 0.24 um on average. On M5,
whose pitch is 0.048 um, that uses one track in five, and M5 and M6 can pass over the bank macros, which block
only M1 to M4.

Spine height
------------

The spine must carry all wires that run along it past its middle. We count them from the tile ports and the
placement of the top's logic, with the line-fill queue at the middle and the router logic at the west end.

=========================================================================  =====
wires crossing the middle of the spine                                     count
=========================================================================  =====
request crossbar, the stage word of each input (8 x 80)                      640
return crossbar, the stage word of each input (8 x 46)                       368
crossbar arbitration, requests and grants between the halves (2 x 64)        128
fill commands to the four western banks (34 shared + 4 x 32 words)           162
misses from the four western banks (4 x 29)                                  116
dones from the four western banks (4 x 54)                                   216
configuration broadcast (64 + valid)                                          65
events from the four eastern tiles (4 x 41)                                  164
packets to the queue (59 bits) and its events (about 35 bits), handshakes    100
scan chains of the four eastern tiles (4 x 8)                                 32
reset and scan enable                                                          2
total                                                                      1,993
=========================================================================  =====

The first count came to 1,901 wires. It is higher now because the scan ports moved to the west edge, so the
chains of the eastern tiles run along the spine, and because the packets and events between the router logic
and the queue are wider than first assumed. The first count also used only the horizontal tracks of M4 (pitch
48 nm, 20.8 per um) and M6 (pitch 64 nm, 15.6 per um), assuming that the spine's cells take most of M2. After the
router's 25% layer adjustment and the M6 power straps about 26 tracks per um remain, which set the spine at
75 um.

The first spine was 64.8 um (240 rows). There M4 gives 1,350 tracks and M6 about 870 besides its straps, and M2
about 1,080 after the router's adjustment. The top's global route fitted, but on the placed top of run
``top_wide_place`` about 2,300 nets cross each cut between x = 200 and 375 um, more than the count above,
because the crossbars' input buffers and arbiters gather in the middle and every tile's words travel to them and
back. The detailed router then left 9,945 violations after three passes in those rows (run ``top_step_103``),
at the cells' pins on M2 to M4, where the long wires had taken the tracks. With M2 and M3 derated to 0.6 and 0.45
so that the pins keep their tracks, the global route overflowed in 9,750 gcells of the spine after five extra
iterations, by 13,464 tracks in all, not counting the trunk's nets (run ``top_m2_derate``).
The spine is therefore 86.4 um (320 rows), a third more tracks along it, which at 2,300 wires and about 47 usable
tracks a micron uses about 57% of them.

Die outline
-----------

The width is a 2.16 um margin at each edge for the port pins, a 27.648 um strip along the west edge, four tiles
and three channels: 2.16 + 27.648 + 4 x 133.272 + 3 x 9.72 + 2.16 = 594.216 um. The height is two tiles, the
spine and the margins: 2.16 + 119.61 + 86.4 + 119.61 + 2.16 = 329.94 um. The die is thus 594.216 x 329.94 um,
1.80 to 1. With the 64.8 um spine and a 14.256 um strip it was 580.824 x 308.34 um (1.88 to 1), and with the
earlier near-square tile (125.064 x 123.66 um) 547.992 x 316.44 um (1.73 to 1).
The strip runs from the core_clk pin at the south-west corner up past the spine and holds the clock
trunk's first buffers beside the pin, which would otherwise lie under tile 4 with its nearest site 130 um away.
It is a whole number of sites and of M5 tracks (0.432 um steps), so its rows get taps and the first tile column
stays on the M5 tracks, and it is as wide as the taller spine needs for the outline to stay at 1.8 to 1.

The channels are 180 sites or 9.72 um. The tile pitch (142.992 um) is then a whole number of sites and of M5
tracks (48 nm), so the tiles' M5 pins lie on the top's M5 tracks. The next wider channel that keeps both is
10.152 um, over the specification's 10 um. The router port (132 pins),
``core_rst_n`` and the 73 scan pins share the 86.4 um of the spine's west edge, on M4, one track in six. The
memory port has 380 pins on the south edge within 90 um of the central channel, on M7, at least five tracks apart.
The placer's own choice packed them at about eight a micron at the ends of a 120 um region, more than M7
carries over the tiles between the top's straps. The channels between the bottom tiles have no rows, so no
port buffer, repeater or tie cell stands at their foot with a wire that would have to run along the die's
edge to its pin.

Clock tree
==========

A placed trunk runs from the southwest pin to the middle of the spine and then branches symmetrically along the
spine to the eight tile clock pins and to the top's register groups. All tile pins thus see the same trunk
delay. The budget is 300 ps for the trunk and 200 ps inside the tile, which leaves 95 ps of the 595 ps cap for
the 5% late derate (25 ps on 500 ps) and for the error in these estimates. The trunk is about 435 um from the pin
to the middle of the spine and about 245 um from there to a tile pin, and 300 ps allows about 44 ps per 100 um
of buffered wire. Inside the tile the farthest flop is about 185 um from the clock pin, and the tile's tree is
built of BUFx12f on M5 to stay within its 200 ps.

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
The first trials of the top's tree took 450 to 510 ps to reach the tile pins, because the corner pin lay under
tile 4 and the first buffer stood about 130 um from it, and 423 ps with the west strip (``runs/top_cts_trial.rst``).

As built in the flow (``runs/top_clock_route.rst``), the trunk is a chain of BUFx16f at most 85 um apart on
wires of twice the width and spacing, with a buffer at the spine's centre from which both halves branch. Clock
gates whose registers spread over more than 100 um of the spine are cloned, one gate for each further 100 um,
so that no gated tree crosses the spine, and leaf nets whose registers come early are delayed toward the tiles'
mean. With the top's registers on one tree from the centre, run ``top_step_103`` reached the tile pins at 371
to 435 ps on the clock-tree stage's estimates and spread the top's registers from 536 to 736 ps, the latest
200 um from that root, so the insertion budget above was not met (``runs/clock_insertion.rst``). Three changes
follow from it:

* Each column's tap buffer, which drives the clock pins of its two tiles, also drives a register root beside
  it, and every register and clock gate of the top hangs on the tree of the nearest column. No register of the
  top is then more than about 70 um from its root.
* The trunk's buffers are SLVT, and the global router keeps the clock nets above the leaves on M6 and M7, whose
  resistance is about 40% below M4's. On the estimates of ``top_step_103`` the two together took the tile pins
  from 394 to 306 ps.
* The tile's clock buffers and inverters are swapped to SLVT after its tree is built. At the clock-tree stage
  of run ``tile_wide_cts`` the registers' mean arrival is 212 ps after the port's driving cell and the latest
  macro pin 277 ps, against 246 and 324 ps at the same stage of the LVT tree that ``tile_eco_reroute`` was
  routed from.

The flow's dont-use list keeps SLVT out of the logic, so the SLVT share stays at the clock cells' (about 2%).
The routed tile (``runs/tile_grid.rst``) spreads 49 ps by the sign-off figure and clocks its registers
203 ps after its pin on average.
Hold inside the tile needs at least 6 ps of margin, because flat timing reads it a few ps worse than the tile
alone, and the tile's flow repairs it to 14 ps, which leaves +6.8 ps at FF after routing. ``mem_clk`` has a small separate tree from the south edge to the
AXI4 logic.

Tile port budgets
-----------------

The tile is timed alone against input and output delays at its ports, counted from the mean clock arrival at
its registers. Each tile output leaves a flop and crosses the spine to a register in the top. Each tile input is
driven by a register in the top and reaches a flop or an SRAM pin through at most one level of logic (a single
mux of any width, or an AND with an enable from a flop). There is no path from a tile input to a tile output.

We split each boundary path with these figures from the slow corner, with the 5% late derate: 70 ps from clock
to output and 40 ps of setup for a scan flop, 30 to 50 ps for a buffer or one gate level, about 0.5 ps per um of
repeated wire on M4 to M7, and 30 ps of skew between the two registers of a port path. An input from a register
beside the tile needs 70 + 40 + 30 = 140 ps outside (clock to output, channel and one buffer, skew). Inside, the
port buffer, up to 100 um of wire, one mux level and setup take about 30 + 60 + 50 + 40 = 180 ps, so with the
35 ps setup uncertainty the path needs 355 ps of the 1,176.5 ps period. The fill broadcast leaves the queue at
the centre and the configuration broadcast leaves the router logic at the west end, so both cross up to 500 um
of spine (70 + 250 + 30 = 350 ps outside). An output needs 70 + 60 + 30 = 160 ps inside (clock to output, 100 um
to the port edge, port buffer) and 150 + 40 + 40 + 30 = 260 ps outside (300 um of spine, the input buffer mux,
setup, skew). Events are budgeted for the 500 um to the router logic (360 ps outside). The crossbar words are
the exception. An empty input buffer in the top is bypassed, so a word from the tile is compared, arbitrated
and granted in the cycle it arrives. At first the grant also opened the input stage's clock gate and the
buffer's entry gates, whose clock comes about 110 ps before their registers' and which need 55 ps of setup. With
630 ps of output delay the routed tile took 533 ps from its clock pin to ``rq_out_data`` and the top missed
setup by 164 ps on that path, so those outputs keep only the 160 ps that the tile needs, with a little margin.
The gates now wait on the arriving word alone, and the arbitration ends at plain registers (the buffer's
pointers and count, the arbiter, the credits).

=============================================================  =========  ========  ======  ==============
ports                                                          direction  outside   budget  left to tile
=============================================================  =========  ========  ======  ==============
``rq_in_*``, ``rt_in_*``, credits, ``tile_rst_n``,             in         140 ps    550 ps  591 ps
``tile_id``, ``scan_*``
``lf_fill_*``, ``cfg_in_*``                                    in         350 ps    700 ps  441 ps
``rq_out_valid``, ``rq_out_data``, ``rt_out_valid``,           out        950 ps    960 ps  181.5 ps
``rt_out_data``
credits, ``lf_miss_*``, ``lf_done_*``, ``scan_out``            out        260 ps    630 ps  511 ps
``evt_out_*``                                                  out        360 ps    700 ps  441 ps
=============================================================  =========  ========  ======  ==============

Every minimum delay is 0. The top's registers on port paths are clocked at the tile's mean internal latency, so
data from them arrives no earlier than the clock at the tile's own flops, and the tile closes hold against that.
Each port is driven by BUFx4_ASAP7_75t_R and loaded with 10 fF, as at the top. In shift mode both directions get
4 ns of the 10 ns period. The figures are estimates, and flat timing across both levels is the check.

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

The SRAMs of one tile draw 20.2 mW (4 x 2.4 + 4.0 + 2 x 3.0 + 0.6) over 15,563 um2, about 1.3 W/mm2. With the
rails alternating by column, each rail has one bump per 5,000 um2, and a VDD bump over a tile feeds about 6.5 mW,
or 10.3 mA, for the SRAMs alone. The top's 12.6 mV then allows about 1.2 ohm from a bump to the tile's M6 pins,
and less once the logic power is added. This is why M8 and M9 are far denser than a stock grid. An early top
grid is analysed at SRAM power alone before the tile is final, and the split is set again, with the same 2.4%
sum, after the first full IR run at both levels. All these figures are estimates, since the SRAM power is given
and not characterized.

Scan and test
=============

The design has full scan with clock gating throughout. Every flop except the reset synchronizers is on a chain,
and ``scan_en`` drives the test enable of all clock gates. The RTL declares the scan ports and ties
``scan_out`` low. The flow swaps every flip-flop for a scan flip-flop after the floorplan and stitches the
chains after the first placement.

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
after reset. Both need the final netlist and belong to the first full pass through the flow.

Verification
============

A Python reference model runs the RV32I programs of all clusters and predicts the final memory image and the
event packets. The self-checking top-level testbench drives the router port, models the AXI4 memory with latency,
back-pressure and error responses, and compares the results with the model. It is written from this document
and "Churchill-CCX interface", not from the RTL. The memory model also answers at 0x7FFC0000, where it decodes
only the low 18 address bits, so that code and loads can reach the high tag bits of both caches. A line can be
set to fail only its first read, which shows whether a thread fetched it again after the error.

===========  ==============================================================================================
run          what it covers
===========  ==============================================================================================
compute      all threads always ready. The warm phase gives FIGURE ``issue_per_kcycle``, at least 7,800.
workload     the power virus: each thread stores 0x55555555 and 0xAAAAAAAA alternately to its own two lines
             in each bank macro, 64 SW in a loop of 143 instructions, so all banks run read-modify-write.
             FIGURE ``issue_per_kcycle``, at least 6,000, and the activity for power.
misses       misses, dirty evictions, merges across banks, two lines on one index
remote       remote writes, window loads, FENCE, sustained remote writes into one cluster, load latency
             beside a thread that keeps issuing, load chains timed against a remote-write flood that keeps
             their return output busy, load returns timed against ALU results that keep the write port busy
reset_core   a core reset alone in mid-traffic, then an access in the first cycle it is allowed
reset_mem    a mem reset alone in mid-traffic, then an access in the first cycle after it
config       halts and restarts of two clusters' threads while the router takes no events, each HALT counted,
             then thread start and stop, instruction cache invalidate, line and cache flush in mid-traffic
faults       each halt cause, unknown packets, AXI read and write errors, restart after a fault, code and
             loads at high addresses, a failed instruction fill while the other threads of its cluster are
             stopped
stress       AXI and router back-pressure and latency, also on the misses and faults cases
model        the cases found by the model check
===========  ==============================================================================================

A figure counts the instructions issued over all clusters per 1,000 core_clk cycles. The bench, with its
coverage and mutants, runs from ``make ci`` and the model check from ``make model``. Both levels have been routed,
and the gate-level runs, the scan flush through every chain and the four-state runs pass on their final
netlists. Flat timing, the flat clock and the flat IR drop run from ``make signoff``.

RTL freeze
==========

The RTL is frozen at commit 7779d78, the RTL of runs ``top_step_103``, ``tile_slvt_route`` and ``top_tall_spine``.
A change to it from here on needs a reason from a report, a review or a failing test, and is named in its commit
together with that reason. Layout fixes go into the flow or into an ECO on the routed database.
