// Self-checking top-level testbench of ccx_top
module ccx_tb;

  localparam real MEM_PERIOD_NS = 1.8762;
  localparam int WORDS = 65536;
  localparam int MAX_PACKETS = 4096;
  localparam int DRAIN_CYCLES = 200;
  localparam int FAIL_GRACE_CYCLES = 50;
  localparam int HOLD_MARGIN_CYCLES = 1000;

  localparam logic [7:0] ACTION_CORE_RESET = 8'd1;
  localparam logic [7:0] ACTION_MEM_RESET = 8'd2;
  localparam logic [7:0] ACTION_PHASE_START = 8'd3;
  localparam logic [7:0] ACTION_PHASE_END = 8'd4;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic mem_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mem_rst_n = 1'b0;

  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 1.1765;
    end
    forever begin
      #(period / 2.0 * 1ns);
      core_clk = ~core_clk;
    end
  end

  // mem_clk starts off the core_clk grid, since the two are asynchronous
  initial begin
    #(0.37ns);
    forever begin
      #(MEM_PERIOD_NS / 2.0 * 1ns);
      mem_clk = ~mem_clk;
    end
  end

  // Design ports
  logic         rtr_in_valid;
  logic         rtr_in_ready;
  logic [63:0]  rtr_in_data;
  logic         rtr_out_valid;
  logic         rtr_out_ready;
  logic [63:0]  rtr_out_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic [35:0]  scan_out;

  ccx_top dut (
    .core_clk      (core_clk),
    .mem_clk       (mem_clk),
    .core_rst_n    (core_rst_n),
    .mem_rst_n     (mem_rst_n),
    .rtr_in_valid  (rtr_in_valid),
    .rtr_in_ready  (rtr_in_ready),
    .rtr_in_data   (rtr_in_data),
    .rtr_out_valid (rtr_out_valid),
    .rtr_out_ready (rtr_out_ready),
    .rtr_out_data  (rtr_out_data),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .scan_en       (1'b0),
    .scan_in       (36'h0),
    .scan_out      (scan_out)
  );

  // Run settings
  string run_name;
  string case_name;
  string prefix;
  logic verbose;
  int out_ready_percent;
  longint out_hold_until;
  int packet_jitter;
  int read_latency;
  int write_latency;
  int axi_ready_percent;
  int axi_response_percent;
  int write_order_percent;
  longint max_cycles;
  longint quiet_limit;

  // Testbench units
  longint cycle;
  longint last_accept_cycle;
  longint last_event_cycle;
  int packets_accepted;
  int events_received;
  int sync_count;
  int sync_total;
  int router_failures;
  int memory_failures;
  int bench_failures;
  logic write_beat_waiting;
  logic write_response_owed;
  logic read_response_owed;
  logic write_idle;
  logic read_and_write_busy;
  logic memory_idle;
  int bursts_done;

  ccx_tb_router u_router (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .ready_percent     (out_ready_percent),
    .hold_until        (out_hold_until),
    .verbose           (verbose),
    .rtr_in_valid      (rtr_in_valid),
    .rtr_in_data       (rtr_in_data),
    .rtr_in_ready      (rtr_in_ready),
    .rtr_out_valid     (rtr_out_valid),
    .rtr_out_data      (rtr_out_data),
    .rtr_out_ready     (rtr_out_ready),
    .cycle             (cycle),
    .last_accept_cycle (last_accept_cycle),
    .last_event_cycle  (last_event_cycle),
    .packets_accepted  (packets_accepted),
    .events_received   (events_received),
    .sync_count        (sync_count),
    .sync_total        (sync_total),
    .failures          (router_failures)
  );

  ccx_tb_axi_memory u_memory (
    .clk                 (mem_clk),
    .rst_n               (mem_rst_n),
    .read_latency        (read_latency),
    .write_latency       (write_latency),
    .ready_percent       (axi_ready_percent),
    .response_percent    (axi_response_percent),
    .write_order_percent (write_order_percent),
    .awvalid             (axi_awvalid),
    .awready             (axi_awready),
    .awaddr              (axi_awaddr),
    .awlen               (axi_awlen),
    .awsize              (axi_awsize),
    .awburst             (axi_awburst),
    .wvalid              (axi_wvalid),
    .wready              (axi_wready),
    .wdata               (axi_wdata),
    .wstrb               (axi_wstrb),
    .wlast               (axi_wlast),
    .bvalid              (axi_bvalid),
    .bready              (axi_bready),
    .bresp               (axi_bresp),
    .arvalid             (axi_arvalid),
    .arready             (axi_arready),
    .araddr              (axi_araddr),
    .arlen               (axi_arlen),
    .arsize              (axi_arsize),
    .arburst             (axi_arburst),
    .rvalid              (axi_rvalid),
    .rready              (axi_rready),
    .rdata               (axi_rdata),
    .rresp               (axi_rresp),
    .rlast               (axi_rlast),
    .write_beat_waiting  (write_beat_waiting),
    .write_response_owed (write_response_owed),
    .read_response_owed  (read_response_owed),
    .write_idle          (write_idle),
    .read_and_write_busy (read_and_write_busy),
    .idle                (memory_idle),
    .bursts_done         (bursts_done),
    .failures            (memory_failures)
  );

  task automatic fail(input string message);
    $display("BENCH FAIL: sequencer, core_clk cycle %0d: %s", cycle, message);
    bench_failures++;
  endtask

  task automatic finish_run();
    int total;
    total = router_failures + memory_failures + bench_failures;
    $display("run %s, case %s: %0d packets, %0d events, %0d core_clk cycles, %0d failures",
             run_name, case_name, packets_accepted, events_received, cycle, total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", total);
    end
    $finish;
  endtask

  task automatic configure();
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "compute";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = run_name;
    end
    prefix = {"tests/cases/", case_name};
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 60000;
    end

    // The measured compute phase runs about 11,000 cycles from its last start packet to its first HALT
    quiet_limit = run_name == "compute" ? 20000 : 8000;

    out_ready_percent = 100;
    out_hold_until = 0;
    packet_jitter = 0;
    read_latency = 6;
    write_latency = 6;
    axi_ready_percent = 100;
    axi_response_percent = 100;
    write_order_percent = 0;
    case (run_name)
      "compute", "workload", "remote": begin
        // ideal memory and router, for the figures and the latency bound
      end
      "misses": begin
        out_ready_percent = 90;
        read_latency = 10;
        write_latency = 14;
        axi_ready_percent = 80;
        axi_response_percent = 80;
        write_order_percent = 30;
      end
      "reset_core": begin
        out_ready_percent = 80;
        read_latency = 40;
        write_latency = 40;
        axi_ready_percent = 50;
        axi_response_percent = 70;
        write_order_percent = 80;
      end
      "reset_mem": begin
        out_ready_percent = 80;
        read_latency = 16;
        write_latency = 16;
        axi_ready_percent = 60;
        axi_response_percent = 70;
        write_order_percent = 50;
      end
      "stress": begin
        out_ready_percent = 40;
        packet_jitter = 3;
        read_latency = 30;
        write_latency = 24;
        axi_ready_percent = 30;
        axi_response_percent = 40;
        write_order_percent = 70;
      end
      default: begin
        out_ready_percent = 75;
        read_latency = 8;
        write_latency = 10;
        axi_ready_percent = 70;
        axi_response_percent = 70;
        write_order_percent = 40;
      end
    endcase

    // The config case's third wave of starts comes near cycle 3,340 and must find every event still held
    if (case_name == "config") begin
      out_hold_until = 5000;
    end

    $display("run %s, case %s: rtr_out ready %0d%%, AXI ready %0d%%, response %0d%%, latency %0d/%0d, write order %0d%%",
             run_name, case_name, out_ready_percent, axi_ready_percent, axi_response_percent, read_latency,
             write_latency, write_order_percent);
    if (out_hold_until > 0) begin
      $display("run %s: rtr_out_ready held low up to core_clk cycle %0d", run_name, out_hold_until);
    end
  endtask

  // Case files
  logic [95:0] packets [0:MAX_PACKETS-1];
  logic [31:0] expected_words [0:WORDS-1];
  logic checked [0:WORDS-1];
  logic [63:0] changes [0:WORDS];

  task automatic load_case();
    for (int i = 0; i < MAX_PACKETS; i++) begin
      packets[i] = '1;
    end
    packets[0] = '0;
    $readmemh({prefix, ".pkt"}, packets);
    if (packets[0] == '0) begin
      fail({"no packets read from ", prefix, ".pkt"});
    end

    for (int i = 0; i < WORDS; i++) begin
      expected_words[i] = 32'h0;
      checked[i] = 1'b1;
    end
    $readmemh({prefix, ".mem"}, expected_words);

    for (int i = 0; i <= WORDS; i++) begin
      changes[i] = '1;
    end
    changes[0] = '0;
    $readmemh({prefix, ".exp"}, changes);
    if (changes[0] == '0) begin
      fail({"no final image read from ", prefix, ".exp"});
    end
    for (int i = 0; i <= WORDS && changes[i] != '1; i++) begin
      if (changes[i][62:32] >= WORDS) begin
        fail($sformatf("%s.exp entry %0d outside memory", prefix, i));
      end else if (changes[i][63]) begin
        checked[changes[i][47:32]] = 1'b0;
      end else begin
        expected_words[changes[i][47:32]] = changes[i][31:0];
      end
    end

    u_memory.load(prefix);
    u_router.load(prefix);
  endtask

  task automatic compare_memory();
    int mismatches;
    mismatches = 0;
    for (int i = 0; i < WORDS; i++) begin
      if (checked[i] && u_memory.words[i] != expected_words[i]) begin
        mismatches++;
        if (mismatches <= 20) begin
          fail($sformatf("memory word %h (byte %h) is %h, expected %h", i, i * 4, u_memory.words[i], expected_words[i]));
        end
      end
    end
    if (mismatches > 20) begin
      fail($sformatf("%0d memory words differ in all", mismatches));
    end
  endtask

  // Resets in mid-traffic
  int core_resets;

  task automatic pulse_core_reset(input int window);
    int waited;
    int hold;

    // Odd resets of a run wait for a W beat taken before its AW with a B response also owed, and late
    // in the window for the W beat alone. Even ones wait for a read whose beats are still far off while
    // no write is outstanding, so that the master drains for that read alone, and late in the window
    // for such a read alone.
    core_resets++;
    waited = 0;
    if (core_resets % 2 == 1) begin
      while (waited < window && !(write_beat_waiting && (write_response_owed || waited >= window * 3 / 4))) begin
        @(negedge core_clk);
        waited++;
      end
    end else begin
      while (waited < window && !(read_response_owed && (write_idle || waited >= window * 3 / 4))) begin
        @(negedge core_clk);
        waited++;
      end
    end
    core_rst_n = 1'b0;
    hold = $urandom_range(10, 4);
    $display("cycle %0d: core reset for %0d cycles, memory model holds %s", cycle, hold, u_memory.state_text());
    repeat (hold) begin
      @(negedge core_clk);
    end
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_mem_reset(input int window);
    int waited;
    int hold;
    waited = 0;
    while (waited < window && !read_and_write_busy) begin
      @(negedge core_clk);
      waited++;
    end
    @(negedge mem_clk);
    mem_rst_n = 1'b0;
    hold = $urandom_range(8, 4);
    $display("cycle %0d: mem reset for %0d mem_clk cycles, memory model holds %s", cycle, hold, u_memory.state_text());
    repeat (hold) begin
      @(negedge mem_clk);
    end
    mem_rst_n = 1'b1;
    @(negedge core_clk);
  endtask

  // Packet sequence
  int awaited_events;
  longint phase_start;
  longint phase_instructions;
  logic phase_armed;
  logic have_figure;
  longint figure;

  initial begin
    logic [31:0] wait_field;
    logic [63:0] packet;
    logic present_now;

    bench_failures = 0;
    awaited_events = 0;
    core_resets = 0;
    phase_armed = 1'b0;
    have_figure = 1'b0;
    figure = 0;
    phase_start = 0;
    phase_instructions = 0;

    configure();
    load_case();

    // Initial reset of both domains
    repeat (12) begin
      @(negedge core_clk);
    end
    @(negedge mem_clk);
    mem_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    present_now = 1'b1;

    for (int index = 0; index < MAX_PACKETS && packets[index] != '1; index++) begin
      logic action;
      logic [31:0] argument;
      action = packets[index][95:94] == 2'b01;
      wait_field = action ? packets[index][63:32] : packets[index][95:64];
      packet = packets[index][63:0];
      argument = packets[index][31:0];
      if (packets[index][95:94] == 2'b11) begin
        fail($sformatf("entry %0d has an undefined control code", index));
      end

      // Wait for cycles or events
      if (!(present_now && !action)) begin
        if (wait_field[31]) begin
          awaited_events = int'(wait_field[29:0]);
          while (sync_count < awaited_events) begin
            @(negedge core_clk);
          end
          awaited_events = 0;
        end else begin
          repeat (wait_field[29:0]) begin
            @(negedge core_clk);
          end
        end
        if (!action) begin
          repeat ($urandom_range(packet_jitter, 0)) begin
            @(negedge core_clk);
          end
        end
      end

      // Bench actions
      if (action) begin
        case (packets[index][71:64])
          ACTION_CORE_RESET: begin
            pulse_core_reset(int'(argument));
            present_now = 1'b1;
          end
          ACTION_MEM_RESET: begin
            pulse_mem_reset(int'(argument));
            present_now = 1'b1;
          end
          ACTION_PHASE_START: begin
            phase_instructions = argument;
            phase_armed = 1'b1;
          end
          ACTION_PHASE_END: begin
            longint cycles;
            cycles = last_event_cycle - phase_start;
            $display("phase from cycle %0d to %0d: %0d cycles, %0d instructions", phase_start, last_event_cycle,
                     cycles, phase_instructions);
            if (phase_armed || cycles <= 0) begin
              fail("measured phase has no packet or no event after its start");
            end else if (phase_instructions > 0) begin
              figure = phase_instructions * 1000 / cycles;
              have_figure = 1'b1;
            end
            if (argument != 0 && cycles > argument) begin
              fail($sformatf("phase took %0d cycles, bound %0d", cycles, argument));
            end
          end
          default: begin
            fail($sformatf("unknown bench action %0d in entry %0d", packets[index][71:64], index));
          end
        endcase
        continue;
      end

      present_now = 1'b0;
      u_router.send(packet);
      if (phase_armed) begin
        phase_start = last_accept_cycle;
        phase_armed = 1'b0;
      end
    end

    // The last INVALIDATE_DONE leaves memory final and idle
    awaited_events = sync_total;
    while (sync_count < sync_total) begin
      @(negedge core_clk);
    end
    awaited_events = 0;
    if (!memory_idle) begin
      fail("the memory model has bursts or responses outstanding at the last expected event");
    end
    compare_memory();

    // Quiet drain
    repeat (DRAIN_CYCLES) begin
      @(negedge core_clk);
    end
    u_router.check_counts();
    if (!memory_idle) begin
      fail("the memory model has bursts or responses outstanding after the drain");
    end
    compare_memory();
    if (have_figure) begin
      $display("FIGURE issue_per_kcycle %0d", figure);
    end
    finish_run();
  end

  // Watchdog and stop on failure
  longint progress_cycle;
  int progress_count;
  longint failed_cycle;
  logic hold_judged;

  initial begin
    progress_cycle = 0;
    progress_count = 0;
    failed_cycle = -1;
    hold_judged = 1'b0;
  end

  task automatic stop_hung_run(input string message);
    if (awaited_events > 0) begin
      message = $sformatf("%s, while waiting for %0d events of which %0d have come", message, awaited_events,
                          sync_count);
    end
    fail({"watchdog: ", message});
    u_router.check_counts();
    finish_run();
  endtask

  always @(posedge core_clk) begin
    if (packets_accepted + events_received + bursts_done != progress_count) begin
      progress_count = packets_accepted + events_received + bursts_done;
      progress_cycle = cycle;
    end
    if (cycle >= max_cycles) begin
      stop_hung_run($sformatf("run longer than %0d cycles", max_cycles));
    end
    if (cycle - progress_cycle > quiet_limit) begin
      stop_hung_run($sformatf("no packet, event or AXI burst since cycle %0d", progress_cycle));
    end

    // A hold that ends before the case's timed packets have acted tests nothing
    if (out_hold_until > 0 && !hold_judged && cycle >= out_hold_until) begin
      hold_judged = 1'b1;
      if (awaited_events == 0 || cycle - last_accept_cycle < HOLD_MARGIN_CYCLES) begin
        fail($sformatf("rtr_out_ready released before the case's timed packets had %0d cycles to act",
                       HOLD_MARGIN_CYCLES));
      end
    end
    if (failed_cycle < 0 && router_failures + memory_failures + bench_failures > 0) begin
      failed_cycle = cycle;
    end
    if (failed_cycle >= 0 && cycle - failed_cycle >= FAIL_GRACE_CYCLES) begin
      finish_run();
    end
  end

endmodule
