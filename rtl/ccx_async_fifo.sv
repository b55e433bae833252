// Asynchronous FIFO with Gray-coded pointers
module ccx_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic write_clk,
  input  logic write_rst_n,
  input  logic scan_en,
  input  logic write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic [$clog2(DEPTH):0] write_free,
  input  logic read_clk,
  input  logic read_rst_n,
  output logic read_valid,
  input  logic read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam logic [INDEX_BITS:0] FULL_DIFFERENCE = (INDEX_BITS + 1)'(3) << (INDEX_BITS - 1);

  logic [INDEX_BITS:0] write_binary;
  logic [INDEX_BITS:0] write_binary_next;
  logic [INDEX_BITS:0] write_gray;
  logic [INDEX_BITS:0] write_gray_synced;
  logic [INDEX_BITS:0] read_binary;
  logic [INDEX_BITS:0] read_binary_next;
  logic [INDEX_BITS:0] read_gray;
  logic [INDEX_BITS:0] read_gray_synced;
  logic [INDEX_BITS:0] read_binary_synced;
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [DEPTH-1:0] read_select;
  logic [INDEX_BITS-1:0] read_index;
  logic full;
  logic push;
  logic pop;

  // Write side
  assign full = (write_gray ^ read_gray_synced) == FULL_DIFFERENCE;
  assign push = write_valid && !full && write_rst_n;
  assign write_binary_next = write_binary + 1'b1;

  always_comb begin
    for (int i = 0; i <= INDEX_BITS; i++) begin
      read_binary_synced[i] = ^(read_gray_synced >> i);
    end
  end

  assign write_free = write_rst_n ? (INDEX_BITS + 1)'(DEPTH) - (write_binary - read_binary_synced) : '0;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  ccx_sync #(
    .WIDTH(INDEX_BITS + 1)
  ) u_read_pointer_sync (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .d(read_gray),
    .q(read_gray_synced)
  );

  // Storage, written on write_clk and read on read_clk. The entries have no reset and their
  // gates are not forced open in reset, because the read side may still take an entry in the
  // few cycles before its own half of the reset arrives.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] entry;

    ccx_clock_gate u_gate (
      .clk(write_clk),
      .enable(push && write_binary[INDEX_BITS-1:0] == INDEX_BITS'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign entries[e] = entry;
  end

  // Read side
  assign read_valid = read_rst_n && read_gray != write_gray_synced;
  assign pop = read_valid && read_ready;
  assign read_binary_next = read_binary + 1'b1;

  assign read_index = read_binary[INDEX_BITS-1:0];
  assign read_select = DEPTH'(1) << read_index;

  always_comb begin
    read_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      read_data = read_data | ({WIDTH{read_select[e]}} & entries[e]);
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  ccx_sync #(
    .WIDTH(INDEX_BITS + 1)
  ) u_write_pointer_sync (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .d(write_gray),
    .q(write_gray_synced)
  );

endmodule
