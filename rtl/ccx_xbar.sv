// Crossbar between the eight tiles with credit flow control in both directions.
// Each input has a credit buffer, bypassed when empty. In the arbitration cycle every output
// grants one requesting input round-robin, if it holds a credit for its receiver. Each input registers
// its head word in every cycle that it has one, and the register is read only in the cycle after a grant,
// so its clock gate waits on the head alone and not on this cycle's arbitration. In the traversal cycle the granted words cross to the output
// registers, which are placed beside the destination tiles and fed by nothing but the final mux.
module ccx_xbar import ccx_pkg::*; #(
  parameter int WIDTH = 80,
  parameter int ROUTE_LSB = 32,
  parameter int INPUT_DEPTH = 4,
  parameter int OUTPUT_CREDITS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [CLUSTERS-1:0] in_valid,
  input  logic [CLUSTERS-1:0][WIDTH-1:0] in_data,
  output logic [CLUSTERS-1:0] in_credit,
  output logic [CLUSTERS-1:0] out_valid,
  output logic [CLUSTERS-1:0][WIDTH-1:0] out_data,
  input  logic [CLUSTERS-1:0] out_credit
);

  localparam int COUNT_BITS = $clog2(OUTPUT_CREDITS + 1);

  logic [CLUSTERS-1:0] head_valid;
  logic [CLUSTERS-1:0][WIDTH-1:0] head_data;
  logic [CLUSTERS-1:0] granted;
  logic [CLUSTERS-1:0][WIDTH-1:0] stage_data;
  logic [CLUSTERS-1:0][CLUSTERS-1:0] grant;

  // Input buffers and traversal stage
  for (genvar i = 0; i < CLUSTERS; i++) begin : g_input
    logic stage_clk;
    logic [WIDTH-1:0] stage;

    ccx_credit_buffer #(
      .WIDTH(WIDTH),
      .DEPTH(INPUT_DEPTH),
      .BYPASS(1'b1)
    ) u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(in_valid[i]),
      .in_data(in_data[i]),
      .credit(in_credit[i]),
      .head_valid(head_valid[i]),
      .head_data(head_data[i]),
      .pop(granted[i])
    );

    ccx_clock_gate u_stage_gate (
      .clk(clk),
      .enable(head_valid[i] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage <= head_data[i];
    end

    assign stage_data[i] = stage;
  end

  always_comb begin
    granted = '0;
    for (int o = 0; o < CLUSTERS; o++) begin
      granted = granted | grant[o];
    end
  end

  // Output arbitration, credits and output registers
  for (genvar o = 0; o < CLUSTERS; o++) begin : g_output
    logic [CLUSTERS-1:0] request;
    logic [CLUSTERS-1:0] arbiter_grant;
    logic [CLUSTERS-1:0] grant_stage;
    logic [COUNT_BITS-1:0] credits;
    logic credit_returned;
    logic available;
    logic taken;
    logic valid;
    logic output_clk;
    logic [WIDTH-1:0] traversal;
    logic [WIDTH-1:0] word;

    for (genvar i = 0; i < CLUSTERS; i++) begin : g_request
      assign request[i] = head_valid[i] && head_data[i][ROUTE_LSB +: 3] == 3'(o);
    end

    // A credit returned in this cycle can be spent at once
    assign available = credits != '0 || credit_returned;

    ccx_rr_arbiter #(
      .N(CLUSTERS)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(request),
      .advance(available),
      .grant(arbiter_grant)
    );

    assign grant[o] = available ? arbiter_grant : '0;
    assign taken = grant[o] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_returned <= 1'b0;
        credits <= COUNT_BITS'(OUTPUT_CREDITS);
        grant_stage <= '0;
        valid <= 1'b0;
      end else begin
        credit_returned <= out_credit[o];
        if (credit_returned && !taken) begin
          credits <= credits + 1'b1;
        end else if (taken && !credit_returned) begin
          credits <= credits - 1'b1;
        end
        grant_stage <= grant[o];
        valid <= grant_stage != '0;
      end
    end

    // Traversal, a one-hot AND-OR of the input stages. With no grant it gives zero, so the
    // output register clears while reset holds its gate open.
    always_comb begin
      traversal = '0;
      for (int i = 0; i < CLUSTERS; i++) begin
        traversal = traversal | ({WIDTH{grant_stage[i]}} & stage_data[i]);
      end
    end

    ccx_clock_gate u_output_gate (
      .clk(clk),
      .enable(grant_stage != '0 || !rst_n),
      .test_enable(scan_en),
      .gated_clk(output_clk)
    );

    always_ff @(posedge output_clk) begin
      word <= traversal;
    end

    assign out_valid[o] = valid;
    assign out_data[o] = word;
  end

endmodule
