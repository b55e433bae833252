Mutant proofs
=============

The mutants check of ``signoff`` leaves five survivors that the bench does not kill, three in the top's draw
and two in the tile's. We ran the check on each level with the RTL of this branch (signoff 1.6d, one core)::

    signoff run signoff/ccx_tile.toml --only lock,design,bench,mutants --out build/signoff/tile.mut
    signoff run signoff/ccx_top.toml --only lock,design,bench,mutants --out build/signoff/top.mut

Both passed their bars (tile in 437 s, top in 1,838 s) and named the same five places as the pending list::

    survivor 28 (all): rtl/ccx_thread_state.sv:260: 'grant[t] & writes_rd[t]' stuck at 0 in
      'issue_writes_rd | (grant[t] & writes_rd[t])', in the logic of u_cluster.u_decode.issue_writes_rd
    survivor 109 (control): rtl/ccx_request_queue.sv:117: '!rst_n' stuck at 1, in the logic of
      u_cluster.u_request_queue.u_output_gate.enable
    survivor 91 (control): rtl/ccx_bank.sv:391: 'issue_replay && !replay_error && replay_line[9:8] == 2'(m)'
      stuck at 1 in 'assign read_here = ...', in the logic of u_tile3.u_bank.g_macro[2].read_here
    survivor 94 (control): rtl/ccx_return_buffer.sv:63: '!rst_n' inverted, in the logic of
      u_tile7.u_cluster.u_return_buffer.g_entry[2].u_gate.enable
    survivor 102 (control): rtl/ccx_bank_miss_buffer.sv:169: u_tile5.u_bank.u_fill_queue.rst_n stuck at 1 in
      '!rst_n', in the logic of u_tile5.u_bank.u_miss_buffer.g_entry[3].u_gate.enable

Each mutation acts on one instance only. For survivor 28 the mutated netlist shows that the stuck term is
thread 0's, and the others name their generate index. Every case below mutates exactly that instance.

How the proofs are run
----------------------

``make mutant-proofs`` runs ``scripts/mutant_proofs.py`` over ``formal/mutants/cases.toml``. For each case it
copies the RTL into ``build/mutant_proofs/CASE/``, applies the mutation to the statement that starts at the
reported line, renames the copy's module with the suffix ``_mutant`` and runs SymbiYosys (``read_slang``,
``smtbmc`` with Yices, prove mode) on a harness that drives both modules with the same inputs. The ICG cell is
modelled as a latch open while the clock is low, so the gated registers are clocked as in the netlist, and the
harness makes the clock from the formal global clock. A case passes only when SymbiYosys reports a k-induction
proof, or, for a case that expects a counterexample, a base-case trace. A missing tool, a read error, a
time-out, an undecided induction or any other verdict fails the run.

Each harness asserts its reachable-state invariants next to the output comparison, and the induction proves
them together, so no invariant is assumed. The only assumptions are a reset in the first cycle (four cycles
for the return buffer, the interface's minimum), the ICG's test enable held low as in functional mode, and
where stated below a common start state or a rule of the inputs.

Results
-------

+-----------------------------------+-------------------------------------+---------------------------------+
| survivor                          | before                              | after                           |
+===================================+=====================================+=================================+
| ccx_request_queue.sv:117 (tile)   | judged equivalent by reasoning      | proved while ``rq_out_valid``   |
|                                   |                                     | is high                         |
+-----------------------------------+-------------------------------------+---------------------------------+
| ccx_thread_state.sv:260 (tile)    | judged equivalent by reasoning      | proved for the rest of the      |
|                                   |                                     | cluster                         |
+-----------------------------------+-------------------------------------+---------------------------------+
| ccx_bank.sv:391 (top)             | judged equivalent by reasoning      | proved at every bank output     |
+-----------------------------------+-------------------------------------+---------------------------------+
| ccx_bank_miss_buffer.sv:169 (top) | judged equivalent by reasoning      | proved at every output          |
+-----------------------------------+-------------------------------------+---------------------------------+
| ccx_return_buffer.sv:63 (top)     | open: not equivalent at the         | proved in the complex, behind   |
|                                   | buffer's ports                      | the whole return crossbar       |
+-----------------------------------+-------------------------------------+---------------------------------+

The run of ``make mutant-proofs`` on commit ee9316b with the two new cases (514 s on one core, 80 MB at most)::

    PASS  request_queue_117: proved by k-induction (depth 8, 3 s)
    PASS  request_queue_117_closed: counterexample as expected, request_queue_proof.sv:78.9-78.57 at step 3 (1 s)
    PASS  miss_buffer_169: proved by k-induction (depth 8, 11 s)
    PASS  miss_buffer_169_closed: counterexample as expected, miss_buffer_proof._witness_.check_2300 at step 9 (11 s)
    PASS  bank_391: proved by k-induction (depth 6, 156 s)
    PASS  thread_state_260: proved by k-induction (depth 8, 185 s)
    PASS  thread_state_261_wb_writer: counterexample as expected, thread_state_proof.sv:223.7-223.47 at step 7 (113 s)
    PASS  return_buffer_63: counterexample as expected, return_buffer_proof.sv:68.9-68.41 at step 19 (3 s)
    PASS  return_buffer_63_complex: proved by k-induction (depth 8, 8 s)
    PASS  return_buffer_63_complex_entry0: counterexample as expected, return_path_proof.sv:281.7-281.77 at step 13 (22 s)
    mutant proofs: 10 of 10 cases as expected

After that run the harness's opening comment was shortened, so the two new cases were run again on their own
(proved in 7 s, counterexample at step 13 in 19 s, now at line 280). The earlier run on commit 90431a7 took
6 min 10 s for the first eight cases.

Request queue output gate (``request_queue_117``). With the gate held open the output register takes the
word being formed in every cycle, so ``rq_out_data`` changes while ``rq_out_valid`` is low. The module is
therefore not equivalent at its own port: the same harness comparing ``rq_out_data`` in every cycle fails at
step 3 (run by hand on a copy of the harness). The proof compares ``rq_ok`` and ``rq_out_valid`` in every cycle
and ``rq_out_data`` while ``rq_out_valid`` is high, from independent start states. The request crossbar
takes a tile's word into its stage register only while the input buffer's head is valid (the stage gate in
``ccx_xbar``), so the difference does not reach it. That last step is reasoning and was not proved. The
negative case, a gate that never opens, fails at step 3.

Thread state, thread 0's rd flag (``thread_state_260``). The flag only travels through RR and EX to the
scoreboard restore of a faulting instruction, so the mutant skips that restore for thread 0. A faulting
thread halts in the same cycle, thread select passes over a halted thread, and THREAD_START sets every
scoreboard bit before the thread runs again, so the missing bit is never read. The harness holds two copies of
thread state, thread select, RR and EX with the cluster's glue between them (the EX fault that halts a
thread and the busy flags, copied from ``ccx_cluster``), and compares every signal that leaves that region
for the rest of the cluster in every cycle. Everything else of the cluster is a free input, common to both.
Both copies start from the same state, any one, because RR and EX are compared before a reset could reach
them. The invariants let thread 0's scoreboard and ready flag differ only while it is halted. A mutation of
the next line, whose flag does leave the region, is this harness's negative case.

Bank macro 2 read in every cycle (``bank_391``). Macro 2 of the mutant reads whenever it is not written, so
its output register changes in idle cycles. B1 compares a row only after a read that the original makes too,
and the rows that B1 takes without such a read (a remote request, a replay that failed) reach no output. The
proof replaces the macros with a model whose read word is any value that the harness picks, one per macro and
cycle, the same in both copies (``formal/mutants/fakeram_256x64_free.sv``). That stands for any memory
content, because the harness also asserts that both copies write the same rows and that the mutant makes
every read of the original at the same address and in the same cycle. Every bank output is compared in every
cycle, from independent start states. The inputs keep one rule of the specification (section Cache bank): at
most eight fill commands are sent to a bank that it has not answered. Without it a full command queue could
be overwritten, and the proof needs the queue's head to hold still. There is no negative case for this
harness, because any mutation of the read enables acts only after the 256-cycle state sweep, beyond the reach
of a base-case trace of this size.

Miss buffer entry 3 without its reset opening (``miss_buffer_169``). Entry 3's line and request then keep
their value through a reset, but every use of an entry is qualified by its valid bit, which reset clears, and
an insert writes the entry before it is valid. Proved at every output in every cycle from independent start
states. The negative case, an entry 3 that inserts never write, fails at step 9.

Return buffer entry 2 (``return_buffer_63``). Out of reset the mutant's entry 2 takes ``rt_in_data`` in every
cycle. At the buffer's ports this is not equivalent: with two words queued and the head held, a valid head word
differs at step 19. In the complex that state cannot be reached, which ``return_buffer_63_complex`` proves.

The crossbar's output register loads only when it raises ``rt_in_valid``, so the mutant's entry 2 always
holds the last word that arrived. It differs from the original only if a word waits in entry 2 while another
arrives, which needs two queued words. A word is queued only when one arrives while the head is held, and
the writeback holds the head only on its livelock turn, at a count of eight, after which the count starts
again from zero. The five credits of output 7 (the buffer's five entries) are always somewhere in one loop:
the crossbar's counter, the returned-credit flop, the grant stage, the output register, the buffer's head
and queue, and the buffer's credit flop. When a word is queued behind the head, three credits are outside
the buffer, and that is too few to keep a word arriving in every cycle. At most three more words arrive in a
row, so the queue empties long before the count reaches eight again.

The harness (``formal/mutants/return_path_proof.sv``) holds ``ccx_reset_ctrl``, the whole return crossbar
as the top instantiates it, and two copies of cluster 7's return buffer and writeback, one with the
mutation. Output 7's credit comes from the original copy. Everything else that drives these modules is a
free input: all eight crossbar inputs, the credits of the other seven outputs, and the ALU side of the
writeback. The first reset is held at the pin for two reset edges of the tile, and every later reset lasts at
least four cycles, as the interface requires. Every output of both buffers and both writebacks is compared
in every cycle after the first reset. The invariants that the induction proves with it are listed below.

+--------------------------------------------+----------------------------------------------------------+
| invariant                                  | holds                                                    |
+============================================+==========================================================+
| credits of output 7 in the loop = 5        | from any edge at which the crossbar and the tile are     |
|                                            | both in reset, and in every cycle that the tile runs     |
+--------------------------------------------+----------------------------------------------------------+
| queued words at most 1                     | while the tile runs                                      |
+--------------------------------------------+----------------------------------------------------------+
| with a word queued, livelock count plus    | while the tile runs                                      |
| words still to arrive in a row <= 8        |                                                          |
+--------------------------------------------+----------------------------------------------------------+
| a queued word in entry 2 equals the        | while the tile runs and no word arrives                  |
| crossbar's output register                 |                                                          |
+--------------------------------------------+----------------------------------------------------------+
| both copies hold the same state, entry 2   | after the first reset                                    |
| only while it holds a queued word          |                                                          |
+--------------------------------------------+----------------------------------------------------------+

The words still to arrive in a row are 0 without a word on the wire, 1 with a word on the wire and none
granted, 3 with both and a credit left in the counter or returned, and 2 otherwise. We found that bound by
enumerating the loop by hand in a small script over its counts (credits, flags, queue and livelock count): of
the 576 states with five credits, the 411 from which a second queued word cannot be reached are exactly the
states that the third line describes, and they are closed under every step. The invariants are inductive over
one clock edge, which matters because the harness's clock may pause for any number of solver steps.

The negative case, ``return_buffer_63_complex_entry0``, gives the same harness a buffer whose entry 0 is
written only in reset. It fails at step 13, on the invariant that entry 0 agrees in both copies, in the
cycle after the first word arrives (a bypassed word is still written into the entry). A separate run of the harness with the
added assertion that nothing is ever queued (not kept) failed at step 33: the free inputs reach the livelock
turn and queue a word, so the proof does cover stalls.

Reproducing
-----------

::

    taskset -c 14 make mutant-proofs
    taskset -c 14 python3 scripts/mutant_proofs.py bank_391      # one case

Each case's copy, harness, ``proof.sby``, SymbiYosys log and traces are in ``build/mutant_proofs/CASE/``.

Not done
--------

No bench test was added, and the RTL is unchanged. The sign-off mutants check does not read these proofs, so
its reports still list the five survivors. The request queue's consumer is covered by reasoning only, as
described above. The return path harness leaves the crossbar's inputs free and does not hold the banks to
their own input credits, which only widens what it covers. It assumes that resets after the first last at least
four cycles, and a reset of one cycle would indeed break the credit count. The loop enumeration that found the
queue bound was a check of our own and is not kept; the proof does not depend on it. The thread-state harness carries a copy of two pieces of ``ccx_cluster``
glue, which must be kept in step with it by hand.
