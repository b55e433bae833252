// EX stage with the ALU, the next PC that reads the instruction cache, load and store requests
// and the faults that halt a thread. Results go to the WB register and requests to the request
// queue. A faulting instruction has no effect beyond setting its rd bit again.
module ccx_execute (
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic rr_valid,
  input  logic [2:0] rr_thread,
  input  logic [4:0] rr_rd,
  input  logic rr_writes_rd,
  input  logic rr_wb_writer,
  input  logic [29:0] rr_pc,
  input  logic [31:0] alu_a,
  input  logic [31:0] alu_b,
  input  logic [31:0] target,
  input  logic [29:0] sequential,
  input  logic taken,
  input  logic [3:0] alu_operation,
  input  logic [2:0] funct3,
  input  logic is_load,
  input  logic is_store,
  input  logic is_illegal,
  input  logic is_ecall,
  input  logic is_ebreak,

  output logic ex_valid,
  output logic [2:0] ex_thread,
  output logic ex_wb_writer,
  output logic [29:0] fetch_address,
  output logic fetch_ok,

  output logic request_valid,
  output logic [2:0] request_op,
  output logic [4:0] request_rd,
  output logic [3:0] request_byte_enable,
  output logic [29:0] request_address,
  output logic [31:0] request_data,
  output logic request_release,
  output logic count_up,

  output logic restore_valid,
  output logic [4:0] restore_rd,
  output logic fault_valid,
  output logic [3:0] fault_cause,
  output logic [31:0] fault_value,

  output logic wb_valid,
  output logic [2:0] wb_thread,
  output logic [4:0] wb_rd,
  output logic [31:0] wb_data
);

  import ccx_pkg::*;

  logic ex_gated_clk;
  logic [4:0] rd;
  logic writes_rd;
  logic [29:0] pc;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] address;
  logic [29:0] next_sequential;
  logic jump;
  logic [3:0] operation;
  logic [2:0] function3;
  logic load;
  logic store;
  logic illegal;
  logic ecall;
  logic ebreak;

  logic [31:0] alu_result;
  logic [31:0] next_pc;
  logic target_misaligned;
  logic memory_op;
  logic window;
  logic [1:0] size;
  logic access_misaligned;
  logic misaligned;
  logic fetch_window;
  logic pc_fault;
  logic fault;
  logic wb_next;
  logic wb_gated_clk;

  // EX registers
  ccx_clock_gate u_ex_gate (
    .clk(core_clk),
    .enable(rr_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk(ex_gated_clk)
  );

  always_ff @(posedge ex_gated_clk) begin
    if (!rst_n) begin
      ex_thread <= 3'd0;
      rd <= 5'd0;
      writes_rd <= 1'b0;
      ex_wb_writer <= 1'b0;
      operation <= 4'd0;
      function3 <= 3'd0;
      jump <= 1'b0;
      load <= 1'b0;
      store <= 1'b0;
      illegal <= 1'b0;
      ecall <= 1'b0;
      ebreak <= 1'b0;
    end else begin
      ex_thread <= rr_thread;
      rd <= rr_rd;
      writes_rd <= rr_writes_rd;
      ex_wb_writer <= rr_wb_writer;
      operation <= alu_operation;
      function3 <= funct3;
      jump <= taken;
      load <= is_load;
      store <= is_store;
      illegal <= is_illegal;
      ecall <= is_ecall;
      ebreak <= is_ebreak;
    end
  end

  always_ff @(posedge ex_gated_clk) begin
    pc <= rr_pc;
    a <= alu_a;
    b <= alu_b;
    address <= target;
    next_sequential <= sequential;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ex_valid <= 1'b0;
    end else begin
      ex_valid <= rr_valid;
    end
  end

  ccx_alu u_alu (
    .a(a),
    .b(b),
    .operation(operation),
    .result(alu_result)
  );

  // Next PC, with address holding the jump target or the memory address
  assign next_pc = jump ? address : {next_sequential, 2'b00};
  assign fetch_address = next_pc[31:2];
  assign target_misaligned = jump && address[1];

  // Memory address checks
  assign memory_op = load || store;
  assign window = address[31:16] == WINDOW_BASE_HI;
  assign size = function3[1:0];
  assign access_misaligned = (size == 2'd1 && address[0])
                          || (size == 2'd2 && address[1:0] != 2'd0)
                          || (window && size != 2'd2);

  // Faults
  assign misaligned = (memory_op && access_misaligned) || target_misaligned;
  assign pc_fault = illegal || ecall || ebreak || misaligned;
  assign fetch_window = next_pc[31:16] == WINDOW_BASE_HI;
  assign fault = pc_fault || fetch_window;
  assign fault_valid = ex_valid && fault;
  assign fault_value = pc_fault ? {pc, 2'b00} : next_pc;

  always_comb begin
    if (illegal) begin
      fault_cause = CAUSE_ILLEGAL;
    end else if (ecall) begin
      fault_cause = CAUSE_ECALL;
    end else if (ebreak) begin
      fault_cause = CAUSE_EBREAK;
    end else if (misaligned) begin
      fault_cause = CAUSE_MISALIGNED;
    end else begin
      fault_cause = CAUSE_ILLEGAL;
    end
  end

  assign fetch_ok = ex_valid && !fault;
  assign restore_valid = ex_valid && fault && writes_rd;
  assign restore_rd = rd;

  // Request word, where a load from the window only leaves rd cleared
  assign request_valid = ex_valid && !fault && memory_op && !(window && load);
  assign request_release = ex_valid && memory_op && !request_valid;
  assign count_up = request_valid && !window;
  assign request_address = address[31:2];
  assign request_rd = load ? rd : 5'd0;

  always_comb begin
    if (store) begin
      request_op = window ? OP_REMOTE : OP_STORE;
    end else if (function3[2] || size == 2'd2) begin
      request_op = OP_LOAD;
    end else begin
      request_op = OP_LOAD_SIGNED;
    end
  end

  always_comb begin
    case (size)
      2'd0: request_byte_enable = 4'b0001 << address[1:0];
      2'd1: request_byte_enable = address[1] ? 4'b1100 : 4'b0011;
      default: request_byte_enable = 4'b1111;
    endcase
  end

  always_comb begin
    if (!store) begin
      request_data = 32'd0;
    end else if (size == 2'd0) begin
      request_data = {4{b[7:0]}};
    end else if (size == 2'd1) begin
      request_data = {2{b[15:0]}};
    end else begin
      request_data = b;
    end
  end

  // WB register
  assign wb_next = ex_valid && !fault && ex_wb_writer;

  ccx_clock_gate u_wb_gate (
    .clk(core_clk),
    .enable(wb_next | !rst_n),
    .test_enable(scan_en),
    .gated_clk(wb_gated_clk)
  );

  always_ff @(posedge wb_gated_clk) begin
    if (!rst_n) begin
      wb_thread <= 3'd0;
      wb_rd <= 5'd0;
    end else begin
      wb_thread <= ex_thread;
      wb_rd <= rd;
    end
  end

  always_ff @(posedge wb_gated_clk) begin
    wb_data <= alu_result;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= wb_next;
    end
  end

endmodule
