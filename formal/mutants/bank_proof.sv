// The cache bank against its mutant. Both copies start from any state, see one reset cycle and then any
// inputs, with reset free again. Every output is compared in every cycle.
//
// The macros return a value that the harness picks in each cycle, one for each macro and the same in
// both copies. That stands for any memory content as long as both copies write the same rows and every
// read of the original is made by the mutant too, at the same address in the same cycle. Both are
// asserted below, so two real memories with the same power-up content would return the same words.
module bank_proof (
  input  logic tile_rst_n,
  input  logic [2:0] tile_id,
  input  logic rq_in_valid,
  input  logic [79:0] rq_in_data,
  input  logic rt_out_credit,
  input  logic lf_miss_credit,
  input  logic lf_fill_valid,
  input  logic [1:0] lf_fill_op,
  input  logic lf_fill_ro,
  input  logic [2:0] lf_fill_id,
  input  logic [26:0] lf_fill_line,
  input  logic [31:0] lf_fill_word,
  input  logic [63:0] read_value [4]
);

  // Clock and first reset
  (* gclk *) logic step;
  logic core_clk = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge step) begin
    core_clk <= !core_clk;
  end

  always_ff @(posedge core_clk) begin
    reset_seen <= reset_seen || !tile_rst_n;
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!tile_rst_n);
    end
  end

  // The line-fill queue sends a bank at most eight fill commands that it has not answered, one for each
  // queue entry (specification, section Cache bank). That rule is the only one assumed of the inputs.
  logic [3:0] unanswered = '0;

  always_ff @(posedge core_clk) begin
    if (!tile_rst_n) begin
      unanswered <= '0;
    end else begin
      unanswered <= unanswered + 4'(lf_fill_valid) - 4'(gold.lf_done_valid);
    end
  end

  always_comb begin
    if (reset_seen && tile_rst_n && unanswered >= 4'd8) begin
      assume (!lf_fill_valid);
    end
  end

  // Both copies, outputs packed in port order
  typedef struct packed {
    logic rq_in_credit;
    logic rt_out_valid;
    logic [45:0] rt_out_data;
    logic lf_miss_valid;
    logic [26:0] lf_miss_line;
    logic lf_done_valid;
    logic [2:0] lf_done_id;
    logic lf_done_dirty;
    logic [16:0] lf_done_tag;
    logic [31:0] lf_done_word;
  } outputs_t;

  outputs_t gold_out;
  outputs_t mutant_out;

  ccx_bank gold (
    .core_clk(core_clk), .tile_rst_n(tile_rst_n), .tile_id(tile_id), .scan_en(1'b0),
    .rq_in_valid(rq_in_valid), .rq_in_data(rq_in_data), .rq_in_credit(gold_out.rq_in_credit),
    .rt_out_valid(gold_out.rt_out_valid), .rt_out_data(gold_out.rt_out_data), .rt_out_credit(rt_out_credit),
    .lf_miss_valid(gold_out.lf_miss_valid), .lf_miss_line(gold_out.lf_miss_line), .lf_miss_credit(lf_miss_credit),
    .lf_fill_valid(lf_fill_valid), .lf_fill_op(lf_fill_op), .lf_fill_ro(lf_fill_ro), .lf_fill_id(lf_fill_id),
    .lf_fill_line(lf_fill_line), .lf_fill_word(lf_fill_word),
    .lf_done_valid(gold_out.lf_done_valid), .lf_done_id(gold_out.lf_done_id),
    .lf_done_dirty(gold_out.lf_done_dirty), .lf_done_tag(gold_out.lf_done_tag),
    .lf_done_word(gold_out.lf_done_word)
  );

  ccx_bank_mutant mutant (
    .core_clk(core_clk), .tile_rst_n(tile_rst_n), .tile_id(tile_id), .scan_en(1'b0),
    .rq_in_valid(rq_in_valid), .rq_in_data(rq_in_data), .rq_in_credit(mutant_out.rq_in_credit),
    .rt_out_valid(mutant_out.rt_out_valid), .rt_out_data(mutant_out.rt_out_data), .rt_out_credit(rt_out_credit),
    .lf_miss_valid(mutant_out.lf_miss_valid), .lf_miss_line(mutant_out.lf_miss_line),
    .lf_miss_credit(lf_miss_credit),
    .lf_fill_valid(lf_fill_valid), .lf_fill_op(lf_fill_op), .lf_fill_ro(lf_fill_ro), .lf_fill_id(lf_fill_id),
    .lf_fill_line(lf_fill_line), .lf_fill_word(lf_fill_word),
    .lf_done_valid(mutant_out.lf_done_valid), .lf_done_id(mutant_out.lf_done_id),
    .lf_done_dirty(mutant_out.lf_done_dirty), .lf_done_tag(mutant_out.lf_done_tag),
    .lf_done_word(mutant_out.lf_done_word)
  );

  // Read values
  bind gold.u_sram0.u_macro read_source #(.MACRO(0)) u_source (.value(read_value));
  bind gold.u_sram1.u_macro read_source #(.MACRO(1)) u_source (.value(read_value));
  bind gold.u_sram2.u_macro read_source #(.MACRO(2)) u_source (.value(read_value));
  bind gold.u_sram3.u_macro read_source #(.MACRO(3)) u_source (.value(read_value));
  bind mutant.u_sram0.u_macro read_source #(.MACRO(0)) u_source (.value(read_value));
  bind mutant.u_sram1.u_macro read_source #(.MACRO(1)) u_source (.value(read_value));
  bind mutant.u_sram2.u_macro read_source #(.MACRO(2)) u_source (.value(read_value));
  bind mutant.u_sram3.u_macro read_source #(.MACRO(3)) u_source (.value(read_value));

  always_comb begin
    if (reset_seen) begin
      assert (gold_out == mutant_out);
    end
  end

  // Macro pins: the same writes, and every read of the original made by the mutant too
  `define PINS_AGREE(m) \
    if (gold.u_sram``m``.u_macro.ce_in) begin \
      assert (mutant.u_sram``m``.u_macro.ce_in); \
      assert (gold.u_sram``m``.u_macro.addr_in == mutant.u_sram``m``.u_macro.addr_in); \
      assert (gold.u_sram``m``.u_macro.we_in == mutant.u_sram``m``.u_macro.we_in); \
      if (gold.u_sram``m``.u_macro.we_in) begin \
        assert (gold.u_sram``m``.u_macro.wd_in == mutant.u_sram``m``.u_macro.wd_in); \
      end \
    end \
    if (mutant.u_sram``m``.u_macro.ce_in && mutant.u_sram``m``.u_macro.we_in) begin \
      assert (gold.u_sram``m``.u_macro.ce_in && gold.u_sram``m``.u_macro.we_in); \
    end

  always_comb begin
    if (reset_seen) begin
      `PINS_AGREE(0)
      `PINS_AGREE(1)
      `PINS_AGREE(2)
      `PINS_AGREE(3)
    end
  end

  // Invariants. A macro's read word agrees after a cycle in which the original enabled it; B2's row and
  // old word agree while they are used. Everything else agrees.
  logic [3:0] gold_enabled = '0;

  always_ff @(posedge core_clk) begin
    gold_enabled <= reset_seen ? gold.macro_enable : '0;
  end

  `define SAME(name) assert (gold.name == mutant.name);
  `define READ_AGREES(m) \
    if (gold_enabled[m]) begin \
      assert (gold.u_sram``m``.u_macro.rd_out == mutant.u_sram``m``.u_macro.rd_out); \
    end

  always_comb begin
    if (reset_seen) begin
      // An op in B1 that compares a row read its macro in the cycle before, and a fill reads the row
      // of the command at the head of the fill queue
      if (gold.b1_valid
          && (gold.b1_fill || (gold.b1_replay ? !gold.b1_replay_error : gold.b1_request.op != 3'd3))) begin
        assert (gold_enabled[gold.b1_request.line[9:8]]);
      end
      assert (unanswered == gold.u_fill_queue.count + 4'(gold.b1_valid && gold.b1_fill) + 4'(gold.b2_done)
                            + 4'(gold.lf_done_valid));
      assert (!(gold.b1_fill && gold.b1_speculative));
      assert (gold.u_fill_queue.count <= 4'd8);
      assert (gold.u_fill_queue.tail == gold.u_fill_queue.head + gold.u_fill_queue.count[2:0]);
      if (gold.fill_ready) begin
        assert (gold.u_fill_queue.count != 4'd0);
        assert (gold.fill_index == gold.fill_head.line[9:0]);
      end

      `READ_AGREES(0)
      `READ_AGREES(1)
      `READ_AGREES(2)
      `READ_AGREES(3)

      if (gold.b2_write) begin
        `SAME(b2_row_data)
      end
      if (gold.b2_done) begin
        `SAME(b2_done_dirty)
        `SAME(b2_old_tag)
        `SAME(b2_old_word)
      end

      `SAME(bank_id)
      `SAME(miss_credit_returned)
      `SAME(sweep_active)
      `SAME(sweep_row)
      `SAME(hold_valid)
      `SAME(hold_request)
      `SAME(fill_ready)
      `SAME(index_pending)
      `SAME(fill_index)
      `SAME(rq_in_credit)
      `SAME(b1_valid)
      `SAME(b1_fill)
      `SAME(b1_replay)
      `SAME(b1_speculative)
      `SAME(b1_request)
      `SAME(b1_replay_error)
      `SAME(b1_slot)
      `SAME(b1_fill_op)
      `SAME(b1_fill_read_only)
      `SAME(b1_fill_id)
      `SAME(lf_miss_valid)
      `SAME(lf_miss_line)
      `SAME(miss_credits)
      `SAME(b2_write)
      `SAME(b2_may_write)
      `SAME(b2_done)
      `SAME(last_write_valid)
      `SAME(last_write_macro)
      `SAME(b2_index)
      `SAME(b2_done_id)
      `SAME(lf_done_valid)
      `SAME(lf_done_id)
      `SAME(lf_done_dirty)
      `SAME(lf_done_tag)
      `SAME(lf_done_word)

      `SAME(u_request_buffer.head)
      `SAME(u_request_buffer.tail)
      `SAME(u_request_buffer.count)

      `SAME(u_fill_queue.head)
      `SAME(u_fill_queue.tail)
      `SAME(u_fill_queue.count)

      `SAME(u_miss_buffer.valid)
      `SAME(u_miss_buffer.ready)
      `SAME(u_miss_buffer.error)
      `SAME(u_miss_buffer.older)
      `SAME(u_miss_buffer.count)

      `SAME(u_return_queue.credit_returned)
      `SAME(u_return_queue.credits)
      `SAME(u_return_queue.out_valid)
      `SAME(u_return_queue.head)
      `SAME(u_return_queue.tail)
      `SAME(u_return_queue.pending_count)
      `SAME(u_return_queue.out_data)
    end
  end

  // Queue and buffer entries
  for (genvar i = 0; i < 8; i++) begin : g_entry
    always_comb begin
      if (reset_seen) begin
        `SAME(u_fill_queue.g_entry[i].value)
        `SAME(u_miss_buffer.g_entry[i].line_value)
        `SAME(u_miss_buffer.g_entry[i].rest_value)
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_short_entry
    always_comb begin
      if (reset_seen) begin
        `SAME(u_request_buffer.g_entry[i].value)
        `SAME(u_return_queue.g_entry[i].value)
      end
    end
  end

endmodule

module read_source #(
  parameter int MACRO = 0
) (
  output logic [63:0] value
);

  assign value = bank_proof.read_value[MACRO];

endmodule
