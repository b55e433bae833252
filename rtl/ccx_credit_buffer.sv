// Receive buffer with credit return, optionally bypassed when empty
module ccx_credit_buffer #(
  parameter int WIDTH = 80,
  parameter int DEPTH = 4,
  parameter bit BYPASS = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic credit,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic pop
);

  logic [$clog2(DEPTH):0] count;
  logic [WIDTH-1:0] stored_data;
  logic stored_valid;
  logic bypass;
  logic store;

  assign stored_valid = count != '0;
  assign bypass = BYPASS && !stored_valid;
  assign head_valid = stored_valid || (bypass && in_valid);
  assign head_data = stored_data | ({WIDTH{bypass}} & in_data);
  // Every arriving word is written into the FIFO's free entry, so that the entry's clock gate waits on
  // in_valid alone and not on this cycle's arbitration; it is stored (counted) unless it is bypassed and
  // popped at once. The FIFO is then empty, so the write overwrites no stored word.
  assign store = in_valid && !(bypass && pop);

  ccx_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(in_valid),
    .push(store),
    .push_data(in_data),
    .pop(pop && stored_valid),
    .out_data(stored_data),
    .count(count)
  );

  // One credit for every word that leaves, stored or bypassed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

endmodule
