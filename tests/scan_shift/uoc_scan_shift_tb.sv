`timescale 1ns/1ps

module uoc_scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int WATCH = 40;

  logic clk = 1'b0;
  logic clk_ring = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  uoc dut (
    .clk(clk),
    .clk_ring(clk_ring),
    .rst_n(1'b1),
    .rst_ring_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pw_valid(1'b0),
    .pw_addr('0),
    .pw_start('0),
    .pw_end('0),
    .pw_taken(1'b0),
    .pw_target('0),
    .pw_flush(1'b0),
    .fill_valid('0),
    .fill_uop('0),
    .fill_offset('0),
    .fill_kind('0),
    .fill_target('0),
    .fill_last(1'b0),
    .fill_id('0),
    .miss_ready(1'b0),
    .uq_credit(1'b0),
    .ring_data_in(1'b0),
    .ring_shift(1'b0),
    .ring_update(1'b0)
  );

  `include "chains.svh"

  localparam int STEPS = LONGEST + WATCH;

  // bit shifted into each chain at each step
  logic pattern [CHAINS][STEPS];

  int chain_errors [CHAINS];
  int flop_errors;
  int outputs_checked;
  int flops_checked;

  // every SDFHx1 stage drives the next from QN, so a bit that has passed
  // through n stages reads inverted when n is odd
  function automatic logic expected(int chain, int stages, int step);
    return pattern[chain][step - stages + 1] ^ logic'(stages % 2);
  endfunction

  task automatic check_flop(int chain, int position, int step, logic value, string name);
    flops_checked++;
    if (value !== expected(chain, position + 1, step)) begin
      flop_errors++;
      if (flop_errors <= 10) begin
        $display("chain %0d position %0d (%s): QN %b after step %0d, expected %b", chain, position, name, value, step,
                 expected(chain, position + 1, step));
      end
    end
  endtask

  initial begin
    int failed;
    for (int c = 0; c < CHAINS; c++) begin
      chain_errors[c] = 0;
      for (int n = 0; n < STEPS; n++) begin
        pattern[c][n] = logic'($urandom_range(1));
      end
    end
    flop_errors = 0;
    outputs_checked = 0;
    flops_checked = 0;

    // shift both clocks together at 10 ns
    for (int n = 0; n < STEPS; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern[c][n];
      end
      #4 clk = 1'b1;
      clk_ring = 1'b1;
      #5 clk = 1'b0;
      clk_ring = 1'b0;
      #1;

      for (int c = 0; c < CHAINS; c++) begin
        if (n >= chain_length(c) - 1) begin
          outputs_checked++;
          if (scan_out[c] !== expected(c, chain_length(c), n)) begin
            chain_errors[c]++;
            if (chain_errors[c] <= 3) begin
              $display("chain %0d: scan_out %b after step %0d, expected %b (bit of step %0d through %0d stages)", c,
                       scan_out[c], n, expected(c, chain_length(c), n), n - chain_length(c) + 1, chain_length(c));
            end
          end
        end
      end
      if (n >= LONGEST) begin
        check_flops(n);
      end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_errors[c] != 0) begin
        $display("chain %0d: %0d wrong scan_out samples", c, chain_errors[c]);
        failed++;
      end
    end
    $display("%0d scan_out samples and %0d flop samples checked", outputs_checked, flops_checked);
    if (failed == 0 && flop_errors == 0) begin
      $display("SCAN-SHIFT PASS: %0d chains shift with the lengths and order of the chain table", CHAINS);
      $finish;
    end
    $display("SCAN-SHIFT FAIL: %0d broken chains, %0d wrong flop samples", failed, flop_errors);
    $fatal(1);
  end

endmodule
