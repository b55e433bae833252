// Thread state, thread select, RR and EX of a cluster, with the cluster's glue between them (copied from
// ccx_cluster: the EX fault that halts a thread, and the threads with work in flight). The mutant copy
// uses the mutated thread state. Everything that the rest of the cluster drives is an input here.
module pipeline_region #(
  parameter bit MUTANT = 1'b0
) (
  input  logic core_clk,
  input  logic rst_n,

  input  logic fetch_accept,
  input  logic fetch_hit,
  input  logic [2:0] fetch_thread,
  input  logic [29:0] fetch_pc,
  input  logic [31:0] fetch_instr,
  input  logic fetch_uses_rs1,
  input  logic fetch_uses_rs2,
  input  logic fetch_writes_rd,
  input  logic fetch_wb_writer,
  input  logic fetch_is_mem,
  input  logic fetch_waits_memory,
  input  logic set_valid,
  input  logic [2:0] write_thread,
  input  logic [4:0] write_rd,
  input  logic count_down,
  input  logic [2:0] count_down_thread,
  input  logic refetch_fault,
  input  logic [2:0] refetch_fault_thread,
  input  logic late_fault,
  input  logic [2:0] late_fault_thread,
  input  logic start_valid,
  input  logic stop_valid,
  input  logic [2:0] packet_thread,
  input  logic [29:0] start_pc,
  input  logic [3:0] fetch_busy,
  input  logic [3:0] writeback_busy,
  input  logic rq_ok,
  input  logic wb_ok,
  input  logic issue_block,
  input  logic [63:0] rs1_row,
  input  logic [63:0] rs2_row,

  output logic [627:0] leaving
);

  localparam int THREADS = 4;

  logic [THREADS-1:0] ready;
  logic [THREADS-1:0] halted;
  logic [THREADS-1:0] thread_is_mem;
  logic [THREADS-1:0] thread_wb_writer;
  logic [31:0] issue_instr;
  logic [29:0] issue_pc;
  logic issue_writes_rd;
  logic issue_wb_writer;
  logic issue_is_mem;
  logic [29:0] thread_pc [THREADS];
  logic [THREADS-1:0] packet_touch;
  logic [THREADS-1:0] start_done;
  logic [THREADS-1:0] thread_busy;
  logic [THREADS-1:0] grant;
  logic issue_valid;
  logic [2:0] issue_thread;

  logic rr_valid;
  logic [2:0] rr_thread;
  logic rr_wb_writer;
  logic [4:0] rr_rd;
  logic rr_writes_rd;
  logic [29:0] rr_pc;
  logic [31:0] alu_a;
  logic [31:0] alu_b;
  logic [31:0] target;
  logic [29:0] sequential;
  logic taken;
  logic [3:0] alu_operation;
  logic [2:0] funct3;
  logic is_load;
  logic is_store;
  logic is_illegal;
  logic is_ecall;
  logic is_ebreak;

  logic ex_valid;
  logic [2:0] ex_thread;
  logic ex_wb_writer;
  logic [29:0] fetch_address;
  logic fetch_ok;
  logic request_valid;
  logic [2:0] request_op;
  logic [4:0] request_rd;
  logic [3:0] request_byte_enable;
  logic [29:0] request_address;
  logic [31:0] request_data;
  logic request_release;
  logic count_up;
  logic restore_valid;
  logic [4:0] restore_rd;
  logic fault_valid;
  logic [3:0] fault_cause;
  logic [31:0] fault_value;
  logic wb_valid;
  logic [2:0] wb_thread;
  logic [4:0] wb_rd;
  logic [31:0] wb_data;

  logic pipe_fault;
  logic [2:0] pipe_fault_thread;

  // Thread state, the original or the mutant
  if (MUTANT) begin : g_state
    ccx_thread_state_mutant #(.THREADS(THREADS)) u_thread_state (.*, .scan_en(1'b0),
      .set_thread(write_thread), .set_rd(write_rd), .restore_thread(ex_thread), .count_up_thread(ex_thread),
      .pipe_halt(pipe_fault), .pipe_halt_thread(pipe_fault_thread), .return_halt(late_fault),
      .return_halt_thread(late_fault_thread));
  end else begin : g_state
    ccx_thread_state #(.THREADS(THREADS)) u_thread_state (.*, .scan_en(1'b0),
      .set_thread(write_thread), .set_rd(write_rd), .restore_thread(ex_thread), .count_up_thread(ex_thread),
      .pipe_halt(pipe_fault), .pipe_halt_thread(pipe_fault_thread), .return_halt(late_fault),
      .return_halt_thread(late_fault_thread));
  end

  ccx_thread_select #(.THREADS(THREADS)) u_thread_select (.*);

  ccx_decode u_decode (.*, .scan_en(1'b0));

  ccx_execute u_execute (.*, .scan_en(1'b0));

  // Glue of ccx_cluster
  assign pipe_fault = fault_valid || refetch_fault;
  assign pipe_fault_thread = fault_valid ? ex_thread : refetch_fault_thread;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      thread_busy[t] = (rr_valid && rr_thread == 3'(t))
                    || (ex_valid && ex_thread == 3'(t))
                    || fetch_busy[t]
                    || writeback_busy[t];
    end
  end

  // What the rest of the cluster reads. issue_writes_rd, rr_writes_rd and restore_valid stay inside.
  assign leaving = {halted, thread_is_mem, thread_wb_writer, issue_instr, issue_pc, issue_wb_writer, issue_is_mem,
                    thread_pc[0], thread_pc[1], thread_pc[2], thread_pc[3], packet_touch, start_done,
                    grant, issue_valid, issue_thread,
                    rr_valid, rr_thread, rr_wb_writer, rr_rd, rr_pc, alu_a, alu_b, target, sequential, taken,
                    alu_operation, funct3, is_load, is_store, is_illegal, is_ecall, is_ebreak,
                    ex_valid, ex_thread, ex_wb_writer, fetch_address, fetch_ok, request_valid, request_op,
                    request_rd, request_byte_enable, request_address, request_data, request_release, count_up,
                    restore_rd, fault_valid, fault_cause, fault_value, wb_valid, wb_thread, wb_rd, wb_data};

endmodule

// The pipeline region against its mutant. Both copies start from the same state, any one, see one reset
// cycle and then any inputs, with reset free again. Every signal that leaves the region is compared in
// every cycle. A common start is needed because the mutation is in the thread state and reaches EX only
// two stages later, so with separate power-up states RR and EX would be compared before the reset has
// reached them.
module thread_state_proof (
  input  logic rst_n,
  input  logic fetch_accept,
  input  logic fetch_hit,
  input  logic [2:0] fetch_thread,
  input  logic [29:0] fetch_pc,
  input  logic [31:0] fetch_instr,
  input  logic fetch_uses_rs1,
  input  logic fetch_uses_rs2,
  input  logic fetch_writes_rd,
  input  logic fetch_wb_writer,
  input  logic fetch_is_mem,
  input  logic fetch_waits_memory,
  input  logic set_valid,
  input  logic [2:0] write_thread,
  input  logic [4:0] write_rd,
  input  logic count_down,
  input  logic [2:0] count_down_thread,
  input  logic refetch_fault,
  input  logic [2:0] refetch_fault_thread,
  input  logic late_fault,
  input  logic [2:0] late_fault_thread,
  input  logic start_valid,
  input  logic stop_valid,
  input  logic [2:0] packet_thread,
  input  logic [29:0] start_pc,
  input  logic [3:0] fetch_busy,
  input  logic [3:0] writeback_busy,
  input  logic rq_ok,
  input  logic wb_ok,
  input  logic issue_block,
  input  logic [63:0] rs1_row,
  input  logic [63:0] rs2_row
);

  // Clock, first step and first reset
  (* gclk *) logic step;
  logic core_clk = 1'b0;
  logic first = 1'b1;
  logic reset_seen = 1'b0;

  always_ff @(posedge step) begin
    core_clk <= !core_clk;
    first <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    reset_seen <= reset_seen || !rst_n;
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

  // Both copies
  logic [627:0] gold_leaving;
  logic [627:0] mutant_leaving;

  pipeline_region #(.MUTANT(1'b0)) gold (.*, .leaving(gold_leaving));
  pipeline_region #(.MUTANT(1'b1)) mutant (.*, .leaving(mutant_leaving));

  always_comb begin
    if (reset_seen) begin
      assert (gold_leaving == mutant_leaving);
    end
  end

  // Invariants, and in the first step the common start. Thread 0's scoreboard and ready flag may differ
  // only while it is halted, and the mutant's writes_rd flags in RR and EX may be low where the original's
  // are high only for thread 0.
  `define SAME(name) \
    if (first) begin \
      assume (gold.name == mutant.name); \
    end else begin \
      assert (gold.name == mutant.name); \
    end

  always_comb begin
    begin
      `SAME(g_state.u_thread_state.pending_valid)
      `SAME(g_state.u_thread_state.pending_thread)
      `SAME(g_state.u_thread_state.pending_rd)
      `SAME(g_state.u_thread_state.instr_valid)
      `SAME(g_state.u_thread_state.start_pending)
      `SAME(g_state.u_thread_state.halted)
      `SAME(g_state.u_thread_state.ready[3:1])
      if (first || !gold.g_state.u_thread_state.halted[0]) begin
        `SAME(g_state.u_thread_state.ready[0])
        `SAME(g_state.u_thread_state.g_thread[0].board_q)
      end

      `SAME(u_thread_select.above_last)

      `SAME(u_decode.rr_valid)
      `SAME(u_decode.rr_thread)
      `SAME(u_decode.rr_wb_writer)
      `SAME(u_decode.instr)
      `SAME(u_decode.rr_pc)
      if (first) begin
        assume (mutant.u_decode.rr_writes_rd == gold.u_decode.rr_writes_rd);
      end else if (mutant.u_decode.rr_writes_rd != gold.u_decode.rr_writes_rd) begin
        assert (gold.u_decode.rr_writes_rd && gold.u_decode.rr_thread == 3'd0);
      end

      `SAME(u_execute.ex_valid)
      `SAME(u_execute.ex_thread)
      `SAME(u_execute.rd)
      `SAME(u_execute.ex_wb_writer)
      `SAME(u_execute.operation)
      `SAME(u_execute.function3)
      `SAME(u_execute.jump)
      `SAME(u_execute.load)
      `SAME(u_execute.store)
      `SAME(u_execute.illegal)
      `SAME(u_execute.ecall)
      `SAME(u_execute.ebreak)
      `SAME(u_execute.pc)
      `SAME(u_execute.a)
      `SAME(u_execute.b)
      `SAME(u_execute.address)
      `SAME(u_execute.next_sequential)
      `SAME(u_execute.wb_valid)
      `SAME(u_execute.wb_thread)
      `SAME(u_execute.wb_rd)
      `SAME(u_execute.wb_data)
      if (first) begin
        assume (mutant.u_execute.writes_rd == gold.u_execute.writes_rd);
      end else if (mutant.u_execute.writes_rd != gold.u_execute.writes_rd) begin
        assert (gold.u_execute.writes_rd && gold.u_execute.ex_thread == 3'd0);
      end
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_thread
    always_comb begin
      begin
        `SAME(g_state.u_thread_state.g_thread[t].instr_q)
        `SAME(g_state.u_thread_state.g_thread[t].pc_q)
        `SAME(g_state.u_thread_state.g_thread[t].uses_rs1_q)
        `SAME(g_state.u_thread_state.g_thread[t].uses_rs2_q)
        `SAME(g_state.u_thread_state.g_thread[t].writes_rd_q)
        `SAME(g_state.u_thread_state.g_thread[t].wb_writer_q)
        `SAME(g_state.u_thread_state.g_thread[t].is_mem_q)
        `SAME(g_state.u_thread_state.g_thread[t].waits_memory_q)
        `SAME(g_state.u_thread_state.g_thread[t].outstanding)
        `SAME(g_state.u_thread_state.g_thread[t].slot_wait)
        if (t != 0) begin
          `SAME(g_state.u_thread_state.g_thread[t].board_q)
        end
      end
    end
  end

endmodule
