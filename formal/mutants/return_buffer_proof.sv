// The cluster return buffer against its mutant, with any arrivals and pops. Both copies start from any
// state, see a first reset of four cycles, the shortest that the interface allows, and then any inputs.
// One cycle would not do, since the head register then takes an entry's power-up word. The head word is
// compared while head_valid is high, so a counterexample is a wrong word that the cluster would take.
module return_buffer_proof (
  input  logic rst_n,
  input  logic rt_in_valid,
  input  logic [45:0] rt_in_data,
  input  logic pop
);

  // Clock and first reset
  (* gclk *) logic step;
  logic core_clk = 1'b0;
  logic [2:0] reset_cycles = '0;
  logic reset_seen;

  always_ff @(posedge step) begin
    core_clk <= !core_clk;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_seen) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  assign reset_seen = reset_cycles == 3'd4;

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

  // Both copies, outputs packed in port order
  typedef struct packed {
    logic rt_in_credit;
    logic head_valid;
    logic [2:0] head_kind;
    logic [2:0] head_thread;
    logic [4:0] head_rd;
    logic [31:0] head_value;
  } outputs_t;

  outputs_t gold_out;
  outputs_t mutant_out;

  ccx_return_buffer gold (
    .core_clk(core_clk), .rst_n(rst_n), .scan_en(1'b0), .rt_in_valid(rt_in_valid), .rt_in_data(rt_in_data),
    .rt_in_credit(gold_out.rt_in_credit), .pop(pop), .head_valid(gold_out.head_valid),
    .head_kind(gold_out.head_kind), .head_thread(gold_out.head_thread), .head_rd(gold_out.head_rd),
    .head_value(gold_out.head_value)
  );

  ccx_return_buffer_mutant mutant (
    .core_clk(core_clk), .rst_n(rst_n), .scan_en(1'b0), .rt_in_valid(rt_in_valid), .rt_in_data(rt_in_data),
    .rt_in_credit(mutant_out.rt_in_credit), .pop(pop), .head_valid(mutant_out.head_valid),
    .head_kind(mutant_out.head_kind), .head_thread(mutant_out.head_thread), .head_rd(mutant_out.head_rd),
    .head_value(mutant_out.head_value)
  );

  always_comb begin
    if (reset_seen) begin
      assert (gold_out.rt_in_credit == mutant_out.rt_in_credit);
      assert (gold_out.head_valid == mutant_out.head_valid);
      if (gold_out.head_valid) begin
        assert (gold_out == mutant_out);
      end
    end
  end

endmodule
