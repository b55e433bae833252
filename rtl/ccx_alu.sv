// RV32I integer ALU
module ccx_alu (
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [3:0] operation,
  output logic [31:0] result
);

  logic [31:0] sum;
  logic [31:0] difference;
  logic [31:0] shift_left;
  logic [31:0] shift_right;
  logic less;
  logic less_unsigned;

  assign sum = a + b;
  assign difference = a - b;
  assign shift_left = a << b[4:0];
  assign shift_right = (a >> b[4:0]) | ({32{operation[3] & a[31]}} & ~(32'hFFFFFFFF >> b[4:0]));

  assign less_unsigned = a < b;
  assign less = $signed(a) < $signed(b);

  // operation = {funct7[5] for SUB and SRA, funct3}
  always_comb begin
    case (operation[2:0])
      3'b000: result = operation[3] ? difference : sum;
      3'b001: result = shift_left;
      3'b010: result = {31'd0, less};
      3'b011: result = {31'd0, less_unsigned};
      3'b100: result = a ^ b;
      3'b101: result = shift_right;
      3'b110: result = a | b;
      default: result = a & b;
    endcase
  end

endmodule
