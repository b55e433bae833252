// RR stage with the register-file read data, full decode and operand selection for EX. The branch
// condition, the jump target or memory address and the sequential PC are resolved here, where
// the operands arrive early, so that EX drives the instruction cache one mux after its flops.
module ccx_decode (
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic issue_valid,
  input  logic [2:0] issue_thread,
  input  logic [31:0] issue_instr,
  input  logic [29:0] issue_pc,
  input  logic issue_writes_rd,
  input  logic issue_wb_writer,

  input  logic [63:0] rs1_row,
  input  logic [63:0] rs2_row,

  output logic rr_valid,
  output logic [2:0] rr_thread,
  output logic rr_wb_writer,
  output logic [4:0] rr_rd,
  output logic rr_writes_rd,
  output logic [29:0] rr_pc,
  output logic [31:0] alu_a,
  output logic [31:0] alu_b,
  output logic [31:0] target,
  output logic [29:0] sequential,
  output logic taken,
  output logic [3:0] alu_operation,
  output logic [2:0] funct3,
  output logic is_load,
  output logic is_store,
  output logic is_illegal,
  output logic is_ecall,
  output logic is_ebreak
);

  localparam logic [6:0] OPCODE_LUI = 7'b0110111;
  localparam logic [6:0] OPCODE_AUIPC = 7'b0010111;
  localparam logic [6:0] OPCODE_JAL = 7'b1101111;
  localparam logic [6:0] OPCODE_JALR = 7'b1100111;
  localparam logic [6:0] OPCODE_BRANCH = 7'b1100011;
  localparam logic [6:0] OPCODE_LOAD = 7'b0000011;
  localparam logic [6:0] OPCODE_STORE = 7'b0100011;
  localparam logic [6:0] OPCODE_OP_IMM = 7'b0010011;
  localparam logic [6:0] OPCODE_OP = 7'b0110011;
  localparam logic [6:0] OPCODE_MISC_MEM = 7'b0001111;
  localparam logic [31:0] INSTR_ECALL = 32'h00000073;
  localparam logic [31:0] INSTR_EBREAK = 32'h00100073;

  logic [31:0] instr;
  logic gated_clk;
  logic [6:0] opcode;
  logic [6:0] funct7;
  logic [4:0] rs1;
  logic [4:0] rs2;
  logic [31:0] rs1_value;
  logic [31:0] rs2_value;
  logic [31:0] pc_byte;
  logic [31:0] immediate_i;
  logic [31:0] immediate_s;
  logic [31:0] immediate_b;
  logic [31:0] immediate_u;
  logic [31:0] immediate_j;
  logic is_lui;
  logic is_auipc;
  logic is_jal;
  logic is_jalr;
  logic is_branch;
  logic [31:0] target_base;
  logic [31:0] immediate;
  logic [31:0] sum;
  logic condition;
  logic is_op_imm;
  logic is_op;
  logic is_fence;
  logic load_legal;
  logic store_legal;
  logic branch_legal;
  logic op_imm_legal;
  logic op_legal;
  logic legal;

  // RR registers
  ccx_clock_gate u_gate (
    .clk(core_clk),
    .enable(issue_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      rr_thread <= 3'd0;
      rr_writes_rd <= 1'b0;
      rr_wb_writer <= 1'b0;
    end else begin
      rr_thread <= issue_thread;
      rr_writes_rd <= issue_writes_rd;
      rr_wb_writer <= issue_wb_writer;
    end
  end

  always_ff @(posedge gated_clk) begin
    instr <= issue_instr;
    rr_pc <= issue_pc;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rr_valid <= 1'b0;
    end else begin
      rr_valid <= issue_valid;
    end
  end

  // Fields
  assign opcode = instr[6:0];
  assign funct3 = instr[14:12];
  assign funct7 = instr[31:25];
  assign rs1 = instr[19:15];
  assign rs2 = instr[24:20];
  assign rr_rd = instr[11:7];
  assign pc_byte = {rr_pc, 2'b00};

  // Operands, x0 reads as zero
  assign rs1_value = (rs1 == 5'd0) ? 32'd0 : (rs1[0] ? rs1_row[63:32] : rs1_row[31:0]);
  assign rs2_value = (rs2 == 5'd0) ? 32'd0 : (rs2[0] ? rs2_row[63:32] : rs2_row[31:0]);

  // Immediates
  assign immediate_i = {{20{instr[31]}}, instr[31:20]};
  assign immediate_s = {{20{instr[31]}}, instr[31:25], instr[11:7]};
  assign immediate_b = {{19{instr[31]}}, instr[31], instr[7], instr[30:25], instr[11:8], 1'b0};
  assign immediate_u = {instr[31:12], 12'd0};
  assign immediate_j = {{11{instr[31]}}, instr[31], instr[19:12], instr[20], instr[30:21], 1'b0};

  // Instruction classes
  assign is_lui = opcode == OPCODE_LUI;
  assign is_auipc = opcode == OPCODE_AUIPC;
  assign is_jal = opcode == OPCODE_JAL;
  assign is_jalr = opcode == OPCODE_JALR;
  assign is_branch = opcode == OPCODE_BRANCH;
  assign is_load = opcode == OPCODE_LOAD;
  assign is_store = opcode == OPCODE_STORE;
  assign is_op_imm = opcode == OPCODE_OP_IMM;
  assign is_op = opcode == OPCODE_OP;
  assign is_fence = opcode == OPCODE_MISC_MEM && funct3 == 3'b000;
  assign is_ecall = instr == INSTR_ECALL;
  assign is_ebreak = instr == INSTR_EBREAK;

  // Legal encodings, with FENCE.I and every SYSTEM instruction but ECALL and EBREAK illegal
  assign load_legal = funct3 != 3'b011 && funct3 != 3'b110 && funct3 != 3'b111;
  assign store_legal = !funct3[2] && funct3[1:0] != 2'b11;
  assign branch_legal = funct3[2:1] != 2'b01;
  assign op_imm_legal = (funct3 == 3'b001) ? (funct7 == 7'd0)
                      : (funct3 == 3'b101) ? (funct7 == 7'd0 || funct7 == 7'b0100000)
                      : 1'b1;
  assign op_legal = funct7 == 7'd0 || (funct7 == 7'b0100000 && (funct3 == 3'b000 || funct3 == 3'b101));
  assign legal = is_lui
              || is_auipc
              || is_jal
              || (is_jalr && funct3 == 3'b000)
              || (is_branch && branch_legal)
              || (is_load && load_legal)
              || (is_store && store_legal)
              || (is_op_imm && op_imm_legal)
              || (is_op && op_legal)
              || is_fence
              || is_ecall
              || is_ebreak;
  assign is_illegal = !legal;

  // EX operands
  assign alu_a = (is_auipc || is_jal || is_jalr) ? pc_byte : (is_lui ? 32'd0 : rs1_value);
  assign alu_b = (is_op || is_branch || is_store) ? rs2_value
               : (is_jal || is_jalr) ? 32'd4
               : (is_lui || is_auipc) ? immediate_u
               : immediate_i;
  assign target_base = (is_branch || is_jal) ? pc_byte : rs1_value;
  assign immediate = is_branch ? immediate_b : (is_jal ? immediate_j : (is_store ? immediate_s : immediate_i));

  // Branch resolution, jump target and memory address
  assign sum = target_base + immediate;
  assign target = {sum[31:1], sum[0] & !is_jalr};
  assign sequential = rr_pc + 30'd1;

  always_comb begin
    case (funct3)
      3'b000: condition = rs1_value == rs2_value;
      3'b001: condition = rs1_value != rs2_value;
      3'b100: condition = $signed(rs1_value) < $signed(rs2_value);
      3'b101: condition = $signed(rs1_value) >= $signed(rs2_value);
      3'b110: condition = rs1_value < rs2_value;
      default: condition = rs1_value >= rs2_value;
    endcase
  end

  assign taken = is_jal || is_jalr || (is_branch && condition);
  assign alu_operation = {(is_op && funct7[5]) || (is_op_imm && funct3 == 3'b101 && funct7[5]),
                          (is_op || is_op_imm) ? funct3 : 3'b000};

endmodule
