// Predecode of a fetched instruction into the flags that thread select checks
module ccx_predecode (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] instr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic uses_rs1,
  output logic uses_rs2,
  output logic writes_rd,
  output logic wb_writer,
  output logic is_mem,
  output logic waits_memory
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
  localparam logic [6:0] OPCODE_SYSTEM = 7'b1110011;

  logic [6:0] opcode;
  logic rd_nonzero;
  logic is_lui;
  logic is_auipc;
  logic is_jal;
  logic is_jalr;
  logic is_branch;
  logic is_load;
  logic is_store;
  logic is_op_imm;
  logic is_op;

  assign opcode = instr[6:0];
  assign rd_nonzero = instr[11:7] != 5'd0;

  assign is_lui = opcode == OPCODE_LUI;
  assign is_auipc = opcode == OPCODE_AUIPC;
  assign is_jal = opcode == OPCODE_JAL;
  assign is_jalr = opcode == OPCODE_JALR;
  assign is_branch = opcode == OPCODE_BRANCH;
  assign is_load = opcode == OPCODE_LOAD;
  assign is_store = opcode == OPCODE_STORE;
  assign is_op_imm = opcode == OPCODE_OP_IMM;
  assign is_op = opcode == OPCODE_OP;

  assign uses_rs1 = is_jalr | is_branch | is_load | is_store | is_op_imm | is_op;
  assign uses_rs2 = is_branch | is_store | is_op;

  // Loads clear rd at issue but write it from the return path, not from WB
  assign wb_writer = rd_nonzero & (is_lui | is_auipc | is_jal | is_jalr | is_op_imm | is_op);
  assign writes_rd = wb_writer | (rd_nonzero & is_load);

  assign is_mem = is_load | is_store;
  // FENCE waits for the thread's loads and stores. ECALL and EBREAK wait too, so that an error
  // return of an earlier store halts the thread before it and the halt event follows every store.
  assign waits_memory = (opcode == OPCODE_MISC_MEM && instr[14:12] == 3'b000) || opcode == OPCODE_SYSTEM;

endmodule
