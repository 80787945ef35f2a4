module uoc_miss_queue
  import uoc_pkg::*;
#(
  parameter int WAYS = 4,
  localparam int ROW_BITS = row_bits(WAYS)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic pw_flush,

  // from stage c
  input  logic miss_fire,
  input  logic [WINDOW_BITS-1:0] c_window,
  input  logic [OFFSET_BITS-1:0] c_end,
  input  logic c_taken,
  input  logic [ADDR_BITS-1:0] c_target,
  input  logic [OFFSET_BITS-1:0] load_start,
  input  logic [ROW_BITS-1:0] tag_row,
  input  logic row_stale_now,
  output logic order_clear,
  output logic miss_accept,

  // write broadcast
  input  logic sram_write,
  input  logic [SET_BITS-1:0] sram_write_set,

  // miss port
  output logic miss_valid,
  input  logic miss_ready,
  output logic [ADDR_BITS-1:0] miss_addr,
  output logic [OFFSET_BITS-1:0] miss_start,
  output logic [OFFSET_BITS-1:0] miss_end,
  output logic miss_taken,
  output logic [ADDR_BITS-1:0] miss_target,
  output logic [2:0] miss_id,

  // line builder
  output logic head_valid,
  output logic outstanding,
  output logic [2:0] head_id,
  output logic [OFFSET_BITS-1:0] head_start,
  output logic [SET_BITS-1:0] head_set,
  output logic [TAG_BITS-1:0] head_tag,
  output logic [ROW_BITS-1:0] head_row,
  output logic head_row_stale,
  input  logic head_retire
);

  localparam int ID_BITS = $clog2(MISS_IDS);

  // legacy decode may still send beats of flushed windows for 8 cycles, so
  // no miss is loaded until those beats are past and ids cannot alias
  localparam int FLUSH_GUARD = 8;

  logic [WINDOW_BITS-1:0] entry_window [MISS_IDS];
  logic [OFFSET_BITS-1:0] entry_start [MISS_IDS];
  logic [ROW_BITS-1:0] entry_row [MISS_IDS];
  logic [MISS_IDS-1:0] entry_stale;
  logic [ID_BITS:0] head;
  logic [ID_BITS:0] tail;
  logic [ID_BITS:0] tail_next;
  logic [ID_BITS:0] head_next;
  logic [$clog2(FLUSH_GUARD):0] guard;
  logic transfer;
  logic prepare;

  assign transfer = miss_valid && miss_ready;
  assign tail_next = tail + (ID_BITS + 1)'(transfer);

  always_comb begin
    head_next = head;
    if (pw_flush) begin
      head_next = tail_next;
    end else if (head_retire && head_valid) begin
      head_next = head + 1'b1;
    end
  end

  // outstanding ids
  // array control reads the outstanding flag early in the cycle, so it is a
  // register of its own rather than a compare of the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      outstanding <= 1'b0;
    end else begin
      tail <= tail_next;
      head <= head_next;
      outstanding <= head_next != tail_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard <= '0;
    end else if (pw_flush) begin
      guard <= ($clog2(FLUSH_GUARD) + 1)'(FLUSH_GUARD);
    end else if (guard != '0) begin
      guard <= guard - 1'b1;
    end
  end

  assign order_clear = !miss_valid && head == tail;
  assign prepare = !miss_valid && (tail - head) < (ID_BITS + 1)'(MISS_IDS);
  assign miss_accept = prepare && guard == '0;

  // entries
  // while the miss register is empty, the free entry at the tail and the
  // register fields follow stage c every cycle, so that only miss_valid
  // depends on the late miss decision
  always_ff @(posedge clk) begin
    for (int i = 0; i < MISS_IDS; i++) begin
      if (prepare && tail[ID_BITS-1:0] == ID_BITS'(i)) begin
        entry_window[i] <= c_window;
        entry_start[i] <= load_start;
        entry_row[i] <= tag_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_stale <= '0;
    end else begin
      for (int i = 0; i < MISS_IDS; i++) begin
        if (prepare && tail[ID_BITS-1:0] == ID_BITS'(i)) begin
          entry_stale[i] <= row_stale_now;
        end else if (sram_write && sram_write_set == entry_window[i][SET_BITS-1:0]) begin
          entry_stale[i] <= 1'b1;
        end
      end
    end
  end

  assign head_valid = head != tail;
  assign head_id = head[ID_BITS-1:0];
  assign head_start = entry_start[head_id];
  assign head_set = entry_window[head_id][SET_BITS-1:0];
  assign head_tag = entry_window[head_id][WINDOW_BITS-1:SET_BITS];
  assign head_row = entry_row[head_id];
  assign head_row_stale = entry_stale[head_id];

  // miss register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= !pw_flush && (miss_fire || (miss_valid && !miss_ready));
    end
  end

  always_ff @(posedge clk) begin
    if (!miss_valid) begin
      miss_addr <= {c_window, load_start};
      miss_start <= load_start;
      miss_end <= c_end;
      miss_taken <= c_taken;
      miss_target <= c_target;
      miss_id <= tail[ID_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!miss_fire || miss_accept);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (outstanding == (head != tail));
    end
  end

endmodule
