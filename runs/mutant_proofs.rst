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
| ccx_return_buffer.sv:63 (top)     | judged equivalent by reasoning      | open: not equivalent at the     |
|                                   |                                     | buffer's ports                  |
+-----------------------------------+-------------------------------------+---------------------------------+

The run of ``make mutant-proofs`` on commit 90431a7 (6 min 10 s on one core)::

    PASS  request_queue_117: proved by k-induction (depth 8, 4 s)
    PASS  request_queue_117_closed: counterexample as expected, request_queue_proof.sv:78.9-78.57 at step 3 (1 s)
    PASS  miss_buffer_169: proved by k-induction (depth 8, 11 s)
    PASS  miss_buffer_169_closed: counterexample as expected, miss_buffer_proof._witness_.check_2300 at step 9 (11 s)
    PASS  bank_391: proved by k-induction (depth 6, 112 s)
    PASS  thread_state_260: proved by k-induction (depth 8, 123 s)
    PASS  thread_state_261_wb_writer: counterexample as expected, thread_state_proof.sv:223.7-223.47 at step 7 (105 s)
    PASS  return_buffer_63: counterexample as expected, return_buffer_proof.sv:68.9-68.41 at step 19 (3 s)
    mutant proofs: 8 of 8 cases as expected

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
differs at step 19. Whether the cluster can reach that state is open. The write port stalls the head only on
the livelock turn, once in nine cycles at most, and the five credits of the return path cover one round trip,
so after a stall the sender should run out of credit and let the queue drain before the next one. A copy of
the bench with a probe in the buffer (built once and not kept) found at most one queued word in runs
``remote``, ``stress``, ``workload`` and ``misses``, and never a queued word across an arrival. A proof
needs the writeback's livelock counter and the return crossbar's credits together with the buffer, and a test
cannot kill the mutant if that state is unreachable. Neither was done.

Reproducing
-----------

::

    taskset -c 14 make mutant-proofs
    taskset -c 14 python3 scripts/mutant_proofs.py bank_391      # one case

Each case's copy, harness, ``proof.sby``, SymbiYosys log and traces are in ``build/mutant_proofs/CASE/``.

Not done
--------

No bench test was added, and the RTL is unchanged. The sign-off mutants check does not read these proofs, so
its reports still list the five survivors. The request queue's consumer and the return buffer are covered by
reasoning only, as described above. The thread-state harness carries a copy of two pieces of ``ccx_cluster``
glue, which must be kept in step with it by hand.
