module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  import uoc_tb_pkg::*;

  logic [255:0] memory [64];

  // random contents, since the design must not read a row before it writes it
  initial begin
    for (int row = 0; row < 64; row++) begin
      for (int word = 0; word < 8; word++) begin
        memory[row][32*word +: 32] = $urandom;
      end
    end
  end

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      // blocking, so that another macro written on the same edge sees the flip taken
      if (sram_flip_armed && ((wd_in & sram_flip_care) == (sram_flip_match & sram_flip_care))) begin
        memory[addr_in] <= wd_in ^ sram_flip_mask;
        /* verilator lint_off BLKSEQ */
        sram_flip_armed = 1'b0;
        sram_flip_count = sram_flip_count + 1;
        /* verilator lint_on BLKSEQ */
      end else begin
        memory[addr_in] <= wd_in;
      end
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
