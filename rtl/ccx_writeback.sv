// Register-file write port and return processing. Returns that write a register (load data,
// remote writes, and load errors that only set the scoreboard bit) win the single write port
// over ALU results, which then wait in the writeback buffer. After eight such cycles in a row with
// the buffer non-empty, the oldest buffered result takes the port once and the return waits.
module ccx_writeback #(
  parameter int THREADS = ccx_pkg::THREADS
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic head_valid,
  input  logic [2:0] head_kind,
  input  logic [2:0] head_thread,
  input  logic [4:0] head_rd,
  input  logic [31:0] head_value,
  output logic head_pop,

  input  logic wb_valid,
  input  logic [2:0] wb_thread,
  input  logic [4:0] wb_rd,
  input  logic [31:0] wb_data,
  input  logic issue_wb_writer,
  input  logic rr_wb_writer,
  input  logic ex_wb_writer,
  output logic wb_ok,

  output logic write_enable,
  output logic [2:0] write_thread,
  output logic [4:0] write_rd,
  output logic [31:0] write_data,
  output logic set_valid,

  output logic count_down,
  output logic [2:0] count_down_thread,
  output logic return_fault,
  output logic [2:0] return_fault_thread,
  output logic [3:0] return_fault_cause,
  output logic [31:0] return_fault_value,
  output logic fill_word_valid,
  output logic [3:0] fill_word_index,
  output logic [31:0] fill_word_data,
  output logic fill_word_error,

  output logic [THREADS-1:0] writeback_busy
);

  import ccx_pkg::*;

  localparam int DEPTH = 4;

  logic rd_nonzero;
  logic is_load;
  logic is_store_ack;
  logic is_remote;
  logic is_ifetch;
  logic is_load_error;
  logic is_store_read_only;
  logic is_ifetch_error;
  logic is_store_error;
  logic return_needs_port;
  logic return_wins;

  logic [2:0] buffer_thread [DEPTH];
  logic [4:0] buffer_rd [DEPTH];
  logic [31:0] buffer_data [DEPTH];
  logic [2:0] buffer_count;
  logic [2:0] buffer_count_next;
  logic buffer_filled;
  logic [2:0] push_slot;
  logic buffer_empty;
  logic force_buffer;
  logic buffer_side_wins;
  logic drain;
  logic push;
  logic [3:0] livelock_count;
  logic [2:0] pending_writes;

  // Return kinds
  assign rd_nonzero = head_rd != 5'd0;

  assign is_load = head_valid && head_kind == RT_LOAD;
  assign is_store_ack = head_valid && head_kind == RT_STORE_ACK;
  assign is_remote = head_valid && head_kind == RT_REMOTE;
  assign is_ifetch = head_valid && head_kind == RT_IFETCH;
  assign is_load_error = head_valid && head_kind == RT_LOAD_ERR;
  assign is_store_read_only = head_valid && head_kind == RT_STORE_RO;
  assign is_ifetch_error = head_valid && head_kind == RT_IFETCH_ERR;
  assign is_store_error = head_valid && head_kind == RT_STORE_ERR;

  // Remote writes to x0 or to a thread this cluster lacks are dropped
  assign return_needs_port = rd_nonzero && (is_load || is_load_error || (is_remote && int'(head_thread) < THREADS));

  // Write port arbitration. The livelock count goes up only in cycles where a return beat a
  // non-empty buffer, so at eight (bit 3) the buffer still holds an entry and takes the turn.
  assign buffer_empty = !buffer_filled;
  assign force_buffer = livelock_count[3];
  assign return_wins = return_needs_port && !force_buffer;
  assign buffer_side_wins = !return_wins && (!buffer_empty || wb_valid);
  assign drain = buffer_side_wins && !buffer_empty;
  assign push = wb_valid && !(buffer_side_wins && buffer_empty);

  always_comb begin
    if (return_wins) begin
      write_thread = head_thread;
      write_rd = head_rd;
      write_data = head_value;
    end else if (!buffer_empty) begin
      write_thread = buffer_thread[0];
      write_rd = buffer_rd[0];
      write_data = buffer_data[0];
    end else begin
      write_thread = wb_thread;
      write_rd = wb_rd;
      write_data = wb_data;
    end
  end

  assign write_enable = (return_wins && !is_load_error) || buffer_side_wins;
  assign set_valid = return_wins || buffer_side_wins;
  assign head_pop = head_valid && (!return_needs_port || return_wins);

  // Counts, faults and fill words
  assign count_down = head_pop && (is_load || is_store_ack || is_load_error || is_store_read_only || is_store_error);
  assign count_down_thread = head_thread;
  assign return_fault = head_pop && (is_load_error || is_store_read_only || is_store_error);
  assign return_fault_thread = head_thread;
  assign return_fault_cause = is_store_read_only ? CAUSE_STORE_READ_ONLY : CAUSE_MEM_ERROR;
  assign return_fault_value = head_value;
  assign fill_word_valid = head_pop && (is_ifetch || is_ifetch_error);
  assign fill_word_index = head_rd[3:0];
  assign fill_word_data = head_value;
  assign fill_word_error = is_ifetch_error;

  assign buffer_count_next = buffer_count + 3'(push) - 3'(drain);

  // Writeback buffer, a shifting queue with the oldest entry in entry 0 so the port reads it from flops
  assign push_slot = buffer_count - 3'(drain);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic take_new;
    logic shift_in;
    logic gated_clk;
    logic [2:0] thread;
    logic [4:0] rd;
    logic [31:0] data;

    assign take_new = push && push_slot == 3'(i);
    assign shift_in = drain && buffer_count > 3'(i + 1);

    ccx_clock_gate u_gate (
      .clk(core_clk),
      .enable(take_new || shift_in || !rst_n),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    if (i == DEPTH - 1) begin : g_last
      always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
          thread <= 3'd0;
          rd <= 5'd0;
        end else begin
          thread <= wb_thread;
          rd <= wb_rd;
        end
      end

      always_ff @(posedge gated_clk) begin
        data <= wb_data;
      end
    end else begin : g_inner
      always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
          thread <= 3'd0;
          rd <= 5'd0;
        end else begin
          thread <= take_new ? wb_thread : buffer_thread[i+1];
          rd <= take_new ? wb_rd : buffer_rd[i+1];
        end
      end

      always_ff @(posedge gated_clk) begin
        data <= take_new ? wb_data : buffer_data[i+1];
      end
    end

    assign buffer_thread[i] = thread;
    assign buffer_rd[i] = rd;
    assign buffer_data[i] = data;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      buffer_count <= 3'd0;
      buffer_filled <= 1'b0;
      livelock_count <= 4'd0;
    end else begin
      buffer_count <= buffer_count_next;
      buffer_filled <= buffer_count_next != 3'd0;

      if (return_wins && !buffer_empty) begin
        livelock_count <= livelock_count + 4'd1;
      end else begin
        livelock_count <= 4'd0;
      end
    end
  end

  // An ALU instruction may issue only if the buffer has room for it and every older one still on
  // the way, in case returns hold the port until then. This is worked out a cycle ahead from the
  // next buffer count and the instructions moving up to WB, EX and RR, so thread select reads a flop.
  assign pending_writes = buffer_count_next + 3'(ex_wb_writer) + 3'(rr_wb_writer) + 3'(issue_wb_writer);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wb_ok <= 1'b1;
    end else begin
      wb_ok <= pending_writes < 3'(DEPTH);
    end
  end

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      writeback_busy[t] = wb_valid && wb_thread == 3'(t);
      for (int i = 0; i < DEPTH; i++) begin
        writeback_busy[t] = writeback_busy[t] || (buffer_count > 3'(i) && buffer_thread[i] == 3'(t));
      end
    end
  end

endmodule
