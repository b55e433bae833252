// Single-port 64x21 SRAM macro
module ccx_sram_64x21 (
  input  logic clk,
  input  logic enable,
  input  logic write_enable,
  input  logic [5:0] address,
  input  logic [20:0] write_data,
  output logic [20:0] read_data
);

  fakeram7_64x21 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(enable)
  );

endmodule
