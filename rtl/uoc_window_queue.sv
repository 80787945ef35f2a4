module uoc_window_queue
  import uoc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic pw_valid,
  output logic pw_ready,
  // pw_addr[4:0] repeats pw_start and is not stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDR_BITS-1:0] pw_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [OFFSET_BITS-1:0] pw_start,
  input  logic [OFFSET_BITS-1:0] pw_end,
  input  logic pw_taken,
  input  logic [ADDR_BITS-1:0] pw_target,
  input  logic pw_flush,
  output logic flush,

  input  logic unit_ready,
  input  logic read_arriving,
  input  logic lookup_grant,
  input  logic preread_use,
  input  logic c_leave,
  input  logic redirect_fire,

  output logic issue_valid,
  output logic [SET_BITS-1:0] issue_set,
  output logic [SET_BITS-1:0] r_set,
  output logic r_valid,
  output logic c_valid,
  output logic c_load,
  output window_t c_next,
  output window_t c_window
);

  localparam int PTR_BITS = $clog2(QUEUE_DEPTH);

  logic [WINDOW_BITS-1:0] entry_window [QUEUE_DEPTH];
  logic [OFFSET_BITS-1:0] entry_start [QUEUE_DEPTH];
  logic [OFFSET_BITS-1:0] entry_end [QUEUE_DEPTH];
  logic entry_taken [QUEUE_DEPTH];
  logic [ADDR_BITS-1:0] entry_target [QUEUE_DEPTH];
  logic [PTR_BITS:0] head;
  logic [PTR_BITS:0] tail;
  logic [PTR_BITS:0] issue;
  logic [PTR_BITS-1:0] r_pointer;
  logic pw_ready_q;

  logic accept;
  logic hold;
  logic issued;
  logic [PTR_BITS:0] head_next;
  logic [PTR_BITS:0] tail_next;
  logic [PTR_BITS:0] issue_next;
  logic [PTR_BITS:0] filled;
  logic [PTR_BITS-1:0] c_source;

  assign pw_ready = pw_ready_q;
  assign accept = pw_valid && pw_ready_q && !pw_flush;
  assign hold = c_valid && !c_leave;
  assign issued = lookup_grant || preread_use;

  // window entry, written from the pins
  // the tail entry is free whenever pw_ready is high, so it is loaded without
  // looking at pw_valid and only the tail pointer depends on the pin
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (pw_ready_q && tail[PTR_BITS-1:0] == PTR_BITS'(i)) begin
        entry_window[i] <= pw_addr[ADDR_BITS-1:OFFSET_BITS];
        entry_start[i] <= pw_start;
        entry_end[i] <= pw_end;
        entry_taken[i] <= pw_taken;
        entry_target[i] <= pw_target;
      end
    end
  end

  // pointers
  always_comb begin
    head_next = head + (PTR_BITS + 1)'(c_leave);
    tail_next = tail + (PTR_BITS + 1)'(accept);
    issue_next = issue + (PTR_BITS + 1)'(issued);
    if (redirect_fire) begin
      tail_next = head + 1'b1;
    end
    if (redirect_fire || hold) begin
      issue_next = head + 1'b1;
    end
    if (pw_flush) begin
      head_next = tail;
      tail_next = tail;
      issue_next = tail;
    end
  end

  // a window leaving stage c in this cycle is not counted as space, which
  // keeps the late leave decision off pw_ready at the cost of one cycle when
  // the queue is full
  assign filled = tail + (PTR_BITS + 1)'(accept) - head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      issue <= '0;
      pw_ready_q <= 1'b0;
    end else begin
      head <= head_next;
      tail <= tail_next;
      issue <= issue_next;
      pw_ready_q <= unit_ready && (pw_flush || filled < (PTR_BITS + 1)'(QUEUE_DEPTH)) && !(redirect_fire && !pw_flush);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= pw_flush;
    end
  end

  // issue in stage q
  assign issue_valid = issue != tail;
  assign issue_set = entry_window[issue[PTR_BITS-1:0]][SET_BITS-1:0];

  // stage r
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= lookup_grant && !hold && !redirect_fire && !pw_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_grant) begin
      r_pointer <= issue[PTR_BITS-1:0];
    end
  end

  assign r_set = entry_window[r_pointer][SET_BITS-1:0];

  // stage c
  // the window register loads with the read registers, so it follows their
  // contents whether or not the read belongs to a live window
  assign c_load = (read_arriving && !hold) || preread_use;
  assign c_source = preread_use ? issue[PTR_BITS-1:0] : r_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= (hold || (r_valid && !redirect_fire) || preread_use) && !pw_flush;
    end
  end

  // the units of stage c keep their own copies of the fields they compare,
  // loaded from c_next with c_load, so this register only serves the miss
  // queue, the aligner and the line clear
  assign c_next.window = entry_window[c_source];
  assign c_next.start = entry_start[c_source];
  assign c_next.end_offset = entry_end[c_source];
  assign c_next.taken = entry_taken[c_source];
  assign c_next.target = entry_target[c_source];

  always_ff @(posedge clk) begin
    if (c_load) begin
      c_window <= c_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && c_valid) begin
      assert (head != tail);
    end
    if (rst_n) begin
      assert (tail - head <= (PTR_BITS + 1)'(QUEUE_DEPTH));
    end
  end

endmodule
