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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fill_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid[0]) begin
      uop_valid <= fill_valid;
      beat_uop <= fill_uop;
      beat_offset <= fill_offset;
      beat_kind <= fill_kind;
      beat_target <= fill_target;
      beat_last <= fill_last;
      beat_id <= fill_id;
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

  // line cutting, one micro-op at a time over the beat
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

  always_comb begin
    cut = '0;
    cut_count = '0;
    cut_end = '0;
    cut_branches = '0;
    placed = '0;
    place_line = '0;
    place_slot = '0;
    place_branch = '0;
    open_line = '0;
    open_count = line_count;
    open_committed = line_committed;
    open_branches = line_branches;
    open_end = line_end;
    open_partial = partial_offset;
    open_lines = stream_lines;
    open_stop = stream_stop;

    for (int i = 0; i < 4; i++) begin
      if (uop_valid[i] && !open_stop) begin
        // a new end offset closes the instruction in progress
        if (open_committed != open_count && beat_offset[i] != open_partial) begin
          open_committed = open_count;
          open_end = open_partial;
        end

        if (open_count == 3'd6 || (beat_kind[i] != KIND_NONE && open_branches == 2'd2)) begin
          if (open_committed == 3'd0) begin
            // an instruction of more than six micro-ops is not stored
            open_stop = 1'b1;
          end else begin
            cut[open_line] = 1'b1;
            if (open_line != 2'd2) begin
              cut_count[open_line[0]] = open_committed;
              cut_end[open_line[0]] = open_end;
              cut_branches[open_line[0]] = open_branches;
            end

            // the instruction in progress moves to the next line
            open_line = open_line + 2'd1;
            open_count = open_count - open_committed;
            open_committed = 3'd0;
            open_branches = 2'd0;
            open_lines = open_lines + 2'd1;
            open_stop = (open_lines == 2'd3);
          end
        end

        if (!open_stop) begin
          placed[i] = 1'b1;
          place_line[i] = open_line;
          place_slot[i] = open_count;
          open_count = open_count + 3'd1;
          if (beat_kind[i] != KIND_NONE) begin
            place_branch[i] = open_branches[0];
            open_branches = open_branches + 2'd1;
            open_committed = open_count;
            open_end = beat_offset[i];
          end else begin
            open_partial = beat_offset[i];
          end
        end
      end
    end

    // the end of the stream closes the last line
    if (beat_last && !open_stop && open_count != 3'd0) begin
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
  logic [2:0] second_base;
  logic [3:0] third_base;
  logic [LINE_UOPS-1:0][UOP_WIDTH-1:0] second_uops;
  logic [LINE_UOPS-1:0][UOP_WIDTH-1:0] third_uops;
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

  assign second_base = cut_count[0];
  assign third_base = {1'b0, cut_count[0]} + {1'b0, cut_count[1]};

  // a third line in one cycle starts after at least one micro-op of this
  // beat in the second, so it holds only micro-ops 1 to 3 of the beat
  always_comb begin
    second_uops = '0;
    third_uops = '0;
    for (int j = 0; j < LINE_UOPS; j++) begin
      for (int b = 1; b < 7 && b + j < 10; b++) begin
        if (second_base == 3'(b)) begin
          second_uops[j] = line_and_beat[b + j];
        end
      end
    end
    for (int j = 0; j < 3; j++) begin
      for (int r = 1; r + j < 4; r++) begin
        if (third_base == 4'(line_count) + 4'(r)) begin
          third_uops[j] = {uop_parity[r + j], beat_uop[r + j]};
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < SLOTS; b++) begin
      built_slots[0][b] = line_slots[b];
      built_slots[1][b] = '0;
      built_slots[2][b] = '0;
    end
    for (int i = 0; i < 4; i++) begin
      if (placed[i] && beat_kind[i] != KIND_NONE) begin
        built_slots[place_line[i]][place_branch[i]] = {field_parity[i] ^ (^place_slot[i]), beat_target[i], place_slot[i], beat_kind[i], beat_offset[i]};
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
      case (open_line)
        2'd0: begin
          line_uops <= line_and_beat[LINE_UOPS-1:0];
          line_slots <= keep_slots(built_slots[0], open_branches);
        end
        2'd1: begin
          line_uops <= second_uops;
          line_slots <= keep_slots(built_slots[1], open_branches);
        end
        default: begin
          line_uops <= third_uops;
          line_slots <= keep_slots(built_slots[2], open_branches);
        end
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
    offer_second.enables = cfg_enables;
    offer_second.uops = second_uops;
    offer_second.slots = keep_slots(built_slots[1], cut_branches[1]);
    offer_second.row = head_row;
    offer_second.stale = head_row_stale | write_to_head;
  end

  // line buffers, entry 0 is the oldest and the only one written
  line_t head_line;
  line_t next_line;
  logic [1:0] buffer_valid;
  logic [1:0] remaining;
  logic take_first;
  logic take_second;
  logic pop;
  logic reread_wait;
  logic write_to_head_line;
  logic write_to_next_line;

  // a line written in this cycle frees its entry for a line built in this cycle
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

  always_ff @(posedge clk) begin
    if (take_first && remaining == 2'd0) begin
      head_line <= offer_first;
    end else if (pop && buffer_valid[1]) begin
      head_line <= next_line;
      head_line.stale <= next_line.stale | write_to_next_line;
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

  // last row written by a fill, current until any other write to its set
  logic last_valid;
  logic [5:0] last_set;
  logic [ROW_BITS-1:0] last_row;
  logic bypass;
  logic [ROW_BITS-1:0] base_row;
  logic row_current;

  assign bypass = last_valid & (last_set == head_line.set);
  assign base_row = bypass ? last_row : head_line.row;
  assign row_current = bypass | ~head_line.stale;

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
      left_any = |(head_line.enables & node_left(n)[WAYS-1:0]);
      right_any = |(head_line.enables & node_right(n)[WAYS-1:0]);
      go_right[n] = right_any & (plru_state[n] | ~left_any);
    end
    for (int w = 0; w < WAYS; w++) begin
      way_plru[w] = head_line.enables[w];
      for (int n = 0; n < PLRU_BITS; n++) begin
        if (node_left(n)[w] && go_right[n]) begin
          way_plru[w] = 1'b0;
        end
        if (node_right(n)[w] && !go_right[n]) begin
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
      if (|(victim & node_left(n)[WAYS-1:0])) begin
        plru_next[n] = 1'b1;
      end
      if (|(victim & node_right(n)[WAYS-1:0])) begin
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

  // write or re-read of the oldest line
  logic head_ready;

  assign head_ready = buffer_valid[0] & ~reread_wait;
  assign wr_req = head_ready & row_current & (head_line.enables != '0);
  assign rd_req = head_ready & ~row_current & (head_line.enables != '0);
  assign pop = head_ready & ((head_line.enables == '0) | (row_current & wr_grant));

  assign wr_set = head_line.set;
  assign wr_way = victim_index;
  assign wr_row = merged_row;
  assign rd_set = head_line.set;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      wr_data_a[64*j +: 64] = head_line.uops[j][UOP_BITS-1:0];
    end
    wr_data_b = '0;
    wr_data_b[B_UOP4 +: 64] = head_line.uops[4][UOP_BITS-1:0];
    wr_data_b[B_UOP5 +: 64] = head_line.uops[5][UOP_BITS-1:0];
    wr_data_b[B_SLOT0 +: SLOT_BITS] = head_line.slots[0][SLOT_BITS-1:0];
    wr_data_b[B_SLOT1 +: SLOT_BITS] = head_line.slots[1][SLOT_BITS-1:0];
    for (int j = 0; j < LINE_UOPS; j++) begin
      wr_data_b[B_UOP_PARITY + j] = head_line.uops[j][UOP_BITS];
    end
    for (int b = 0; b < SLOTS; b++) begin
      wr_data_b[B_SLOT_PARITY + b] = head_line.slots[b][SLOT_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reread_wait <= 1'b0;
    end else begin
      reread_wait <= rd_req & rd_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (wr_req && wr_grant) begin
      last_valid <= 1'b1;
    end else if (sram_write && !sram_write_source_fill && sram_write_set == last_set) begin
      last_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_req && wr_grant) begin
      last_set <= head_line.set;
      last_row <= merged_row;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && wr_req) begin
      assert ((victim & ~head_line.enables) == '0);
      assert (victim != '0 && (victim & (victim - 1'b1)) == '0);
    end
  end

endmodule
