// Four-state reset run of ccx_top: control outputs must be known after the minimum reset
module ccx_four_state_tb;

  localparam real CORE_PERIOD_NS = 1.1765;
  localparam real MEM_PERIOD_NS = 1.8762;
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CORE_CYCLES = 600;
  localparam int MAX_REPORTS = 20;

  // Clocks
  logic core_clk = 1'b0;
  logic mem_clk = 1'b0;

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0 * 1ns);
      core_clk = ~core_clk;
    end
  end

  // mem_clk is off the core_clk grid, since the two are asynchronous
  initial begin
    #(0.37ns);
    forever begin
      #(MEM_PERIOD_NS / 2.0 * 1ns);
      mem_clk = ~mem_clk;
    end
  end

  // Design ports
  logic         core_rst_n;
  logic         mem_rst_n;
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
  logic         scan_en;
  logic [35:0]  scan_in;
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Idle ports
  // Valids stay low and readies high, so a stray valid would complete at once. Data and response
  // fields stay X, because a control output must not depend on the payload of an idle port.
  initial begin
    rtr_in_valid = 1'b0;
    rtr_in_data = 'x;
    rtr_out_ready = 1'b1;
    axi_awready = 1'b1;
    axi_wready = 1'b1;
    axi_arready = 1'b1;
    axi_bvalid = 1'b0;
    axi_bresp = 'x;
    axi_rvalid = 1'b0;
    axi_rdata = 'x;
    axi_rresp = 'x;
    axi_rlast = 'x;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // Resets
  logic core_released = 1'b0;
  logic mem_released = 1'b0;

  initial begin
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD_NS / 4.0 * 1ns);
    core_rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    mem_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge mem_clk);
    #(MEM_PERIOD_NS / 4.0 * 1ns);
    mem_rst_n = 1'b1;
    mem_released = 1'b1;
  end

  // Checked outputs
  // Handshakes are checked in every cycle. The burst fields and WLAST qualify a transfer, so they
  // are checked whenever their valid is high.
  int failures = 0;
  int core_cycles = 0;
  int mem_cycles = 0;
  int ready_cycle = -1;

  task automatic unknown(input string name, input int cycle);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $display("unknown %s at %0t ps, cycle %0d after reset release", name, $realtime, cycle);
    end
  endtask

  initial begin
    $display("core_clk outputs: rtr_in_ready rtr_out_valid");
    $display("mem_clk outputs: axi_awvalid axi_wvalid axi_bready axi_arvalid axi_rready");
    $display("with their valid: axi_awlen axi_awsize axi_awburst axi_wlast axi_arlen axi_arsize axi_arburst");
  end

  always @(negedge core_clk) begin
    if (core_released) begin
      core_cycles++;
      if ($isunknown(rtr_in_ready)) unknown("rtr_in_ready", core_cycles);
      if ($isunknown(rtr_out_valid)) unknown("rtr_out_valid", core_cycles);
      if (rtr_in_ready === 1'b1 && ready_cycle < 0) begin
        ready_cycle = core_cycles;
      end
    end
  end

  always @(negedge mem_clk) begin
    if (mem_released) begin
      mem_cycles++;
      if ($isunknown(axi_awvalid)) unknown("axi_awvalid", mem_cycles);
      if ($isunknown(axi_wvalid)) unknown("axi_wvalid", mem_cycles);
      if ($isunknown(axi_bready)) unknown("axi_bready", mem_cycles);
      if ($isunknown(axi_arvalid)) unknown("axi_arvalid", mem_cycles);
      if ($isunknown(axi_rready)) unknown("axi_rready", mem_cycles);
      if (axi_awvalid !== 1'b0) begin
        if ($isunknown(axi_awlen)) unknown("axi_awlen", mem_cycles);
        if ($isunknown(axi_awsize)) unknown("axi_awsize", mem_cycles);
        if ($isunknown(axi_awburst)) unknown("axi_awburst", mem_cycles);
      end
      if (axi_wvalid !== 1'b0) begin
        if ($isunknown(axi_wlast)) unknown("axi_wlast", mem_cycles);
      end
      if (axi_arvalid !== 1'b0) begin
        if ($isunknown(axi_arlen)) unknown("axi_arlen", mem_cycles);
        if ($isunknown(axi_arsize)) unknown("axi_arsize", mem_cycles);
        if ($isunknown(axi_arburst)) unknown("axi_arburst", mem_cycles);
      end
    end
  end

  // Verdict
  initial begin
    wait (core_released && mem_released);
    wait (core_cycles >= CHECK_CORE_CYCLES);
    $display("checked %0d core_clk and %0d mem_clk cycles after reset release", core_cycles, mem_cycles);
    if (ready_cycle >= 0) begin
      $display("rtr_in_ready rose %0d core_clk cycles after reset release", ready_cycle);
    end else begin
      $display("rtr_in_ready never rose");
    end
    if (failures == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL: %0d unknown control values", failures);
    end
    $finish;
  end

endmodule
