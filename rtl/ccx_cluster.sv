// The cluster is a barrel RV32I pipeline of THREADS threads (TS, RR, EX, WB/IF) with its register
// file, instruction cache, request queue to the request crossbar and return buffer from the
// return crossbar. This level only connects the stages.
module ccx_cluster #(
  parameter int THREADS = ccx_pkg::THREADS
) (
  input  logic core_clk,
  input  logic tile_rst_n,
  input  logic [2:0] tile_id,
  input  logic scan_en,

  output logic rq_out_valid,
  output logic [79:0] rq_out_data,
  input  logic rq_out_credit,

  input  logic rt_in_valid,
  input  logic [45:0] rt_in_data,
  output logic rt_in_credit,

  input  logic cfg_in_valid,
  input  logic [63:0] cfg_in_data,

  output logic evt_out_valid,
  output logic [38:0] evt_out_data,
  input  logic evt_out_credit
);

  import ccx_pkg::*;

  // Configuration
  logic [2:0] cluster_id;
  logic start_valid;
  logic stop_valid;
  logic [2:0] packet_thread;
  logic [29:0] start_pc;
  logic invalidate;

  // Thread state and select
  logic [THREADS-1:0] ready;
  logic [THREADS-1:0] halted;
  logic [THREADS-1:0] thread_is_mem;
  logic [THREADS-1:0] thread_wb_writer;
  logic [THREADS-1:0] grant;
  logic [THREADS-1:0] packet_touch;
  logic [THREADS-1:0] start_done;
  logic [THREADS-1:0] thread_busy;
  logic [THREADS-1:0] event_pending;
  logic [29:0] thread_pc [THREADS];
  logic issue_valid;
  logic [2:0] issue_thread;
  logic [31:0] issue_instr;
  logic [29:0] issue_pc;
  logic issue_writes_rd;
  logic issue_wb_writer;
  logic issue_is_mem;
  logic issue_block;
  logic rq_ok;
  logic wb_ok;

  // RR
  logic [63:0] rs1_row;
  logic [63:0] rs2_row;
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

  // EX and WB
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

  // Fetch
  logic fill_reserve;
  logic fill_request_valid;
  logic [2:0] fill_request_thread;
  logic [3:0] fill_request_index;
  logic [29:0] fill_request_address;
  logic refetch_fault;
  logic [2:0] refetch_fault_thread;
  logic [31:0] refetch_fault_pc;
  logic fetch_accept;
  logic fetch_hit;
  logic [2:0] fetch_thread;
  logic [29:0] fetch_pc;
  logic [31:0] fetch_instr;
  logic fetch_uses_rs1;
  logic fetch_uses_rs2;
  logic fetch_writes_rd;
  logic fetch_wb_writer;
  logic fetch_is_mem;
  logic fetch_waits_memory;
  logic [THREADS-1:0] fetch_busy;
  logic fill_fault;
  logic [2:0] fill_fault_thread;
  logic [31:0] fill_fault_address;
  logic invalidate_done;

  // Returns and write port
  logic head_valid;
  logic [2:0] head_kind;
  logic [2:0] head_thread;
  logic [4:0] head_rd;
  logic [31:0] head_value;
  logic head_pop;
  logic write_enable;
  logic [2:0] write_thread;
  logic [4:0] write_rd;
  logic [31:0] write_data;
  logic set_valid;
  logic count_down;
  logic [2:0] count_down_thread;
  logic return_fault;
  logic [2:0] return_fault_thread;
  logic [3:0] return_fault_cause;
  logic [31:0] return_fault_value;
  logic fill_word_valid;
  logic [3:0] fill_word_index;
  logic [31:0] fill_word_data;
  logic fill_word_error;
  logic [THREADS-1:0] writeback_busy;

  // Faults merged per source, since the two sources of each pair never fire together
  logic pipe_fault;
  logic [2:0] pipe_fault_thread;
  logic [3:0] pipe_fault_cause;
  logic [31:0] pipe_fault_value;
  logic late_fault;
  logic [2:0] late_fault_thread;
  logic [3:0] late_fault_cause;
  logic [31:0] late_fault_value;

  ccx_cluster_config #(
    .THREADS(THREADS)
  ) u_config (
    .core_clk(core_clk),
    .rst_n(tile_rst_n),
    .tile_id(tile_id),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_data(cfg_in_data),
    .cluster_id(cluster_id),
    .start_valid(start_valid),
    .stop_valid(stop_valid),
    .packet_thread(packet_thread),
    .start_pc(start_pc),
    .invalidate(invalidate)
  );

  ccx_thread_state #(
    .THREADS(THREADS)
  ) u_thread_state (
    .core_clk(core_clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .grant(grant),
    .ready(ready),
    .halted(halted),
    .thread_is_mem(thread_is_mem),
    .thread_wb_writer(thread_wb_writer),
    .issue_instr(issue_instr),
    .issue_pc(issue_pc),
    .issue_writes_rd(issue_writes_rd),
    .issue_wb_writer(issue_wb_writer),
    .issue_is_mem(issue_is_mem),
    .thread_pc(thread_pc),
    .fetch_accept(fetch_accept),
    .fetch_hit(fetch_hit),
    .fetch_thread(fetch_thread),
    .fetch_pc(fetch_pc),
    .fetch_instr(fetch_instr),
    .fetch_uses_rs1(fetch_uses_rs1),
    .fetch_uses_rs2(fetch_uses_rs2),
    .fetch_writes_rd(fetch_writes_rd),
    .fetch_wb_writer(fetch_wb_writer),
    .fetch_is_mem(fetch_is_mem),
    .fetch_waits_memory(fetch_waits_memory),
    .set_valid(set_valid),
    .set_thread(write_thread),
    .set_rd(write_rd),
    .restore_valid(restore_valid),
    .restore_thread(ex_thread),
    .restore_rd(restore_rd),
    .count_up(count_up),
    .count_up_thread(ex_thread),
    .count_down(count_down),
    .count_down_thread(count_down_thread),
    .pipe_halt(pipe_fault),
    .pipe_halt_thread(pipe_fault_thread),
    .return_halt(late_fault),
    .return_halt_thread(late_fault_thread),
    .start_valid(start_valid),
    .stop_valid(stop_valid),
    .packet_thread(packet_thread),
    .start_pc(start_pc),
    .thread_busy(thread_busy),
    .packet_touch(packet_touch),
    .start_done(start_done)
  );

  ccx_thread_select #(
    .THREADS(THREADS)
  ) u_thread_select (
    .core_clk(core_clk),
    .rst_n(tile_rst_n),
    .ready(ready),
    .halted(halted),
    .thread_is_mem(thread_is_mem),
    .thread_wb_writer(thread_wb_writer),
    .rq_ok(rq_ok),
    .wb_ok(wb_ok),
    .issue_block(issue_block),
    .grant(grant),
    .issue_valid(issue_valid),
    .issue_thread(issue_thread)
  );

  ccx_regfile u_regfile (
    .clk(core_clk),
    .read_enable(issue_valid),
    .rs1_address({issue_thread, issue_instr[19:16]}),
    .rs2_address({issue_thread, issue_instr[24:21]}),
    .rs1_row(rs1_row),
    .rs2_row(rs2_row),
    .write_enable(write_enable),
    .write_thread(write_thread),
    .write_rd(write_rd),
    .write_data(write_data)
  );

  ccx_decode u_decode (
    .core_clk(core_clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_thread(issue_thread),
    .issue_instr(issue_instr),
    .issue_pc(issue_pc),
    .issue_writes_rd(issue_writes_rd),
    .issue_wb_writer(issue_wb_writer),
    .rs1_row(rs1_row),
    .rs2_row(rs2_row),
    .rr_valid(rr_valid),
    .rr_thread(rr_thread),
    .rr_wb_writer(rr_wb_writer),
    .rr_rd(rr_rd),
    .rr_writes_rd(rr_writes_rd),
    .rr_pc(rr_pc),
    .alu_a(alu_a),
    .alu_b(alu_b),
    .target(target),
    .sequential(sequential),
    .taken(taken),
    .alu_operation(alu_operation),
    .funct3(funct3),
    .is_load(is_load),
    .is_store(is_store),
    .is_illegal(is_illegal),
    .is_ecall(is_ecall),
    .is_ebreak(is_ebreak)
  );

  ccx_execute u_execute (
    .core_clk(core_clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .rr_valid(rr_valid),
    .rr_thread(rr_thread),
    .rr_rd(rr_rd),
    .rr_writes_rd(rr_writes_rd),
    .rr_wb_writer(rr_wb_writer),
    .rr_pc(rr_pc),
    .alu_a(alu_a),
    .alu_b(alu_b),
    .target(target),
    .sequential(sequential),
    .taken(taken),
    .alu_operation(alu_operation),
    .funct3(funct3),
    .is_load(is_load),
    .is_store(is_store),
    .is_illegal(is_illegal),
    .is_ecall(is_ecall),
    .is_ebreak(is_ebreak),
    .ex_valid(ex_valid),
    .ex_thread(ex_thread),
    .ex_wb_writer(ex_wb_writer),
    .fetch_address(fetch_address),
    .fetch_ok(fetch_ok),
    .request_valid(request_valid),
    .request_op(request_op),
    .request_rd(request_rd),
    .request_byte_enable(request_byte_enable),
    .request_address(request_address),
    .request_data(request_data),
    .request_release(request_release),
    .count_up(count_up),
    .restore_valid(restore_valid),
    .restore_rd(restore_rd),
    .fault_valid(fault_valid),
    .fault_cause(fault_cause),
    .fault_value(fault_value),
    .wb_valid(wb_valid),
    .wb_thread(wb_thread),
    .wb_rd(wb_rd),
    .wb_data(wb_data)
  );

  ccx_fetch #(
    .THREADS(THREADS)
  ) u_fetch (
    .core_clk(core_clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_is_mem(issue_is_mem),
    .rq_ok(rq_ok),
    .fill_reserve(fill_reserve),
    .issue_block(issue_block),
    .ex_valid(ex_valid),
    .ex_thread(ex_thread),
    .ex_fetch_address(fetch_address),
    .ex_fetch_ok(fetch_ok),
    .fill_request_valid(fill_request_valid),
    .fill_request_thread(fill_request_thread),
    .fill_request_index(fill_request_index),
    .fill_request_address(fill_request_address),
    .refetch_fault(refetch_fault),
    .refetch_fault_thread(refetch_fault_thread),
    .refetch_fault_pc(refetch_fault_pc),
    .fetch_accept(fetch_accept),
    .fetch_hit(fetch_hit),
    .fetch_thread(fetch_thread),
    .fetch_pc(fetch_pc),
    .fetch_instr(fetch_instr),
    .fetch_uses_rs1(fetch_uses_rs1),
    .fetch_uses_rs2(fetch_uses_rs2),
    .fetch_writes_rd(fetch_writes_rd),
    .fetch_wb_writer(fetch_wb_writer),
    .fetch_is_mem(fetch_is_mem),
    .fetch_waits_memory(fetch_waits_memory),
    .halted(halted),
    .packet_touch(packet_touch),
    .start_done(start_done),
    .thread_pc(thread_pc),
    .fetch_busy(fetch_busy),
    .fill_word_valid(fill_word_valid),
    .fill_word_index(fill_word_index),
    .fill_word_data(fill_word_data),
    .fill_word_error(fill_word_error),
    .fill_fault(fill_fault),
    .fill_fault_thread(fill_fault_thread),
    .fill_fault_address(fill_fault_address),
    .invalidate(invalidate),
    .invalidate_done(invalidate_done)
  );

  ccx_request_queue u_request_queue (
    .core_clk(core_clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .cluster_id(cluster_id),
    .reserve(issue_is_mem || fill_reserve),
    .rq_ok(rq_ok),
    .memory_valid(request_valid),
    .memory_op(request_op),
    .memory_thread(ex_thread),
    .memory_rd(request_rd),
    .memory_byte_enable(request_byte_enable),
    .memory_address(request_address),
    .memory_data(request_data),
    .memory_release(request_release),
    .ifetch_valid(fill_request_valid),
    .ifetch_thread(fill_request_thread),
    .ifetch_index(fill_request_index),
    .ifetch_address(fill_request_address),
    .rq_out_valid(rq_out_valid),
    .rq_out_data(rq_out_data),
    .rq_out_credit(rq_out_credit)
  );

  ccx_return_buffer u_return_buffer (
    .core_clk(core_clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .rt_in_valid(rt_in_valid),
    .rt_in_data(rt_in_data),
    .rt_in_credit(rt_in_credit),
    .pop(head_pop),
    .head_valid(head_valid),
    .head_kind(head_kind),
    .head_thread(head_thread),
    .head_rd(head_rd),
    .head_value(head_value)
  );

  ccx_writeback #(
    .THREADS(THREADS)
  ) u_writeback (
    .core_clk(core_clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_kind(head_kind),
    .head_thread(head_thread),
    .head_rd(head_rd),
    .head_value(head_value),
    .head_pop(head_pop),
    .wb_valid(wb_valid),
    .wb_thread(wb_thread),
    .wb_rd(wb_rd),
    .wb_data(wb_data),
    .issue_wb_writer(issue_wb_writer),
    .rr_wb_writer(rr_valid && rr_wb_writer),
    .ex_wb_writer(ex_valid && ex_wb_writer),
    .wb_ok(wb_ok),
    .write_enable(write_enable),
    .write_thread(write_thread),
    .write_rd(write_rd),
    .write_data(write_data),
    .set_valid(set_valid),
    .count_down(count_down),
    .count_down_thread(count_down_thread),
    .return_fault(return_fault),
    .return_fault_thread(return_fault_thread),
    .return_fault_cause(return_fault_cause),
    .return_fault_value(return_fault_value),
    .fill_word_valid(fill_word_valid),
    .fill_word_index(fill_word_index),
    .fill_word_data(fill_word_data),
    .fill_word_error(fill_word_error),
    .writeback_busy(writeback_busy)
  );

  // EX and refetch faults share the EX slot
  assign pipe_fault = fault_valid || refetch_fault;
  assign pipe_fault_thread = fault_valid ? ex_thread : refetch_fault_thread;
  assign pipe_fault_cause = fault_valid ? fault_cause : CAUSE_ILLEGAL;
  assign pipe_fault_value = fault_valid ? fault_value : refetch_fault_pc;

  // A fill error ends on an IFETCH return, never on a load or store return
  assign late_fault = return_fault || fill_fault;
  assign late_fault_thread = return_fault ? return_fault_thread : fill_fault_thread;
  assign late_fault_cause = return_fault ? return_fault_cause : CAUSE_MEM_ERROR;
  assign late_fault_value = return_fault ? return_fault_value : fill_fault_address;

  ccx_cluster_events #(
    .THREADS(THREADS)
  ) u_events (
    .core_clk(core_clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .halted(halted),
    .pipe_fault(pipe_fault),
    .pipe_fault_thread(pipe_fault_thread),
    .pipe_fault_cause(pipe_fault_cause),
    .pipe_fault_value(pipe_fault_value),
    .return_fault(late_fault),
    .return_fault_thread(late_fault_thread),
    .return_fault_cause(late_fault_cause),
    .return_fault_value(late_fault_value),
    .invalidate_done(invalidate_done),
    .evt_out_valid(evt_out_valid),
    .evt_out_data(evt_out_data),
    .evt_out_credit(evt_out_credit),
    .event_pending(event_pending)
  );

  // Threads with work in flight or an event not yet sent, for thread start
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      thread_busy[t] = (rr_valid && rr_thread == 3'(t))
                    || (ex_valid && ex_thread == 3'(t))
                    || fetch_busy[t]
                    || writeback_busy[t]
                    || event_pending[t];
    end
  end

endmodule
