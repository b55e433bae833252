// Halt events of the cluster's threads and the icache invalidate-done event, sent on evt_out.
// Each thread holds at most one pending event. A fault is reported only while the thread runs,
// so what a halted or stopped thread still has in flight raises nothing. A thread start waits until
// the thread's pending event has been sent (event_pending feeds the cluster's thread_busy), so a
// running thread never has a pending event, and the fault that halts it always has room.
module ccx_cluster_events #(
  parameter int THREADS = ccx_pkg::THREADS
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [THREADS-1:0] halted,

  input  logic pipe_fault,
  input  logic [2:0] pipe_fault_thread,
  input  logic [3:0] pipe_fault_cause,
  input  logic [31:0] pipe_fault_value,

  input  logic return_fault,
  input  logic [2:0] return_fault_thread,
  input  logic [3:0] return_fault_cause,
  input  logic [31:0] return_fault_value,

  input  logic invalidate_done,

  output logic evt_out_valid,
  output logic [38:0] evt_out_data,
  input  logic evt_out_credit,

  output logic [THREADS-1:0] event_pending
);

  import ccx_pkg::*;

  localparam int CREDITS = EVENT_INPUT_DEPTH;

  logic [THREADS-1:0] pending;
  logic [THREADS-1:0] pick;
  logic [THREADS-1:0] send_thread;
  logic [3:0] cause [THREADS];
  logic [31:0] value [THREADS];
  logic invalidate_pending;
  logic [1:0] credits;
  logic credit_returned;
  logic credit_ok;
  logic send;
  logic send_invalidate;
  logic [38:0] send_word;
  logic output_gated_clk;

  // Lowest pending thread first, then the invalidate-done event
  assign credit_ok = credits != 2'd0 || credit_returned;
  assign pick = pending & (~pending + 1'b1);
  assign send_thread = credit_ok ? pick : '0;
  assign send_invalidate = credit_ok && pending == '0 && invalidate_pending;
  assign send = send_thread != '0 || send_invalidate;
  assign event_pending = pending;

  always_comb begin
    send_word = {CAUSE_ICACHE_INV_DONE, 3'd0, 32'd0};
    for (int t = 0; t < THREADS; t++) begin
      if (pick[t]) begin
        send_word = {cause[t], 3'(t), value[t]};
      end
    end
  end

  // Per-thread pending event
  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    logic room;
    logic capture_pipe;
    logic capture_return;
    logic gated_clk;

    assign room = !halted[t] && (!pending[t] || send_thread[t]);
    assign capture_pipe = pipe_fault && pipe_fault_thread == 3'(t) && room;
    assign capture_return = return_fault && return_fault_thread == 3'(t) && room && !capture_pipe;

    ccx_clock_gate u_gate (
      .clk(core_clk),
      .enable(capture_pipe || capture_return || !rst_n),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    logic [3:0] held_cause;
    logic [31:0] held_value;

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        held_cause <= 4'd0;
      end else begin
        held_cause <= capture_pipe ? pipe_fault_cause : return_fault_cause;
      end
    end

    always_ff @(posedge gated_clk) begin
      held_value <= capture_pipe ? pipe_fault_value : return_fault_value;
    end

    assign cause[t] = held_cause;
    assign value[t] = held_value;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        pending[t] <= 1'b0;
      end else begin
        pending[t] <= capture_pipe || capture_return || (pending[t] && !send_thread[t]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      invalidate_pending <= 1'b0;
      credits <= 2'(CREDITS);
      credit_returned <= 1'b0;
    end else begin
      invalidate_pending <= invalidate_done || (invalidate_pending && !send_invalidate);
      credits <= credits + 2'(credit_returned) - 2'(send);
      credit_returned <= evt_out_credit;
    end
  end

  // Output register
  ccx_clock_gate u_output_gate (
    .clk(core_clk),
    .enable(send || !rst_n),
    .test_enable(scan_en),
    .gated_clk(output_gated_clk)
  );

  always_ff @(posedge output_gated_clk) begin
    if (!rst_n) begin
      evt_out_data <= 39'd0;
    end else begin
      evt_out_data <= send_word;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      evt_out_valid <= 1'b0;
    end else begin
      evt_out_valid <= send;
    end
  end

endmodule
