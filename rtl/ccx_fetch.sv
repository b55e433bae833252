// Instruction cache, line fill and per-thread fetch state. The next PC from EX reads the tag
// and data macros, and in WB/IF the tag is compared and the instruction predecoded for the
// thread's instruction register. A miss parks its thread and starts the cluster's one fill, whose
// sixteen IFETCH words are requested in thread-select cycles without a memory instruction,
// gathered in the fill register and written as four rows in cycles where nothing issues.
module ccx_fetch #(
  parameter int THREADS = ccx_pkg::THREADS
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic issue_valid,
  input  logic issue_is_mem,
  input  logic rq_ok,
  output logic fill_reserve,
  output logic issue_block,

  input  logic ex_valid,
  input  logic [2:0] ex_thread,
  input  logic [29:0] ex_fetch_address,
  input  logic ex_fetch_ok,

  output logic fill_request_valid,
  output logic [2:0] fill_request_thread,
  output logic [3:0] fill_request_index,
  output logic [29:0] fill_request_address,

  output logic refetch_fault,
  output logic [2:0] refetch_fault_thread,
  output logic [31:0] refetch_fault_pc,

  output logic fetch_accept,
  output logic fetch_hit,
  output logic [2:0] fetch_thread,
  output logic [29:0] fetch_pc,
  output logic [31:0] fetch_instr,
  output logic fetch_uses_rs1,
  output logic fetch_uses_rs2,
  output logic fetch_writes_rd,
  output logic fetch_wb_writer,
  output logic fetch_is_mem,
  output logic fetch_waits_memory,

  input  logic [THREADS-1:0] halted,
  input  logic [THREADS-1:0] packet_touch,
  input  logic [THREADS-1:0] start_done,
  input  logic [29:0] thread_pc [THREADS],
  output logic [THREADS-1:0] fetch_busy,

  input  logic fill_word_valid,
  input  logic [3:0] fill_word_index,
  input  logic [31:0] fill_word_data,
  input  logic fill_word_error,
  output logic fill_fault,
  output logic [2:0] fill_fault_thread,
  output logic [31:0] fill_fault_address,

  input  logic invalidate,
  output logic invalidate_done
);

  import ccx_pkg::*;

  logic [THREADS-1:0] need_fetch;
  logic [THREADS-1:0] fetch_wait;

  logic slot_rr_valid;
  logic slot_rr_row;
  logic [2:0] slot_rr_thread;
  logic [1:0] slot_rr_index;
  logic slot_ex_valid;
  logic slot_ex_row;
  logic [2:0] slot_ex_thread;
  logic [1:0] slot_ex_index;

  logic token_rr_valid;
  logic [3:0] token_rr_index;
  logic token_ex_valid;
  logic [3:0] token_ex_index;

  logic if_valid;
  logic [2:0] if_thread;
  logic [29:0] if_pc;

  logic sweep_active;
  logic [5:0] sweep_index;
  logic sweep_event;

  logic fill_busy;
  logic [25:0] fill_line;
  logic [2:0] fill_owner;
  logic fill_owner_valid;
  logic [4:0] fill_sent;
  logic [4:0] fill_received;
  logic fill_error;
  logic [3:0] fill_error_index;
  logic fill_stale;
  logic fill_data_ready;
  logic [2:0] fill_rows;
  logic [31:0] fill_word [16];

  logic slot_free;
  logic row_wanted;
  logic row_slot;
  logic refetch_slot;
  logic [THREADS-1:0] refetch_candidates;
  logic [THREADS-1:0] refetch_pick;
  logic [THREADS-1:0] refetch_grant;
  logic [2:0] refetch_thread;

  logic slot_refetch;
  logic slot_write;
  logic row_last;
  logic tag_write_row;
  logic [29:0] refetch_pc;
  logic refetch_window;
  logic fetch_read;
  logic [29:0] fetch_address;
  logic sweep_write;

  logic tag_enable;
  logic tag_write;
  logic [5:0] tag_address;
  logic [20:0] tag_write_data;
  logic [20:0] tag_read_data;
  logic data_enable;
  logic [7:0] data_address;
  logic [127:0] data_write_data;
  logic [127:0] data_read_data;

  logic if_halted;
  logic if_touched;
  logic miss;
  logic last_word;
  logic error_now;
  logic release_abort;
  logic release_stale;
  logic fill_release;
  logic start_fill;
  logic owner_touched;

  // Free thread-select cycles go to fill rows first, then to refetches
  assign issue_block = sweep_active;
  assign slot_free = !issue_valid && !sweep_active;
  assign row_wanted = fill_data_ready && !fill_stale && !fill_rows[2];
  assign refetch_candidates = need_fetch & ~halted;
  assign refetch_pick = refetch_candidates & (~refetch_candidates + 1'b1);
  assign row_slot = slot_free && row_wanted;
  assign refetch_slot = slot_free && !row_wanted && refetch_candidates != '0;
  assign refetch_grant = refetch_slot ? refetch_pick : '0;

  always_comb begin
    refetch_thread = 3'd0;
    for (int t = 0; t < THREADS; t++) begin
      if (refetch_pick[t]) begin
        refetch_thread = 3'(t);
      end
    end
  end

  // Fill requests ride in cycles whose issue is not a memory instruction
  assign fill_reserve = fill_busy && !fill_sent[4] && !issue_is_mem && rq_ok;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_rr_valid <= 1'b0;
      slot_rr_row <= 1'b0;
      slot_rr_thread <= 3'd0;
      slot_rr_index <= 2'd0;
      slot_ex_valid <= 1'b0;
      slot_ex_row <= 1'b0;
      slot_ex_thread <= 3'd0;
      slot_ex_index <= 2'd0;
      token_rr_valid <= 1'b0;
      token_rr_index <= 4'd0;
      token_ex_valid <= 1'b0;
      token_ex_index <= 4'd0;
    end else begin
      slot_rr_valid <= row_slot | refetch_slot;
      slot_rr_row <= row_slot;
      slot_rr_thread <= refetch_thread;
      slot_rr_index <= fill_rows[1:0];
      slot_ex_valid <= slot_rr_valid;
      slot_ex_row <= slot_rr_row;
      slot_ex_thread <= slot_rr_thread;
      slot_ex_index <= slot_rr_index;
      token_rr_valid <= fill_reserve;
      token_rr_index <= fill_sent[3:0];
      token_ex_valid <= token_rr_valid;
      token_ex_index <= token_rr_index;
    end
  end

  // IFETCH request in EX
  assign fill_request_valid = token_ex_valid;
  assign fill_request_thread = fill_owner;
  assign fill_request_index = token_ex_index;
  assign fill_request_address = {fill_line, token_ex_index};

  // Macro access in EX
  assign slot_refetch = slot_ex_valid && !slot_ex_row;
  assign slot_write = slot_ex_valid && slot_ex_row;
  assign row_last = slot_write && slot_ex_index == 2'd3;
  assign tag_write_row = slot_write && (slot_ex_index == 2'd0 || slot_ex_index == 2'd3);

  always_comb begin
    refetch_pc = 30'd0;
    for (int t = 0; t < THREADS; t++) begin
      if (slot_ex_thread == 3'(t)) begin
        refetch_pc = thread_pc[t];
      end
    end
  end

  assign refetch_window = refetch_pc[29:14] == WINDOW_BASE_HI;
  assign refetch_fault = slot_refetch && refetch_window;
  assign refetch_fault_thread = slot_ex_thread;
  assign refetch_fault_pc = {refetch_pc, 2'b00};

  assign fetch_read = ex_valid || slot_refetch;
  assign fetch_address = ex_valid ? ex_fetch_address : refetch_pc;
  assign sweep_write = sweep_active && !ex_valid && !slot_ex_valid;

  // The first row write clears the old tag and the last sets the new one, so no fetch sees a half-written line
  assign tag_enable = fetch_read || tag_write_row || sweep_write;
  assign tag_write = tag_write_row || sweep_write;
  assign tag_address = sweep_write ? sweep_index : (slot_write ? fill_line[5:0] : fetch_address[9:4]);
  assign tag_write_data = row_last ? {!(sweep_active || invalidate), fill_line[25:6]} : 21'd0;

  assign data_enable = fetch_read || slot_write;
  assign data_address = slot_write ? {fill_line[5:0], slot_ex_index} : fetch_address[9:2];

  always_comb begin
    data_write_data = 128'd0;
    for (int k = 0; k < 4; k++) begin
      if (slot_ex_index == 2'(k)) begin
        data_write_data = {fill_word[4*k+3], fill_word[4*k+2], fill_word[4*k+1], fill_word[4*k]};
      end
    end
  end

  ccx_sram_64x21 u_tag (
    .clk(core_clk),
    .enable(tag_enable),
    .write_enable(tag_write),
    .address(tag_address),
    .write_data(tag_write_data),
    .read_data(tag_read_data)
  );

  ccx_sram_256x128 u_data (
    .clk(core_clk),
    .enable(data_enable),
    .write_enable(slot_write),
    .address(data_address),
    .write_data(data_write_data),
    .read_data(data_read_data)
  );

  // WB/IF stage
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      if_valid <= 1'b0;
      if_thread <= 3'd0;
      if_pc <= 30'd0;
    end else begin
      if_valid <= (ex_valid && ex_fetch_ok) || (slot_refetch && !refetch_window);
      if_thread <= ex_valid ? ex_thread : slot_ex_thread;
      if_pc <= fetch_address;
    end
  end

  always_comb begin
    if_halted = 1'b0;
    if_touched = 1'b0;
    for (int t = 0; t < THREADS; t++) begin
      if (if_thread == 3'(t)) begin
        if_halted = halted[t];
        if_touched = packet_touch[t];
      end
    end
  end

  assign fetch_accept = if_valid && !if_halted && !if_touched;
  assign fetch_hit = tag_read_data[20] && tag_read_data[19:0] == if_pc[29:10];
  assign fetch_thread = if_thread;
  assign fetch_pc = if_pc;
  assign fetch_instr = data_read_data[32*if_pc[1:0] +: 32];
  assign miss = fetch_accept && !fetch_hit;

  ccx_predecode u_predecode (
    .instr(fetch_instr),
    .uses_rs1(fetch_uses_rs1),
    .uses_rs2(fetch_uses_rs2),
    .writes_rd(fetch_writes_rd),
    .wb_writer(fetch_wb_writer),
    .is_mem(fetch_is_mem),
    .waits_memory(fetch_waits_memory)
  );

  // Fill completion
  assign last_word = fill_word_valid && fill_received == 5'd15;
  assign error_now = fill_error || (fill_word_valid && fill_word_error);
  assign release_abort = last_word && (error_now || fill_stale);
  assign release_stale = fill_data_ready && fill_stale && !(slot_rr_valid && slot_rr_row) && !slot_write;
  assign fill_release = release_abort || release_stale || row_last;
  assign start_fill = miss && !fill_busy;

  assign fill_fault = release_abort && error_now && fill_owner_valid;
  assign fill_fault_thread = fill_owner;
  assign fill_fault_address = {fill_line, fill_error ? fill_error_index : fill_word_index, 2'b00};

  always_comb begin
    owner_touched = 1'b0;
    for (int t = 0; t < THREADS; t++) begin
      if (fill_owner == 3'(t)) begin
        owner_touched = packet_touch[t];
      end
    end
  end

  // Fill engine
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fill_busy <= 1'b0;
      fill_line <= 26'd0;
      fill_owner <= 3'd0;
      fill_owner_valid <= 1'b0;
      fill_sent <= 5'd0;
      fill_received <= 5'd0;
      fill_error <= 1'b0;
      fill_error_index <= 4'd0;
      fill_stale <= 1'b0;
      fill_data_ready <= 1'b0;
      fill_rows <= 3'd0;
    end else if (start_fill) begin
      fill_busy <= 1'b1;
      fill_line <= if_pc[29:4];
      fill_owner <= if_thread;
      fill_owner_valid <= 1'b1;
      fill_sent <= 5'd0;
      fill_received <= 5'd0;
      fill_error <= 1'b0;
      fill_error_index <= 4'd0;
      fill_stale <= 1'b0;
      fill_data_ready <= 1'b0;
      fill_rows <= 3'd0;
    end else begin
      if (fill_release) begin
        fill_busy <= 1'b0;
        fill_data_ready <= 1'b0;
      end

      if (fill_reserve) begin
        fill_sent <= fill_sent + 5'd1;
      end

      if (fill_word_valid) begin
        fill_received <= fill_received + 5'd1;
      end

      if (fill_word_valid && fill_word_error && !fill_error) begin
        fill_error <= 1'b1;
        fill_error_index <= fill_word_index;
      end

      if (last_word && !error_now && !fill_stale) begin
        fill_data_ready <= 1'b1;
      end

      if (row_slot) begin
        fill_rows <= fill_rows + 3'd1;
      end

      // Words read before an invalidate must not be installed
      if (invalidate && fill_busy) begin
        fill_stale <= 1'b1;
      end

      if (owner_touched) begin
        fill_owner_valid <= 1'b0;
      end
    end
  end

  // Fill register
  for (genvar w = 0; w < 16; w++) begin : g_fill_word
    logic gated_clk;

    ccx_clock_gate u_gate (
      .clk(core_clk),
      .enable((fill_word_valid && !fill_word_error && fill_word_index == 4'(w)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    logic [31:0] word;

    always_ff @(posedge gated_clk) begin
      word <= fill_word_data;
    end

    assign fill_word[w] = word;
  end

  // Per-thread fetch state
  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    logic miss_here;

    assign miss_here = miss && if_thread == 3'(t);
    assign fetch_busy[t] = (if_valid && if_thread == 3'(t))
                        || (slot_rr_valid && !slot_rr_row && slot_rr_thread == 3'(t))
                        || (slot_ex_valid && !slot_ex_row && slot_ex_thread == 3'(t));

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        need_fetch[t] <= 1'b0;
        fetch_wait[t] <= 1'b0;
      end else if (packet_touch[t]) begin
        need_fetch[t] <= 1'b0;
        fetch_wait[t] <= 1'b0;
      end else if (start_done[t]) begin
        need_fetch[t] <= 1'b1;
        fetch_wait[t] <= 1'b0;
      end else begin
        need_fetch[t] <= (need_fetch[t] && !refetch_grant[t]) || (fill_release && (fetch_wait[t] || miss_here));
        fetch_wait[t] <= !fill_release && (fetch_wait[t] || miss_here);
      end
    end
  end

  // Tag sweep after reset and on invalidate
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_index <= 6'd0;
      sweep_event <= 1'b0;
    end else if (invalidate) begin
      sweep_active <= 1'b1;
      sweep_index <= 6'd0;
      sweep_event <= 1'b1;
    end else if (sweep_write) begin
      sweep_index <= sweep_index + 6'd1;
      if (sweep_index == 6'd63) begin
        sweep_active <= 1'b0;
        sweep_event <= 1'b0;
      end
    end
  end

  assign invalidate_done = sweep_write && sweep_index == 6'd63 && sweep_event && !invalidate;

endmodule
