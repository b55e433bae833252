// Round-robin thread select over the precomputed ready flags
module ccx_thread_select #(
  parameter int THREADS = ccx_pkg::THREADS
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic [THREADS-1:0] ready,
  input  logic [THREADS-1:0] halted,
  input  logic [THREADS-1:0] thread_is_mem,
  input  logic [THREADS-1:0] thread_wb_writer,
  input  logic rq_ok,
  input  logic wb_ok,
  input  logic issue_block,
  output logic [THREADS-1:0] grant,
  output logic issue_valid,
  output logic [2:0] issue_thread
);

  logic [THREADS-1:0] request;
  logic [THREADS-1:0] above_last;
  logic [THREADS-1:0] masked;
  logic [THREADS-1:0] candidates;
  logic [THREADS-1:0] above_grant;

  // Structural conditions
  assign request = ready
                 & ~halted
                 & (~thread_is_mem | {THREADS{rq_ok}})
                 & (~thread_wb_writer | {THREADS{wb_ok}})
                 & {THREADS{!issue_block}};

  // Lowest requester above the last grant, else lowest requester
  assign masked = request & above_last;
  assign candidates = (masked != '0) ? masked : request;
  assign grant = candidates & (~candidates + 1'b1);
  assign issue_valid = request != '0;

  always_comb begin
    issue_thread = 3'd0;
    for (int t = 0; t < THREADS; t++) begin
      if (grant[t]) begin
        issue_thread = 3'(t);
      end
    end
  end

  assign above_grant[0] = 1'b0;

  for (genvar t = 1; t < THREADS; t++) begin : g_above
    assign above_grant[t] = above_grant[t-1] | grant[t-1];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (issue_valid) begin
      above_last <= above_grant;
    end
  end

endmodule
