`timescale 1ns/1ps

module uoc_tb;
  import uoc_tb_pkg::*;

  localparam int WAYS = 4;
  localparam int UQ_DEPTH = 8;
  localparam int MISS_IDS = 8;
  localparam int WINDOWS_MAX = 512;
  localparam int KEYS = WINDOWS_MAX * 32;
  localparam int BOOK = 64;
  localparam int JOBS = 16;
  localparam int SCRIPT = 256;
  localparam int SETTLE = 24;
  localparam int CYCLE_LIMIT = 100000;

  localparam int PENDING = 0;
  localparam int HITTING = 1;
  localparam int MISSED = 2;
  localparam int DONE = 3;

  localparam int ABSENT = 0;
  localparam int PRESENT = 1;
  localparam int MAYBE = 2;

  localparam int FOLLOW = 1;
  localparam int SCRIPTED = 2;

  localparam logic [9:0] CONFIG_DEFAULT = 10'h080;

  // clocks
  real period_ns = 1.176;
  logic clk = 1'b0;
  logic clk_ring = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // start the ring clock 3.7 ns late so that its edges drift across clk
  initial begin
    #3.7;
    forever #5.0 clk_ring = ~clk_ring;
  end

  // design
  logic         rst_n = 1'b1;
  logic         rst_ring_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;
  logic         pw_valid = 1'b0;
  logic         pw_ready;
  logic [47:0]  pw_addr = '0;
  logic [4:0]   pw_start = '0;
  logic [4:0]   pw_end = '0;
  logic         pw_taken = 1'b0;
  logic [47:0]  pw_target = '0;
  logic         pw_flush = 1'b0;
  logic         redir_valid;
  logic [47:0]  redir_addr;
  logic [1:0]   redir_cause;
  logic [3:0]   fill_valid = '0;
  logic [255:0] fill_uop = '0;
  logic [19:0]  fill_offset = '0;
  logic [7:0]   fill_kind = '0;
  logic [191:0] fill_target = '0;
  logic         fill_last = 1'b0;
  logic [2:0]   fill_id = '0;
  logic         miss_valid;
  logic         miss_ready = 1'b0;
  logic [47:0]  miss_addr;
  logic [4:0]   miss_start;
  logic [4:0]   miss_end;
  logic         miss_taken;
  logic [47:0]  miss_target;
  logic [2:0]   miss_id;
  logic [5:0]   uq_valid;
  logic [383:0] uq_uop;
  logic [47:0]  uq_addr;
  logic [1:0]   uq_br_valid;
  logic [5:0]   uq_br_slot;
  logic [1:0]   uq_br_taken;
  logic [95:0]  uq_br_target;
  logic         uq_credit = 1'b0;
  logic         ring_data_in = 1'b0;
  logic         ring_shift = 1'b0;
  logic         ring_update = 1'b0;
  logic         ring_data_out;

  uoc dut (.*);

  // program image
  logic [48:0]  window_table  [WINDOWS_MAX];
  logic [53:0]  program_table [KEYS];
  logic [49:0]  predict_table [KEYS];
  logic [191:0] outcome_table [KEYS];
  logic [47:0]  case_table    [128];
  logic [767:0] fault_table   [32];
  int           set_windows   [64][16];
  int           set_count     [64];
  bit           alternate_on  [WINDOWS_MAX];
  int           window_last   [WINDOWS_MAX];

  typedef struct packed {
    logic [47:0] address;
    logic        taken;
    logic [4:0]  last;
    logic [47:0] target;
  } fetch_t;

  typedef struct packed {
    logic        valid;
    logic [4:0]  last;
    logic [1:0]  kind;
    logic [2:0]  index;
    logic [47:0] target;
  } slot_t;

  typedef struct packed {
    logic [4:0] start;
    logic [4:0] last;
    logic [2:0] count;
    slot_t      first;
    slot_t      second;
    logic       mark;
  } line_t;

  typedef struct packed {
    logic [2:0]  delivered;
    logic        stop;
    logic        redirect;
    logic [1:0]  cause;
    logic [47:0] address;
    logic [1:0]  followed;
  } result_t;

  typedef struct packed {
    fetch_t      fetch;
    logic [31:0] number;
    logic [31:0] accepted;
    logic [31:0] first_beat;
    logic [7:0]  expect_lines;
    logic [1:0]  state;
    logic [1:0]  lines;
    logic [4:0]  next_start;
    logic        redirect_seen;
    logic [1:0]  redirect_cause;
    logic [47:0] redirect_address;
    logic        timed;
    logic        preread;
    logic        new_path;
    logic        scripted;
    logic [2:0]  id;
  } entry_t;

  typedef struct packed {
    logic [3:0]   valid;
    logic [255:0] uop;
    logic [19:0]  offset;
    logic [7:0]   kind;
    logic [191:0] target;
    logic         last;
    logic [2:0]   id;
  } beat_t;

  function automatic logic [63:0] payload(input logic [47:0] address, input int index);
    logic [63:0] value;
    value = {13'd0, address, index[2:0]};
    value = value * 64'h9E3779B97F4A7C15;
    return value ^ (value >> 31);
  endfunction

  function automatic int window_number(input logic [47:0] address);
    int set;
    set = address[10:5];
    for (int i = 0; i < set_count[set]; i++)
      if (window_table[set_windows[set][i]][47:5] == address[47:5])
        return set_windows[set][i];
    return -1;
  endfunction

  function automatic fetch_t fetch_at(input logic [47:0] address);
    fetch_t fetch;
    int number;
    number = window_number(address);
    fetch = '0;
    fetch.address = address;
    for (int offset = address[4:0]; offset < 32 && !fetch.taken; offset++) begin
      logic [49:0] entry;
      entry = predict_table[number * 32 + offset];
      if (entry[48] || (entry[49] && alternate_on[number])) begin
        fetch.taken = 1'b1;
        fetch.last = offset;
        fetch.target = entry[47:0];
      end
    end
    return fetch;
  endfunction

  function automatic logic [4:0] stream_end(input fetch_t fetch);
    return fetch.taken ? fetch.last : 5'd31;
  endfunction

  function automatic line_t cut_line(input int number, input int start, input int last_offset);
    line_t line;
    int count;
    int slots;
    bit ended;
    line = '0;
    line.start = start;
    count = 0;
    slots = 0;
    ended = 1'b0;
    for (int offset = start; offset < 32 && !ended; offset++) begin
      logic [53:0] entry;
      int uops;
      int kind;
      entry = program_table[number * 32 + offset];
      uops = entry[52:50];
      kind = entry[49:48];
      if (entry[53] && (count + uops > 6 || (kind != 0 && slots == 2)))
        ended = 1'b1;
      if (entry[53] && !ended) begin
        slot_t slot;
        count += uops;
        line.last = offset;
        slot.valid = 1'b1;
        slot.last = offset;
        slot.kind = kind;
        slot.index = count - 1;
        slot.target = entry[47:0];
        if (kind != 0 && slots == 0) line.first = slot;
        if (kind != 0 && slots == 1) line.second = slot;
        if (kind != 0) slots++;
        ended = count == 6 || offset >= last_offset;
      end
    end
    line.count = count;
    // closed by an empty beat, since the next instruction crosses the window's end
    line.mark = count != 0 && int'(line.last) == window_last[number] && line.last != 5'd31;
    return line;
  endfunction

  function automatic bit ends_stream(input line_t line);
    return line.last == 5'd31 || line.mark;
  endfunction

  function automatic slot_t slot_of(input line_t line, input int j);
    if (j == 0) return line.first;
    return line.second;
  endfunction

  function automatic result_t line_rule(input line_t line, input fetch_t fetch, input logic redirect_disable,
                                        input logic [1:0] bad_slots);
    result_t result;
    slot_t slot;
    int predicted;
    result = '0;
    predicted = -1;
    if (fetch.taken)
      for (int j = 1; j >= 0; j--) begin
        slot = slot_of(line, j);
        if (slot.valid && !bad_slots[j] && slot.last == fetch.last)
          predicted = j;
      end

    if (!redirect_disable)
      for (int j = 0; j < 2; j++) begin
        slot = slot_of(line, j);
        if (slot.valid && !bad_slots[j] && slot.kind == 2 && (predicted < 0 || slot.last < fetch.last)) begin
          result.delivered = slot.index + 1;
          result.stop = 1'b1;
          result.redirect = 1'b1;
          result.cause = 2'd1;
          result.address = slot.target;
          result.followed = j == 0 ? 2'b01 : 2'b10;
          return result;
        end
      end

    if (predicted >= 0) begin
      slot = slot_of(line, predicted);
      result.delivered = slot.index + 1;
      result.stop = 1'b1;
      result.followed = predicted == 0 ? 2'b01 : 2'b10;
      if (slot.kind != 3 && slot.target != fetch.target && !redirect_disable) begin
        result.redirect = 1'b1;
        result.cause = 2'd2;
        result.address = slot.target;
      end
      return result;
    end

    result.delivered = line.count;
    if (fetch.taken && line.start <= fetch.last && (fetch.last <= line.last || ends_stream(line))) begin
      result.stop = 1'b1;
      if (!redirect_disable) begin
        result.redirect = 1'b1;
        result.cause = 2'd0;
        result.address = {fetch.address[47:5], 5'd0} + (ends_stream(line) ? 48'd32 : 48'(line.last) + 48'd1);
      end
      return result;
    end
    result.stop = !(!ends_stream(line) && (!fetch.taken || fetch.last > line.last));
    return result;
  endfunction

  // errors
  int errors = 0;
  int cycle = 0;
  bit trace = 1'b0;

  function automatic void fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // the bench walks every window as the model did, so a disagreement is a bench fault
  function automatic logic [63:0] chain_word(input int number, input fetch_t fetch, input int built_end,
                                             input logic redirect_disable);
    logic [63:0] word;
    int offset;
    int lines;
    int uops;
    line_t line;
    result_t result;
    word = '0;
    result = '0;
    offset = fetch.address[4:0];
    lines = 0;
    uops = 0;
    for (int k = 0; k < 3 && !word[63] && !result.stop; k++) begin
      if (offset <= built_end)
        line = cut_line(number, offset, built_end);
      if (offset > built_end || line.count == 0) begin
        word[63] = 1'b1;
        word[62:58] = offset;
      end else begin
        result = line_rule(line, fetch, redirect_disable, 2'b00);
        lines++;
        uops += result.delivered;
        word[50] = result.redirect;
        word[49:48] = result.cause;
        word[47:0] = result.redirect ? result.address : 48'd0;
        offset = line.last + 1;
        if (k == 2 && !result.stop) begin
          word[63] = 1'b1;
          word[62:58] = offset;
        end
      end
    end
    word[57:56] = lines;
    word[55:51] = uops;
    return word;
  endfunction

  task automatic load_program();
    int count;
    for (int i = 0; i < WINDOWS_MAX; i++) begin
      window_table[i] = '0;
      alternate_on[i] = 1'b0;
    end
    for (int i = 0; i < KEYS; i++) begin
      program_table[i] = '0;
      predict_table[i] = '0;
      outcome_table[i] = '0;
    end
    $readmemh("tests/cases/windows.hex", window_table);
    $readmemh("tests/cases/program.hex", program_table);
    $readmemh("tests/cases/predict.hex", predict_table);
    $readmemh("tests/cases/outcome.hex", outcome_table);
    $readmemh("tests/cases/cases.hex", case_table);
    $readmemh("tests/cases/faults.hex", fault_table);
    for (int set = 0; set < 64; set++)
      set_count[set] = 0;
    count = 0;
    for (int i = 0; i < WINDOWS_MAX; i++)
      if (window_table[i][48] === 1'b1) begin
        int set;
        set = window_table[i][10:5];
        set_windows[set][set_count[set]] = i;
        set_count[set]++;
        count++;
      end
    if (count == 0)
      fail("no program windows loaded");
    for (int number = 0; number < WINDOWS_MAX; number++) begin
      window_last[number] = -1;
      for (int offset = 0; offset < 32; offset++)
        if (program_table[number * 32 + offset][53] === 1'b1)
          window_last[number] = offset;
    end

    // check against the model
    count = 0;
    for (int number = 0; number < WINDOWS_MAX; number++) begin
      if (window_table[number][48] !== 1'b1) continue;
      for (int start = 0; start < 32; start++) begin
        fetch_t fetch;
        fetch_t other;
        logic [191:0] expected;
        expected = outcome_table[number * 32 + start];
        if (expected === '0 || $isunknown(expected)) continue;
        fetch = fetch_at({window_table[number][47:5], 5'(start)});
        alternate_on[number] = 1'b1;
        other = fetch_at({window_table[number][47:5], 5'(start)});
        alternate_on[number] = 1'b0;
        if (chain_word(number, fetch, stream_end(fetch), 1'b0) !== expected[63:0] ||
            chain_word(number, fetch, stream_end(fetch), 1'b1) !== expected[127:64] ||
            chain_word(number, other, stream_end(fetch), 1'b0) !== expected[191:128])
            fail($sformatf("bench and model disagree on window %0d start %0d", number, start));
        count++;
      end
    end
    if (count < 100)
      fail($sformatf("only %0d outcomes in the model table", count));
  endtask

  // run controls
  string test = "";
  int predictor_mode = 0;
  int follow_budget = 0;
  logic [47:0] follow_pc = '0;
  int bubble_percent = 0;
  int drain_percent = 100;
  int ready_percent = 100;
  int latency_min = 4;
  int latency_max = 8;
  int beat_first = 0;
  int beat_min = 1;
  int beat_max = 4;
  int gap_percent = 0;
  int stale_beats = 0;
  int junk_percent = 0;
  bit flush_request = 1'b0;
  bit flush_with_ready = 1'b0;
  int flush_after_accept = -1;
  logic [47:0] flush_restart = '0;
  bit stray_fill = 1'b0;
  bit preread_strict = 1'b0;
  int script_open_at = 0;
  int release_delay = -1;
  int window_limit = 0;

  // one chosen cycle with miss_ready high (low before it) and a uq_credit pulse when a beat is held
  int transfer_at = -1;
  int miss_taken_at = -1;
  int core_release_transfer = -1;
  bit credit_after_beat = 1'b0;
  bit id_from_zero = 1'b1;
  realtime edge_time = 0.0;

  logic [47:0] script_address [SCRIPT];
  int          script_expect  [SCRIPT];
  int          script_head = 0;
  int          script_tail = 0;

  // core configuration
  logic [9:0] config_now = CONFIG_DEFAULT;
  logic [9:0] config_before = CONFIG_DEFAULT;
  int         config_cycle = -1000;
  int         config_window = 10;
  bit         ways_settled = 1'b1;

  // injected fault
  bit          corrupt_valid = 1'b0;
  int          corrupt_key = 0;
  int          corrupt_kind = 0;
  logic [47:0] corrupt_flip = '0;

  // bench state
  entry_t      book [BOOK];
  int          book_head = 0;
  int          book_tail = 0;
  logic [47:0] job_address [JOBS];
  logic [4:0]  job_end [JOBS];
  logic [2:0]  job_id [JOBS];
  int          job_book [JOBS];
  int          job_ready [JOBS];
  int          job_head = 0;
  int          job_tail = 0;
  bit          legacy_busy = 1'b0;
  int          legacy_offset = 0;
  int          legacy_index = 0;
  int          legacy_lines [3];
  int          legacy_marked = 0;
  int          legacy_final = -1;
  bit          legacy_closing = 1'b0;
  int          close_gap = 0;
  int          legacy_close_at = 0;
  int          stale_left = 0;
  bit          junk_on_pins = 1'b0;
  int          stale_id = 0;
  int          key_state [KEYS];
  int          key_end [KEYS];
  int          key_cycle [KEYS];
  bit          key_counted [KEYS];
  int          set_keys [64];
  int          occupancy = 0;
  logic [2:0]  credit_pulses = '0;
  int          last_flush = -100;
  int          last_redirect = -100;
  bit          id_known = 1'b0;
  logic [2:0]  id_next = '0;
  int          outstanding = 0;
  bit          miss_held = 1'b0;
  logic [109:0] miss_fields = '0;
  bit          preread_armed = 1'b0;
  logic [5:0]  preread_set = '0;
  int          flush_at = -1;

  // beats driven as planned, ahead of legacy decode
  localparam int PLAN = 16;
  beat_t       plan [PLAN];
  int          plan_head = 0;
  int          plan_tail = 0;

  // reset tracking
  int          accepted_in_ring_reset = 0;
  bit          ready_watch = 1'b0;
  int          beats_at_miss = 0;
  bit          in_reset = 1'b0;
  int          reset_edges = 0;
  bit          waiting_ready = 1'b1;
  int          ready_wait = 0;
  int          beat_count = 0;

  // figures
  int          uops_delivered = 0;
  int          redirect_latency_max = 0;
  int          hit_latency_max = 0;
  int          probes = 0;
  int          late_discards = 0;
  int          refused_in_redirect = 0;
  int          new_path_beats = 0;

  // missing lines
  bit          strict_presence = 1'b1;
  int          lost_lines = 0;

  function automatic bit is_contiguous(input logic [5:0] valid);
    return ((valid + 6'd1) & valid) == 6'd0;
  endfunction

  function automatic int ones(input logic [5:0] valid);
    int count;
    count = 0;
    for (int i = 0; i < 6; i++)
      count += valid[i];
    return count;
  endfunction

  // 32 when no instruction ends in the window at or after start
  function automatic int find_instruction_end(input int number, input int start);
    for (int offset = start; offset < 32; offset++)
      if (program_table[number * 32 + offset][53])
        return offset;
    return 32;
  endfunction

  // configuration in stage c
  function automatic logic [9:0] setting_at(input int when, input bit earlier);
    if (when < config_cycle) return config_before;
    if (when >= config_cycle + config_window) return config_now;
    return earlier ? config_before : config_now;
  endfunction

  function automatic bit setting_mixed(input int when);
    return when >= config_cycle && when < config_cycle + config_window && config_before != config_now;
  endfunction

  function automatic int parity_action(input logic [9:0] setting);
    return setting[7:6] >= 2 ? 2 : setting[7:6];
  endfunction

  // lines hidden by parity
  function automatic bit corrupt_hides(input int key, input logic [9:0] setting);
    if (!corrupt_valid || key != corrupt_key) return 1'b0;
    if (parity_action(setting) == 2) return 1'b1;
    return corrupt_kind == 2 && parity_action(setting) == 1;
  endfunction

  // slot faults of the injected line: kind 1 flips a target bit of slot 0, kind 3 the parity bit of slot 1,
  // kind 4 a target bit of slot 1 and kind 5 a target bit of each slot. Under ignore the flipped targets are
  // used, and under report the slots are treated as holding no branch. Kind 6 breaks one bit of a set end
  // mark, which then reads as no mark under ignore and report.
  function automatic line_t slot_faults(input int key, input logic [9:0] setting, input line_t line,
                                        output logic [1:0] bad);
    bit first;
    bit second;
    bad = 2'b00;
    if (!corrupt_valid || key != corrupt_key) return line;
    if (corrupt_kind == 6 && parity_action(setting) != 2) line.mark = 1'b0;
    first = corrupt_kind == 1 || corrupt_kind == 5;
    second = corrupt_kind == 3 || corrupt_kind == 4 || corrupt_kind == 5;
    if (parity_action(setting) == 1) begin
      bad[0] = first;
      bad[1] = second;
    end else if (parity_action(setting) == 0) begin
      if (first) line.first.target ^= corrupt_flip;
      if (second && corrupt_kind != 3) line.second.target ^= corrupt_flip;
    end
    return line;
  endfunction

  // expected hit lines
  function automatic int expected_lines(input int number, input fetch_t fetch);
    int offset;
    int key;
    line_t line;
    result_t result;
    logic [1:0] bad;
    if (!ways_settled || cycle < config_cycle + config_window + 40) return -1;
    offset = fetch.address[4:0];
    for (int k = 0; k < 3; k++) begin
      key = number * 32 + offset;
      if (corrupt_hides(key, config_now)) return k;
      if (key_state[key] == ABSENT) return k;
      if (key_state[key] == MAYBE || cycle < key_cycle[key] + SETTLE) return -1;
      if (set_keys[window_table[number][10:5]] > WAYS) return -1;
      line = slot_faults(key, config_now, cut_line(number, offset, key_end[key]), bad);
      result = line_rule(line, fetch, config_now[8], bad);
      if (result.stop) return k + 1;
      offset = line.last + 1;
    end
    return 3;
  endfunction

  function automatic int state_of(input int index);
    entry_t entry;
    entry = book[index % BOOK];
    return entry.state;
  endfunction

  function automatic int open_windows();
    int count;
    count = 0;
    for (int i = book_head; i < book_tail; i++)
      if (state_of(i) == PENDING || state_of(i) == HITTING)
        count++;
    return count;
  endfunction

  function automatic int first_open();
    for (int i = book_head; i < book_tail; i++)
      if (state_of(i) == PENDING || state_of(i) == HITTING)
        return i;
    return -1;
  endfunction

  task automatic clear_keys();
    for (int i = 0; i < KEYS; i++) begin
      key_state[i] = ABSENT;
      key_counted[i] = 1'b0;
      key_cycle[i] = -1000000;
    end
    for (int set = 0; set < 64; set++)
      set_keys[set] = 0;
    corrupt_valid = 1'b0;
    ways_settled = config_now[WAYS-1:0] == '0;
  endtask

  function automatic void forget(input int key, input int state);
    key_state[key] = state;
    key_cycle[key] = cycle;
  endfunction

  // recently changed lines
  function automatic bit chain_changed(input entry_t entry);
    int offset;
    int key;
    line_t line;
    offset = entry.fetch.address[4:0];
    for (int k = 0; k < 3 && offset < 32; k++) begin
      key = entry.number * 32 + offset;
      if (key_cycle[key] > int'(entry.accepted) - SETTLE) return 1'b1;
      line = cut_line(entry.number, offset, key_state[key] == ABSENT ? stream_end(entry.fetch) : key_end[key]);
      offset = line.last + 1;
    end
    return 1'b0;
  endfunction

  task automatic mark_built(input int number, input int start, input int last_offset);
    int key;
    key = number * 32 + start;
    key_state[key] = PRESENT;
    key_end[key] = last_offset;
    key_cycle[key] = cycle;
    if (!key_counted[key]) begin
      key_counted[key] = 1'b1;
      set_keys[window_table[number][10:5]]++;
    end
    if (corrupt_valid && corrupt_key == key && sram_flip_count > 0 && !sram_flip_armed)
      corrupt_valid = 1'b0;
  endtask

  // a setting applied after the window's acceptance voids the line count expected then
  function automatic bit setting_after(input entry_t entry);
    return config_before != config_now && config_cycle + config_window + 40 > int'(entry.accepted) && !entry.scripted;
  endfunction

  function automatic bit agrees(input result_t result, input entry_t entry);
    if (result.delivered != ones(uq_valid)) return 1'b0;
    return !result.stop || result.redirect == entry.redirect_seen;
  endfunction

  // beats
  task automatic take_beat();
    int index;
    entry_t entry;
    int key;
    line_t line;
    result_t result;
    result_t other;
    logic [9:0] setting;
    bit mixed;
    logic [1:0] bad;
    int count;
    int offset;
    int instruction;
    int number;

    index = first_open();
    for (int i = book_head; i < book_tail && (index < 0 || i < index); i++)
      if (state_of(i) == MISSED)
        fail($sformatf("beat at %h before the fill_last of an older miss", uq_addr));
    if (index < 0) begin
      fail($sformatf("beat at %h with no window in the unit", uq_addr));
      return;
    end
    entry = book[index % BOOK];
    number = entry.number;
    if (trace)
      $display("%0d beat %h valid %b redirect %b %0d %h for window %0d %h", cycle, uq_addr, uq_valid, redir_valid,
               redir_cause, redir_addr, index, entry.fetch.address);

    if (entry.state == PENDING) begin
      entry.first_beat = cycle;
      if (redir_valid) begin
        entry.redirect_seen = 1'b1;
        entry.redirect_cause = redir_cause;
        entry.redirect_address = redir_addr;
        for (int i = index + 1; i < book_tail; i++)
          if (book[i % BOOK].accepted == cycle - 1)
            late_discards++;
        book_tail = index + 1;
      end
    end else if (redir_valid) begin
      fail("redirect on a beat other than the window's first");
    end

    key = number * 32 + entry.next_start;
    setting = setting_at(entry.first_beat - 1, 1'b0);
    mixed = setting_mixed(entry.first_beat - 1);
    if (key_state[key] == ABSENT)
      fail($sformatf("hit at %h on a line that was never built since reset", uq_addr));
    if (corrupt_hides(key, setting) && !mixed)
      fail($sformatf("hit at %h on a line with a parity error", uq_addr));

    line = slot_faults(key, setting, cut_line(number, entry.next_start,
                                              key_state[key] == ABSENT ? stream_end(entry.fetch) : key_end[key]), bad);
    result = line_rule(line, entry.fetch, setting[8], bad);
    if (mixed) begin
      logic [9:0] earlier;
      earlier = setting_at(entry.first_beat - 1, 1'b1);
      other = line_rule(line, entry.fetch, earlier[8], bad);
      if (!agrees(result, entry) && agrees(other, entry))
        result = other;
    end

    // micro-ops and sideband
    count = ones(uq_valid);
    if (!is_contiguous(uq_valid))
      fail($sformatf("uq_valid %b not contiguous", uq_valid));
    if (count != result.delivered)
      fail($sformatf("beat at %h has %0d micro-ops, expected %0d", uq_addr, count, result.delivered));
    if (uq_addr !== {entry.fetch.address[47:5], line.start})
      fail($sformatf("uq_addr %h, expected %h", uq_addr, {entry.fetch.address[47:5], line.start}));
    offset = line.start;
    instruction = 0;
    for (int i = 0; i < count && i < 6; i++) begin
      int last;
      last = find_instruction_end(number, offset);
      if (uq_uop[64 * i +: 64] !== payload({entry.fetch.address[47:5], 5'(offset)}, instruction))
        fail($sformatf("micro-op %0d of beat at %h is %h, expected %h", i, uq_addr, uq_uop[64 * i +: 64],
                       payload({entry.fetch.address[47:5], 5'(offset)}, instruction)));
      instruction++;
      if (instruction == program_table[number * 32 + last][52:50]) begin
        offset = last + 1;
        instruction = 0;
      end
    end
    for (int j = 0; j < 2; j++) begin
      bit delivered;
      bit followed;
      logic [47:0] target;
      slot_t slot;
      slot = slot_of(line, j);
      followed = result.followed >> j;
      delivered = slot.valid && slot.index < count;
      // a slot that fails parity holds no branch for the rules but is still delivered as a branch
      if (bad[j]) begin
        if (uq_br_valid[j] !== delivered || (delivered && uq_br_slot[3 * j +: 3] !== slot.index))
          fail($sformatf("beat at %h: slot %0d with a parity error has uq_br_valid %b slot %0d, expected %b %0d",
                         uq_addr, j, uq_br_valid[j], uq_br_slot[3 * j +: 3], delivered, slot.index));
        continue;
      end
      if (uq_br_valid[j] !== delivered)
        fail($sformatf("beat at %h: uq_br_valid[%0d] is %b", uq_addr, j, uq_br_valid[j]));
      if (!delivered) continue;
      target = (slot.kind == 3 && followed) ? entry.fetch.target : slot.target;
      if (uq_br_slot[3 * j +: 3] !== slot.index || uq_br_taken[j] !== followed ||
          uq_br_target[48 * j +: 48] !== target)
        fail($sformatf("beat at %h: branch %0d is slot %0d taken %b target %h, expected %0d %b %h", uq_addr, j,
                       uq_br_slot[3 * j +: 3], uq_br_taken[j], uq_br_target[48 * j +: 48], slot.index, followed,
                       target));
    end

    // latency into an empty unit
    entry.lines++;
    if (entry.timed) begin
      int latency;
      latency = cycle - entry.accepted;
      if (latency != 3 + entry.lines && !(entry.preread && latency == 2 + entry.lines))
        fail($sformatf("line %0d of window %h at the pins %0d cycles after acceptance", entry.lines,
                       entry.fetch.address, latency));
      if (entry.lines == 1 && redir_valid && latency > redirect_latency_max)
        redirect_latency_max = latency;
      if (latency > hit_latency_max)
        hit_latency_max = latency;
      probes++;
    end
    if (entry.new_path)
      new_path_beats++;
    if (preread_strict && entry.preread && entry.lines == 1 && cycle - entry.accepted != 3)
      fail($sformatf("window %h took %0d cycles to line 1 after a redirect to its set, expected 3 with the pre-read",
                     entry.fetch.address, cycle - entry.accepted));

    uops_delivered += count;
    beat_count++;
    if (result.stop) begin
      if (result.redirect) begin
        if (!entry.redirect_seen)
          fail($sformatf("window %h: no redirect, expected cause %0d to %h", entry.fetch.address, result.cause,
                         result.address));
        else if (entry.redirect_cause != result.cause || entry.redirect_address != result.address)
          fail($sformatf("window %h: redirect cause %0d to %h, expected cause %0d to %h", entry.fetch.address,
                         entry.redirect_cause, entry.redirect_address, result.cause, result.address));
      end else if (entry.redirect_seen) begin
        fail($sformatf("window %h: redirect cause %0d to %h with none expected", entry.fetch.address,
                       entry.redirect_cause, entry.redirect_address));
      end
      if (entry.expect_lines != 8'hff && entry.lines != entry.expect_lines && !chain_changed(entry) &&
          !setting_after(entry))
        fail($sformatf("window %h hit %0d lines, expected %0d", entry.fetch.address, entry.lines,
                       entry.expect_lines));
      entry.state = DONE;
    end else begin
      entry.next_start = line.last + 1;
      entry.state = HITTING;
    end
    book[index % BOOK] = entry;
  endtask

  // misses
  task automatic take_miss();
    int index;
    entry_t entry;
    logic [4:0] start;
    index = first_open();
    if (index < 0) begin
      fail($sformatf("miss at %h with no window in the unit", miss_addr));
      return;
    end
    entry = book[index % BOOK];
    start = entry.state == PENDING ? entry.fetch.address[4:0] : entry.next_start;
    if (trace)
      $display("%0d miss %h id %0d for window %0d %h", cycle, miss_addr, miss_id, index, entry.fetch.address);
    if (miss_addr !== {entry.fetch.address[47:5], start} || miss_start !== start || miss_end !== entry.fetch.last ||
        miss_taken !== entry.fetch.taken || miss_target !== entry.fetch.target)
      fail($sformatf("miss %h start %0d end %0d taken %b target %h, expected %h %0d %0d %b %h", miss_addr,
                     miss_start, miss_end, miss_taken, miss_target, {entry.fetch.address[47:5], start}, start,
                     entry.fetch.last, entry.fetch.taken, entry.fetch.target));
    if (entry.redirect_seen)
      fail($sformatf("window %h raised a redirect and then missed", entry.fetch.address));
    if (entry.expect_lines != 8'hff && entry.lines != entry.expect_lines && !chain_changed(entry) &&
        !setting_after(entry)) begin
      if (entry.lines < entry.expect_lines && !strict_presence && !entry.scripted)
        lost_lines++;
      else
        fail($sformatf("window %h hit %0d lines before its miss, expected %0d", entry.fetch.address, entry.lines,
                       entry.expect_lines));
    end
    if (id_known && miss_id !== id_next)
      fail($sformatf("miss_id %0d, expected %0d", miss_id, id_next));
    if (id_from_zero && miss_id !== 3'd0)
      fail($sformatf("first miss_id after a core reset is %0d, expected 0", miss_id));
    id_from_zero = 1'b0;
    miss_taken_at = cycle;
    beats_at_miss = beat_count;
    id_known = 1'b1;
    id_next = miss_id + 3'd1;
    if (outstanding >= MISS_IDS)
      fail("more than 8 misses outstanding");
    outstanding++;

    entry.state = MISSED;
    entry.id = miss_id;
    book[index % BOOK] = entry;
    if (corrupt_hides(entry.number * 32 + start, config_now))
      forget(entry.number * 32 + start, ABSENT);
    job_address[job_tail % JOBS] = miss_addr;
    job_end[job_tail % JOBS] = stream_end(entry.fetch);
    job_id[job_tail % JOBS] = miss_id;
    job_book[job_tail % JOBS] = index;
    job_ready[job_tail % JOBS] = cycle + latency_min + $urandom_range(latency_max - latency_min);
    job_tail++;
  endtask

  task automatic take_window();
    entry_t entry;
    int number;
    entry = '0;
    entry.fetch.address = pw_addr;
    entry.fetch.taken = pw_taken;
    entry.fetch.last = pw_end;
    entry.fetch.target = pw_target;
    number = window_number(pw_addr);
    entry.number = number;
    entry.accepted = cycle;
    entry.next_start = pw_addr[4:0];
    entry.state = PENDING;
    entry.expect_lines = 8'hff;
    if (predictor_mode == SCRIPTED && script_expect[script_head % SCRIPT] >= 0) begin
      entry.expect_lines = script_expect[script_head % SCRIPT];
      entry.scripted = 1'b1;
    end
    else if (number >= 0)
      entry.expect_lines = 8'(expected_lines(number, entry.fetch));
    // credit pulses of the last two cycles and the next are not yet in the unit's count
    entry.timed = book_head == book_tail && job_head == job_tail &&
                  UQ_DEPTH - occupancy - ones({3'd0, credit_pulses}) >= 3;
    entry.new_path = cycle == last_redirect + 1;
    entry.preread = preread_armed && preread_set == pw_addr[10:5];
    preread_armed = 1'b0;
    if (trace)
      $display("%0d accept %0d %h taken %b end %0d target %h expect %0d", cycle, book_tail, pw_addr, pw_taken, pw_end,
               pw_target, $signed(entry.expect_lines));
    if (book_tail - book_head >= BOOK)
      fail("more windows in the unit than the bench can follow");
    book[book_tail % BOOK] = entry;
    book_tail++;
  endtask

  // end of a fill beat
  task automatic fill_cycle_end();
    int number;
    entry_t finished;
    if (fill_valid[0] !== 1'b1 && fill_last !== 1'b1) return;
    if (junk_on_pins || !legacy_busy || job_head == job_tail) return;
    number = window_number(job_address[job_head % JOBS]);
    // the stream's last line stays open until fill_last, which may come on an empty beat
    for (int k = legacy_marked; k < 3; k++)
      if (legacy_lines[k] >= 0 && ((legacy_offset > legacy_lines[k] && legacy_lines[k] < legacy_final) || fill_last)) begin
        mark_built(number, k == 0 ? job_address[job_head % JOBS][4:0] : legacy_lines[k - 1] + 1,
                   job_end[job_head % JOBS]);
        legacy_marked = k + 1;
      end
    if (fill_last) begin
      if (trace)
        $display("%0d fill_last id %0d for window %0d", cycle, fill_id, job_book[job_head % JOBS]);
      if (release_delay >= 0) begin
        script_open_at = cycle + release_delay;
        release_delay = -1;
      end
      finished = book[job_book[job_head % JOBS] % BOOK];
      finished.state = DONE;
      book[job_book[job_head % JOBS] % BOOK] = finished;
      job_head++;
      legacy_busy = 1'b0;
      outstanding--;
    end
  endtask

  // complete lines of an aborted stream may or may not be written
  task automatic take_flush();
    int number;
    if (trace)
      $display("%0d flush", cycle);
    if (legacy_busy && job_head != job_tail) begin
      number = window_number(job_address[job_head % JOBS]);
      for (int k = 0; k < legacy_marked; k++)
        forget(number * 32 + (k == 0 ? job_address[job_head % JOBS][4:0] : legacy_lines[k - 1] + 1), MAYBE);
      stale_left = stale_beats;
      stale_id = job_id[job_head % JOBS];
    end
    book_head = book_tail;
    job_head = job_tail;
    legacy_busy = 1'b0;
    outstanding = 0;
    miss_held = 1'b0;
    preread_armed = 1'b0;
    last_flush = cycle;
  endtask

  task automatic next_legacy_beat();
    logic [3:0] valid;
    logic [255:0] uops;
    logic [19:0] offsets;
    logic [7:0] kinds;
    logic [191:0] targets;
    logic last;
    int number;
    int size;
    logic [47:0] base;
    valid = '0;
    uops = '0;
    offsets = '0;
    kinds = '0;
    targets = '0;
    last = 1'b0;

    // beats the unit must drop
    junk_on_pins = 1'b1;
    if (plan_head != plan_tail) begin
      beat_t beat;
      beat = plan[plan_head % PLAN];
      fill_valid <= beat.valid;
      fill_uop <= beat.uop;
      fill_offset <= beat.offset;
      fill_kind <= beat.kind;
      fill_target <= beat.target;
      fill_last <= beat.last;
      fill_id <= beat.id;
      plan_head++;
      if (trace)
        $display("%0d planned beat id %0d valid %b last %b", cycle + 1, beat.id, beat.valid, beat.last);
      return;
    end
    if (stray_fill || stale_left > 0 || (legacy_busy && $urandom_range(99) < junk_percent)) begin
      bit empty;
      empty = $urandom_range(3) == 0;
      fill_valid <= empty ? 4'b0000 : 4'b0011;
      fill_uop <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      fill_offset <= {15'd0, 5'($urandom)};
      fill_kind <= '0;
      fill_target <= '0;
      fill_last <= empty ? 1'b1 : 1'($urandom_range(1));
      if (stray_fill)
        fill_id <= 3'($urandom);
      else if (stale_left > 0)
        fill_id <= 3'(stale_id);
      else
        fill_id <= job_id[job_head % JOBS] + 3'd1 + 3'($urandom_range(6));
      if (stale_left > 0) stale_left--;
      return;
    end
    junk_on_pins = 1'b0;

    if (job_head == job_tail || cycle < job_ready[job_head % JOBS] || $urandom_range(99) < gap_percent) begin
      fill_valid <= '0;
      fill_last <= 1'b0;
      fill_uop <= {8{$urandom}};
      return;
    end

    number = window_number(job_address[job_head % JOBS]);
    base = {job_address[job_head % JOBS][47:5], 5'd0};
    if (!legacy_busy) begin
      int offset;
      line_t line;
      legacy_busy = 1'b1;
      legacy_offset = job_address[job_head % JOBS][4:0];
      legacy_index = 0;
      legacy_marked = 0;
      offset = legacy_offset;
      for (int k = 0; k < 3; k++) begin
        legacy_lines[k] = -1;
        if (offset <= job_end[job_head % JOBS]) begin
          line = cut_line(number, offset, job_end[job_head % JOBS]);
          if (line.count == 0) begin
            offset = 32;
          end else begin
            legacy_lines[k] = line.last;
            offset = line.last + 1;
          end
        end
      end

      // last instruction of the stream, none for a stream that is one empty beat
      legacy_final = -1;
      offset = legacy_offset;
      while (offset < 32) begin
        int instruction_end;
        instruction_end = find_instruction_end(number, offset);
        if (instruction_end > 31) break;
        legacy_final = instruction_end;
        if (instruction_end >= job_end[job_head % JOBS]) break;
        offset = instruction_end + 1;
      end
      legacy_closing = legacy_final < 0;
      legacy_close_at = 0;
    end

    if (legacy_closing) begin
      if (cycle + 1 < legacy_close_at) begin
        fill_valid <= '0;
        fill_last <= 1'b0;
        return;
      end
      fill_valid <= '0;
      fill_uop <= {8{$urandom}};
      fill_last <= 1'b1;
      fill_id <= job_id[job_head % JOBS];
      return;
    end

    size = beat_min + $urandom_range(beat_max - beat_min);
    if (legacy_index == 0 && legacy_offset == job_address[job_head % JOBS][4:0] && beat_first > 0)
      size = beat_first;
    for (int i = 0; i < size && !last && !legacy_closing; i++) begin
      int instruction_end;
      logic [53:0] entry;
      instruction_end = find_instruction_end(number, legacy_offset);
      entry = program_table[number * 32 + instruction_end];
      valid[i] = 1'b1;
      uops[64 * i +: 64] = payload(base + 48'(legacy_offset), legacy_index);
      offsets[5 * i +: 5] = instruction_end;
      legacy_index++;
      if (legacy_index == entry[52:50]) begin
        kinds[2 * i +: 2] = entry[49:48];
        targets[48 * i +: 48] = entry[49:48] != 0 ? entry[47:0] : 48'd0;
        legacy_offset = instruction_end + 1;
        legacy_index = 0;
        // fill_last on this beat only when an instruction of the window follows or the stream ends at 31
        if (instruction_end == legacy_final) begin
          if (instruction_end == 31 || find_instruction_end(number, instruction_end + 1) < 32)
            last = 1'b1;
          else begin
            legacy_closing = 1'b1;
            legacy_close_at = cycle + 2 + close_gap;
          end
        end
      end
    end
    fill_valid <= valid;
    fill_uop <= uops;
    fill_offset <= offsets;
    fill_kind <= kinds;
    fill_target <= targets;
    fill_last <= last;
    fill_id <= job_id[job_head % JOBS];
  endtask

  task automatic present(input logic [47:0] address);
    fetch_t fetch;
    fetch = fetch_at(address);
    pw_valid <= 1'b1;
    pw_addr <= fetch.address;
    pw_start <= fetch.address[4:0];
    pw_end <= fetch.last;
    pw_taken <= fetch.taken;
    pw_target <= fetch.target;
  endtask

  // the stream of a window as legacy decode sends it, queued as planned beats
  task automatic plan_stream(input logic [47:0] address, input logic [2:0] id, input int size);
    fetch_t fetch;
    beat_t beat;
    int number;
    int offset;
    int index;
    int final_end;
    bit closing;
    fetch = fetch_at(address);
    number = window_number(address);
    offset = address[4:0];
    index = 0;
    final_end = -1;
    for (int at = offset; at < 32; at++)
      if (program_table[number * 32 + at][53] && final_end < int'(stream_end(fetch))) final_end = at;
    closing = final_end < 0;
    beat = '0;
    while (!beat.last) begin
      beat = '0;
      beat.id = id;
      beat.last = closing;
      for (int i = 0; i < size && !beat.last && !closing; i++) begin
        int instruction_end;
        logic [53:0] entry;
        instruction_end = find_instruction_end(number, offset);
        entry = program_table[number * 32 + instruction_end];
        beat.valid[i] = 1'b1;
        beat.uop[64 * i +: 64] = payload({address[47:5], 5'(offset)}, index);
        beat.offset[5 * i +: 5] = instruction_end;
        index++;
        if (index == entry[52:50]) begin
          beat.kind[2 * i +: 2] = entry[49:48];
          beat.target[48 * i +: 48] = entry[49:48] != 0 ? entry[47:0] : 48'd0;
          offset = instruction_end + 1;
          index = 0;
          if (instruction_end == final_end) begin
            beat.last = instruction_end == 31 || find_instruction_end(number, instruction_end + 1) < 32;
            closing = !beat.last;
          end
        end
      end
      plan[plan_tail % PLAN] = beat;
      plan_tail++;
    end
  endtask

  task automatic next_window(input bit accepted, input bit flushed);
    fetch_t fetch;
    if (predictor_mode == SCRIPTED) begin
      if (accepted) script_head++;
      if (script_head != script_tail && cycle >= script_open_at)
        present(script_address[script_head % SCRIPT]);
      else
        pw_valid <= 1'b0;
      return;
    end
    if (predictor_mode != FOLLOW) begin
      pw_valid <= 1'b0;
      return;
    end
    if (flushed) begin
      follow_pc = flush_restart;
    end else if (redir_valid) begin
      follow_pc = redir_addr;
    end else if (accepted) begin
      fetch = fetch_at(follow_pc);
      follow_pc = fetch.taken ? fetch.target : {follow_pc[47:5] + 43'd1, 5'd0};
      if (follow_budget > 0) follow_budget--;
    end
    if (window_number(follow_pc) < 0) begin
      fail($sformatf("predictor sent to %h, outside the program", follow_pc));
      predictor_mode = 0;
      pw_valid <= 1'b0;
      return;
    end
    if (follow_budget == 0) begin
      predictor_mode = 0;
      pw_valid <= 1'b0;
      return;
    end
    if ((accepted || !pw_valid) && $urandom_range(99) < bubble_percent) begin
      pw_valid <= 1'b0;
      return;
    end
    if ((accepted || !pw_valid) && window_limit > 0 && open_windows() >= window_limit) begin
      pw_valid <= 1'b0;
      return;
    end
    present(follow_pc);
  endtask

  task automatic check_outputs_quiet(input string when);
    if (pw_ready !== 1'b0 || redir_valid !== 1'b0 || miss_valid !== 1'b0 || uq_valid !== 6'd0)
      fail($sformatf("%s: pw_ready %b redir_valid %b miss_valid %b uq_valid %b", when, pw_ready, redir_valid,
                     miss_valid, uq_valid));
  endtask

  task automatic check_known();
    if ($isunknown({pw_ready, redir_valid, miss_valid, uq_valid, ring_data_out}))
      fail("control output unknown");
    if (redir_valid === 1'b1 && $isunknown({redir_addr, redir_cause}))
      fail("redirect fields unknown");
    if (miss_valid === 1'b1 && $isunknown({miss_addr, miss_start, miss_end, miss_taken, miss_target, miss_id}))
      fail("miss fields unknown");
    if (uq_valid[0] === 1'b1 && $isunknown({uq_addr, uq_br_valid}))
      fail("micro-op queue fields unknown");
  endtask

  // miss_ready for the cycle numbered next: low before the chosen cycle, high in it and after it
  function automatic logic ready_in(input int next);
    return next >= transfer_at;
  endfunction

  // outputs are sampled at the edge that ends their cycle, and inputs change by nonblocking writes
  always @(posedge clk) begin
    bit accepted;
    bit flushed;
    cycle++;
    edge_time = $realtime;
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: run too long");
      $display("BENCH FAIL");
      $finish;
    end

    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_edges = 0;
        book_head = book_tail;
        job_head = job_tail;
        legacy_busy = 1'b0;
        stale_left = 0;
        outstanding = 0;
        occupancy = 0;
        id_known = 1'b0;
        id_from_zero = 1'b1;
        miss_held = 1'b0;
        preread_armed = 1'b0;
        clear_keys();
      end
      reset_edges++;
      if (reset_edges >= 2)
        check_outputs_quiet("in core reset");
      waiting_ready = 1'b1;
      ready_wait = 0;
      uq_credit <= 1'b0;
      miss_ready <= transfer_at >= 0 ? ready_in(cycle + 1) : core_release_transfer < 0;
      credit_pulses = '0;
      plan_head = plan_tail;
      next_legacy_beat();
      next_window(1'b0, 1'b0);
    end else if (waiting_ready) begin
      in_reset = 1'b0;
      if (pw_ready === 1'b1) begin
        waiting_ready = 1'b0;
        if (ready_wait < 64)
          fail($sformatf("pw_ready rose %0d cycles after reset, before the 64-row sweep", ready_wait));
        if (pw_valid) take_window();
        if (predictor_mode == SCRIPTED && pw_valid) script_head++;
        if (predictor_mode == FOLLOW && pw_valid) begin
          fetch_t fetch;
          fetch = fetch_at(follow_pc);
          follow_pc = fetch.taken ? fetch.target : {follow_pc[47:5] + 43'd1, 5'd0};
        end
      end else begin
        check_outputs_quiet("after core reset, before pw_ready");
        ready_wait++;
      end
      uq_credit <= 1'b0;
      if (transfer_at >= 0) miss_ready <= ready_in(cycle + 1);
      next_legacy_beat();
      if (predictor_mode == SCRIPTED) begin
        if (script_head != script_tail && cycle >= script_open_at) present(script_address[script_head % SCRIPT]);
        else pw_valid <= 1'b0;
      end else if (predictor_mode == FOLLOW) begin
        present(follow_pc);
      end
    end else begin
      check_known();

      // outputs of the cycle
      if (redir_valid === 1'b1 && pw_ready === 1'b1)
        fail("pw_ready high while redir_valid is high");
      if (ready_watch && redir_valid !== 1'b1 && pw_ready !== 1'b1)
        fail($sformatf("pw_ready low in a ring reset with %0d windows open, at most %0d allowed", open_windows(),
                       window_limit));
      if (miss_valid === 1'b1 && cycle > last_flush && cycle < last_flush + 10)
        fail($sformatf("miss_valid %0d cycles after pw_flush", cycle - last_flush));
      if (miss_held && !pw_flush && (miss_valid !== 1'b1 ||
          {miss_addr, miss_start, miss_end, miss_taken, miss_target, miss_id} !== miss_fields))
        fail("miss withdrawn or changed before miss_ready");
      if (uq_valid[0] === 1'b1) begin
        if (occupancy >= UQ_DEPTH)
          fail("beat sent with no credit");
        occupancy++;
        take_beat();
      end else if (redir_valid === 1'b1) begin
        fail("redirect without a beat");
      end else if (uq_valid !== 6'd0) begin
        fail($sformatf("uq_valid %b without slot 0", uq_valid));
      end
      if (redir_valid === 1'b1) begin
        preread_armed = 1'b1;
        preread_set = redir_addr[10:5];
        last_redirect = cycle;
        if (pw_valid)
          refused_in_redirect++;
      end
      if (miss_valid === 1'b1 && miss_ready === 1'b1) take_miss();
      miss_held = miss_valid === 1'b1 && miss_ready !== 1'b1;
      miss_fields = {miss_addr, miss_start, miss_end, miss_taken, miss_target, miss_id};

      // The flush is taken before the fill beat because the unit drops a beat at the pins in the flush cycle,
      // fill_last and empty beats included, with the line it was building.
      flushed = pw_flush;
      if (flushed) take_flush();
      fill_cycle_end();

      // micro-op queue drain
      credit_pulses = credit_pulses << 1;
      if (occupancy > 0 && (credit_after_beat && uq_valid[0] === 1'b1 ? 1'b1 :
                            transfer_at >= 0 ? cycle + 1 == transfer_at : $urandom_range(99) < drain_percent)) begin
        if (uq_valid[0] === 1'b1) credit_after_beat = 1'b0;
        occupancy--;
        uq_credit <= 1'b1;
        credit_pulses[0] = 1'b1;
      end else begin
        uq_credit <= 1'b0;
      end

      accepted = pw_valid && pw_ready === 1'b1 && !pw_flush;
      if (accepted && !rst_ring_n)
        accepted_in_ring_reset++;
      while (book_head != book_tail && state_of(book_head) == DONE)
        book_head++;
      if (accepted) begin
        take_window();
        if (flush_after_accept >= 0) begin
          flush_at = cycle + flush_after_accept;
          flush_after_accept = -1;
        end
      end
      while (book_head != book_tail && state_of(book_head) == DONE)
        book_head++;

      // inputs of the next cycle
      if (flush_request || (flush_at >= 0 && cycle + 1 >= flush_at)) begin
        pw_flush <= 1'b1;
        miss_ready <= flush_with_ready ? 1'b1 : ($urandom_range(99) < ready_percent);
        flush_request = 1'b0;
        flush_with_ready = 1'b0;
        flush_at = -1;
      end else begin
        pw_flush <= 1'b0;
        miss_ready <= transfer_at >= 0 ? ready_in(cycle + 1) : $urandom_range(99) < ready_percent;
      end
      next_window(accepted, flushed);
      next_legacy_beat();
    end
  end

  // ring access on falling edges
  task automatic ring_exchange(input logic [11:0] value, output logic [11:0] seen);
    for (int i = 0; i < 12; i++) begin
      @(negedge clk_ring);
      seen[i] = ring_data_out;
      ring_data_in = value[i];
      ring_shift = 1'b1;
    end
    @(negedge clk_ring);
    ring_shift = 1'b0;
    ring_data_in = 1'b0;
  endtask

  // the core applies an update within 4 cycles of the ring edge, which came up to 5 ns before this point
  task automatic ring_write(input logic [9:0] setting);
    logic [11:0] seen;
    ring_exchange({2'b00, setting}, seen);
    ring_update = 1'b1;
    @(negedge clk_ring);
    ring_update = 1'b0;
    config_before = config_now;
    config_now = setting & 10'h1ff;
    config_cycle = cycle - 5;
    config_window = 10;
    if (config_before[WAYS-1:0] != config_now[WAYS-1:0]) begin
      ways_settled = 1'b0;
      for (int set = 0; set < 64; set++)
        set_keys[set] = WAYS + 1;
    end
  endtask

  // status readback
  task automatic ring_status(input logic [9:0] setting, output logic [1:0] flags);
    logic [11:0] seen;
    ring_write(setting);
    ring_exchange({2'b00, setting}, seen);
    if (seen[9:0] !== setting)
      fail($sformatf("ring read back %h after writing %h", seen[9:0], setting));
    flags = seen[11:10];
  endtask

  // a core reset or status_clear would hide line_dropped, so missing lines are settled first
  task automatic account_losses();
    logic [1:0] flags;
    if (lost_lines == 0) return;
    ring_status(config_now, flags);
    if (flags[1] !== 1'b1)
      fail($sformatf("%0d lines missing with line_dropped clear", lost_lines));
    else
      $display("note: %0d lines were missing after line_dropped was set", lost_lines);
    lost_lines = 0;
  endtask

  // test steps
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (waited < 3000 && (book_head != book_tail || job_head != job_tail || legacy_busy || occupancy != 0 ||
           predictor_mode == FOLLOW || script_head != script_tail || waiting_ready)) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 3000)
      fail($sformatf("unit not idle after 3000 cycles: %0d windows, %0d misses", book_tail - book_head,
                     job_tail - job_head));
    cycles(SETTLE + 4);
  endtask

  // warm traffic, a run of beats with no miss since its first
  task automatic wait_hitting(input int beats);
    int waited;
    waited = 0;
    while (waited < 5000 && !(outstanding == 0 && miss_valid !== 1'b1 && beat_count - beats_at_miss >= beats)) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 5000)
      fail($sformatf("no run of %0d beats without a miss in 5000 cycles", beats));
  endtask

  task automatic send(input logic [47:0] address, input int expect_lines = -1);
    predictor_mode = SCRIPTED;
    script_address[script_tail % SCRIPT] = address;
    script_expect[script_tail % SCRIPT] = expect_lines;
    script_tail++;
  endtask

  task automatic follow(input logic [47:0] address, input int budget);
    follow_pc = address;
    follow_budget = budget;
    predictor_mode = FOLLOW;
  endtask

  task automatic stop_traffic();
    predictor_mode = 0;
    follow_budget = 0;
    script_head = script_tail;
    cycles(2);
  endtask

  task automatic core_reset(input int length);
    account_losses();
    #(period_ns * 0.31);
    rst_n = 1'b0;
    cycles(length);
    #(period_ns * 0.57);
    rst_n = 1'b1;
    // the logic leaves reset at the second edge from here, so cycle + 3 is the first cycle after it
    if (core_release_transfer >= 0) transfer_at = cycle + core_release_transfer;
    core_release_transfer = -1;
    cycles(1);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (waiting_ready && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (waiting_ready)
      fail("pw_ready never rose after core reset");
  endtask

  task automatic fresh_unit();
    stop_traffic();
    core_reset(4);
    wait_ready();
    cycles(4);
  endtask

  function automatic logic [47:0] case_address(input string name);
    int index;
    index = -1;
    if (name == "latency_one") index = 0;
    if (name == "latency_two") index = 1;
    if (name == "latency_three") index = 2;
    if (name == "jump_line_three") index = 3;
    if (name == "jump_after_phantom") index = 4;
    if (name == "phantom") index = 5;
    if (name == "wrong_target") index = 6;
    if (name == "indirect") index = 7;
    if (name == "parity") index = 8;
    if (name == "parity_next") index = 9;
    if (name == "pair_first") index = 10;
    if (name == "pair_second") index = 11;
    if (name == "pair_exit") index = 12;
    if (name == "preread_miss") index = 13;
    if (name == "work_entry") index = 14;
    if (name == "three_branches") index = 15;
    if (name == "two_cuts") index = 106;
    if (name == "long_instruction") index = 107;
    if (name == "third_at_four") index = 108;
    if (name == "slot_wrong") index = 109;
    if (name == "slot_right") index = 110;
    if (name == "clear_first") index = 111;
    if (name == "clear_second") index = 112;
    if (name == "clear_victim") index = 113;
    if (name == "clear_miss") index = 114;
    if (name == "two_waiting") index = 115;
    if (name == "jump_first") index = 116;
    if (name == "jump_second") index = 117;
    if (name == "cross_0") index = 118;
    if (name == "cross_1") index = 119;
    if (name == "cross_2") index = 120;
    if (name == "cross_3") index = 121;
    if (name == "cross_4") index = 122;
    if (name == "cross_5") index = 123;
    if (name == "to_cross") index = 124;
    if (name == "jump_to_cross") index = 125;
    if (name == "cut_after_branch") index = 126;
    if (name == "cut_after_single") index = 127;
    if (index < 0) begin
      fail($sformatf("no case %s", name));
      return '0;
    end
    return case_table[index];
  endfunction

  function automatic logic [47:0] alias_base(input int bit_number);
    return case_table[16 + 2 * bit_number];
  endfunction

  function automatic logic [47:0] alias_flip(input int bit_number);
    return case_table[17 + 2 * bit_number];
  endfunction

  function automatic logic [47:0] same_set(input int way);
    return case_table[90 + way];
  endfunction

  function automatic logic [47:0] random_block(input int number);
    return case_table[96 + number];
  endfunction

  task automatic prime_and_check(input logic [47:0] address);
    send(address);
    wait_idle();
    send(address);
    wait_idle();
  endtask

  task automatic random_traffic();
    strict_presence = 1'b0;
    junk_percent = 5;
    bubble_percent = 10;
    drain_percent = 80;
    ready_percent = 85;
    latency_min = 2;
    latency_max = 12;
    beat_min = 1;
    beat_max = 4;
    gap_percent = 10;
  endtask

  task automatic quiet_traffic();
    strict_presence = 1'b1;
    junk_percent = 0;
    bubble_percent = 0;
    drain_percent = 100;
    ready_percent = 100;
    latency_min = 4;
    latency_max = 8;
    beat_min = 1;
    beat_max = 4;
    gap_percent = 0;
  endtask

  task automatic workload();
    realtime activity_from;
    realtime activity_to;
    int start;
    int measured;
    logic [47:0] probe_cases [8];

    // primed chain from the cache
    quiet_traffic();
    follow(case_address("work_entry"), 64);
    wait_idle();
    follow(case_address("work_entry"), 1100);
    cycles(24);
    start = uops_delivered;
    cycles(1000);
    measured = uops_delivered - start;
    wait_idle();

    // DR-2 latency probes
    probe_cases[0] = case_address("latency_one");
    probe_cases[1] = case_address("latency_two");
    probe_cases[2] = case_address("latency_three");
    probe_cases[3] = case_address("jump_line_three");
    probe_cases[4] = case_address("wrong_target");
    probe_cases[5] = case_address("indirect");
    probe_cases[6] = case_address("phantom");
    probe_cases[7] = case_address("jump_after_phantom");
    for (int i = 0; i < 8; i++) begin
      send(probe_cases[i]);
      wait_idle();
    end
    probes = 0;
    for (int i = 0; i < 8; i++) begin
      send(probe_cases[i], i == 3 ? 3 : -1);
      wait_idle();
    end
    preread_strict = 1'b1;
    follow(case_address("wrong_target"), 12);
    wait_idle();
    preread_strict = 1'b0;
    if (probes < 8)
      fail($sformatf("only %0d lines measured for latency", probes));

    // mixed stream for activity
    random_traffic();
    activity_from = $realtime;
    follow(random_block(0), 100000);
    cycles(1500);
    activity_to = $realtime;
    stop_traffic();
    wait_idle();

    $display("FIGURE hit_uops_per_kcycle %0d", measured);
    $display("FIGURE redirect_latency_max %0d", redirect_latency_max);
    $display("FIGURE hit_latency_max %0d", hit_latency_max);
    $display("FIGURE activity_from_ns %0d", int'(activity_from));
    $display("FIGURE activity_to_ns %0d", int'(activity_to));
  endtask

  // seven beats on the credits, a miss held at the port and three hits waiting behind it
  task automatic transfer_setup(input logic [47:0] miss);
    int beats;
    int waited;
    quiet_traffic();
    send(case_address("latency_one"));
    wait_idle();
    drain_percent = 0;
    beats = beat_count;
    repeat (7) send(case_address("latency_one"), 1);
    cycles(40);
    if (beat_count - beats != 7)
      fail($sformatf("%0d of 7 beats sent before the transfer", beat_count - beats));
    ready_percent = 0;
    send(miss, 0);
    repeat (3) send(case_address("latency_one"), 1);
    waited = 0;
    while (miss_valid !== 1'b1 && waited < 40) begin
      @(posedge clk);
      waited++;
    end
    if (miss_valid !== 1'b1)
      fail("no miss at the port before the transfer");
    cycles(6);
  endtask

  // DR-13 a core reset in mid-traffic with miss_ready high in its first cycle after the reset ends (offset 3)
  // or a cycle either side. No miss is at the port then, and the micro-op queue, reset too, returns no
  // credit. The first miss afterwards takes id 0 in its first cycle, and the first beat's credit comes back
  // in the next cycle: eight beats on the reset count and one on that credit.
  task automatic core_reset_transfer(input int offset, input logic [47:0] miss);
    int beats;
    transfer_setup(miss);
    stop_traffic();
    core_release_transfer = offset;
    core_reset(3);
    wait_ready();
    if (transfer_at < 0 || cycle <= transfer_at)
      fail("the transfer cycle after the core reset was not reached");
    if (miss_taken_at >= transfer_at)
      fail($sformatf("a miss transfer in cycle %0d, after the core reset", miss_taken_at));
    transfer_at = -1;
    ready_percent = 100;
    drain_percent = 0;
    credit_after_beat = 1'b1;
    send(case_address("latency_one"), 0);
    cycles(40);
    beats = beat_count;
    repeat (10) send(case_address("latency_one"), 1);
    cycles(80);
    if (beat_count - beats != UQ_DEPTH + 1)
      fail($sformatf("%0d beats after a core reset with one credit returned, expected %0d", beat_count - beats,
                     UQ_DEPTH + 1));
    credit_after_beat = 1'b0;
    drain_percent = 100;
    wait_idle();
  endtask

  function automatic bit offered(input string situation);
    case (situation)
      "window": return pw_valid && pw_ready === 1'b1;
      "redirect": return uq_valid !== 6'd0 && redir_valid === 1'b1;
      default: return miss_held && miss_valid === 1'b1 && miss_ready === 1'b0;
    endcase
  endfunction

  // rst_n falls about 300 ps into a cycle in which a port offers a transfer, and the four outputs must be low
  // 50 ps later, before the edge that would complete it. Callers are at a rising edge, and that cycle is
  // looked at first.
  task automatic reset_mid_cycle(input string situation);
    int waited;
    int fall_cycle;
    waited = 0;
    #(period_ns * 0.26);
    while (!offered(situation) && waited < 200) begin
      @(posedge clk);
      #(period_ns * 0.26);
      waited++;
    end
    if (!offered(situation)) begin
      fail($sformatf("%s: nothing offered at the port in %0d cycles", situation, waited));
      return;
    end

    fall_cycle = cycle;
    rst_n = 1'b0;
    #0.05;
    if (cycle != fall_cycle)
      fail($sformatf("%s: outputs checked after the edge that follows rst_n", situation));
    if (pw_ready !== 1'b0)
      fail($sformatf("%s: pw_ready %b after rst_n fell mid-cycle", situation, pw_ready));
    if (redir_valid !== 1'b0)
      fail($sformatf("%s: redir_valid %b after rst_n fell mid-cycle", situation, redir_valid));
    if (miss_valid !== 1'b0)
      fail($sformatf("%s: miss_valid %b after rst_n fell mid-cycle", situation, miss_valid));
    if (uq_valid !== 6'd0)
      fail($sformatf("%s: uq_valid %b after rst_n fell mid-cycle", situation, uq_valid));

    cycles(3);
    #(period_ns * 0.57);
    rst_n = 1'b1;
    cycles(1);
    wait_ready();
  endtask

  task automatic reset_core();
    int beats;
    logic [1:0] flags;

    // core reset in traffic
    random_traffic();
    for (int round = 0; round < 3; round++) begin
      follow(random_block(round + 1), 100000);
      cycles(140 + 41 * round);
      account_losses();
      stray_fill = 1'b1;
      core_reset(2 + round);
      wait_ready();
      cycles(1);
      stray_fill = 1'b0;
      cycles(160);
    end

    // reset during the sweep
    core_reset(2);
    cycles(30);
    core_reset(3);
    wait_ready();
    cycles(150);
    stop_traffic();
    wait_idle();

    // DR-13 credits after reset
    quiet_traffic();
    for (int i = 0; i < 10; i++)
      send(alias_base(i));
    wait_idle();
    drain_percent = 0;
    for (int i = 0; i < 10; i++)
      send(alias_base(i), 1);
    cycles(60);
    fresh_unit();
    for (int i = 0; i < 10; i++)
      send(alias_base(i));
    wait_idle();
    beats = beat_count;
    for (int i = 0; i < 10; i++)
      send(alias_base(i), 1);
    cycles(60);
    if (beat_count - beats != UQ_DEPTH)
      fail($sformatf("%0d beats sent on the credits of a reset, expected %0d", beat_count - beats, UQ_DEPTH));
    drain_percent = 100;
    wait_idle();

    // DR-8 update during core reset
    stop_traffic();
    #(period_ns * 0.31);
    rst_n = 1'b0;
    ring_write(CONFIG_DEFAULT | 10'h100);
    #(period_ns * 0.57);
    rst_n = 1'b1;
    wait_ready();
    prime_and_check(case_address("wrong_target"));
    ring_write(CONFIG_DEFAULT);
    cycles(50);
    send(case_address("wrong_target"));
    wait_idle();

    // flags after core reset
    ring_status(CONFIG_DEFAULT, flags);
    if (flags !== 2'b00)
      fail($sformatf("status flags %b after core reset", flags));

    // DR-13 transfers on miss_ready and uq_credit at the first cycle after a core reset
    for (int offset = 2; offset <= 4; offset++)
      core_reset_transfer(offset, alias_base(10 + offset));

    // reset mid-cycle with a window offered
    quiet_traffic();
    send(case_address("latency_one"));
    reset_mid_cycle("window");
    wait_idle();

    // beat and redirect
    send(case_address("wrong_target"));
    wait_idle();
    send(case_address("wrong_target"));
    reset_mid_cycle("redirect");
    wait_idle();

    // miss held at the port
    ready_percent = 0;
    send(case_address("latency_one"));
    reset_mid_cycle("miss");
    ready_percent = 100;
    wait_idle();
  endtask

  // ring reset and readback; with transfer_offset set, the transfer cycle counts from the clk cycle in
  // which the reset ends (the second clk_ring edge after rst_ring_n rises) as 1
  task automatic ring_reset(input int transfer_offset = -1);
    logic [11:0] seen;
    @(posedge clk_ring);
    #1.3;
    rst_ring_n = 1'b0;
    @(negedge clk_ring);
    ring_shift = 1'b1;
    ring_data_in = 1'b1;
    @(negedge clk_ring);
    ring_shift = 1'b0;
    ring_update = 1'b1;
    @(negedge clk_ring);
    ring_update = 1'b0;
    @(posedge clk_ring);
    #1.1;
    rst_ring_n = 1'b1;
    @(negedge clk_ring);
    ring_shift = 1'b1;
    @(posedge clk_ring);
    if (transfer_offset >= 0)
      transfer_at = cycle + int'($floor(($realtime + 10.0 - edge_time) / period_ns)) + transfer_offset;
    @(posedge clk_ring);
    config_before = config_now;
    config_now = CONFIG_DEFAULT;
    config_cycle = cycle;
    config_window = 10 + int'(10.0 / period_ns);
    ring_shift = 1'b0;
    ring_data_in = 1'b0;
    ring_exchange({2'b00, CONFIG_DEFAULT}, seen);
    if (seen !== {2'b00, CONFIG_DEFAULT})
      fail($sformatf("ring register %h after ring reset, expected %h", seen, {2'b00, CONFIG_DEFAULT}));
  endtask

  task automatic reset_ring();
    // DR-8 odd and even updates
    random_traffic();
    for (int updates = 1; updates <= 2; updates++) begin
      follow(random_block(updates), 100000);
      cycles(100);
      for (int i = 0; i < updates; i++) begin
        ring_write(CONFIG_DEFAULT | 10'h100);
        cycles(60);
      end
      ring_reset();
      cycles(100);
      stop_traffic();
      wait_idle();
      quiet_traffic();
      prime_and_check(case_address("wrong_target"));
      prime_and_check(case_address("jump_line_three"));
      random_traffic();
    end

    // DR-8 a ring reset alone in mid-traffic, with the held miss taken and one credit returned in one cycle
    // from the cycle in which the reset ends (1) to past the core's use of the defaults it sends (14)
    for (int offset = 1; offset <= 14; offset++) begin
      int beats;
      int misses;
      fresh_unit();
      transfer_setup(alias_base(offset));
      beats = beat_count;
      misses = job_tail;
      ring_reset(offset);
      cycles(60);
      if (miss_taken_at != transfer_at)
        fail($sformatf("offset %0d: miss taken in cycle %0d, miss_ready was high only in %0d", offset, miss_taken_at,
                       transfer_at));
      if (job_tail - misses != 1 || beat_count - beats != 2)
        fail($sformatf("offset %0d: %0d misses and %0d beats after a transfer in the ring reset, expected 1 and 2",
                       offset, job_tail - misses, beat_count - beats));
      transfer_at = -1;
      ready_percent = 100;
      drain_percent = 100;
      wait_idle();
    end
    random_traffic();

    // ring reset in traffic
    // The predictor keeps at most four windows open, half the window queue, so from the reset until the
    // defaults are applied and read back pw_ready may fall only for a redirect.
    window_limit = 4;
    follow(random_block(3), 100000);
    wait_hitting(16);
    accepted_in_ring_reset = 0;
    ready_watch = 1'b1;
    ring_reset();
    ready_watch = 1'b0;
    if (accepted_in_ring_reset == 0)
      fail("no window accepted during a ring reset in traffic");
    window_limit = 0;
    cycles(200);
  endtask

  task automatic flush_runs();
    logic [47:0] hits [3];
    int fresh;
    int waited;

    // flushes during hits
    quiet_traffic();
    hits[0] = case_address("latency_three");
    hits[1] = case_address("jump_line_three");
    hits[2] = case_address("latency_one");
    for (int i = 0; i < 3; i++) begin
      send(hits[i]);
      wait_idle();
    end
    for (int delay = 0; delay <= 8; delay++)
      for (int i = 0; i < 3; i++) begin
        if (delay == 0) begin
          flush_request = 1'b1;
        end else begin
          flush_after_accept = delay;
        end
        send(hits[i]);
        wait_idle();
        send(hits[i]);
        wait_idle();
      end

    // DR-9 flushes during misses
    latency_min = 5;
    latency_max = 5;
    beat_max = 1;
    stale_beats = 3;
    fresh = 0;
    for (int delay = 1; delay <= 14; delay++) begin
      flush_after_accept = delay;
      send(case_address("latency_three"));
      send(alias_base(fresh));
      wait_idle();
      send(alias_flip(fresh));
      wait_idle();
      send(alias_flip(fresh));
      send(alias_base(fresh));
      wait_idle();
      fresh++;
    end

    // two misses outstanding
    latency_min = 10;
    latency_max = 10;
    send(alias_base(fresh));
    flush_after_accept = 9;
    send(alias_base(fresh + 1));
    wait_idle();
    send(alias_flip(fresh));
    send(alias_flip(fresh + 1));
    wait_idle();
    send(alias_flip(fresh));
    send(alias_flip(fresh + 1));
    wait_idle();
    fresh += 2;

    // flush with a miss transfer
    ready_percent = 0;
    send(alias_base(fresh));
    while (miss_valid !== 1'b1)
      @(posedge clk);
    cycles(3);
    flush_with_ready = 1'b1;
    flush_request = 1'b1;
    cycles(2);
    ready_percent = 100;
    wait_idle();
    send(alias_flip(fresh));
    wait_idle();
    send(alias_flip(fresh));
    wait_idle();
    stale_beats = 0;

    // DR-18 every id retired by a flush, its stale beats, then an id taken again
    // The retired misses send their own streams in cycles f to f+8, the id that the next miss takes
    // last and split over two beats, so a design that sent that miss early would build it from them.
    fresh_unit();
    send(case_address("latency_one"));
    wait_idle();
    latency_min = 60;
    latency_max = 60;
    for (int k = 0; k < MISS_IDS; k++)
      send(alias_flip(24 + k), 0);
    waited = 0;
    while (outstanding < MISS_IDS && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (outstanding != MISS_IDS)
      fail($sformatf("%0d misses outstanding before the flush", outstanding));
    for (int k = 1; k < MISS_IDS; k++)
      plan_stream(alias_flip(24 + k), id_next + 3'(k), 4);
    plan_stream(alias_flip(24), id_next, 1);
    latency_min = 4;
    latency_max = 8;
    flush_request = 1'b1;
    send(alias_base(24), 0);
    send(case_address("latency_one"), 1);
    wait_idle();
    send(alias_base(24), 1);
    wait_idle();

    // random flushes in mixed traffic
    random_traffic();
    stale_beats = 2;
    follow(random_block(4), 100000);
    for (int i = 0; i < 10; i++) begin
      cycles(60 + $urandom_range(90));
      flush_restart = random_block($urandom_range(9));
      flush_request = 1'b1;
    end
    cycles(100);
  endtask

  task automatic config_runs();
    logic [9:0] settings [6];

    // ring changes in traffic
    random_traffic();
    settings[0] = CONFIG_DEFAULT | 10'h100;
    settings[1] = 10'h040;
    settings[2] = CONFIG_DEFAULT | 10'h005;
    settings[3] = CONFIG_DEFAULT | 10'h00f;
    settings[4] = CONFIG_DEFAULT | 10'h200;
    settings[5] = CONFIG_DEFAULT;
    follow(random_block(5), 100000);
    for (int i = 0; i < 6; i++) begin
      cycles(150);
      if (settings[i][9]) account_losses();
      ring_write(settings[i]);
    end
    cycles(150);
    stop_traffic();
    wait_idle();

    // every way disabled
    quiet_traffic();
    fresh_unit();
    for (int way = 0; way < WAYS; way++)
      send(same_set(way));
    wait_idle();
    ring_write(CONFIG_DEFAULT | 10'h03f);
    cycles(20);
    for (int way = 0; way < WAYS; way++)
      send(same_set(way), 0);
    send(alias_base(0), 0);
    wait_idle();
    ring_write(CONFIG_DEFAULT);
    cycles(20);
    for (int way = 0; way < WAYS; way++)
      send(same_set(way), 1);
    send(alias_base(0), 0);
    wait_idle();

    // DR-14 line moves ways
    fresh_unit();
    send(same_set(0), 0);
    wait_idle();
    ring_write(CONFIG_DEFAULT | 10'h001);
    cycles(20);
    send(same_set(0), 0);
    wait_idle();
    ring_write(CONFIG_DEFAULT);
    cycles(20);
    send(same_set(0), 1);
    wait_idle();
    ring_write(CONFIG_DEFAULT | 10'h002);
    cycles(20);
    send(same_set(0), 0);
    wait_idle();
    ring_write(CONFIG_DEFAULT);
    cycles(20);
    send(same_set(0), 1);
    wait_idle();

    // DR-14 one enabled way
    fresh_unit();
    ring_write(CONFIG_DEFAULT | 10'h00e);
    cycles(20);
    for (int way = 0; way < WAYS; way++) begin
      send(same_set(way), 0);
      wait_idle();
    end
    ring_write(CONFIG_DEFAULT);
    cycles(20);
    send(same_set(WAYS - 1), 1);
    wait_idle();
    for (int way = 0; way < WAYS - 1; way++) begin
      send(same_set(way), 0);
      wait_idle();
    end

    // DR-10 distinct victims
    fresh_unit();
    for (int way = 0; way < WAYS; way++)
      send(same_set(way), 0);
    wait_idle();
    for (int way = 0; way < WAYS; way++)
      send(same_set(way), 1);
    wait_idle();
    send(same_set(WAYS), 0);
    wait_idle();
    send(same_set(WAYS), 1);
    wait_idle();

    // disable bits above WAYS
    fresh_unit();
    for (int way = 0; way < WAYS; way++)
      send(same_set(way), 0);
    wait_idle();
    ring_write(CONFIG_DEFAULT | (10'h03f & ~10'((1 << WAYS) - 1)));
    cycles(60);
    for (int way = 0; way < WAYS; way++)
      send(same_set(way), 1);
    wait_idle();
    ring_write(CONFIG_DEFAULT);
  endtask

  task automatic slot_fault(input int action, input bit disable_redirect, input bit right, input int fault,
                            input int way);
    logic [1:0] flags;
    logic [9:0] setting;
    logic [47:0] address;
    int count;
    address = case_address(right ? "slot_right" : "slot_wrong");
    setting = {1'b0, disable_redirect, 2'(action), 2'b00, 4'hf & ~(4'b1 << way)};
    fresh_unit();
    ring_write(setting);
    cycles(20);
    count = sram_flip_count;
    sram_flip_care = fault_table[fault][767:512];
    sram_flip_match = fault_table[fault][511:256];
    sram_flip_mask = fault_table[fault][255:0];
    sram_flip_armed = 1'b1;
    send(address);
    wait_idle();
    if (sram_flip_count != count + 1)
      fail($sformatf("the SRAM model made no injection for fault %0d in way %0d", fault, way));
    sram_flip_armed = 1'b0;
    corrupt_valid = 1'b1;
    corrupt_key = window_number(address) * 32;
    corrupt_kind = fault == 6 ? 3 : 1;
    corrupt_flip = 48'h20;
    send(address);
    wait_idle();
    send(address);
    wait_idle();
    ring_status(setting, flags);
    if (flags !== 2'b01)
      fail($sformatf("way %0d action %0d fault %0d: status flags %b", way, action, fault, flags));
  endtask

  // DR-7 slot errors under the jump rule: fault 0 breaks slot 0, 1 slot 1 and 2 both. The window is
  // looked up unpredicted, where the jump in either slot stops it, and with the conditional branch
  // predicted, where a jump in slot 0 lies before it and a jump in slot 1 counts once slot 0 fails.
  task automatic jump_fault(input bit second, input int fault, input int action, input bit disable_redirect,
                            input int way);
    logic [1:0] flags;
    logic [9:0] setting;
    logic [47:0] address;
    int number;
    int count;
    address = case_address(second ? "jump_second" : "jump_first");
    number = window_number(address);
    setting = {1'b0, disable_redirect, 2'(action), 2'b00, 4'hf & ~(4'b1 << way)};
    fresh_unit();
    ring_write(setting);
    cycles(20);
    count = sram_flip_count;
    sram_flip_care = fault_table[8 + 3 * second + fault][767:512];
    sram_flip_match = fault_table[8 + 3 * second + fault][511:256];
    sram_flip_mask = fault_table[8 + 3 * second + fault][255:0];
    sram_flip_armed = 1'b1;
    send(address, 0);
    wait_idle();
    if (sram_flip_count != count + 1)
      fail($sformatf("the SRAM model made no injection for slot fault %0d of %s", fault,
                     second ? "jump_second" : "jump_first"));
    sram_flip_armed = 1'b0;
    corrupt_valid = 1'b1;
    corrupt_key = number * 32;
    corrupt_kind = fault == 0 ? 1 : fault == 1 ? 4 : 5;
    corrupt_flip = 48'h20;
    // under invalidate the first lookup clears the line, so the order of the two alternates
    for (int pass = 0; pass < 2; pass++) begin
      alternate_on[number] = pass[0] ^ way[0];
      send(address);
      wait_idle();
    end
    alternate_on[number] = 1'b0;
    ring_status(setting, flags);
    if (flags !== {1'b0, action != 0})
      fail($sformatf("%s slot fault %0d action %0d: status flags %b", second ? "jump_second" : "jump_first",
                     fault, action, flags));
  endtask

  // DR-7 parity errors
  task automatic parity_runs();
    logic [1:0] flags;
    logic [9:0] setting;
    logic [47:0] address;
    int count;
    address = case_address("parity");
    quiet_traffic();
    for (int action = 0; action < 3; action++)
      for (int fault = 0; fault < 5; fault++) begin
        int kind;
        kind = fault > 3 ? 2 : fault;
        setting = {fault == 4 ? 1'b1 : 1'b0, 2'(action), 6'd0};
        fresh_unit();
        ring_write(setting);
        cycles(20);
        count = sram_flip_count;
        sram_flip_care = fault_table[kind][767:512];
        sram_flip_match = fault_table[kind][511:256];
        sram_flip_mask = fault_table[kind][255:0];
        sram_flip_armed = 1'b1;
        send(address);
        wait_idle();
        if (sram_flip_count != count + 1)
          fail($sformatf("the SRAM model made no injection for fault %0d", kind));
        sram_flip_armed = 1'b0;
        corrupt_valid = 1'b1;
        corrupt_key = window_number(address) * 32 + (kind == 0 ? 0 : 11);
        corrupt_kind = kind == 0 || kind == 1 ? 0 : kind - 1;
        corrupt_flip = 48'h20;
        send(address);
        wait_idle();
        send(address);
        wait_idle();
        ring_status(setting, flags);
        if (flags !== {1'b0, action != 0})
          fail($sformatf("parity action %0d fault %0d: status flags %b", action, kind, flags));
      end
    // clearing parity_seen
    for (int clear = 0; clear < 2; clear++) begin
      fresh_unit();
      ring_write(CONFIG_DEFAULT);
      cycles(20);
      sram_flip_care = fault_table[0][767:512];
      sram_flip_match = fault_table[0][511:256];
      sram_flip_mask = fault_table[0][255:0];
      sram_flip_armed = 1'b1;
      send(address, 0);
      wait_idle();
      sram_flip_armed = 1'b0;
      corrupt_valid = 1'b1;
      corrupt_key = window_number(address) * 32;
      corrupt_kind = 0;
      send(address, 0);
      wait_idle();
      ring_status(CONFIG_DEFAULT, flags);
      if (flags !== 2'b01)
        fail($sformatf("status flags %b after a parity error", flags));
      if (clear == 0)
        ring_write(CONFIG_DEFAULT | 10'h200);
      else
        fresh_unit();
      ring_status(CONFIG_DEFAULT, flags);
      if (flags !== 2'b00)
        fail($sformatf("status flags %b after %s", flags, clear == 0 ? "status_clear" : "core reset"));
    end

    // flush in the cycle that decides a line clear
    fresh_unit();
    ring_write(CONFIG_DEFAULT);
    cycles(20);
    sram_flip_care = fault_table[0][767:512];
    sram_flip_match = fault_table[0][511:256];
    sram_flip_mask = fault_table[0][255:0];
    sram_flip_armed = 1'b1;
    send(address, 0);
    wait_idle();
    sram_flip_armed = 1'b0;
    corrupt_valid = 1'b1;
    corrupt_key = window_number(address) * 32;
    corrupt_kind = 0;
    flush_after_accept = 3;
    send(address);
    wait_idle();
    ring_status(CONFIG_DEFAULT, flags);
    if (flags !== 2'b00)
      fail($sformatf("status flags %b after a flushed lookup of a bad line", flags));
    send(address, 0);
    wait_idle();
    ring_status(CONFIG_DEFAULT, flags);
    if (flags !== 2'b01)
      fail($sformatf("status flags %b: the flushed clear was made", flags));

    // slot errors in each way
    // way disable steers each fill into the one enabled way. variants 0 to 3 break slot 0 under both predictions
    // and redirect settings, 4 and 5 break slot 1, and 6 breaks slot 0 with invalidation on
    for (int way = 0; way < WAYS; way++)
      for (int variant = 0; variant < 7; variant++)
        slot_fault(variant == 6 ? 2 : 1, variant[0], variant < 4 && variant[1],
                   variant < 4 ? 4 + variant[1] : variant < 6 ? 6 : 4, way);

    // DR-7 slot errors with the unpredicted-jump rule, and errors in both slots at once
    for (int second = 0; second < 2; second++)
      for (int fault = 0; fault < 3; fault++)
        for (int action = 0; action < 3; action++)
          for (int disable_redirect = 0; disable_redirect < 2; disable_redirect++)
            jump_fault(second[0], fault, action, disable_redirect[0], (fault + action + second) % WAYS);

    // DR-25, DR-37, DR-40 a mark bit flipped in a marked line, bit 253 and micro-op 0's parity bit flipped
    // together, and bit 252 set in an unmarked line 1, which must not end the window
    for (int action = 0; action < 3; action++)
      for (int fault = 14; fault < 17; fault++) begin
        address = case_address(fault == 16 ? "cross_1" : "cross_0");
        setting = {2'b00, 2'(action), 6'd0};
        fresh_unit();
        ring_write(setting);
        cycles(20);
        count = sram_flip_count;
        sram_flip_care = fault_table[fault][767:512];
        sram_flip_match = fault_table[fault][511:256];
        sram_flip_mask = fault_table[fault][255:0];
        sram_flip_armed = 1'b1;
        send(address, 0);
        wait_idle();
        if (sram_flip_count != count + 1)
          fail($sformatf("the SRAM model made no injection for end mark fault %0d", fault));
        sram_flip_armed = 1'b0;
        corrupt_valid = 1'b1;
        corrupt_key = window_number(address) * 32;
        corrupt_kind = fault == 16 ? 0 : 6;
        send(address);
        wait_idle();
        send(address);
        wait_idle();
        ring_status(setting, flags);
        if (flags !== {1'b0, action != 0})
          fail($sformatf("parity action %0d: status flags %b after end mark fault %0d", action, flags, fault));
      end

    // micro-op 5 of line 1
    address = case_address("parity");
    for (int action = 0; action < 3; action++) begin
      setting = {2'b00, 2'(action), 6'd0};
      fresh_unit();
      ring_write(setting);
      cycles(20);
      count = sram_flip_count;
      sram_flip_care = fault_table[7][767:512];
      sram_flip_match = fault_table[7][511:256];
      sram_flip_mask = fault_table[7][255:0];
      sram_flip_armed = 1'b1;
      send(address);
      wait_idle();
      if (sram_flip_count != count + 1)
        fail("the SRAM model made no injection in micro-op 5");
      sram_flip_armed = 1'b0;
      corrupt_valid = 1'b1;
      corrupt_key = window_number(address) * 32;
      corrupt_kind = 0;
      send(address);
      wait_idle();
      send(address);
      wait_idle();
      ring_status(setting, flags);
      if (flags !== {1'b0, action != 0})
        fail($sformatf("parity action %0d: status flags %b after a micro-op 5 error", action, flags));
    end

    // DR-19 line clear from a row that a fill has changed since
    // Ways 0 to 2 take the first, second and victim windows, and the parity window's two lines go to
    // way 3 and way 0, which leaves the pseudo-LRU on way 2. The two-line miss then replaces the victim
    // while the parity window waits behind it with its bad line 2, so a clear from the held row would
    // put the victim's tag back over the miss's micro-ops.
    fresh_unit();
    ring_write(CONFIG_DEFAULT);
    cycles(20);
    send(case_address("clear_first"), 0);
    wait_idle();
    send(case_address("clear_second"), 0);
    wait_idle();
    send(case_address("clear_victim"), 0);
    wait_idle();
    count = sram_flip_count;
    sram_flip_care = fault_table[1][767:512];
    sram_flip_match = fault_table[1][511:256];
    sram_flip_mask = fault_table[1][255:0];
    sram_flip_armed = 1'b1;
    send(address, 0);
    wait_idle();
    if (sram_flip_count != count + 1)
      fail("the SRAM model made no injection in line 2");
    sram_flip_armed = 1'b0;
    corrupt_valid = 1'b1;
    corrupt_key = window_number(address) * 32 + 11;
    corrupt_kind = 0;
    beat_min = 2;
    beat_max = 2;
    send(case_address("clear_miss"), 0);
    send(address, 1);
    wait_idle();
    beat_min = 1;
    beat_max = 4;
    send(case_address("clear_victim"), 0);
    wait_idle();
  endtask

  task automatic line_runs();
    logic [47:0] rules [9];

    // DR-1 consecutive two-line windows
    quiet_traffic();
    send(case_address("pair_first"));
    send(case_address("pair_second"));
    wait_idle();
    for (int i = 0; i < 8; i++) begin
      send(case_address("pair_first"), 2);
      send(case_address("pair_second"), 2);
    end
    wait_idle();

    // DR-3 jump past a phantom end
    send(case_address("jump_after_phantom"));
    send(case_address("phantom"));
    wait_idle();
    alternate_on[window_number(case_address("jump_after_phantom"))] = 1'b1;
    alternate_on[window_number(case_address("phantom"))] = 1'b1;
    send(case_address("jump_after_phantom"), 1);
    wait_idle();
    send(case_address("phantom"), 1);
    wait_idle();
    alternate_on[window_number(case_address("jump_after_phantom"))] = 1'b0;
    alternate_on[window_number(case_address("phantom"))] = 1'b0;

    // hit rules, both redirect settings
    rules[0] = case_address("latency_one");
    rules[1] = case_address("latency_two");
    rules[2] = case_address("latency_three");
    rules[3] = case_address("jump_line_three");
    rules[4] = case_address("wrong_target");
    rules[5] = case_address("indirect");
    rules[6] = case_address("parity");
    rules[7] = case_address("preread_miss");
    rules[8] = case_address("three_branches");
    for (int disable_redirect = 0; disable_redirect < 2; disable_redirect++) begin
      ring_write(disable_redirect ? CONFIG_DEFAULT | 10'h100 : CONFIG_DEFAULT);
      cycles(60);
      for (int i = 0; i < 9; i++)
        send(rules[i]);
      wait_idle();
      for (int i = 0; i < 9; i++) begin
        send(rules[i]);
        wait_idle();
      end
    end
    ring_write(CONFIG_DEFAULT);
    cycles(60);

    // two cuts and a third line opened by one beat
    beat_min = 3;
    beat_max = 3;
    send(case_address("two_cuts"), 0);
    wait_idle();
    send(case_address("two_cuts"), 3);
    wait_idle();
    beat_first = 2;
    beat_min = 4;
    beat_max = 4;
    send(case_address("third_at_four"), 0);
    wait_idle();
    send(case_address("third_at_four"), 3);
    wait_idle();
    beat_first = 0;
    beat_min = 1;
    beat_max = 4;

    // cut before the first micro-op of a beat when the beat before ended on a branch
    beat_min = 4;
    beat_max = 4;
    send(case_address("cut_after_branch"), 0);
    wait_idle();
    send(case_address("cut_after_branch"), 2);
    wait_idle();
    send(case_address("cut_after_single"), 0);
    wait_idle();
    send(case_address("cut_after_single"), 2);
    wait_idle();
    beat_min = 1;
    beat_max = 4;

    // an instruction of seven micro-ops ends storage
    send(case_address("long_instruction"), 0);
    wait_idle();
    send(case_address("long_instruction"), 1);
    wait_idle();
    send(case_address("long_instruction"), 1);
    send(case_address("long_instruction") + 48'd4, 0);
    send(case_address("long_instruction") + 48'd11, 0);
    wait_idle();
    send(case_address("long_instruction") + 48'd11, 1);
    wait_idle();

    // single-bit tag aliases
    for (int b = 0; b < 37; b++)
      send(alias_base(b));
    wait_idle();
    for (int b = 0; b < 37; b++)
      send(alias_flip(b), 0);
    wait_idle();
    for (int b = 0; b < 37; b++) begin
      send(alias_base(b), 1);
      send(alias_flip(b), 1);
    end
    wait_idle();

    // wrong target from way 2
    fresh_unit();
    send(alias_base(14), 0);
    send(alias_flip(14), 0);
    wait_idle();
    send(case_address("wrong_target"), 0);
    wait_idle();
    send(case_address("wrong_target"), 1);
    wait_idle();
  endtask

  task automatic order_runs();
    logic [1:0] flags;
    string primed [6] = '{"wrong_target", "jump_line_three", "pair_first", "pair_second", "latency_two",
                          "latency_one"};
    string pattern = "HHHMHHHMHHMMHHHH";
    int beats;
    int misses;
    int misses_sent;
    int waited;

    // DR-4 miss, hit, miss
    quiet_traffic();
    send(case_address("latency_three"));
    send(case_address("jump_line_three"));
    wait_idle();
    latency_min = 12;
    latency_max = 16;
    beat_max = 2;
    drain_percent = 0;
    send(alias_base(0), 0);
    send(case_address("latency_three"), 3);
    send(alias_base(1), 0);
    send(case_address("latency_three"), 3);
    cycles(80);
    drain_percent = 100;
    wait_idle();

    // DR-5 redirect while held
    drain_percent = 0;
    send(alias_base(2), 0);
    send(case_address("latency_three"), 3);
    send(case_address("jump_line_three"), 3);
    send(case_address("latency_two"));
    cycles(80);
    drain_percent = 100;
    wait_idle();

    // DR-16 credits withheld across misses and their fills
    send(case_address("latency_one"));
    wait_idle();
    drain_percent = 0;
    beats = beat_count;
    misses = job_tail;
    // the last two misses follow the eighth beat, so their fills arrive with no credit left
    misses_sent = 0;
    for (int i = 0; i < pattern.len(); i++)
      if (pattern[i] == "M") begin
        send(alias_base(3 + misses_sent), 0);
        misses_sent++;
      end else begin
        send(case_address("latency_one"), 1);
      end
    waited = 0;
    while (waited < 400 && (job_tail - misses < 4 || job_head != job_tail)) begin
      @(posedge clk);
      waited++;
    end
    cycles(40);
    if (job_tail - misses != 4 || job_head != job_tail)
      fail($sformatf("%0d of 4 misses sent and %0d open with the credits withheld", job_tail - misses,
                     job_tail - job_head));
    if (beat_count - beats != UQ_DEPTH)
      fail($sformatf("%0d beats sent without a returned credit, expected %0d", beat_count - beats, UQ_DEPTH));
    drain_percent = 100;
    wait_idle();
    if (beat_count - beats != 12)
      fail($sformatf("%0d of 12 beats sent once the credits returned", beat_count - beats));

    // DR-17 windows accepted up to the cycle of redir_valid
    // The redirecting window enters an empty unit, so the fourth window is accepted in the cycle
    // before redir_valid and the fifth, on the new path, is refused while it is high.
    foreach (primed[i]) begin
      send(case_address(primed[i]));
      wait_idle();
    end
    for (int variant = 0; variant < 4; variant++) begin
      int discards;
      int refused;
      int delivered;
      discards = late_discards;
      refused = refused_in_redirect;
      delivered = new_path_beats;
      send(case_address(variant[0] ? "jump_line_three" : "wrong_target"));
      send(case_address("pair_first"));
      send(case_address("pair_second"));
      send(variant[1] ? alias_flip(3 + variant) : case_address("latency_two"));
      send(case_address("latency_one"), 1);
      wait_idle();
      if (late_discards != discards + 1 || refused_in_redirect != refused + 1 || new_path_beats != delivered + 1)
        fail($sformatf("redirect variant %0d: %0d discarded from the cycle before, %0d refused, %0d beats after",
                       variant, late_discards - discards, refused_in_redirect - refused, new_path_beats - delivered));
    end

    // DR-6 fills against the pre-read
    for (int variant = 0; variant < 12; variant++) begin
      fresh_unit();
      quiet_traffic();
      send(case_address("wrong_target"));
      send(case_address("latency_one"));
      wait_idle();
      latency_min = 1 + variant / 4;
      latency_max = latency_min;
      beat_max = 1 + variant % 4;
      follow(case_address("preread_miss"), 30);
      wait_idle();
      send(case_address("latency_one"), 1);
      send(case_address("preread_miss"), 3);
      wait_idle();
    end

    // lines written after the pre-read of their set, behind two re-reads
    for (int variant = 0; variant < 4; variant++) begin
      fresh_unit();
      quiet_traffic();
      send(case_address("wrong_target"), 0);
      wait_idle();
      latency_min = 2 + variant;
      latency_max = latency_min;
      beat_min = 4;
      beat_max = 4;
      send(alias_base(9), 0);
      send(alias_base(8), 0);
      send(alias_flip(9), 0);
      send(alias_flip(8), 0);
      send(case_address("latency_one"), 0);
      send(case_address("wrong_target"), 1);
      wait_idle();
      ring_status(CONFIG_DEFAULT, flags);
      if (flags[1] !== 1'b0)
        fail("line_dropped set by misses behind re-reads");
      send(case_address("latency_one"), 1);
      wait_idle();
    end
  endtask

  // DR-12 back-to-back one-beat misses
  task automatic fill_runs();
    logic [1:0] flags;
    quiet_traffic();
    latency_min = 0;
    latency_max = 1;
    for (int b = 0; b < 37; b++)
      send(alias_base(b), 0);
    wait_idle();
    for (int b = 0; b < 37; b++)
      send(alias_base(b), 1);
    wait_idle();
    ring_status(CONFIG_DEFAULT, flags);
    if (flags[1] !== 1'b0)
      fail("line_dropped set by one-beat misses");

    // misses between hits
    for (int b = 0; b < 37; b++) begin
      send(alias_flip(b), 0);
      send(alias_base(b), 1);
    end
    wait_idle();
    for (int b = 0; b < 37; b++)
      send(alias_flip(b), 1);
    wait_idle();
    ring_status(CONFIG_DEFAULT, flags);
    if (flags[1] !== 1'b0)
      fail("line_dropped set by misses between hits");

    // a fill to the set of a miss between read and compare, then one to another set
    beat_min = 2;
    beat_max = 2;
    latency_min = 2;
    latency_max = 2;
    for (int delay = 0; delay < 12; delay++) begin
      fresh_unit();
      send(alias_base(20), 0);
      send(alias_base(21), 0);
      cycles(delay);
      send(alias_flip(20), 0);
      wait_idle();
      send(alias_base(20), 1);
      send(alias_flip(20), 1);
      send(alias_base(21), 1);
      wait_idle();
    end
    beat_min = 1;
    beat_max = 4;

    // eight misses outstanding
    fresh_unit();
    latency_min = 40;
    latency_max = 40;
    junk_percent = 20;
    for (int b = 0; b < 12; b++)
      send(alias_flip(b), 0);
    wait_idle();
    for (int b = 0; b < 12; b++)
      send(alias_flip(b), 1);
    wait_idle();
    junk_percent = 0;

    // DR-21 lookup into an empty unit while built lines wait to be written
    // The window that misses leaves both of its lines in the line buffers at its fill_last, and the
    // three-line window is released 1 to 5 cycles later, across both writes.
    for (int variant = 0; variant < 10; variant++) begin
      logic [47:0] hit;
      int lines;
      hit = case_address(variant < 5 ? "latency_three" : "jump_line_three");
      fresh_unit();
      quiet_traffic();
      send(hit, 0);
      wait_idle();
      beat_min = 4;
      beat_max = 4;
      send(case_address("two_waiting"), 0);
      while (script_head != script_tail)
        @(posedge clk);
      script_open_at = CYCLE_LIMIT;
      release_delay = variant % 5;
      lines = probes;
      send(hit, 3);
      wait_idle();
      script_open_at = 0;
      if (probes - lines != 3)
        fail($sformatf("%0d lines timed of a window sent %0d cycles after a fill_last", probes - lines,
                       variant % 5 + 1));
    end
    beat_min = 1;
    beat_max = 4;

    // DR-21 lookups behind older work while a built line waits
    // The missed window is sent again behind six lines of hits, which pass stage C one a cycle at most and
    // not before the cycle after its fill_last, so its own lookup comes at least five cycles after that beat.
    // The line is written by then, even when a lookup into an empty unit has taken the first write cycle,
    // and the window must hit. Two more hits follow it to keep the queue issuing up to its lookup.
    for (int variant = 0; variant < 12; variant++) begin
      logic [47:0] refetch;
      int misses;
      int beats;
      refetch = alias_base(20 + variant);
      fresh_unit();
      quiet_traffic();
      send(case_address("latency_one"), 0);
      send(case_address("latency_three"), 0);
      wait_idle();

      latency_min = 6 + variant % 4;
      latency_max = latency_min;
      misses = job_tail;
      beats = beat_count;
      send(refetch, 0);
      if (variant < 4) begin
        repeat (6) send(case_address("latency_one"), 1);
      end else if (variant < 8) begin
        send(case_address("latency_three"), 3);
        send(case_address("latency_three"), 3);
      end else begin
        send(case_address("latency_three"), 3);
        repeat (3) send(case_address("latency_one"), 1);
      end
      send(refetch, 1);
      repeat (2) send(case_address("latency_one"), 1);
      wait_idle();
      if (job_tail - misses != 1 || beat_count - beats != 9)
        fail($sformatf("variant %0d: %0d misses and %0d beats, expected 1 and 9, with %h sent again behind hits",
                       variant, job_tail - misses, beat_count - beats, refetch));
    end

    // DR-21 two lines merged back to back behind older work
    // One beat in cycle t completes both lines of the missed window. The hit of k lines behind it delivers
    // from t+2 and leaves stage C in t+1+k, when the window is issued again. The first line is written at the
    // end of t+3. With k of 3 the unit stays busy, the second line is written at the end of t+4 and the lookup
    // waits for it. With k of 2 the lookup meets an idle unit in t+4 and goes ahead of the second line, and
    // with k of 1 it reads in t+2, before either write. The window therefore hits k-1 lines.
    for (int lines = 1; lines <= 3; lines++) begin
      logic [47:0] refetch;
      logic [47:0] blocker;
      int misses;
      int beats;
      refetch = case_address("two_waiting");
      blocker = case_address(lines == 1 ? "latency_one" : lines == 2 ? "latency_two" : "latency_three");
      fresh_unit();
      quiet_traffic();
      send(blocker, 0);
      wait_idle();

      latency_min = 8;
      latency_max = 8;
      beat_min = 4;
      beat_max = 4;
      misses = job_tail;
      beats = beat_count;
      send(refetch, 0);
      send(blocker, lines);
      send(refetch, lines - 1);
      wait_idle();
      if (job_tail - misses != (lines == 3 ? 1 : 2) || beat_count - beats != 2 * lines - 1)
        fail($sformatf("%0d misses and %0d beats with %h sent again behind a hit of %0d lines, expected %0d and %0d",
                       job_tail - misses, beat_count - beats, refetch, lines, lines == 3 ? 1 : 2, 2 * lines - 1));
    end
    beat_min = 1;
    beat_max = 4;

    // mixed traffic, fast fills
    random_traffic();
    latency_min = 0;
    latency_max = 2;
    gap_percent = 0;
    follow(random_block(6), 100000);
    cycles(1200);
  endtask

  task automatic random_runs();
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    random_traffic();
    stale_beats = 2;
    follow(random_block(seed % 10), 100000);
    for (int i = 0; i < 14; i++) begin
      cycles(120 + $urandom_range(120));
      case ($urandom_range(3))
        0: begin
          flush_restart = random_block($urandom_range(9));
          flush_request = 1'b1;
        end
        1: ring_write(config_now ^ 10'h100);
        2: begin
          drain_percent = 0;
          cycles(30);
          drain_percent = 80;
        end
        default: ready_percent = 40 + $urandom_range(60);
      endcase
    end
    cycles(100);
  endtask

  // crossing instructions
  int reset_point = -1;
  int reset_delay = 0;

  task automatic reset_here(input int point);
    if (point != reset_point) return;
    cycles(reset_delay);
    core_reset(3);
    wait_ready();
  endtask

  // the bytes of the crossing instruction in the window before it
  function automatic logic [47:0] crossing_bytes(input logic [47:0] window);
    return window + 48'(window_last[window_number(window)] + 1);
  endfunction

  // DR-20, DR-25 and DR-34 to DR-36, DR-41 a window whose last instruction is followed by one that crosses its
  // end: the miss closed by an empty beat (after a line of six micro-ops in cross_1 and cross_2), the marked line
  // hit with no miss, the next window missed and hit from offset 0, fetches into the crossing bytes, cause 0
  // past the marked line with redirects on and off, and the predictor following
  task automatic crossing_pair(input int k);
    logic [47:0] first;
    logic [47:0] second;
    int number;
    first = case_address($sformatf("cross_%0d", k));
    second = first + 48'd32;
    number = window_number(first);
    send(first, 0);
    reset_here(1);
    wait_idle();
    send(first);
    send(second);
    reset_here(2);
    wait_idle();
    send(second);
    send(crossing_bytes(first), 0);
    reset_here(3);
    send(crossing_bytes(first), 0);
    if (window_last[number] < 30)
      send(crossing_bytes(first) + 48'd1, 0);
    wait_idle();
    alternate_on[number] = 1'b1;
    send(first);
    wait_idle();
    follow(first, 9);
    reset_here(4);
    wait_idle();
    ring_write(CONFIG_DEFAULT | 10'h100);
    cycles(20);
    send(first);
    send(second);
    wait_idle();
    ring_write(CONFIG_DEFAULT);
    cycles(20);
    alternate_on[number] = 1'b0;
    follow(first, 9);
    wait_idle();
  endtask

  // DR-20, DR-39 a flush during a stream that is one empty beat, with that beat sent again under the retired
  // id up to 8 cycles after the flush, and a new miss afterwards
  task automatic empty_flush(input logic [47:0] address, input int delay, input logic [47:0] fresh);
    int waited;
    logic [2:0] retired;
    latency_min = 30;
    latency_max = 30;
    send(address, 0);
    waited = 0;
    while (outstanding == 0 && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    retired = id_next - 3'd1;
    if (reset_point == 5) begin
      reset_here(5);
    end else begin
      flush_request = 1'b1;
      cycles(1 + delay);
      plan_stream(address, retired, 4);
    end
    latency_min = 4;
    latency_max = 8;
    send(fresh, 0);
    wait_idle();
    send(fresh, 1);
    send(address, 0);
    wait_idle();
  endtask

  // DR-18 eight streams of one empty beat flushed, their beats under every retired id, and an id taken again
  task automatic empty_flush_all();
    logic [47:0] empties [8];
    int waited;
    for (int k = 0; k < 6; k++)
      empties[k] = crossing_bytes(case_address($sformatf("cross_%0d", k)));
    empties[6] = case_address("cross_0") + 48'd29;
    empties[7] = case_address("cross_2") + 48'd31;
    fresh_unit();
    send(case_address("latency_one"));
    wait_idle();
    latency_min = 60;
    latency_max = 60;
    foreach (empties[k])
      send(empties[k], 0);
    waited = 0;
    while (outstanding < MISS_IDS && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (outstanding != MISS_IDS)
      fail($sformatf("%0d empty streams outstanding before the flush", outstanding));
    foreach (empties[k])
      plan_stream(empties[k], id_next + 3'(k), 1);
    latency_min = 4;
    latency_max = 8;
    flush_request = 1'b1;
    send(alias_base(30), 0);
    send(case_address("latency_one"), 1);
    wait_idle();
    send(alias_base(30), 1);
    wait_idle();
  endtask

  task automatic crossing_runs();
    // every pair, then each again with a core reset at each point
    quiet_traffic();
    for (int k = 0; k < 6; k++)
      crossing_pair(k);
    for (int point = 1; point <= 4; point++)
      for (int k = 0; k < 6; k += 2) begin
        fresh_unit();
        reset_point = point;
        reset_delay = 1 + (3 * k + point) % 9;
        crossing_pair(k + point % 2);
        reset_point = -1;
      end

    // DR-20, DR-38 branches to a crossing instruction, predicted and as a cause 1 redirect
    fresh_unit();
    for (int round = 0; round < 2; round++) begin
      follow(case_address("to_cross"), 12);
      if (round == 1) reset_here(6);
      wait_idle();
      follow(case_address("jump_to_cross"), 12);
      wait_idle();
      reset_point = 6;
      reset_delay = 7;
    end
    reset_point = -1;

    // DR-39 a flush during an empty stream, and a flush or reset before the empty beat that closes a line
    for (int delay = 0; delay <= 8; delay++) begin
      fresh_unit();
      empty_flush(crossing_bytes(case_address($sformatf("cross_%0d", delay % 6))), delay, alias_base(delay));
    end
    reset_point = 5;
    for (int k = 0; k < 3; k++) begin
      fresh_unit();
      empty_flush(crossing_bytes(case_address($sformatf("cross_%0d", k))), 0, alias_base(10 + k));
    end
    reset_point = -1;
    empty_flush_all();
    close_gap = 6;
    beat_max = 1;
    for (int delay = 1; delay <= 18; delay++) begin
      logic [47:0] first;
      first = case_address($sformatf("cross_%0d", delay % 6));
      fresh_unit();
      latency_min = 4;
      latency_max = 4;
      if (delay % 3 == 0) begin
        send(first, 0);
        reset_point = 7;
        reset_delay = delay;
        reset_here(7);
        reset_point = -1;
      end else begin
        flush_after_accept = delay;
        send(first, 0);
      end
      wait_idle();
      send(first);
      wait_idle();
      send(first);
      wait_idle();
    end
    close_gap = 0;
    beat_max = 4;

    // crossing code in mixed traffic
    random_traffic();
    close_gap = 2;
    follow(random_block(7), 100000);
    cycles(1500);
    close_gap = 0;
  endtask

  task automatic run_test();
    if (test == "workload") workload();
    else if (test == "reset_core") reset_core();
    else if (test == "reset_ring") reset_ring();
    else if (test == "flush") flush_runs();
    else if (test == "config") config_runs();
    else if (test == "parity") parity_runs();
    else if (test == "lines") line_runs();
    else if (test == "order") order_runs();
    else if (test == "fills") fill_runs();
    else if (test == "random") random_runs();
    else if (test == "crossing") crossing_runs();
    else fail($sformatf("no test named '%s'", test));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    trace = $test$plusargs("trace");
    // both resets fall after time 0, so that their asynchronous assertion is seen as an edge
    #0.5;
    rst_ring_n = 1'b0;
    rst_n = 1'b0;
    load_program();
    #35.0;
    rst_ring_n = 1'b1;
    cycles(3);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    wait_ready();
    cycles(2);

    run_test();

    stop_traffic();
    wait_idle();
    if (book_head != book_tail)
      fail("windows left in the unit at the end");
    account_losses();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
