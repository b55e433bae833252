// The request queue against its mutant. Both copies start from any state, see one reset cycle and then
// any inputs, with reset free again. rq_out_data is compared while rq_out_valid is high, the only cycles in
// which the request crossbar samples it.
module request_queue_proof (
  input  logic rst_n,
  input  logic [2:0] cluster_id,
  input  logic reserve,
  input  logic memory_valid,
  input  logic [2:0] memory_op,
  input  logic [2:0] memory_thread,
  input  logic [4:0] memory_rd,
  input  logic [3:0] memory_byte_enable,
  input  logic [29:0] memory_address,
  input  logic [31:0] memory_data,
  input  logic memory_release,
  input  logic ifetch_valid,
  input  logic [2:0] ifetch_thread,
  input  logic [3:0] ifetch_index,
  input  logic [29:0] ifetch_address,
  input  logic rq_out_credit
);

  // Clock and first reset
  (* gclk *) logic step;
  logic core_clk = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge step) begin
    core_clk <= !core_clk;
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
  logic gold_rq_ok;
  logic gold_rq_out_valid;
  logic [79:0] gold_rq_out_data;
  logic mutant_rq_ok;
  logic mutant_rq_out_valid;
  logic [79:0] mutant_rq_out_data;

  ccx_request_queue gold (
    .core_clk(core_clk), .rst_n(rst_n), .scan_en(1'b0), .cluster_id(cluster_id),
    .reserve(reserve), .rq_ok(gold_rq_ok),
    .memory_valid(memory_valid), .memory_op(memory_op), .memory_thread(memory_thread), .memory_rd(memory_rd),
    .memory_byte_enable(memory_byte_enable), .memory_address(memory_address), .memory_data(memory_data),
    .memory_release(memory_release),
    .ifetch_valid(ifetch_valid), .ifetch_thread(ifetch_thread), .ifetch_index(ifetch_index),
    .ifetch_address(ifetch_address),
    .rq_out_valid(gold_rq_out_valid), .rq_out_data(gold_rq_out_data), .rq_out_credit(rq_out_credit)
  );

  ccx_request_queue_mutant mutant (
    .core_clk(core_clk), .rst_n(rst_n), .scan_en(1'b0), .cluster_id(cluster_id),
    .reserve(reserve), .rq_ok(mutant_rq_ok),
    .memory_valid(memory_valid), .memory_op(memory_op), .memory_thread(memory_thread), .memory_rd(memory_rd),
    .memory_byte_enable(memory_byte_enable), .memory_address(memory_address), .memory_data(memory_data),
    .memory_release(memory_release),
    .ifetch_valid(ifetch_valid), .ifetch_thread(ifetch_thread), .ifetch_index(ifetch_index),
    .ifetch_address(ifetch_address),
    .rq_out_valid(mutant_rq_out_valid), .rq_out_data(mutant_rq_out_data), .rq_out_credit(rq_out_credit)
  );

  // Outputs
  always_comb begin
    if (reset_seen) begin
      assert (gold_rq_ok == mutant_rq_ok);
      assert (gold_rq_out_valid == mutant_rq_out_valid);
      if (gold_rq_out_valid) begin
        assert (gold_rq_out_data == mutant_rq_out_data);
      end
    end
  end

  // Invariants. The entry gates are open in reset, so every entry holds the same word in both copies
  // from the first reset on.
  always_comb begin
    if (reset_seen) begin
      assert (gold.head == mutant.head);
      assert (gold.tail == mutant.tail);
      assert (gold.count == mutant.count);
      assert (gold.reserved == mutant.reserved);
      assert (gold.credits == mutant.credits);
      assert (gold.credit_returned == mutant.credit_returned);
      assert (gold.head < 2'd3);
      assert (gold.tail < 2'd3);
      assert (gold.g_entry[0].word == mutant.g_entry[0].word);
      assert (gold.g_entry[1].word == mutant.g_entry[1].word);
      assert (gold.g_entry[2].word == mutant.g_entry[2].word);
    end
  end

endmodule
