module uoc_tag_compare
  import uoc_pkg::*;
#(
  parameter int WAYS = 4,
  localparam int ROW_BITS = row_bits(WAYS)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // tag read registers
  input  logic [ROW_BITS-1:0] tag_read_data,
  input  logic [WAYS-1:0] mark_read_data,
  input  logic read_arriving,
  input  logic c_hold,
  output logic [ROW_BITS-1:0] tag_row,
  output entry_t [WAYS-1:0] entry,
  output logic [WAYS-1:0] entry_last,

  // compare
  input  logic c_load,
  input  logic [WINDOW_BITS-1:0] c_next_window,
  input  logic [OFFSET_BITS-1:0] c_next_start,
  input  logic [WAYS-1:0] way_enable,
  input  logic parity_check,
  output logic [WAYS-1:0] hit_line1,
  output logic [WAYS-1:0] hit_line2,
  output logic [WAYS-1:0] hit_line3,
  output logic entry_error,

  // row state for misses and invalidation
  input  logic preread_use,
  input  logic [SET_BITS-1:0] r_set,
  input  logic sram_write,
  input  logic [SET_BITS-1:0] sram_write_set,
  output logic row_stale,
  output logic row_stale_now,
  input  logic [WAYS-1:0] inval_vector,
  output logic [ROW_BITS-1:0] inval_row
);

  logic read_clock;
  logic [WAYS-1:0] entry_error_read;
  logic [WAYS-1:0] entry_last_read;
  logic [WAYS-1:0] entry_fail;
  logic [WINDOW_BITS-1:0] c_window;
  logic [OFFSET_BITS-1:0] c_start;
  logic [WAYS-1:0] tag_equal;
  logic [WAYS-1:0] start_equal;
  logic [WAYS-1:0] entry_ok;
  logic [WAYS-1:0] tag_match;
  logic [WAYS-1:0] entry_bad;
  logic [WAYS-1:0][WAYS-1:0] follows;

  // read registers, held while stage c holds
  // the parity of each way entry is checked from the sram output and held
  // beside the row, which keeps its own parity bits for the write back
  for (genvar w = 0; w < WAYS; w++) begin : g_entry_error
    assign entry_error_read[w] = ^tag_read_data[ENTRY_BITS*w +: ENTRY_BITS];
  end

  // a line ends its window's stream at offset 31 or by its end mark in sram b;
  // this depends on the way alone, so it is formed here and held with the row
  // rather than compared in stage c
  for (genvar w = 0; w < WAYS; w++) begin : g_entry_last
    /* verilator lint_off UNUSEDSIGNAL */
    entry_t read_entry;
    /* verilator lint_on UNUSEDSIGNAL */

    assign read_entry = tag_read_data[ENTRY_BITS*w +: ENTRY_BITS];
    assign entry_last_read[w] = read_entry.end_offset == 5'd31 || mark_read_data[w];
  end

  uoc_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_arriving && !c_hold),
    .test_enable(scan_en),
    .clock_out(read_clock)
  );

  always_ff @(posedge read_clock) begin
    tag_row <= tag_read_data;
    entry_fail <= entry_error_read;
    entry_last <= entry_last_read;
  end

  // window copy
  // this copy of the stage c window sits beside the compare, which keeps the
  // window register in the west band off the redirect loop
  always_ff @(posedge clk) begin
    if (c_load) begin
      c_window <= c_next_window;
      c_start <= c_next_start;
    end
  end

  // tag match per way
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign entry[w] = tag_row[ENTRY_BITS*w +: ENTRY_BITS];
    assign entry_bad[w] = parity_check && entry_fail[w];
    assign entry_ok[w] = entry[w].valid && way_enable[w] && !entry_bad[w];
    assign tag_equal[w] = &(entry[w].tag ~^ c_window[WINDOW_BITS-1:SET_BITS]);
    assign start_equal[w] = &(entry[w].start ~^ c_start);
    assign tag_match[w] = entry_ok[w] && tag_equal[w];
    assign hit_line1[w] = tag_match[w] && start_equal[w];
  end

  assign entry_error = |(entry_bad & way_enable);

  // continuation table
  // way b continues way a when b starts one byte past the end of a, which
  // depends on the row alone and so settles beside the tag compare
  for (genvar b = 0; b < WAYS; b++) begin : g_follow
    for (genvar a = 0; a < WAYS; a++) begin : g_from
      if (a == b) begin : g_same
        assign follows[b][a] = 1'b0;
      end else begin : g_other
        assign follows[b][a] = entry[a].end_offset != 5'd31 && entry[b].start == entry[a].end_offset + 5'd1;
      end
    end

    // hit vectors of lines 2 and 3
    assign hit_line2[b] = tag_match[b] && |(hit_line1 & follows[b]);
    assign hit_line3[b] = tag_match[b] && |(hit_line2 & follows[b]);
  end

  // row state
  // the row is stale once any write reaches its set after the read edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_stale <= 1'b0;
    end else if (c_load) begin
      row_stale <= !preread_use && sram_write && sram_write_set == r_set;
    end else begin
      row_stale <= row_stale_now;
    end
  end

  assign row_stale_now = row_stale || (sram_write && sram_write_set == c_window[SET_BITS-1:0]);

  for (genvar w = 0; w < WAYS; w++) begin : g_inval
    assign inval_row[ENTRY_BITS*w +: ENTRY_BITS] = inval_vector[w] ? '0 : tag_row[ENTRY_BITS*w +: ENTRY_BITS];
  end

  assign inval_row[ROW_BITS-1:ENTRY_BITS*WAYS] = tag_row[ROW_BITS-1:ENTRY_BITS*WAYS];

endmodule
