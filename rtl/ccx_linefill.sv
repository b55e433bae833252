// Line-fill queue. Each of its eight entries either fetches one line over AXI and broadcasts it to
// the banks, or flushes one line or one index in every bank. The entry then collects the eight
// dones and writes the dirty words back as one two-beat burst before it is freed. Entries of one
// index run strictly in age order, so no read passes an older fill, flush or unacknowledged
// writeback of its index.
module ccx_linefill import ccx_pkg::*; #(
  parameter int MISS_DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic fifo_rst_n,
  input  logic mem_rst_n,
  input  logic scan_en,

  input  logic [CLUSTERS-1:0] miss_valid,
  input  logic [CLUSTERS-1:0][26:0] miss_line,
  output logic [CLUSTERS-1:0] miss_credit,

  output logic fill_valid,
  output logic [1:0] fill_op,
  output logic fill_ro,
  output logic [2:0] fill_id,
  output logic [26:0] fill_line,
  output logic [CLUSTERS-1:0][31:0] fill_word,

  input  logic [CLUSTERS-1:0] done_valid,
  input  logic [CLUSTERS-1:0][2:0] done_id,
  input  logic [CLUSTERS-1:0] done_dirty,
  input  logic [CLUSTERS-1:0][16:0] done_tag,
  input  logic [CLUSTERS-1:0][31:0] done_word,

  input  logic read_only_valid,
  input  logic [26:0] read_only_base,
  input  logic [26:0] read_only_limit,
  input  logic line_flush_valid,
  input  logic [26:0] line_flush_line,
  output logic line_flush_ready,
  input  logic cache_flush_valid,
  output logic cache_flush_ready,
  output logic event_valid,
  output logic [63:0] event_data,
  input  logic event_ready,

  output logic read_command_valid,
  input  logic read_command_ready,
  output logic [26:0] read_command_line,
  output logic write_command_valid,
  input  logic write_command_ready,
  output logic [37:0] write_command,
  input  logic read_beat_valid,
  output logic read_beat_ready,
  input  logic [128:0] read_beat,
  input  logic write_response_valid,
  output logic write_response_ready,
  input  logic write_response_error,

  input  logic [2:0] writeback_entry,
  output logic [255:0] writeback_words
);

  localparam int ENTRIES = LFQ_ENTRIES;
  localparam int ENTRY_BITS = $clog2(LFQ_ENTRIES);
  localparam int BANKS = CLUSTERS;
  localparam logic [9:0] LAST_INDEX = 10'd1023;

  typedef enum logic [2:0] {
    ENTRY_FREE,
    ENTRY_READ_READY,
    ENTRY_READ_SENT,
    ENTRY_COMMAND_READY,
    ENTRY_COLLECT,
    ENTRY_WRITE_READY,
    ENTRY_WRITE_SENT,
    ENTRY_FINISH
  } entry_state_t;

  typedef enum logic [1:0] {
    KIND_FILL,
    KIND_FLUSH_LINE,
    KIND_FLUSH_INDEX
  } entry_kind_t;

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_ALLOCATE,
    WALK_DRAIN
  } walk_state_t;

  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] vector);
    lowest = vector & (~vector + ENTRIES'(1));
  endfunction

  function automatic logic [ENTRY_BITS-1:0] encode(input logic [ENTRIES-1:0] one_hot);
    encode = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (one_hot[e]) begin
        encode = encode | ENTRY_BITS'(e);
      end
    end
  endfunction

  function automatic logic [ENTRIES-1:0] decode(input logic [ENTRY_BITS-1:0] index);
    decode = ENTRIES'(1) << index;
  endfunction

  // Field of the entry picked by a one-hot select
  function automatic logic [26:0] line_of(input logic [ENTRIES-1:0] one_hot, input logic [ENTRIES-1:0][26:0] lines);
    line_of = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      line_of = line_of | ({27{one_hot[e]}} & lines[e]);
    end
  endfunction

  function automatic logic [9:0] index_of(input logic [ENTRIES-1:0] one_hot, input logic [ENTRIES-1:0][9:0] indices);
    index_of = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      index_of = index_of | ({10{one_hot[e]}} & indices[e]);
    end
  endfunction

  function automatic logic [16:0] tag_of(input logic [ENTRIES-1:0] one_hot, input logic [ENTRIES-1:0][16:0] tags);
    tag_of = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      tag_of = tag_of | ({17{one_hot[e]}} & tags[e]);
    end
  endfunction

  function automatic logic [CLUSTERS-1:0] dirty_of(input logic [ENTRIES-1:0] one_hot, input logic [ENTRIES-1:0][CLUSTERS-1:0] masks);
    dirty_of = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      dirty_of = dirty_of | ({CLUSTERS{one_hot[e]}} & masks[e]);
    end
  endfunction

  // Entry fields, one-hot status and selects
  logic [ENTRIES-1:0][26:0] line;
  logic [ENTRIES-1:0][9:0] index;
  logic [ENTRIES-1:0][16:0] tag;
  logic [ENTRIES-1:0][BANKS-1:0] answered;
  logic [ENTRIES-1:0][BANKS-1:0] dirty;
  logic [ENTRIES-1:0][BANKS-1:0][31:0] words;
  logic [ENTRIES-1:0] occupied;
  logic [ENTRIES-1:0] fill_entry;
  logic [ENTRIES-1:0] flush_line_entry;
  logic [ENTRIES-1:0] flush_index_busy;
  logic [ENTRIES-1:0][BANKS-1:0] done_hit;
  logic [ENTRIES-1:0][BANKS-1:0] dirty_hit;

  logic [BANKS-1:0] miss_head_valid;
  logic [BANKS-1:0][26:0] miss_head_line;
  logic [BANKS-1:0] miss_grant;
  logic [26:0] selected_line;
  logic miss_load;
  logic lookup_valid;
  logic [BANKS-1:0] lookup_bank;
  logic [26:0] lookup_line;
  logic [ENTRIES-1:0] merge_hit;
  logic merge;
  logic any_free;
  logic [ENTRIES-1:0] new_entry;
  logic line_request;
  logic [26:0] line_request_line;
  logic flush_wanted;
  entry_kind_t flush_kind;
  logic [26:0] flush_line;
  logic miss_possible;
  logic flush_possible;
  logic miss_go;
  logic flush_go;
  logic port_turn;
  logic allocate;
  entry_kind_t allocate_kind;
  logic [26:0] allocate_line;
  logic [ENTRIES-1:0] tail_hit;

  walk_state_t walk_state;
  logic [9:0] walk_index;

  logic [ENTRIES-1:0] read_eligible;
  logic [ENTRIES-1:0] read_pick;
  logic read_issue;
  logic [ENTRY_BITS:0] read_order_count;
  logic [ENTRY_BITS-1:0] read_head_id;
  logic [ENTRIES-1:0] read_head;
  logic [ENTRY_BITS:0] write_order_count;
  logic [ENTRY_BITS-1:0] write_head_id;
  logic [ENTRIES-1:0] write_head;

  logic beat_second;
  logic beat_error;
  logic [127:0] beat_words;
  logic beat_clk;
  logic first_beat;
  logic fill_ready;
  logic fill_error;
  logic fill_issue;
  logic install;
  logic [26:0] fill_entry_line;
  logic region_hit;

  logic [ENTRIES-1:0] command_eligible;
  logic [ENTRIES-1:0] command_pick;
  logic flush_issue;
  logic command_issue;
  logic [ENTRIES-1:0] command_entry;
  logic command_clk;
  logic word_clk;

  logic [ENTRIES-1:0] write_eligible;
  logic [ENTRIES-1:0] write_pick;
  logic write_issue;
  logic response_take;

  logic [ENTRIES-1:0] finish_eligible;
  logic [ENTRIES-1:0] finish_pick;
  logic finish_take;
  logic cache_done_take;
  logic event_free;
  logic write_error_take;
  logic read_error_take;
  logic event_load;
  logic [63:0] event_next;
  logic event_clk;

  logic [26:0] read_only_base_q;
  logic [26:0] read_only_limit_q;

  logic [BANKS-1:0] taken_valid;
  logic [BANKS-1:0][2:0] taken_id;
  logic [BANKS-1:0] taken_dirty;
  logic [BANKS-1:0][16:0] taken_tag;
  logic [BANKS-1:0][31:0] taken_word;

  // Done inputs
  // Every done is registered here before the entries see it. A done comes from any of the eight
  // tiles and decides the merge of a miss from another, whose credit goes back to that tile in the
  // same cycle, so without this stage the path crosses the spine twice. A bank's later miss still
  // reaches the lookup register a cycle after its done has been counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_valid <= '0;
      taken_id <= '0;
      taken_dirty <= '0;
    end else begin
      taken_valid <= done_valid;
      taken_id <= done_id;
      taken_dirty <= done_valid & done_dirty;
    end
  end

  for (genvar k = 0; k < BANKS; k++) begin : g_done_input
    logic done_clk;

    ccx_clock_gate u_gate (
      .clk(clk),
      .enable(done_valid[k] && done_dirty[k]),
      .test_enable(scan_en),
      .gated_clk(done_clk)
    );

    always_ff @(posedge done_clk) begin
      taken_tag[k] <= done_tag[k];
      taken_word[k] <= done_word[k];
    end
  end

  // Miss inputs
  for (genvar k = 0; k < BANKS; k++) begin : g_miss
    ccx_credit_buffer #(
      .WIDTH(27),
      .DEPTH(MISS_DEPTH),
      .BYPASS(1'b0)
    ) u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(miss_valid[k]),
      .in_data(miss_line[k]),
      .credit(miss_credit[k]),
      .head_valid(miss_head_valid[k]),
      .head_data(miss_head_line[k]),
      .pop(miss_load && miss_grant[k])
    );
  end

  // One bank's miss a cycle goes into the lookup register, where it is compared with the entries
  // in the next cycle
  ccx_rr_arbiter #(
    .N(BANKS)
  ) u_miss_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(miss_head_valid),
    .advance(miss_load),
    .grant(miss_grant)
  );

  always_comb begin
    selected_line = '0;
    for (int k = 0; k < BANKS; k++) begin
      selected_line = selected_line | ({27{miss_grant[k]}} & miss_head_line[k]);
    end
  end

  assign miss_load = miss_head_valid != '0 && (!lookup_valid || miss_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_bank <= '0;
      lookup_line <= '0;
    end else if (miss_load) begin
      lookup_valid <= 1'b1;
      lookup_bank <= miss_grant;
      lookup_line <= selected_line;
    end else if (miss_go) begin
      lookup_valid <= 1'b0;
    end
  end

  // Allocation port, shared round-robin by misses and flushes. A miss merges only into a fill of
  // the same line that its bank has not answered yet, and a done taken in this cycle already
  // counts as an answer.
  assign merge = merge_hit != '0;
  assign any_free = occupied != '1;
  assign new_entry = lowest(~occupied);
  assign flush_wanted = line_request || walk_state == WALK_ALLOCATE;
  assign flush_kind = entry_kind_t'(line_request ? KIND_FLUSH_LINE : KIND_FLUSH_INDEX);
  assign flush_line = line_request ? line_request_line : {17'd0, walk_index};
  assign miss_possible = lookup_valid && (merge || any_free);
  assign flush_possible = flush_wanted && any_free;
  assign miss_go = miss_possible && (port_turn || !flush_possible);
  assign flush_go = flush_possible && !miss_go;
  assign allocate = (miss_go && !merge) || flush_go;
  assign allocate_kind = entry_kind_t'(miss_go ? KIND_FILL : flush_kind);
  assign allocate_line = miss_go ? lookup_line : flush_line;

  // Line flush request register. The request comes from the router port at the west end, so it is
  // taken into a register here before it competes with the misses for the allocation port.
  assign line_flush_ready = !line_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_request <= 1'b0;
    end else if (line_flush_valid && !line_request) begin
      line_request <= 1'b1;
    end else if (flush_go && line_request) begin
      line_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (line_flush_valid && !line_request) begin
      line_request_line <= line_flush_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_turn <= 1'b1;
    end else if (miss_go) begin
      port_turn <= 1'b0;
    end else if (flush_go) begin
      port_turn <= 1'b1;
    end
  end

  // Cache flush walk over every index
  assign cache_flush_ready = walk_state == WALK_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
      walk_index <= '0;
    end else begin
      case (walk_state)
        WALK_IDLE: begin
          if (cache_flush_valid) begin
            walk_state <= WALK_ALLOCATE;
            walk_index <= '0;
          end
        end
        WALK_ALLOCATE: begin
          if (flush_go && !line_request) begin
            walk_index <= walk_index + 1'b1;
            if (walk_index == LAST_INDEX) begin
              walk_state <= WALK_DRAIN;
            end
          end
        end
        default: begin
          if (cache_done_take) begin
            walk_state <= WALK_IDLE;
          end
        end
      endcase
    end
  end

  // Read issue
  assign read_pick = lowest(read_eligible);
  assign read_command_valid = read_eligible != '0;
  assign read_command_line = line_of(read_pick, line);
  assign read_issue = read_command_valid && read_command_ready;

  // Reads and writes complete in issue order, so two small FIFOs name the entry of each response.
  // They clear with the AXI FIFOs on either reset.
  ccx_fifo #(
    .WIDTH(ENTRY_BITS),
    .DEPTH(ENTRIES)
  ) u_read_order (
    .clk(clk),
    .rst_n(fifo_rst_n),
    .scan_en(scan_en),
    .write(read_issue),
    .push(read_issue),
    .push_data(encode(read_pick)),
    .pop(fill_issue),
    .out_data(read_head_id),
    .count(read_order_count)
  );

  ccx_fifo #(
    .WIDTH(ENTRY_BITS),
    .DEPTH(ENTRIES)
  ) u_write_order (
    .clk(clk),
    .rst_n(fifo_rst_n),
    .scan_en(scan_en),
    .write(write_issue),
    .push(write_issue),
    .push_data(encode(write_pick)),
    .pop(response_take),
    .out_data(write_head_id),
    .count(write_order_count)
  );

  assign read_head = decode(read_head_id);
  assign write_head = decode(write_head_id);

  // Read beats: the first is held here, the second issues the fill
  assign first_beat = read_beat_valid && !beat_second;
  assign fill_ready = read_beat_valid && beat_second && read_order_count != '0;
  assign fill_error = beat_error || read_beat[128];
  assign fill_issue = fill_ready && (!fill_error || read_error_take);
  assign read_beat_ready = first_beat || fill_issue;

  always_ff @(posedge clk) begin
    if (!fifo_rst_n) begin
      beat_second <= 1'b0;
      beat_error <= 1'b0;
    end else if (first_beat) begin
      beat_second <= 1'b1;
      beat_error <= read_beat[128];
    end else if (fill_issue) begin
      beat_second <= 1'b0;
      beat_error <= 1'b0;
    end
  end

  ccx_clock_gate u_beat_gate (
    .clk(clk),
    .enable(first_beat || !rst_n),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_words <= read_beat[127:0];
  end

  // Flush commands go out in cycles with no fill
  assign command_pick = lowest(command_eligible);
  assign flush_issue = command_eligible != '0 && !fill_issue;
  assign command_issue = fill_issue || flush_issue;
  assign command_entry = fill_issue ? read_head : command_pick;
  assign install = fill_issue && !fill_error;
  assign fill_entry_line = line_of(read_head, line);
  assign region_hit = fill_entry_line >= read_only_base_q && fill_entry_line < read_only_limit_q;

  // Read-only region, applied to fills issued after it is set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_only_base_q <= '0;
      read_only_limit_q <= '0;
    end else if (read_only_valid) begin
      read_only_base_q <= read_only_base;
      read_only_limit_q <= read_only_limit;
    end
  end

  // Command broadcast to all banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= command_issue;
    end
  end

  ccx_clock_gate u_command_gate (
    .clk(clk),
    .enable(command_issue || !rst_n),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (!rst_n) begin
      fill_op <= FILL_INSTALL;
      fill_ro <= 1'b0;
      fill_id <= '0;
      fill_line <= '0;
    end else begin
      if (fill_issue) begin
        fill_op <= fill_error ? FILL_ERROR : FILL_INSTALL;
      end else if ((command_pick & flush_line_entry) != '0) begin
        fill_op <= FILL_FLUSH_LINE;
      end else begin
        fill_op <= FILL_FLUSH_INDEX;
      end
      fill_ro <= install && region_hit;
      fill_id <= encode(command_entry);
      fill_line <= line_of(command_entry, line);
    end
  end

  // Bank k takes word k: words 0 to 3 from the held first beat, 4 to 7 from the second
  ccx_clock_gate u_word_gate (
    .clk(clk),
    .enable(install || !rst_n),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    fill_word <= {read_beat[127:0], beat_words};
  end

  // Writeback issue
  assign write_pick = lowest(write_eligible);
  assign write_command_valid = write_eligible != '0;
  assign write_command = {tag_of(write_pick, tag), index_of(write_pick, index), dirty_of(write_pick, dirty), encode(write_pick)};
  assign write_issue = write_command_valid && write_command_ready;

  // Write responses
  assign response_take = write_response_valid
                      && write_order_count != '0
                      && (!write_response_error || write_error_take);
  assign write_response_ready = response_take;

  // Event register, one source a cycle: write error, read error, line flush done, cache flush done
  assign finish_pick = lowest(finish_eligible);
  assign event_free = !event_valid;
  assign write_error_take = event_free
                         && write_response_valid
                         && write_order_count != '0
                         && write_response_error;
  assign read_error_take = event_free && !write_error_take && fill_ready && fill_error;
  assign finish_take = event_free && !write_error_take && !read_error_take && finish_eligible != '0;
  assign cache_done_take = event_free
                        && !write_error_take
                        && !read_error_take
                        && finish_eligible == '0
                        && walk_state == WALK_DRAIN
                        && flush_index_busy == '0;
  assign event_load = write_error_take || read_error_take || finish_take || cache_done_take;

  always_comb begin
    if (write_error_take) begin
      event_next = {EVP_WRITE_ERROR, 28'd0, tag_of(write_head, tag), index_of(write_head, index), 5'd0};
    end else if (read_error_take) begin
      event_next = {EVP_READ_ERROR, 28'd0, fill_entry_line, 5'd0};
    end else if (finish_take) begin
      event_next = {EVP_INVALIDATE_DONE, PKT_LINE_FLUSH, 24'd0, line_of(finish_pick, line), 5'd0};
    end else begin
      event_next = {EVP_INVALIDATE_DONE, PKT_CACHE_FLUSH, 56'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else if (event_load) begin
      event_valid <= 1'b1;
    end else if (event_ready) begin
      event_valid <= 1'b0;
    end
  end

  ccx_clock_gate u_event_gate (
    .clk(clk),
    .enable(event_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_data <= event_next;
  end

  // Entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    entry_state_t state;
    entry_state_t state_next;
    entry_kind_t kind;
    logic depend_valid;
    logic [ENTRY_BITS-1:0] depend_id;
    logic tail;
    logic entry_clk;
    logic tag_clk;
    logic [16:0] tag_next;
    logic [28:0] stored_entry;
    logic [16:0] stored_tag;

    // Done decode
    for (genvar k = 0; k < BANKS; k++) begin : g_done
      assign done_hit[e][k] = taken_valid[k] && taken_id[k] == ENTRY_BITS'(e);
      assign dirty_hit[e][k] = done_hit[e][k] && taken_dirty[k];
    end

    // Status
    assign occupied[e] = state != ENTRY_FREE;
    assign fill_entry[e] = kind == KIND_FILL;
    assign flush_line_entry[e] = kind == KIND_FLUSH_LINE;
    assign flush_index_busy[e] = occupied[e] && kind == KIND_FLUSH_INDEX;
    assign read_eligible[e] = state == ENTRY_READ_READY && !depend_valid;
    assign command_eligible[e] = state == ENTRY_COMMAND_READY && !depend_valid;
    assign write_eligible[e] = state == ENTRY_WRITE_READY;
    assign finish_eligible[e] = state == ENTRY_FINISH;
    assign merge_hit[e] = occupied[e]
                       && fill_entry[e]
                       && line[e] == lookup_line
                       && ((answered[e] | done_hit[e]) & lookup_bank) == '0;

    // The new entry waits for the youngest older entry of its index, until that one is seen free
    assign tail_hit[e] = occupied[e] && tail && index[e] == allocate_line[9:0];

    // After a mem reset the AXI side has lost every transaction, so an entry that was waiting on
    // one goes back to issue it again
    always_comb begin
      state_next = state;
      case (state)
        ENTRY_FREE: begin
          if (allocate && new_entry[e]) begin
            if (allocate_kind == KIND_FILL) begin
              state_next = ENTRY_READ_READY;
            end else begin
              state_next = ENTRY_COMMAND_READY;
            end
          end
        end
        ENTRY_READ_READY: begin
          if (read_issue && read_pick[e]) begin
            state_next = ENTRY_READ_SENT;
          end
        end
        ENTRY_READ_SENT: begin
          if (!mem_rst_n) begin
            state_next = ENTRY_READ_READY;
          end else if (fill_issue && read_head[e]) begin
            state_next = ENTRY_COLLECT;
          end
        end
        ENTRY_COMMAND_READY: begin
          if (flush_issue && command_pick[e]) begin
            state_next = ENTRY_COLLECT;
          end
        end
        ENTRY_COLLECT: begin
          if (answered[e] == '1) begin
            if (dirty[e] != '0) begin
              state_next = ENTRY_WRITE_READY;
            end else if (flush_line_entry[e]) begin
              state_next = ENTRY_FINISH;
            end else begin
              state_next = ENTRY_FREE;
            end
          end
        end
        ENTRY_WRITE_READY: begin
          if (write_issue && write_pick[e]) begin
            state_next = ENTRY_WRITE_SENT;
          end
        end
        ENTRY_WRITE_SENT: begin
          if (!mem_rst_n) begin
            state_next = ENTRY_WRITE_READY;
          end else if (response_take && write_head[e] && flush_line_entry[e]) begin
            state_next = ENTRY_FINISH;
          end else if (response_take && write_head[e]) begin
            state_next = ENTRY_FREE;
          end
        end
        default: begin
          if (finish_take && finish_pick[e]) begin
            state_next = ENTRY_FREE;
          end
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= ENTRY_FREE;
        depend_valid <= 1'b0;
        depend_id <= '0;
        tail <= 1'b0;
        answered[e] <= '0;
        dirty[e] <= '0;
      end else begin
        state <= state_next;
        if (allocate && new_entry[e]) begin
          depend_valid <= tail_hit != '0;
          depend_id <= encode(tail_hit);
          tail <= 1'b1;
          answered[e] <= '0;
          dirty[e] <= '0;
        end else begin
          if (allocate && tail_hit[e]) begin
            tail <= 1'b0;
          end
          if (depend_valid && !occupied[depend_id]) begin
            depend_valid <= 1'b0;
          end
          answered[e] <= answered[e] | done_hit[e];
          dirty[e] <= dirty[e] | dirty_hit[e];
        end
      end
    end

    // Kind, line and tag are read only while the entry is occupied, and the tag only after a
    // dirty done has written it, so they carry no reset
    ccx_clock_gate u_entry_gate (
      .clk(clk),
      .enable((allocate && new_entry[e]) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_entry <= {allocate_kind, allocate_line};
    end

    assign kind = entry_kind_t'(stored_entry[28:27]);
    assign line[e] = stored_entry[26:0];
    assign index[e] = stored_entry[9:0];

    // Every dirty done of one command carries the same tag, since fills of an index are
    // serialized and every fill goes to all eight banks
    always_comb begin
      tag_next = '0;
      for (int k = 0; k < BANKS; k++) begin
        tag_next = tag_next | ({17{dirty_hit[e][k]}} & taken_tag[k]);
      end
    end

    ccx_clock_gate u_tag_gate (
      .clk(clk),
      .enable(dirty_hit[e] != '0 || !rst_n),
      .test_enable(scan_en),
      .gated_clk(tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      stored_tag <= tag_next;
    end

    assign tag[e] = stored_tag;

    // Writeback words, read by the AXI master on mem_clk between the write command and its B
    // response. They have no reset and their gates stay closed in reset, so a core reset cannot
    // change a word that mem_clk may still be taking.
    for (genvar k = 0; k < BANKS; k++) begin : g_word
      logic word_gate_clk;
      logic [31:0] stored_word;

      ccx_clock_gate u_gate (
        .clk(clk),
        .enable(dirty_hit[e][k]),
        .test_enable(scan_en),
        .gated_clk(word_gate_clk)
      );

      always_ff @(posedge word_gate_clk) begin
        stored_word <= taken_word[k];
      end

      assign words[e][k] = stored_word;
    end
  end

  always_comb begin
    writeback_words = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      writeback_words = writeback_words | ({256{writeback_entry == ENTRY_BITS'(e)}} & words[e]);
    end
  end

endmodule
