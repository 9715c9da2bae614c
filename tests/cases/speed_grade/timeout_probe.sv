// ====================================================================
// timeout_probe.sv
// Trace of the response time-out against reception
// ====================================================================

module timeout_probe (
  input logic        clk_mac,
  input logic        clk_bb,
  input logic        phy_rx_start,
  input logic        phy_tx_valid,
  input logic        phy_tx_ready,
  input logic        track_wait,
  input logic [15:0] wait_left,
  input logic        reception_heard,
  input logic        timeout_fired,
  input logic        rx_busy,
  input logic        rx_ppdu_end,
  input logic        resp_timeout
);

  real last_byte_ns = 0.0;
  bit  tx_seen      = 1'b0;
  bit  rx_start_seen = 1'b0;

  // PHY pins, as sampled at clk_bb
  always @(posedge clk_bb) begin
    if (phy_tx_valid && phy_tx_ready) begin
      last_byte_ns = $realtime;
      tx_seen      = 1'b1;
    end else if (tx_seen && !phy_tx_valid) begin
      $display("PROBE %0.3f tx last byte taken at %0.3f", $realtime, last_byte_ns);
      tx_seen = 1'b0;
    end
    if (phy_rx_start && !rx_start_seen) begin
      $display("PROBE %0.3f phy_rx_start sampled", $realtime);
    end
    rx_start_seen = phy_rx_start;
  end

  // Time-out state, as sampled at clk_mac
  logic        track_wait_q      = 1'b0;
  logic        rx_busy_q         = 1'b0;
  logic        reception_heard_q = 1'b0;
  logic [15:0] wait_left_q       = '0;

  always @(posedge clk_mac) begin
    if (track_wait != track_wait_q) begin
      $display("PROBE %0.3f track_wait %0d wait_left %0d", $realtime, track_wait, wait_left);
    end
    if (track_wait && wait_left != wait_left_q && wait_left <= 16'd2) begin
      $display("PROBE %0.3f wait_left %0d", $realtime, wait_left);
    end
    if (rx_busy != rx_busy_q) begin
      $display("PROBE %0.3f rx_busy %0d track_wait %0d wait_left %0d timeout_fired %0d", $realtime,
               rx_busy, track_wait, wait_left, timeout_fired);
    end
    if (reception_heard != reception_heard_q) begin
      $display("PROBE %0.3f reception_heard %0d", $realtime, reception_heard);
    end
    if (track_wait && rx_ppdu_end) begin
      $display("PROBE %0.3f rx_ppdu_end while waiting", $realtime);
    end
    if (resp_timeout) begin
      $display("PROBE %0.3f resp_timeout reception_heard %0d rx_busy %0d", $realtime, reception_heard,
               rx_busy);
    end
    track_wait_q      = track_wait;
    rx_busy_q         = rx_busy;
    reception_heard_q = reception_heard;
    wait_left_q       = wait_left;
  end

endmodule

bind lmac timeout_probe u_timeout_probe (
  .clk_mac         (clk_mac),
  .clk_bb          (clk_bb),
  .phy_rx_start    (phy_rx_start),
  .phy_tx_valid    (phy_tx_valid),
  .phy_tx_ready    (phy_tx_ready),
  .track_wait      (u_chan_access.track_wait),
  .wait_left       (u_chan_access.wait_left),
  .reception_heard (u_chan_access.reception_heard),
  .timeout_fired   (u_chan_access.timeout_fired),
  .rx_busy         (u_chan_access.rx_busy),
  .rx_ppdu_end     (u_chan_access.rx_ppdu_end),
  .resp_timeout    (u_chan_access.resp_timeout)
);
