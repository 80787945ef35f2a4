module uoc_aligner
  import uoc_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic pw_flush,

  // data read registers
  input  logic [WAYS-1:0][SRAM_BITS-1:0] data_a_read,
  input  logic [WAYS-1:0][B_USED_BITS-1:0] data_b_read,
  input  logic read_arriving,
  input  logic c_hold,
  output slot_t [WAYS-1:0][SLOTS-1:0] slot,
  output logic [WAYS-1:0][LINE_UOPS-1:0] uop_error,
  output logic [WAYS-1:0][SLOTS-1:0] slot_error,

  // beat
  input  logic beat_fire,
  input  logic [2:0] line_phase,
  input  logic [WAYS-1:0] hit_line1,
  input  logic [WAYS-1:0] hit_line2,
  input  logic [WAYS-1:0] hit_line3,
  input  way_result_t [WAYS-1:0] way_result,
  input  entry_t [WAYS-1:0] entry,
  input  logic [WINDOW_BITS-1:0] c_window,
  output logic credit_available,

  // micro-op queue
  output logic [LINE_UOPS-1:0] uq_valid,
  output logic [LINE_UOPS*UOP_BITS-1:0] uq_uop,
  output logic [ADDR_BITS-1:0] uq_addr,
  output logic [SLOTS-1:0] uq_br_valid,
  output logic [SLOTS*3-1:0] uq_br_slot,
  output logic [SLOTS-1:0] uq_br_taken,
  output logic [SLOTS*ADDR_BITS-1:0] uq_br_target,
  input  logic uq_credit
);

  logic [WAYS-1:0][SRAM_BITS-1:0] data_a_q;
  logic [WAYS-1:0][B_HELD_BITS-1:0] data_b_q;
  logic [WAYS-1:0][LINE_UOPS-1:0][UOP_BITS-1:0] uop;
  logic [WAYS-1:0] clock_a;
  logic [WAYS-1:0] clock_b;
  logic [WAYS-1:0] held_line2;
  logic [WAYS-1:0] held_line3;
  logic [WAYS-1:0] beat_vector;
  logic [WAYS-1:0][LINE_UOPS-1:0] way_valid;

  logic [WAYS-1:0][LINE_UOPS*UOP_BITS-1:0] way_uop;
  logic [WAYS-1:0][OFFSET_BITS-1:0] way_start;
  logic [WAYS-1:0][LINE_UOPS-1:0] way_line_valid;
  logic [WAYS-1:0][SLOTS-1:0] way_branch_valid;
  logic [WAYS-1:0][SLOTS-1:0] way_branch_taken;
  logic [WAYS-1:0][SLOTS*3-1:0] way_branch_slot;
  logic [WAYS-1:0][SLOTS*ADDR_BITS-1:0] way_branch_target;
  logic [LINE_UOPS*UOP_BITS-1:0] line_uop;
  logic [OFFSET_BITS-1:0] line_start;
  logic [SLOTS-1:0] line_branch_valid;
  logic [SLOTS-1:0] line_branch_taken;
  logic [SLOTS*3-1:0] line_branch_slot;
  logic [SLOTS*ADDR_BITS-1:0] line_branch_target;
  logic [LINE_UOPS-1:0] line_valid;

  logic credit_returned;
  logic [$clog2(UQ_DEPTH):0] credit_count;
  logic beat_taken;

  // read registers, one clock gate per sram, held while stage c holds
  // each field's parity is checked from the sram outputs, and its error bit
  // is held in place of the stored parity bit, which keeps the xor trees off
  // the stage c hold decision
  for (genvar w = 0; w < WAYS; w++) begin : g_read
    logic [LINE_UOPS-1:0] uop_error_read;
    logic [SLOTS-1:0] slot_error_read;
    logic [SRAM_BITS-1:0] read_a;
    logic [B_HELD_BITS-1:0] read_b;

    // the end mark check is ORed into the error bit of micro-op 0, which every
    // line holds, rather than folded into its tree, so two errors cannot cancel
    assign uop_error_read[0] = (^data_a_read[w][UOP_BITS-1:0] ^ data_b_read[w][B_UOP_PARITY])
      || (data_b_read[w][B_MARK] ^ data_b_read[w][B_MARK_PARITY]);

    for (genvar i = 1; i < 4; i++) begin : g_uop_a
      assign uop_error_read[i] = ^data_a_read[w][UOP_BITS*i +: UOP_BITS] ^ data_b_read[w][B_UOP_PARITY + i];
    end
    assign uop_error_read[4] = ^data_b_read[w][B_UOP4 +: UOP_BITS] ^ data_b_read[w][B_UOP_PARITY + 4];
    assign uop_error_read[5] = ^data_b_read[w][B_UOP5 +: UOP_BITS] ^ data_b_read[w][B_UOP_PARITY + 5];
    assign slot_error_read[0] = ^data_b_read[w][B_SLOT0 +: SLOT_BITS] ^ data_b_read[w][B_SLOT_PARITY];
    assign slot_error_read[1] = ^data_b_read[w][B_SLOT1 +: SLOT_BITS] ^ data_b_read[w][B_SLOT_PARITY + 1];

    uoc_clock_gate u_gate_a (
      .clk(clk),
      .enable(read_arriving && !c_hold),
      .test_enable(scan_en),
      .clock_out(clock_a[w])
    );

    uoc_clock_gate u_gate_b (
      .clk(clk),
      .enable(read_arriving && !c_hold),
      .test_enable(scan_en),
      .clock_out(clock_b[w])
    );

    always_ff @(posedge clock_a[w]) begin
      read_a <= data_a_read[w];
    end

    always_ff @(posedge clock_b[w]) begin
      read_b <= {slot_error_read, uop_error_read, data_b_read[w][B_UOP_PARITY-1:0]};
    end

    assign data_a_q[w] = read_a;
    assign data_b_q[w] = read_b;
  end

  // way select
  // lines 2 and 3 are delivered while the read registers and the window are
  // held, so their hit vectors are taken from the cycle before, which leaves
  // only the line 1 compare ahead of the select
  always_ff @(posedge clk) begin
    held_line2 <= hit_line2;
    held_line3 <= hit_line3;
  end

  assign beat_vector = (line_phase[0] ? hit_line1 : '0) | (line_phase[1] ? held_line2 : '0) | (line_phase[2] ? held_line3 : '0);

  // fields and error bits per way
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    for (genvar i = 0; i < 4; i++) begin : g_uop_a
      assign uop[w][i] = data_a_q[w][UOP_BITS*i +: UOP_BITS];
    end
    assign uop[w][4] = data_b_q[w][B_UOP4 +: UOP_BITS];
    assign uop[w][5] = data_b_q[w][B_UOP5 +: UOP_BITS];
    assign slot[w][0] = data_b_q[w][B_SLOT0 +: SLOT_BITS];
    assign slot[w][1] = data_b_q[w][B_SLOT1 +: SLOT_BITS];

    for (genvar i = 0; i < LINE_UOPS; i++) begin : g_uop_error
      assign uop_error[w][i] = data_b_q[w][B_UOP_PARITY + i];
    end

    for (genvar j = 0; j < SLOTS; j++) begin : g_slot
      assign slot_error[w][j] = data_b_q[w][B_SLOT_PARITY + j];
      assign way_branch_slot[w][3*j +: 3] = beat_vector[w] ? slot[w][j].index : 3'd0;
    end

    for (genvar i = 0; i < LINE_UOPS; i++) begin : g_valid
      assign way_valid[w][i] = 3'(i) < way_result[w].count;
    end

    // way select of the line
    assign way_uop[w] = beat_vector[w] ? uop[w] : '0;
    assign way_start[w] = beat_vector[w] ? entry[w].start : '0;
    assign way_line_valid[w] = beat_vector[w] ? way_valid[w] : '0;
    assign way_branch_valid[w] = beat_vector[w] ? way_result[w].branch_valid : '0;
    assign way_branch_taken[w] = beat_vector[w] ? way_result[w].branch_taken : '0;
    assign way_branch_target[w] = beat_vector[w] ? way_result[w].branch_target : '0;
  end

  always_comb begin
    line_uop = '0;
    line_start = '0;
    line_valid = '0;
    line_branch_valid = '0;
    line_branch_taken = '0;
    line_branch_slot = '0;
    line_branch_target = '0;
    for (int w = 0; w < WAYS; w++) begin
      line_uop = line_uop | way_uop[w];
      line_start = line_start | way_start[w];
      line_valid = line_valid | way_line_valid[w];
      line_branch_valid = line_branch_valid | way_branch_valid[w];
      line_branch_taken = line_branch_taken | way_branch_taken[w];
      line_branch_slot = line_branch_slot | way_branch_slot[w];
      line_branch_target = line_branch_target | way_branch_target[w];
    end
  end

  // output registers
  assign beat_taken = beat_fire && !pw_flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uq_valid <= '0;
      uq_br_valid <= '0;
      uq_br_taken <= '0;
    end else if (beat_taken) begin
      uq_valid <= line_valid;
      uq_br_valid <= line_branch_valid;
      uq_br_taken <= line_branch_taken;
    end else begin
      uq_valid <= '0;
      uq_br_valid <= '0;
      uq_br_taken <= '0;
    end
  end

  // data fields load every cycle and are qualified by uq_valid, which keeps
  // the late beat decision off their enables
  always_ff @(posedge clk) begin
    uq_uop <= line_uop;
    uq_addr <= {c_window, line_start};
    uq_br_slot <= line_branch_slot;
    uq_br_target <= line_branch_target;
  end

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
      credit_count <= ($clog2(UQ_DEPTH) + 1)'(UQ_DEPTH);
    end else begin
      credit_returned <= uq_credit;
      credit_count <= credit_count - ($clog2(UQ_DEPTH) + 1)'(beat_taken) + ($clog2(UQ_DEPTH) + 1)'(credit_returned);
    end
  end

  assign credit_available = credit_count != '0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (credit_count <= ($clog2(UQ_DEPTH) + 1)'(UQ_DEPTH));
      assert (!beat_fire || credit_available);
      assert (!beat_fire || beat_vector != '0);
      assert (!beat_fire || !line_phase[1] || held_line2 == hit_line2);
      assert (!beat_fire || !line_phase[2] || held_line3 == hit_line3);
    end
  end

endmodule
