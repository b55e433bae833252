// One cluster and one cache bank, hardened once and placed eight times
module ccx_tile #(
  parameter int THREADS = ccx_pkg::THREADS
) (
  input  logic core_clk,
  input  logic tile_rst_n,
  input  logic [2:0] tile_id,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out,

  output logic rq_out_valid,
  output logic [79:0] rq_out_data,
  input  logic rq_out_credit,

  input  logic rt_in_valid,
  input  logic [45:0] rt_in_data,
  output logic rt_in_credit,

  input  logic rq_in_valid,
  input  logic [79:0] rq_in_data,
  output logic rq_in_credit,

  output logic rt_out_valid,
  output logic [45:0] rt_out_data,
  input  logic rt_out_credit,

  output logic lf_miss_valid,
  output logic [26:0] lf_miss_line,
  input  logic lf_miss_credit,

  input  logic lf_fill_valid,
  input  logic [1:0] lf_fill_op,
  input  logic lf_fill_ro,
  input  logic [2:0] lf_fill_id,
  input  logic [26:0] lf_fill_line,
  input  logic [31:0] lf_fill_word,

  output logic lf_done_valid,
  output logic [2:0] lf_done_id,
  output logic lf_done_dirty,
  output logic [16:0] lf_done_tag,
  output logic [31:0] lf_done_word,

  input  logic cfg_in_valid,
  input  logic [63:0] cfg_in_data,

  output logic evt_out_valid,
  output logic [38:0] evt_out_data,
  input  logic evt_out_credit
);

  // Scan chains are stitched after synthesis, so scan_in has no load here
  assign scan_out = 4'd0;

  ccx_cluster #(
    .THREADS(THREADS)
  ) u_cluster (
    .core_clk(core_clk),
    .tile_rst_n(tile_rst_n),
    .tile_id(tile_id),
    .scan_en(scan_en),
    .rq_out_valid(rq_out_valid),
    .rq_out_data(rq_out_data),
    .rq_out_credit(rq_out_credit),
    .rt_in_valid(rt_in_valid),
    .rt_in_data(rt_in_data),
    .rt_in_credit(rt_in_credit),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_data(cfg_in_data),
    .evt_out_valid(evt_out_valid),
    .evt_out_data(evt_out_data),
    .evt_out_credit(evt_out_credit)
  );

  ccx_bank #(THREADS) u_bank (
    .core_clk(core_clk),
    .tile_rst_n(tile_rst_n),
    .tile_id(tile_id),
    .scan_en(scan_en),
    .rq_in_valid(rq_in_valid),
    .rq_in_data(rq_in_data),
    .rq_in_credit(rq_in_credit),
    .rt_out_valid(rt_out_valid),
    .rt_out_data(rt_out_data),
    .rt_out_credit(rt_out_credit),
    .lf_miss_valid(lf_miss_valid),
    .lf_miss_line(lf_miss_line),
    .lf_miss_credit(lf_miss_credit),
    .lf_fill_valid(lf_fill_valid),
    .lf_fill_op(lf_fill_op),
    .lf_fill_ro(lf_fill_ro),
    .lf_fill_id(lf_fill_id),
    .lf_fill_line(lf_fill_line),
    .lf_fill_word(lf_fill_word),
    .lf_done_valid(lf_done_valid),
    .lf_done_id(lf_done_id),
    .lf_done_dirty(lf_done_dirty),
    .lf_done_tag(lf_done_tag),
    .lf_done_word(lf_done_word)
  );

endmodule
