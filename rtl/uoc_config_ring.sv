module uoc_config_ring (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clk_ring,
  input  logic       ring_rst_n,
  input  logic       ring_data_in,
  input  logic       ring_shift,
  input  logic       ring_update,
  output logic       ring_data_out,
  output logic [5:0] cfg_way_disable,
  output logic [1:0] cfg_parity_action,
  output logic       cfg_redirect_disable,
  output logic       cfg_ready,
  input  logic       parity_error,
  input  logic       line_dropped
);

  localparam logic [11:0] RING_DEFAULT = 12'h080;

  logic [11:0] ring_register;
  logic [9:0] shadow;
  logic update_toggle;
  logic send_pending;
  logic request_ring;
  logic [1:0] status_ring;
  logic config_request;
  logic parity_seen;
  logic dropped_seen;
  logic toggle_core;
  logic toggle_seen;
  logic apply;
  logic resend;
  logic take;

  // ring side
  uoc_sync #(.WIDTH(1)) u_request_sync (
    .clk(clk_ring),
    .rst_n(ring_rst_n),
    .d(config_request),
    .q(request_ring)
  );

  uoc_sync #(.WIDTH(2)) u_status_sync (
    .clk(clk_ring),
    .rst_n(ring_rst_n),
    .d({dropped_seen, parity_seen}),
    .q(status_ring)
  );

  assign apply = ring_update & ~ring_shift;
  assign resend = send_pending | request_ring;

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      ring_register <= RING_DEFAULT;
    end else if (ring_shift) begin
      ring_register <= {ring_data_in, ring_register[11:1]};
    end else if (ring_update) begin
      ring_register[11:10] <= status_ring;
    end
  end

  assign ring_data_out = ring_register[0];

  // the shadow keeps its setting through a ring reset and takes the defaults
  // with the send that ends it. the toggle returns to 0 in the reset, which the
  // core may take as a send of the setting it already has. a resend carries
  // status_clear low, so the sticky flags are cleared once for each update.
  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      shadow[9] <= 1'b0;
    end else if (send_pending) begin
      shadow <= RING_DEFAULT[9:0];
    end else if (apply) begin
      shadow <= ring_register[9:0];
    end else if (resend) begin
      shadow[9] <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      update_toggle <= 1'b0;
      send_pending <= 1'b1;
    end else begin
      update_toggle <= update_toggle ^ (apply | resend);
      send_pending <= 1'b0;
    end
  end

  // core side
  uoc_sync #(.WIDTH(1)) u_toggle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(update_toggle),
    .q(toggle_core)
  );

  assign take = toggle_core ^ toggle_seen;

  // the shadow is held for a whole clk_ring period after each toggle, so it is
  // stable when take is seen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      config_request <= 1'b1;
      cfg_ready <= 1'b0;
      cfg_way_disable <= RING_DEFAULT[5:0];
      cfg_parity_action <= RING_DEFAULT[7:6];
      cfg_redirect_disable <= RING_DEFAULT[8];
    end else begin
      toggle_seen <= toggle_core;
      if (take) begin
        config_request <= 1'b0;
        cfg_ready <= 1'b1;
        cfg_way_disable <= shadow[5:0];
        cfg_parity_action <= shadow[7:6];
        cfg_redirect_disable <= shadow[8];
      end
    end
  end

  // sticky flags, a new error wins over a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_seen <= 1'b0;
      dropped_seen <= 1'b0;
    end else begin
      parity_seen <= parity_error | (parity_seen & ~(take & shadow[9]));
      dropped_seen <= line_dropped | (dropped_seen & ~(take & shadow[9]));
    end
  end

endmodule
