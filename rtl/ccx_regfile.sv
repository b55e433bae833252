// Register file of all threads, where macro A serves rs1, macro B serves rs2 and every write goes to both
module ccx_regfile (
  input  logic clk,

  input  logic read_enable,
  input  logic [6:0] rs1_address,
  input  logic [6:0] rs2_address,
  output logic [63:0] rs1_row,
  output logic [63:0] rs2_row,

  input  logic write_enable,
  input  logic [2:0] write_thread,
  input  logic [4:0] write_rd,
  input  logic [31:0] write_data
);

  logic [6:0] write_address;
  logic [63:0] write_row;
  logic [63:0] write_mask;

  // Row {thread, r[4:1]}, half r[0]
  assign write_address = {write_thread, write_rd[4:1]};
  assign write_row = {write_data, write_data};
  assign write_mask = write_rd[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  ccx_regfile_128x64 u_rs1_bank (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(rs1_address),
    .read_data(rs1_row),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_row),
    .write_mask(write_mask)
  );

  ccx_regfile_128x64 u_rs2_bank (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(rs2_address),
    .read_data(rs2_row),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_row),
    .write_mask(write_mask)
  );

endmodule
