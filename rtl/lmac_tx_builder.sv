// ====================================================================
// lmac_tx_builder.sv
// PPDU, beacon and response word stream to the PHY
// ====================================================================

module lmac_tx_builder (
  input  logic        clk_mac,
  input  logic        scan_en,
  input  logic        mac_rst_n,
  input  logic        bb_rst_in_tx,
  input  logic        sys_rst_in_mac,

  // Configuration and time
  input  logic [47:0] cfg_mac_addr,
  input  logic [7:0]  cfg_sifs,
  input  logic [6:0]  cfg_resp_mcs,
  input  logic [15:0] cfg_resp_air,
  input  logic [11:0] cfg_beacon_len,
  input  logic [6:0]  cfg_beacon_mcs,
  input  logic [63:0] tsf,

  // TX FIFO of the PHY interface
  output logic        txw_valid,
  input  logic        txw_ready,
  output logic [31:0] txw_data,
  output logic        txw_first,
  output logic        txw_last,
  output logic [2:0]  txw_bytes,
  input  logic        tx_ppdu_done,
  input  logic        tx_ppdu_aborted,

  // Responses
  input  logic        resp_valid,
  input  logic [1:0]  resp_kind,
  input  logic [47:0] resp_ra,
  input  logic [15:0] resp_duration,
  input  logic [2:0]  resp_tid,
  input  logic [11:0] sb_win_start,
  input  logic [63:0] sb_bitmap,

  // Channel access
  input  logic        grant_valid,
  input  logic [1:0]  grant_ac,
  input  logic        grant_beacon,
  output logic        build_idle,
  output logic        beacon_reading,
  output logic        template_hungry,
  output logic        template_due,
  output logic        tx_start,
  output logic [1:0]  tx_start_ac,
  output logic        tx_start_beacon,
  output logic        tx_start_bar,
  output logic        tx_cut,

  // Queue manager
  input  logic [3:0]  ppdu_pending,
  input  logic [63:0] ppdu_length,
  input  logic [27:0] ppdu_mcs,
  input  logic [3:0]  ppdu_ampdu,
  input  logic [3:0]  ppdu_expect,
  input  logic [23:0] ppdu_count,
  input  logic [3:0]  ppdu_bar,
  input  logic [47:0] ppdu_bar_ssn,
  input  logic [11:0] ppdu_bar_tid,
  input  logic        bar_ra_load,
  input  logic [1:0]  bar_ra_ac,
  input  logic [47:0] bar_ra_address,
  output logic        build_request,
  output logic        build_request_beacon,
  output logic [1:0]  build_request_ac,
  output logic [5:0]  build_request_index,
  input  logic        build_response,
  input  logic [63:0] build_response_data,
  input  logic [5:0]  build_response_slot,

  // TX staging
  output logic        stg_read,
  output logic [1:0]  stg_read_region,
  output logic        stg_read_align,
  input  logic [31:0] stg_read_data,
  input  logic [3:0]  stg_word_ready,

  // Tracker
  output logic        track_start,
  output logic [1:0]  track_ac,
  output logic        track_ampdu,
  output logic        track_expect,
  output logic        track_bar,
  output logic        track_load,
  output logic [5:0]  track_slot,
  output logic [11:0] track_sn,
  output logic [3:0]  track_retries,
  output logic [2:0]  track_tid,
  output logic        track_end,
  output logic        track_lost,

  // Events
  output logic        ev_tx_ppdu,
  output logic        ev_resp,
  output logic        ev_beacon,
  output logic        ev_tx_lost
);

  localparam int FIFO_DEPTH = 4;

  // Frame control first bytes of the responses
  localparam logic [7:0] FC_ACK       = 8'hD4;
  localparam logic [7:0] FC_CTS       = 8'hC4;
  localparam logic [7:0] FC_BLOCK_ACK = 8'h94;
  localparam logic [7:0] FC_BAR       = 8'h84;

  // Delimiter signature
  localparam logic [7:0] SIGNATURE = 8'h4E;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_VECTOR,
    PHASE_INFO,
    PHASE_DELIMITER,
    PHASE_BODY,
    PHASE_FCS,
    PHASE_PAD
  } phase_t;

  typedef enum logic [1:0] {
    MODE_DATA,
    MODE_BEACON,
    MODE_RESPONSE,
    MODE_BAR
  } mode_t;

  phase_t      phase;
  mode_t       mode;
  logic [1:0]  ppdu_ac;
  logic        ppdu_is_ampdu;
  logic [5:0]  mpdus_left;
  logic [11:0] mpdu_length;
  logic        lost;
  logic        starved;
  logic        mpdu_damaged;
  logic        vector_accepted;
  logic [31:0] vector_word;
  logic [63:0] beacon_tsf;
  logic        info_valid;
  logic [11:0] info_length;
  logic [2:0]  info_tid;
  logic [11:0] info_sn;
  logic [3:0]  info_retries;
  logic [5:0]  info_slot;

  // ==================================================================
  // Take a response or a grant
  // ==================================================================

  logic        out_free;
  logic        cut_end;
  logic        take_response;
  logic        take_grant;
  logic        take_bar;
  logic [15:0] grant_length;
  logic [6:0]  grant_mcs;

  assign out_free   = lost | ~txw_valid | txw_ready;
  assign build_idle = (phase == PHASE_IDLE) & ~txw_valid & ~bb_rst_in_tx & ~build_request;

  // A PPDU cut by a clk_bb reset ends at once. In the info phase the
  // descriptor being read is loaded into the tracker first, so that the
  // tracker never settles a PPDU without an entry.
  assign cut_end = lost & (phase != PHASE_IDLE) & (phase != PHASE_INFO);

  assign take_response = (phase == PHASE_IDLE) & resp_valid & (resp_kind != 2'd3) & ~bb_rst_in_tx;
  assign take_grant    = (phase == PHASE_IDLE) & ~resp_valid & grant_valid & ~txw_valid & ~bb_rst_in_tx
                       & (grant_beacon | ppdu_pending[grant_ac]);

  assign take_bar     = take_grant & ~grant_beacon & ppdu_bar[grant_ac];
  assign grant_length = ppdu_length[16*grant_ac +: 16];
  assign grant_mcs    = ppdu_mcs[7*grant_ac +: 7];

  // Captured response fields, also the fields of a BlockAckReq. They are
  // read only after a take, so in idle they follow the requests, and the
  // checks of the take stay off their enables.
  logic [47:0] response_ra;
  logic [2:0]  response_tid;
  logic [11:0] response_start;
  logic [63:0] response_bitmap;
  // The entries of bar_ra take gated clocks of their own, which a lint
  // run of Verilator reports as multiple driving blocks
  /* verilator lint_off MULTIDRIVEN */
  logic [47:0] bar_ra [4];
  /* verilator lint_on MULTIDRIVEN */

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      response_ra     <= 48'd0;
      response_tid    <= 3'd0;
      response_start  <= 12'd0;
    end else if (phase == PHASE_IDLE && resp_valid) begin
      response_ra     <= resp_ra;
      response_tid    <= resp_tid;
      response_start  <= sb_win_start;
    end else if (phase == PHASE_IDLE) begin
      response_ra     <= bar_ra[grant_ac];
      response_tid    <= ppdu_bar_tid[3*grant_ac +: 3];
      response_start  <= ppdu_bar_ssn[12*grant_ac +: 12];
    end
  end

  // Bitmap of a BlockAck
  logic bitmap_load;
  logic bitmap_clk;

  assign bitmap_load = (phase == PHASE_IDLE) & resp_valid;

  lmac_clock_gate u_bitmap_gate (
    .clk         (clk_mac),
    .enable      (bitmap_load),
    .test_enable (scan_en),
    .gated_clk   (bitmap_clk)
  );

  always_ff @(posedge bitmap_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      response_bitmap <= 64'd0;
    end else begin
      response_bitmap <= sb_bitmap;
    end
  end

  // ==================================================================
  // Word sources
  // ==================================================================

  logic [10:0] source_total;
  logic [10:0] source_issued;
  logic [10:0] source_pushed;
  logic        pushed_six;
  logic        pushed_seven;
  logic [1:0]  source_tail;
  logic        source_start;
  logic [10:0] source_words;
  logic [1:0]  source_last_bytes;
  logic [10:0] beacon_words;
  logic [10:0] info_words;

  // Staging reads, two cycles to the wrapper register and one more here
  logic        pipe_read;
  logic        pipe_data;
  logic        pipe_zero_read;
  logic        pipe_zero_data;
  logic        stage_valid;
  logic [31:0] stage_data;
  logic        issue_read;
  logic        align_pending;

  // Template words, two per entry, and the next entry read ahead
  logic        template_wait;
  logic [63:0] template_word;
  logic [1:0]  template_halves;
  logic [5:0]  template_index;
  logic        template_request;
  logic        template_push;
  logic [63:0] template_spare;
  logic        template_spare_valid;
  logic        template_advance;

  // Output FIFO. Its entries take gated clocks of their own, which a lint
  // run of Verilator reports as multiple driving blocks.
  /* verilator lint_off MULTIDRIVEN */
  logic [31:0] fifo_data [FIFO_DEPTH];
  logic        fifo_last [FIFO_DEPTH];
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]  fifo_read;
  logic [1:0]  fifo_write;
  logic [2:0]  fifo_count;
  logic        fifo_push;
  logic        fifo_pop;
  logic [2:0]  in_flight;

  // Push, then one register before the FCS and the FIFO
  logic        push;
  logic [31:0] stream_data;
  logic [31:0] stream_word;
  logic [31:0] response_word;
  logic        response_taken;
  logic        push_last;
  logic [2:0]  push_bytes;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic [2:0]  word_bytes;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [31:0] fcs;
  logic        response_push;
  logic [31:0] response_first;
  logic [31:0] response_data;
  logic        head_valid;
  logic        head_from_fifo;
  logic [31:0] head_data;
  logic        head_last;
  logic        word_bypass;

  assign in_flight = {2'd0, pipe_read} + {2'd0, pipe_data} + {2'd0, stage_valid} + {2'd0, word_valid};

  assign issue_read = (mode == MODE_DATA)
                    & ((phase == PHASE_DELIMITER) | (phase == PHASE_BODY))
                    & (source_issued != source_total)
                    & (fifo_count + in_flight < 3'(FIFO_DEPTH))
                    & (starved | stg_word_ready[ppdu_ac]);

  assign stg_read        = issue_read & ~starved;
  assign stg_read_region = ppdu_ac;
  assign stg_read_align  = align_pending;

  // The next template entry is asked for as soon as the spare register
  // is free, so that it is held before both halves of the last have
  // been pushed. One template read at a time takes longer than the PHY
  // takes its eight bytes at clk_mac 115 MHz.
  assign template_request = (mode == MODE_BEACON) & (phase != PHASE_IDLE) & ~template_wait
                          & ~template_spare_valid & (source_issued < source_total);

  // From the beacon's first cycle after its take to the return of its
  // last template entry
  assign beacon_reading = (mode == MODE_BEACON) & (phase != PHASE_IDLE)
                        & (template_wait | (source_issued < source_total));

  // The queue manager serves only template reads, and a host access after
  // every two of them, until the beacon holds two whole template entries,
  // which the FIFOs hold back only once they are full. A job slipped in
  // between two reads would add its five or six cycles to every entry.
  assign template_hungry = beacon_reading & ~(template_spare_valid & (template_halves == 2'd2));

  // A further template read follows without waiting for room in the FIFOs
  assign template_due = template_hungry & (source_issued < source_total)
                      & ~(template_spare_valid & (template_halves != 2'd0) & ~template_push);

  assign template_push = (mode == MODE_BEACON) & (phase != PHASE_IDLE) & (template_halves != 2'd0)
                       & (source_pushed != source_total)
                       & (fifo_count + {2'd0, word_valid} < 3'(FIFO_DEPTH));
  assign template_advance = template_spare_valid
                          & ((template_halves == 2'd0) | ((template_halves == 2'd1) & template_push));
  assign response_push = ((mode == MODE_RESPONSE) | (mode == MODE_BAR)) & (phase != PHASE_IDLE)
                       & (source_pushed != source_total)
                       & (fifo_count + {2'd0, word_valid} < 3'(FIFO_DEPTH));

  // Response words, the first straight from the request. The first word
  // of a BlockAckReq is pushed after the grant and reserves the medium
  // for SIFS and the BlockAck.
  always_comb begin
    case (resp_kind)
      2'd0:    response_first = {resp_duration, 8'h00, FC_ACK};
      2'd1:    response_first = {resp_duration, 8'h00, FC_CTS};
      default: response_first = {resp_duration, 8'h00, FC_BLOCK_ACK};
    endcase
    case (source_pushed[2:0])
      3'd0:    response_data = {16'({8'd0, cfg_sifs} + cfg_resp_air), 8'h00, FC_BAR};
      3'd1:    response_data = response_ra[31:0];
      3'd2:    response_data = {cfg_mac_addr[15:0], response_ra[47:32]};
      3'd3:    response_data = cfg_mac_addr[47:16];
      3'd4:    response_data = {response_start, 4'd0, 1'b0, response_tid, 12'h004};
      3'd5:    response_data = response_bitmap[31:0];
      default: response_data = response_bitmap[63:32];
    endcase
  end

  // Push select and frame field overlays. The word is chosen by the mode
  // alone and is taken only with push, which keeps the push conditions
  // off the data.
  always_comb begin
    push = take_response | stage_valid | template_push | response_push;
    if (stage_valid) begin
      stream_data = stage_data;
    end else if (mode == MODE_BEACON) begin
      stream_data = (template_halves == 2'd2) ? template_word[31:0] : template_word[63:32];
    end else begin
      stream_data = response_data;
    end
    if (mode == MODE_BEACON && pushed_six) begin
      stream_data = beacon_tsf[31:0];
    end
    if (mode == MODE_BEACON && pushed_seven) begin
      stream_data = beacon_tsf[63:32];
    end

    push_last = ~take_response & (source_pushed == source_total - 11'd1);
    if (push_last && source_tail != 2'd0) begin
      push_bytes = {1'b0, source_tail};
    end else begin
      push_bytes = 3'd4;
    end
  end

  // The first response word has a register of its own and replaces the
  // stream word in the cycle after the take. The request from the parser
  // crosses the block and then sets single registers only.
  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      word_valid     <= 1'b0;
      stream_word    <= 32'd0;
      response_word  <= 32'd0;
      response_taken <= 1'b0;
      word_last      <= 1'b0;
      word_bytes     <= 3'd0;
    end else begin
      word_valid     <= push & ~lost;
      stream_word    <= stream_data;
      response_word  <= response_first;
      response_taken <= take_response;
      word_last      <= push_last;
      word_bytes     <= push_bytes;
    end
  end

  assign word_data = response_taken ? response_word : stream_word;

  lmac_crc32 u_crc (
    .crc_in  (crc),
    .data    (word_data),
    .bytes   (word_bytes),
    .crc_out (crc_next)
  );

  // An MPDU that lost bytes to a clk_sys reset is sent with its FCS
  // inverted, so that no receiver can take the substituted bytes as good
  assign fcs = mpdu_damaged ? crc : ~crc;

  // Source start for each frame body. Word counts are formed for each
  // source ahead of the select, which keeps the adder off the take path.
  assign beacon_words = 11'((cfg_beacon_len + 12'd3) >> 2);
  assign info_words   = 11'((info_length + 12'd3) >> 2);

  always_comb begin
    source_start      = 1'b0;
    source_words      = 11'd0;
    source_last_bytes = 2'd0;
    if (take_response) begin
      source_start      = 1'b1;
      source_words      = (resp_kind == 2'd2) ? 11'd7 : 11'd3;
      source_last_bytes = (resp_kind == 2'd2) ? 2'd0 : 2'd2;
    end else if (take_grant && grant_beacon) begin
      source_start      = 1'b1;
      source_words      = beacon_words;
      source_last_bytes = cfg_beacon_len[1:0];
    end else if (take_bar) begin
      source_start      = 1'b1;
      source_words      = 11'd5;
      source_last_bytes = 2'd0;
    end else if (phase == PHASE_INFO && info_valid) begin
      source_start      = 1'b1;
      source_words      = info_words;
      source_last_bytes = info_length[1:0];
    end
  end

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      pipe_read       <= 1'b0;
      pipe_data       <= 1'b0;
      pipe_zero_read  <= 1'b0;
      pipe_zero_data  <= 1'b0;
      mpdu_damaged    <= 1'b0;
      stage_valid     <= 1'b0;
      stage_data      <= 32'd0;
      align_pending   <= 1'b0;
      template_wait   <= 1'b0;
      template_halves <= 2'd0;
      template_index  <= 6'd0;
      template_spare_valid <= 1'b0;
    end else begin
      // Staging pipeline
      // Words of a lost PPDU are dropped, so that none is left behind
      // for the next frame
      pipe_read      <= issue_read & ~lost;
      pipe_zero_read <= starved;
      pipe_data      <= pipe_read & ~lost;
      pipe_zero_data <= pipe_zero_read;
      stage_valid    <= pipe_data & ~lost;
      stage_data     <= pipe_zero_data ? 32'd0 : stg_read_data;
      align_pending  <= issue_read & ~starved & (source_issued == source_total - 11'd1);

      // MPDU with a substituted word
      if (source_start) begin
        mpdu_damaged <= 1'b0;
      end else if (pipe_read && pipe_zero_read) begin
        mpdu_damaged <= 1'b1;
      end

      // Template requests
      if (mode == MODE_BEACON && build_response) begin
        template_wait        <= 1'b0;
        template_spare_valid <= 1'b1;
        template_index       <= template_index + 6'd1;
      end else if (template_advance) begin
        template_spare_valid <= 1'b0;
      end
      if (template_request) begin
        template_wait <= 1'b1;
      end

      if (template_advance) begin
        template_halves <= 2'd2;
      end else if (template_push) begin
        template_halves <= template_halves - 2'd1;
      end else if (mode == MODE_BEACON && source_pushed == source_total) begin
        template_halves <= 2'd0;
      end

      // Body start
      if (source_start) begin
        template_wait        <= 1'b0;
        template_halves      <= 2'd0;
        template_index       <= 6'd0;
        template_spare_valid <= 1'b0;
      end
    end
  end

  // Template entry read ahead, and the entry being pushed
  logic template_load;
  logic template_clk;
  logic template_word_clk;

  assign template_load = (mode == MODE_BEACON) & build_response;

  lmac_clock_gate u_template_gate (
    .clk         (clk_mac),
    .enable      (template_load),
    .test_enable (scan_en),
    .gated_clk   (template_clk)
  );

  always_ff @(posedge template_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      template_spare <= 64'd0;
    end else begin
      template_spare <= build_response_data;
    end
  end

  lmac_clock_gate u_template_word_gate (
    .clk         (clk_mac),
    .enable      (template_advance),
    .test_enable (scan_en),
    .gated_clk   (template_word_clk)
  );

  always_ff @(posedge template_word_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      template_word <= 64'd0;
    end else begin
      template_word <= template_spare;
    end
  end

  // Body sizes, loaded at each body start
  logic start_clk;

  lmac_clock_gate u_start_gate (
    .clk         (clk_mac),
    .enable      (source_start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      source_total <= 11'd0;
      source_tail  <= 2'd0;
      mpdu_length  <= 12'd0;
    end else begin
      source_total <= source_words;
      source_tail  <= source_last_bytes;
      if (take_response) begin
        mpdu_length <= (resp_kind == 2'd2) ? 12'd28 : 12'd10;
      end else if (take_grant && grant_beacon) begin
        mpdu_length <= cfg_beacon_len;
      end else if (take_bar) begin
        mpdu_length <= 12'd20;
      end else begin
        mpdu_length <= info_length;
      end
    end
  end

  // Words issued. The clear in idle and at each MPDU start opens the gate
  // only while the count is not yet zero, so the gate stays shut through
  // idle.
  logic issued_load;
  logic issued_clk;

  assign issued_load = issue_read | template_request
                     | (((phase == PHASE_IDLE) | ((phase == PHASE_INFO) & info_valid)) & (|source_issued));

  lmac_clock_gate u_issued_gate (
    .clk         (clk_mac),
    .enable      (issued_load),
    .test_enable (scan_en),
    .gated_clk   (issued_clk)
  );

  // Nothing is issued in idle, so the count is cleared there and the
  // checks of the take stay off it. The last arm is the read that the
  // enable leaves.
  always_ff @(posedge issued_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      source_issued <= 11'd0;
    end else if (phase == PHASE_IDLE || (phase == PHASE_INFO && info_valid)) begin
      source_issued <= 11'd0;
    end else if (template_request) begin
      source_issued <= source_issued + 11'd2;
    end else begin
      source_issued <= source_issued + 11'd1;
    end
  end

  // Words pushed, with flags for the TSF words of a beacon
  logic pushed_load;
  logic pushed_clk;

  assign pushed_load = push | source_start;

  lmac_clock_gate u_pushed_gate (
    .clk         (clk_mac),
    .enable      (pushed_load),
    .test_enable (scan_en),
    .gated_clk   (pushed_clk)
  );

  always_ff @(posedge pushed_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      source_pushed <= 11'd0;
      pushed_six    <= 1'b0;
      pushed_seven  <= 1'b0;
    end else if (source_start) begin
      source_pushed <= take_response ? 11'd1 : 11'd0;
      pushed_six    <= 1'b0;
      pushed_seven  <= 1'b0;
    end else begin
      source_pushed <= source_pushed + 11'd1;
      pushed_six    <= (source_pushed == 11'd5);
      pushed_seven  <= (source_pushed == 11'd6);
    end
  end

  // Frame check sequence, restarted between frames. The restart opens the
  // gate only while the value differs from the seed, so the gate stays
  // shut through idle.
  logic crc_load;
  logic crc_clk;

  assign crc_load = word_valid | (((phase == PHASE_IDLE) | (phase == PHASE_INFO)) & ~(&crc));

  lmac_clock_gate u_crc_gate (
    .clk         (clk_mac),
    .enable      (crc_load),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  always_ff @(posedge crc_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      crc <= 32'hFFFFFFFF;
    end else if (word_valid) begin
      crc <= crc_next;
    end else begin
      crc <= 32'hFFFFFFFF;
    end
  end

  // BlockAckReq addresses, one gate an AC. The queue manager finds each
  // in the peer table by the peer index of the failed MPDUs, since the
  // MPDU header in TX staging can be lost to a clk_sys reset.
  for (genvar ac = 0; ac < 4; ac++) begin : g_bar
    logic bar_load;
    logic bar_clk;

    assign bar_load = bar_ra_load & (bar_ra_ac == 2'(ac));

    lmac_clock_gate u_gate (
      .clk         (clk_mac),
      .enable      (bar_load),
      .test_enable (scan_en),
      .gated_clk   (bar_clk)
    );

    always_ff @(posedge bar_clk or negedge mac_rst_n) begin
      if (!mac_rst_n) begin
        bar_ra[ac] <= 48'd0;
      end else begin
        bar_ra[ac] <= bar_ra_address;
      end
    end
  end

  // Template reads share the request port with descriptor reads
  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      build_request        <= 1'b0;
      build_request_beacon <= 1'b0;
      build_request_ac     <= 2'd0;
      build_request_index  <= 6'd0;
    end else begin
      if (build_response) begin
        build_request <= 1'b0;
      end
      if (take_grant && !grant_beacon && !take_bar) begin
        build_request        <= 1'b1;
        build_request_beacon <= 1'b0;
        build_request_ac     <= grant_ac;
      end else if (phase == PHASE_INFO && info_valid && mpdus_left > 6'd1 && !lost) begin
        build_request <= 1'b1;
      end else if (template_request) begin
        build_request        <= 1'b1;
        build_request_beacon <= 1'b1;
        build_request_index  <= template_index;
      end
    end
  end

  // Descriptor of the next MPDU, fetched one ahead
  logic info_load;
  logic info_clk;

  assign info_load = (mode == MODE_DATA) & build_response;

  lmac_clock_gate u_info_gate (
    .clk         (clk_mac),
    .enable      (info_load),
    .test_enable (scan_en),
    .gated_clk   (info_clk)
  );

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      info_valid <= 1'b0;
    end else if (info_load) begin
      info_valid <= 1'b1;
    end else if (phase == PHASE_INFO || phase == PHASE_IDLE) begin
      info_valid <= 1'b0;
    end
  end

  always_ff @(posedge info_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      info_length  <= 12'd0;
      info_tid     <= 3'd0;
      info_sn      <= 12'd0;
      info_retries <= 4'd0;
      info_slot    <= 6'd0;
    end else begin
      info_length  <= build_response_data[11:0];
      info_tid     <= build_response_data[19:17];
      info_sn      <= build_response_data[31:20];
      info_retries <= build_response_data[63:60];
      info_slot    <= build_response_slot;
    end
  end

  // FIFO
  assign fifo_push = word_valid & ~word_bypass;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      fifo_read  <= 2'd0;
      fifo_write <= 2'd0;
      fifo_count <= 3'd0;
    end else if (lost) begin
      fifo_read  <= 2'd0;
      fifo_write <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      if (fifo_push && !fifo_pop) begin
        fifo_count <= fifo_count + 3'd1;
      end else if (!fifo_push && fifo_pop) begin
        fifo_count <= fifo_count - 3'd1;
      end
    end
  end

  // FIFO words, one gate an entry. A bypassed word is written too, into
  // the free entry that the next push takes, so that the bypass decision
  // stays off the gate enables.
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    logic fifo_load;
    logic fifo_clk;

    assign fifo_load = word_valid & (fifo_write == 2'(entry));

    lmac_clock_gate u_gate (
      .clk         (clk_mac),
      .enable      (fifo_load),
      .test_enable (scan_en),
      .gated_clk   (fifo_clk)
    );

    always_ff @(posedge fifo_clk or negedge mac_rst_n) begin
      if (!mac_rst_n) begin
        fifo_data[entry] <= 32'd0;
        fifo_last[entry] <= 1'b0;
      end else begin
        fifo_data[entry] <= word_data;
        fifo_last[entry] <= word_last;
      end
    end
  end

  // ==================================================================
  // Output words
  // ==================================================================

  logic        emit;
  logic [31:0] emit_data;
  logic        emit_first;
  logic        emit_last;
  logic [2:0]  emit_bytes;
  logic        mpdu_last;
  logic        frame_end;
  logic [15:0] delimiter_low;
  logic [7:0]  delimiter_check;
  logic [31:0] delimiter_word;
  logic [31:0] merged_word;
  logic [31:0] pad_word;

  assign mpdu_last      = (mpdus_left == 6'd0);
  assign delimiter_low  = {mpdu_length + 12'd4, 4'd0};
  assign delimiter_word = {SIGNATURE, delimiter_check, delimiter_low};

  lmac_crc8 u_delimiter_crc (
    .data (delimiter_low),
    .crc  (delimiter_check)
  );

  // Last body word with the first FCS bytes, then the rest with padding
  always_comb begin
    case (source_tail)
      2'd1:    merged_word = {fcs[23:0], head_data[7:0]};
      2'd2:    merged_word = {fcs[15:0], head_data[15:0]};
      default: merged_word = {fcs[7:0], head_data[23:0]};
    endcase
    case (source_tail)
      2'd1:    pad_word = {24'd0, fcs[31:24]};
      2'd2:    pad_word = {16'd0, fcs[31:16]};
      default: pad_word = {8'd0, fcs[31:8]};
    endcase
  end

  // A body word skips the FIFO while it is empty. The last word of a body
  // always passes through it, so that its FCS is complete when it leaves.
  assign head_from_fifo = (fifo_count != 3'd0);
  assign head_valid     = head_from_fifo | (word_valid & ~word_last);
  assign head_data      = head_from_fifo ? fifo_data[fifo_read] : word_data;
  assign head_last      = head_from_fifo & fifo_last[fifo_read];

  always_comb begin
    emit        = 1'b0;
    emit_data   = 32'd0;
    emit_first  = 1'b0;
    emit_last   = 1'b0;
    emit_bytes  = 3'd4;
    fifo_pop    = 1'b0;
    word_bypass = 1'b0;
    frame_end   = 1'b0;
    case (phase)
      // The vector word is chosen by the requests alone, and only emit
      // depends on the take, to keep the grant's checks off the data
      PHASE_IDLE: begin
        emit       = (take_response && out_free) || take_grant;
        emit_first = 1'b1;
        // Bit 24 marks an ACK, CTS or BlockAck for the PHY
        if (resp_valid) begin
          emit_data = {7'd0, 1'b1, 1'b0, cfg_resp_mcs, (resp_kind == 2'd2) ? 16'd32 : 16'd14};
        end else if (grant_beacon) begin
          emit_data = {9'd0, cfg_beacon_mcs, {4'd0, cfg_beacon_len} + 16'd4};
        end else if (ppdu_bar[grant_ac]) begin
          emit_data = {9'd0, cfg_resp_mcs, 16'd24};
        end else begin
          emit_data = {8'd0, ppdu_ampdu[grant_ac], grant_mcs, grant_length};
        end
      end

      PHASE_VECTOR: begin
        if (out_free) begin
          emit       = 1'b1;
          emit_first = 1'b1;
          emit_data  = vector_word;
        end
      end

      PHASE_DELIMITER: begin
        if (out_free) begin
          emit      = 1'b1;
          emit_data = delimiter_word;
        end
      end

      PHASE_BODY: begin
        if (out_free && head_valid) begin
          emit        = 1'b1;
          fifo_pop    = head_from_fifo;
          word_bypass = ~head_from_fifo;
          if (head_last && source_tail != 2'd0) begin
            emit_data = merged_word;
          end else begin
            emit_data = head_data;
          end
        end
      end

      PHASE_FCS: begin
        if (out_free) begin
          emit      = 1'b1;
          emit_data = fcs;
          emit_last = mpdu_last;
          frame_end = 1'b1;
        end
      end

      PHASE_PAD: begin
        if (out_free) begin
          emit      = 1'b1;
          emit_data = pad_word;
          emit_last = mpdu_last;
          frame_end = 1'b1;
          if (mpdu_last) begin
            emit_bytes = {1'b0, source_tail};
          end
        end
      end

      default: begin
      end
    endcase
  end

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      txw_valid <= 1'b0;
      txw_first <= 1'b0;
      txw_last  <= 1'b0;
      txw_bytes <= 3'd0;
    end else if (emit) begin
      txw_valid <= ~lost & ~bb_rst_in_tx;
      txw_first <= emit_first;
      txw_last  <= emit_last;
      txw_bytes <= emit_bytes;
    end else if (txw_ready || lost || bb_rst_in_tx) begin
      txw_valid <= 1'b0;
    end
  end

  // The data are loaded whenever the output register is free and are read
  // only with txw_valid. Emit therefore enables none of them.
  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      txw_data <= 32'd0;
    end else if (out_free) begin
      txw_data <= emit_data;
    end
  end

  // ==================================================================
  // Outcome at the pins
  // ==================================================================

  // A PPDU is counted when the PHY interface reports its end, because a
  // clk_bb reset can still cut it after its last word has entered the TX
  // FIFO. One entry is kept for each PPDU whose first word has entered
  // the FIFO, in the order in which they end. The FIFO's eight entries
  // hold less than two PPDUs of the shortest kind, so four entries cover
  // those, the one at the pins and one whose end is still crossing.
  localparam int OUTCOME_DEPTH = 4;

  typedef enum logic [1:0] {
    OUTCOME_LOST,
    OUTCOME_PPDU,
    OUTCOME_BEACON,
    OUTCOME_RESPONSE
  } outcome_t;

  outcome_t   outcome [OUTCOME_DEPTH];
  outcome_t   outcome_kind;
  outcome_t   outcome_done;
  logic [1:0] outcome_write;
  logic [1:0] outcome_read;
  logic [1:0] outcome_newest;
  logic       outcome_push;
  logic       outcome_damaged;

  always_comb begin
    case (mode)
      MODE_BEACON:   outcome_kind = OUTCOME_BEACON;
      MODE_RESPONSE: outcome_kind = OUTCOME_RESPONSE;
      default:       outcome_kind = OUTCOME_PPDU;
    endcase
  end

  assign outcome_push    = txw_valid & txw_ready & txw_first;
  assign outcome_newest  = outcome_write - 2'd1;
  assign outcome_damaged = frame_end & mpdu_last & mpdu_damaged & vector_accepted & ~lost;
  assign outcome_done    = outcome[outcome_read];

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      outcome_write <= 2'd0;
      outcome_read  <= 2'd0;
      for (int entry = 0; entry < OUTCOME_DEPTH; entry++) begin
        outcome[entry] <= OUTCOME_LOST;
      end
    end else begin
      if (outcome_push) begin
        outcome[outcome_write] <= outcome_kind;
        outcome_write          <= outcome_write + 2'd1;
      end
      if (outcome_damaged) begin
        outcome[outcome_newest] <= OUTCOME_LOST;
      end
      if (tx_ppdu_done) begin
        outcome_read <= outcome_read + 2'd1;
      end
    end
  end

  // ==================================================================
  // Sequencing
  // ==================================================================

  logic more_mpdus;

  assign more_mpdus = frame_end & ~mpdu_last;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      phase           <= PHASE_IDLE;
      mode            <= MODE_DATA;
      ppdu_ac         <= 2'd0;
      ppdu_is_ampdu   <= 1'b0;
      mpdus_left      <= 6'd0;
      lost            <= 1'b0;
      starved         <= 1'b0;
      vector_accepted <= 1'b0;
      tx_start        <= 1'b0;
      tx_start_ac     <= 2'd0;
      tx_start_beacon <= 1'b0;
      tx_start_bar    <= 1'b0;
      tx_cut          <= 1'b0;
      track_start     <= 1'b0;
      track_ac        <= 2'd0;
      track_ampdu     <= 1'b0;
      track_expect    <= 1'b0;
      track_bar       <= 1'b0;
      track_load      <= 1'b0;
      track_tid       <= 3'd0;
      track_end       <= 1'b0;
      track_lost      <= 1'b0;
      ev_tx_ppdu      <= 1'b0;
      ev_resp         <= 1'b0;
      ev_beacon       <= 1'b0;
      ev_tx_lost      <= 1'b0;
    end else begin
      tx_start    <= 1'b0;
      tx_cut      <= 1'b0;
      track_start <= 1'b0;
      track_load  <= 1'b0;
      track_end   <= 1'b0;
      track_lost  <= 1'b0;
      ev_tx_ppdu  <= tx_ppdu_done & ~tx_ppdu_aborted & (outcome_done == OUTCOME_PPDU);
      ev_resp     <= tx_ppdu_done & ~tx_ppdu_aborted & (outcome_done == OUTCOME_RESPONSE);
      ev_beacon   <= tx_ppdu_done & ~tx_ppdu_aborted & (outcome_done == OUTCOME_BEACON);
      ev_tx_lost  <= tx_ppdu_done & (tx_ppdu_aborted | (outcome_done == OUTCOME_LOST));

      if (txw_valid && txw_ready && txw_first) begin
        vector_accepted <= 1'b1;
      end

      // Losses to a clk_bb reset and starvation by a clk_sys reset
      if (phase != PHASE_IDLE) begin
        if (bb_rst_in_tx || (tx_ppdu_done && tx_ppdu_aborted && vector_accepted)) begin
          lost <= 1'b1;
        end
        if (sys_rst_in_mac && mode == MODE_DATA) begin
          starved <= 1'b1;
        end
      end

      case (phase)
        PHASE_IDLE: begin
          lost            <= 1'b0;
          starved         <= 1'b0;
          vector_accepted <= 1'b0;
          if (take_response) begin
            mode          <= MODE_RESPONSE;
            ppdu_is_ampdu <= 1'b0;
            mpdus_left    <= 6'd0;
            phase         <= out_free ? PHASE_BODY : PHASE_VECTOR;
          end else if (take_grant && grant_beacon) begin
            mode            <= MODE_BEACON;
            ppdu_is_ampdu   <= 1'b0;
            mpdus_left      <= 6'd0;
            tx_start        <= 1'b1;
            tx_start_beacon <= 1'b1;
            tx_start_bar    <= 1'b0;
            phase           <= (cfg_beacon_len == 12'd0) ? PHASE_FCS : PHASE_BODY;
          end else if (take_bar) begin
            mode            <= MODE_BAR;
            ppdu_ac         <= grant_ac;
            ppdu_is_ampdu   <= 1'b0;
            mpdus_left      <= 6'd0;
            tx_start        <= 1'b1;
            tx_start_ac     <= grant_ac;
            tx_start_beacon <= 1'b0;
            tx_start_bar    <= 1'b1;
            track_start     <= 1'b1;
            track_ac        <= grant_ac;
            track_ampdu     <= 1'b0;
            track_expect    <= 1'b1;
            track_bar       <= 1'b1;
            track_tid       <= ppdu_bar_tid[3*grant_ac +: 3];
            phase           <= PHASE_BODY;
          end else if (take_grant) begin
            mode            <= MODE_DATA;
            ppdu_ac         <= grant_ac;
            ppdu_is_ampdu   <= ppdu_ampdu[grant_ac];
            mpdus_left      <= ppdu_count[6*grant_ac +: 6];
            tx_start        <= 1'b1;
            tx_start_ac     <= grant_ac;
            tx_start_beacon <= 1'b0;
            tx_start_bar    <= 1'b0;
            track_start     <= 1'b1;
            track_ac        <= grant_ac;
            track_ampdu     <= ppdu_ampdu[grant_ac];
            track_expect    <= ppdu_expect[grant_ac];
            track_bar       <= 1'b0;
            phase           <= PHASE_INFO;
          end
        end

        PHASE_VECTOR: begin
          if (out_free) begin
            phase <= PHASE_BODY;
          end
        end

        // Next MPDU and its tracker entry
        PHASE_INFO: begin
          if (info_valid) begin
            mpdus_left    <= mpdus_left - 6'd1;
            track_load    <= 1'b1;
            track_tid     <= info_tid;
            phase         <= ppdu_is_ampdu ? PHASE_DELIMITER : PHASE_BODY;
          end
        end

        PHASE_DELIMITER: begin
          if (out_free) begin
            phase <= PHASE_BODY;
          end
        end

        PHASE_BODY: begin
          if (fifo_pop && head_last) begin
            phase <= (source_tail == 2'd0) ? PHASE_FCS : PHASE_PAD;
          end
        end

        default: begin
          if (more_mpdus) begin
            phase <= PHASE_INFO;
          end else if (frame_end) begin
            phase <= PHASE_IDLE;
            // Every MPDU after the first damaged one is damaged too, so the
            // last MPDU tells whether the PPDU lost bytes. Its MPDUs are then
            // settled as lost whatever answer comes back.
            if (lost && !vector_accepted) begin
              ev_tx_lost <= 1'b1;
            end
            if ((lost && !vector_accepted) || mpdu_damaged) begin
              track_lost <= (mode == MODE_DATA) | (mode == MODE_BAR);
            end
            track_end <= (mode == MODE_DATA) | (mode == MODE_BAR);
          end
        end
      endcase

      // Cut PPDU settled as lost. The queue manager stops its fetch and
      // TX staging drops what was asked for it.
      if (cut_end) begin
        phase  <= PHASE_IDLE;
        tx_cut <= (mode == MODE_DATA);
        if (!vector_accepted) begin
          ev_tx_lost <= 1'b1;
          track_lost <= (mode == MODE_DATA) | (mode == MODE_BAR);
        end
        track_end <= (mode == MODE_DATA) | (mode == MODE_BAR);
      end
    end
  end


  // Vector word of a response
  logic vector_clk;

  lmac_clock_gate u_vector_gate (
    .clk         (clk_mac),
    .enable      (take_response),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      vector_word <= 32'd0;
    end else begin
      vector_word <= {7'd0, 1'b1, 1'b0, cfg_resp_mcs, (resp_kind == 2'd2) ? 16'd32 : 16'd14};
    end
  end

  // Beacon timestamp
  logic tsf_load;
  logic tsf_clk;

  assign tsf_load = take_grant & grant_beacon;

  lmac_clock_gate u_tsf_gate (
    .clk         (clk_mac),
    .enable      (tsf_load),
    .test_enable (scan_en),
    .gated_clk   (tsf_clk)
  );

  always_ff @(posedge tsf_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      beacon_tsf <= 64'd0;
    end else begin
      beacon_tsf <= tsf;
    end
  end

  // Tracker entry of the next MPDU
  logic track_entry_load;
  logic track_entry_clk;

  assign track_entry_load = (phase == PHASE_INFO) & info_valid;

  lmac_clock_gate u_track_gate (
    .clk         (clk_mac),
    .enable      (track_entry_load),
    .test_enable (scan_en),
    .gated_clk   (track_entry_clk)
  );

  always_ff @(posedge track_entry_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      track_slot    <= 6'd0;
      track_sn      <= 12'd0;
      track_retries <= 4'd0;
    end else begin
      track_slot    <= info_slot;
      track_sn      <= info_sn;
      track_retries <= info_retries;
    end
  end

endmodule
