// Reset synchronizer
module ccx_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Assertion and release are both sampled, so the reset reaches the
  // logic and the port handshakes on one clock edge
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = stage2;

endmodule
