// Router port driver and event monitor of the ccx_top testbench
module ccx_tb_router (
  input  logic        clk,
  input  logic        rst_n,
  input  int          ready_percent,
  input  longint      hold_until,
  input  logic        verbose,

  output logic        rtr_in_valid,
  output logic [63:0] rtr_in_data,
  input  logic        rtr_in_ready,
  input  logic        rtr_out_valid,
  input  logic [63:0] rtr_out_data,
  output logic        rtr_out_ready,

  output longint      cycle,
  output longint      last_accept_cycle,
  output longint      last_event_cycle,
  output int          packets_accepted,
  output int          events_received,
  output int          sync_count,
  output int          sync_total,
  output int          failures
);

  localparam int MAX_EVENTS = 2048;
  localparam logic [3:0] EVENT_HALT = 4'd1;
  localparam logic [3:0] EVENT_READ_ERROR = 4'd2;

  // The top holds rtr_in_ready low for 300 cycles after a core reset, to cover the sweeps
  localparam int HOLD_MIN = 296;
  localparam int HOLD_MAX = 320;

  // Expected events: {min[3:0], max[3:0], mask[63:0], packet[63:0]}
  logic [135:0] expected [0:MAX_EVENTS-1];
  int match_count [0:MAX_EVENTS-1];
  int expected_count;
  int halts_received;

  int reset_edges;
  int edges_since_release;
  logic reset_seen;
  logic ready_since_release;
  logic out_waiting;
  logic [63:0] out_held;

  task automatic fail(input string message);
    $display("BENCH FAIL: router port, core_clk cycle %0d: %s", cycle, message);
    failures++;
  endtask

  task automatic load(input string prefix);
    for (int i = 0; i < MAX_EVENTS; i++) begin
      expected[i] = '1;
      match_count[i] = 0;
    end

    // An all-zero entry never occurs, so it marks a file that did not load
    expected[0] = '0;
    $readmemh({prefix, ".evt"}, expected);
    if (expected[0] == '0) begin
      fail({"no expected events read from ", prefix, ".evt"});
    end

    expected_count = 0;
    sync_total = 0;
    while (expected_count < MAX_EVENTS && expected[expected_count] != '1) begin
      if (synchronizing(expected[expected_count])) begin
        sync_total += int'(expected[expected_count][135:132]);
      end
      expected_count++;
    end
  endtask

  function automatic string describe(input logic [63:0] packet);
    if (packet[63:60] == EVENT_HALT) begin
      return $sformatf("%h (HALT cluster %0d thread %0d cause %0d value %h)", packet, packet[59:57], packet[56:54],
                       packet[53:50], packet[31:0]);
    end
    return $sformatf("%h", packet);
  endfunction

  // Exact entries move the sync count, except READ_ERROR, which the waits of the cases leave out
  // because the number of failing reads of a line can depend on timing
  function automatic logic synchronizing(input logic [135:0] entry);
    return entry[135:132] == entry[131:128] && entry[63:60] != EVENT_READ_ERROR;
  endfunction

  // Called at a falling edge, returns at the falling edge after the handshake
  task automatic send(input logic [63:0] packet);
    int accepted_before;
    accepted_before = packets_accepted;
    rtr_in_valid = 1'b1;
    rtr_in_data = packet;
    while (packets_accepted == accepted_before) begin
      @(negedge clk);
    end
    rtr_in_valid = 1'b0;
    rtr_in_data = {$urandom, $urandom};
  endtask

  task automatic check_counts();
    int wrong;
    int halts_low;
    int halts_high;
    wrong = 0;
    halts_low = 0;
    halts_high = 0;
    for (int i = 0; i < expected_count; i++) begin
      if (expected[i][63:60] == EVENT_HALT) begin
        halts_low += int'(expected[i][135:132]);
        halts_high += int'(expected[i][131:128]);
      end
      if (match_count[i] < int'(expected[i][135:132]) || match_count[i] > int'(expected[i][131:128])) begin
        wrong++;
        if (wrong <= 20) begin
          fail($sformatf("event %s (mask %h) arrived %0d times, expected %0d to %0d", describe(expected[i][63:0]),
                         expected[i][127:64], match_count[i], expected[i][135:132], expected[i][131:128]));
        end
      end
    end
    if (wrong > 20) begin
      fail($sformatf("%0d expected events arrived too few or too many times in all", wrong));
    end
    if (halts_low == halts_high) begin
      $display("HALT packets: %0d arrived, %0d expected", halts_received, halts_low);
    end else begin
      $display("HALT packets: %0d arrived, %0d to %0d expected", halts_received, halts_low, halts_high);
    end
  endtask

  initial begin
    cycle = 0;
    last_accept_cycle = 0;
    last_event_cycle = 0;
    packets_accepted = 0;
    events_received = 0;
    sync_count = 0;
    sync_total = 0;
    expected_count = 0;
    halts_received = 0;
    failures = 0;
    reset_edges = 0;
    edges_since_release = 0;
    reset_seen = 1'b0;
    ready_since_release = 1'b0;
    out_waiting = 1'b0;
    out_held = '0;
    rtr_in_valid = 1'b0;
    rtr_in_data = '0;
    rtr_out_ready = 1'b0;
  end

  // Ready is held low up to hold_until, offered from late in a reset to the first cycles after it,
  // else drawn at random
  always @(negedge clk) begin
    if (cycle < hold_until) begin
      rtr_out_ready <= 1'b0;
    end else if (!rst_n) begin
      rtr_out_ready <= reset_edges >= 3;
    end else begin
      rtr_out_ready <= (reset_seen && edges_since_release <= 4) || $urandom_range(99) < ready_percent;
    end
  end

  always @(posedge clk) begin
    cycle++;

    // Core reset and sweep window
    if (!rst_n) begin
      reset_edges++;
      edges_since_release = 0;
      reset_seen = 1'b1;
      ready_since_release = 1'b0;
      out_waiting = 1'b0;
      if (reset_edges >= 4 && (rtr_in_ready || rtr_out_valid)) begin
        fail($sformatf("rtr_in_ready %0d rtr_out_valid %0d in core reset", rtr_in_ready, rtr_out_valid));
      end
    end else begin
      reset_edges = 0;
      if (reset_seen) begin
        edges_since_release++;
      end
      if (reset_seen && edges_since_release <= HOLD_MIN && (rtr_in_ready || rtr_out_valid)) begin
        fail($sformatf("rtr_in_ready %0d rtr_out_valid %0d %0d cycles after core reset, inside the sweep hold",
                       rtr_in_ready, rtr_out_valid, edges_since_release));
      end
      if (reset_seen && rtr_in_ready && !ready_since_release) begin
        $display("core_clk cycle %0d: rtr_in_ready up %0d cycles after core reset", cycle, edges_since_release);
        ready_since_release = 1'b1;
      end
      if (reset_seen && edges_since_release == HOLD_MAX && rtr_in_valid && !ready_since_release) begin
        fail($sformatf("rtr_in_ready still low %0d cycles after core reset", HOLD_MAX));
      end
      if (reset_seen && $isunknown({rtr_in_ready, rtr_out_valid})) begin
        fail("router handshake output unknown after reset");
      end
      if (rtr_out_valid && $isunknown(rtr_out_data)) begin
        fail("event packet unknown while valid");
      end

      // Event held until taken
      if (out_waiting && !(rtr_out_valid && rtr_out_data == out_held)) begin
        fail($sformatf("event %h withdrawn or changed before rtr_out_ready", out_held));
      end
      out_waiting = rtr_out_valid && !rtr_out_ready;
      out_held = rtr_out_data;
    end

    // Inbound packet
    if (rst_n && rtr_in_valid && rtr_in_ready) begin
      packets_accepted++;
      last_accept_cycle = cycle;
      if (verbose) begin
        $display("cycle %0d: packet %h accepted", cycle, rtr_in_data);
      end
    end

    // Outbound event against the expected list
    if (rst_n && rtr_out_valid && rtr_out_ready) begin
      int slot;
      events_received++;
      if (rtr_out_data[63:60] == EVENT_HALT) begin
        halts_received++;
      end
      slot = -1;
      for (int i = 0; i < expected_count; i++) begin
        if (((rtr_out_data ^ expected[i][63:0]) & expected[i][127:64]) == 64'h0) begin
          slot = i;
          break;
        end
      end
      if (slot < 0) begin
        fail($sformatf("unexpected event %s", describe(rtr_out_data)));
      end else begin
        match_count[slot]++;
        if (match_count[slot] > int'(expected[slot][131:128])) begin
          fail($sformatf("event %s arrived %0d times, at most %0d expected", describe(rtr_out_data),
                         match_count[slot], expected[slot][131:128]));
        end
        if (synchronizing(expected[slot])) begin
          sync_count++;
          last_event_cycle = cycle;
        end
      end
      if (verbose) begin
        $display("cycle %0d: event %h", cycle, rtr_out_data);
      end
    end
  end

endmodule
