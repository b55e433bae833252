// Synchronous FIFO with clock-gated storage and one-hot pointers; the output reads zero when empty.
// write puts push_data into the free entry at the write pointer, and push stores it there (advances the
// pointer). A word written but not pushed is never read: the entry stays free and is written again.
module ccx_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic write,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] out_data,
  output logic [$clog2(DEPTH):0] count
);

  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] read_enable;
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Storage
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] entry;

    ccx_clock_gate u_gate (
      .clk(clk),
      .enable((write && write_select[e]) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign entries[e] = entry;
  end

  // Read
  assign read_enable = read_select & {DEPTH{count != '0}};

  always_comb begin
    out_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      out_data = out_data | ({WIDTH{read_enable[e]}} & entries[e]);
    end
  end

endmodule
