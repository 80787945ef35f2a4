module uoc
  import uoc_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clk_ring,
  input  logic rst_ring_n,
  input  logic scan_en,
  input  logic scan_mode,
  // scan_in is connected by scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0] scan_out,

  input  logic pw_valid,
  output logic pw_ready,
  input  logic [47:0] pw_addr,
  input  logic [4:0] pw_start,
  input  logic [4:0] pw_end,
  input  logic pw_taken,
  input  logic [47:0] pw_target,
  input  logic pw_flush,

  output logic redir_valid,
  output logic [47:0] redir_addr,
  output logic [1:0] redir_cause,

  input  logic [3:0] fill_valid,
  input  logic [255:0] fill_uop,
  input  logic [19:0] fill_offset,
  input  logic [7:0] fill_kind,
  input  logic [191:0] fill_target,
  input  logic fill_last,
  input  logic [2:0] fill_id,

  output logic miss_valid,
  input  logic miss_ready,
  output logic [47:0] miss_addr,
  output logic [4:0] miss_start,
  output logic [4:0] miss_end,
  output logic miss_taken,
  output logic [47:0] miss_target,
  output logic [2:0] miss_id,

  output logic [5:0] uq_valid,
  output logic [383:0] uq_uop,
  output logic [47:0] uq_addr,
  output logic [1:0] uq_br_valid,
  output logic [5:0] uq_br_slot,
  output logic [1:0] uq_br_taken,
  output logic [95:0] uq_br_target,
  input  logic uq_credit,

  input  logic ring_data_in,
  input  logic ring_shift,
  input  logic ring_update,
  output logic ring_data_out
);

  localparam int ROW_BITS = row_bits(WAYS);
  localparam int TAG_SRAMS = tag_srams(WAYS);

  // resets
  logic core_rst_n;
  logic port_rst_n;
  logic ring_rst_n;

  // handshake registers
  logic pw_ready_q;
  logic redir_valid_q;
  logic miss_valid_q;
  logic [LINE_UOPS-1:0] uq_valid_q;

  // configuration
  // the ring carries six way disable bits whatever the way count
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0] cfg_way_disable;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] cfg_parity_action;
  logic cfg_redirect_disable;
  logic cfg_ready;
  logic [WAYS-1:0] way_enable;
  logic parity_check;
  logic parity_error;
  logic line_dropped;

  // window queue and pipeline
  logic flush;
  logic unit_ready;
  logic fill_enable;
  logic issue_valid;
  logic [SET_BITS-1:0] issue_set;
  logic [SET_BITS-1:0] r_set;
  logic r_valid;
  logic c_valid;
  logic c_load;
  window_t c_next;
  // the units that compare the window keep their own copies, so the start
  // offset of this register is left unread
  /* verilator lint_off UNUSEDSIGNAL */
  window_t c_window;
  /* verilator lint_on UNUSEDSIGNAL */
  logic lookup_grant;
  logic preread_use;
  logic read_arriving;

  // srams
  logic [SET_BITS-1:0] sram_addr;
  logic [WAYS-1:0] data_ce;
  logic [WAYS-1:0] data_we;
  logic tag_ce;
  logic tag_we;
  logic [TAG_SRAMS*SRAM_BITS-1:0] tag_wdata;
  // sram bits above the row and the spare bits of data b are never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TAG_SRAMS*SRAM_BITS-1:0] tag_read_data;
  logic [WAYS-1:0][SRAM_BITS-1:0] data_b_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WAYS-1:0][SRAM_BITS-1:0] data_a_read;
  logic [WAYS-1:0][B_USED_BITS-1:0] data_b_used;
  logic [WAYS-1:0] mark_read_data;
  logic sram_write;
  logic [SET_BITS-1:0] sram_write_set;
  logic sram_write_source_fill;

  // fill writes
  logic wr_req;
  logic [SET_BITS-1:0] wr_set;
  logic [2:0] wr_way;
  logic [ROW_BITS-1:0] wr_row;
  logic [SRAM_BITS-1:0] wr_data_a;
  logic [SRAM_BITS-1:0] wr_data_b;
  logic wr_grant;
  logic wr_grant_sure;
  logic rd_req;
  logic [SET_BITS-1:0] rd_set;
  logic rd_grant;

  // stage c
  logic [ROW_BITS-1:0] tag_row;
  entry_t [WAYS-1:0] entry;
  logic [WAYS-1:0] entry_last;
  slot_t [WAYS-1:0][SLOTS-1:0] slot;
  logic [WAYS-1:0][LINE_UOPS-1:0] uop_error;
  logic [WAYS-1:0][SLOTS-1:0] slot_error;
  logic [WAYS-1:0] hit_line1;
  logic [WAYS-1:0] hit_line2;
  logic [WAYS-1:0] hit_line3;
  logic entry_error;
  logic row_stale;
  logic row_stale_now;
  logic c_leave;
  logic c_hold;
  logic beat_fire;
  logic [2:0] line_phase;
  way_result_t [WAYS-1:0] way_result;
  logic miss_fire;
  logic [OFFSET_BITS-1:0] miss_from;
  logic redirect_fire;
  logic preread_request;
  logic [SET_BITS-1:0] preread_set;
  logic inval_req;
  logic inval_grant;
  logic [WAYS-1:0] inval_vector;
  logic [ROW_BITS-1:0] inval_row;
  logic credit_available;
  logic order_clear;
  logic miss_accept;

  // misses
  logic head_valid;
  logic miss_outstanding;
  logic [2:0] head_id;
  logic [OFFSET_BITS-1:0] head_start;
  logic [SET_BITS-1:0] head_set;
  logic [TAG_BITS-1:0] head_tag;
  logic [ROW_BITS-1:0] head_row;
  logic head_row_stale;
  logic head_retire;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  uoc_reset_sync u_core_reset (
    .clk(clk),
    .rst_async_n(rst_n),
    .scan_mode(scan_mode),
    .rst_n(core_rst_n),
    .port_rst_n(port_rst_n)
  );

  // the ring has no handshake outputs
  /* verilator lint_off PINCONNECTEMPTY */
  uoc_reset_sync u_ring_reset (
    .clk(clk_ring),
    .rst_async_n(rst_ring_n),
    .scan_mode(scan_mode),
    .rst_n(ring_rst_n),
    .port_rst_n()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // handshake outputs
  // The registers behind them clear only at the next clk edge, so the ports
  // are also held low by the reset itself, from its assertion.
  assign pw_ready = pw_ready_q && port_rst_n;
  assign redir_valid = redir_valid_q && port_rst_n;
  assign miss_valid = miss_valid_q && port_rst_n;
  assign uq_valid = uq_valid_q & {LINE_UOPS{port_rst_n}};

  uoc_config_ring u_config_ring (
    .clk(clk),
    .rst_n(core_rst_n),
    .clk_ring(clk_ring),
    .ring_rst_n(ring_rst_n),
    .ring_data_in(ring_data_in),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_data_out(ring_data_out),
    .cfg_way_disable(cfg_way_disable),
    .cfg_parity_action(cfg_parity_action),
    .cfg_redirect_disable(cfg_redirect_disable),
    .cfg_ready(cfg_ready),
    .parity_error(parity_error),
    .line_dropped(line_dropped)
  );

  uoc_window_queue u_window_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .pw_valid(pw_valid),
    .pw_ready(pw_ready_q),
    .pw_addr(pw_addr),
    .pw_start(pw_start),
    .pw_end(pw_end),
    .pw_taken(pw_taken),
    .pw_target(pw_target),
    .pw_flush(pw_flush),
    .flush(flush),
    .unit_ready(unit_ready),
    .read_arriving(read_arriving),
    .lookup_grant(lookup_grant),
    .preread_use(preread_use),
    .c_leave(c_leave),
    .redirect_fire(redirect_fire),
    .issue_valid(issue_valid),
    .issue_set(issue_set),
    .r_set(r_set),
    .r_valid(r_valid),
    .c_valid(c_valid),
    .c_load(c_load),
    .c_next(c_next),
    .c_window(c_window)
  );

  uoc_array_ctrl #(.WAYS(WAYS)) u_array_ctrl (
    .clk(clk),
    .rst_n(core_rst_n),
    .pw_flush(pw_flush),
    .cfg_way_disable(cfg_way_disable[WAYS-1:0]),
    .cfg_parity_action(cfg_parity_action),
    .cfg_redirect_disable(cfg_redirect_disable),
    .cfg_ready(cfg_ready),
    .unit_ready(unit_ready),
    .fill_enable(fill_enable),
    .wr_req(wr_req),
    .wr_set(wr_set),
    .wr_way(wr_way),
    .wr_row(wr_row),
    .wr_grant(wr_grant),
    .wr_grant_sure(wr_grant_sure),
    .rd_req(rd_req),
    .rd_set(rd_set),
    .rd_grant(rd_grant),
    .inval_req(inval_req),
    .inval_set(c_window.window[SET_BITS-1:0]),
    .inval_row(inval_row),
    .inval_grant(inval_grant),
    .issue_valid(issue_valid),
    .issue_set(issue_set),
    .pipe_busy(r_valid || c_valid),
    .miss_outstanding(miss_outstanding),
    .preread_request(preread_request),
    .preread_set(preread_set),
    .lookup_grant(lookup_grant),
    .preread_use(preread_use),
    .read_arriving(read_arriving),
    .sram_addr(sram_addr),
    .data_ce(data_ce),
    .data_we(data_we),
    .tag_ce(tag_ce),
    .tag_we(tag_we),
    .tag_wdata(tag_wdata),
    .sram_write(sram_write),
    .sram_write_set(sram_write_set),
    .sram_write_source_fill(sram_write_source_fill)
  );

  // srams
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    uoc_sram u_data_a (
      .clk(clk),
      .scan_mode(scan_mode),
      .chip_enable(data_ce[w]),
      .write_enable(data_we[w]),
      .address(sram_addr),
      .write_data(wr_data_a),
      .read_data(data_a_read[w])
    );

    uoc_sram u_data_b (
      .clk(clk),
      .scan_mode(scan_mode),
      .chip_enable(data_ce[w]),
      .write_enable(data_we[w]),
      .address(sram_addr),
      .write_data(wr_data_b),
      .read_data(data_b_read[w])
    );

    assign data_b_used[w] = data_b_read[w][B_USED_BITS-1:0];

    // the mark counts only with its parity copy set as well, so a single
    // flipped bit reads as no mark, which at worst costs a partial hit
    assign mark_read_data[w] = data_b_read[w][B_MARK] && data_b_read[w][B_MARK_PARITY];
  end

  for (genvar t = 0; t < TAG_SRAMS; t++) begin : g_tag
    uoc_sram u_tag (
      .clk(clk),
      .scan_mode(scan_mode),
      .chip_enable(tag_ce),
      .write_enable(tag_we),
      .address(sram_addr),
      .write_data(tag_wdata[SRAM_BITS*t +: SRAM_BITS]),
      .read_data(tag_read_data[SRAM_BITS*t +: SRAM_BITS])
    );
  end

  uoc_tag_compare #(.WAYS(WAYS)) u_tag_compare (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .tag_read_data(tag_read_data[ROW_BITS-1:0]),
    .mark_read_data(mark_read_data),
    .read_arriving(read_arriving),
    .c_hold(c_hold),
    .tag_row(tag_row),
    .entry(entry),
    .entry_last(entry_last),
    .c_next_window(c_next.window),
    .c_next_start(c_next.start),
    .way_enable(way_enable),
    .parity_check(parity_check),
    .hit_line1(hit_line1),
    .hit_line2(hit_line2),
    .hit_line3(hit_line3),
    .entry_error(entry_error),
    .c_load(c_load),
    .preread_use(preread_use),
    .r_set(r_set),
    .sram_write(sram_write),
    .sram_write_set(sram_write_set),
    .row_stale(row_stale),
    .row_stale_now(row_stale_now),
    .inval_vector(inval_vector),
    .inval_row(inval_row)
  );

  uoc_target_check #(.WAYS(WAYS)) u_target_check (
    .clk(clk),
    .rst_n(core_rst_n),
    .pw_flush(pw_flush),
    .cfg_way_disable(cfg_way_disable[WAYS-1:0]),
    .cfg_parity_action(cfg_parity_action),
    .cfg_redirect_disable(cfg_redirect_disable),
    .way_enable(way_enable),
    .parity_check(parity_check),
    .c_valid(c_valid),
    .c_load(c_load),
    .c_next(c_next),
    .entry(entry),
    .entry_last(entry_last),
    .slot(slot),
    .uop_error(uop_error),
    .slot_error(slot_error),
    .hit_line1(hit_line1),
    .hit_line2(hit_line2),
    .hit_line3(hit_line3),
    .entry_error(entry_error),
    .row_stale(row_stale),
    .credit_available(credit_available),
    .order_clear(order_clear),
    .miss_accept(miss_accept),
    .inval_grant(inval_grant),
    .c_leave(c_leave),
    .c_hold(c_hold),
    .beat_fire(beat_fire),
    .line_phase(line_phase),
    .way_result(way_result),
    .miss_fire(miss_fire),
    .miss_start(miss_from),
    .redirect_fire(redirect_fire),
    .preread_request(preread_request),
    .preread_set(preread_set),
    .inval_req(inval_req),
    .inval_vector(inval_vector),
    .parity_error(parity_error),
    .redir_valid(redir_valid_q),
    .redir_addr(redir_addr),
    .redir_cause(redir_cause)
  );

  uoc_aligner #(.WAYS(WAYS)) u_aligner (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .pw_flush(pw_flush),
    .data_a_read(data_a_read),
    .data_b_read(data_b_used),
    .read_arriving(read_arriving),
    .c_hold(c_hold),
    .slot(slot),
    .uop_error(uop_error),
    .slot_error(slot_error),
    .beat_fire(beat_fire),
    .line_phase(line_phase),
    .hit_line1(hit_line1),
    .hit_line2(hit_line2),
    .hit_line3(hit_line3),
    .way_result(way_result),
    .entry(entry),
    .c_window(c_window.window),
    .credit_available(credit_available),
    .uq_valid(uq_valid_q),
    .uq_uop(uq_uop),
    .uq_addr(uq_addr),
    .uq_br_valid(uq_br_valid),
    .uq_br_slot(uq_br_slot),
    .uq_br_taken(uq_br_taken),
    .uq_br_target(uq_br_target),
    .uq_credit(uq_credit)
  );

  uoc_miss_queue #(.WAYS(WAYS)) u_miss_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .pw_flush(pw_flush),
    .miss_fire(miss_fire),
    .c_window(c_window.window),
    .c_end(c_window.end_offset),
    .c_taken(c_window.taken),
    .c_target(c_window.target),
    .load_start(miss_from),
    .tag_row(tag_row),
    .row_stale_now(row_stale_now),
    .order_clear(order_clear),
    .miss_accept(miss_accept),
    .sram_write(sram_write),
    .sram_write_set(sram_write_set),
    .miss_valid(miss_valid_q),
    .miss_ready(miss_ready),
    .miss_addr(miss_addr),
    .miss_start(miss_start),
    .miss_end(miss_end),
    .miss_taken(miss_taken),
    .miss_target(miss_target),
    .miss_id(miss_id),
    .head_valid(head_valid),
    .outstanding(miss_outstanding),
    .head_id(head_id),
    .head_start(head_start),
    .head_set(head_set),
    .head_tag(head_tag),
    .head_row(head_row),
    .head_row_stale(head_row_stale),
    .head_retire(head_retire)
  );

  uoc_line_builder #(.WAYS(WAYS)) u_line_builder (
    .clk(clk),
    .rst_n(core_rst_n),
    .fill_valid(fill_valid),
    .fill_uop(fill_uop),
    .fill_offset(fill_offset),
    .fill_kind(fill_kind),
    .fill_target(fill_target),
    .fill_last(fill_last),
    .fill_id(fill_id),
    .fill_enable(fill_enable),
    .flush(flush),
    .cfg_way_disable(cfg_way_disable[WAYS-1:0]),
    .head_valid(head_valid),
    .head_id(head_id),
    .head_start(head_start),
    .head_set(head_set),
    .head_tag(head_tag),
    .head_row(head_row),
    .head_row_stale(head_row_stale),
    .head_retire(head_retire),
    .wr_req(wr_req),
    .wr_grant(wr_grant),
    .wr_grant_sure(wr_grant_sure),
    .wr_set(wr_set),
    .wr_way(wr_way),
    .wr_row(wr_row),
    .wr_data_a(wr_data_a),
    .wr_data_b(wr_data_b),
    .rd_req(rd_req),
    .rd_grant(rd_grant),
    .rd_set(rd_set),
    .tag_read_data(tag_read_data[ROW_BITS-1:0]),
    .sram_write(sram_write),
    .sram_write_set(sram_write_set),
    .sram_write_source_fill(sram_write_source_fill),
    .line_dropped(line_dropped)
  );

endmodule
