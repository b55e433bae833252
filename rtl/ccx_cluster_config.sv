// Configuration packet register and decode of thread start, thread stop and icache invalidate
module ccx_cluster_config #(
  parameter int THREADS = ccx_pkg::THREADS
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic [2:0] tile_id,
  input  logic cfg_in_valid,
  // Only the opcode, cluster, thread and PC fields matter to a cluster
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] cfg_in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0] cluster_id,
  output logic start_valid,
  output logic stop_valid,
  output logic [2:0] packet_thread,
  output logic [29:0] start_pc,
  output logic invalidate
);

  import ccx_pkg::*;

  logic packet_valid;
  logic [3:0] opcode;
  logic [2:0] packet_cluster;
  logic for_this_cluster;

  // Packet register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cluster_id <= 3'd0;
      packet_valid <= 1'b0;
      opcode <= 4'd0;
      packet_cluster <= 3'd0;
      packet_thread <= 3'd0;
      start_pc <= 30'd0;
    end else begin
      cluster_id <= tile_id;
      packet_valid <= cfg_in_valid;
      opcode <= cfg_in_data[63:60];
      packet_cluster <= cfg_in_data[59:57];
      packet_thread <= cfg_in_data[56:54];
      start_pc <= cfg_in_data[31:2];
    end
  end

  // Decode
  assign for_this_cluster = packet_valid && packet_cluster == cluster_id && int'(packet_thread) < THREADS;
  assign start_valid = for_this_cluster && opcode == PKT_THREAD_START;
  assign stop_valid = for_this_cluster && opcode == PKT_THREAD_STOP;
  assign invalidate = packet_valid && opcode == PKT_ICACHE_INVALIDATE;

endmodule
