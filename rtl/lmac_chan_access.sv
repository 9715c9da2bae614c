// ====================================================================
// lmac_chan_access.sv
// Timers, NAV and EDCA channel access
// ====================================================================

module lmac_chan_access (
  input  logic        clk_mac,
  input  logic        scan_en,
  input  logic        mac_rst_n,
  input  logic        cfg_rst_in_mac,

  // Configuration
  input  logic        cfg_tx_en,
  input  logic        cfg_beacon_en,
  input  logic        cfg_template_lock,
  input  logic [7:0]  cfg_tick,
  input  logic [7:0]  cfg_sifs,
  input  logic [7:0]  cfg_slot,
  input  logic [15:0] cfg_resp_timeout,
  input  logic [15:0] cfg_beacon_int,
  input  logic [63:0] cfg_edca,

  // Medium
  input  logic        cca_busy,
  input  logic        rx_busy,
  input  logic        rx_ppdu_end,
  input  logic        tx_busy,
  input  logic        nav_set,
  input  logic [15:0] nav_duration,

  // Access requests and grants
  input  logic [3:0]  ppdu_pending,
  input  logic        build_idle,
  input  logic        track_idle,
  output logic        grant_valid,
  output logic [1:0]  grant_ac,
  output logic        grant_beacon,
  input  logic        tx_start,
  input  logic [1:0]  tx_start_ac,
  input  logic        tx_start_beacon,

  // Beacon template lock
  input  logic        beacon_reading,
  output logic        template_locked,

  // Outcome and response time-out
  input  logic        tx_result_valid,
  input  logic [1:0]  tx_result_ac,
  input  logic        tx_result_success,
  input  logic        tx_result_limit,
  input  logic        track_wait,
  output logic        resp_timeout,

  // Time base
  output logic        us_tick,
  output logic [63:0] tsf,
  output logic [15:0] nav_us
);

  localparam int ACS = 4;

  // ==================================================================
  // Microsecond tick, TSF and NAV
  // ==================================================================

  logic [7:0] tick_count;
  logic [7:0] tick_limit;

  // TICK values below 4 are taken as 4
  assign tick_limit = (cfg_tick < 8'd4) ? 8'd4 : cfg_tick;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      tick_count <= 8'd0;
      us_tick    <= 1'b0;
    end else if (tick_count >= tick_limit - 8'd1) begin
      tick_count <= 8'd0;
      us_tick    <= 1'b1;
    end else begin
      tick_count <= tick_count + 8'd1;
      us_tick    <= 1'b0;
    end
  end

  // The TSF steps in four 16-bit segments. Each segment's carry in is
  // registered from the segments below it, and ticks are at least four
  // cycles apart, so every carry is settled before the next tick and all
  // segments step in the same cycle, which keeps the 64-bit value coherent.
  logic [2:0] segment_full;
  logic [3:0] segment_step;
  logic [3:0] segment_clk;

  assign segment_step = {&segment_full[2:0], &segment_full[1:0], segment_full[0], 1'b1};

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      segment_full <= 3'd0;
    end else begin
      for (int segment = 0; segment < 3; segment++) begin
        segment_full[segment] <= (tsf[16*segment +: 16] == 16'hFFFF);
      end
    end
  end

  for (genvar segment = 0; segment < 4; segment++) begin : g_segment
    lmac_clock_gate u_gate (
      .clk         (clk_mac),
      .enable      (us_tick & segment_step[segment]),
      .test_enable (scan_en),
      .gated_clk   (segment_clk[segment])
    );

    always_ff @(posedge segment_clk[segment] or negedge mac_rst_n) begin
      if (!mac_rst_n) begin
        tsf[16*segment +: 16] <= 16'd0;
      end else begin
        tsf[16*segment +: 16] <= tsf[16*segment +: 16] + 16'd1;
      end
    end
  end

  // The NAV loads in every cycle, but its value changes only on a tick
  // while it is above zero or on a new duration, and those two open its
  // gate
  logic [15:0] nav_counted;
  logic        nav_load;
  logic        nav_clk;

  assign nav_counted = (us_tick && nav_us != 16'd0) ? nav_us - 16'd1 : nav_us;
  assign nav_load    = (us_tick & (nav_us != 16'd0)) | nav_set;

  lmac_clock_gate u_nav_gate (
    .clk         (clk_mac),
    .enable      (nav_load),
    .test_enable (scan_en),
    .gated_clk   (nav_clk)
  );

  always_ff @(posedge nav_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      nav_us <= 16'd0;
    end else if (nav_set && nav_duration > nav_counted) begin
      nav_us <= nav_duration;
    end else begin
      nav_us <= nav_counted;
    end
  end

  // ==================================================================
  // Idle medium, SIFS and slots
  // ==================================================================

  logic       medium_busy;
  logic [7:0] idle_us;
  logic       sifs_done;
  logic [7:0] slot_us;
  logic [7:0] slot_limit;
  logic       slot_tick;
  logic [3:0] idle_slots;

  assign slot_limit = (cfg_slot == 8'd0) ? 8'd1 : cfg_slot;
  assign sifs_done  = (idle_us >= cfg_sifs);
  assign slot_tick  = ~medium_busy & sifs_done & us_tick & (slot_us >= slot_limit - 8'd1);

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      medium_busy <= 1'b1;
    end else begin
      medium_busy <= cca_busy | rx_busy | tx_busy | (nav_us != 16'd0);
    end
  end

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      idle_us    <= 8'd0;
      slot_us    <= 8'd0;
      idle_slots <= 4'd0;
    end else if (medium_busy) begin
      idle_us    <= 8'd0;
      slot_us    <= 8'd0;
      idle_slots <= 4'd0;
    end else if (us_tick) begin
      if (!sifs_done) begin
        idle_us <= idle_us + 8'd1;
      end else if (slot_tick) begin
        slot_us <= 8'd0;
        if (idle_slots != 4'd15) begin
          idle_slots <= idle_slots + 4'd1;
        end
      end else begin
        slot_us <= slot_us + 8'd1;
      end
    end
  end

  // ==================================================================
  // EDCA for each AC
  // ==================================================================

  logic [31:0] lfsr;
  logic [9:0]  backoff   [ACS];
  logic [3:0]  cw_stage  [ACS];
  logic [3:0]  aifsn     [ACS];
  logic [3:0]  ecw_min   [ACS];
  logic [3:0]  ecw_max   [ACS];
  logic [3:0]  aifs_done;
  logic [3:0]  ready;
  logic [9:0]  draw      [ACS];
  logic [3:0]  collision;

  // Random draw source, one step per cycle
  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      lfsr <= 32'h1;
    end else begin
      lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    end
  end

  // Window of the next draw, 2^ECW - 1, ECW raised per failure to ECWmax
  always_comb begin
    for (int ac = 0; ac < ACS; ac++) begin
      logic [4:0] exponent;
      logic [4:0] limit;
      logic [9:0] window;

      aifsn[ac]   = cfg_edca[16*ac +: 4];
      ecw_min[ac] = cfg_edca[16*ac + 4 +: 4];
      ecw_max[ac] = cfg_edca[16*ac + 8 +: 4];

      limit = (ecw_max[ac] > 4'd10) ? 5'd10 : {1'b0, ecw_max[ac]};
      if (tx_result_valid && tx_result_ac == 2'(ac) && (tx_result_success || tx_result_limit)) begin
        exponent = {1'b0, ecw_min[ac]};
      end else begin
        exponent = {1'b0, ecw_min[ac]} + {1'b0, cw_stage[ac]} + 5'd1;
      end
      if (exponent > limit) begin
        exponent = limit;
      end
      window   = 10'((11'd1 << exponent) - 11'd1);
      draw[ac] = lfsr[7*ac +: 10] & window;
    end
  end

  always_comb begin
    for (int ac = 0; ac < ACS; ac++) begin
      aifs_done[ac] = sifs_done & (idle_slots >= aifsn[ac]);
      ready[ac]     = ppdu_pending[ac] & aifs_done[ac] & (backoff[ac] == 10'd0) & ~medium_busy;
    end
  end

  // An AC that is ready but loses to a higher one backs off as after a
  // failure.
  always_comb begin
    collision = 4'd0;
    if (tx_start) begin
      for (int ac = 0; ac < ACS; ac++) begin
        collision[ac] = ready[ac] & (tx_start_beacon | (2'(ac) != tx_start_ac));
      end
    end
  end

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      for (int ac = 0; ac < ACS; ac++) begin
        backoff[ac]  <= 10'd0;
        cw_stage[ac] <= 4'd0;
      end
    end else begin
      for (int ac = 0; ac < ACS; ac++) begin
        if (tx_result_valid && tx_result_ac == 2'(ac)) begin
          backoff[ac] <= draw[ac];
          if (tx_result_success || tx_result_limit) begin
            cw_stage[ac] <= 4'd0;
          end else if (cw_stage[ac] != 4'd15) begin
            cw_stage[ac] <= cw_stage[ac] + 4'd1;
          end
        end else if (collision[ac]) begin
          backoff[ac] <= draw[ac];
          if (cw_stage[ac] != 4'd15) begin
            cw_stage[ac] <= cw_stage[ac] + 4'd1;
          end
        end else if (slot_tick && aifs_done[ac] && backoff[ac] != 10'd0) begin
          backoff[ac] <= backoff[ac] - 10'd1;
        end
      end
    end
  end

  // ==================================================================
  // TBTT and beacon
  // ==================================================================

  logic [15:0] tu_since_tbtt;
  logic [15:0] beacon_reload;
  logic [15:0] beacon_interval;
  logic        beacon_active;
  logic        interval_changed;
  logic        beacon_pending;
  logic        beacon_ready;

  // Interval prepared a cycle ahead, off the register file path
  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      beacon_reload    <= 16'd0;
      beacon_interval  <= 16'd0;
      beacon_active    <= 1'b0;
      interval_changed <= 1'b0;
    end else begin
      beacon_reload    <= cfg_beacon_int - 16'd1;
      beacon_interval  <= cfg_beacon_int;
      beacon_active    <= (cfg_beacon_int != 16'd0);
      interval_changed <= (cfg_beacon_int != beacon_interval);
    end
  end

  // TBTTs lie where the TSF is a multiple of the interval, so the TUs
  // since the last TBTT are the remainder of the TSF in TU (bits 63:10)
  // over the interval. A new interval finds that remainder by long
  // division, one quotient bit in two cycles with the subtraction split
  // into halves. The 108 cycles start only while 64 us or more are left
  // in the TU, so the TU never steps under them. An interval seen later
  // waits for the next TU, and the start of that TU is then a TBTT of the
  // new grid if the remainder is 0.
  typedef enum logic [1:0] {
    GRID_READY,
    GRID_WAIT,
    GRID_DIVIDE,
    GRID_LOAD
  } grid_state_t;

  grid_state_t grid_state;
  logic [63:0] tsf_tu;
  logic [5:0]  divide_bit;
  logic        divide_next;
  logic        divide_high;
  logic [15:0] divide_remainder;
  logic [16:0] divide_partial;
  logic [8:0]  divide_low;
  logic        divide_borrow;
  logic [9:0]  low_difference;
  logic [8:0]  high_difference;
  logic        tu_last_us;
  logic        tu_step;
  logic        tu_passed;
  logic        tbtt_next_tu;
  logic        grid_load;
  logic        tbtt_now;

  assign tsf_tu          = {10'd0, tsf[63:10]};
  assign tu_step         = us_tick & tu_last_us;
  assign divide_partial  = {divide_remainder, divide_next};
  assign low_difference  = {1'b0, divide_partial[8:0]} - {1'b0, beacon_interval[8:0]};
  assign high_difference = {1'b0, divide_partial[16:9]} - {2'b00, beacon_interval[15:9]}
                         - {8'd0, divide_borrow};
  assign grid_load       = (grid_state == GRID_LOAD);

  // Both flags are read only on a tick, and ticks are four or more cycles
  // apart, so each has settled by then
  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      tu_last_us   <= 1'b0;
      tbtt_next_tu <= 1'b0;
    end else begin
      tu_last_us   <= (tsf[9:0] == 10'h3FF);
      tbtt_next_tu <= (tu_since_tbtt == beacon_reload);
    end
  end

  // Each TU bit is fetched a step ahead, off the subtraction. The TBTT at
  // TSF 0 falls in the reset and is not served.
  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      grid_state       <= GRID_WAIT;
      divide_bit       <= 6'd0;
      divide_next      <= 1'b0;
      divide_high      <= 1'b0;
      divide_remainder <= 16'd0;
      divide_low       <= 9'd0;
      divide_borrow    <= 1'b0;
      tu_passed        <= 1'b0;
    end else if (interval_changed) begin
      grid_state <= GRID_WAIT;
      tu_passed  <= 1'b0;
    end else begin
      case (grid_state)
        GRID_WAIT: begin
          if (tu_step) begin
            tu_passed <= 1'b1;
          end
          if (tsf[9:6] != 4'hF) begin
            grid_state       <= GRID_DIVIDE;
            divide_bit       <= 6'd52;
            divide_next      <= tsf_tu[53];
            divide_high      <= 1'b0;
            divide_remainder <= 16'd0;
          end
        end

        GRID_DIVIDE: begin
          divide_high <= ~divide_high;
          if (!divide_high) begin
            divide_low    <= low_difference[8:0];
            divide_borrow <= low_difference[9];
          end else begin
            if (high_difference[8]) begin
              divide_remainder <= divide_partial[15:0];
            end else begin
              divide_remainder <= {high_difference[6:0], divide_low};
            end
            divide_next <= tsf_tu[divide_bit];
            divide_bit  <= divide_bit - 6'd1;
            if (divide_bit == 6'h3F) begin
              grid_state <= GRID_LOAD;
            end
          end
        end

        GRID_LOAD: begin
          grid_state <= GRID_READY;
        end

        default: begin
        end
      endcase
    end
  end

  // TUs since the last TBTT, stepped at the start of each TU. The count
  // rests while the interval is zero.
  logic tbtt_load;
  logic tbtt_clk;

  assign tbtt_load = grid_load | (tu_step & beacon_active);

  lmac_clock_gate u_tbtt_gate (
    .clk         (clk_mac),
    .enable      (tbtt_load),
    .test_enable (scan_en),
    .gated_clk   (tbtt_clk)
  );

  always_ff @(posedge tbtt_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      tu_since_tbtt <= 16'd0;
    end else if (grid_load) begin
      tu_since_tbtt <= divide_remainder;
    end else if (tbtt_next_tu) begin
      tu_since_tbtt <= 16'd0;
    end else begin
      tu_since_tbtt <= tu_since_tbtt + 16'd1;
    end
  end

  assign tbtt_now = (tu_step & (grid_state == GRID_READY) & tbtt_next_tu)
                  | (grid_load & tu_passed & (divide_remainder == 16'd0));

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      beacon_pending <= 1'b0;
    end else begin
      if (tbtt_now && beacon_active && cfg_beacon_en && cfg_tx_en) begin
        beacon_pending <= 1'b1;
      end
      if ((tx_start && tx_start_beacon) || !cfg_beacon_en) begin
        beacon_pending <= 1'b0;
      end
    end
  end

  // ==================================================================
  // Beacon template lock
  // ==================================================================

  logic template_request;
  logic beacon_granted;

  // The request is dropped as soon as clk_cfg heads into reset, before
  // its register is cleared
  assign template_request = cfg_template_lock & ~cfg_rst_in_mac;

  // A beacon granted in the previous cycle may still be taken in this
  // one, and is then reading from the next
  assign beacon_granted = grant_valid & grant_beacon;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      template_locked <= 1'b0;
    end else begin
      template_locked <= template_request & (template_locked | (~beacon_reading & ~beacon_granted));
    end
  end

  // Beacon after PIFS, SIFS and one slot, held while the template is
  // asked for or locked
  assign beacon_ready = beacon_pending & cfg_tx_en & sifs_done & (idle_slots != 4'd0) & ~medium_busy
                      & ~template_request & ~template_locked;

  // ==================================================================
  // Grant order beacon, VO, VI, BE, BK
  // ==================================================================

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      grant_valid  <= 1'b0;
      grant_ac     <= 2'd0;
      grant_beacon <= 1'b0;
    end else begin
      grant_valid  <= build_idle & track_idle & ~tx_start & (beacon_ready | (ready != 4'd0));
      grant_beacon <= beacon_ready;
      if (ready[3]) begin
        grant_ac <= 2'd3;
      end else if (ready[2]) begin
        grant_ac <= 2'd2;
      end else if (ready[0]) begin
        grant_ac <= 2'd0;
      end else begin
        grant_ac <= 2'd1;
      end
    end
  end

  // ==================================================================
  // Response time-out
  // ==================================================================

  // A reception that starts before the time-out holds it until the
  // reception's end is parsed, and the time-out then fires at once unless
  // the tracker has taken a response. The pulse comes a cycle after
  // rx_ppdu_end, which is never earlier than rx_ack or rx_ba of the same
  // frame, so a response always wins. Should no end be parsed, the count
  // resumes once the medium is free of the reception.
  logic [15:0] wait_left;
  logic        timeout_fired;
  logic        reception_heard;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      wait_left       <= 16'd0;
      timeout_fired   <= 1'b0;
      reception_heard <= 1'b0;
      resp_timeout    <= 1'b0;
    end else begin
      resp_timeout <= 1'b0;
      if (!track_wait) begin
        wait_left       <= cfg_resp_timeout;
        timeout_fired   <= 1'b0;
        reception_heard <= 1'b0;
      end else if (!timeout_fired) begin
        if (reception_heard && rx_ppdu_end) begin
          resp_timeout  <= 1'b1;
          timeout_fired <= 1'b1;
        end else if (rx_busy) begin
          reception_heard <= 1'b1;
        end else if (wait_left == 16'd0) begin
          resp_timeout  <= 1'b1;
          timeout_fired <= 1'b1;
        end else if (us_tick) begin
          wait_left <= wait_left - 16'd1;
        end
      end
    end
  end

endmodule
