module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic open_latch;
  always_latch if (!CLK) open_latch = ENA | SE;
  assign GCLK = CLK & open_latch;
endmodule

module DFFASRHQNx1_ASAP7_75t_L (input logic CLK, input logic D, input logic RESETN, input logic SETN, output logic QN);
  logic q;
  always_ff @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) q <= 1'b0;
    else if (!SETN) q <= 1'b1;
    else q <= D;
  assign QN = ~q;
endmodule
