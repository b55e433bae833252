// Churchill-CCX complex: eight tiles around the spine
module ccx_top import ccx_pkg::*; (
  input  logic core_clk,
  input  logic mem_clk,
  input  logic core_rst_n,
  input  logic mem_rst_n,

  input  logic rtr_in_valid,
  output logic rtr_in_ready,
  input  logic [63:0] rtr_in_data,
  output logic rtr_out_valid,
  input  logic rtr_out_ready,
  output logic [63:0] rtr_out_data,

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
  input  logic axi_rlast,

  input  logic scan_en,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);

  // Asynchronous FIFO depth
  localparam int AXI_FIFO_DEPTH = 4;
  localparam int FREE_BITS = $clog2(AXI_FIFO_DEPTH) + 1;

  logic core_rst_sync_n;
  logic mem_rst_in_core_n;
  logic core_fifo_rst_n;
  logic mem_rst_sync_n;
  logic core_rst_in_mem_n;
  logic mem_fifo_rst_n;
  logic [CLUSTERS-1:0] tile_rst_n;

  logic [CLUSTERS-1:0] request_in_valid;
  logic [CLUSTERS-1:0][RQ_W-1:0] request_in_data;
  logic [CLUSTERS-1:0] request_in_credit;
  logic [CLUSTERS-1:0] request_out_valid;
  logic [CLUSTERS-1:0][RQ_W-1:0] request_out_data;
  logic [CLUSTERS-1:0] request_out_credit;
  logic [CLUSTERS-1:0] return_in_valid;
  logic [CLUSTERS-1:0][RT_W-1:0] return_in_data;
  logic [CLUSTERS-1:0] return_in_credit;
  logic [CLUSTERS-1:0] return_out_valid;
  logic [CLUSTERS-1:0][RT_W-1:0] return_out_data;
  logic [CLUSTERS-1:0] return_out_credit;

  logic [CLUSTERS-1:0] miss_valid;
  logic [CLUSTERS-1:0][26:0] miss_line;
  logic [CLUSTERS-1:0] miss_credit;
  logic fill_valid;
  logic [1:0] fill_op;
  logic fill_ro;
  logic [2:0] fill_id;
  logic [26:0] fill_line;
  logic [CLUSTERS-1:0][31:0] fill_word;
  logic [CLUSTERS-1:0] done_valid;
  logic [CLUSTERS-1:0][2:0] done_id;
  logic [CLUSTERS-1:0] done_dirty;
  logic [CLUSTERS-1:0][16:0] done_tag;
  logic [CLUSTERS-1:0][31:0] done_word;

  logic cfg_valid;
  logic [63:0] cfg_data;
  logic [CLUSTERS-1:0] event_valid;
  logic [CLUSTERS-1:0][EVT_W-1:0] event_data;
  logic [CLUSTERS-1:0] event_credit;

  logic read_only_valid;
  logic [26:0] read_only_base;
  logic [26:0] read_only_limit;
  logic line_flush_valid;
  logic [26:0] line_flush_line;
  logic line_flush_ready;
  logic cache_flush_valid;
  logic cache_flush_ready;
  logic queue_event_valid;
  logic [63:0] queue_event_data;
  logic queue_event_ready;

  logic read_command_valid;
  logic [FREE_BITS-1:0] read_command_free;
  logic [26:0] read_command_line;
  logic write_command_valid;
  logic [FREE_BITS-1:0] write_command_free;
  logic [37:0] write_command;
  logic read_beat_valid;
  logic read_beat_ready;
  logic [128:0] read_beat;
  logic write_response_valid;
  logic write_response_ready;
  logic write_response_error;
  logic [2:0] writeback_entry;
  logic [255:0] writeback_words;

  logic mem_read_command_valid;
  logic mem_read_command_pop;
  logic [26:0] mem_read_command_line;
  logic mem_write_command_valid;
  logic mem_write_command_pop;
  logic [37:0] mem_write_command;
  logic mem_read_beat_push;
  logic [128:0] mem_read_beat;
  logic [FREE_BITS-1:0] mem_read_beat_free;
  logic mem_write_response_push;
  logic mem_write_response_error;
  logic [FREE_BITS-1:0] mem_write_response_free;

  // Resets
  ccx_reset_ctrl u_reset (
    .core_clk(core_clk),
    .mem_clk(mem_clk),
    .core_rst_n(core_rst_n),
    .mem_rst_n(mem_rst_n),
    .core_rst_sync_n(core_rst_sync_n),
    .mem_rst_in_core_n(mem_rst_in_core_n),
    .core_fifo_rst_n(core_fifo_rst_n),
    .mem_rst_sync_n(mem_rst_sync_n),
    .core_rst_in_mem_n(core_rst_in_mem_n),
    .mem_fifo_rst_n(mem_fifo_rst_n),
    .tile_rst_n(tile_rst_n)
  );

  // Tiles

  ccx_tile u_tile0 (
    .core_clk(core_clk),
    .tile_rst_n(tile_rst_n[0]),
    .tile_id(3'd0),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .rq_out_valid(request_in_valid[0]),
    .rq_out_data(request_in_data[0]),
    .rq_out_credit(request_in_credit[0]),
    .rt_in_valid(return_out_valid[0]),
    .rt_in_data(return_out_data[0]),
    .rt_in_credit(return_out_credit[0]),
    .rq_in_valid(request_out_valid[0]),
    .rq_in_data(request_out_data[0]),
    .rq_in_credit(request_out_credit[0]),
    .rt_out_valid(return_in_valid[0]),
    .rt_out_data(return_in_data[0]),
    .rt_out_credit(return_in_credit[0]),
    .lf_miss_valid(miss_valid[0]),
    .lf_miss_line(miss_line[0]),
    .lf_miss_credit(miss_credit[0]),
    .lf_fill_valid(fill_valid),
    .lf_fill_op(fill_op),
    .lf_fill_ro(fill_ro),
    .lf_fill_id(fill_id),
    .lf_fill_line(fill_line),
    .lf_fill_word(fill_word[0]),
    .lf_done_valid(done_valid[0]),
    .lf_done_id(done_id[0]),
    .lf_done_dirty(done_dirty[0]),
    .lf_done_tag(done_tag[0]),
    .lf_done_word(done_word[0]),
    .cfg_in_valid(cfg_valid),
    .cfg_in_data(cfg_data),
    .evt_out_valid(event_valid[0]),
    .evt_out_data(event_data[0]),
    .evt_out_credit(event_credit[0])
  );

  ccx_tile u_tile1 (
    .core_clk(core_clk),
    .tile_rst_n(tile_rst_n[1]),
    .tile_id(3'd1),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .rq_out_valid(request_in_valid[1]),
    .rq_out_data(request_in_data[1]),
    .rq_out_credit(request_in_credit[1]),
    .rt_in_valid(return_out_valid[1]),
    .rt_in_data(return_out_data[1]),
    .rt_in_credit(return_out_credit[1]),
    .rq_in_valid(request_out_valid[1]),
    .rq_in_data(request_out_data[1]),
    .rq_in_credit(request_out_credit[1]),
    .rt_out_valid(return_in_valid[1]),
    .rt_out_data(return_in_data[1]),
    .rt_out_credit(return_in_credit[1]),
    .lf_miss_valid(miss_valid[1]),
    .lf_miss_line(miss_line[1]),
    .lf_miss_credit(miss_credit[1]),
    .lf_fill_valid(fill_valid),
    .lf_fill_op(fill_op),
    .lf_fill_ro(fill_ro),
    .lf_fill_id(fill_id),
    .lf_fill_line(fill_line),
    .lf_fill_word(fill_word[1]),
    .lf_done_valid(done_valid[1]),
    .lf_done_id(done_id[1]),
    .lf_done_dirty(done_dirty[1]),
    .lf_done_tag(done_tag[1]),
    .lf_done_word(done_word[1]),
    .cfg_in_valid(cfg_valid),
    .cfg_in_data(cfg_data),
    .evt_out_valid(event_valid[1]),
    .evt_out_data(event_data[1]),
    .evt_out_credit(event_credit[1])
  );

  ccx_tile u_tile2 (
    .core_clk(core_clk),
    .tile_rst_n(tile_rst_n[2]),
    .tile_id(3'd2),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .rq_out_valid(request_in_valid[2]),
    .rq_out_data(request_in_data[2]),
    .rq_out_credit(request_in_credit[2]),
    .rt_in_valid(return_out_valid[2]),
    .rt_in_data(return_out_data[2]),
    .rt_in_credit(return_out_credit[2]),
    .rq_in_valid(request_out_valid[2]),
    .rq_in_data(request_out_data[2]),
    .rq_in_credit(request_out_credit[2]),
    .rt_out_valid(return_in_valid[2]),
    .rt_out_data(return_in_data[2]),
    .rt_out_credit(return_in_credit[2]),
    .lf_miss_valid(miss_valid[2]),
    .lf_miss_line(miss_line[2]),
    .lf_miss_credit(miss_credit[2]),
    .lf_fill_valid(fill_valid),
    .lf_fill_op(fill_op),
    .lf_fill_ro(fill_ro),
    .lf_fill_id(fill_id),
    .lf_fill_line(fill_line),
    .lf_fill_word(fill_word[2]),
    .lf_done_valid(done_valid[2]),
    .lf_done_id(done_id[2]),
    .lf_done_dirty(done_dirty[2]),
    .lf_done_tag(done_tag[2]),
    .lf_done_word(done_word[2]),
    .cfg_in_valid(cfg_valid),
    .cfg_in_data(cfg_data),
    .evt_out_valid(event_valid[2]),
    .evt_out_data(event_data[2]),
    .evt_out_credit(event_credit[2])
  );

  ccx_tile u_tile3 (
    .core_clk(core_clk),
    .tile_rst_n(tile_rst_n[3]),
    .tile_id(3'd3),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .rq_out_valid(request_in_valid[3]),
    .rq_out_data(request_in_data[3]),
    .rq_out_credit(request_in_credit[3]),
    .rt_in_valid(return_out_valid[3]),
    .rt_in_data(return_out_data[3]),
    .rt_in_credit(return_out_credit[3]),
    .rq_in_valid(request_out_valid[3]),
    .rq_in_data(request_out_data[3]),
    .rq_in_credit(request_out_credit[3]),
    .rt_out_valid(return_in_valid[3]),
    .rt_out_data(return_in_data[3]),
    .rt_out_credit(return_in_credit[3]),
    .lf_miss_valid(miss_valid[3]),
    .lf_miss_line(miss_line[3]),
    .lf_miss_credit(miss_credit[3]),
    .lf_fill_valid(fill_valid),
    .lf_fill_op(fill_op),
    .lf_fill_ro(fill_ro),
    .lf_fill_id(fill_id),
    .lf_fill_line(fill_line),
    .lf_fill_word(fill_word[3]),
    .lf_done_valid(done_valid[3]),
    .lf_done_id(done_id[3]),
    .lf_done_dirty(done_dirty[3]),
    .lf_done_tag(done_tag[3]),
    .lf_done_word(done_word[3]),
    .cfg_in_valid(cfg_valid),
    .cfg_in_data(cfg_data),
    .evt_out_valid(event_valid[3]),
    .evt_out_data(event_data[3]),
    .evt_out_credit(event_credit[3])
  );

  ccx_tile u_tile4 (
    .core_clk(core_clk),
    .tile_rst_n(tile_rst_n[4]),
    .tile_id(3'd4),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .rq_out_valid(request_in_valid[4]),
    .rq_out_data(request_in_data[4]),
    .rq_out_credit(request_in_credit[4]),
    .rt_in_valid(return_out_valid[4]),
    .rt_in_data(return_out_data[4]),
    .rt_in_credit(return_out_credit[4]),
    .rq_in_valid(request_out_valid[4]),
    .rq_in_data(request_out_data[4]),
    .rq_in_credit(request_out_credit[4]),
    .rt_out_valid(return_in_valid[4]),
    .rt_out_data(return_in_data[4]),
    .rt_out_credit(return_in_credit[4]),
    .lf_miss_valid(miss_valid[4]),
    .lf_miss_line(miss_line[4]),
    .lf_miss_credit(miss_credit[4]),
    .lf_fill_valid(fill_valid),
    .lf_fill_op(fill_op),
    .lf_fill_ro(fill_ro),
    .lf_fill_id(fill_id),
    .lf_fill_line(fill_line),
    .lf_fill_word(fill_word[4]),
    .lf_done_valid(done_valid[4]),
    .lf_done_id(done_id[4]),
    .lf_done_dirty(done_dirty[4]),
    .lf_done_tag(done_tag[4]),
    .lf_done_word(done_word[4]),
    .cfg_in_valid(cfg_valid),
    .cfg_in_data(cfg_data),
    .evt_out_valid(event_valid[4]),
    .evt_out_data(event_data[4]),
    .evt_out_credit(event_credit[4])
  );

  ccx_tile u_tile5 (
    .core_clk(core_clk),
    .tile_rst_n(tile_rst_n[5]),
    .tile_id(3'd5),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20]),
    .rq_out_valid(request_in_valid[5]),
    .rq_out_data(request_in_data[5]),
    .rq_out_credit(request_in_credit[5]),
    .rt_in_valid(return_out_valid[5]),
    .rt_in_data(return_out_data[5]),
    .rt_in_credit(return_out_credit[5]),
    .rq_in_valid(request_out_valid[5]),
    .rq_in_data(request_out_data[5]),
    .rq_in_credit(request_out_credit[5]),
    .rt_out_valid(return_in_valid[5]),
    .rt_out_data(return_in_data[5]),
    .rt_out_credit(return_in_credit[5]),
    .lf_miss_valid(miss_valid[5]),
    .lf_miss_line(miss_line[5]),
    .lf_miss_credit(miss_credit[5]),
    .lf_fill_valid(fill_valid),
    .lf_fill_op(fill_op),
    .lf_fill_ro(fill_ro),
    .lf_fill_id(fill_id),
    .lf_fill_line(fill_line),
    .lf_fill_word(fill_word[5]),
    .lf_done_valid(done_valid[5]),
    .lf_done_id(done_id[5]),
    .lf_done_dirty(done_dirty[5]),
    .lf_done_tag(done_tag[5]),
    .lf_done_word(done_word[5]),
    .cfg_in_valid(cfg_valid),
    .cfg_in_data(cfg_data),
    .evt_out_valid(event_valid[5]),
    .evt_out_data(event_data[5]),
    .evt_out_credit(event_credit[5])
  );

  ccx_tile u_tile6 (
    .core_clk(core_clk),
    .tile_rst_n(tile_rst_n[6]),
    .tile_id(3'd6),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24]),
    .rq_out_valid(request_in_valid[6]),
    .rq_out_data(request_in_data[6]),
    .rq_out_credit(request_in_credit[6]),
    .rt_in_valid(return_out_valid[6]),
    .rt_in_data(return_out_data[6]),
    .rt_in_credit(return_out_credit[6]),
    .rq_in_valid(request_out_valid[6]),
    .rq_in_data(request_out_data[6]),
    .rq_in_credit(request_out_credit[6]),
    .rt_out_valid(return_in_valid[6]),
    .rt_out_data(return_in_data[6]),
    .rt_out_credit(return_in_credit[6]),
    .lf_miss_valid(miss_valid[6]),
    .lf_miss_line(miss_line[6]),
    .lf_miss_credit(miss_credit[6]),
    .lf_fill_valid(fill_valid),
    .lf_fill_op(fill_op),
    .lf_fill_ro(fill_ro),
    .lf_fill_id(fill_id),
    .lf_fill_line(fill_line),
    .lf_fill_word(fill_word[6]),
    .lf_done_valid(done_valid[6]),
    .lf_done_id(done_id[6]),
    .lf_done_dirty(done_dirty[6]),
    .lf_done_tag(done_tag[6]),
    .lf_done_word(done_word[6]),
    .cfg_in_valid(cfg_valid),
    .cfg_in_data(cfg_data),
    .evt_out_valid(event_valid[6]),
    .evt_out_data(event_data[6]),
    .evt_out_credit(event_credit[6])
  );

  ccx_tile u_tile7 (
    .core_clk(core_clk),
    .tile_rst_n(tile_rst_n[7]),
    .tile_id(3'd7),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28]),
    .rq_out_valid(request_in_valid[7]),
    .rq_out_data(request_in_data[7]),
    .rq_out_credit(request_in_credit[7]),
    .rt_in_valid(return_out_valid[7]),
    .rt_in_data(return_out_data[7]),
    .rt_in_credit(return_out_credit[7]),
    .rq_in_valid(request_out_valid[7]),
    .rq_in_data(request_out_data[7]),
    .rq_in_credit(request_out_credit[7]),
    .rt_out_valid(return_in_valid[7]),
    .rt_out_data(return_in_data[7]),
    .rt_out_credit(return_in_credit[7]),
    .lf_miss_valid(miss_valid[7]),
    .lf_miss_line(miss_line[7]),
    .lf_miss_credit(miss_credit[7]),
    .lf_fill_valid(fill_valid),
    .lf_fill_op(fill_op),
    .lf_fill_ro(fill_ro),
    .lf_fill_id(fill_id),
    .lf_fill_line(fill_line),
    .lf_fill_word(fill_word[7]),
    .lf_done_valid(done_valid[7]),
    .lf_done_id(done_id[7]),
    .lf_done_dirty(done_dirty[7]),
    .lf_done_tag(done_tag[7]),
    .lf_done_word(done_word[7]),
    .cfg_in_valid(cfg_valid),
    .cfg_in_data(cfg_data),
    .evt_out_valid(event_valid[7]),
    .evt_out_data(event_data[7]),
    .evt_out_credit(event_credit[7])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[35:32] = 4'd0;

  // Request and return crossbars
  ccx_xbar #(
    .WIDTH(RQ_W),
    .ROUTE_LSB(RQ_ADDR_LO),
    .INPUT_DEPTH(REQUEST_INPUT_DEPTH),
    .OUTPUT_CREDITS(BANK_REQUEST_DEPTH)
  ) u_request_xbar (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .in_valid(request_in_valid),
    .in_data(request_in_data),
    .in_credit(request_in_credit),
    .out_valid(request_out_valid),
    .out_data(request_out_data),
    .out_credit(request_out_credit)
  );

  ccx_xbar #(
    .WIDTH(RT_W),
    .ROUTE_LSB(RT_DEST_LO),
    .INPUT_DEPTH(RETURN_INPUT_DEPTH),
    .OUTPUT_CREDITS(CLUSTER_RETURN_DEPTH)
  ) u_return_xbar (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .in_valid(return_in_valid),
    .in_data(return_in_data),
    .in_credit(return_in_credit),
    .out_valid(return_out_valid),
    .out_data(return_out_data),
    .out_credit(return_out_credit)
  );

  // Router port
  ccx_router_port #(
    .EVENT_DEPTH(EVENT_INPUT_DEPTH)
  ) u_router_port (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .rtr_in_valid(rtr_in_valid),
    .rtr_in_ready(rtr_in_ready),
    .rtr_in_data(rtr_in_data),
    .rtr_out_valid(rtr_out_valid),
    .rtr_out_ready(rtr_out_ready),
    .rtr_out_data(rtr_out_data),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .evt_valid(event_valid),
    .evt_data(event_data),
    .evt_credit(event_credit),
    .read_only_valid(read_only_valid),
    .read_only_base(read_only_base),
    .read_only_limit(read_only_limit),
    .line_flush_valid(line_flush_valid),
    .line_flush_line(line_flush_line),
    .line_flush_ready(line_flush_ready),
    .cache_flush_valid(cache_flush_valid),
    .cache_flush_ready(cache_flush_ready),
    .queue_event_valid(queue_event_valid),
    .queue_event_data(queue_event_data),
    .queue_event_ready(queue_event_ready)
  );

  // Line-fill queue
  ccx_linefill #(
    .MISS_DEPTH(MISS_INPUT_DEPTH)
  ) u_linefill (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .fifo_rst_n(core_fifo_rst_n),
    .mem_rst_n(mem_rst_in_core_n),
    .scan_en(scan_en),
    .miss_valid(miss_valid),
    .miss_line(miss_line),
    .miss_credit(miss_credit),
    .fill_valid(fill_valid),
    .fill_op(fill_op),
    .fill_ro(fill_ro),
    .fill_id(fill_id),
    .fill_line(fill_line),
    .fill_word(fill_word),
    .done_valid(done_valid),
    .done_id(done_id),
    .done_dirty(done_dirty),
    .done_tag(done_tag),
    .done_word(done_word),
    .read_only_valid(read_only_valid),
    .read_only_base(read_only_base),
    .read_only_limit(read_only_limit),
    .line_flush_valid(line_flush_valid),
    .line_flush_line(line_flush_line),
    .line_flush_ready(line_flush_ready),
    .cache_flush_valid(cache_flush_valid),
    .cache_flush_ready(cache_flush_ready),
    .event_valid(queue_event_valid),
    .event_data(queue_event_data),
    .event_ready(queue_event_ready),
    .read_command_valid(read_command_valid),
    .read_command_ready(read_command_free != '0),
    .read_command_line(read_command_line),
    .write_command_valid(write_command_valid),
    .write_command_ready(write_command_free != '0),
    .write_command(write_command),
    .read_beat_valid(read_beat_valid),
    .read_beat_ready(read_beat_ready),
    .read_beat(read_beat),
    .write_response_valid(write_response_valid),
    .write_response_ready(write_response_ready),
    .write_response_error(write_response_error),
    .writeback_entry(writeback_entry),
    .writeback_words(writeback_words)
  );

  // Clock-domain crossings
  ccx_async_fifo #(
    .WIDTH(27),
    .DEPTH(AXI_FIFO_DEPTH)
  ) u_read_command_fifo (
    .write_clk(core_clk),
    .write_rst_n(core_fifo_rst_n),
    .scan_en(scan_en),
    .write_valid(read_command_valid),
    .write_data(read_command_line),
    .write_free(read_command_free),
    .read_clk(mem_clk),
    .read_rst_n(mem_fifo_rst_n),
    .read_valid(mem_read_command_valid),
    .read_ready(mem_read_command_pop),
    .read_data(mem_read_command_line)
  );

  ccx_async_fifo #(
    .WIDTH(38),
    .DEPTH(AXI_FIFO_DEPTH)
  ) u_write_command_fifo (
    .write_clk(core_clk),
    .write_rst_n(core_fifo_rst_n),
    .scan_en(scan_en),
    .write_valid(write_command_valid),
    .write_data(write_command),
    .write_free(write_command_free),
    .read_clk(mem_clk),
    .read_rst_n(mem_fifo_rst_n),
    .read_valid(mem_write_command_valid),
    .read_ready(mem_write_command_pop),
    .read_data(mem_write_command)
  );

  ccx_async_fifo #(
    .WIDTH(129),
    .DEPTH(AXI_FIFO_DEPTH)
  ) u_read_beat_fifo (
    .write_clk(mem_clk),
    .write_rst_n(mem_fifo_rst_n),
    .scan_en(scan_en),
    .write_valid(mem_read_beat_push),
    .write_data(mem_read_beat),
    .write_free(mem_read_beat_free),
    .read_clk(core_clk),
    .read_rst_n(core_fifo_rst_n),
    .read_valid(read_beat_valid),
    .read_ready(read_beat_ready),
    .read_data(read_beat)
  );

  ccx_async_fifo #(
    .WIDTH(1),
    .DEPTH(AXI_FIFO_DEPTH)
  ) u_write_response_fifo (
    .write_clk(mem_clk),
    .write_rst_n(mem_fifo_rst_n),
    .scan_en(scan_en),
    .write_valid(mem_write_response_push),
    .write_data(mem_write_response_error),
    .write_free(mem_write_response_free),
    .read_clk(core_clk),
    .read_rst_n(core_fifo_rst_n),
    .read_valid(write_response_valid),
    .read_ready(write_response_ready),
    .read_data(write_response_error)
  );

  // AXI4 master
  ccx_axi_master #(
    .RESPONSE_DEPTH(AXI_FIFO_DEPTH)
  ) u_axi_master (
    .clk(mem_clk),
    .rst_n(mem_rst_sync_n),
    .core_rst_n(core_rst_in_mem_n),
    .scan_en(scan_en),
    .read_command_valid(mem_read_command_valid),
    .read_command_pop(mem_read_command_pop),
    .read_command_line(mem_read_command_line),
    .write_command_valid(mem_write_command_valid),
    .write_command_pop(mem_write_command_pop),
    .write_command(mem_write_command),
    .writeback_entry(writeback_entry),
    .writeback_words(writeback_words),
    .read_beat_push(mem_read_beat_push),
    .read_beat(mem_read_beat),
    .read_beat_free(mem_read_beat_free),
    .write_response_push(mem_write_response_push),
    .write_response_error(mem_write_response_error),
    .write_response_free(mem_write_response_free),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast)
  );

endmodule
