// First-in first-out buffer for words arriving at a tile input
module ccx_bank_input_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic in_bypass,
  input  logic [WIDTH-1:0] in_data,
  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [POINTER_W-1:0] head;
  logic [POINTER_W-1:0] tail;
  logic [COUNT_W-1:0] count;
  logic [WIDTH-1:0] entries [DEPTH];

  // Next pointers
  logic [POINTER_W-1:0] head_next;
  logic [POINTER_W-1:0] tail_next;
  logic [COUNT_W-1:0] count_popped;
  logic [COUNT_W-1:0] count_pushed;

  assign head_next = (head == POINTER_W'(DEPTH - 1)) ? '0 : head + 1'b1;
  assign tail_next = (tail == POINTER_W'(DEPTH - 1)) ? '0 : tail + 1'b1;
  assign count_popped = pop ? count - 1'b1 : count;
  assign count_pushed = in_bypass ? count_popped : count_popped + 1'b1;

  // The input valid only selects between next states prepared from flops,
  // so the port sees one level of logic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        head <= head_next;
      end
      if (in_valid && !in_bypass) begin
        tail <= tail_next;
      end
      count <= in_valid ? count_pushed : count_popped;
    end
  end

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic write_slot;
    logic entry_clk;
    logic [WIDTH-1:0] value;

    assign write_slot = !in_bypass && tail == POINTER_W'(i);

    ccx_clock_gate u_gate (
      .clk(clk),
      .enable((in_valid && write_slot) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= in_data;
      end
    end

    assign entries[i] = value;
  end

  assign head_valid = count != '0;
  assign head_data = entries[head];

endmodule
