// Router port. A configuration packet that finds the inbound queue empty goes straight onto the
// configuration bus, so the tiles see it in the next cycle. Other packets wait in a two-entry queue
// and are decoded one per cycle: read-only, line-flush and cache-flush packets go to the line-fill
// queue, and unknown ones are dropped with an UNKNOWN event. Tile events, line-fill queue events and
// the port's own events are merged round-robin into a two-entry output queue that drives the router.
module ccx_router_port #(
  parameter int THREADS = ccx_pkg::THREADS,
  parameter int EVENT_DEPTH = 2,
  parameter int HOLD_CYCLES = 300
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic rtr_in_valid,
  output logic rtr_in_ready,
  input  logic [63:0] rtr_in_data,
  output logic rtr_out_valid,
  input  logic rtr_out_ready,
  output logic [63:0] rtr_out_data,
  output logic cfg_valid,
  output logic [63:0] cfg_data,
  input  logic [ccx_pkg::CLUSTERS-1:0] evt_valid,
  input  logic [ccx_pkg::CLUSTERS-1:0][ccx_pkg::EVT_W-1:0] evt_data,
  output logic [ccx_pkg::CLUSTERS-1:0] evt_credit,
  output logic read_only_valid,
  output logic [26:0] read_only_base,
  output logic [26:0] read_only_limit,
  output logic line_flush_valid,
  output logic [26:0] line_flush_line,
  input  logic line_flush_ready,
  output logic cache_flush_valid,
  input  logic cache_flush_ready,
  input  logic queue_event_valid,
  input  logic [63:0] queue_event_data,
  output logic queue_event_ready
);

  import ccx_pkg::*;

  localparam int HOLD_BITS = $clog2(HOLD_CYCLES);
  localparam int SOURCES = CLUSTERS + 3;
  localparam int SOURCE_QUEUE = CLUSTERS;
  localparam int SOURCE_UNKNOWN = CLUSTERS + 1;
  localparam int SOURCE_INVALIDATE = CLUSTERS + 2;

  logic [HOLD_BITS-1:0] hold_count;
  logic hold_done;
  logic inbound_push;
  logic inbound_pop;
  logic [1:0] inbound_count;
  logic [1:0] inbound_count_next;
  logic [63:0] packet;
  logic packet_valid;
  logic [3:0] opcode;
  logic thread_known;
  logic is_thread;
  logic is_icache;
  logic is_read_only;
  logic is_line_flush;
  logic is_cache_flush;
  logic is_unknown;
  logic arriving_thread;
  logic arriving_icache;
  logic direct;
  logic queue_push;
  logic head_cfg_issue;
  logic cfg_issue;
  logic icache_issue;
  logic [63:0] cfg_next;
  logic cfg_clk;
  logic invalidate_busy;
  logic [3:0] invalidate_count;
  logic [3:0] sweep_reports;
  logic invalidate_done;
  logic [CLUSTERS-1:0] tile_valid;
  logic [CLUSTERS-1:0][EVT_W-1:0] tile_event;
  logic [CLUSTERS-1:0] tile_sweep;
  logic [CLUSTERS-1:0] tile_pop;
  logic [SOURCES-1:0] merge_request;
  logic [SOURCES-1:0] merge_grant;
  logic [SOURCES-1:0][63:0] merge_source;
  logic [63:0] merge_data;
  logic merge_push;
  logic second_valid;
  logic [63:0] second_data;
  logic head_take;
  logic head_clk;
  logic second_clk;

  // Post-reset hold while the banks and icaches sweep
  assign hold_done = hold_count == HOLD_BITS'(HOLD_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 1'b1;
    end
  end

  // Inbound queue, bypassed by configuration packets when empty
  assign inbound_push = rtr_in_valid && rtr_in_ready;
  assign packet_valid = inbound_count != '0;
  assign arriving_thread = (rtr_in_data[63:60] == PKT_THREAD_START || rtr_in_data[63:60] == PKT_THREAD_STOP)
                        && {1'b0, rtr_in_data[56:54]} < 4'(THREADS);
  assign arriving_icache = rtr_in_data[63:60] == PKT_ICACHE_INVALIDATE && !invalidate_busy;
  assign direct = inbound_push && !packet_valid && (arriving_thread || arriving_icache);
  assign queue_push = inbound_push && !direct;

  ccx_fifo #(
    .WIDTH(64),
    .DEPTH(2)
  ) u_inbound (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(queue_push),
    .push(queue_push),
    .push_data(rtr_in_data),
    .pop(inbound_pop),
    .out_data(packet),
    .count(inbound_count)
  );

  always_comb begin
    inbound_count_next = inbound_count;
    if (queue_push && !inbound_pop) begin
      inbound_count_next = inbound_count + 1'b1;
    end else if (inbound_pop && !queue_push) begin
      inbound_count_next = inbound_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rtr_in_ready <= 1'b0;
    end else begin
      rtr_in_ready <= hold_done && inbound_count_next != 2'd2;
    end
  end

  // Packet decode
  assign opcode = packet[63:60];
  assign thread_known = {1'b0, packet[56:54]} < 4'(THREADS);
  assign is_thread = (opcode == PKT_THREAD_START || opcode == PKT_THREAD_STOP) && thread_known;
  assign is_icache = opcode == PKT_ICACHE_INVALIDATE;
  assign is_read_only = opcode == PKT_SET_READ_ONLY;
  assign is_line_flush = opcode == PKT_LINE_FLUSH;
  assign is_cache_flush = opcode == PKT_CACHE_FLUSH;
  assign is_unknown = !(is_thread || is_icache || is_read_only || is_line_flush || is_cache_flush);

  // An icache invalidate that comes while the tiles still sweep waits for their reports, then goes
  // out and shares the first one's INVALIDATE_DONE. Sending it at once would leave no way to tell
  // which sweep a tile's report belongs to.
  assign head_cfg_issue = packet_valid && (is_thread || (is_icache && (!invalidate_busy || invalidate_done)));
  assign cfg_issue = direct || head_cfg_issue;
  assign icache_issue = (direct && arriving_icache) || (head_cfg_issue && is_icache);
  assign cfg_next = direct ? rtr_in_data : packet;

  assign read_only_valid = packet_valid && is_read_only;
  assign read_only_base = packet[58:32];
  assign read_only_limit = packet[26:0];
  assign line_flush_valid = packet_valid && is_line_flush;
  assign line_flush_line = packet[31:5];
  assign cache_flush_valid = packet_valid && is_cache_flush;

  assign inbound_pop = head_cfg_issue
                    || read_only_valid
                    || (line_flush_valid && line_flush_ready)
                    || (cache_flush_valid && cache_flush_ready)
                    || (merge_push && merge_grant[SOURCE_UNKNOWN]);

  // Configuration bus
  ccx_clock_gate u_cfg_gate (
    .clk(clk),
    .enable(cfg_issue || !rst_n),
    .test_enable(scan_en),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      cfg_data <= '0;
    end else begin
      cfg_data <= cfg_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= cfg_issue;
    end
  end

  // Tile event buffers
  // Events from the far tiles cross the whole spine, so they are registered here before the merge
  // and never bypass the buffer.
  for (genvar k = 0; k < CLUSTERS; k++) begin : g_tile
    ccx_credit_buffer #(
      .WIDTH(EVT_W),
      .DEPTH(EVENT_DEPTH),
      .BYPASS(1'b0)
    ) u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(evt_valid[k]),
      .in_data(evt_data[k]),
      .credit(evt_credit[k]),
      .head_valid(tile_valid[k]),
      .head_data(tile_event[k]),
      .pop(tile_pop[k])
    );

    assign tile_sweep[k] = tile_event[k][EVT_CAUSE_HI:EVT_CAUSE_LO] == CAUSE_ICACHE_INV_DONE;
    assign tile_pop[k] = tile_valid[k] && (tile_sweep[k] || (merge_push && merge_grant[k]));
    assign merge_request[k] = tile_valid[k] && !tile_sweep[k];
    assign merge_source[k] = {EVP_HALT,
                              3'(k),
                              tile_event[k][EVT_THREAD_HI:EVT_THREAD_LO],
                              tile_event[k][EVT_CAUSE_HI:EVT_CAUSE_LO],
                              18'd0,
                              tile_event[k][EVT_VALUE_HI:EVT_VALUE_LO]};
  end

  // Icache invalidate completion, counted from the tiles' sweep reports
  always_comb begin
    sweep_reports = '0;
    for (int k = 0; k < CLUSTERS; k++) begin
      sweep_reports = sweep_reports + {3'd0, tile_valid[k] && tile_sweep[k]};
    end
  end

  assign invalidate_done = invalidate_busy && invalidate_count >= 4'(CLUSTERS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_busy <= 1'b0;
      invalidate_count <= '0;
    end else if (icache_issue) begin
      invalidate_busy <= 1'b1;
      invalidate_count <= '0;
    end else if (merge_push && merge_grant[SOURCE_INVALIDATE]) begin
      invalidate_busy <= 1'b0;
    end else if (invalidate_busy && !invalidate_done) begin
      invalidate_count <= invalidate_count + sweep_reports;
    end
  end

  // Event merge
  assign merge_request[SOURCE_QUEUE] = queue_event_valid;
  assign merge_request[SOURCE_UNKNOWN] = packet_valid && is_unknown;
  assign merge_request[SOURCE_INVALIDATE] = invalidate_done && !(packet_valid && is_icache);
  assign merge_source[SOURCE_QUEUE] = queue_event_data;
  assign merge_source[SOURCE_UNKNOWN] = {EVP_UNKNOWN, opcode, packet[55:0]};
  assign merge_source[SOURCE_INVALIDATE] = {EVP_INVALIDATE_DONE, PKT_ICACHE_INVALIDATE, 56'd0};

  ccx_rr_arbiter #(
    .N(SOURCES)
  ) u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .request(merge_request),
    .advance(!second_valid),
    .grant(merge_grant)
  );

  assign merge_push = !second_valid && merge_request != '0;
  assign queue_event_ready = merge_push && merge_grant[SOURCE_QUEUE];

  always_comb begin
    merge_data = '0;
    for (int s = 0; s < SOURCES; s++) begin
      merge_data = merge_data | ({64{merge_grant[s]}} & merge_source[s]);
    end
  end

  // Output queue: the head drives the router, the second entry catches a push while the head waits
  assign head_take = !rtr_out_valid || rtr_out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rtr_out_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (head_take) begin
      rtr_out_valid <= second_valid || merge_push;
      second_valid <= 1'b0;
    end else if (merge_push) begin
      second_valid <= 1'b1;
    end
  end

  ccx_clock_gate u_head_gate (
    .clk(clk),
    .enable((head_take && (second_valid || merge_push)) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      rtr_out_data <= '0;
    end else if (second_valid) begin
      rtr_out_data <= second_data;
    end else begin
      rtr_out_data <= merge_data;
    end
  end

  ccx_clock_gate u_second_gate (
    .clk(clk),
    .enable((!head_take && merge_push) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data <= merge_data;
  end

endmodule
