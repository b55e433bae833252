// AXI4 master on mem_clk. It takes line reads and two-beat writebacks from the command FIFOs,
// presents them on AR, AW and W, and returns read beats and write responses through the
// response FIFOs. A burst that has been presented is always completed. After a core reset the
// master accepts and discards every response still owed before it takes new work.
module ccx_axi_master #(
  parameter int RESPONSE_DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,
  input  logic scan_en,

  input  logic read_command_valid,
  output logic read_command_pop,
  input  logic [26:0] read_command_line,
  input  logic write_command_valid,
  output logic write_command_pop,
  input  logic [37:0] write_command,
  output logic [2:0] writeback_entry,
  input  logic [255:0] writeback_words,

  output logic read_beat_push,
  output logic [128:0] read_beat,
  input  logic [$clog2(RESPONSE_DEPTH):0] read_beat_free,
  output logic write_response_push,
  output logic write_response_error,
  input  logic [$clog2(RESPONSE_DEPTH):0] write_response_free,

  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [31:0] axi_awaddr,
  output logic [7:0] axi_awlen,
  output logic [2:0] axi_awsize,
  output logic [1:0] axi_awburst,
  output logic axi_wvalid,
  input  logic axi_wready,
  output logic [127:0] axi_wdata,
  output logic [15:0] axi_wstrb,
  output logic axi_wlast,
  input  logic axi_bvalid,
  output logic axi_bready,
  input  logic [1:0] axi_bresp,
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [31:0] axi_araddr,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast
);

  localparam logic [7:0] BURST_BEATS_MINUS_ONE = 8'd1;
  localparam logic [2:0] BEAT_SIZE_16_BYTES = 3'd4;
  localparam logic [1:0] BURST_INCR = 2'd1;

  logic drain;
  logic drain_next;
  logic draining;
  logic busy;
  logic [3:0] reads_owed;
  logic [3:0] writes_owed;
  logic ar_valid;
  logic [26:0] ar_line;
  logic aw_valid;
  logic [26:0] aw_line;
  logic w_valid;
  logic w_last;
  logic [127:0] w_data;
  logic [127:0] w_next_data;
  logic [15:0] w_strobe;
  logic [3:0] w_next_mask;
  logic [7:0] command_mask;
  logic address_done;
  logic data_done;
  logic beat_advance;
  logic data_clk;
  logic next_clk;
  logic r_ready;
  logic b_ready;
  logic read_handshake;
  logic write_handshake;
  logic read_beat_room;
  logic write_response_room;

  // Core reset drain
  assign busy = reads_owed != '0 || writes_owed != '0 || ar_valid || aw_valid || w_valid;
  assign drain_next = !core_rst_n || (drain && busy);
  assign draining = drain || !core_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= 1'b0;
    end else begin
      drain <= drain_next;
    end
  end

  // Read address
  assign read_command_pop = read_command_valid && !draining && (!ar_valid || axi_arready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
      ar_line <= '0;
    end else if (read_command_pop) begin
      ar_valid <= 1'b1;
      ar_line <= read_command_line;
    end else if (axi_arready) begin
      ar_valid <= 1'b0;
    end
  end

  // Write address and data, taken together once the previous burst is complete
  assign writeback_entry = write_command[2:0];
  assign command_mask = write_command[10:3];
  assign address_done = !aw_valid || axi_awready;
  assign data_done = !w_valid || (axi_wready && w_last);
  assign write_command_pop = write_command_valid && !draining && address_done && data_done;
  assign beat_advance = w_valid && axi_wready && !w_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid <= 1'b0;
      aw_line <= '0;
      w_valid <= 1'b0;
      w_last <= 1'b0;
      w_strobe <= '0;
      w_next_mask <= '0;
    end else if (write_command_pop) begin
      aw_valid <= 1'b1;
      aw_line <= write_command[37:11];
      w_valid <= 1'b1;
      w_last <= 1'b0;
      w_strobe <= {{4{command_mask[3]}}, {4{command_mask[2]}}, {4{command_mask[1]}}, {4{command_mask[0]}}};
      w_next_mask <= command_mask[7:4];
    end else begin
      if (axi_awready) begin
        aw_valid <= 1'b0;
      end
      if (beat_advance) begin
        w_last <= 1'b1;
        w_strobe <= {{4{w_next_mask[3]}}, {4{w_next_mask[2]}}, {4{w_next_mask[1]}}, {4{w_next_mask[0]}}};
      end else if (axi_wready) begin
        w_valid <= 1'b0;
        w_last <= 1'b0;
      end
    end
  end

  // The words come straight from the queue's writeback storage, which holds them until the
  // B response, so they are stable while they are captured here
  ccx_clock_gate u_data_gate (
    .clk(clk),
    .enable(write_command_pop || beat_advance || !rst_n),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (write_command_pop) begin
      w_data <= writeback_words[127:0];
    end else begin
      w_data <= w_next_data;
    end
  end

  ccx_clock_gate u_next_gate (
    .clk(clk),
    .enable(write_command_pop || !rst_n),
    .test_enable(scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    w_next_data <= writeback_words[255:128];
  end

  // Responses, discarded while draining. Only bit 1 of a response (SLVERR, DECERR) is kept.
  assign read_handshake = axi_rvalid && r_ready;
  assign write_handshake = axi_bvalid && b_ready;
  assign read_beat_push = read_handshake && !draining;
  assign read_beat = {axi_rresp[1], axi_rdata};
  assign write_response_push = write_handshake && !draining;
  assign write_response_error = axi_bresp[1];

  // Ready is registered, so it is raised only when a slot is left after this cycle's push
  assign read_beat_room = read_beat_push ? read_beat_free > 1 : read_beat_free != '0;
  assign write_response_room = write_response_push ? write_response_free > 1 : write_response_free != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_ready <= 1'b0;
      b_ready <= 1'b0;
    end else begin
      r_ready <= drain_next || read_beat_room;
      b_ready <= drain_next || write_response_room;
    end
  end

  // Transactions owed a response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_owed <= '0;
      writes_owed <= '0;
    end else begin
      if ((ar_valid && axi_arready) && !(read_handshake && axi_rlast)) begin
        reads_owed <= reads_owed + 1'b1;
      end else if (!(ar_valid && axi_arready) && (read_handshake && axi_rlast)) begin
        reads_owed <= reads_owed - 1'b1;
      end
      if ((aw_valid && axi_awready) && !write_handshake) begin
        writes_owed <= writes_owed + 1'b1;
      end else if (!(aw_valid && axi_awready) && write_handshake) begin
        writes_owed <= writes_owed - 1'b1;
      end
    end
  end

  // AXI outputs
  assign axi_arvalid = ar_valid;
  assign axi_araddr = {ar_line, 5'd0};
  assign axi_arlen = BURST_BEATS_MINUS_ONE;
  assign axi_arsize = BEAT_SIZE_16_BYTES;
  assign axi_arburst = BURST_INCR;
  assign axi_awvalid = aw_valid;
  assign axi_awaddr = {aw_line, 5'd0};
  assign axi_awlen = BURST_BEATS_MINUS_ONE;
  assign axi_awsize = BEAT_SIZE_16_BYTES;
  assign axi_awburst = BURST_INCR;
  assign axi_wvalid = w_valid;
  assign axi_wdata = w_data;
  assign axi_wstrb = w_strobe;
  assign axi_wlast = w_last;
  assign axi_rready = r_ready;
  assign axi_bready = b_ready;

endmodule
