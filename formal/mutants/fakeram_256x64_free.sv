// fakeram_256x64 for the bank proof. The word read is any value that the harness picks, so the proof
// holds for every memory content. The harness binds a read_source into each macro of both copies.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [63:0] read_value;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= read_value;
    end
  end

endmodule
