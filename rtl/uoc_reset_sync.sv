module uoc_reset_sync #(
  parameter bit PORT_COPY = 1'b0
) (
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

  // A copy of the second stage gates the handshake outputs, which must fall
  // as soon as the reset is asserted. It keeps their output paths off the
  // reset tree, and it samples the same settled first stage, so it matches
  // rst_n. It is not bypassed in scan_mode, so that the static test pin has
  // no path to the outputs. With rst_n held inactive it reads 1 from the
  // second edge.
  if (PORT_COPY) begin : g_port
    DFFASRHQNx1_ASAP7_75t_L u_port (
      .CLK(clk),
      .D(first_n),
      .RESETN(1'b1),
      .SETN(rst_async_n),
      .QN(port_rst_n)
    );
  end else begin : g_shared
    assign port_rst_n = rst_n;
  end

endmodule
