// Bank return queue: the rt_out register, its credit counter and the words waiting for credit
module ccx_bank_return_queue #(
  parameter int PENDING = 4,
  parameter int CREDITS = 4,
  parameter int WIDTH = 46
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic in_capture,
  input  logic [WIDTH-1:0] in_word,
  input  logic credit,
  output logic out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic [$clog2(PENDING+1)-1:0] pending_count
);

  localparam int POINTER_W = $clog2(PENDING);
  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic credit_returned;
  logic [CREDIT_W-1:0] credits;
  logic [POINTER_W-1:0] head;
  logic [POINTER_W-1:0] tail;
  logic [WIDTH-1:0] entries [PENDING];

  // Send decision for the next cycle
  logic can_send;
  logic pending_any;
  logic send_pending;
  logic send_new;
  logic push;

  assign can_send = credits != '0 || credit_returned;
  assign pending_any = pending_count != '0;
  assign send_pending = pending_any && can_send;
  assign send_new = !pending_any && can_send && in_valid;
  assign push = in_valid && !send_new;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
      credits <= CREDIT_W'(CREDITS);
      out_valid <= 1'b0;
      head <= '0;
      tail <= '0;
      pending_count <= '0;
    end else begin
      credit_returned <= credit;
      credits <= credits - CREDIT_W'(send_pending || send_new) + CREDIT_W'(credit_returned);
      out_valid <= send_pending || send_new;
      if (send_pending) begin
        head <= (head == POINTER_W'(PENDING - 1)) ? '0 : head + 1'b1;
      end
      if (push) begin
        tail <= (tail == POINTER_W'(PENDING - 1)) ? '0 : tail + 1'b1;
      end
      pending_count <= pending_count + $bits(pending_count)'(push) - $bits(pending_count)'(send_pending);
    end
  end

  // Output word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (can_send && (pending_any || in_capture)) begin
      out_data <= pending_any ? entries[head] : in_word;
    end
  end

  // Waiting words
  for (genvar i = 0; i < PENDING; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] value;

    ccx_clock_gate u_gate (
      .clk(clk),
      .enable((in_capture && (pending_any || !can_send) && tail == POINTER_W'(i)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= in_word;
      end
    end

    assign entries[i] = value;
  end

endmodule
