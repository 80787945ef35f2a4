`timescale 1ns/1ps

package uoc_tb_pkg;

  // sram fault injection
  // the SRAM model stores the first write that equals sram_flip_match on the care bits XOR
  // sram_flip_mask, then disarms and counts. Matching on content picks one line of one way
  // without naming an instance inside the design.
  bit           sram_flip_armed = 1'b0;
  logic [255:0] sram_flip_care  = '0;
  logic [255:0] sram_flip_match = '0;
  logic [255:0] sram_flip_mask  = '0;
  int unsigned  sram_flip_count = 0;

endpackage
