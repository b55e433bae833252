// Cluster 7's return path in the complex, with the return buffer against its mutant: the reset control,
// the whole return crossbar, and two copies of the cluster's return buffer and writeback. The crossbar's
// inputs, the other outputs' credits and the ALU side of the writeback are free, and output 7's credit
// comes from the original copy. Both copies start from any state, and every output is compared in every
// cycle after the first reset.
module return_path_proof (
  input  logic core_rst_n,
  input  logic [7:0] return_in_valid,
  input  logic [7:0][45:0] return_in_data,
  input  logic [6:0] other_credit,
  input  logic wb_valid,
  input  logic [2:0] wb_thread,
  input  logic [4:0] wb_rd,
  input  logic [31:0] wb_data,
  input  logic issue_wb_writer,
  input  logic rr_wb_writer,
  input  logic ex_wb_writer
);

  import ccx_pkg::*;

  // Clock and resets. The synchronizers start in reset, as after three cycles of the pin low, and the
  // pin is held low until the tile has taken two reset edges. Every later reset lasts at least four cycles.
  (* gclk *) logic step;
  logic core_clk = 1'b0;
  logic first = 1'b1;
  logic [2:0] low_cycles = 3'd3;
  logic tile_reset_edge = 1'b0;
  logic reset_seen = 1'b0;
  logic core_rst_sync_n;
  logic [CLUSTERS-1:0] tile_rst_n;
  logic unused_mem_rst_in_core_n;
  logic unused_core_fifo_rst_n;
  logic unused_mem_rst_sync_n;
  logic unused_core_rst_in_mem_n;
  logic unused_mem_fifo_rst_n;

  always_ff @(posedge step) begin
    core_clk <= !core_clk;
  end

  always_ff @(posedge core_clk) begin
    first <= 1'b0;
    if (core_rst_n) begin
      low_cycles <= 3'd0;
    end else if (low_cycles != 3'd4) begin
      low_cycles <= low_cycles + 3'd1;
    end
    tile_reset_edge <= !tile_rst_n[7];
    reset_seen <= reset_seen || (tile_reset_edge && !tile_rst_n[7]);
  end

  always_comb begin
    if (first) begin
      assume (!u_reset_ctrl.u_core_in_core.stage1);
      assume (!u_reset_ctrl.u_core_in_core.stage2);
      assume (!tile_rst_n[7]);
    end
    if (!reset_seen) begin
      assume (!core_rst_n);
    end
    if (core_rst_n) begin
      assume (low_cycles == 3'd0 || low_cycles == 3'd4);
    end
  end

  ccx_reset_ctrl u_reset_ctrl (
    .core_clk(core_clk), .mem_clk(core_clk), .core_rst_n(core_rst_n), .mem_rst_n(1'b1),
    .core_rst_sync_n(core_rst_sync_n), .mem_rst_in_core_n(unused_mem_rst_in_core_n),
    .core_fifo_rst_n(unused_core_fifo_rst_n), .mem_rst_sync_n(unused_mem_rst_sync_n),
    .core_rst_in_mem_n(unused_core_rst_in_mem_n), .mem_fifo_rst_n(unused_mem_fifo_rst_n),
    .tile_rst_n(tile_rst_n)
  );

  // Return crossbar as the top instantiates it
  logic [7:0] return_in_credit;
  logic [7:0] return_out_valid;
  logic [7:0][45:0] return_out_data;
  logic gold_credit;

  ccx_xbar #(
    .WIDTH(RT_W),
    .ROUTE_LSB(RT_DEST_LO),
    .INPUT_DEPTH(RETURN_INPUT_DEPTH),
    .OUTPUT_CREDITS(CLUSTER_RETURN_DEPTH)
  ) u_return_xbar (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(1'b0),
    .in_valid(return_in_valid),
    .in_data(return_in_data),
    .in_credit(return_in_credit),
    .out_valid(return_out_valid),
    .out_data(return_out_data),
    .out_credit({gold_credit, other_credit})
  );

  // Both copies of cluster 7's return buffer and writeback, outputs packed in port order
  typedef struct packed {
    logic rt_in_credit;
    logic head_valid;
    logic [2:0] head_kind;
    logic [2:0] head_thread;
    logic [4:0] head_rd;
    logic [31:0] head_value;
    logic head_pop;
    logic wb_ok;
    logic write_enable;
    logic [2:0] write_thread;
    logic [4:0] write_rd;
    logic [31:0] write_data;
    logic set_valid;
    logic count_down;
    logic [2:0] count_down_thread;
    logic return_fault;
    logic [2:0] return_fault_thread;
    logic [3:0] return_fault_cause;
    logic [31:0] return_fault_value;
    logic fill_word_valid;
    logic [3:0] fill_word_index;
    logic [31:0] fill_word_data;
    logic fill_word_error;
    logic [THREADS-1:0] writeback_busy;
  } outputs_t;

  outputs_t gold_out;
  outputs_t mutant_out;

  assign gold_credit = gold_out.rt_in_credit;

  ccx_return_buffer gold_buffer (
    .core_clk(core_clk), .rst_n(tile_rst_n[7]), .scan_en(1'b0),
    .rt_in_valid(return_out_valid[7]), .rt_in_data(return_out_data[7]), .rt_in_credit(gold_out.rt_in_credit),
    .pop(gold_out.head_pop), .head_valid(gold_out.head_valid), .head_kind(gold_out.head_kind),
    .head_thread(gold_out.head_thread), .head_rd(gold_out.head_rd), .head_value(gold_out.head_value)
  );

  ccx_return_buffer_mutant mutant_buffer (
    .core_clk(core_clk), .rst_n(tile_rst_n[7]), .scan_en(1'b0),
    .rt_in_valid(return_out_valid[7]), .rt_in_data(return_out_data[7]), .rt_in_credit(mutant_out.rt_in_credit),
    .pop(mutant_out.head_pop), .head_valid(mutant_out.head_valid), .head_kind(mutant_out.head_kind),
    .head_thread(mutant_out.head_thread), .head_rd(mutant_out.head_rd), .head_value(mutant_out.head_value)
  );

  ccx_writeback gold_writeback (
    .core_clk(core_clk), .rst_n(tile_rst_n[7]), .scan_en(1'b0),
    .head_valid(gold_out.head_valid), .head_kind(gold_out.head_kind), .head_thread(gold_out.head_thread),
    .head_rd(gold_out.head_rd), .head_value(gold_out.head_value), .head_pop(gold_out.head_pop),
    .wb_valid(wb_valid), .wb_thread(wb_thread), .wb_rd(wb_rd), .wb_data(wb_data),
    .issue_wb_writer(issue_wb_writer), .rr_wb_writer(rr_wb_writer), .ex_wb_writer(ex_wb_writer),
    .wb_ok(gold_out.wb_ok), .write_enable(gold_out.write_enable), .write_thread(gold_out.write_thread),
    .write_rd(gold_out.write_rd), .write_data(gold_out.write_data), .set_valid(gold_out.set_valid),
    .count_down(gold_out.count_down), .count_down_thread(gold_out.count_down_thread),
    .return_fault(gold_out.return_fault), .return_fault_thread(gold_out.return_fault_thread),
    .return_fault_cause(gold_out.return_fault_cause), .return_fault_value(gold_out.return_fault_value),
    .fill_word_valid(gold_out.fill_word_valid), .fill_word_index(gold_out.fill_word_index),
    .fill_word_data(gold_out.fill_word_data), .fill_word_error(gold_out.fill_word_error),
    .writeback_busy(gold_out.writeback_busy)
  );

  ccx_writeback mutant_writeback (
    .core_clk(core_clk), .rst_n(tile_rst_n[7]), .scan_en(1'b0),
    .head_valid(mutant_out.head_valid), .head_kind(mutant_out.head_kind), .head_thread(mutant_out.head_thread),
    .head_rd(mutant_out.head_rd), .head_value(mutant_out.head_value), .head_pop(mutant_out.head_pop),
    .wb_valid(wb_valid), .wb_thread(wb_thread), .wb_rd(wb_rd), .wb_data(wb_data),
    .issue_wb_writer(issue_wb_writer), .rr_wb_writer(rr_wb_writer), .ex_wb_writer(ex_wb_writer),
    .wb_ok(mutant_out.wb_ok), .write_enable(mutant_out.write_enable), .write_thread(mutant_out.write_thread),
    .write_rd(mutant_out.write_rd), .write_data(mutant_out.write_data), .set_valid(mutant_out.set_valid),
    .count_down(mutant_out.count_down), .count_down_thread(mutant_out.count_down_thread),
    .return_fault(mutant_out.return_fault), .return_fault_thread(mutant_out.return_fault_thread),
    .return_fault_cause(mutant_out.return_fault_cause), .return_fault_value(mutant_out.return_fault_value),
    .fill_word_valid(mutant_out.fill_word_valid), .fill_word_index(mutant_out.fill_word_index),
    .fill_word_data(mutant_out.fill_word_data), .fill_word_error(mutant_out.fill_word_error),
    .writeback_busy(mutant_out.writeback_busy)
  );

  // Outputs, in every cycle from the first reset on
  always_comb begin
    if (reset_seen) begin
      assert (gold_out == mutant_out);
    end
  end

  // Credit loop of output 7. Its five credits are always somewhere in the loop: in the counter, returned,
  // granted, on the wire, in the buffer or on their way back. The count is exact from any edge at which
  // both the crossbar and the tile are in reset, and stays so until the crossbar alone is reset.
  logic xbar_in_reset;
  logic tile_in_reset;
  logic loop_clean = 1'b0;
  logic [3:0] loop_credits;

  assign xbar_in_reset = !core_rst_sync_n;
  assign tile_in_reset = !tile_rst_n[7];
  assign loop_credits = 4'(u_return_xbar.g_output[7].credits) + 4'(u_return_xbar.g_output[7].credit_returned)
                        + 4'(u_return_xbar.g_output[7].grant_stage != '0) + 4'(u_return_xbar.g_output[7].valid)
                        + 4'(gold_buffer.head_valid) + 4'(gold_buffer.queued) + 4'(gold_buffer.rt_in_credit);

  always_ff @(posedge core_clk) begin
    if (xbar_in_reset) begin
      loop_clean <= tile_in_reset;
    end else if (tile_in_reset) begin
      loop_clean <= loop_clean && !gold_buffer.head_valid && gold_buffer.queued == 3'd0
                    && !u_return_xbar.g_output[7].valid;
    end
  end

  // Queue bound. A second word is queued only if the head stalls while a word waits and another arrives.
  // The head stalls only on the livelock turn, when the count reaches eight, and after a stall the loop
  // is one credit short, so the words still arriving in a row (streak) end before the count gets there.
  logic [1:0] streak;
  logic entry2_live;

  always_comb begin
    if (!u_return_xbar.g_output[7].valid) begin
      streak = 2'd0;
    end else if (u_return_xbar.g_output[7].grant_stage == '0) begin
      streak = 2'd1;
    end else if (u_return_xbar.g_output[7].credits != '0 || u_return_xbar.g_output[7].credit_returned) begin
      streak = 2'd3;
    end else begin
      streak = 2'd2;
    end
  end

  assign entry2_live = gold_buffer.queued != 3'd0 && gold_buffer.read_pointer == 2'd2;

  // Reset invariants, in every state
  always_comb begin
    assert (low_cycles <= 3'd4);
    assert (low_cycles != 3'd0 || u_reset_ctrl.u_core_in_core.stage1);
    assert (low_cycles < 3'd1 || !u_reset_ctrl.u_core_in_core.stage1);
    assert (low_cycles < 3'd2 || !u_reset_ctrl.u_core_in_core.stage2);
    assert (low_cycles < 3'd3 || tile_in_reset);
    assert (!u_reset_ctrl.u_core_in_core.stage1 || u_reset_ctrl.u_core_in_core.stage2 || tile_in_reset);
    if (tile_in_reset && !xbar_in_reset) begin
      assert (loop_clean && !gold_buffer.head_valid && gold_buffer.queued == 3'd0
              && !u_return_xbar.g_output[7].valid);
    end
    if (!tile_in_reset) begin
      assert (loop_clean);
    end
    if (loop_clean) begin
      assert (loop_credits == 4'(CLUSTER_RETURN_DEPTH));
    end
    if (tile_reset_edge) begin
      assert (gold_buffer.queued == 3'd0 && mutant_buffer.queued == 3'd0);
      assert (!gold_buffer.head_valid && !mutant_buffer.head_valid);
      assert (gold_buffer.write_pointer == 2'd0 && mutant_buffer.write_pointer == 2'd0);
      assert (gold_buffer.read_pointer == 2'd0 && mutant_buffer.read_pointer == 2'd0);
      assert (!gold_buffer.rt_in_credit && !mutant_buffer.rt_in_credit);
      assert (gold_writeback.buffer_count == 3'd0 && mutant_writeback.buffer_count == 3'd0);
      assert (!gold_writeback.buffer_filled && !mutant_writeback.buffer_filled);
      assert (gold_writeback.livelock_count == 4'd0 && mutant_writeback.livelock_count == 4'd0);
      assert (gold_writeback.wb_ok && mutant_writeback.wb_ok);
    end
  end

  // Queue invariants while the tile runs
  always_comb begin
    if (reset_seen && !tile_in_reset) begin
      assert (gold_buffer.queued <= 3'd1);
      assert (gold_buffer.head_valid || gold_buffer.queued == 3'd0);
      assert (gold_buffer.write_pointer == gold_buffer.read_pointer + 2'(gold_buffer.queued));
      assert (gold_writeback.livelock_count <= 4'd8);
      assert (gold_buffer.queued == 3'd0 || 4'(gold_writeback.livelock_count) + 4'(streak) <= 4'd8);
      if (entry2_live && !return_out_valid[7]) begin
        assert (gold_buffer.g_entry[2].word == {return_out_data[7][RT_KIND_HI:RT_KIND_LO],
                                                return_out_data[7][RT_THREAD_HI:RT_DATA_LO]});
      end
    end
  end

  // Both copies agree, except the mutant's entry 2 while it holds no queued word
  always_comb begin
    if (reset_seen) begin
      assert (gold_buffer.write_pointer == mutant_buffer.write_pointer);
      assert (gold_buffer.read_pointer == mutant_buffer.read_pointer);
      assert (gold_buffer.queued == mutant_buffer.queued);
      assert (gold_buffer.head == mutant_buffer.head);
      assert (gold_buffer.g_entry[0].word == mutant_buffer.g_entry[0].word);
      assert (gold_buffer.g_entry[1].word == mutant_buffer.g_entry[1].word);
      assert (gold_buffer.g_entry[3].word == mutant_buffer.g_entry[3].word);
      if (entry2_live) begin
        assert (gold_buffer.g_entry[2].word == mutant_buffer.g_entry[2].word);
      end

      assert (gold_writeback.buffer_count == mutant_writeback.buffer_count);
      assert (gold_writeback.buffer_filled == (gold_writeback.buffer_count != 3'd0));
      assert (gold_writeback.buffer_filled == mutant_writeback.buffer_filled);
      assert (gold_writeback.livelock_count == mutant_writeback.livelock_count);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_writeback_entry
    always_comb begin
      if (reset_seen && gold_writeback.buffer_count > 3'(i)) begin
        assert (gold_writeback.g_entry[i].thread == mutant_writeback.g_entry[i].thread);
        assert (gold_writeback.g_entry[i].rd == mutant_writeback.g_entry[i].rd);
        assert (gold_writeback.g_entry[i].data == mutant_writeback.g_entry[i].data);
      end
    end
  end

endmodule
