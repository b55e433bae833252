// Reset synchronizers for both clock domains and the per-tile reset flops
module ccx_reset_ctrl import ccx_pkg::*; (
  input  logic core_clk,
  input  logic mem_clk,
  input  logic core_rst_n,
  input  logic mem_rst_n,
  output logic core_rst_sync_n,
  output logic mem_rst_in_core_n,
  output logic core_fifo_rst_n,
  output logic mem_rst_sync_n,
  output logic core_rst_in_mem_n,
  output logic mem_fifo_rst_n,
  output logic [CLUSTERS-1:0] tile_rst_n
);

  // Each reset into each domain
  ccx_reset_sync u_core_in_core (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .rst_n_out(core_rst_sync_n)
  );

  ccx_reset_sync u_mem_in_core (
    .clk(core_clk),
    .rst_n_in(mem_rst_n),
    .rst_n_out(mem_rst_in_core_n)
  );

  ccx_reset_sync u_core_in_mem (
    .clk(mem_clk),
    .rst_n_in(core_rst_n),
    .rst_n_out(core_rst_in_mem_n)
  );

  ccx_reset_sync u_mem_in_mem (
    .clk(mem_clk),
    .rst_n_in(mem_rst_n),
    .rst_n_out(mem_rst_sync_n)
  );

  // Either reset clears both halves of every crossing FIFO
  assign core_fifo_rst_n = core_rst_sync_n && mem_rst_in_core_n;
  assign mem_fifo_rst_n = mem_rst_sync_n && core_rst_in_mem_n;

  // Tile resets, one flop beside each tile
  // The flops are equal, so they are kept apart from synthesis's merging: each
  // must be placed beside its own tile.
  for (genvar k = 0; k < CLUSTERS; k++) begin : g_tile
    (* keep *)
    always_ff @(posedge core_clk) begin
      tile_rst_n[k] <= core_rst_sync_n;
    end
  end

endmodule
