// ====================================================================
// lmac_rx_parser.sv
// Receive parsing, checks, lookup and response requests
// ====================================================================

module lmac_rx_parser (
  // Clock and reset
  input  logic        clk_mac,
  input  logic        scan_en,
  input  logic        mac_rst_n,

  // RX words
  input  logic        rxw_valid,
  input  logic [31:0] rxw_data,
  input  logic        rxw_start,
  input  logic        rxw_last,
  input  logic [2:0]  rxw_bytes,
  input  logic        rxw_error,
  output logic        rxw_hold,

  // Configuration and time
  input  logic        cfg_rx_en,
  input  logic        cfg_promisc,
  input  logic [47:0] cfg_mac_addr,
  input  logic [7:0]  cfg_sifs,
  input  logic [15:0] cfg_resp_air,
  // Only TSF bits 23:0 go into the status beat
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] tsf,
  /* verilator lint_on UNUSEDSIGNAL */

  // Response requests
  output logic        resp_valid,
  output logic [1:0]  resp_kind,
  output logic [47:0] resp_ra,
  output logic [15:0] resp_duration,
  output logic [2:0]  resp_tid,

  // Tracker and channel access
  output logic        rx_ack,
  output logic        rx_ba,
  output logic [2:0]  rx_ba_tid,
  output logic [11:0] rx_ba_ssc,
  output logic [63:0] rx_ba_bitmap,
  output logic        nav_set,
  output logic [15:0] nav_duration,
  output logic        rx_ppdu_end,
  output logic        rx_ppdu_error,

  // Block-ack scoreboard
  output logic        sb_load,
  output logic [7:0]  sb_load_index,
  input  logic        sb_held,
  input  logic [7:0]  sb_held_index,
  input  logic        sb_agreement,
  output logic [11:0] sb_seq,
  output logic        sb_seq_bar,
  output logic        sb_mark,
  output logic        sb_bar,
  output logic        sb_check,
  output logic        sb_release,
  input  logic        sb_clear_done,

  // RX staging writer
  output logic        stg_open,
  output logic        stg_word_valid,
  output logic [31:0] stg_word_data,
  output logic        stg_commit,
  output logic [63:0] stg_status,
  input  logic        stg_fits,
  input  logic        stg_cut,

  // Peer table access
  input  logic        tbl_write,
  input  logic [7:0]  tbl_index,
  input  logic [63:0] tbl_wdata,
  input  logic        tbl_req_peer,
  output logic        tbl_ack_peer,
  output logic [63:0] tbl_rdata_peer,
  output logic        peer_clear_done,
  input  logic        peer_search_read,
  input  logic [7:0]  peer_search_index,
  output logic        peer_search_grant,

  // Events
  output logic        ev_rx_good,
  output logic        ev_rx_fcs,
  output logic        ev_rx_nospace,
  output logic        ev_rx_delim,

  // Peer table macro
  output logic        peer_mem_enable,
  output logic        peer_mem_write,
  output logic [7:0]  peer_mem_address,
  output logic [63:0] peer_mem_write_data,
  input  logic [63:0] peer_mem_read_data
);

  localparam logic [31:0] FCS_RESIDUE     = 32'hDEBB20E3;
  localparam logic [7:0]  DELIM_SIGNATURE = 8'h4E;

  localparam logic [1:0] FRAME_MANAGEMENT = 2'd0;
  localparam logic [1:0] FRAME_CONTROL    = 2'd1;
  localparam logic [1:0] FRAME_DATA       = 2'd2;

  localparam logic [3:0] SUBTYPE_BAR = 4'd8;
  localparam logic [3:0] SUBTYPE_BA  = 4'd9;
  localparam logic [3:0] SUBTYPE_RTS = 4'd11;
  localparam logic [3:0] SUBTYPE_CTS = 4'd12;
  localparam logic [3:0] SUBTYPE_ACK = 4'd13;

  localparam logic [1:0] POLICY_NORMAL = 2'd0;
  localparam logic [1:0] POLICY_NO_ACK = 2'd1;

  localparam logic [1:0] KIND_ACK = 2'd0;
  localparam logic [1:0] KIND_CTS = 2'd1;
  localparam logic [1:0] KIND_BA  = 2'd2;

  typedef enum logic [1:0] {
    PARSE_IDLE,
    PARSE_DELIMITER,
    PARSE_MPDU,
    PARSE_SKIP
  } parse_state_t;

  // ==================================================================
  // Peer hashes
  // ==================================================================

  function automatic logic [6:0] hash0_of(input logic [47:0] address);
    logic [48:0] padded;
    logic [6:0]  folded;

    padded = {1'b0, address};
    folded = '0;
    for (int group = 0; group < 7; group++) begin
      folded = folded ^ padded[7*group +: 7];
    end
    return folded;
  endfunction

  // CRC-7, x^7 + x^3 + 1, register from 0, address bit 0 first
  function automatic logic [6:0] hash1_of(input logic [47:0] address);
    logic [6:0] state;

    state = '0;
    for (int index = 0; index < 48; index++) begin
      if (state[6] ^ address[index]) begin
        state = {state[5:0], 1'b0} ^ 7'h09;
      end else begin
        state = {state[5:0], 1'b0};
      end
    end
    return state;
  endfunction

  // ==================================================================
  // Word classification
  // ==================================================================

  parse_state_t parse_state;
  logic         mpdu_open;
  logic         ppdu_open;
  logic         ppdu_accept;
  logic         ppdu_aggregate;
  logic [6:0]   ppdu_mcs;
  logic [7:0]   ppdu_rssi;
  logic [23:0]  ppdu_tsf;
  logic         peer_clear_active;

  logic        start_word;
  logic        close_by_start;
  logic        accept_new;
  logic        word_in;
  logic        end_word;
  logic        mpdu_word;
  logic        mpdu_end_word;
  logic        mpdu_lost;
  logic        mpdu_done;
  logic [2:0]  word_mpdu_bytes;
  logic        delimiter_word;
  logic        delimiter_ok;
  logic [11:0] delimiter_length;
  logic [7:0]  delimiter_crc;
  logic        delimiter_bad;
  logic        mpdu_begin;
  logic        mpdu_begin_delimiter;
  logic        mpdu_setup;

  logic [11:0] remaining;
  logic [15:0] mpdu_bytes;
  logic        mpdu_long_enough;
  logic [3:0]  word_index;
  logic        mpdu_first;
  logic [31:0] crc_state;
  logic [31:0] crc_next;
  logic [7:0]  fcs_match;

  // mpdu_open repeats PARSE_MPDU in a register of its own, which takes
  // the state decode off the wide fan-out of mpdu_word
  assign start_word     = rxw_valid && rxw_start;
  assign close_by_start = start_word && ppdu_open;
  assign accept_new     = cfg_rx_en && peer_clear_done && sb_clear_done;
  assign word_in        = rxw_valid && !rxw_start && ppdu_open;
  assign end_word       = word_in && rxw_last;
  assign mpdu_word      = rxw_valid && !rxw_start && mpdu_open;

  // MPDU bytes in this word and the MPDU end
  always_comb begin
    if (ppdu_aggregate) begin
      if (remaining[11:3] == 9'd0 && remaining[2:0] <= rxw_bytes) begin
        word_mpdu_bytes = remaining[2:0];
        mpdu_end_word   = mpdu_word;
      end else begin
        word_mpdu_bytes = rxw_bytes;
        mpdu_end_word   = 1'b0;
      end
    end else begin
      word_mpdu_bytes = rxw_bytes;
      mpdu_end_word   = mpdu_word && rxw_last;
    end
  end

  // An MPDU cut short by the PPDU end is lost. So is a lone MPDU whose
  // end word carries an error, because its last bytes came with it.
  assign mpdu_lost = (mpdu_word && rxw_last && !mpdu_end_word)
                  || (mpdu_end_word && rxw_error && !ppdu_aggregate);
  assign mpdu_done = mpdu_end_word && !mpdu_lost;

  lmac_crc8 u_delimiter_crc (
    .data (rxw_data[15:0]),
    .crc  (delimiter_crc)
  );

  assign delimiter_word       = word_in && parse_state == PARSE_DELIMITER && rxw_bytes == 3'd4;
  assign delimiter_ok         = delimiter_crc == rxw_data[23:16] && rxw_data[31:24] == DELIM_SIGNATURE;
  assign delimiter_length     = rxw_data[15:4];
  assign delimiter_bad        = delimiter_word && !delimiter_ok;
  assign mpdu_begin_delimiter = delimiter_word && delimiter_ok && delimiter_length != 12'd0 && !rxw_last;
  assign mpdu_begin           = mpdu_begin_delimiter || (start_word && accept_new && !rxw_data[15]);

  // The MPDU counters and header flags are set up on every delimiter and
  // start word, good or not, since they are read only inside an MPDU.
  // This keeps the CRC-8 check off their wide fan-out.
  assign mpdu_setup = delimiter_word || start_word;

  lmac_crc32 u_crc (
    .crc_in  (mpdu_first ? 32'hFFFFFFFF : crc_state),
    .data    (rxw_data),
    .bytes   (word_mpdu_bytes),
    .crc_out (crc_next)
  );

  // ==================================================================
  // PPDU and MPDU state
  // ==================================================================

  // PPDU fields, loaded by the start word alone
  logic ppdu_clk;

  lmac_clock_gate u_ppdu_gate (
    .clk         (clk_mac),
    .enable      (start_word),
    .test_enable (scan_en),
    .gated_clk   (ppdu_clk)
  );

  always_ff @(posedge ppdu_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      ppdu_accept    <= 1'b0;
      ppdu_aggregate <= 1'b0;
      ppdu_mcs       <= '0;
      ppdu_rssi      <= '0;
      ppdu_tsf       <= '0;
    end else begin
      ppdu_accept    <= accept_new;
      ppdu_aggregate <= rxw_data[15];
      ppdu_mcs       <= rxw_data[14:8];
      ppdu_rssi      <= rxw_data[7:0];
      ppdu_tsf       <= tsf[23:0];
    end
  end

  // Parse state and MPDU counters
  //
  // Every load here needs an RX word, so the gate opens on rxw_valid, a
  // register, rather than on the decoded word kinds
  logic word_clk;

  lmac_clock_gate u_word_gate (
    .clk         (clk_mac),
    .enable      (rxw_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      parse_state      <= PARSE_IDLE;
      mpdu_open        <= 1'b0;
      ppdu_open        <= 1'b0;
      remaining        <= '0;
      mpdu_bytes       <= '0;
      mpdu_long_enough <= 1'b0;
      word_index       <= '0;
      mpdu_first       <= 1'b0;
    end else begin
      if (start_word) begin
        ppdu_open <= 1'b1;
        mpdu_open <= accept_new && !rxw_data[15];
        if (!accept_new) begin
          parse_state <= PARSE_SKIP;
        end else if (rxw_data[15]) begin
          parse_state <= PARSE_DELIMITER;
        end else begin
          parse_state <= PARSE_MPDU;
        end
      end else if (end_word) begin
        ppdu_open   <= 1'b0;
        mpdu_open   <= 1'b0;
        parse_state <= PARSE_IDLE;
      end else if (mpdu_begin_delimiter) begin
        mpdu_open   <= 1'b1;
        parse_state <= PARSE_MPDU;
      end else if (mpdu_end_word && ppdu_aggregate) begin
        mpdu_open   <= 1'b0;
        parse_state <= PARSE_DELIMITER;
      end else if (mpdu_end_word) begin
        mpdu_open   <= 1'b0;
        parse_state <= PARSE_SKIP;
      end

      // A subframe takes its length from the delimiter and a lone MPDU
      // counts its bytes. Words inside a subframe always hold 4 bytes.
      if (mpdu_setup) begin
        remaining        <= delimiter_length;
        mpdu_bytes       <= delimiter_word ? {4'd0, delimiter_length} : 16'd0;
        mpdu_long_enough <= 1'b0;
        word_index       <= '0;
        mpdu_first       <= 1'b1;
      end else if (mpdu_word) begin
        remaining        <= remaining - 12'd4;
        mpdu_long_enough <= mpdu_long_enough || !mpdu_first || word_mpdu_bytes == 3'd4;
        mpdu_first       <= 1'b0;
        if (!ppdu_aggregate) begin
          mpdu_bytes <= mpdu_bytes + {13'd0, rxw_bytes};
        end
        if (word_index != 4'd15) begin
          word_index <= word_index + 1'b1;
        end
      end
    end
  end

  // CRC register and residue compare
  logic crc_clk;

  lmac_clock_gate u_crc_gate (
    .clk         (clk_mac),
    .enable      (mpdu_word && !mpdu_setup),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  always_ff @(posedge crc_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      crc_state <= '0;
      fcs_match <= '0;
    end else begin
      crc_state <= crc_next;
      for (int group = 0; group < 8; group++) begin
        fcs_match[group] <= crc_next[4*group +: 4] == FCS_RESIDUE[4*group +: 4];
      end
    end
  end

  // ==================================================================
  // Header capture
  // ==================================================================

  logic [1:0]  frame_type;
  logic [3:0]  frame_subtype;
  logic [1:0]  frame_ds;
  logic        frame_retry;
  logic [15:0] duration;
  logic        addr1_low_match;
  logic        addr1_own;
  logic        addr1_group;
  logic [47:0] transmitter;
  logic        transmitter_seen;
  logic [1:0]  control_flags;
  logic [2:0]  control_tid;
  logic [11:0] control_ssn;
  logic [31:0] header_word5;
  logic [31:0] header_word6;
  logic [2:0]  qos_tid;
  logic [1:0]  ack_policy;
  logic        qos_seen;
  logic        control_seen;
  logic        capture;

  logic        has_addr4;
  logic        is_qos_data;
  logic        is_bar;
  logic        is_ba;
  logic        is_rts;
  logic        is_ack;
  logic        has_transmitter;
  logic [2:0]  mpdu_tid;

  assign capture         = mpdu_word;
  assign has_addr4       = frame_type == FRAME_DATA && frame_ds == 2'b11;
  assign is_ba           = frame_type == FRAME_CONTROL && frame_subtype == SUBTYPE_BA;
  assign is_rts          = frame_type == FRAME_CONTROL && frame_subtype == SUBTYPE_RTS;
  assign is_ack          = frame_type == FRAME_CONTROL && frame_subtype == SUBTYPE_ACK;
  assign has_transmitter = !(frame_type == FRAME_CONTROL
                             && (frame_subtype == SUBTYPE_CTS || frame_subtype == SUBTYPE_ACK));

  // The scoreboard's load request and index are decoded from the first
  // header word as it is captured, and the TID follows its source field.
  // Each register holds the value of its decode in every cycle, so the
  // load request reaches the scoreboard's port priority from registers.
  logic word_qos_data;
  logic word_bar;

  assign word_qos_data = rxw_data[3:2] == FRAME_DATA && rxw_data[7];
  assign word_bar      = rxw_data[3:2] == FRAME_CONTROL && rxw_data[7:4] == SUBTYPE_BAR;

  // The header fields and the flags cleared at set-up load only at set-up
  // or in the first eight words of an MPDU. Outside set-up the gate is
  // open for those words alone, so the low bits of word_index choose the
  // field.
  logic header_clk;

  lmac_clock_gate u_header_gate (
    .clk         (clk_mac),
    .enable      (mpdu_setup || (capture && !word_index[3])),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      frame_type       <= '0;
      frame_subtype    <= '0;
      is_qos_data      <= 1'b0;
      is_bar           <= 1'b0;
      mpdu_tid         <= '0;
      frame_ds         <= '0;
      frame_retry      <= 1'b0;
      duration         <= '0;
      addr1_low_match  <= 1'b0;
      addr1_own        <= 1'b0;
      addr1_group      <= 1'b0;
      transmitter      <= '0;
      transmitter_seen <= 1'b0;
      control_flags    <= '0;
      control_tid      <= '0;
      control_ssn      <= '0;
      header_word5     <= '0;
      header_word6     <= '0;
      qos_tid          <= '0;
      ack_policy       <= '0;
      qos_seen         <= 1'b0;
      control_seen     <= 1'b0;
    end else if (mpdu_setup) begin
      addr1_own        <= 1'b0;
      transmitter_seen <= 1'b0;
      qos_seen         <= 1'b0;
      control_seen     <= 1'b0;
    end else begin
      case (word_index[2:0])
        3'd0: begin
          frame_type    <= rxw_data[3:2];
          frame_subtype <= rxw_data[7:4];
          is_qos_data   <= word_qos_data;
          is_bar        <= word_bar;
          mpdu_tid      <= word_bar ? control_tid : qos_tid;
          frame_ds      <= rxw_data[9:8];
          frame_retry   <= rxw_data[11];
          duration      <= rxw_data[31:16];
        end
        3'd1: begin
          addr1_low_match <= rxw_data == cfg_mac_addr[31:0];
          addr1_group     <= rxw_data[0];
        end
        3'd2: begin
          addr1_own         <= addr1_low_match && rxw_data[15:0] == cfg_mac_addr[47:32];
          transmitter[15:0] <= rxw_data[31:16];
        end
        3'd3: begin
          transmitter[47:16] <= rxw_data;
          transmitter_seen   <= 1'b1;
        end
        3'd4: begin
          control_flags <= rxw_data[2:1];
          control_tid   <= rxw_data[14:12];
          if (is_bar) begin
            mpdu_tid <= rxw_data[14:12];
          end
          control_ssn   <= rxw_data[31:20];
          control_seen  <= 1'b1;
        end
        3'd5: begin
          header_word5 <= rxw_data;
        end
        3'd6: begin
          header_word6 <= rxw_data;
          if (!has_addr4) begin
            qos_tid    <= rxw_data[2:0];
            ack_policy <= rxw_data[6:5];
            qos_seen   <= 1'b1;
            if (!is_bar) begin
              mpdu_tid <= rxw_data[2:0];
            end
          end
        end
        3'd7: begin
          if (has_addr4) begin
            qos_tid    <= rxw_data[18:16];
            ack_policy <= rxw_data[22:21];
            qos_seen   <= 1'b1;
            if (!is_bar) begin
              mpdu_tid <= rxw_data[18:16];
            end
          end
        end
      endcase
    end
  end

  // Response duration, clamped at 0
  logic [17:0] duration_difference;
  logic [15:0] duration_response;

  assign duration_difference = {2'b00, duration[15] ? 16'd0 : duration}
                             - {2'b00, cfg_resp_air}
                             - {10'd0, cfg_sifs};

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      duration_response <= '0;
    end else begin
      duration_response <= (duration_difference[17:16] != 2'b00) ? 16'd0 : duration_difference[15:0];
    end
  end

  // ==================================================================
  // Peer lookup
  // ==================================================================

  logic [6:0]  hash0_low;
  logic [6:0]  hash1_low;
  logic [6:0]  hash0;
  logic [6:0]  hash1;
  logic        lookup_started;
  logic        lookup_issue0;
  logic        lookup_issue1;
  logic        lookup_check0;
  logic        lookup_check1;
  logic        lookup_done;
  logic [47:0] lookup_address;
  logic        match0;
  logic        match1;
  logic [4:0]  index0;
  logic [4:0]  index1;
  logic        transmitter_match;
  logic        peer_found;
  logic [4:0]  peer_index;
  logic        lookup_go;
  logic        way_match;
  logic        lookup_current;
  logic        lookup_retry;

  // The first MPDU of a PPDU with a transmitter starts the lookup. The
  // next such MPDU starts it again when the MPDU of the last lookup fails
  // its FCS, because a bit error may have changed that address.
  assign lookup_go = capture && word_index == 4'd3 && has_transmitter
                  && !lookup_started && ppdu_accept;

  // Both hashes are linear, so the two parts of the address are hashed
  // as they arrive and combined
  logic hash_clk;
  logic lookup_clk;

  lmac_clock_gate u_hash_gate (
    .clk         (clk_mac),
    .enable      (capture && word_index == 4'd2),
    .test_enable (scan_en),
    .gated_clk   (hash_clk)
  );

  always_ff @(posedge hash_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      hash0_low <= '0;
      hash1_low <= '0;
    end else begin
      hash0_low <= hash0_of({32'd0, rxw_data[31:16]});
      hash1_low <= hash1_of({32'd0, rxw_data[31:16]});
    end
  end

  lmac_clock_gate u_lookup_gate (
    .clk         (clk_mac),
    .enable      (lookup_go),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      lookup_address <= '0;
      hash0          <= '0;
      hash1          <= '0;
    end else begin
      lookup_address <= {rxw_data, transmitter[15:0]};
      hash0          <= hash0_low ^ hash0_of({rxw_data, 16'd0});
      hash1          <= hash1_low ^ hash1_of({rxw_data, 16'd0});
    end
  end

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      lookup_started    <= 1'b0;
      lookup_issue0     <= 1'b0;
      lookup_issue1     <= 1'b0;
      lookup_check0     <= 1'b0;
      lookup_check1     <= 1'b0;
      lookup_done       <= 1'b0;
      match0            <= 1'b0;
      match1            <= 1'b0;
      index0            <= '0;
      index1            <= '0;
      peer_index        <= '0;
      transmitter_match <= 1'b0;
    end else begin
      if (start_word || lookup_retry) begin
        lookup_started <= 1'b0;
        lookup_issue0  <= 1'b0;
        lookup_issue1  <= 1'b0;
        lookup_check0  <= 1'b0;
        lookup_check1  <= 1'b0;
        lookup_done    <= 1'b0;
      end else begin
        lookup_issue0 <= lookup_go;
        lookup_issue1 <= lookup_issue0;
        lookup_check0 <= lookup_issue1;
        lookup_check1 <= lookup_check0;
        if (lookup_go) begin
          lookup_started <= 1'b1;
        end
        if (lookup_check1) begin
          lookup_done <= 1'b1;
        end
      end

      // Way 0 data arrive with lookup_check0, way 1 with lookup_check1.
      // The peer index is chosen as the ways are checked, to keep the
      // choice off the scoreboard's load index.
      if (lookup_check0) begin
        match0     <= way_match;
        index0     <= peer_mem_read_data[52:48];
        peer_index <= way_match ? peer_mem_read_data[52:48] : index1;
      end
      if (lookup_check1) begin
        match1     <= way_match;
        index1     <= peer_mem_read_data[52:48];
        peer_index <= match0 ? index0 : peer_mem_read_data[52:48];
      end

      transmitter_match <= transmitter_seen && transmitter == lookup_address;
    end
  end

  assign way_match  = peer_mem_read_data[63] && peer_mem_read_data[47:0] == lookup_address;
  assign peer_found = lookup_done && (match0 || match1) && transmitter_match;

  // ==================================================================
  // Peer table port
  // ==================================================================

  logic [7:0] clear_index;
  logic       host_pending;
  logic       host_served;
  logic       host_start;
  logic [1:0] host_read_stage;

  assign peer_clear_active = !peer_clear_done;
  assign host_pending      = tbl_req_peer && !host_served && host_read_stage == 2'd0;
  assign host_start        = host_pending && !peer_clear_active && !lookup_issue0 && !lookup_issue1;

  // The BlockAckReq address walk takes the cycles left free
  assign peer_search_grant = peer_search_read && !peer_clear_active && !lookup_issue0 && !lookup_issue1
                          && !host_start;

  always_comb begin
    peer_mem_enable     = 1'b0;
    peer_mem_write      = 1'b0;
    peer_mem_address    = '0;
    peer_mem_write_data = '0;
    if (peer_clear_active) begin
      peer_mem_enable  = 1'b1;
      peer_mem_write   = 1'b1;
      peer_mem_address = clear_index;
    end else if (lookup_issue0) begin
      peer_mem_enable  = 1'b1;
      peer_mem_address = {1'b0, hash0};
    end else if (lookup_issue1) begin
      peer_mem_enable  = 1'b1;
      peer_mem_address = {1'b1, hash1};
    end else if (host_start) begin
      peer_mem_enable     = 1'b1;
      peer_mem_write      = tbl_write;
      peer_mem_address    = tbl_index;
      peer_mem_write_data = tbl_wdata;
    end else if (peer_search_read) begin
      peer_mem_enable  = 1'b1;
      peer_mem_address = peer_search_index;
    end
  end

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      clear_index     <= '0;
      peer_clear_done <= 1'b0;
      host_served     <= 1'b0;
      host_read_stage <= '0;
      tbl_ack_peer    <= 1'b0;
      tbl_rdata_peer  <= '0;
    end else begin
      if (peer_clear_active) begin
        clear_index <= clear_index + 1'b1;
        if (clear_index == 8'd255) begin
          peer_clear_done <= 1'b1;
        end
      end

      tbl_ack_peer    <= 1'b0;
      host_read_stage <= {host_read_stage[0], 1'b0};
      if (!tbl_req_peer) begin
        host_served <= 1'b0;
      end
      if (host_start) begin
        host_served <= 1'b1;
        if (tbl_write) begin
          tbl_ack_peer   <= 1'b1;
          tbl_rdata_peer <= tbl_wdata;
        end else begin
          host_read_stage <= 2'b01;
        end
      end
      if (host_read_stage[1]) begin
        tbl_ack_peer   <= 1'b1;
        tbl_rdata_peer <= peer_mem_read_data;
      end
    end
  end

  // ==================================================================
  // Scoreboard load
  // ==================================================================

  logic       sb_requested;
  logic       entry_locked;
  logic       ba_pending;
  logic [2:0] ba_tid;

  // Once an MPDU has asked for a BlockAck, a subframe of another TID loads
  // no entry, so the held copy stays on the one that the BlockAck reports.
  // The lookup then rests on an MPDU whose FCS passed and is not repeated
  // in the PPDU, so the TID alone tells the entries apart.
  assign entry_locked  = ba_pending && mpdu_tid != ba_tid;
  assign sb_load       = mpdu_open && addr1_own && peer_found && !sb_requested && !entry_locked
                      && ((is_qos_data && qos_seen) || (is_bar && control_seen));
  assign sb_load_index = {peer_index, mpdu_tid};

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      sb_requested <= 1'b0;
    end else if (mpdu_setup) begin
      sb_requested <= 1'b0;
    end else if (sb_load) begin
      sb_requested <= 1'b1;
    end
  end

  // ==================================================================
  // Staging words
  // ==================================================================

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      stg_open       <= 1'b0;
      stg_word_valid <= 1'b0;
      stg_word_data  <= '0;
    end else begin
      stg_open       <= mpdu_begin;
      stg_word_valid <= mpdu_word && word_mpdu_bytes != 3'd0;
      stg_word_data  <= rxw_data;
    end
  end

  // ==================================================================
  // FCS compare and decisions
  // ==================================================================

  logic        check_due;
  logic        check_wait;
  logic        check_valid;
  logic        held_match;
  logic        end_due;
  logic        end_pending;
  logic        end_error;
  logic        end_respond;
  logic        mpdu_cut;
  logic        fcs_good;
  logic        addressed;
  logic        deliver;
  logic        committed;
  logic        agreement_held;
  logic        mark_now;
  logic        bar_now;
  logic        ack_now;
  logic        cts_now;
  logic        ba_now;
  logic        respond_now;
  logic        respond_ba;
  logic [1:0]  respond_kind;
  logic        response_end;
  logic        response_wanted;
  logic [47:0] ba_ra;
  logic [15:0] ba_duration;
  logic        last_fcs_bad;

  // The residue is compared in eight parts as the last word enters the
  // CRC register, which keeps both the word path and the check short
  assign fcs_good  = &fcs_match && mpdu_long_enough;
  assign addressed = addr1_own || addr1_group || cfg_promisc;
  assign deliver   = check_valid && fcs_good && addressed
                  && (frame_type == FRAME_DATA || frame_type == FRAME_MANAGEMENT);
  assign committed = deliver && stg_fits;

  // Marks, slides and BlockAcks only for a held entry under an agreement
  assign agreement_held = peer_found && sb_held && sb_held_index == {peer_index, mpdu_tid}
                       && sb_agreement;

  assign mark_now = committed && addr1_own && is_qos_data && qos_seen
                 && ack_policy != POLICY_NO_ACK && agreement_held;
  assign bar_now  = check_valid && fcs_good && addr1_own && is_bar && control_seen && agreement_held;
  assign ack_now  = committed && addr1_own && !ppdu_aggregate
                 && !(is_qos_data && ack_policy != POLICY_NORMAL);
  assign cts_now  = check_valid && fcs_good && addr1_own && is_rts && !ppdu_aggregate;
  assign ba_now   = (mark_now && ppdu_aggregate && ack_policy == POLICY_NORMAL) || bar_now;

  assign sb_check = check_valid;

  assign stg_commit = deliver;
  assign stg_status = {ppdu_tsf,
                       1'b0,
                       ppdu_mcs,
                       ppdu_rssi,
                       frame_retry,
                       ppdu_aggregate,
                       is_qos_data,
                       is_qos_data ? qos_tid : 3'd0,
                       peer_found,
                       peer_found ? peer_index : 5'd0,
                       mpdu_bytes[11:0] - 12'd4};

  // ==================================================================
  // Check hold
  // ==================================================================

  // A short MPDU can end before its entry is loaded, so a check that asked
  // for a load waits for sb_held on that entry, and the PPDU end waits
  // behind it. A new word would clear the flags that the check reads, so
  // the PHY interface holds the RX words while a check can wait. The hold
  // starts with every PPDU word that meets a requested load, the end word
  // included, because the word popped in the end word's cycle would reach
  // the parser in the first cycle of the wait. It is taken from registers
  // alone to keep it short, since it crosses to the FIFO's read side. Only
  // the lost word of a clk_bb reset still ends a wait.
  //
  // The index compare is registered to keep it off the table port path.
  // sb_held is never high in the cycle after the held index changes, so
  // the registered compare is current whenever it counts.
  assign check_wait  = check_due && sb_requested && !(sb_held && held_match) && !rxw_valid;
  assign check_valid = check_due && !check_wait;
  assign end_pending = end_due && !check_wait;
  assign rxw_hold    = (rxw_valid && !rxw_start && (sb_requested || sb_load)) || check_wait;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      check_due    <= 1'b0;
      held_match   <= 1'b0;
      sb_seq       <= '0;
      sb_seq_bar   <= 1'b0;
      end_due      <= 1'b0;
      end_error    <= 1'b0;
      end_respond  <= 1'b0;
      mpdu_cut     <= 1'b0;
    end else begin
      check_due  <= mpdu_done || check_wait;
      held_match <= sb_held_index == {peer_index, mpdu_tid};
      sb_seq     <= is_bar ? control_ssn : header_word5[31:20];
      sb_seq_bar <= is_bar;
      end_due    <= end_word || close_by_start || (end_due && check_wait);
      if (!check_wait) begin
        end_error   <= close_by_start || (end_word && rxw_error);
        end_respond <= end_word && ppdu_accept;
        mpdu_cut    <= mpdu_lost || (close_by_start && mpdu_open);
      end
    end
  end

  // Lookup retry
  //
  // The retry is registered to keep the check off the lookup registers.
  // The next MPDU's transmitter address arrives four cycles after the
  // check at the earliest, so the lookup is free again before then. A
  // retry also cancels a lookup of the failed MPDU that is still under
  // way, so that its late result never counts for the next MPDU.
  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      lookup_current <= 1'b0;
      lookup_retry   <= 1'b0;
    end else begin
      lookup_retry <= check_valid && !fcs_good && lookup_current;
      if (start_word || check_valid) begin
        lookup_current <= 1'b0;
      end else if (lookup_go) begin
        lookup_current <= 1'b1;
      end
    end
  end

  // ==================================================================
  // Response decision
  // ==================================================================

  // The decision is registered and the response fields are chosen a
  // cycle later. The FCS result then drives single registers only.
  // The header registers still hold the checked MPDU in that cycle,
  // because the next MPDU's header reaches them two cycles after the
  // check at the earliest.
  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      respond_now     <= 1'b0;
      respond_ba      <= 1'b0;
      respond_kind    <= KIND_BA;
      response_end    <= 1'b0;
      response_wanted <= 1'b0;
    end else begin
      respond_now     <= ack_now || cts_now || ba_now;
      respond_ba      <= ba_now;
      respond_kind    <= ack_now ? KIND_ACK : (cts_now ? KIND_CTS : KIND_BA);
      response_end    <= end_pending;
      response_wanted <= end_pending && end_respond;
    end
  end

  // The scoreboard takes a mark or slide a cycle after the check, from
  // these registers, and keeps its prepared outcome until then
  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      sb_mark <= 1'b0;
      sb_bar  <= 1'b0;
    end else begin
      sb_mark <= mark_now;
      sb_bar  <= bar_now;
    end
  end

  // ==================================================================
  // Responses
  // ==================================================================

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      ba_pending    <= 1'b0;
      resp_valid    <= 1'b0;
      sb_release    <= 1'b0;
      resp_kind     <= '0;
      resp_ra       <= '0;
      resp_duration <= '0;
      resp_tid      <= '0;
    end else begin
      // Released two cycles after the compare of the last MPDU. The
      // scoreboard takes the last mark a cycle after the compare, and its
      // held copy is released with the response.
      resp_valid <= response_wanted && (respond_now || ba_pending);
      sb_release <= response_end;

      if (respond_now) begin
        resp_kind     <= respond_kind;
        resp_ra       <= transmitter;
        resp_duration <= duration_response;
        resp_tid      <= mpdu_tid;
      end else begin
        resp_kind     <= KIND_BA;
        resp_ra       <= ba_ra;
        resp_duration <= ba_duration;
        resp_tid      <= ba_tid;
      end

      if (response_end) begin
        ba_pending <= 1'b0;
      end else if (respond_ba) begin
        ba_pending <= 1'b1;
      end
    end
  end

  // BlockAck fields
  logic ba_clk;

  lmac_clock_gate u_ba_gate (
    .clk         (clk_mac),
    .enable      (respond_ba && !response_end),
    .test_enable (scan_en),
    .gated_clk   (ba_clk)
  );

  always_ff @(posedge ba_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      ba_ra       <= '0;
      ba_duration <= '0;
      ba_tid      <= '0;
    end else begin
      ba_ra       <= transmitter;
      ba_duration <= duration_response;
      ba_tid      <= mpdu_tid;
    end
  end

  // ==================================================================
  // Events
  // ==================================================================

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      last_fcs_bad  <= 1'b0;
      rx_ppdu_end   <= 1'b0;
      rx_ppdu_error <= 1'b0;
      rx_ack        <= 1'b0;
      rx_ba         <= 1'b0;
      rx_ba_tid     <= '0;
      rx_ba_ssc     <= '0;
      rx_ba_bitmap  <= '0;
      nav_set       <= 1'b0;
      nav_duration  <= '0;
      ev_rx_good    <= 1'b0;
      ev_rx_fcs     <= 1'b0;
      ev_rx_nospace <= 1'b0;
      ev_rx_delim   <= 1'b0;
    end else begin
      rx_ppdu_end   <= end_pending;
      rx_ppdu_error <= end_pending && (end_error || mpdu_cut || (check_valid ? !fcs_good : last_fcs_bad));

      if (end_pending) begin
        last_fcs_bad <= 1'b0;
      end else if (check_valid) begin
        last_fcs_bad <= !fcs_good;
      end

      rx_ack       <= check_valid && fcs_good && addr1_own && is_ack;
      rx_ba        <= check_valid && fcs_good && addr1_own && is_ba && control_seen
                   && control_flags == 2'b10;
      rx_ba_tid    <= control_tid;
      rx_ba_ssc    <= control_ssn;
      rx_ba_bitmap <= {header_word6, header_word5};
      nav_set      <= check_valid && fcs_good && !addr1_own && !duration[15];
      nav_duration <= duration;

      ev_rx_good    <= committed;
      ev_rx_fcs     <= check_valid && !fcs_good;
      ev_rx_nospace <= deliver && !stg_fits && !stg_cut;
      ev_rx_delim   <= delimiter_bad;
    end
  end

endmodule
