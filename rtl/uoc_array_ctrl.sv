module uoc_array_ctrl
  import uoc_pkg::*;
#(
  parameter int WAYS = 4,
  localparam int ROW_BITS = row_bits(WAYS),
  localparam int TAG_SRAMS = tag_srams(WAYS)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic pw_flush,

  // configuration
  input  logic [WAYS-1:0] cfg_way_disable,
  input  logic [1:0] cfg_parity_action,
  input  logic cfg_redirect_disable,
  input  logic cfg_ready,
  output logic unit_ready,
  output logic fill_enable,

  // line builder
  input  logic wr_req,
  input  logic [SET_BITS-1:0] wr_set,
  input  logic [2:0] wr_way,
  input  logic [ROW_BITS-1:0] wr_row,
  output logic wr_grant,
  output logic wr_grant_sure,
  input  logic rd_req,
  input  logic [SET_BITS-1:0] rd_set,
  output logic rd_grant,

  // parity invalidate
  input  logic inval_req,
  input  logic [SET_BITS-1:0] inval_set,
  input  logic [ROW_BITS-1:0] inval_row,
  output logic inval_grant,

  // lookups and the redirect pre-read
  input  logic issue_valid,
  input  logic [SET_BITS-1:0] issue_set,
  input  logic pipe_busy,
  input  logic miss_outstanding,
  input  logic preread_request,
  input  logic [SET_BITS-1:0] preread_set,
  output logic lookup_grant,
  output logic preread_use,
  output logic read_arriving,

  // srams
  output logic [SET_BITS-1:0] sram_addr,
  output logic [WAYS-1:0] data_ce,
  output logic [WAYS-1:0] data_we,
  output logic tag_ce,
  output logic tag_we,
  output logic [TAG_SRAMS*SRAM_BITS-1:0] tag_wdata,

  // write broadcast
  output logic sram_write,
  output logic [SET_BITS-1:0] sram_write_set,
  output logic sram_write_source_fill
);

  logic [SET_BITS:0] sweep_row;
  logic sweep;
  logic busy;
  logic quiet_issue;
  logic idle;
  logic lead_issue;
  logic preread_made;
  logic [SET_BITS-1:0] write_set;
  logic [SET_BITS-1:0] base_addr;
  logic preread_valid;
  logic [SET_BITS-1:0] preread_held_set;
  logic preread_cancel;
  logic [WAYS+2:0] cfg_seen;
  logic cfg_change;
  logic [ROW_BITS-1:0] row_wdata;

  // reset sweep of the tag rows
  assign sweep = !sweep_row[SET_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_row <= '0;
    end else if (sweep) begin
      sweep_row <= sweep_row + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_ready <= 1'b0;
    end else begin
      unit_ready <= !sweep && cfg_ready;
    end
  end

  assign fill_enable = unit_ready;

  // arbitration
  // A window issued into empty stages r and c while no miss is outstanding
  // goes ahead of the line builder, so that a window with no older work in
  // the unit keeps its latency limits. No beat can arrive then, so the lines
  // that it delays are the last ones and the buffers cannot overflow.
  // Otherwise the order is sweep, fill write, invalidate write, tag re-read,
  // redirect pre-read, lookup.
  assign quiet_issue = issue_valid && !pipe_busy && !sweep;
  assign idle = !pipe_busy && !miss_outstanding;
  assign lead_issue = quiet_issue && idle;
  assign busy = sweep || ((wr_req || inval_req || rd_req) && !lead_issue);
  assign wr_grant = wr_req && !sweep && !lead_issue;

  // A grant that holds whatever the window queue does, from registers alone,
  // for the line builder's merge, which is too deep to wait for the queue
  // pointers. While the unit is idle a write is treated as maybe held back,
  // and the next line merges a cycle later.
  assign wr_grant_sure = wr_req && !sweep && !idle;
  assign inval_grant = inval_req && !sweep && !wr_req && !lead_issue;
  assign rd_grant = rd_req && !sweep && !wr_req && !inval_req && !lead_issue;
  assign preread_use = preread_valid && quiet_issue && !busy && issue_set == preread_held_set;
  assign lookup_grant = issue_valid && !busy && !preread_use;
  assign preread_made = preread_request && !busy;

  always_comb begin
    if (sweep) begin
      write_set = sweep_row[SET_BITS-1:0];
    end else if (wr_grant) begin
      write_set = wr_set;
    end else begin
      write_set = inval_set;
    end
  end

  always_comb begin
    if (sweep) begin
      base_addr = sweep_row[SET_BITS-1:0];
    end else if (wr_grant) begin
      base_addr = wr_set;
    end else if (inval_grant) begin
      base_addr = inval_set;
    end else if (rd_grant) begin
      base_addr = rd_set;
    end else begin
      base_addr = issue_set;
    end
  end

  // the redirect set is the last select before the address pins, because it
  // arrives at the end of the stage c loop while every other input comes
  // from registers
  assign sram_addr = preread_made ? preread_set : base_addr;

  // enables
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      data_we[w] = wr_grant && wr_way == 3'(w);
      data_ce[w] = data_we[w] || lookup_grant || preread_made;
    end
  end

  assign tag_we = sweep || wr_grant || inval_grant;
  assign tag_ce = busy || lookup_grant || preread_made;

  always_comb begin
    if (sweep) begin
      row_wdata = '0;
    end else if (wr_grant) begin
      row_wdata = wr_row;
    end else begin
      row_wdata = inval_row;
    end
  end

  assign tag_wdata = (TAG_SRAMS * SRAM_BITS)'(row_wdata);

  // write broadcast
  // the set bypasses the read selects, since every listener qualifies it with sram_write
  assign sram_write = tag_we;
  assign sram_write_set = write_set;
  assign sram_write_source_fill = wr_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_arriving <= 1'b0;
    end else begin
      read_arriving <= lookup_grant || preread_made;
    end
  end

  // pre-read of the redirect set
  always_ff @(posedge clk) begin
    cfg_seen <= {cfg_way_disable, cfg_parity_action, cfg_redirect_disable};
  end

  assign cfg_change = cfg_seen != {cfg_way_disable, cfg_parity_action, cfg_redirect_disable};
  assign preread_cancel = busy || lookup_grant || preread_use || cfg_change || pw_flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preread_valid <= 1'b0;
    end else if (preread_made) begin
      preread_valid <= !pw_flush && !cfg_change;
    end else if (preread_cancel) begin
      preread_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (preread_made) begin
      preread_held_set <= preread_set;
    end
  end

  // a merged row waits only for lookups, which write nothing, so it is still
  // current when it is written
  always_ff @(posedge clk) begin
    if (rst_n && wr_grant) begin
      assert (wr_way < 3'(WAYS));
    end
    if (rst_n && wr_req && !wr_grant) begin
      assert (lead_issue && !sweep && !inval_grant && !rd_grant);
    end
  end

endmodule
