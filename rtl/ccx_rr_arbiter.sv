// Round-robin arbiter with a one-hot grant
module ccx_rr_arbiter #(
  parameter int N = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [N-1:0] request,
  input  logic advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] priority_mask;
  logic [N-1:0] masked;
  logic [N-1:0] masked_below;
  logic [N-1:0] request_below;
  logic [N-1:0] grant_below;

  // Each bit sees whether any lower bit is set. Written as OR prefixes so that synthesis can build
  // a balanced tree instead of a carry chain.
  always_comb begin
    for (int i = 0; i < N; i++) begin
      masked_below[i] = 1'b0;
      request_below[i] = 1'b0;
      grant_below[i] = 1'b0;
      for (int j = 0; j < N; j++) begin
        if (j < i) begin
          masked_below[i] = masked_below[i] | masked[j];
          request_below[i] = request_below[i] | request[j];
          grant_below[i] = grant_below[i] | grant[j];
        end
      end
    end
  end

  // Lowest request at or above the pointer, else the lowest overall
  assign masked = request & priority_mask;
  assign grant = (masked != '0) ? (masked & ~masked_below) : (request & ~request_below);

  // Requesters above the winner go first next time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (advance && request != '0) begin
      priority_mask <= grant_below;
    end
  end

endmodule
