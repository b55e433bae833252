// Cache bank: word k of every 32-byte line, with its tag and state, in four 256x64 macros.
// Each cycle B0 starts at most one op (a fill command, a miss-buffer replay or a new request), B1 compares
// the row it read and returns the result, and B2 writes the row back. Misses wait in the miss buffer and
// replay in arrival order once their line has been filled. A request reaching an empty input buffer reads
// its macro in the cycle it arrives, and is checked for row hazards one cycle later in B1.
module ccx_bank #(
  parameter int THREADS = ccx_pkg::THREADS
) (
  input  logic core_clk,
  input  logic tile_rst_n,
  input  logic [2:0] tile_id,
  input  logic scan_en,

  input  logic rq_in_valid,
  input  logic [79:0] rq_in_data,
  output logic rq_in_credit,

  output logic rt_out_valid,
  output logic [45:0] rt_out_data,
  input  logic rt_out_credit,

  output logic lf_miss_valid,
  output logic [26:0] lf_miss_line,
  input  logic lf_miss_credit,

  input  logic lf_fill_valid,
  input  logic [1:0] lf_fill_op,
  input  logic lf_fill_ro,
  input  logic [2:0] lf_fill_id,
  input  logic [26:0] lf_fill_line,
  input  logic [31:0] lf_fill_word,

  output logic lf_done_valid,
  output logic [2:0] lf_done_id,
  output logic lf_done_dirty,
  output logic [16:0] lf_done_tag,
  output logic [31:0] lf_done_word
);

  import ccx_pkg::*;

  // Buffer sizes and credits
  localparam int REQUEST_DEPTH = BANK_REQUEST_DEPTH;
  localparam int RETURN_CREDITS = RETURN_INPUT_DEPTH;
  localparam int RETURN_PENDING = 4;
  localparam int MISS_CREDITS = MISS_INPUT_DEPTH;
  localparam int MISS_ENTRIES = 8;

  localparam int MISS_SLOT_W = $clog2(MISS_ENTRIES);
  localparam int MISS_COUNT_W = $clog2(MISS_ENTRIES + 1);
  localparam int RETURN_COUNT_W = $clog2(RETURN_PENDING + 1);
  localparam int MISS_CREDIT_W = $clog2(MISS_CREDITS + 1);

  // Request as held in the bank. The bank bits of its address equal the tile number, so they are not kept.
  typedef struct packed {
    logic [26:0] line;
    logic [2:0] op;
    logic [2:0] source;
    logic [2:0] thread;
    logic [4:0] rd;
    logic [3:0] byte_enable;
    logic [31:0] data;
  } request_t;

  typedef struct packed {
    logic [1:0] op;
    logic read_only;
    logic [2:0] id;
    logic [26:0] line;
    logic [31:0] word;
  } fill_t;

  localparam int REQUEST_W = $bits(request_t);
  localparam int RQ_LINE_LO = RQ_ADDR_LO + 3;
  localparam int REST_W = REQUEST_W - 27;

  // Registered inputs
  logic [2:0] bank_id;
  logic miss_credit_returned;

  // The tile number is static, but we register it to keep the tile input rule
  always_ff @(posedge core_clk) begin
    if (!tile_rst_n) begin
      bank_id <= '0;
      miss_credit_returned <= 1'b0;
    end else begin
      bank_id <= tile_id;
      miss_credit_returned <= lf_miss_credit;
    end
  end

  // State sweep after reset
  logic sweep_active;
  logic [7:0] sweep_row;

  always_ff @(posedge core_clk) begin
    if (!tile_rst_n) begin
      sweep_active <= 1'b1;
      sweep_row <= '0;
    end else if (sweep_active) begin
      sweep_row <= sweep_row + 1'b1;
      sweep_active <= sweep_row != 8'hFF;
    end
  end

  // Pipeline state, declared ahead of its first use
  logic b1_valid;
  logic b1_fill;
  logic b1_replay;
  logic b1_speculative;
  logic b1_replay_error;
  logic [MISS_SLOT_W-1:0] b1_slot;
  request_t b1_request;
  logic [1:0] b1_fill_op;
  logic b1_fill_read_only;
  logic [2:0] b1_fill_id;

  logic b2_write;
  logic b2_may_write;
  logic b2_done;
  logic [9:0] b2_index;
  logic [50:0] b2_row_data;
  logic [2:0] b2_done_id;
  logic b2_done_dirty;
  logic [16:0] b2_old_tag;
  logic [31:0] b2_old_word;

  logic last_write_valid;
  logic [1:0] last_write_macro;

  logic b1_bounce;
  logic b1_may_write;
  logic replay_busy;

  // Request input buffer
  request_t arriving;
  request_t buffer_head;
  logic buffer_nonempty;
  logic bypass_open;
  logic issue_head;

  assign arriving = request_t'({rq_in_data[RQ_ADDR_HI:RQ_LINE_LO], rq_in_data[RQ_OP_HI:RQ_BE_LO], rq_in_data[RQ_DATA_HI:RQ_DATA_LO]});

  ccx_bank_input_queue #(
    .DEPTH(REQUEST_DEPTH),
    .WIDTH(REQUEST_W)
  ) u_request_buffer (
    .clk(core_clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .in_valid(rq_in_valid),
    .in_bypass(bypass_open),
    .in_data(arriving),
    .pop(issue_head),
    .head_valid(buffer_nonempty),
    .head_data(buffer_head)
  );

  // Hold register for a bypassed request that met a hazard
  logic hold_valid;
  request_t hold_request;
  logic issue_hold;
  logic hold_clk;

  always_ff @(posedge core_clk) begin
    if (!tile_rst_n) begin
      hold_valid <= 1'b0;
    end else if (b1_bounce) begin
      hold_valid <= 1'b1;
    end else if (issue_hold) begin
      hold_valid <= 1'b0;
    end
  end

  ccx_clock_gate u_hold_gate (
    .clk(core_clk),
    .enable(b1_bounce || !tile_rst_n),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!tile_rst_n) begin
      hold_request <= '0;
    end else begin
      hold_request <= b1_request;
    end
  end

  // Fill command queue
  fill_t fill_head;
  logic fill_present;
  logic issue_fill;

  ccx_bank_input_queue #(
    .DEPTH(LFQ_ENTRIES),
    .WIDTH($bits(fill_t))
  ) u_fill_queue (
    .clk(core_clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .in_valid(lf_fill_valid),
    .in_bypass(1'b0),
    .in_data({lf_fill_op, lf_fill_ro, lf_fill_id, lf_fill_line, lf_fill_word}),
    .pop(issue_fill),
    .head_valid(fill_present),
    .head_data(fill_head)
  );

  // Miss buffer
  logic miss_insert;
  logic miss_remove;
  logic miss_mark;
  logic line_present;
  logic line_waiting;
  logic replay_valid;
  logic [MISS_SLOT_W-1:0] replay_slot;
  logic replay_error;
  logic [26:0] replay_line;
  logic [REST_W-1:0] replay_rest;
  logic index_pending_next;
  logic [MISS_COUNT_W-1:0] miss_count;

  ccx_bank_miss_buffer #(
    .ENTRIES(MISS_ENTRIES),
    .REST_W(REST_W)
  ) u_miss_buffer (
    .clk(core_clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .insert(miss_insert),
    .insert_line(b1_request.line),
    .insert_rest(b1_request[REST_W-1:0]),
    .remove(miss_remove),
    .remove_slot(b1_slot),
    .mark(miss_mark),
    .mark_error(b1_fill_op == FILL_ERROR),
    .lookup_line(b1_request.line),
    .line_present(line_present),
    .line_waiting(line_waiting),
    .exclude(b1_valid && b1_replay),
    .exclude_slot(b1_slot),
    .replay_valid(replay_valid),
    .replay_slot(replay_slot),
    .replay_error(replay_error),
    .replay_line(replay_line),
    .replay_rest(replay_rest),
    .busy_macro_valid(b2_write),
    .busy_macro(b2_index[9:8]),
    .busy_index_valid(b1_may_write),
    .busy_index(b1_request.line[9:0]),
    .replay_busy(replay_busy),
    .fill_index(fill_head.line[9:0]),
    .index_pending_next(index_pending_next),
    .count(miss_count)
  );

  // Return queue
  logic return_valid;
  logic [45:0] return_word;
  logic [RETURN_COUNT_W-1:0] return_pending;

  ccx_bank_return_queue #(
    .PENDING(RETURN_PENDING),
    .CREDITS(RETURN_CREDITS),
    .WIDTH(RT_W)
  ) u_return_queue (
    .clk(core_clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .in_valid(return_valid),
    .in_capture(b1_valid && !b1_fill),
    .in_word(return_word),
    .credit(rt_out_credit),
    .out_valid(rt_out_valid),
    .out_data(rt_out_data),
    .pending_count(return_pending)
  );

  // B0: room for what the op in B1 may still claim
  logic [MISS_CREDIT_W-1:0] miss_credits;
  logic b1_may_return;
  logic b1_new_request;
  logic return_room;
  logic request_room;

  assign b1_may_return = b1_valid && !b1_fill;
  assign b1_new_request = b1_valid && !b1_fill && !b1_replay;
  assign b1_may_write = b1_valid && (b1_fill || b1_request.op == OP_STORE);
  assign return_room = return_pending + RETURN_COUNT_W'(b1_may_return) < RETURN_COUNT_W'(RETURN_PENDING);
  assign request_room = return_room
      && miss_count + MISS_COUNT_W'(b1_new_request) < MISS_COUNT_W'(MISS_ENTRIES)
      && miss_credits > MISS_CREDIT_W'(lf_miss_valid) + MISS_CREDIT_W'(b1_new_request);

  // B0: fill head, prepared a cycle ahead. A command is taken at the earliest in the second cycle that it
  // heads the queue, which keeps the queue select and the index compare off the macro pins.
  logic fill_ready;
  logic index_pending;
  logic [9:0] fill_index;

  always_ff @(posedge core_clk) begin
    if (!tile_rst_n) begin
      fill_ready <= 1'b0;
      index_pending <= 1'b0;
      fill_index <= '0;
    end else begin
      fill_ready <= fill_present && !issue_fill;
      index_pending <= index_pending_next;
      fill_index <= fill_head.line[9:0];
    end
  end

  // B0: candidates in priority order
  logic fill_turn;
  logic replay_turn;
  logic request_turn;
  logic hold_turn;
  logic head_turn;

  assign fill_turn = !sweep_active && fill_ready && !index_pending;
  assign replay_turn = !sweep_active && !fill_turn && replay_valid && return_room;
  assign request_turn = !sweep_active && !fill_turn && !replay_turn && request_room;
  assign hold_turn = request_turn && hold_valid;
  assign head_turn = request_turn && !hold_valid && buffer_nonempty;

  // A bounced request is older than anything that could bypass now. The hold register and the input
  // buffer are both empty in that cycle, so only the bypass needs to wait for it.
  assign bypass_open = request_turn && !hold_valid && !buffer_nonempty && !b1_bounce;

  // B0: row hazards, checked for every source in parallel. A write in B2 takes its macro, and an op
  // in B1 that may write its row makes a read of that row stale.
  logic hold_reads;
  logic head_reads;
  logic fill_busy;
  logic hold_busy;
  logic head_busy;

  function automatic logic row_busy(input logic [9:0] index);
    return (b2_write && b2_index[9:8] == index[9:8]) || (b1_may_write && b1_request.line[9:0] == index);
  endfunction

  assign hold_reads = hold_request.op != OP_REMOTE;
  assign head_reads = buffer_head.op != OP_REMOTE;
  assign fill_busy = row_busy(fill_index);
  assign hold_busy = hold_reads && row_busy(hold_request.line[9:0]);
  assign head_busy = head_reads && row_busy(buffer_head.line[9:0]);

  logic issue_replay;
  logic issue_any;
  logic flop_turn;
  logic [7:0] flop_row;

  assign issue_fill = fill_turn && !fill_busy;
  assign issue_replay = replay_turn && !replay_busy;
  assign issue_hold = hold_turn && !hold_busy;
  assign issue_head = head_turn && !head_busy;
  assign issue_any = issue_fill || issue_replay || issue_hold || issue_head;

  // The row follows the turn alone, so the hazard checks only reach the macro enables
  assign flop_turn = fill_turn || replay_turn || hold_turn || head_turn;
  assign flop_row = ({8{fill_turn}} & fill_index[7:0])
      | ({8{replay_turn}} & replay_line[7:0])
      | ({8{hold_turn}} & hold_request.line[7:0])
      | ({8{head_turn}} & buffer_head.line[7:0]);

  // Request credit back to the top
  always_ff @(posedge core_clk) begin
    if (!tile_rst_n) begin
      rq_in_credit <= 1'b0;
    end else begin
      rq_in_credit <= issue_head || (bypass_open && rq_in_valid);
    end
  end

  // Macros
  logic [63:0] row_write_data;
  logic [3:0] macro_enable;
  logic [3:0] macro_write;
  logic [7:0] macro_address [4];
  logic [63:0] macro_read_data [4];

  assign row_write_data = sweep_active ? '0 : {13'd0, b2_row_data};

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic write_here;
    logic read_here;
    logic bypass_here;
    logic bypass_read;

    assign write_here = b2_write && b2_index[9:8] == 2'(m);
    assign read_here = (issue_fill && fill_index[9:8] == 2'(m))
        || (issue_replay && !replay_error && replay_line[9:8] == 2'(m))
        || (issue_hold && hold_reads && hold_request.line[9:8] == 2'(m))
        || (issue_head && head_reads && buffer_head.line[9:8] == 2'(m));
    assign bypass_here = bypass_open && !write_here;
    assign bypass_read = bypass_here && rq_in_valid && rq_in_data[RQ_LINE_LO + 8 +: 2] == 2'(m);

    assign macro_enable[m] = sweep_active || write_here || read_here || bypass_read;
    assign macro_write[m] = sweep_active || write_here;

    // One AND-OR level from rq_in to the macro pins
    assign macro_address[m] = ({8{sweep_active}} & sweep_row)
        | ({8{write_here}} & b2_index[7:0])
        | ({8{flop_turn && !write_here}} & flop_row)
        | ({8{bypass_here}} & rq_in_data[RQ_LINE_LO +: 8]);
  end

  ccx_sram_256x64 u_sram0 (
    .clk(core_clk),
    .enable(macro_enable[0]),
    .write_enable(macro_write[0]),
    .address(macro_address[0]),
    .write_data(row_write_data),
    .read_data(macro_read_data[0])
  );

  ccx_sram_256x64 u_sram1 (
    .clk(core_clk),
    .enable(macro_enable[1]),
    .write_enable(macro_write[1]),
    .address(macro_address[1]),
    .write_data(row_write_data),
    .read_data(macro_read_data[1])
  );

  ccx_sram_256x64 u_sram2 (
    .clk(core_clk),
    .enable(macro_enable[2]),
    .write_enable(macro_write[2]),
    .address(macro_address[2]),
    .write_data(row_write_data),
    .read_data(macro_read_data[2])
  );

  ccx_sram_256x64 u_sram3 (
    .clk(core_clk),
    .enable(macro_enable[3]),
    .write_enable(macro_write[3]),
    .address(macro_address[3]),
    .write_data(row_write_data),
    .read_data(macro_read_data[3])
  );

  // B1 register load
  request_t fill_request;
  request_t replay_request;
  request_t b1_next;
  logic b1_clk;

  assign fill_request = request_t'({fill_head.line, 18'd0, fill_head.word});
  assign replay_request = request_t'({replay_line, replay_rest});

  assign b1_next = ({REQUEST_W{fill_turn}} & fill_request)
      | ({REQUEST_W{replay_turn}} & replay_request)
      | ({REQUEST_W{hold_turn}} & hold_request)
      | ({REQUEST_W{head_turn}} & buffer_head)
      | ({REQUEST_W{bypass_open}} & arriving);

  always_ff @(posedge core_clk) begin
    if (!tile_rst_n) begin
      b1_valid <= 1'b0;
      b1_fill <= 1'b0;
      b1_replay <= 1'b0;
      b1_speculative <= 1'b0;
    end else begin
      b1_valid <= issue_any || (bypass_open && rq_in_valid);
      b1_fill <= fill_turn;
      b1_replay <= replay_turn;
      b1_speculative <= bypass_open;
    end
  end

  ccx_clock_gate u_b1_gate (
    .clk(core_clk),
    .enable(fill_turn || replay_turn || request_turn || !tile_rst_n),
    .test_enable(scan_en),
    .gated_clk(b1_clk)
  );

  always_ff @(posedge b1_clk) begin
    if (!tile_rst_n) begin
      b1_request <= '0;
      b1_replay_error <= 1'b0;
      b1_slot <= '0;
      b1_fill_op <= '0;
      b1_fill_read_only <= 1'b0;
      b1_fill_id <= '0;
    end else begin
      b1_request <= b1_next;
      b1_replay_error <= replay_error;
      b1_slot <= replay_slot;
      b1_fill_op <= fill_head.op;
      b1_fill_read_only <= fill_head.read_only;
      b1_fill_id <= fill_head.id;
    end
  end

  // B1: row compare
  logic [50:0] row;
  logic [31:0] row_word;
  logic [16:0] row_tag;
  logic [1:0] row_state;
  logic [16:0] b1_tag;
  logic line_valid;
  logic tag_match;
  logic line_hit;

  assign row = macro_read_data[b1_request.line[9:8]][50:0];
  assign row_word = row[ROW_WORD_HI:ROW_WORD_LO];
  assign row_tag = row[ROW_TAG_HI:ROW_TAG_LO];
  assign row_state = row[ROW_STATE_HI:ROW_STATE_LO];
  assign b1_tag = b1_request.line[26:10];
  assign line_valid = row_state != LINE_INVALID;
  assign tag_match = row_tag == b1_tag;
  assign line_hit = line_valid && tag_match;

  // B1: late hazard check of a bypassed request
  logic b1_reads;
  logic b1_active;

  assign b1_reads = b1_request.op != OP_REMOTE;
  assign b1_bounce = b1_valid && b1_speculative && b1_reads
      && ((last_write_valid && last_write_macro == b1_request.line[9:8])
          || (b2_may_write && b2_index == b1_request.line[9:0]));
  assign b1_active = b1_valid && !b1_bounce;

  // B1: request outcome
  logic is_request;
  logic is_remote;
  logic is_store;
  logic is_ifetch;
  logic to_miss_buffer;
  logic send_miss;
  logic served;
  logic failed;
  logic read_only;
  logic store_writes;

  assign is_request = !b1_fill && !b1_replay;
  assign is_remote = is_request && b1_request.op == OP_REMOTE;
  assign is_store = b1_request.op == OP_STORE;
  assign is_ifetch = b1_request.op == OP_IFETCH;

  // A request joins the entries of its line even on a hit, to keep the order per line
  assign to_miss_buffer = is_request && !is_remote && (line_present || !line_hit);
  assign send_miss = to_miss_buffer && !line_waiting;

  // A replay finds its line installed, because later fills to its index wait for it
  assign served = b1_replay || (is_request && !is_remote && !to_miss_buffer);
  assign failed = b1_replay && b1_replay_error;
  assign read_only = row_state == LINE_READ_ONLY;
  assign store_writes = served && !failed && is_store && !read_only;

  // B1: data of the return
  logic [1:0] byte_offset;
  logic [31:0] byte_address;
  logic [31:0] merged_word;
  logic [31:0] load_value;

  always_comb begin
    if (b1_request.byte_enable[0]) begin
      byte_offset = 2'd0;
    end else if (b1_request.byte_enable[1]) begin
      byte_offset = 2'd1;
    end else if (b1_request.byte_enable[2]) begin
      byte_offset = 2'd2;
    end else begin
      byte_offset = 2'd3;
    end
  end

  assign byte_address = {b1_request.line, bank_id, byte_offset};

  for (genvar k = 0; k < 4; k++) begin : g_merge
    assign merged_word[8*k +: 8] = b1_request.byte_enable[k] ? b1_request.data[8*k +: 8] : row_word[8*k +: 8];
  end

  always_comb begin
    logic [7:0] byte_value;
    logic [15:0] half_value;
    logic is_signed;

    is_signed = b1_request.op == OP_LOAD_SIGNED;
    half_value = b1_request.byte_enable[2] ? row_word[31:16] : row_word[15:0];
    byte_value = ({8{b1_request.byte_enable[0]}} & row_word[7:0])
        | ({8{b1_request.byte_enable[1]}} & row_word[15:8])
        | ({8{b1_request.byte_enable[2]}} & row_word[23:16])
        | ({8{b1_request.byte_enable[3]}} & row_word[31:24]);

    if (b1_request.byte_enable == 4'b1111) begin
      load_value = row_word;
    end else if (b1_request.byte_enable == 4'b0011 || b1_request.byte_enable == 4'b1100) begin
      load_value = {{16{is_signed && half_value[15]}}, half_value};
    end else begin
      load_value = {{24{is_signed && byte_value[7]}}, byte_value};
    end
  end

  logic [2:0] return_kind;
  logic [31:0] return_data;

  always_comb begin
    if (is_remote) begin
      return_kind = RT_REMOTE;
    end else if (failed) begin
      if (is_store) begin
        return_kind = RT_STORE_ERR;
      end else if (is_ifetch) begin
        return_kind = RT_IFETCH_ERR;
      end else begin
        return_kind = RT_LOAD_ERR;
      end
    end else if (is_store) begin
      return_kind = read_only ? RT_STORE_RO : RT_STORE_ACK;
    end else if (is_ifetch) begin
      return_kind = RT_IFETCH;
    end else begin
      return_kind = RT_LOAD;
    end
  end

  // Address-carrying kinds are decided from flops and the state bits only, which keeps the
  // tag compare out of the data select
  always_comb begin
    if (is_remote) begin
      return_data = b1_request.data;
    end else if (failed || (is_store && read_only)) begin
      return_data = byte_address;
    end else if (is_store) begin
      return_data = merged_word;
    end else begin
      return_data = load_value;
    end
  end

  // A remote write goes to cluster address[4:2], thread address[7:5], register address[12:8]
  assign return_valid = b1_active && (is_remote || served);
  assign return_word = is_remote
      ? {return_kind, bank_id, b1_request.line[2:0], b1_request.line[7:3], return_data}
      : {return_kind, b1_request.source, b1_request.thread, b1_request.rd, return_data};

  // B1: fill command outcome
  logic fill_install;
  logic fill_writes;
  logic fill_dirty;

  assign fill_install = b1_fill_op == FILL_INSTALL;

  always_comb begin
    case (b1_fill_op)
      FILL_INSTALL: begin
        fill_writes = !line_hit;
        fill_dirty = row_state == LINE_DIRTY && !tag_match;
      end
      FILL_FLUSH_LINE: begin
        fill_writes = line_hit;
        fill_dirty = row_state == LINE_DIRTY && tag_match;
      end
      FILL_FLUSH_INDEX: begin
        fill_writes = line_valid;
        fill_dirty = row_state == LINE_DIRTY;
      end
      default: begin
        fill_writes = 1'b0;
        fill_dirty = 1'b0;
      end
    endcase
  end

  // B1: miss buffer and miss port
  assign miss_insert = b1_active && to_miss_buffer;
  assign miss_remove = b1_active && b1_replay;
  assign miss_mark = b1_active && b1_fill && (fill_install || b1_fill_op == FILL_ERROR);

  always_ff @(posedge core_clk) begin
    if (!tile_rst_n) begin
      lf_miss_valid <= 1'b0;
      lf_miss_line <= '0;
      miss_credits <= MISS_CREDIT_W'(MISS_CREDITS);
    end else begin
      lf_miss_valid <= b1_active && send_miss;
      if (b1_valid && is_request) begin
        lf_miss_line <= b1_request.line;
      end
      miss_credits <= miss_credits - MISS_CREDIT_W'(lf_miss_valid) + MISS_CREDIT_W'(miss_credit_returned);
    end
  end

  // B2 register load
  logic [50:0] row_next;
  logic [1:0] install_state;
  logic b2_clk;

  assign install_state = b1_fill_read_only ? LINE_READ_ONLY : LINE_READ_WRITE;

  always_comb begin
    if (!b1_fill) begin
      row_next = {LINE_DIRTY, b1_tag, merged_word};
    end else if (fill_install) begin
      row_next = {install_state, b1_tag, b1_request.data};
    end else begin
      row_next = '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!tile_rst_n) begin
      b2_write <= 1'b0;
      b2_may_write <= 1'b0;
      b2_done <= 1'b0;
      last_write_valid <= 1'b0;
      last_write_macro <= '0;
    end else begin
      b2_write <= b1_active && (b1_fill ? fill_writes : store_writes);
      b2_may_write <= b1_may_write;
      b2_done <= b1_active && b1_fill;
      last_write_valid <= b2_write;
      last_write_macro <= b2_index[9:8];
    end
  end

  ccx_clock_gate u_b2_gate (
    .clk(core_clk),
    .enable(b1_may_write || !tile_rst_n),
    .test_enable(scan_en),
    .gated_clk(b2_clk)
  );

  always_ff @(posedge b2_clk) begin
    if (!tile_rst_n) begin
      b2_index <= '0;
      b2_row_data <= '0;
      b2_done_id <= '0;
      b2_done_dirty <= 1'b0;
      b2_old_tag <= '0;
      b2_old_word <= '0;
    end else begin
      b2_index <= b1_request.line[9:0];
      b2_row_data <= row_next;
      b2_done_id <= b1_fill_id;
      b2_done_dirty <= fill_dirty;
      b2_old_tag <= row_tag;
      b2_old_word <= row_word;
    end
  end

  // Done after the B2 write
  always_ff @(posedge core_clk) begin
    if (!tile_rst_n) begin
      lf_done_valid <= 1'b0;
      lf_done_id <= '0;
      lf_done_dirty <= 1'b0;
      lf_done_tag <= '0;
      lf_done_word <= '0;
    end else begin
      lf_done_valid <= b2_done;
      if (b2_done) begin
        lf_done_id <= b2_done_id;
        lf_done_dirty <= b2_done_dirty;
        lf_done_tag <= b2_old_tag;
        lf_done_word <= b2_old_word;
      end
    end
  end

endmodule
