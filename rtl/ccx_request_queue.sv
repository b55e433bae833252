// Request queue to rq_out. Thread select reserves an entry for every memory instruction or IFETCH it
// lets through, so the word formed in EX always has room. The word goes straight to the output
// register when the queue is empty and a crossbar credit is free, which sustains one request a cycle.
module ccx_request_queue (
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [2:0] cluster_id,

  input  logic reserve,
  output logic rq_ok,

  input  logic memory_valid,
  input  logic [2:0] memory_op,
  input  logic [2:0] memory_thread,
  input  logic [4:0] memory_rd,
  input  logic [3:0] memory_byte_enable,
  input  logic [29:0] memory_address,
  input  logic [31:0] memory_data,
  input  logic memory_release,

  input  logic ifetch_valid,
  input  logic [2:0] ifetch_thread,
  input  logic [3:0] ifetch_index,
  input  logic [29:0] ifetch_address,

  output logic rq_out_valid,
  output logic [79:0] rq_out_data,
  input  logic rq_out_credit
);

  import ccx_pkg::*;

  localparam int DEPTH = 3;
  localparam int CREDITS = REQUEST_INPUT_DEPTH;
  localparam int WORD = RQ_W - 3;

  logic [WORD-1:0] entry [DEPTH];
  logic [1:0] head;
  logic [1:0] tail;
  logic [1:0] count;
  logic [1:0] reserved;
  logic [2:0] credits;
  logic credit_returned;
  logic credit_ok;
  logic new_valid;
  logic [WORD-1:0] new_word;
  logic send_head;
  logic send_new;
  logic send;
  logic push;
  logic [WORD-1:0] send_word;
  logic output_gated_clk;

  // Word without the source cluster {op, thread, rd, byte enables, address, data}
  assign new_valid = memory_valid || ifetch_valid;
  assign new_word = memory_valid
                  ? {memory_op, memory_thread, memory_rd, memory_byte_enable, memory_address, memory_data}
                  : {OP_IFETCH, ifetch_thread, {1'b0, ifetch_index}, 4'b1111, ifetch_address, 32'd0};

  // Send decision
  assign credit_ok = credits != 3'd0 || credit_returned;
  assign send_head = credit_ok && count != 2'd0;
  assign send_new = credit_ok && count == 2'd0 && new_valid;
  assign send = send_head || send_new;
  assign push = new_valid && !send_new;
  assign send_word = send_head ? entry[head] : new_word;
  assign rq_ok = reserved != 2'(DEPTH);

  // Queue entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic gated_clk;

    ccx_clock_gate u_gate (
      .clk(core_clk),
      .enable((push && tail == 2'(i)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    logic [WORD-1:0] word;

    always_ff @(posedge gated_clk) begin
      word <= new_word;
    end

    assign entry[i] = word;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 2'd0;
      reserved <= 2'd0;
      credits <= 3'(CREDITS);
      credit_returned <= 1'b0;
    end else begin
      if (push) begin
        tail <= (tail == 2'(DEPTH - 1)) ? 2'd0 : tail + 2'd1;
      end

      if (send_head) begin
        head <= (head == 2'(DEPTH - 1)) ? 2'd0 : head + 2'd1;
      end

      count <= count + 2'(push) - 2'(send_head);
      reserved <= reserved + 2'(reserve) - 2'(send) - 2'(memory_release);
      credits <= credits + 3'(credit_returned) - 3'(send);
      credit_returned <= rq_out_credit;
    end
  end

  // Output register
  ccx_clock_gate u_output_gate (
    .clk(core_clk),
    .enable(send || !rst_n),
    .test_enable(scan_en),
    .gated_clk(output_gated_clk)
  );

  always_ff @(posedge output_gated_clk) begin
    if (!rst_n) begin
      rq_out_data <= 80'd0;
    end else begin
      rq_out_data <= {send_word[WORD-1:WORD-3], cluster_id, send_word[WORD-4:0]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rq_out_valid <= 1'b0;
    end else begin
      rq_out_valid <= send;
    end
  end

endmodule
