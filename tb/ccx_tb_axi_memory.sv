// AXI4 slave memory of the ccx_top testbench
module ccx_tb_axi_memory (
  input  logic         clk,
  input  logic         rst_n,

  // run settings
  input  int           read_latency,
  input  int           write_latency,
  input  int           ready_percent,
  input  int           response_percent,
  input  int           write_order_percent,

  // AXI4 slave
  input  logic         awvalid,
  output logic         awready,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,

  // state seen by the sequencer
  output logic         write_beat_waiting,
  output logic         write_response_owed,
  output logic         read_response_owed,
  output logic         write_idle,
  output logic         read_and_write_busy,
  output logic         idle,
  output int           bursts_done,
  output int           failures
);

  localparam int WORDS = 65536;
  localparam logic [31:0] MEMORY_BYTES = 32'h0004_0000;
  localparam int QUEUE_DEPTH = 8;
  localparam int ERROR_LINES = 64;
  localparam int STALL_LIMIT = 400;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // The memory answers here too, from its low address bits, so that tests reach the high tag bits
  localparam logic [31:0] MIRROR_BASE = 32'h7FFC_0000;

  // A read counts as owed for a core reset while its first beat is still this far away
  localparam int READ_OWED_AHEAD = 24;

  // Write ordering policies of the slave, drawn per burst
  localparam int ORDER_FREE = 0;
  localparam int ORDER_DATA_FIRST = 1;
  localparam int ORDER_ADDRESS_FIRST = 2;

  logic [31:0] words [0:WORDS-1];
  logic [63:0] error_list [0:ERROR_LINES-1];
  logic error_spent [0:ERROR_LINES-1];

  longint cycle;
  int reset_edges;
  int edges_since_release;
  logic reset_seen;

  // Accepted reads, returned in order
  logic [26:0] read_line [$];
  longint read_due [$];
  int read_beat;

  // Accepted write addresses and data beats, paired in order
  logic [26:0] write_line [$];
  logic [127:0] beat_data [$];
  logic [15:0] beat_strobe [$];
  longint write_bursts;
  longint write_beats;
  logic burst_has_strobe;

  // Writes from AW acceptance to B handshake
  logic [26:0] open_write_line [$];

  // Owed write responses
  logic [1:0] response_code [$];
  longint response_due [$];

  int write_order;
  int error_rotation;
  int address_stall;
  int data_stall;

  // Payload held by the master while VALID waits for READY
  logic ar_waiting;
  logic [44:0] ar_held;
  logic aw_waiting;
  logic [44:0] aw_held;
  logic w_waiting;
  logic [144:0] w_held;

  // Case files
  task automatic load(input string prefix);
    for (int i = 0; i < WORDS; i++) begin
      words[i] = 32'h0;
    end
    for (int i = 0; i < ERROR_LINES; i++) begin
      error_list[i] = '1;
      error_spent[i] = 1'b0;
    end
    $readmemh({prefix, ".mem"}, words);
    $readmemh({prefix, ".err"}, error_list);
  endtask

  function automatic string state_text();
    return $sformatf("%0d reads, %0d write addresses, %0d write beats, %0d write responses owed",
                     read_line.size(), write_line.size(), beat_data.size(), response_code.size());
  endfunction

  // A line with bit 35 set fails only the first read burst that completes, and reads normally after it
  function automatic logic [1:0] line_error(input logic [26:0] line, input int flag);
    for (int i = 0; i < ERROR_LINES; i++) begin
      if (error_list[i] == '1) begin
        break;
      end
      if (error_list[i][31:5] == line && error_list[i][32 + flag] && !(flag == 0 && error_spent[i])) begin
        return error_list[i][34] ? RESP_DECERR : RESP_SLVERR;
      end
    end
    return RESP_OKAY;
  endfunction

  task automatic spend_read_error(input logic [26:0] line);
    for (int i = 0; i < ERROR_LINES; i++) begin
      if (error_list[i] == '1) begin
        break;
      end
      if (error_list[i][31:5] == line && error_list[i][32] && error_list[i][35]) begin
        error_spent[i] = 1'b1;
      end
    end
  endtask

  task automatic fail(input string message);
    $display("BENCH FAIL: axi memory, mem_clk cycle %0d: %s", cycle, message);
    failures++;
  endtask

  function automatic logic chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  // Same-index entries of the line-fill queue are serialized, so one burst per index is in flight
  function automatic logic index_in(input logic [26:0] line, input logic [26:0] list [$]);
    foreach (list[i]) begin
      if (list[i][9:0] == line[9:0]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [26:0] line_of(input logic [31:0] address);
    return address[31:5];
  endfunction

  task automatic check_burst(input string channel, input logic [31:0] address, input logic [7:0] length,
                             input logic [2:0] size, input logic [1:0] burst);
    if (length != 8'd1) begin
      fail($sformatf("%s length %0d, not 1", channel, length));
    end
    if (size != 3'd4) begin
      fail($sformatf("%s size %0d, not 4", channel, size));
    end
    if (burst != 2'd1) begin
      fail($sformatf("%s burst type %0d, not INCR", channel, burst));
    end
    if (address[4:0] != 5'd0) begin
      fail($sformatf("%s address %h not line-aligned", channel, address));
    end
    if (address >= MEMORY_BYTES && !(address >= MIRROR_BASE && address - MIRROR_BASE < MEMORY_BYTES)) begin
      fail($sformatf("%s address %h outside memory", channel, address));
    end
  endtask

  task automatic clear_state();
    read_line.delete();
    read_due.delete();
    write_line.delete();
    beat_data.delete();
    beat_strobe.delete();
    open_write_line.delete();
    response_code.delete();
    response_due.delete();
    read_beat = 0;
    write_bursts = 0;
    write_beats = 0;
    burst_has_strobe = 1'b0;
    write_order = ORDER_FREE;
    address_stall = 0;
    data_stall = 0;
    ar_waiting = 1'b0;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
  endtask

  initial begin
    cycle = 0;
    failures = 0;
    bursts_done = 0;
    reset_edges = 0;
    edges_since_release = 0;
    reset_seen = 1'b0;
    error_rotation = 0;
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    bvalid = 1'b0;
    bresp = RESP_OKAY;
    rvalid = 1'b0;
    rdata = '0;
    rresp = RESP_OKAY;
    rlast = 1'b0;
    clear_state();
  end

  always @(posedge clk) begin
    logic offer;
    logic next_awready;
    logic next_wready;
    logic next_arready;

    cycle++;

    // Reset of the slave and the reset window
    if (!rst_n) begin
      reset_edges++;
      edges_since_release = 0;
      reset_seen = 1'b1;
      if (reset_edges >= 4 && (awvalid || wvalid || arvalid)) begin
        fail("AXI valid asserted during a mem reset");
      end
      clear_state();

      // Readies rise late in the reset, so a transfer is offered in the first cycle after it
      awready <= reset_edges >= 3;
      wready <= reset_edges >= 3;
      arready <= reset_edges >= 3;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
    end else begin
      reset_edges = 0;
      if (reset_seen) begin
        edges_since_release++;
      end

      // The master leaves reset three edges after the release
      if (edges_since_release <= 3 && (awvalid || wvalid || arvalid)) begin
        fail("AXI valid asserted within three cycles after a mem reset, while the master is still in reset");
      end

      if (reset_seen && $isunknown({awvalid, wvalid, arvalid, rready, bready})) begin
        fail("AXI control output unknown after reset");
      end

      // VALID held with a stable payload until READY
      if (ar_waiting && !(arvalid && ar_held == {araddr, arlen, arsize, arburst})) begin
        fail("AR withdrawn or changed before ARREADY");
      end
      if (aw_waiting && !(awvalid && aw_held == {awaddr, awlen, awsize, awburst})) begin
        fail("AW withdrawn or changed before AWREADY");
      end
      if (w_waiting && !(wvalid && w_held == {wdata, wstrb, wlast})) begin
        fail("W beat withdrawn or changed before WREADY");
      end
      ar_waiting = arvalid && !arready;
      ar_held = {araddr, arlen, arsize, arburst};
      aw_waiting = awvalid && !awready;
      aw_held = {awaddr, awlen, awsize, awburst};
      w_waiting = wvalid && !wready;
      w_held = {wdata, wstrb, wlast};

      if (arvalid && $isunknown({araddr, arlen, arsize, arburst})) begin
        fail("AR payload unknown");
      end
      if (awvalid && $isunknown({awaddr, awlen, awsize, awburst})) begin
        fail("AW payload unknown");
      end
      if (wvalid && $isunknown({wstrb, wlast})) begin
        fail("W strobes unknown");
      end

      // AR
      if (arvalid && arready) begin
        check_burst("AR", araddr, arlen, arsize, arburst);
        if (index_in(line_of(araddr), open_write_line) || index_in(line_of(araddr), read_line)
            || (awvalid && awaddr[14:5] == araddr[14:5])) begin
          fail($sformatf("read of line %h while another burst of its index is outstanding", araddr));
        end
        read_line.push_back(line_of(araddr));
        read_due.push_back(cycle + read_latency);
      end

      // AW
      if (awvalid && awready) begin
        check_burst("AW", awaddr, awlen, awsize, awburst);
        if (index_in(line_of(awaddr), read_line) || index_in(line_of(awaddr), open_write_line)) begin
          fail($sformatf("write of line %h while another burst of its index is outstanding", awaddr));
        end
        write_line.push_back(line_of(awaddr));
        open_write_line.push_back(line_of(awaddr));
        write_bursts++;
      end

      // W
      if (wvalid && wready) begin
        if (wlast != write_beats[0]) begin
          fail($sformatf("WLAST %0d on beat %0d of a burst", wlast, write_beats[0]));
        end
        for (int i = 0; i < 4; i++) begin
          if (wstrb[4*i +: 4] != 4'h0 && wstrb[4*i +: 4] != 4'hF) begin
            fail($sformatf("write strobes %h not whole words", wstrb));
          end
          if (wstrb[4*i] && $isunknown(wdata[32*i +: 32])) begin
            fail("strobed write data unknown");
          end
        end
        burst_has_strobe = burst_has_strobe || (wstrb != 16'h0);
        if (write_beats[0] && !burst_has_strobe) begin
          fail("write burst with no strobe set");
        end
        if (write_beats[0]) begin
          burst_has_strobe = 1'b0;
        end
        beat_data.push_back(wdata);
        beat_strobe.push_back(wstrb);
        write_beats++;
      end

      // Writes complete when the address and both beats are in
      if (write_line.size() > 0 && beat_data.size() >= 2) begin
        logic [26:0] line;
        logic [1:0] code;
        line = write_line.pop_front();
        code = line_error(line, 1);
        for (int beat = 0; beat < 2; beat++) begin
          logic [127:0] data;
          logic [15:0] strobe;
          data = beat_data.pop_front();
          strobe = beat_strobe.pop_front();
          for (int i = 0; i < 4; i++) begin
            if (code == RESP_OKAY && strobe[4*i]) begin
              words[{line[12:0], 1'(beat), 2'(i)}] = data[32*i +: 32];
            end
          end
        end
        response_code.push_back(code);
        response_due.push_back(cycle + write_latency);
        write_order = chance(write_order_percent) ? ($urandom_range(1) == 1 ? ORDER_DATA_FIRST : ORDER_ADDRESS_FIRST) : ORDER_FREE;
      end

      // R
      if (rvalid && rready) begin
        if (rlast) begin
          spend_read_error(read_line[0]);
          bursts_done++;
          void'(read_line.pop_front());
          void'(read_due.pop_front());
          read_beat = 0;
        end else begin
          read_beat = 1;
        end
      end
      if (!(rvalid && !rready)) begin
        if (read_line.size() > 0 && read_due[0] <= cycle && (chance(response_percent) || read_beat == 1 && chance(50))) begin
          logic [26:0] line;
          logic [1:0] code;
          logic failing_beat;
          line = read_line[0];
          code = line_error(line, 0);
          if (code != RESP_OKAY && read_beat == 0) begin
            error_rotation++;
          end
          failing_beat = (error_rotation % 3 == 0) || (error_rotation % 3 == 1 && read_beat == 0) || (error_rotation % 3 == 2 && read_beat == 1);
          rvalid <= 1'b1;
          rlast <= (read_beat == 1);
          if (code != RESP_OKAY && failing_beat) begin
            rresp <= code;
            rdata <= {4{32'hDEAD_BEEF}};
          end else begin
            rresp <= RESP_OKAY;
            for (int i = 0; i < 4; i++) begin
              rdata[32*i +: 32] <= words[{line[12:0], 1'(read_beat), 2'(i)}];
            end
          end
        end else begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
        end
      end

      // B
      if (bvalid && bready) begin
        bursts_done++;
        void'(response_code.pop_front());
        void'(response_due.pop_front());
        void'(open_write_line.pop_front());
      end
      if (!(bvalid && !bready)) begin
        if (response_code.size() > 0 && response_due[0] <= cycle && chance(response_percent)) begin
          bvalid <= 1'b1;
          bresp <= response_code[0];
        end else begin
          bvalid <= 1'b0;
        end
      end

      // A master must not wait for one write channel's READY before it offers the other
      address_stall = (awvalid && !awready) ? address_stall + 1 : 0;
      data_stall = (wvalid && !wready) ? data_stall + 1 : 0;
      if (address_stall == STALL_LIMIT) begin
        fail($sformatf("AW waits %0d cycles, write order %0d, %0d data beats offered", STALL_LIMIT, write_order, write_beats));
      end
      if (data_stall == STALL_LIMIT) begin
        fail($sformatf("W waits %0d cycles, write order %0d, %0d addresses offered", STALL_LIMIT, write_order, write_bursts));
      end

      // Readies for the next cycle
      offer = reset_seen && edges_since_release <= 4;
      next_arready = chance(ready_percent) && read_line.size() < QUEUE_DEPTH;
      next_awready = chance(ready_percent) && write_line.size() < QUEUE_DEPTH;
      next_wready = chance(ready_percent) && beat_data.size() < 2 * QUEUE_DEPTH;
      if (write_order == ORDER_DATA_FIRST && write_beats < 2 * write_bursts + 2) begin
        next_awready = 1'b0;
      end
      if (write_order == ORDER_ADDRESS_FIRST && write_beats >= 2 * write_bursts) begin
        next_wready = 1'b0;
      end
      arready <= offer || next_arready;
      awready <= offer || next_awready;
      wready <= offer || next_wready;
    end

    write_beat_waiting <= rst_n && write_beats > 2 * write_bursts;
    write_response_owed <= rst_n && open_write_line.size() > 0;
    read_response_owed <= rst_n && read_line.size() > 0 && read_beat == 0 && read_due[0] > cycle + READ_OWED_AHEAD;
    write_idle <= write_line.size() == 0 && beat_data.size() == 0 && response_code.size() == 0 && !awvalid && !wvalid;
    read_and_write_busy <= rst_n && read_line.size() > 0 && open_write_line.size() > 0;
    idle <= read_line.size() == 0 && write_line.size() == 0 && beat_data.size() == 0 && response_code.size() == 0
            && !awvalid && !wvalid && !arvalid;
  end

endmodule
