`timescale 1ns/1ps

module uoc_four_state_tb;

  localparam real CLK_HALF = 0.588;
  localparam real RING_HALF = 5.0;
  localparam int WINDOWS = 8;
  localparam int PASSES = 3;

  logic clk = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  logic pw_valid = 1'b0;
  logic pw_ready;
  logic [47:0] pw_addr;
  logic [4:0] pw_start;
  logic [4:0] pw_end;
  logic pw_taken;
  logic [47:0] pw_target;
  logic pw_flush = 1'b0;

  logic redir_valid;
  logic [47:0] redir_addr;
  logic [1:0] redir_cause;

  logic [3:0] fill_valid = '0;
  logic [255:0] fill_uop;
  logic [19:0] fill_offset;
  logic [7:0] fill_kind;
  logic [191:0] fill_target;
  logic fill_last;
  logic [2:0] fill_id;

  logic miss_valid;
  logic miss_ready = 1'b0;
  logic [47:0] miss_addr;
  logic [4:0] miss_start;
  logic [4:0] miss_end;
  logic miss_taken;
  logic [47:0] miss_target;
  logic [2:0] miss_id;

  logic [5:0] uq_valid;
  logic [383:0] uq_uop;
  logic [47:0] uq_addr;
  logic [1:0] uq_br_valid;
  logic [5:0] uq_br_slot;
  logic [1:0] uq_br_taken;
  logic [95:0] uq_br_target;
  logic uq_credit = 1'b0;

  logic ring_data_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_data_out;

  uoc dut (.*);

  always #(CLK_HALF) clk = ~clk;
  always #(RING_HALF) clk_ring = ~clk_ring;

  // windows
  // windows 2 and 6 of each list hold an unconditional branch ending at 19, so
  // that their hits raise redirects. each phase takes new windows, so that it
  // misses before it hits
  int epoch;

  function automatic logic [42:0] window_number(int k);
    return 43'h1_2340 + 43'(epoch * 'h100) + 43'(k * 9);
  endfunction

  function automatic logic [4:0] window_start(int k);
    return (k % 2 == 1) ? 5'd8 : 5'd0;
  endfunction

  function automatic logic has_branch(logic [42:0] window);
    return window[7:0] == 8'h40 + 8'd18 || window[7:0] == 8'h40 + 8'd54;
  endfunction

  function automatic logic [47:0] branch_target(logic [42:0] window);
    return {window + 43'd5, 5'd4};
  endfunction

  // traffic counts
  int accepted;
  int transfers;
  int fill_beats;
  int beats;
  int redirects;
  int credits;
  int violations;

  // misses waiting for their fill stream
  logic [47:0] miss_fifo_addr [$];
  logic [2:0] miss_fifo_id [$];

  int next_window;
  int credits_owed;
  bit traffic_on;
  bit stream_active;
  logic [42:0] stream_window;
  logic [2:0] stream_id;
  logic [4:0] stream_offset;
  int stream_part;

  always @(posedge clk) begin
    if (pw_valid && pw_ready && !pw_flush) begin
      accepted <= accepted + 1;
      next_window <= next_window + 1;
    end
    if (miss_valid && miss_ready) begin
      transfers <= transfers + 1;
      if (!pw_flush) begin
        miss_fifo_addr.push_back(miss_addr);
        miss_fifo_id.push_back(miss_id);
      end
    end
    if (fill_valid[0]) begin
      fill_beats <= fill_beats + 1;
    end
    if (uq_valid[0] === 1'b1) begin
      beats <= beats + 1;
      credits_owed <= credits_owed + 1 - int'(uq_credit);
    end else if (uq_credit) begin
      credits_owed <= credits_owed - 1;
    end
    if (uq_credit) begin
      credits <= credits + 1;
    end
    if (redir_valid === 1'b1) begin
      redirects <= redirects + 1;
    end
  end

  // x checks
  bit core_armed;
  bit ring_armed;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_armed <= 1'b1;
    end
  end

  always @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_armed <= 1'b1;
    end
  end

  // icarus 13 can report a known concatenation as unknown in $isunknown, so
  // the reduction xor is used instead
  function automatic bit unknown(logic [383:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic flag(string name, logic [383:0] value);
    violations++;
    if (violations <= 20) begin
      $display("%t: %s is unknown (%h), rst_n %b rst_ring_n %b", $time, name, value, rst_n, rst_ring_n);
    end
  endtask

  always @(negedge clk) begin
    if (core_armed) begin
      if (unknown(pw_ready)) flag("pw_ready", 384'(pw_ready));
      if (unknown(redir_valid)) flag("redir_valid", 384'(redir_valid));
      if (unknown(miss_valid)) flag("miss_valid", 384'(miss_valid));
      if (unknown(uq_valid)) flag("uq_valid", 384'(uq_valid));
      if (unknown(scan_out)) flag("scan_out", 384'(scan_out));

      if (redir_valid === 1'b1 && unknown({redir_addr, redir_cause})) begin
        flag("redir_addr/redir_cause", 384'({redir_addr, redir_cause}));
      end
      if (miss_valid === 1'b1 && unknown({miss_addr, miss_start, miss_taken, miss_id})) begin
        flag("miss fields", 384'({miss_addr, miss_start, miss_taken, miss_id}));
      end

      // pw_end and pw_target are driven X when not taken, and the miss carries them
      if (miss_valid === 1'b1 && miss_taken === 1'b1 && unknown({miss_end, miss_target})) begin
        flag("miss_end/miss_target", 384'({miss_end, miss_target}));
      end
      if (uq_valid[0] === 1'b1) begin
        if (unknown({uq_addr, uq_br_valid})) flag("uq_addr/uq_br_valid", 384'({uq_addr, uq_br_valid}));
        for (int i = 0; i < 6; i++) begin
          if (uq_valid[i] === 1'b1 && unknown(uq_uop[64*i +: 64])) flag($sformatf("uq_uop[%0d]", i), 384'(uq_uop[64*i +: 64]));
        end
        for (int j = 0; j < 2; j++) begin
          if (uq_br_valid[j] === 1'b1 && unknown({uq_br_slot[3*j +: 3], uq_br_taken[j], uq_br_target[48*j +: 48]})) begin
            flag($sformatf("uq_br fields %0d", j), 384'({uq_br_slot[3*j +: 3], uq_br_taken[j], uq_br_target[48*j +: 48]}));
          end
        end
      end
    end
    if (ring_armed && unknown(ring_data_out)) begin
      flag("ring_data_out", 384'(ring_data_out));
    end
  end

  // inputs that a qualifier leaves unread are driven X, so that the check also
  // covers a don't-care input reaching a control output
  task automatic idle_window();
    pw_valid = 1'b0;
    pw_addr = 'x;
    pw_start = 'x;
    pw_end = 'x;
    pw_taken = 'x;
    pw_target = 'x;
  endtask

  task automatic idle_fill();
    fill_valid = '0;
    fill_uop = 'x;
    fill_offset = 'x;
    fill_kind = 'x;
    fill_target = 'x;
    fill_last = 'x;
    fill_id = 'x;
  endtask

  // windows, misses and credits
  always @(negedge clk) begin
    idle_window();
    miss_ready = 1'b0;
    uq_credit = 1'b0;
    pw_flush = 1'b0;
    if (traffic_on && rst_n) begin
      if (next_window < WINDOWS * PASSES) begin
        int k;
        k = next_window % WINDOWS;
        pw_valid = 1'b1;
        pw_start = window_start(k);
        pw_addr = {window_number(k), pw_start};
        pw_taken = k == 6;
        if (pw_taken) begin
          pw_end = 5'd19;
          pw_target = 48'h1234;
        end
      end
      miss_ready = $urandom_range(3) != 0;
      uq_credit = credits_owed > 0 && $urandom_range(1);
    end
  end

  // fill streams
  // instructions are four bytes long, and those ending at 7, 15, 23 and 31
  // have two micro-ops
  always @(negedge clk) begin
    idle_fill();
    if (!rst_n) begin
      stream_active = 1'b0;
      miss_fifo_addr.delete();
      miss_fifo_id.delete();
    end else begin
      if (!stream_active && miss_fifo_id.size() > 0) begin
        logic [47:0] address;
        address = miss_fifo_addr.pop_front();
        stream_active = 1'b1;
        stream_window = address[47:5];
        stream_offset = address[4:0] | 5'd3;
        stream_id = miss_fifo_id.pop_front();
        stream_part = 0;
      end
      if (stream_active) begin
        fill_id = stream_id;
        fill_last = 1'b0;
        fill_uop = '0;
        fill_offset = '0;
        fill_kind = '0;
        fill_target = '0;
        for (int i = 0; i < 4 && stream_active; i++) begin
          logic two;
          two = stream_offset[2];
          fill_valid[i] = 1'b1;
          fill_uop[64*i +: 64] = {$urandom, $urandom};
          fill_offset[5*i +: 5] = stream_offset;
          if (has_branch(stream_window) && stream_offset == 5'd19) begin
            fill_kind[2*i +: 2] = 2'd2;
            fill_target[48*i +: 48] = branch_target(stream_window);
          end
          if (two && stream_part == 0) begin
            stream_part = 1;
          end else begin
            stream_part = 0;
            if (stream_offset == 5'd31) begin
              fill_last = 1'b1;
              stream_active = 1'b0;
            end else begin
              stream_offset = stream_offset + 5'd4;
            end
          end
        end
      end
    end
  end

  // legacy decode sends no further beat of a miss outstanding at the flush
  task automatic flush_unit();
    @(negedge clk);
    #0.1;
    pw_flush = 1'b1;
    stream_active = 1'b0;
    miss_fifo_addr.delete();
    miss_fifo_id.delete();
    @(posedge clk);
    #0.1;
    pw_flush = 1'b0;
  endtask

  task automatic ring_write(logic [11:0] value);
    for (int b = 0; b < 12; b++) begin
      @(negedge clk_ring);
      ring_shift = 1'b1;
      ring_data_in = value[b];
    end
    @(negedge clk_ring);
    ring_shift = 1'b0;
    ring_data_in = 1'b0;
    ring_update = 1'b1;
    @(negedge clk_ring);
    ring_update = 1'b0;
  endtask

  task automatic wait_ready(string phase);
    int cycles;
    cycles = 0;
    while (pw_ready !== 1'b1) begin
      @(negedge clk);
      cycles++;
      if (cycles > 400) begin
        $display("FOUR-STATE FAIL: pw_ready not high 400 cycles after the %s", phase);
        $fatal(1);
      end
    end
  endtask

  task automatic run_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // each phase must have moved traffic, or the check proves nothing
  int quiet_phases;

  task automatic report(string phase, int accepted_from, int transfers_from, int fill_from, int beats_from, int redirects_from, int credits_from);
    $display("%-12s windows %0d, misses %0d, fill beats %0d, beats %0d, redirects %0d, credits %0d", phase,
             accepted - accepted_from, transfers - transfers_from, fill_beats - fill_from, beats - beats_from,
             redirects - redirects_from, credits - credits_from);
    if (accepted == accepted_from || transfers == transfers_from || fill_beats == fill_from || beats == beats_from || credits == credits_from) begin
      quiet_phases++;
    end
  endtask

  initial begin
    #20us;
    $display("FOUR-STATE FAIL: no end after 20 us");
    $fatal(1);
  end

  initial begin
    int a, t, f, b, r, c;
    idle_window();
    idle_fill();
    accepted = 0;
    transfers = 0;
    fill_beats = 0;
    beats = 0;
    redirects = 0;
    credits = 0;
    violations = 0;
    quiet_phases = 0;
    next_window = 0;
    credits_owed = 0;
    traffic_on = 1'b0;
    stream_active = 1'b0;

    // power on, both resets
    $timeformat(-9, 3, " ns", 10);
    {a, t, f, b, r, c} = '0;
    epoch = 0;
    #0.5;
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (3) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (2) @(negedge clk_ring);
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready("power-on reset");
    traffic_on = 1'b1;
    fork
      ring_write(12'h280);
      begin
        for (int i = 0; i < 200 && !stream_active; i++) begin
          @(negedge clk);
        end
        flush_unit();
        run_cycles(600);
      end
    join
    report("power-on", a, t, f, b, r, c);

    // core reset alone, while busy
    {a, t, f, b, r, c} = {accepted, transfers, fill_beats, beats, redirects, credits};
    epoch = 1;
    next_window = 0;
    run_cycles(40);
    #0.3;
    rst_n = 1'b0;
    run_cycles(4);
    credits_owed = 0;
    next_window = 0;
    #0.2;
    rst_n = 1'b1;
    wait_ready("core reset");
    run_cycles(800);
    report("core reset", a, t, f, b, r, c);

    // ring reset alone, while busy
    {a, t, f, b, r, c} = {accepted, transfers, fill_beats, beats, redirects, credits};
    epoch = 2;
    next_window = 0;
    run_cycles(30);
    #0.4;
    rst_ring_n = 1'b0;
    repeat (2) @(negedge clk_ring);
    #1.3;
    rst_ring_n = 1'b1;
    repeat (3) @(negedge clk_ring);
    ring_write(12'h080);
    run_cycles(500);
    report("ring reset", a, t, f, b, r, c);

    if (violations == 0 && quiet_phases == 0) begin
      $display("FOUR-STATE PASS: no unknown control output after any reset");
      $finish;
    end
    if (violations != 0) begin
      $display("FOUR-STATE FAIL: %0d unknown output samples", violations);
    end else begin
      $display("FOUR-STATE FAIL: %0d phases without traffic", quiet_phases);
    end
    $fatal(1);
  end

endmodule
