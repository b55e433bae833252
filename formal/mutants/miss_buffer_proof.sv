// The bank miss buffer against its mutant. Both copies start from any state, see one reset cycle and then
// any inputs, with reset free again. Every output is compared in every cycle.
module miss_buffer_proof (
  input  logic rst_n,
  input  logic insert,
  input  logic [26:0] insert_line,
  input  logic [49:0] insert_rest,
  input  logic remove,
  input  logic [2:0] remove_slot,
  input  logic mark,
  input  logic mark_error,
  input  logic [26:0] lookup_line,
  input  logic exclude,
  input  logic [2:0] exclude_slot,
  input  logic busy_macro_valid,
  input  logic [1:0] busy_macro,
  input  logic busy_index_valid,
  input  logic [9:0] busy_index,
  input  logic [9:0] fill_index
);

  // Clock and first reset
  (* gclk *) logic step;
  logic clk = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge step) begin
    clk <= !clk;
  end

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

  // Both copies, outputs packed in port order
  typedef struct packed {
    logic line_present;
    logic line_waiting;
    logic replay_valid;
    logic [2:0] replay_slot;
    logic replay_error;
    logic [26:0] replay_line;
    logic [49:0] replay_rest;
    logic replay_busy;
    logic index_pending_next;
    logic [3:0] count;
  } outputs_t;

  outputs_t gold_out;
  outputs_t mutant_out;

  ccx_bank_miss_buffer gold (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .insert(insert), .insert_line(insert_line), .insert_rest(insert_rest),
    .remove(remove), .remove_slot(remove_slot), .mark(mark), .mark_error(mark_error),
    .lookup_line(lookup_line), .line_present(gold_out.line_present), .line_waiting(gold_out.line_waiting),
    .exclude(exclude), .exclude_slot(exclude_slot),
    .replay_valid(gold_out.replay_valid), .replay_slot(gold_out.replay_slot),
    .replay_error(gold_out.replay_error), .replay_line(gold_out.replay_line),
    .replay_rest(gold_out.replay_rest),
    .busy_macro_valid(busy_macro_valid), .busy_macro(busy_macro),
    .busy_index_valid(busy_index_valid), .busy_index(busy_index), .replay_busy(gold_out.replay_busy),
    .fill_index(fill_index), .index_pending_next(gold_out.index_pending_next), .count(gold_out.count)
  );

  ccx_bank_miss_buffer_mutant mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .insert(insert), .insert_line(insert_line), .insert_rest(insert_rest),
    .remove(remove), .remove_slot(remove_slot), .mark(mark), .mark_error(mark_error),
    .lookup_line(lookup_line), .line_present(mutant_out.line_present), .line_waiting(mutant_out.line_waiting),
    .exclude(exclude), .exclude_slot(exclude_slot),
    .replay_valid(mutant_out.replay_valid), .replay_slot(mutant_out.replay_slot),
    .replay_error(mutant_out.replay_error), .replay_line(mutant_out.replay_line),
    .replay_rest(mutant_out.replay_rest),
    .busy_macro_valid(busy_macro_valid), .busy_macro(busy_macro),
    .busy_index_valid(busy_index_valid), .busy_index(busy_index), .replay_busy(mutant_out.replay_busy),
    .fill_index(fill_index), .index_pending_next(mutant_out.index_pending_next), .count(mutant_out.count)
  );

  always_comb begin
    if (reset_seen) begin
      assert (gold_out == mutant_out);
    end
  end

  // Invariants: the entry flags and age order agree, and a valid entry holds the same request in both
  `define ENTRY_AGREES(i) \
    assert (!gold.valid[i] || (gold.g_entry[i].line_value == mutant.g_entry[i].line_value \
                               && gold.g_entry[i].rest_value == mutant.g_entry[i].rest_value));

  always_comb begin
    if (reset_seen) begin
      assert (gold.valid == mutant.valid);
      assert (gold.ready == mutant.ready);
      assert (gold.error == mutant.error);
      assert (gold.older == mutant.older);
      assert (gold.count == mutant.count);
      `ENTRY_AGREES(0)
      `ENTRY_AGREES(1)
      `ENTRY_AGREES(2)
      `ENTRY_AGREES(3)
      `ENTRY_AGREES(4)
      `ENTRY_AGREES(5)
      `ENTRY_AGREES(6)
      `ENTRY_AGREES(7)
    end
  end

endmodule
