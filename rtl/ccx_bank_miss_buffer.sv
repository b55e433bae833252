// Bank miss buffer: requests waiting for their line, replayed oldest first
module ccx_bank_miss_buffer #(
  parameter int ENTRIES = 8,
  parameter int REST_W = 50
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic insert,
  input  logic [26:0] insert_line,
  input  logic [REST_W-1:0] insert_rest,

  input  logic remove,
  input  logic [$clog2(ENTRIES)-1:0] remove_slot,

  input  logic mark,
  input  logic mark_error,

  input  logic [26:0] lookup_line,
  output logic line_present,
  output logic line_waiting,

  input  logic exclude,
  input  logic [$clog2(ENTRIES)-1:0] exclude_slot,
  output logic replay_valid,
  output logic [$clog2(ENTRIES)-1:0] replay_slot,
  output logic replay_error,
  output logic [26:0] replay_line,
  output logic [REST_W-1:0] replay_rest,

  input  logic busy_macro_valid,
  input  logic [1:0] busy_macro,
  input  logic busy_index_valid,
  input  logic [9:0] busy_index,
  output logic replay_busy,

  input  logic [9:0] fill_index,
  output logic index_pending_next,

  output logic [$clog2(ENTRIES+1)-1:0] count
);

  localparam int SLOT_W = $clog2(ENTRIES);

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] error;
  logic [26:0] line [ENTRIES];
  logic [REST_W-1:0] rest [ENTRIES];

  // Age order, one bit for each pair i < j, set when entry i arrived before entry j
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  logic [PAIRS-1:0] older;

  function automatic int pair(input int i, input int j);
    return i * ENTRIES - i * (i + 1) / 2 + j - i - 1;
  endfunction

  function automatic logic is_older(input int i, input int j);
    if (i < j) begin
      return older[pair(i, j)];
    end
    return !older[pair(j, i)];
  endfunction

  // Line lookups
  logic [ENTRIES-1:0] line_match;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_match
    assign line_match[i] = valid[i] && line[i] == lookup_line;
  end

  assign line_present = |line_match;
  assign line_waiting = |(line_match & ~ready);

  // Free slot for an insert
  logic [ENTRIES-1:0] free_slot;

  always_comb begin
    logic found;
    found = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      free_slot[i] = !valid[i] && !found;
      found = found || !valid[i];
    end
  end

  // Oldest entry ready to replay
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] oldest;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      eligible[i] = valid[i] && ready[i] && !(exclude && exclude_slot == SLOT_W'(i));
    end
    for (int i = 0; i < ENTRIES; i++) begin
      oldest[i] = eligible[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i && eligible[j] && is_older(j, i)) begin
          oldest[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    replay_slot = '0;
    replay_error = 1'b0;
    replay_line = '0;
    replay_rest = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      replay_slot = replay_slot | ({SLOT_W{oldest[i]}} & SLOT_W'(i));
      replay_error = replay_error | (oldest[i] & error[i]);
      replay_line = replay_line | ({27{oldest[i]}} & line[i]);
      replay_rest = replay_rest | ({REST_W{oldest[i]}} & rest[i]);
    end
  end

  assign replay_valid = |eligible;

  // Row hazards of every entry, checked alongside the oldest-entry select. A failed entry reads no
  // row, so it is never held.
  logic [ENTRIES-1:0] entry_busy;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_busy
    assign entry_busy[i] = !error[i]
        && ((busy_macro_valid && line[i][9:8] == busy_macro) || (busy_index_valid && line[i][9:0] == busy_index));
  end

  assign replay_busy = |(oldest & entry_busy);

  // Entry state
  logic [ENTRIES-1:0] replay_next;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic insert_here;
    logic remove_here;
    logic mark_here;
    logic entry_clk;
    logic [26:0] line_value;
    logic [REST_W-1:0] rest_value;

    assign insert_here = insert && free_slot[i];
    assign remove_here = remove && remove_slot == SLOT_W'(i);
    assign mark_here = mark && line_match[i] && !ready[i];
    assign replay_next[i] = (valid[i] && ready[i] && !remove_here) || mark_here;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[i] <= 1'b0;
        ready[i] <= 1'b0;
        error[i] <= 1'b0;
      end else if (insert_here) begin
        valid[i] <= 1'b1;
        ready[i] <= 1'b0;
        error[i] <= 1'b0;
      end else if (remove_here) begin
        valid[i] <= 1'b0;
      end else if (mark_here) begin
        ready[i] <= 1'b1;
        error[i] <= mark_error;
      end
    end

    ccx_clock_gate u_gate (
      .clk(clk),
      .enable(insert_here || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        line_value <= '0;
        rest_value <= '0;
      end else begin
        line_value <= insert_line;
        rest_value <= insert_rest;
      end
    end

    assign line[i] = line_value;
    assign rest[i] = rest_value;

    // A new entry is younger than every entry already present
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_age
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          older[pair(i, j)] <= 1'b0;
        end else if (insert && free_slot[j]) begin
          older[pair(i, j)] <= 1'b1;
        end else if (insert && free_slot[i]) begin
          older[pair(i, j)] <= 1'b0;
        end
      end
    end
  end

  // Replays of the fill index pending in the next cycle, so that the fill select starts from a flop
  logic [ENTRIES-1:0] index_match;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_index
    assign index_match[i] = line[i][9:0] == fill_index;
  end

  assign index_pending_next = |(replay_next & index_match);

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (insert && !remove) begin
      count <= count + 1'b1;
    end else if (remove && !insert) begin
      count <= count - 1'b1;
    end
  end

endmodule
