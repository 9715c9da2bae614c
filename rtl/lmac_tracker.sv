// ====================================================================
// lmac_tracker.sv
// In-flight MPDU tracker and settlement
// ====================================================================

module lmac_tracker #(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic        clk_mac,
  input  logic        mac_rst_n,
  input  logic        scan_en,

  // Retry limits
  input  logic [63:0] cfg_edca,

  // Loading by the builder
  input  logic        track_start,
  input  logic [1:0]  track_ac,
  input  logic        track_ampdu,
  input  logic        track_expect,
  input  logic        track_bar,
  input  logic        track_load,
  input  logic [5:0]  track_slot,
  input  logic [11:0] track_sn,
  input  logic [3:0]  track_retries,
  input  logic [2:0]  track_tid,
  input  logic        track_end,
  input  logic        track_lost,
  output logic        track_idle,

  // PPDU end
  input  logic        tx_ppdu_done,
  input  logic        tx_ppdu_aborted,

  // Responses
  input  logic        rx_ack,
  input  logic        rx_ba,
  input  logic [2:0]  rx_ba_tid,
  input  logic [11:0] rx_ba_ssc,
  input  logic [63:0] rx_ba_bitmap,
  output logic        track_wait,
  input  logic        resp_timeout,

  // Settlement to the queue manager
  output logic        settle_valid,
  input  logic        settle_ready,
  output logic [1:0]  settle_ac,
  output logic [5:0]  settle_slot,
  output logic [7:0]  settle_status,
  output logic        settle_last,

  // Outcome for the contention window
  output logic        tx_result_valid,
  output logic [1:0]  tx_result_ac,
  output logic        tx_result_success,
  output logic        tx_result_limit,

  // BlockAckReq answered, and the last of a failure
  input  logic [3:0]  bar_last,
  output logic        bar_answered,
  output logic [1:0]  bar_answered_ac,

  // Events
  output logic        ev_tx_acked,
  output logic        ev_tx_retry,
  output logic        ev_tx_failed
);

  localparam int INDEX_BITS = $clog2(TRACKER_ENTRIES + 1);
  localparam int ENTRY_BITS = $clog2(TRACKER_ENTRIES);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_WAIT,
    STATE_MATCH,
    STATE_PICK,
    STATE_SETTLE
  } state_t;

  // Settlement kinds
  typedef enum logic [1:0] {
    OUTCOME_NO_ACK,
    OUTCOME_RESPONSE,
    OUTCOME_LOST
  } outcome_t;

  state_t                  state;
  outcome_t                outcome;
  logic [1:0]              ppdu_ac;
  logic                    ppdu_ampdu;
  logic                    ppdu_expect;
  logic                    ppdu_bar;
  logic                    final_bar;
  logic [2:0]              ppdu_tid;
  logic [INDEX_BITS-1:0]   entry_count;
  logic [ENTRY_BITS-1:0]   settle_index;
  logic                    seen_end;
  logic                    seen_done;
  logic                    seen_lost;
  logic                    load_end;
  logic                    load_done;
  logic                    load_lost;
  logic                    seen_limit;

  // ==================================================================
  // Entry registers
  // ==================================================================

  logic [11:0] entry_sn      [TRACKER_ENTRIES];
  logic [5:0]  entry_slot    [TRACKER_ENTRIES];
  logic [3:0]  entry_retries [TRACKER_ENTRIES];
  logic [TRACKER_ENTRIES-1:0] entry_load;
  logic [TRACKER_ENTRIES-1:0] entry_clk;

  // Each entry loads once per PPDU, so its clock is gated by its own load
  for (genvar entry = 0; entry < TRACKER_ENTRIES; entry++) begin : g_entry
    assign entry_load[entry] = track_load & (state == STATE_LOAD) & (entry_count == INDEX_BITS'(entry));

    lmac_clock_gate u_gate (
      .clk         (clk_mac),
      .enable      (entry_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [11:0] sn;
    logic [5:0]  slot;
    logic [3:0]  retries;

    always_ff @(posedge entry_clk[entry] or negedge mac_rst_n) begin
      if (!mac_rst_n) begin
        sn      <= 12'd0;
        slot    <= 6'd0;
        retries <= 4'd0;
      end else begin
        sn      <= track_sn;
        slot    <= track_slot;
        retries <= track_retries;
      end
    end

    assign entry_sn[entry]      = sn;
    assign entry_slot[entry]    = slot;
    assign entry_retries[entry] = retries;
  end

  // ==================================================================
  // BlockAck match, two stages
  // ==================================================================

  logic [5:0]                 match_offset [TRACKER_ENTRIES];
  logic [TRACKER_ENTRIES-1:0] match_window;
  logic [63:0]                match_bitmap;
  logic [TRACKER_ENTRIES-1:0] acked;
  logic                       ba_accept;
  logic                       ack_accept;
  logic                       bar_accept;

  assign ba_accept  = (state == STATE_WAIT) & rx_ba & ppdu_ampdu & (rx_ba_tid == ppdu_tid);
  assign ack_accept = (state == STATE_WAIT) & rx_ack & ~ppdu_bar & (entry_count == INDEX_BITS'(1));
  assign bar_accept = (state == STATE_WAIT) & rx_ba & ppdu_bar & (rx_ba_tid == ppdu_tid);

  // Stage one, distance from the starting sequence number
  logic [11:0] match_distance [TRACKER_ENTRIES];

  always_comb begin
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      match_distance[entry] = entry_sn[entry] - rx_ba_ssc;
    end
  end

  logic match_clk;

  lmac_clock_gate u_match_gate (
    .clk         (clk_mac),
    .enable      (ba_accept),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      match_window <= '0;
      match_bitmap <= 64'd0;
      for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
        match_offset[entry] <= 6'd0;
      end
    end else begin
      match_bitmap <= rx_ba_bitmap;
      for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
        match_offset[entry] <= match_distance[entry][5:0];
        match_window[entry] <= (match_distance[entry][11:6] == 6'd0) & (INDEX_BITS'(entry) < entry_count);
      end
    end
  end

  // Stage two, bitmap select. The flags are cleared in every cycle of
  // the long load state, but change only in its first, so the gate
  // opens there only while a flag is still set.
  logic acked_load;
  logic acked_clk;

  assign acked_load = ((state == STATE_LOAD) & (acked != '0)) | ack_accept | (state == STATE_MATCH);

  lmac_clock_gate u_acked_gate (
    .clk         (clk_mac),
    .enable      (acked_load),
    .test_enable (scan_en),
    .gated_clk   (acked_clk)
  );

  always_ff @(posedge acked_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      acked <= '0;
    end else if (state == STATE_LOAD) begin
      acked <= '0;
    end else if (ack_accept) begin
      acked    <= '0;
      acked[0] <= 1'b1;
    end else begin
      for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
        acked[entry] <= match_window[entry] & match_bitmap[match_offset[entry]];
      end
    end
  end

  // ==================================================================
  // Sequencing
  // ==================================================================

  logic       item_acked;
  logic [3:0] item_retries;
  logic [3:0] retry_limit;
  logic       item_fail;
  logic [7:0] item_status;

  assign retry_limit  = cfg_edca[16*ppdu_ac + 12 +: 4];
  assign item_acked   = acked[settle_index];
  assign item_retries = entry_retries[settle_index];
  assign item_fail    = (item_retries >= retry_limit);

  // Descriptor status bits 63:56
  always_comb begin
    if (outcome == OUTCOME_NO_ACK) begin
      item_status = {item_retries, 4'b0001};
    end else if (outcome == OUTCOME_RESPONSE && item_acked) begin
      item_status = {item_retries, 4'b0011};
    end else if (item_fail) begin
      item_status = {item_retries, 4'b0101};
    end else begin
      item_status = {item_retries + 4'd1, 4'b0000};
    end
  end

  assign settle_ac = ppdu_ac;

  assign load_end  = seen_end | track_end;
  assign load_done = seen_done | tx_ppdu_done;
  assign load_lost = seen_lost | track_lost | (tx_ppdu_done & tx_ppdu_aborted);

  assign settle_valid = (state == STATE_SETTLE);
  assign track_idle   = (state == STATE_IDLE);
  assign track_wait   = (state == STATE_WAIT);

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      state             <= STATE_IDLE;
      outcome           <= OUTCOME_NO_ACK;
      ppdu_ac           <= 2'd0;
      ppdu_ampdu        <= 1'b0;
      ppdu_expect       <= 1'b0;
      ppdu_bar          <= 1'b0;
      final_bar         <= 1'b0;
      ppdu_tid          <= 3'd0;
      entry_count       <= '0;
      settle_index      <= '0;
      seen_end          <= 1'b0;
      seen_done         <= 1'b0;
      seen_lost         <= 1'b0;
      seen_limit        <= 1'b0;
      tx_result_valid   <= 1'b0;
      tx_result_ac      <= 2'd0;
      tx_result_success <= 1'b0;
      tx_result_limit   <= 1'b0;
      bar_answered      <= 1'b0;
      bar_answered_ac   <= 2'd0;
      ev_tx_acked       <= 1'b0;
      ev_tx_retry       <= 1'b0;
      ev_tx_failed      <= 1'b0;
    end else begin
      tx_result_valid <= 1'b0;
      bar_answered    <= 1'b0;
      ev_tx_acked     <= 1'b0;
      ev_tx_retry     <= 1'b0;
      ev_tx_failed    <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (track_start) begin
            state        <= STATE_LOAD;
            ppdu_ac      <= track_ac;
            ppdu_ampdu   <= track_ampdu;
            ppdu_expect  <= track_expect;
            ppdu_bar     <= track_bar;
            final_bar    <= bar_last[track_ac];
            ppdu_tid     <= track_tid;
            entry_count  <= '0;
            settle_index <= '0;
            seen_end     <= 1'b0;
            seen_done    <= 1'b0;
            seen_lost    <= 1'b0;
            seen_limit   <= 1'b0;
          end
        end

        // The outcome waits for the builder's last word as well as the PHY
        STATE_LOAD: begin
          if (track_load) begin
            entry_count <= entry_count + INDEX_BITS'(1);
            if (entry_count == '0) begin
              ppdu_tid <= track_tid;
            end
          end
          seen_end  <= load_end;
          seen_done <= load_done;
          seen_lost <= load_lost;
          if (ppdu_bar && load_end && load_lost) begin
            state             <= STATE_IDLE;
            tx_result_valid   <= 1'b1;
            tx_result_ac      <= ppdu_ac;
            tx_result_success <= 1'b0;
            tx_result_limit   <= final_bar;
          end else if (load_end && load_lost) begin
            state   <= STATE_PICK;
            outcome <= OUTCOME_LOST;
          end else if (load_end && load_done && ppdu_expect) begin
            state <= STATE_WAIT;
          end else if (load_end && load_done) begin
            state   <= STATE_PICK;
            outcome <= OUTCOME_NO_ACK;
          end
        end

        // A BlockAckReq settles no MPDU. The time-out of the last one of a
        // failure gives it up, which returns CW to its minimum as an MPDU
        // at its retry limit does.
        STATE_WAIT: begin
          if (ppdu_bar) begin
            if (bar_accept || resp_timeout) begin
              state             <= STATE_IDLE;
              tx_result_valid   <= 1'b1;
              tx_result_ac      <= ppdu_ac;
              tx_result_success <= bar_accept;
              tx_result_limit   <= final_bar;
              bar_answered      <= bar_accept;
              bar_answered_ac   <= ppdu_ac;
            end
          end else if (ba_accept) begin
            state   <= STATE_MATCH;
            outcome <= OUTCOME_RESPONSE;
          end else if (ack_accept) begin
            state   <= STATE_PICK;
            outcome <= OUTCOME_RESPONSE;
          end else if (resp_timeout) begin
            state   <= STATE_PICK;
            outcome <= OUTCOME_LOST;
          end
        end

        STATE_MATCH: begin
          state <= STATE_PICK;
        end

        STATE_PICK: begin
          state <= STATE_SETTLE;
        end

        STATE_SETTLE: begin
          if (settle_ready) begin
            ev_tx_acked  <= (settle_status[1:0] == 2'b11);
            ev_tx_failed <= settle_status[2];
            ev_tx_retry  <= ~settle_status[0];
            settle_index <= settle_index + ENTRY_BITS'(1);
            if (settle_status[2]) begin
              seen_limit <= 1'b1;
            end
            if (settle_last) begin
              state             <= STATE_IDLE;
              tx_result_valid   <= 1'b1;
              tx_result_ac      <= ppdu_ac;
              tx_result_success <= (outcome != OUTCOME_LOST);
              tx_result_limit   <= seen_limit | settle_status[2];
            end else begin
              state <= STATE_PICK;
            end
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Registered settlement item
  logic settle_clk;

  lmac_clock_gate u_settle_gate (
    .clk         (clk_mac),
    .enable      (state == STATE_PICK),
    .test_enable (scan_en),
    .gated_clk   (settle_clk)
  );

  always_ff @(posedge settle_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      settle_slot   <= 6'd0;
      settle_status <= 8'd0;
      settle_last   <= 1'b0;
    end else begin
      settle_slot   <= entry_slot[settle_index];
      settle_status <= item_status;
      settle_last   <= (INDEX_BITS'(settle_index) == entry_count - INDEX_BITS'(1));
    end
  end

endmodule
