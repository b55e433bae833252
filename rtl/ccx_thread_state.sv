// Per-thread state of the barrel, with the instruction registers, scoreboards, outstanding load
// and store counts, halts and thread start. Each cycle it works out which threads can issue in
// the next one, so thread select reads only flops. A register-file write reaches the scoreboard a
// cycle later through the pending register, which the ready check reads as well.
module ccx_thread_state #(
  parameter int THREADS = ccx_pkg::THREADS
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [THREADS-1:0] grant,
  output logic [THREADS-1:0] ready,
  output logic [THREADS-1:0] halted,
  output logic [THREADS-1:0] thread_is_mem,
  output logic [THREADS-1:0] thread_wb_writer,
  output logic [31:0] issue_instr,
  output logic [29:0] issue_pc,
  output logic issue_writes_rd,
  output logic issue_wb_writer,
  output logic issue_is_mem,
  output logic [29:0] thread_pc [THREADS],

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
  input  logic [2:0] set_thread,
  input  logic [4:0] set_rd,
  input  logic restore_valid,
  input  logic [2:0] restore_thread,
  input  logic [4:0] restore_rd,

  input  logic count_up,
  input  logic [2:0] count_up_thread,
  input  logic count_down,
  input  logic [2:0] count_down_thread,

  input  logic pipe_halt,
  input  logic [2:0] pipe_halt_thread,
  input  logic return_halt,
  input  logic [2:0] return_halt_thread,

  input  logic start_valid,
  input  logic stop_valid,
  input  logic [2:0] packet_thread,
  input  logic [29:0] start_pc,
  input  logic [THREADS-1:0] thread_busy,
  output logic [THREADS-1:0] packet_touch,
  output logic [THREADS-1:0] start_done
);

  localparam int COUNT_WIDTH = 8;
  localparam logic [2:0] SLOT_GAP = 3'(THREADS - 1);

  logic [31:0] instr [THREADS];
  logic [THREADS-1:0] writes_rd;
  logic [THREADS-1:0] instr_valid;
  logic [THREADS-1:0] start_pending;
  logic [THREADS-1:0] start_here;
  logic [THREADS-1:0] stop_here;
  logic [THREADS-1:0] fetch_here;
  logic [THREADS-1:0] fetch_hit_here;
  logic [31:0] scoreboard [THREADS];

  logic [31:0] fetch_board;
  logic fetch_pending_hit;
  logic fetch_set_hit;
  logic fetched_ok;
  logic [THREADS-1:0] clears_set;
  logic issue_clears_set;
  logic pending_valid;
  logic [2:0] pending_thread;
  logic [4:0] pending_rd;

  // A register is ready if its bit is set, its write is being applied from the pending register,
  // or it is being written now
  function automatic logic register_ready(
    input logic [31:0] board,
    input logic [4:0] index,
    input logic pending_hit,
    input logic set_hit
  );
    register_ready = board[index] | (pending_hit && pending_rd == index) | (set_hit && set_rd == index);
  endfunction

  // Delayed scoreboard set. An issue that clears the same bit in the write's cycle cancels it,
  // because only a remote write can race an issue and the issuing instruction's write comes later.
  assign issue_clears_set = (grant & clears_set) != '0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_thread <= 3'd0;
      pending_rd <= 5'd0;
    end else begin
      pending_valid <= set_valid && !issue_clears_set;
      pending_thread <= set_thread;
      pending_rd <= set_rd;
    end
  end

  // Operand check of the instruction arriving from the instruction cache
  always_comb begin
    fetch_board = 32'd1;
    for (int t = 0; t < THREADS; t++) begin
      if (fetch_thread == 3'(t)) begin
        fetch_board = scoreboard[t];
      end
    end
  end

  assign fetch_pending_hit = pending_valid && pending_thread == fetch_thread;
  assign fetch_set_hit = set_valid && set_thread == fetch_thread;
  assign fetched_ok =
      (!fetch_uses_rs1 || register_ready(fetch_board, fetch_instr[19:15], fetch_pending_hit, fetch_set_hit))
      && (!fetch_uses_rs2 || register_ready(fetch_board, fetch_instr[24:20], fetch_pending_hit, fetch_set_hit))
      && (!fetch_writes_rd || register_ready(fetch_board, fetch_instr[11:7], fetch_pending_hit, fetch_set_hit));

  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    logic [31:0] instr_q;
    logic [29:0] pc_q;
    logic uses_rs1_q;
    logic uses_rs2_q;
    logic writes_rd_q;
    logic wb_writer_q;
    logic is_mem_q;
    logic waits_memory_q;
    logic write_enable;
    logic gated_clk;

    logic [31:1] board_q;
    logic [31:1] board_next;
    logic [COUNT_WIDTH-1:0] outstanding;
    logic [COUNT_WIDTH-1:0] outstanding_next;
    logic [2:0] slot_wait;
    logic [2:0] slot_next;
    logic pending_hit;
    logic set_hit;
    logic restore_hit;
    logic count_up_hit;
    logic count_down_hit;
    logic halt_hit;
    logic stored_ok;
    logic operands_ok;
    logic valid_next;
    logic waits_next;
    logic ready_next;

    assign start_here[t] = start_valid && packet_thread == 3'(t);
    assign stop_here[t] = stop_valid && packet_thread == 3'(t);
    assign packet_touch[t] = start_here[t] | stop_here[t];
    assign fetch_here[t] = fetch_accept && fetch_thread == 3'(t);
    assign fetch_hit_here[t] = fetch_here[t] & fetch_hit;

    // Instruction register
    assign write_enable = fetch_here[t] | start_here[t];

    ccx_clock_gate u_instr_gate (
      .clk(core_clk),
      .enable(write_enable | !rst_n),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    // A start packet writes the new PC at once, and later fetch results of the halted thread are dropped
    always_ff @(posedge gated_clk) begin
      instr_q <= fetch_instr;
      pc_q <= start_here[t] ? start_pc : fetch_pc;
      uses_rs1_q <= fetch_uses_rs1;
      uses_rs2_q <= fetch_uses_rs2;
      writes_rd_q <= fetch_writes_rd;
      wb_writer_q <= fetch_wb_writer;
      is_mem_q <= fetch_is_mem;
      waits_memory_q <= fetch_waits_memory;
    end

    assign instr[t] = instr_q;
    assign thread_pc[t] = pc_q;
    assign writes_rd[t] = writes_rd_q;
    assign thread_wb_writer[t] = wb_writer_q;
    assign thread_is_mem[t] = is_mem_q;

    // Scoreboard
    assign pending_hit = pending_valid && pending_thread == 3'(t);
    assign set_hit = set_valid && set_thread == 3'(t);
    assign restore_hit = restore_valid && restore_thread == 3'(t);
    assign clears_set[t] = writes_rd_q && set_thread == 3'(t) && instr_q[11:7] == set_rd;
    assign scoreboard[t] = {board_q, 1'b1};

    always_comb begin
      for (int r = 1; r < 32; r++) begin
        board_next[r] = start_done[t]
                      | ((board_q[r] | (pending_hit && pending_rd == 5'(r)) | (restore_hit && restore_rd == 5'(r)))
                         & !(grant[t] && writes_rd_q && instr_q[11:7] == 5'(r)));
      end
    end

    // Outstanding loads and stores
    assign count_up_hit = count_up && count_up_thread == 3'(t);
    assign count_down_hit = count_down && count_down_thread == 3'(t);
    assign outstanding_next = outstanding + COUNT_WIDTH'(count_up_hit) - COUNT_WIDTH'(count_down_hit);

    // Issue slot spacing
    assign slot_next = grant[t] ? SLOT_GAP : ((slot_wait != 3'd0) ? slot_wait - 3'd1 : 3'd0);

    // Ready next cycle
    assign valid_next = !start_done[t] && (fetch_hit_here[t] || (instr_valid[t] && !grant[t]));
    assign stored_ok = (!uses_rs1_q || register_ready(scoreboard[t], instr_q[19:15], pending_hit, set_hit))
                    && (!uses_rs2_q || register_ready(scoreboard[t], instr_q[24:20], pending_hit, set_hit))
                    && (!writes_rd_q || register_ready(scoreboard[t], instr_q[11:7], pending_hit, set_hit));
    assign operands_ok = fetch_hit_here[t] ? fetched_ok : stored_ok;
    assign waits_next = fetch_hit_here[t] ? fetch_waits_memory : waits_memory_q;
    assign ready_next = valid_next && operands_ok && slot_next == 3'd0 && (!waits_next || outstanding_next == '0);

    // Halt and start
    assign halt_hit = (pipe_halt && pipe_halt_thread == 3'(t)) || (return_halt && return_halt_thread == 3'(t));
    assign start_done[t] = start_pending[t] && !thread_busy[t] && outstanding == '0 && !packet_touch[t];

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        board_q <= '1;
        outstanding <= '0;
        slot_wait <= 3'd0;
        instr_valid[t] <= 1'b0;
        ready[t] <= 1'b0;
        halted[t] <= 1'b1;
        start_pending[t] <= 1'b0;
      end else begin
        board_q <= board_next;
        outstanding <= outstanding_next;
        slot_wait <= slot_next;
        instr_valid[t] <= valid_next;
        ready[t] <= ready_next;
        halted[t] <= packet_touch[t] | (!start_done[t] & (halted[t] | halt_hit));
        start_pending[t] <= start_here[t] | (!stop_here[t] & !start_done[t] & start_pending[t]);
      end
    end
  end

  // Granted thread's instruction
  always_comb begin
    issue_instr = 32'd0;
    issue_pc = 30'd0;
    issue_writes_rd = 1'b0;
    issue_wb_writer = 1'b0;
    issue_is_mem = 1'b0;
    for (int t = 0; t < THREADS; t++) begin
      issue_instr = issue_instr | ({32{grant[t]}} & instr[t]);
      issue_pc = issue_pc | ({30{grant[t]}} & thread_pc[t]);
      issue_writes_rd = issue_writes_rd | (grant[t] & writes_rd[t]);
      issue_wb_writer = issue_wb_writer | (grant[t] & thread_wb_writer[t]);
      issue_is_mem = issue_is_mem | (grant[t] & thread_is_mem[t]);
    end
  end

endmodule
