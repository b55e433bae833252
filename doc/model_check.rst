Model check
===========

The line-fill protocol and the bank pipeline were model-checked in Murphi before their RTL was trusted. There
are two models in ``model/``. ``linefill.m`` follows the messages between two banks, the line-fill queue and an
AXI4 memory, and treats each bank step as atomic. ``bank_pipeline.m`` follows one bank cycle by cycle through
B0, B1 and B2, with the queue and the crossbars reduced to what the bank sees of them. Both are run by
``make model`` (or ``make -C model``) with Rumur, and each run fails on the first violated property, on a
deadlock and on a time-out of five minutes.

Properties
----------

Both models check the same four properties.

* Data. Every load returns the last acknowledged store to its word, or the memory value if there was none. A
  store always writes a value that differs from the word's current one (values 0 to 2), so a stale copy cannot
  pass for the current one. Beyond the loads, every cached word must equal the current value, and the current
  value must be where the protocol puts it: in the dirty row, a done on its way, the words the queue has
  collected, a write burst, or memory.
* Ownership. A row holds one line in one state, and an install never overwrites a dirty word of its own line.
  Dirty data is never lost, except by a write that the memory answers with an error.
* Order. A bank performs the requests to one word in the order they arrived. This is stronger than the order
  per thread and word that software relies on, and it is what the miss buffer provides.
* Progress. Every request is served or answered with an error, and every queue entry finishes. A miss-buffer
  entry that waits for a fill must always have one coming: its own miss on the way to the queue, or an open
  fill that its bank has not yet answered.

Progress is checked as a safety property. In the line-fill model every rule uses up work, so the state graph has
no cycles, and a state in which no rule can fire before all work is done is reported as a deadlock. In the
pipeline model the clock always ticks, so once no new request or command is offered, the queue and the return
crossbar serve the bank at every cycle, and a cycle in which nothing moves is an error.

A message that a state does not expect is an error in both models: a done for a command that was never sent or
was already answered, read data or a write response with nothing outstanding, a fill for a line whose entries are
already released, a replay that finds its line gone, or an overflow of any buffer.

Line-fill model
---------------

The model holds two banks, each owning one word of the line, and two lines that share one index. Any bank takes a
load or a store to either line. A miss goes to the queue unless an entry of that line still waits in the bank,
and the queue merges it, opens an entry, or leaves it in the bank's input buffer until an entry is free. Entries
of the index are serialized, fills and flushes are broadcast to both banks, and each bank answers with a done in
command order. After all dones the dirty words go out as one write burst. The AXI4 read and write channels are
independent queues, so a read can pass a write in either direction, and the memory may answer any read or write
with an error. The router may send one LINE_FLUSH or CACHE_FLUSH at any time. At the end of a flush no bank may
hold the line and memory must hold its current data.

=====================================  ================  ================
size                                   model             design
=====================================  ================  ================
banks                                  2                 8
lines on one index                     2                 any
queue entries                          2                 8
miss-buffer entries per bank           2                 8
miss input buffer per bank (credits)   2                 2
requests (loads and stores)            4                 unbounded
flush packets                          1                 unbounded
=====================================  ================  ================

Bank pipeline model
-------------------

The model holds one bank with three lines. Lines A and B share row 0, and line C has row 1 in the same macro, so
both hazards occur. Line C lies in the read-only region. Requests (load, store, REMOTE) arrive in the input buffer
at any time. The queue sends a fill or an error for each line that it owes this bank, under the merge rule and one
command per index at a time. It also sends one more command at any time, standing for another bank's fill or a
flush. Every cycle, B0 picks by the stated priority and acceptance rule, B1 compares against the row that B0
read, and B2 writes the row and sends the done. When the chosen operation is held by a hazard, B0 may either
issue nothing or pass it with an operation for another line, so both choices the rules allow are checked.

=====================================  ================  ================
size                                   model             design
=====================================  ================  ================
macros                                 1                 4
rows (indexes)                         2                 1024
input buffer                           2                 4
miss-buffer entries                    2                 8
``rt_out`` entries                     2                 4
miss credits                           2                 2
fill command buffer                    2                 8
requests                               4                 unbounded
commands for other banks and flushes   1                 unbounded
=====================================  ================  ================

Results
-------

Both runs use two threads. The times below are from one run of ``make model`` on the shared build machine.

==================  ==============  ==============  ==========  ===========
model               states          rules fired     time        result
==================  ==============  ==============  ==========  ===========
``linefill``        2,500,040       8,856,156       72 s        no error
``bank_pipeline``   5,259,799       27,028,060      100 s       no error
==================  ==============  ==============  ==========  ===========

Two larger runs were made once and also found no error: the line-fill model with three queue entries (5,613,744
states in 189 s), and the pipeline model started once with line B read-only and once with no read-only line
(11,140,194 states in 230 s). They are left out of ``make model`` to keep each run well under five minutes.

Each rule below is a switch at the top of its model. ``make -C model counterexamples`` turns each one off in
turn and requires the model to fail with the expected error, so every check is seen to fail once. It searches
with one thread, which gives the shortest trace, and takes about seven minutes for all thirteen.

Findings
--------

The models found three rules that the specification must state, and showed that each of the stated rules below
is needed. Each counterexample is the shortest trace, in words.

**A replay needs an rt_out entry.** The acceptance rule reserved ``rt_out`` only for new requests. In the trace a
load to A misses and two REMOTE requests follow it. The fill of A releases the entry while the first REMOTE goes
through. The replay is held for a cycle by the fill's write, and B0 passes it with the second REMOTE, which takes
the last ``rt_out`` entry. The replay then issues and finds ``rt_out`` full in B1. Rule: a replay issues only if a
free ``rt_out`` entry remains beyond what the operation in B1 may use. Fills need none.

**The queue sees a done before any later miss of the same bank.** A load to L in bank 1 misses and opens an
entry. The fill arrives, bank 1 installs L and releases the load. A second load to L arrives before the replay,
joins behind it, and sends a miss of its own. If the queue takes that miss before bank 1's done, it counts bank 1
as not yet having answered, merges the miss into the finished entry, and the second load waits forever. Rule: a
done counts from the cycle it leaves the queue's done register, and a miss reaches the merge check no earlier than
the second cycle after the bank sent it. The bank sends its done at the end of B2, and a request that follows the
fill reaches B1 no earlier than that cycle. The model takes a done and a miss as atomic steps of the queue, so
the register that the RTL adds on every done (one cycle, with two cycles of input buffer and lookup register on
every miss) keeps the order that it checks.

**A request behind released entries sends its own miss.** A request whose line has entries in the miss buffer
joins behind them, even when a fill has already released them. Such a request was not part of that fill, so if
no miss is sent for it, nothing will ever release it (same first steps as above). Rule: a request that joins
sends a miss unless an entry of its line is still waiting for a fill. The new fill finds the line valid and keeps
it, or gets a fresh read after an error.

These counterexamples show why the other rules are there.

* Merge only if the bank has not answered. Without it, the second load of the trace above is merged into the
  entry that bank 1 already answered and is never served. An error response is not needed for this. It happens
  whenever a request joins behind entries that a fill has just released.
* Keep a valid line. A store to L misses in bank 0 and its miss waits in the queue's input buffer while another
  bank's miss for L is filled. Bank 0 installs L, replays the store and acknowledges it. Its old miss then opens
  a second entry, whose fill would overwrite the dirty word with the memory value.
* Join even on a hit. A load to L misses and is released by the fill. A second load to L that skipped the
  buffer would hit and return before the first one.
* Serialize an index until the writeback's B response. A store makes a word of L dirty, and a fill of another
  line M on the same index evicts it. A line flush of L starts as soon as the fill's dones are in, finds nothing
  in the banks, and ends while the write burst of L has not reached memory. If in addition a read could pass the
  outstanding write, a later fill of L would install the old memory word.
* Structural stall. A fill of A writes row 0 in B2 while a replay of A reads it, gets the old row and finds A
  missing.
* Stale-read stall. A store to A is in B1 while a load of A reads row 0. The load returns the word from before
  the store.
* Acceptance beyond the operations in flight. Three loads to A arrive back to back. The third is accepted while
  the second, still in B1, is about to take the last miss-buffer entry.
* A fill waits for the replays of its index. The queue sends a second fill of A (from this bank's own old miss)
  while the entry released by the first fill still waits to replay.

Decisions
---------

Where the rules left a choice, the models take the one below, and the RTL must do the same.

* The miss buffer, the miss output and ``rt_out`` take their changes at the end of B1. A replayed entry leaves the
  buffer when B0 issues it. A fill releases the entries of its line at the end of B1 and sends its done at the
  end of B2.
* The operation in flight, for the acceptance rule, is the one in B1. It may take an ``rt_out`` entry unless it
  is a fill, and a miss-buffer entry and a miss credit if it is a new load or store.
* A replay of a failed entry reads no row and is never held by a hazard.
* A REMOTE request obeys the same acceptance rule as a load.
* A request that joins behind failed entries sends its own miss and gets a new read, so only requests that were
  waiting when the read failed get the error.
* A write answered with SLVERR or DECERR is lost. Memory keeps its old words, and later loads of the line return
  them.

What the models leave out
-------------------------

The line-fill model has one index, since entries of different indexes share nothing but the AXI4 channels, and
the read and write channels there are unordered already. Stores write whole words, and instruction fetches
behave as loads. It leaves out SET_READ_ONLY, the events themselves, the split of a burst into two beats, the
credit timing of the crossbars, the asynchronous FIFOs and both resets. The pipeline model has one macro and two
rows, the queue around it sends commands without the AXI4 side, and a writeback reaches memory together with its
done. It starts after the reset sweep. It checks the hazards in B0, and the RTL's late check of a bypassed request
(a request read in the cycle it arrives and retried from a hold register) is not part of it.
