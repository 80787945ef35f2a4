module uoc_target_check
  import uoc_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic pw_flush,

  // configuration
  input  logic [WAYS-1:0] cfg_way_disable,
  input  logic [1:0] cfg_parity_action,
  input  logic cfg_redirect_disable,
  output logic [WAYS-1:0] way_enable,
  output logic parity_check,

  // stage c inputs
  input  logic c_valid,
  input  logic c_load,
  input  window_t c_next,
  input  entry_t [WAYS-1:0] entry,
  input  logic [WAYS-1:0] entry_last,
  input  slot_t [WAYS-1:0][SLOTS-1:0] slot,
  input  logic [WAYS-1:0][LINE_UOPS-1:0] uop_error,
  input  logic [WAYS-1:0][SLOTS-1:0] slot_error,
  input  logic [WAYS-1:0] hit_line1,
  input  logic [WAYS-1:0] hit_line2,
  input  logic [WAYS-1:0] hit_line3,
  input  logic entry_error,
  input  logic row_stale,

  // permission to act
  input  logic credit_available,
  input  logic order_clear,
  input  logic miss_accept,
  input  logic inval_grant,

  // stage c results
  output logic c_leave,
  output logic c_hold,
  output logic beat_fire,
  output logic [2:0] line_phase,
  output way_result_t [WAYS-1:0] way_result,
  output logic miss_fire,
  output logic [OFFSET_BITS-1:0] miss_start,
  output logic redirect_fire,
  output logic preread_request,
  output logic [SET_BITS-1:0] preread_set,
  output logic inval_req,
  output logic [WAYS-1:0] inval_vector,
  output logic parity_error,

  // redirect port
  output logic redir_valid,
  output logic [ADDR_BITS-1:0] redir_addr,
  output logic [1:0] redir_cause
);

  // configuration used by stage c
  // a window keeps the configuration of the cycle in which it first acted
  // until it leaves, so that its later lines follow the same rules
  logic [2:0] step;
  logic line_one;
  logic inval_done;
  logic inval_active;
  logic frozen;
  logic [WAYS-1:0] way_disable_q;
  logic [1:0] parity_action_q;
  logic redirect_disable_q;
  logic [WAYS-1:0] way_disable;
  logic [1:0] parity_action;
  logic redirect_disable;
  logic parity_invalidate;

  // frozen is a register of its own, because its mux feeds the tag match of
  // every way
  assign way_disable = frozen ? way_disable_q : cfg_way_disable;
  assign parity_action = frozen ? parity_action_q : cfg_parity_action;
  assign redirect_disable = frozen ? redirect_disable_q : cfg_redirect_disable;
  assign way_enable = ~way_disable;
  assign parity_check = parity_action != 2'd0;
  assign parity_invalidate = parity_action[1];

  always_ff @(posedge clk) begin
    way_disable_q <= way_disable;
    parity_action_q <= parity_action;
    redirect_disable_q <= redirect_disable;
  end

  // window copy
  // the slot checks compare against this copy of the stage c window, which is
  // placed with them, instead of against the window register in the west band
  window_t c_window;

  always_ff @(posedge clk) begin
    if (c_load) begin
      c_window <= c_next;
    end
  end

  // window results
  logic line1;
  logic line2;
  logic line3;
  logic deliver1;
  logic deliver2;
  logic deliver3;
  logic need2;
  logic need3;
  logic need4;
  logic [1:0] beats;
  logic miss;
  logic inval;
  logic [WAYS-1:0] inval_ways;
  logic redirect;
  logic [WAYS-1:0] redirect_line1;
  logic [WAYS-1:0] redirect_line2;
  logic [WAYS-1:0] redirect_line3;
  logic [WAYS-1:0] redirect_pick;
  logic [WAYS-1:0] last_vector;
  logic [WAYS-1:0] stop_vector;
  logic [WAYS-1:0] reached_vector;
  logic [OFFSET_BITS-1:0] last_end;
  logic [ADDR_BITS-1:0] redirect_addr;
  logic [1:0] redirect_cause;
  logic [WAYS-1:0][OFFSET_BITS-1:0] way_last_end;
  logic [WAYS-1:0][ADDR_BITS-1:0] way_redirect_addr;
  logic [WAYS-1:0][1:0] way_redirect_cause;
  logic [WAYS-1:0][SET_BITS-1:0] way_preread_set;

  // slot checks per way
  logic [WINDOW_BITS-1:0] next_window;
  logic [WAYS-1:0] redirect_vector;
  logic [WAYS-1:0] proceed_vector;
  logic [WAYS-1:0] bad_vector;
  logic [WAYS-1:0] preread_vector;
  logic [WAYS-1:0] error_vector;

  assign next_window = c_window.window + 1'b1;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [ADDR_BITS-1:0] chosen_target;
    logic [2:0] chosen_index;
    logic [SLOTS-1:0] usable;
    logic [SLOTS-1:0] at_end;
    logic [SLOTS-1:0] jump;
    logic [SLOTS-1:0] end_equal;
    logic [SLOTS-1:0] end_before;
    logic [SLOTS-1:0] target_differs;
    logic [LINE_UOPS-1:0] uop_used;
    logic [SLOTS-1:0] branch_valid;
    logic [SLOTS-1:0] branch_taken;
    logic [SLOTS-1:0][ADDR_BITS-1:0] branch_target;
    logic at_end_any;
    logic unpredicted;
    logic predicted;
    logic chosen;
    logic in_range;
    logic in_line;
    logic ends_window;
    logic wrong_target;

    for (genvar j = 0; j < SLOTS; j++) begin : g_slot
      assign usable[j] = entry[w].slot_valid[j] && !(parity_check && slot_error[w][j]);
      assign end_equal[j] = slot[w][j].end_offset == c_window.end_offset;
      assign end_before[j] = slot[w][j].end_offset < c_window.end_offset;
      assign target_differs[j] = (slot[w][j].kind == KIND_CONDITIONAL || slot[w][j].kind == KIND_UNCONDITIONAL)
        && slot[w][j].target != c_window.target;
      assign at_end[j] = usable[j] && c_window.taken && end_equal[j];
      assign jump[j] = usable[j] && slot[w][j].kind == KIND_UNCONDITIONAL && !redirect_disable
        && (!at_end_any || end_before[j]);

      // sideband
      assign branch_valid[j] = entry[w].slot_valid[j] && slot[w][j].index < way_result[w].count;
      assign branch_taken[j] = (unpredicted || predicted) && chosen == 1'(j);
      assign branch_target[j] = (predicted && chosen == 1'(j) && slot[w][j].kind == KIND_INDIRECT)
        ? c_window.target : slot[w][j].target;
    end

    assign way_result[w].branch_valid = branch_valid;
    assign way_result[w].branch_taken = branch_taken;
    assign way_result[w].branch_target = branch_target;

    // slot parity cases
    // the redirect and proceed rules are repeated for each outcome of the two
    // slot parity checks, which pick the result last, because the parity trees
    // are the latest inputs of the redirect loop and of the hold decision
    logic [SLOTS-1:0] slot_fails;
    logic [3:0] case_redirect;
    logic [3:0] case_proceed;
    logic [3:0][SET_BITS-1:0] case_set;

    assign slot_fails = parity_check ? slot_error[w] : '0;

    for (genvar e = 0; e < 4; e++) begin : g_case
      logic [SLOTS-1:0] case_usable;
      logic [SLOTS-1:0] case_at_end;
      logic [SLOTS-1:0] case_jump;
      logic case_unpredicted;
      logic case_predicted;
      logic case_chosen;
      logic case_wrong_target;

      for (genvar j = 0; j < SLOTS; j++) begin : g_slot
        assign case_usable[j] = entry[w].slot_valid[j] && !e[j];
        assign case_at_end[j] = case_usable[j] && c_window.taken && end_equal[j];
        assign case_jump[j] = case_usable[j] && slot[w][j].kind == KIND_UNCONDITIONAL && !redirect_disable
          && (!(|case_at_end) || end_before[j]);
      end

      assign case_unpredicted = |case_jump;
      assign case_predicted = !case_unpredicted && |case_at_end;
      assign case_chosen = case_unpredicted ? !case_jump[0] : !case_at_end[0];
      assign case_wrong_target = case_predicted && !redirect_disable && target_differs[case_chosen];
      assign case_redirect[e] = case_unpredicted || case_wrong_target || (!case_predicted && in_line && !redirect_disable);
      assign case_proceed[e] = !case_unpredicted && !case_predicted && !in_range && !ends_window
        && (!c_window.taken || c_window.end_offset > entry[w].end_offset);
      assign case_set[e] = (case_unpredicted || case_predicted) ? slot[w][case_chosen].target[OFFSET_BITS +: SET_BITS]
        : ends_window ? next_window[SET_BITS-1:0] : c_window.window[SET_BITS-1:0];
    end

    // rules in order of precedence
    assign at_end_any = |at_end;
    assign unpredicted = |jump;
    assign predicted = !unpredicted && at_end_any;
    assign chosen = unpredicted ? !jump[0] : !at_end[0];
    assign chosen_target = chosen ? slot[w][1].target : slot[w][0].target;
    assign chosen_index = chosen ? slot[w][1].index : slot[w][0].index;
    assign ends_window = entry_last[w];

    // past the end of a line that ends its window's stream no instruction
    // ends, so a predicted end there is treated as one inside the line
    assign in_range = c_window.taken && c_window.end_offset >= entry[w].start && c_window.end_offset <= entry[w].end_offset;
    assign in_line = in_range || (c_window.taken && c_window.end_offset >= entry[w].start && ends_window);
    assign wrong_target = predicted && !redirect_disable && target_differs[chosen];

    assign way_result[w].redirect = case_redirect[slot_fails];
    assign way_result[w].proceed = case_proceed[slot_fails];
    assign way_result[w].cause = unpredicted ? CAUSE_UNPREDICTED : wrong_target ? CAUSE_WRONG_TARGET : CAUSE_NOT_IN_LINE;
    assign way_result[w].redirect_addr = (unpredicted || predicted) ? chosen_target
      : ends_window ? {next_window, 5'd0} : {c_window.window, entry[w].end_offset + 5'd1};
    assign way_result[w].redirect_set = case_set[slot_fails];
    assign way_result[w].count = (unpredicted || predicted) ? chosen_index + 3'd1 : entry[w].count;

    // parity of the line
    for (genvar i = 0; i < LINE_UOPS; i++) begin : g_uop
      assign uop_used[i] = 3'(i) < entry[w].count;
    end
    assign way_result[w].error = parity_check && (|(uop_error[w] & uop_used) || |(slot_error[w] & entry[w].slot_valid));
    assign way_result[w].bad = way_result[w].error && parity_invalidate;

    assign redirect_vector[w] = way_result[w].redirect;
    assign proceed_vector[w] = way_result[w].proceed;
    assign bad_vector[w] = way_result[w].bad;
    assign error_vector[w] = way_result[w].error;
    assign preread_vector[w] = way_result[w].redirect && !way_result[w].bad;

    always_ff @(posedge clk) begin
      if (rst_n && c_valid) begin
        assert (way_result[w].redirect == (unpredicted || wrong_target || (!predicted && in_line && !redirect_disable)));
        assert (way_result[w].proceed == (!unpredicted && !predicted && !in_line && !ends_window
          && (!c_window.taken || c_window.end_offset > entry[w].end_offset)));
        assert (way_result[w].redirect_set == way_result[w].redirect_addr[OFFSET_BITS +: SET_BITS]);
      end
    end

    // selected fields
    assign way_last_end[w] = last_vector[w] ? entry[w].end_offset : '0;
    assign way_redirect_addr[w] = redirect_pick[w] ? way_result[w].redirect_addr : '0;
    assign way_redirect_cause[w] = redirect_pick[w] ? way_result[w].cause : '0;
    assign way_preread_set[w] = hit_line1[w] ? way_result[w].redirect_set : '0;
  end

  // lines of the window
  assign line1 = |hit_line1;
  assign line2 = |hit_line2;
  assign line3 = |hit_line3;
  assign deliver1 = line1 && !(|(hit_line1 & bad_vector));
  assign need2 = deliver1 && |(hit_line1 & proceed_vector);
  assign deliver2 = need2 && line2 && !(|(hit_line2 & bad_vector));
  assign need3 = deliver2 && |(hit_line2 & proceed_vector);
  assign deliver3 = need3 && line3 && !(|(hit_line3 & bad_vector));
  assign need4 = deliver3 && |(hit_line3 & proceed_vector);

  always_comb begin
    if (deliver3) begin
      beats = 2'd3;
      last_vector = hit_line3;
    end else if (deliver2) begin
      beats = 2'd2;
      last_vector = hit_line2;
    end else if (deliver1) begin
      beats = 2'd1;
      last_vector = hit_line1;
    end else begin
      beats = 2'd0;
      last_vector = '0;
    end
  end

  assign miss = !deliver1 || (need2 && !deliver2) || (need3 && !deliver3) || need4;
  assign stop_vector = !deliver1 ? hit_line1 : !deliver2 ? hit_line2 : hit_line3;
  assign inval = |(stop_vector & bad_vector) && miss && !need4;
  assign inval_ways = stop_vector & bad_vector;
  assign reached_vector = hit_line1 | (need2 ? hit_line2 : '0) | (need3 ? hit_line3 : '0);

  // a line with a redirect stops the window, so the first line whose way
  // redirects gives the address without waiting for the delivery decision
  assign redirect_line1 = hit_line1 & redirect_vector;
  assign redirect_line2 = hit_line2 & redirect_vector;
  assign redirect_line3 = hit_line3 & redirect_vector;
  assign redirect_pick = |redirect_line1 ? redirect_line1 : |redirect_line2 ? redirect_line2 : redirect_line3;
  assign redirect = (deliver1 && |redirect_line1) || (deliver2 && |redirect_line2) || (deliver3 && |redirect_line3);

  always_comb begin
    last_end = '0;
    redirect_addr = '0;
    redirect_cause = '0;
    preread_set = '0;
    for (int w = 0; w < WAYS; w++) begin
      last_end = last_end | way_last_end[w];
      redirect_addr = redirect_addr | way_redirect_addr[w];
      redirect_cause = redirect_cause | way_redirect_cause[w];
      preread_set = preread_set | way_preread_set[w];
    end
  end

  assign miss_start = beats == 2'd0 ? c_window.start : last_end + 5'd1;

  // sequence of beats, invalidation and miss
  logic beat_ok;
  logic beat_phase;
  logic last_beat;
  logic pending_inval;
  logic inval_phase;
  logic miss_phase;
  logic inval_finish;

  assign beat_ok = credit_available && order_clear;
  assign beat_phase = (line_one && deliver1) || (step == 3'd2 && deliver2) || (step == 3'd3 && deliver3);
  assign last_beat = step == {1'b0, beats};
  assign pending_inval = inval && !inval_done;
  assign beat_fire = c_valid && beat_phase && beat_ok;
  assign inval_phase = c_valid && !beat_phase && pending_inval;
  assign miss_phase = c_valid && !beat_phase && !pending_inval;
  assign miss_fire = miss_phase && miss_accept;
  assign c_leave = (beat_fire && last_beat && !miss) || miss_fire;
  assign c_hold = c_valid && !c_leave;
  assign redirect_fire = beat_fire && line_one && redirect;
  assign parity_error = c_leave && (entry_error || |(reached_vector & error_vector));

  // line phase
  // one-hot copy of the step that stays on line 3 from step 3 on, so that the
  // aligner picks a hit vector without decoding the step
  assign line_one = line_phase[0];

  always_ff @(posedge clk) begin
    if (!rst_n || pw_flush || !c_valid || c_leave) begin
      step <= 3'd1;
      line_phase <= 3'b001;
      inval_done <= 1'b0;
      frozen <= 1'b0;
    end else begin
      frozen <= frozen || beat_fire || inval_phase;
      if (beat_fire) begin
        step <= step + 3'd1;
        line_phase <= {line_phase[2] || line_phase[1], line_phase[0], 1'b0};
      end
      if (inval_finish) begin
        inval_done <= 1'b1;
      end
    end
  end

  // invalidation
  // the write is requested one cycle after it is decided, from registers, to
  // keep stage c off the sram enables
  assign inval_req = inval_active && !row_stale;
  assign inval_finish = inval_active && (row_stale || inval_grant);

  always_ff @(posedge clk) begin
    if (!rst_n || pw_flush || !c_valid || c_leave || inval_finish) begin
      inval_active <= 1'b0;
    end else if (inval_phase) begin
      inval_active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (inval_phase && !inval_active) begin
      inval_vector <= inval_ways;
    end
  end

  // the pre-read needs only line 1, because a redirect from a later line
  // holds stage c and no pre-read is made while stage c holds
  assign preread_request = c_valid && line_one && beat_ok && |(hit_line1 & preread_vector);

  // redirect register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      redir_valid <= 1'b0;
      redir_cause <= '0;
    end else begin
      redir_valid <= redirect_fire && !pw_flush;
      if (redirect_fire) begin
        redir_cause <= redirect_cause;
      end
    end
  end

  // the address loads every cycle and is qualified by redir_valid
  always_ff @(posedge clk) begin
    redir_addr <= redirect_addr;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (frozen == (!line_one || inval_done || inval_active));
    end
    if (rst_n && c_valid) begin
      assert ((hit_line1 & (hit_line1 - 1'b1)) == '0);
      assert ((hit_line2 & (hit_line2 - 1'b1)) == '0);
      assert ((hit_line3 & (hit_line3 - 1'b1)) == '0);
      assert (line_one == (step == 3'd1));
      assert (line_phase[1] == (step == 3'd2));
      assert (line_phase[2] == (step >= 3'd3));
      assert (beat_phase == (step <= {1'b0, beats}));
      assert (!(preread_request && !c_leave));
    end
  end

endmodule
