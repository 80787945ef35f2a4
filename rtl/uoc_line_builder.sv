module uoc_line_builder
  import uoc_pkg::*;
#(
  parameter int WAYS = 4,
  localparam int ROW_BITS = row_bits(WAYS)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [3:0]            fill_valid,
  input  logic [255:0]          fill_uop,
  input  logic [19:0]           fill_offset,
  input  logic [7:0]            fill_kind,
  input  logic [191:0]          fill_target,
  input  logic                  fill_last,
  input  logic [2:0]            fill_id,

  input  logic                  fill_enable,
  input  logic                  flush,
  input  logic [WAYS-1:0]       cfg_way_disable,

  input  logic                  head_valid,
  input  logic [2:0]            head_id,
  input  logic [4:0]            head_start,
  input  logic [5:0]            head_set,
  input  logic [TAG_BITS-1:0]   head_tag,
  input  logic [ROW_BITS-1:0]   head_row,
  input  logic                  head_row_stale,
  output logic                  head_retire,

  output logic                  wr_req,
  input  logic                  wr_grant,
  input  logic                  wr_grant_sure,
  output logic [5:0]            wr_set,
  output logic [2:0]            wr_way,
  output logic [ROW_BITS-1:0]   wr_row,
  output logic [255:0]          wr_data_a,
  output logic [255:0]          wr_data_b,

  output logic                  rd_req,
  input  logic                  rd_grant,
  output logic [5:0]            rd_set,
  input  logic [ROW_BITS-1:0]   tag_read_data,

  input  logic                  sram_write,
  input  logic [5:0]            sram_write_set,
  input  logic                  sram_write_source_fill,

  output logic                  line_dropped
);

  localparam int PLRU_BITS = WAYS - 1;
  localparam int UOP_WIDTH = UOP_BITS + 1;
  localparam int SLOT_WIDTH = SLOT_BITS + 1;

  typedef struct packed {
    logic [5:0] set;
    logic [TAG_BITS-1:0] tag;
    logic [4:0] start;
    logic [4:0] end_offset;
    logic [2:0] count;
    logic [1:0] slot_valid;
    logic mark;
    logic [WAYS-1:0] enables;
    logic [LINE_UOPS-1:0][UOP_WIDTH-1:0] uops;
    logic [SLOTS-1:0][SLOT_WIDTH-1:0] slots;
    logic [ROW_BITS-1:0] row;
    logic stale;
  } line_t;

  // pseudo-LRU tree, node n chooses between the ways in its left and right masks
  function automatic logic [5:0] node_left(int node);
    logic [5:0] mask;
    mask = '0;
    case (WAYS)
      4: case (node)
        0: mask = 6'b000011;
        1: mask = 6'b000001;
        default: mask = 6'b000100;
      endcase
      5: case (node)
        0: mask = 6'b000111;
        1: mask = 6'b000011;
        2: mask = 6'b000001;
        default: mask = 6'b001000;
      endcase
      default: case (node)
        0: mask = 6'b000111;
        1: mask = 6'b000011;
        2: mask = 6'b000001;
        3: mask = 6'b011000;
        default: mask = 6'b001000;
      endcase
    endcase
    return mask;
  endfunction

  function automatic logic [5:0] node_right(int node);
    logic [5:0] mask;
    mask = '0;
    case (WAYS)
      4: case (node)
        0: mask = 6'b001100;
        1: mask = 6'b000010;
        default: mask = 6'b001000;
      endcase
      5: case (node)
        0: mask = 6'b011000;
        1: mask = 6'b000100;
        2: mask = 6'b000010;
        default: mask = 6'b010000;
      endcase
      default: case (node)
        0: mask = 6'b111000;
        1: mask = 6'b000100;
        2: mask = 6'b000010;
        3: mask = 6'b100000;
        default: mask = 6'b010000;
      endcase
    endcase
    return mask;
  endfunction

  // fill input registers
  logic beat_valid;
  logic [3:0] uop_valid;
  logic [3:0][63:0] beat_uop;
  logic [3:0][4:0] beat_offset;
  logic [3:0][1:0] beat_kind;
  logic [3:0][47:0] beat_target;
  logic beat_last;
  logic [2:0] beat_id;
  logic [3:0] beat_branch;
  logic [3:1] beat_new;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fill_valid[0] || fill_last;
    end
  end

  // an empty beat carries only the end of its stream
  always_ff @(posedge clk) begin
    if (fill_valid[0] || fill_last) begin
      uop_valid <= fill_valid;
      beat_last <= fill_last;
      beat_id <= fill_id;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid[0]) begin
      beat_uop <= fill_uop;
      beat_offset <= fill_offset;
      beat_kind <= fill_kind;
      beat_target <= fill_target;
      for (int i = 0; i < 4; i++) begin
        beat_branch[i] <= fill_kind[2*i +: 2] != KIND_NONE;
      end
      for (int i = 1; i < 4; i++) begin
        beat_new[i] <= fill_offset[5*i +: 5] != fill_offset[5*(i-1) +: 5];
      end
    end
  end

  logic used;

  assign used = beat_valid & fill_enable & ~flush & head_valid & (beat_id == head_id);
  assign head_retire = used & beat_last;

  // open line
  logic stream_active;
  logic stream_stop;
  logic [1:0] stream_lines;
  logic [2:0] line_count;
  logic [2:0] line_committed;
  logic [1:0] line_branches;
  logic [4:0] line_start;
  logic [4:0] line_end;
  logic [4:0] partial_offset;
  logic [WAYS-1:0] line_enables;
  logic [LINE_UOPS-1:0][UOP_WIDTH-1:0] line_uops;
  logic [SLOTS-1:0][SLOT_WIDTH-1:0] line_slots;

  // line cutting
  logic [2:0] cut;
  logic [1:0][2:0] cut_count;
  logic [1:0][4:0] cut_end;
  logic [1:0][1:0] cut_branches;
  logic [3:0] placed;
  logic [3:0][1:0] place_line;
  logic [3:0][2:0] place_slot;
  logic [3:0] place_branch;
  logic [1:0] open_line;
  logic [2:0] open_count;
  logic [2:0] open_committed;
  logic [1:0] open_branches;
  logic [4:0] open_end;
  logic [4:0] open_partial;
  logic [1:0] open_lines;
  logic open_stop;
  logic [3:0] first_cut_at;
  logic [2:0] line_from;

  // size and end of the instruction in progress before each micro-op,
  // which do not depend on where the beat is cut
  logic first_boundary;
  logic [3:0][3:0] pending;
  logic [3:0][4:0] ends;

  always_comb begin
    first_boundary = (line_committed != line_count) & (beat_offset[0] != partial_offset);
    pending[0] = first_boundary ? 4'd0 : 4'(line_count - line_committed);
    ends[0] = first_boundary ? partial_offset : line_end;
    for (int i = 1; i < 4; i++) begin
      if (beat_branch[i-1] || beat_new[i]) begin
        pending[i] = 4'd0;
        ends[i] = beat_offset[i-1];
      end else begin
        pending[i] = pending[i-1] + 4'd1;
        ends[i] = ends[i-1];
      end
    end
  end

  // every cut decision for each place where the current line may have started,
  // so the serial part over the beat only picks precomputed flags
  logic [3:0][3:0] count_none;
  logic [3:0][2:0] branches_none;
  logic [15:0][3:0] count_from;
  logic [15:0][2:0] branches_from;
  logic [3:0] full_none;
  logic [3:0] empty_none;
  logic [15:0] full_from;
  logic [15:0] empty_from;

  always_comb begin
    count_from = '0;
    branches_from = '0;
    full_from = '0;
    empty_from = '0;
    for (int i = 0; i < 4; i++) begin
      count_none[i] = 4'(line_count) + 4'(i);
      branches_none[i] = 3'(line_branches);
      for (int k = 0; k < i; k++) begin
        branches_none[i] = branches_none[i] + 3'(beat_branch[k]);
      end
      full_none[i] = count_none[i] == 4'd6 || (beat_branch[i] && branches_none[i] == 3'd2);
      empty_none[i] = count_none[i] == pending[i];
      for (int j = 0; j < i; j++) begin
        count_from[4*j + i] = pending[j] + 4'(i - j);
        for (int k = j; k < i; k++) begin
          branches_from[4*j + i] = branches_from[4*j + i] + 3'(beat_branch[k]);
        end
        full_from[4*j + i] = count_from[4*j + i] == 4'd6 || (beat_branch[i] && branches_from[4*j + i] == 3'd2);
        empty_from[4*j + i] = count_from[4*j + i] == pending[i];
      end
    end
  end

  always_comb begin
    logic alive;
    logic full;
    logic empty;
    logic [3:0] count;
    logic [2:0] branches;

    cut = '0;
    cut_count = '0;
    cut_end = '0;
    cut_branches = '0;
    placed = '0;
    place_line = '0;
    place_slot = '0;
    place_branch = '0;
    first_cut_at = '0;
    line_from = 3'd4;
    open_line = '0;
    open_count = line_count;
    open_committed = line_committed;
    open_branches = line_branches;
    open_end = line_end;
    open_partial = partial_offset;
    open_lines = stream_lines;
    alive = !stream_stop;

    for (int i = 0; i < 4; i++) begin
      if (line_from[2]) begin
        full = full_none[i];
        empty = empty_none[i];
        count = count_none[i];
        branches = branches_none[i];
      end else begin
        full = full_from[{line_from[1:0], 2'(i)}];
        empty = empty_from[{line_from[1:0], 2'(i)}];
        count = count_from[{line_from[1:0], 2'(i)}];
        branches = branches_from[{line_from[1:0], 2'(i)}];
      end

      if (uop_valid[i] && alive) begin
        if (full && empty) begin
          // an instruction of more than six micro-ops is not stored
          alive = 1'b0;
        end else if (full) begin
          cut[open_line] = 1'b1;
          if (open_line != 2'd2) begin
            cut_count[open_line[0]] = 3'(count - pending[i]);
            cut_end[open_line[0]] = ends[i];
            cut_branches[open_line[0]] = branches[1:0];
          end
          if (open_line == 2'd0) begin
            first_cut_at[i] = 1'b1;
          end

          // the instruction in progress moves to the next line
          line_from = 3'(i);
          count = pending[i];
          branches = 3'd0;
          open_line = open_line + 2'd1;
          open_lines = open_lines + 2'd1;
          alive = open_lines != 2'd3;
        end

        if (alive) begin
          placed[i] = 1'b1;
          place_line[i] = open_line;
          place_slot[i] = count[2:0];
          place_branch[i] = branches[0];
          open_count = 3'(count + 4'd1);
          open_branches = 2'(branches + 3'(beat_branch[i]));
          if (beat_branch[i]) begin
            open_committed = open_count;
            open_end = beat_offset[i];
          end else begin
            open_committed = 3'(count - pending[i]);
            open_end = ends[i];
            open_partial = beat_offset[i];
          end
        end
      end
    end
    open_stop = !alive;

    // the end of the stream closes the last line
    if (beat_last && alive && open_count != 3'd0) begin
      if (open_committed != open_count) begin
        open_end = open_partial;
      end
      cut[open_line] = 1'b1;
      if (open_line != 2'd2) begin
        cut_count[open_line[0]] = open_count;
        cut_end[open_line[0]] = open_end;
        cut_branches[open_line[0]] = open_branches;
      end
    end
  end

  // line contents
  logic [3:0] uop_parity;
  logic [3:0] field_parity;
  logic [9:0][UOP_WIDTH-1:0] line_and_beat;
  logic [3:0][3:0] window_base;
  logic [3:0][9:0] window_start;
  logic [9:0] second_start;
  logic [9:0] next_start;
  logic [LINE_UOPS-1:0][UOP_WIDTH-1:0] second_uops;
  logic [LINE_UOPS-1:0][UOP_WIDTH-1:0] next_uops;
  logic [2:0][SLOTS-1:0][SLOT_WIDTH-1:0] built_slots;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      uop_parity[i] = ^beat_uop[i];
      field_parity[i] = ^{beat_target[i], beat_kind[i], beat_offset[i]};
    end
  end

  // the open line followed by the beat, lines of this cycle are windows of it
  always_comb begin
    for (int m = 0; m < 10; m++) begin
      line_and_beat[m] = '0;
      if (m < LINE_UOPS && m < line_count) begin
        line_and_beat[m] = line_uops[m];
      end
      for (int i = 0; i < 4; i++) begin
        if (m == int'(line_count) + i) begin
          line_and_beat[m] = {uop_parity[i], beat_uop[i]};
        end
      end
    end
  end

  // a line that starts at micro-op i of the beat begins with the instruction
  // in progress there, so its place in the window is known before the cut
  always_comb begin
    logic [9:0] starts;
    for (int i = 0; i < 4; i++) begin
      window_base[i] = 4'(line_count) + 4'(i) - pending[i];
      for (int m = 0; m < 10; m++) begin
        starts[m] = window_base[i] == 4'(m);
      end
      window_start[i] = starts;
    end
  end

  always_comb begin
    second_start = '0;
    next_start = '0;
    for (int i = 0; i < 4; i++) begin
      if (first_cut_at[i]) begin
        second_start = second_start | window_start[i];
      end
      if (line_from == 3'(i)) begin
        next_start = next_start | window_start[i];
      end
    end
    if (line_from[2]) begin
      next_start = 10'd1;
    end
  end

  always_comb begin
    second_uops = '0;
    next_uops = '0;
    for (int j = 0; j < LINE_UOPS; j++) begin
      for (int m = 0; m + j < 10; m++) begin
        second_uops[j] = second_uops[j] | ({UOP_WIDTH{second_start[m]}} & line_and_beat[m + j]);
        next_uops[j] = next_uops[j] | ({UOP_WIDTH{next_start[m]}} & line_and_beat[m + j]);
      end
    end
  end

  always_comb begin
    logic [SLOTS-1:0][SLOT_WIDTH-1:0] slots;

    slots = '0;
    for (int b = 0; b < SLOTS; b++) begin
      built_slots[0][b] = line_slots[b];
      built_slots[1][b] = '0;
      built_slots[2][b] = '0;
    end
    for (int i = 0; i < 4; i++) begin
      if (placed[i] && beat_kind[i] != KIND_NONE) begin
        slots = built_slots[place_line[i]];
        slots[place_branch[i]] = {field_parity[i] ^ (^place_slot[i]), beat_target[i], place_slot[i], beat_kind[i], beat_offset[i]};
        built_slots[place_line[i]] = slots;
      end
    end
  end

  // unused branch slots are written as zero, unused micro-op slots carry
  // whatever followed in the window, each with its own parity
  function automatic logic [SLOTS-1:0][SLOT_WIDTH-1:0] keep_slots(logic [SLOTS-1:0][SLOT_WIDTH-1:0] slots, logic [1:0] branches);
    logic [SLOTS-1:0][SLOT_WIDTH-1:0] kept;
    for (int b = 0; b < SLOTS; b++) begin
      kept[b] = (b < branches) ? slots[b] : '0;
    end
    return kept;
  endfunction

  logic [WAYS-1:0] cfg_enables;
  logic [WAYS-1:0] first_enables;
  logic [4:0] first_start;

  assign cfg_enables = ~cfg_way_disable;
  assign first_enables = (line_count != 3'd0) ? line_enables : cfg_enables;
  assign first_start = stream_active ? line_start : head_start;

  // open line registers
  always_ff @(posedge clk) begin
    if (!rst_n || flush || (used && beat_last)) begin
      stream_active <= 1'b0;
      stream_stop <= 1'b0;
      stream_lines <= '0;
      line_count <= '0;
      line_committed <= '0;
      line_branches <= '0;
    end else if (used) begin
      stream_active <= 1'b1;
      stream_stop <= open_stop;
      stream_lines <= open_lines;
      line_count <= open_count;
      line_committed <= open_committed;
      line_branches <= open_branches;
    end
  end

  always_ff @(posedge clk) begin
    if (used) begin
      line_end <= open_end;
      partial_offset <= open_partial;
      line_uops <= next_uops;
      case (open_line)
        2'd0: line_slots <= keep_slots(built_slots[0], open_branches);
        2'd1: line_slots <= keep_slots(built_slots[1], open_branches);
        default: line_slots <= keep_slots(built_slots[2], open_branches);
      endcase
      if (open_line == 2'd0) begin
        line_start <= first_start;
        line_enables <= first_enables;
      end else begin
        line_start <= cut_end[open_line == 2'd2] + 5'd1;
        line_enables <= cfg_enables;
      end
    end
  end

  // built lines offered to the buffers
  line_t offer_first;
  line_t offer_second;
  logic write_to_head;

  assign write_to_head = sram_write & (sram_write_set == head_set);

  always_comb begin
    offer_first.set = head_set;
    offer_first.tag = head_tag;
    offer_first.start = first_start;
    offer_first.end_offset = cut_end[0];
    offer_first.count = cut_count[0];
    offer_first.slot_valid = {cut_branches[0] == 2'd2, cut_branches[0] != 2'd0};
    offer_first.mark = !uop_valid[0];
    offer_first.enables = first_enables;
    offer_first.uops = line_and_beat[LINE_UOPS-1:0];
    offer_first.slots = keep_slots(built_slots[0], cut_branches[0]);
    offer_first.row = head_row;
    offer_first.stale = head_row_stale | write_to_head;

    offer_second.set = head_set;
    offer_second.tag = head_tag;
    offer_second.start = cut_end[0] + 5'd1;
    offer_second.end_offset = cut_end[1];
    offer_second.count = cut_count[1];
    offer_second.slot_valid = {cut_branches[1] == 2'd2, cut_branches[1] != 2'd0};
    offer_second.mark = 1'b0;
    offer_second.enables = cfg_enables;
    offer_second.uops = second_uops;
    offer_second.slots = keep_slots(built_slots[1], cut_branches[1]);
    offer_second.row = head_row;
    offer_second.stale = head_row_stale | write_to_head;
  end

  // line buffers, entry 0 is the oldest and the only one merged
  line_t head_line;
  line_t next_line;
  logic [1:0] buffer_valid;
  logic [1:0] remaining;
  logic take_first;
  logic take_second;
  logic pop;
  logic write_to_head_line;
  logic write_to_next_line;
  logic reread_request;
  logic reread_wait;

  // a line that moves to the write register in this cycle frees its entry for a line built in this cycle
  assign remaining = {1'b0, buffer_valid[0] & ~pop} + {1'b0, buffer_valid[1]};
  assign take_first = used & cut[0] & (remaining != 2'd2);
  assign take_second = used & cut[1] & (remaining == 2'd0);

  assign write_to_head_line = sram_write & (sram_write_set == head_line.set);
  assign write_to_next_line = sram_write & (sram_write_set == next_line.set);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_dropped <= 1'b0;
    end else begin
      line_dropped <= used & ((cut[0] & ~take_first) | (cut[1] & ~take_second) | cut[2]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
    end else if (remaining == 2'd0) begin
      buffer_valid <= {take_second, take_first};
    end else if (remaining == 2'd1) begin
      buffer_valid <= {take_first, 1'b1};
    end
  end

  // entry 0 takes entry 1 when that holds a line, else the first offered line,
  // so the data select is a register and only the enable waits for the cut
  logic head_load;

  assign head_load = buffer_valid[1] ? pop : take_first & (~buffer_valid[0] | pop);

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (buffer_valid[1]) begin
        head_line <= next_line;
        head_line.stale <= next_line.stale | write_to_next_line;
      end else begin
        head_line <= offer_first;
      end
    end else if (reread_wait) begin
      head_line.row <= tag_read_data;
      head_line.stale <= write_to_head_line;
    end else begin
      head_line.stale <= head_line.stale | write_to_head_line;
    end
  end

  always_ff @(posedge clk) begin
    if (take_second) begin
      next_line <= offer_second;
    end else if (take_first && remaining == 2'd1) begin
      next_line <= offer_first;
    end else begin
      next_line.stale <= next_line.stale | write_to_next_line;
    end
  end

  // last row merged by a fill, current until any other write to its set
  logic last_valid;
  logic [5:0] last_set;
  logic [ROW_BITS-1:0] last_row;
  logic bypass;
  logic [ROW_BITS-1:0] base_row;
  logic row_current;

  assign bypass = last_valid & (last_set == head_line.set);
  assign base_row = bypass ? last_row : head_line.row;
  assign row_current = bypass | ~head_line.stale;

  // a line clear reaching the set in the merge cycle leaves the merged row stale
  logic other_write;
  logic merge_conflict;
  logic no_ways;
  logic head_ready;
  logic write_valid;
  logic write_free;
  logic merge_take;

  assign other_write = sram_write & ~sram_write_source_fill;
  assign merge_conflict = other_write & write_to_head_line;
  assign no_ways = head_line.enables == '0;
  assign head_ready = buffer_valid[0] & ~reread_request & ~reread_wait;
  assign write_free = ~write_valid | wr_grant_sure;
  assign merge_take = head_ready & ~no_ways & row_current & ~merge_conflict & write_free;
  assign pop = merge_take | (head_ready & no_ways);

  // victim and merge
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] way_same;
  logic [WAYS-1:0] way_free;
  logic [WAYS-1:0] way_match;
  logic [WAYS-1:0] way_plru;
  logic [WAYS-1:0] victim;
  logic [PLRU_BITS-1:0] plru_state;
  logic [PLRU_BITS-1:0] plru_next;
  logic [PLRU_BITS-1:0] go_right;
  entry_t new_entry;
  logic [ROW_BITS-1:0] merged_row;
  logic [2:0] victim_index;

  always_comb begin
    plru_state = base_row[ENTRY_BITS*WAYS +: PLRU_BITS];
    for (int w = 0; w < WAYS; w++) begin
      way_valid[w] = base_row[ENTRY_BITS*w];
      way_same[w] = way_valid[w] & (base_row[ENTRY_BITS*w + 1 +: TAG_BITS] == head_line.tag) & (base_row[ENTRY_BITS*w + 1 + TAG_BITS +: 5] == head_line.start);
    end
    way_free = head_line.enables & ~way_valid;
    way_match = head_line.enables & way_same;

    // a subtree without an enabled way is never chosen
    for (int n = 0; n < PLRU_BITS; n++) begin
      logic left_any;
      logic right_any;
      left_any = |(head_line.enables & WAYS'(node_left(n)));
      right_any = |(head_line.enables & WAYS'(node_right(n)));
      go_right[n] = right_any & (plru_state[n] | ~left_any);
    end
    for (int w = 0; w < WAYS; w++) begin
      way_plru[w] = 1'(head_line.enables >> w);
      for (int n = 0; n < PLRU_BITS; n++) begin
        if (1'(node_left(n) >> w) && go_right[n]) begin
          way_plru[w] = 1'b0;
        end
        if (1'(node_right(n) >> w) && !go_right[n]) begin
          way_plru[w] = 1'b0;
        end
      end
    end

    victim = '0;
    if (way_free != '0) begin
      victim = way_free & ~(way_free - 1'b1);
    end else if (way_match != '0) begin
      victim = way_match & ~(way_match - 1'b1);
    end else begin
      victim = way_plru;
    end

    victim_index = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (victim[w]) begin
        victim_index = 3'(w);
      end
    end

    // every node above the victim now points away from it
    plru_next = plru_state;
    for (int n = 0; n < PLRU_BITS; n++) begin
      if (|(victim & WAYS'(node_left(n)))) begin
        plru_next[n] = 1'b1;
      end
      if (|(victim & WAYS'(node_right(n)))) begin
        plru_next[n] = 1'b0;
      end
    end

    new_entry.valid = 1'b1;
    new_entry.tag = head_line.tag;
    new_entry.start = head_line.start;
    new_entry.end_offset = head_line.end_offset;
    new_entry.count = head_line.count;
    new_entry.slot_valid = head_line.slot_valid;
    new_entry.parity = ^{head_line.slot_valid, head_line.count, head_line.end_offset, head_line.start, head_line.tag, 1'b1};

    merged_row = base_row;
    merged_row[ENTRY_BITS*WAYS +: PLRU_BITS] = plru_next;
    for (int w = 0; w < WAYS; w++) begin
      if (victim[w]) begin
        merged_row[ENTRY_BITS*w +: ENTRY_BITS] = new_entry;
      end else if (way_same[w]) begin
        merged_row[ENTRY_BITS*w +: ENTRY_BITS] = '0;
      end
    end
  end

  // write register, loaded by the merge and written in the next cycle
  logic [2:0] write_way;
  logic [5:0] write_set;
  logic [ROW_BITS-1:0] write_row;
  logic [LINE_UOPS-1:0][UOP_WIDTH-1:0] write_uops;
  logic [SLOTS-1:0][SLOT_WIDTH-1:0] write_slots;
  logic write_mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (write_free) begin
      write_valid <= merge_take;
    end else if (wr_grant) begin
      write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_take) begin
      write_way <= victim_index;
      write_set <= head_line.set;
      write_row <= merged_row;
      write_uops <= head_line.uops;
      write_slots <= head_line.slots;
      write_mark <= head_line.mark;
    end
  end

  // re-read of a stale row, requested from a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reread_request <= 1'b0;
      reread_wait <= 1'b0;
    end else begin
      reread_request <= (reread_request & ~rd_grant) | (head_ready & ~no_ways & ~row_current);
      reread_wait <= reread_request & rd_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (merge_take) begin
      last_valid <= 1'b1;
    end else if (other_write && sram_write_set == last_set) begin
      last_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_take) begin
      last_set <= head_line.set;
      last_row <= merged_row;
    end
  end

  assign wr_req = write_valid;
  assign wr_set = write_set;
  assign wr_way = write_way;
  assign wr_row = write_row;
  assign rd_req = reread_request;
  assign rd_set = head_line.set;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      wr_data_a[64*j +: 64] = UOP_BITS'(write_uops[j]);
    end
    wr_data_b = '0;
    wr_data_b[B_UOP4 +: 64] = write_uops[4][UOP_BITS-1:0];
    wr_data_b[B_UOP5 +: 64] = write_uops[5][UOP_BITS-1:0];
    wr_data_b[B_SLOT0 +: SLOT_BITS] = write_slots[0][SLOT_BITS-1:0];
    wr_data_b[B_SLOT1 +: SLOT_BITS] = write_slots[1][SLOT_BITS-1:0];
    for (int j = 0; j < LINE_UOPS; j++) begin
      wr_data_b[B_UOP_PARITY + j] = 1'(write_uops[j] >> UOP_BITS);
    end
    for (int b = 0; b < SLOTS; b++) begin
      wr_data_b[B_SLOT_PARITY + b] = 1'(write_slots[b] >> SLOT_BITS);
    end
    wr_data_b[B_MARK] = write_mark;
    wr_data_b[B_MARK_PARITY] = write_mark;
  end

  always_ff @(posedge clk) begin
    if (rst_n && used && !uop_valid[0]) begin
      assert (beat_last);
      assert (!cut[1] && !cut[2]);
    end
    if (rst_n && merge_take) begin
      assert ((victim & ~head_line.enables) == '0);
      assert (victim != '0 && (victim & (victim - 1'b1)) == '0);
    end
  end

endmodule
