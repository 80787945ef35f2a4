module uoc_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_n,
  output logic port_rst_n
);

  logic first_n;
  logic second_n;

  // the kit flop has only an inverted output, so the first stage is cleared
  // and the second is set, which gives a low output in reset without an inverter
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK(clk),
    .D(1'b1),
    .RESETN(rst_async_n),
    .SETN(1'b1),
    .QN(first_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK(clk),
    .D(first_n),
    .RESETN(1'b1),
    .SETN(rst_async_n),
    .QN(second_n)
  );

  assign rst_n = scan_mode ? rst_async_n : second_n;

  // The second stage also gates the handshake outputs, which must fall as
  // soon as the reset is asserted, since rst_n sets it asynchronously. This
  // output is taken ahead of the scan_mode bypass, so that the static test
  // pin has no path to the outputs, and it has no flop of its own, so that
  // the first stage feeds the second alone. With rst_n held inactive it
  // reads 1 from the second edge.
  assign port_rst_n = second_n;

endmodule
