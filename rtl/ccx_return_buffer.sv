// Cluster return buffer. The entry being processed sits in a head register, so the write-port
// arbitration starts from flops. A word that finds the buffer empty goes straight into the head
// register through one mux, and the others wait in a small queue fed directly from rt_in. Each
// entry freed by a pop is credited back to the top.
module ccx_return_buffer (
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,

  // The destination field is this cluster's own number and is not kept
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic rt_in_valid,
  input  logic [45:0] rt_in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic rt_in_credit,

  input  logic pop,
  output logic head_valid,
  output logic [2:0] head_kind,
  output logic [2:0] head_thread,
  output logic [4:0] head_rd,
  output logic [31:0] head_value
);

  import ccx_pkg::*;

  // Five entries (head and four queued) cover the credit round trip through the return crossbar
  // (arbitration, traversal, this buffer, the pop, the credit register in the top), so one word
  // can arrive every cycle
  localparam int QUEUE_DEPTH = CLUSTER_RETURN_DEPTH - 1;

  logic [42:0] arriving;
  logic [42:0] entry [QUEUE_DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] queued;
  logic queue_empty;
  logic [2:0] queued_after_pop;
  logic [2:0] queued_after_arrival;
  logic load;
  logic bypass;
  logic [42:0] head;
  logic head_gated_clk;

  assign arriving = {rt_in_data[RT_KIND_HI:RT_KIND_LO], rt_in_data[RT_THREAD_HI:RT_DATA_LO]};
  assign queue_empty = queued == 3'd0;

  // The head register reloads whenever it is free or popped, from the queue or else from rt_in
  assign load = !head_valid || pop;
  assign bypass = load && queue_empty;

  // rt_in_valid only selects between precomputed counts, to keep the port one mux from the flops
  assign queued_after_pop = queued - 3'(load && !queue_empty);
  assign queued_after_arrival = bypass ? queued_after_pop : queued_after_pop + 3'd1;

  // Queue entries take rt_in_data straight from the port, and a bypassed word is written but not counted
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic gated_clk;
    logic [42:0] word;

    ccx_clock_gate u_gate (
      .clk(core_clk),
      .enable((rt_in_valid && write_pointer == 2'(i)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= arriving;
    end

    assign entry[i] = word;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      queued <= 3'd0;
      head_valid <= 1'b0;
      rt_in_credit <= 1'b0;
    end else begin
      if (rt_in_valid) begin
        write_pointer <= bypass ? write_pointer : write_pointer + 2'd1;
      end

      if (load && !queue_empty) begin
        read_pointer <= read_pointer + 2'd1;
      end

      queued <= rt_in_valid ? queued_after_arrival : queued_after_pop;
      head_valid <= rt_in_valid || !load || !queue_empty;
      rt_in_credit <= pop;
    end
  end

  // Head register
  ccx_clock_gate u_head_gate (
    .clk(core_clk),
    .enable(load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(head_gated_clk)
  );

  always_ff @(posedge head_gated_clk) begin
    head <= queue_empty ? arriving : entry[read_pointer];
  end

  assign head_kind = head[42:40];
  assign head_thread = head[39:37];
  assign head_rd = head[36:32];
  assign head_value = head[31:0];

endmodule
