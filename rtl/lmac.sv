// ====================================================================
// lmac.sv
// Lower-MAC top level
// ====================================================================

module lmac #(
  parameter int TRACKER_ENTRIES = 16
) (
  // Clocks and resets
  input  logic        clk_mac,
  input  logic        clk_cfg,
  input  logic        clk_bb,
  input  logic        clk_sys,
  input  logic        rst_mac_n,
  input  logic        rst_cfg_n,
  input  logic        rst_bb_n,
  input  logic        rst_sys_n,

  // PHY receive
  input  logic        phy_rx_start,
  input  logic [15:0] phy_rx_vector,
  input  logic        phy_rx_valid,
  input  logic [7:0]  phy_rx_data,
  input  logic        phy_rx_end,
  input  logic        phy_rx_error,

  // PHY transmit
  output logic        phy_tx_start,
  output logic [24:0] phy_tx_vector,
  output logic        phy_tx_valid,
  input  logic        phy_tx_ready,
  output logic [7:0]  phy_tx_data,
  output logic        phy_tx_abort,
  input  logic        phy_cca,

  // Host receive stream
  output logic [63:0] m_axis_rx_tdata,
  output logic [7:0]  m_axis_rx_tkeep,
  output logic        m_axis_rx_tvalid,
  input  logic        m_axis_rx_tready,
  output logic        m_axis_rx_tlast,
  output logic        m_axis_rx_tdest,
  output logic        m_axis_rx_tuser,

  // Host transmit stream
  input  logic [63:0] s_axis_tx_tdata,
  input  logic [7:0]  s_axis_tx_tkeep,
  input  logic        s_axis_tx_tvalid,
  output logic        s_axis_tx_tready,
  input  logic        s_axis_tx_tlast,
  input  logic [1:0]  s_axis_tx_tdest,
  input  logic        s_axis_tx_tuser,

  // Register interface
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==================================================================
  // Reset network
  // ==================================================================

  logic mac_rst_n;
  logic cfg_rst_n;
  logic bb_rst_n;
  logic sys_rst_n;
  logic mac_rst_request_n;
  logic cfg_rst_request_n;
  logic bb_rst_request_n;
  logic sys_rst_request_n;

  lmac_reset_sync u_reset_mac (
    .clk       (clk_mac),
    .rst_in_n  (rst_mac_n),
    .test_mode (test_mode),
    .rst_n     (mac_rst_n),
    .request_n (mac_rst_request_n)
  );

  lmac_reset_sync u_reset_cfg (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_n     (cfg_rst_n),
    .request_n (cfg_rst_request_n)
  );

  lmac_reset_sync u_reset_bb (
    .clk       (clk_bb),
    .rst_in_n  (rst_bb_n),
    .test_mode (test_mode),
    .rst_n     (bb_rst_n),
    .request_n (bb_rst_request_n)
  );

  lmac_reset_sync u_reset_sys (
    .clk       (clk_sys),
    .rst_in_n  (rst_sys_n),
    .test_mode (test_mode),
    .rst_n     (sys_rst_n),
    .request_n (sys_rst_request_n)
  );

  // Requests seen by the neighbours
  logic bb_rst_in_mac;
  logic sys_rst_in_mac;
  logic cfg_rst_in_mac;
  logic mac_rst_in_bb;
  logic mac_rst_in_sys;
  logic mac_rst_in_cfg;

  logic bb_request_in_mac_n;
  logic sys_request_in_mac_n;
  logic cfg_request_in_mac_n;
  logic mac_request_in_bb_n;
  logic mac_request_in_sys_n;
  logic mac_request_in_cfg_n;

  // Requests are synchronized straight from their flip-flops and inverted
  // on the far side, so no gate sits ahead of a first stage. Each copy
  // reads "in reset" until the neighbour has been seen out of reset.
  lmac_sync #(.RESET_VALUE(1'b0)) u_bb_request_in_mac (
    .clk   (clk_mac),
    .rst_n (mac_rst_n),
    .d     (bb_rst_request_n),
    .q     (bb_request_in_mac_n)
  );

  lmac_sync #(.RESET_VALUE(1'b0)) u_sys_request_in_mac (
    .clk   (clk_mac),
    .rst_n (mac_rst_n),
    .d     (sys_rst_request_n),
    .q     (sys_request_in_mac_n)
  );

  lmac_sync #(.RESET_VALUE(1'b0)) u_cfg_request_in_mac (
    .clk   (clk_mac),
    .rst_n (mac_rst_n),
    .d     (cfg_rst_request_n),
    .q     (cfg_request_in_mac_n)
  );

  lmac_sync #(.RESET_VALUE(1'b0)) u_mac_request_in_bb (
    .clk   (clk_bb),
    .rst_n (bb_rst_n),
    .d     (mac_rst_request_n),
    .q     (mac_request_in_bb_n)
  );

  lmac_sync #(.RESET_VALUE(1'b0)) u_mac_request_in_sys (
    .clk   (clk_sys),
    .rst_n (sys_rst_n),
    .d     (mac_rst_request_n),
    .q     (mac_request_in_sys_n)
  );

  lmac_sync #(.RESET_VALUE(1'b0)) u_mac_request_in_cfg (
    .clk   (clk_cfg),
    .rst_n (cfg_rst_n),
    .d     (mac_rst_request_n),
    .q     (mac_request_in_cfg_n)
  );

  assign bb_rst_in_mac  = ~bb_request_in_mac_n;
  assign sys_rst_in_mac = ~sys_request_in_mac_n;
  assign cfg_rst_in_mac = ~cfg_request_in_mac_n;
  assign mac_rst_in_bb  = ~mac_request_in_bb_n;
  assign mac_rst_in_sys = ~mac_request_in_sys_n;
  assign mac_rst_in_cfg = ~mac_request_in_cfg_n;

  // The TX builder and the TX side of the PHY interface lie at the far end
  // of the strip from the synchronizer. They take the clk_bb request from
  // this copy, which is placed among them and lags by one clk_mac cycle.
  logic bb_rst_in_tx;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      bb_rst_in_tx <= 1'b1;
    end else begin
      bb_rst_in_tx <= bb_rst_in_mac;
    end
  end

  // ==================================================================
  // Nets between units
  // ==================================================================

  // Configuration
  logic        cfg_rx_en;
  logic        cfg_tx_en;
  logic        cfg_beacon_en;
  logic        cfg_promisc;
  logic        cfg_template_lock;
  logic [7:0]  cfg_tick;
  logic [47:0] cfg_mac_addr;
  logic [47:0] cfg_bssid;
  logic [7:0]  cfg_sifs;
  logic [7:0]  cfg_slot;
  logic [15:0] cfg_resp_timeout;
  logic [6:0]  cfg_resp_mcs;
  logic [15:0] cfg_resp_air;
  logic [15:0] cfg_beacon_int;
  logic [11:0] cfg_beacon_len;
  logic [6:0]  cfg_beacon_mcs;
  logic [63:0] cfg_edca;
  logic [23:0] cfg_ring_tail;

  // Status and events
  logic [23:0] ring_done;
  logic        peer_clear_done;
  logic        sb_clear_done;
  logic        desc_clear_done;
  logic        template_locked;
  logic [15:0] nav_us;
  logic [63:0] tsf;
  logic        us_tick;
  logic        ev_rx_good;
  logic        ev_rx_fcs;
  logic        ev_rx_nospace;
  logic        ev_rx_delim;
  logic        ev_rx_lost;
  logic        ev_rx_lost_sys;
  logic        ev_tx_ppdu;
  logic        ev_tx_acked;
  logic        ev_tx_retry;
  logic        ev_tx_failed;
  logic        ev_tx_lost;
  logic        ev_resp;
  logic        ev_beacon;
  logic [3:0]  ev_settled;

  // Table access
  logic        tbl_write;
  logic [7:0]  tbl_index;
  logic [63:0] tbl_wdata;
  logic        tbl_sel;
  logic        tbl_req_peer;
  logic        tbl_req_sb;
  logic        tbl_req_desc;
  logic        tbl_ack_peer;
  logic        tbl_ack_sb;
  logic        tbl_ack_desc;
  logic        tbl_refused_desc;
  logic [63:0] tbl_rdata_peer;
  logic [63:0] tbl_rdata_sb;
  logic [63:0] tbl_rdata_desc;

  // PHY words
  logic        rxw_valid;
  logic [31:0] rxw_data;
  logic        rxw_start;
  logic        rxw_last;
  logic [2:0]  rxw_bytes;
  logic        rxw_error;
  logic        rxw_hold;
  logic        cca_busy;
  logic        rx_busy;
  logic        txw_valid;
  logic        txw_ready;
  logic [31:0] txw_data;
  logic        txw_first;
  logic        txw_last;
  logic [2:0]  txw_bytes;
  logic        tx_ppdu_done;
  logic        tx_ppdu_aborted;
  logic        tx_busy;

  // Responses and received control frames
  logic        resp_valid;
  logic [1:0]  resp_kind;
  logic [47:0] resp_ra;
  logic [15:0] resp_duration;
  logic [2:0]  resp_tid;
  logic        rx_ack;
  logic        rx_ba;
  logic [2:0]  rx_ba_tid;
  logic [11:0] rx_ba_ssc;
  logic [63:0] rx_ba_bitmap;
  logic        nav_set;
  logic [15:0] nav_duration;
  logic        rx_ppdu_end;
  logic        rx_ppdu_error;

  // Scoreboard
  logic        sb_load;
  logic [7:0]  sb_load_index;
  logic        sb_held;
  logic [7:0]  sb_held_index;
  logic        sb_agreement;
  logic [11:0] sb_seq;
  logic        sb_seq_bar;
  logic        sb_mark;
  logic        sb_bar;
  logic        sb_check;
  logic        sb_release;
  logic [11:0] sb_win_start;
  logic [63:0] sb_bitmap;

  // RX staging
  logic        stg_open;
  logic        stg_word_valid;
  logic [31:0] stg_word_data;
  logic        stg_commit;
  logic [63:0] stg_status;
  logic        stg_fits;
  logic        stg_cut;

  // Fetch requests
  logic        fetch_valid;
  logic        fetch_ready;
  logic [63:0] fetch_data;

  // TX staging
  logic        stg_read;
  logic [1:0]  stg_read_region;
  logic        stg_read_align;
  logic [31:0] stg_read_data;
  logic [3:0]  stg_word_ready;
  logic [31:0] stg_write_beats;
  logic [31:0] stg_read_beats;
  logic [31:0] stg_request_beats;
  logic        stg_flushing;

  // Composed PPDUs and builder requests
  logic [3:0]  ppdu_pending;
  logic [63:0] ppdu_length;
  logic [27:0] ppdu_mcs;
  logic [3:0]  ppdu_ampdu;
  logic [3:0]  ppdu_expect;
  logic [23:0] ppdu_count;
  logic [3:0]  ppdu_bar;
  logic [47:0] ppdu_bar_ssn;
  logic [11:0] ppdu_bar_tid;
  logic [3:0]  bar_last;
  logic        bar_ra_load;
  logic [1:0]  bar_ra_ac;
  logic        peer_search_read;
  logic [7:0]  peer_search_index;
  logic        peer_search_grant;
  logic        build_request;
  logic        build_request_beacon;
  logic [1:0]  build_request_ac;
  logic [5:0]  build_request_index;
  logic        build_response;
  logic [63:0] build_response_data;
  logic [5:0]  build_response_slot;
  logic        build_idle;
  logic        beacon_reading;
  logic        template_hungry;
  logic        template_due;

  // Channel access
  logic        grant_valid;
  logic [1:0]  grant_ac;
  logic        grant_beacon;
  logic        tx_start;
  logic [1:0]  tx_start_ac;
  logic        tx_cut;
  logic        tx_start_beacon;
  logic        tx_start_bar;
  logic        resp_timeout;

  // Tracker
  logic        track_start;
  logic [1:0]  track_ac;
  logic        track_ampdu;
  logic        track_expect;
  logic        track_bar;
  logic        track_load;
  logic [5:0]  track_slot;
  logic [11:0] track_sn;
  logic [3:0]  track_retries;
  logic [2:0]  track_tid;
  logic        track_end;
  logic        track_lost;
  logic        track_idle;
  logic        track_wait;
  logic        settle_valid;
  logic        settle_ready;
  logic [1:0]  settle_ac;
  logic [5:0]  settle_slot;
  logic [7:0]  settle_status;
  logic        settle_last;
  logic        tx_result_valid;
  logic [1:0]  tx_result_ac;
  logic        tx_result_success;
  logic        tx_result_limit;
  logic        bar_answered;
  logic [1:0]  bar_answered_ac;

  // Memory ports
  logic        peer_mem_enable;
  logic        peer_mem_write;
  logic [7:0]  peer_mem_address;
  logic [63:0] peer_mem_write_data;
  logic [63:0] peer_mem_read_data;
  logic        bitmap_mem_enable;
  logic        bitmap_mem_write;
  logic [7:0]  bitmap_mem_address;
  logic [63:0] bitmap_mem_write_data;
  logic [63:0] bitmap_mem_read_data;
  logic        window_mem_enable;
  logic        window_mem_write;
  logic [7:0]  window_mem_address;
  logic [31:0] window_mem_write_data;
  logic [31:0] window_mem_read_data;
  logic        desc_mem_enable;
  logic        desc_mem_write;
  logic [7:0]  desc_mem_address;
  logic [63:0] desc_mem_write_data;
  logic [63:0] desc_mem_read_data;
  logic        rxs0_mem_a_enable;
  logic        rxs0_mem_a_write;
  logic [8:0]  rxs0_mem_a_address;
  logic [31:0] rxs0_mem_a_write_data;
  logic        rxs0_mem_b_enable;
  logic [8:0]  rxs0_mem_b_address;
  logic [31:0] rxs0_mem_b_read_data;
  logic        rxs1_mem_a_enable;
  logic        rxs1_mem_a_write;
  logic [8:0]  rxs1_mem_a_address;
  logic [31:0] rxs1_mem_a_write_data;
  logic        rxs1_mem_b_enable;
  logic [8:0]  rxs1_mem_b_address;
  logic [31:0] rxs1_mem_b_read_data;
  logic        txs0_a_enable;
  logic        txs0_a_write;
  logic [8:0]  txs0_a_address;
  logic [31:0] txs0_a_write_data;
  logic [31:0] txs0_a_read_data;
  logic        txs0_b_enable;
  logic        txs0_b_write;
  logic [8:0]  txs0_b_address;
  logic [31:0] txs0_b_write_data;
  logic [31:0] txs0_b_read_data;
  logic        txs1_a_enable;
  logic        txs1_a_write;
  logic [8:0]  txs1_a_address;
  logic [31:0] txs1_a_write_data;
  logic [31:0] txs1_a_read_data;
  logic        txs1_b_enable;
  logic        txs1_b_write;
  logic [8:0]  txs1_b_address;
  logic [31:0] txs1_b_write_data;
  logic [31:0] txs1_b_read_data;

  // ==================================================================
  // Register file
  // ==================================================================

  lmac_csr u_csr (
    .clk_cfg           (clk_cfg),
    .scan_en           (scan_en),
    .cfg_rst_n         (cfg_rst_n),
    .cfg_rst_request_n (cfg_rst_request_n),
    .mac_rst_in_cfg    (mac_rst_in_cfg),
    .clk_mac           (clk_mac),
    .mac_rst_n         (mac_rst_n),
    .cfg_rst_in_mac    (cfg_rst_in_mac),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .irq               (irq),
    .cfg_rx_en         (cfg_rx_en),
    .cfg_tx_en         (cfg_tx_en),
    .cfg_beacon_en     (cfg_beacon_en),
    .cfg_promisc       (cfg_promisc),
    .cfg_template_lock (cfg_template_lock),
    .cfg_tick          (cfg_tick),
    .cfg_mac_addr      (cfg_mac_addr),
    .cfg_bssid         (cfg_bssid),
    .cfg_sifs          (cfg_sifs),
    .cfg_slot          (cfg_slot),
    .cfg_resp_timeout  (cfg_resp_timeout),
    .cfg_resp_mcs      (cfg_resp_mcs),
    .cfg_resp_air      (cfg_resp_air),
    .cfg_beacon_int    (cfg_beacon_int),
    .cfg_beacon_len    (cfg_beacon_len),
    .cfg_beacon_mcs    (cfg_beacon_mcs),
    .cfg_edca          (cfg_edca),
    .cfg_ring_tail     (cfg_ring_tail),
    .ring_done         (ring_done),
    .peer_clear_done   (peer_clear_done),
    .sb_clear_done     (sb_clear_done),
    .desc_clear_done   (desc_clear_done),
    .template_locked   (template_locked),
    .nav_us            (nav_us),
    .tsf               (tsf),
    .ev_rx_good        (ev_rx_good),
    .ev_rx_fcs         (ev_rx_fcs),
    .ev_rx_nospace     (ev_rx_nospace),
    .ev_rx_delim       (ev_rx_delim),
    .ev_rx_lost        (ev_rx_lost),
    .ev_rx_lost_sys    (ev_rx_lost_sys),
    .ev_tx_ppdu        (ev_tx_ppdu),
    .ev_tx_acked       (ev_tx_acked),
    .ev_tx_retry       (ev_tx_retry),
    .ev_tx_failed      (ev_tx_failed),
    .ev_tx_lost        (ev_tx_lost),
    .ev_resp           (ev_resp),
    .ev_beacon         (ev_beacon),
    .ev_settled        (ev_settled),
    .tbl_write         (tbl_write),
    .tbl_index         (tbl_index),
    .tbl_wdata         (tbl_wdata),
    .tbl_sel           (tbl_sel),
    .tbl_req_peer      (tbl_req_peer),
    .tbl_req_sb        (tbl_req_sb),
    .tbl_req_desc      (tbl_req_desc),
    .tbl_ack_peer      (tbl_ack_peer),
    .tbl_rdata_peer    (tbl_rdata_peer),
    .tbl_ack_sb        (tbl_ack_sb),
    .tbl_rdata_sb      (tbl_rdata_sb),
    .tbl_ack_desc      (tbl_ack_desc),
    .tbl_refused_desc  (tbl_refused_desc),
    .tbl_rdata_desc    (tbl_rdata_desc)
  );

  // ==================================================================
  // PHY interface
  // ==================================================================

  lmac_phy_if u_phy_if (
    .clk_bb          (clk_bb),
    .scan_en         (scan_en),
    .bb_rst_n        (bb_rst_n),
    .bb_rst_request_n (bb_rst_request_n),
    .mac_rst_in_bb   (mac_rst_in_bb),
    .clk_mac         (clk_mac),
    .mac_rst_n       (mac_rst_n),
    .mac_rst_request_n (mac_rst_request_n),
    .bb_rst_in_mac   (bb_rst_in_mac),
    .bb_rst_in_tx    (bb_rst_in_tx),
    .phy_rx_start    (phy_rx_start),
    .phy_rx_vector   (phy_rx_vector),
    .phy_rx_valid    (phy_rx_valid),
    .phy_rx_data     (phy_rx_data),
    .phy_rx_end      (phy_rx_end),
    .phy_rx_error    (phy_rx_error),
    .phy_tx_start    (phy_tx_start),
    .phy_tx_vector   (phy_tx_vector),
    .phy_tx_valid    (phy_tx_valid),
    .phy_tx_ready    (phy_tx_ready),
    .phy_tx_data     (phy_tx_data),
    .phy_tx_abort    (phy_tx_abort),
    .phy_cca         (phy_cca),
    .rxw_valid       (rxw_valid),
    .rxw_data        (rxw_data),
    .rxw_start       (rxw_start),
    .rxw_last        (rxw_last),
    .rxw_bytes       (rxw_bytes),
    .rxw_error       (rxw_error),
    .rxw_hold        (rxw_hold),
    .cca_busy        (cca_busy),
    .rx_busy         (rx_busy),
    .ev_rx_lost      (ev_rx_lost),
    .txw_valid       (txw_valid),
    .txw_ready       (txw_ready),
    .txw_data        (txw_data),
    .txw_first       (txw_first),
    .txw_last        (txw_last),
    .txw_bytes       (txw_bytes),
    .tx_ppdu_done    (tx_ppdu_done),
    .tx_ppdu_aborted (tx_ppdu_aborted),
    .tx_busy         (tx_busy)
  );

  // ==================================================================
  // Receive path
  // ==================================================================

  lmac_rx_parser u_rx_parser (
    .clk_mac             (clk_mac),
    .scan_en             (scan_en),
    .mac_rst_n           (mac_rst_n),
    .rxw_valid           (rxw_valid),
    .rxw_data            (rxw_data),
    .rxw_start           (rxw_start),
    .rxw_last            (rxw_last),
    .rxw_bytes           (rxw_bytes),
    .rxw_error           (rxw_error),
    .rxw_hold            (rxw_hold),
    .cfg_rx_en           (cfg_rx_en),
    .cfg_promisc         (cfg_promisc),
    .cfg_mac_addr        (cfg_mac_addr),
    .cfg_sifs            (cfg_sifs),
    .cfg_resp_air        (cfg_resp_air),
    .tsf                 (tsf),
    .resp_valid          (resp_valid),
    .resp_kind           (resp_kind),
    .resp_ra             (resp_ra),
    .resp_duration       (resp_duration),
    .resp_tid            (resp_tid),
    .rx_ack              (rx_ack),
    .rx_ba               (rx_ba),
    .rx_ba_tid           (rx_ba_tid),
    .rx_ba_ssc           (rx_ba_ssc),
    .rx_ba_bitmap        (rx_ba_bitmap),
    .nav_set             (nav_set),
    .nav_duration        (nav_duration),
    .rx_ppdu_end         (rx_ppdu_end),
    .rx_ppdu_error       (rx_ppdu_error),
    .sb_load             (sb_load),
    .sb_load_index       (sb_load_index),
    .sb_held             (sb_held),
    .sb_held_index       (sb_held_index),
    .sb_agreement        (sb_agreement),
    .sb_seq              (sb_seq),
    .sb_seq_bar          (sb_seq_bar),
    .sb_mark             (sb_mark),
    .sb_bar              (sb_bar),
    .sb_check            (sb_check),
    .sb_release          (sb_release),
    .sb_clear_done       (sb_clear_done),
    .stg_open            (stg_open),
    .stg_word_valid      (stg_word_valid),
    .stg_word_data       (stg_word_data),
    .stg_commit          (stg_commit),
    .stg_status          (stg_status),
    .stg_fits            (stg_fits),
    .stg_cut             (stg_cut),
    .tbl_write           (tbl_write),
    .tbl_index           (tbl_index),
    .tbl_wdata           (tbl_wdata),
    .tbl_req_peer        (tbl_req_peer),
    .tbl_ack_peer        (tbl_ack_peer),
    .tbl_rdata_peer      (tbl_rdata_peer),
    .peer_clear_done     (peer_clear_done),
    .peer_search_read    (peer_search_read),
    .peer_search_index   (peer_search_index),
    .peer_search_grant   (peer_search_grant),
    .ev_rx_good          (ev_rx_good),
    .ev_rx_fcs           (ev_rx_fcs),
    .ev_rx_nospace       (ev_rx_nospace),
    .ev_rx_delim         (ev_rx_delim),
    .peer_mem_enable     (peer_mem_enable),
    .peer_mem_write      (peer_mem_write),
    .peer_mem_address    (peer_mem_address),
    .peer_mem_write_data (peer_mem_write_data),
    .peer_mem_read_data  (peer_mem_read_data)
  );

  lmac_sram_1p256x64 u_peer (
    .clk        (clk_mac),
    .enable     (peer_mem_enable),
    .write      (peer_mem_write),
    .address    (peer_mem_address),
    .write_data (peer_mem_write_data),
    .read_data  (peer_mem_read_data)
  );

  lmac_ba_scoreboard u_scoreboard (
    .clk_mac               (clk_mac),
    .scan_en               (scan_en),
    .mac_rst_n             (mac_rst_n),
    .sb_load               (sb_load),
    .sb_load_index         (sb_load_index),
    .sb_held               (sb_held),
    .sb_held_index         (sb_held_index),
    .sb_agreement          (sb_agreement),
    .sb_seq                (sb_seq),
    .sb_seq_bar            (sb_seq_bar),
    .sb_mark               (sb_mark),
    .sb_bar                (sb_bar),
    .sb_check              (sb_check),
    .sb_release            (sb_release),
    .sb_win_start          (sb_win_start),
    .sb_bitmap             (sb_bitmap),
    .sb_clear_done         (sb_clear_done),
    .tbl_write             (tbl_write),
    .tbl_index             (tbl_index),
    .tbl_wdata             (tbl_wdata),
    .tbl_sel               (tbl_sel),
    .tbl_req_sb            (tbl_req_sb),
    .tbl_ack_sb            (tbl_ack_sb),
    .tbl_rdata_sb          (tbl_rdata_sb),
    .window_mem_enable     (window_mem_enable),
    .window_mem_write      (window_mem_write),
    .window_mem_address    (window_mem_address),
    .window_mem_write_data (window_mem_write_data),
    .window_mem_read_data  (window_mem_read_data),
    .bitmap_mem_enable     (bitmap_mem_enable),
    .bitmap_mem_write      (bitmap_mem_write),
    .bitmap_mem_address    (bitmap_mem_address),
    .bitmap_mem_write_data (bitmap_mem_write_data),
    .bitmap_mem_read_data  (bitmap_mem_read_data)
  );

  lmac_sram_1p256x64 u_bitmap (
    .clk        (clk_mac),
    .enable     (bitmap_mem_enable),
    .write      (bitmap_mem_write),
    .address    (bitmap_mem_address),
    .write_data (bitmap_mem_write_data),
    .read_data  (bitmap_mem_read_data)
  );

  lmac_sram_1p256x32 u_window (
    .clk        (clk_mac),
    .enable     (window_mem_enable),
    .write      (window_mem_write),
    .address    (window_mem_address),
    .write_data (window_mem_write_data),
    .read_data  (window_mem_read_data)
  );

  lmac_staging_rx u_staging_rx (
    .clk_mac               (clk_mac),
    .scan_en               (scan_en),
    .mac_rst_n             (mac_rst_n),
    .sys_rst_in_mac        (sys_rst_in_mac),
    .clk_sys               (clk_sys),
    .sys_rst_n             (sys_rst_n),
    .sys_rst_request_n     (sys_rst_request_n),
    .mac_rst_in_sys        (mac_rst_in_sys),
    .stg_open              (stg_open),
    .stg_word_valid        (stg_word_valid),
    .stg_word_data         (stg_word_data),
    .stg_commit            (stg_commit),
    .stg_status            (stg_status),
    .stg_fits              (stg_fits),
    .stg_cut               (stg_cut),
    .ev_rx_lost_sys        (ev_rx_lost_sys),
    .fetch_valid           (fetch_valid),
    .fetch_ready           (fetch_ready),
    .fetch_data            (fetch_data),
    .m_axis_rx_tdata       (m_axis_rx_tdata),
    .m_axis_rx_tkeep       (m_axis_rx_tkeep),
    .m_axis_rx_tvalid      (m_axis_rx_tvalid),
    .m_axis_rx_tready      (m_axis_rx_tready),
    .m_axis_rx_tlast       (m_axis_rx_tlast),
    .m_axis_rx_tdest       (m_axis_rx_tdest),
    .m_axis_rx_tuser       (m_axis_rx_tuser),
    .rxs0_mem_a_enable     (rxs0_mem_a_enable),
    .rxs0_mem_a_write      (rxs0_mem_a_write),
    .rxs0_mem_a_address    (rxs0_mem_a_address),
    .rxs0_mem_a_write_data (rxs0_mem_a_write_data),
    .rxs0_mem_b_enable     (rxs0_mem_b_enable),
    .rxs0_mem_b_address    (rxs0_mem_b_address),
    .rxs0_mem_b_read_data  (rxs0_mem_b_read_data),
    .rxs1_mem_a_enable     (rxs1_mem_a_enable),
    .rxs1_mem_a_write      (rxs1_mem_a_write),
    .rxs1_mem_a_address    (rxs1_mem_a_address),
    .rxs1_mem_a_write_data (rxs1_mem_a_write_data),
    .rxs1_mem_b_enable     (rxs1_mem_b_enable),
    .rxs1_mem_b_address    (rxs1_mem_b_address),
    .rxs1_mem_b_read_data  (rxs1_mem_b_read_data)
  );

  // Port A only writes and port B only reads
  lmac_sram_2p512x32 u_rxs0 (
    .a_clk        (clk_mac),
    .a_enable     (rxs0_mem_a_enable),
    .a_write      (rxs0_mem_a_write),
    .a_address    (rxs0_mem_a_address),
    .a_write_data (rxs0_mem_a_write_data),
    .a_read_data  (),
    .b_clk        (clk_sys),
    .b_enable     (rxs0_mem_b_enable),
    .b_write      (1'b0),
    .b_address    (rxs0_mem_b_address),
    .b_write_data (32'd0),
    .b_read_data  (rxs0_mem_b_read_data)
  );

  lmac_sram_2p512x32 u_rxs1 (
    .a_clk        (clk_mac),
    .a_enable     (rxs1_mem_a_enable),
    .a_write      (rxs1_mem_a_write),
    .a_address    (rxs1_mem_a_address),
    .a_write_data (rxs1_mem_a_write_data),
    .a_read_data  (),
    .b_clk        (clk_sys),
    .b_enable     (rxs1_mem_b_enable),
    .b_write      (1'b0),
    .b_address    (rxs1_mem_b_address),
    .b_write_data (32'd0),
    .b_read_data  (rxs1_mem_b_read_data)
  );

  // ==================================================================
  // Transmit path
  // ==================================================================

  lmac_queue_mgr #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_queue_mgr (
    .clk_mac              (clk_mac),
    .scan_en              (scan_en),
    .mac_rst_n            (mac_rst_n),
    .sys_rst_in_mac       (sys_rst_in_mac),
    .cfg_rst_in_mac       (cfg_rst_in_mac),
    .cfg_tx_en            (cfg_tx_en),
    .cfg_ring_tail        (cfg_ring_tail),
    .ring_done            (ring_done),
    .ev_settled           (ev_settled),
    .desc_clear_done      (desc_clear_done),
    .desc_mem_enable      (desc_mem_enable),
    .desc_mem_write       (desc_mem_write),
    .desc_mem_address     (desc_mem_address),
    .desc_mem_write_data  (desc_mem_write_data),
    .desc_mem_read_data   (desc_mem_read_data),
    .tbl_write            (tbl_write),
    .tbl_index            (tbl_index),
    .tbl_wdata            (tbl_wdata),
    .tbl_req_desc         (tbl_req_desc),
    .tbl_ack_desc         (tbl_ack_desc),
    .tbl_refused_desc     (tbl_refused_desc),
    .tbl_rdata_desc       (tbl_rdata_desc),
    .template_locked      (template_locked),
    .fetch_valid          (fetch_valid),
    .fetch_ready          (fetch_ready),
    .fetch_data           (fetch_data),
    .stg_write_beats      (stg_write_beats),
    .stg_read_beats       (stg_read_beats),
    .stg_flushing         (stg_flushing),
    .stg_request_beats    (stg_request_beats),
    .ppdu_pending         (ppdu_pending),
    .ppdu_length          (ppdu_length),
    .ppdu_mcs             (ppdu_mcs),
    .ppdu_ampdu           (ppdu_ampdu),
    .ppdu_expect          (ppdu_expect),
    .ppdu_count           (ppdu_count),
    .ppdu_bar             (ppdu_bar),
    .ppdu_bar_ssn         (ppdu_bar_ssn),
    .ppdu_bar_tid         (ppdu_bar_tid),
    .bar_last             (bar_last),
    .bar_ra_load          (bar_ra_load),
    .bar_ra_ac            (bar_ra_ac),
    .bar_answered         (bar_answered),
    .bar_answered_ac      (bar_answered_ac),
    .tx_start             (tx_start),
    .tx_start_ac          (tx_start_ac),
    .tx_start_beacon      (tx_start_beacon),
    .tx_start_bar         (tx_start_bar),
    .tx_cut               (tx_cut),
    .build_request        (build_request),
    .build_request_beacon (build_request_beacon),
    .build_request_ac     (build_request_ac),
    .build_request_index  (build_request_index),
    .template_hungry      (template_hungry),
    .template_due         (template_due),
    .build_response       (build_response),
    .build_response_data  (build_response_data),
    .build_response_slot  (build_response_slot),
    .peer_search_read     (peer_search_read),
    .peer_search_index    (peer_search_index),
    .peer_search_grant    (peer_search_grant),
    .peer_read_data       (peer_mem_read_data),
    .settle_valid         (settle_valid),
    .settle_ready         (settle_ready),
    .settle_ac            (settle_ac),
    .settle_slot          (settle_slot),
    .settle_status        (settle_status),
    .settle_last          (settle_last)
  );

  lmac_sram_1p256x64 u_desc (
    .clk        (clk_mac),
    .enable     (desc_mem_enable),
    .write      (desc_mem_write),
    .address    (desc_mem_address),
    .write_data (desc_mem_write_data),
    .read_data  (desc_mem_read_data)
  );

  lmac_chan_access u_chan_access (
    .clk_mac           (clk_mac),
    .scan_en           (scan_en),
    .mac_rst_n         (mac_rst_n),
    .cfg_rst_in_mac    (cfg_rst_in_mac),
    .cfg_tx_en         (cfg_tx_en),
    .cfg_beacon_en     (cfg_beacon_en),
    .cfg_template_lock (cfg_template_lock),
    .cfg_tick          (cfg_tick),
    .cfg_sifs          (cfg_sifs),
    .cfg_slot          (cfg_slot),
    .cfg_resp_timeout  (cfg_resp_timeout),
    .cfg_beacon_int    (cfg_beacon_int),
    .cfg_edca          (cfg_edca),
    .cca_busy          (cca_busy),
    .rx_busy           (rx_busy),
    .rx_ppdu_end       (rx_ppdu_end),
    .tx_busy           (tx_busy),
    .nav_set           (nav_set),
    .nav_duration      (nav_duration),
    .ppdu_pending      (ppdu_pending),
    .build_idle        (build_idle),
    .track_idle        (track_idle),
    .grant_valid       (grant_valid),
    .grant_ac          (grant_ac),
    .grant_beacon      (grant_beacon),
    .tx_start          (tx_start),
    .tx_start_ac       (tx_start_ac),
    .tx_start_beacon   (tx_start_beacon),
    .beacon_reading    (beacon_reading),
    .template_locked   (template_locked),
    .tx_result_valid   (tx_result_valid),
    .tx_result_ac      (tx_result_ac),
    .tx_result_success (tx_result_success),
    .tx_result_limit   (tx_result_limit),
    .track_wait        (track_wait),
    .resp_timeout      (resp_timeout),
    .us_tick           (us_tick),
    .tsf               (tsf),
    .nav_us            (nav_us)
  );

  lmac_tx_builder u_tx_builder (
    .clk_mac              (clk_mac),
    .scan_en              (scan_en),
    .mac_rst_n            (mac_rst_n),
    .bb_rst_in_tx         (bb_rst_in_tx),
    .sys_rst_in_mac       (sys_rst_in_mac),
    .cfg_mac_addr         (cfg_mac_addr),
    .cfg_sifs             (cfg_sifs),
    .cfg_resp_mcs         (cfg_resp_mcs),
    .cfg_resp_air         (cfg_resp_air),
    .cfg_beacon_len       (cfg_beacon_len),
    .cfg_beacon_mcs       (cfg_beacon_mcs),
    .tsf                  (tsf),
    .txw_valid            (txw_valid),
    .txw_ready            (txw_ready),
    .txw_data             (txw_data),
    .txw_first            (txw_first),
    .txw_last             (txw_last),
    .txw_bytes            (txw_bytes),
    .tx_ppdu_done         (tx_ppdu_done),
    .tx_ppdu_aborted      (tx_ppdu_aborted),
    .resp_valid           (resp_valid),
    .resp_kind            (resp_kind),
    .resp_ra              (resp_ra),
    .resp_duration        (resp_duration),
    .resp_tid             (resp_tid),
    .sb_win_start         (sb_win_start),
    .sb_bitmap            (sb_bitmap),
    .grant_valid          (grant_valid),
    .grant_ac             (grant_ac),
    .grant_beacon         (grant_beacon),
    .build_idle           (build_idle),
    .beacon_reading       (beacon_reading),
    .template_hungry      (template_hungry),
    .template_due         (template_due),
    .tx_start             (tx_start),
    .tx_start_ac          (tx_start_ac),
    .tx_start_beacon      (tx_start_beacon),
    .tx_start_bar         (tx_start_bar),
    .tx_cut               (tx_cut),
    .ppdu_pending         (ppdu_pending),
    .ppdu_length          (ppdu_length),
    .ppdu_mcs             (ppdu_mcs),
    .ppdu_ampdu           (ppdu_ampdu),
    .ppdu_expect          (ppdu_expect),
    .ppdu_count           (ppdu_count),
    .ppdu_bar             (ppdu_bar),
    .ppdu_bar_ssn         (ppdu_bar_ssn),
    .ppdu_bar_tid         (ppdu_bar_tid),
    .bar_ra_load          (bar_ra_load),
    .bar_ra_ac            (bar_ra_ac),
    .bar_ra_address       (peer_mem_read_data[47:0]),
    .build_request        (build_request),
    .build_request_beacon (build_request_beacon),
    .build_request_ac     (build_request_ac),
    .build_request_index  (build_request_index),
    .build_response       (build_response),
    .build_response_data  (build_response_data),
    .build_response_slot  (build_response_slot),
    .stg_read             (stg_read),
    .stg_read_region      (stg_read_region),
    .stg_read_align       (stg_read_align),
    .stg_read_data        (stg_read_data),
    .stg_word_ready       (stg_word_ready),
    .track_start          (track_start),
    .track_ac             (track_ac),
    .track_ampdu          (track_ampdu),
    .track_expect         (track_expect),
    .track_bar            (track_bar),
    .track_load           (track_load),
    .track_slot           (track_slot),
    .track_sn             (track_sn),
    .track_retries        (track_retries),
    .track_tid            (track_tid),
    .track_end            (track_end),
    .track_lost           (track_lost),
    .ev_tx_ppdu           (ev_tx_ppdu),
    .ev_resp              (ev_resp),
    .ev_beacon            (ev_beacon),
    .ev_tx_lost           (ev_tx_lost)
  );

  lmac_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk_mac           (clk_mac),
    .mac_rst_n         (mac_rst_n),
    .scan_en           (scan_en),
    .cfg_edca          (cfg_edca),
    .track_start       (track_start),
    .track_ac          (track_ac),
    .track_ampdu       (track_ampdu),
    .track_expect      (track_expect),
    .track_bar         (track_bar),
    .track_load        (track_load),
    .track_slot        (track_slot),
    .track_sn          (track_sn),
    .track_retries     (track_retries),
    .track_tid         (track_tid),
    .track_end         (track_end),
    .track_lost        (track_lost),
    .track_idle        (track_idle),
    .tx_ppdu_done      (tx_ppdu_done),
    .tx_ppdu_aborted   (tx_ppdu_aborted),
    .rx_ack            (rx_ack),
    .rx_ba             (rx_ba),
    .rx_ba_tid         (rx_ba_tid),
    .rx_ba_ssc         (rx_ba_ssc),
    .rx_ba_bitmap      (rx_ba_bitmap),
    .track_wait        (track_wait),
    .resp_timeout      (resp_timeout),
    .settle_valid      (settle_valid),
    .settle_ready      (settle_ready),
    .settle_ac         (settle_ac),
    .settle_slot       (settle_slot),
    .settle_status     (settle_status),
    .settle_last       (settle_last),
    .tx_result_valid   (tx_result_valid),
    .tx_result_ac      (tx_result_ac),
    .tx_result_success (tx_result_success),
    .tx_result_limit   (tx_result_limit),
    .bar_last          (bar_last),
    .bar_answered      (bar_answered),
    .bar_answered_ac   (bar_answered_ac),
    .ev_tx_acked       (ev_tx_acked),
    .ev_tx_retry       (ev_tx_retry),
    .ev_tx_failed      (ev_tx_failed)
  );

  lmac_staging_tx u_staging_tx (
    .clk_sys           (clk_sys),
    .scan_en           (scan_en),
    .sys_rst_n         (sys_rst_n),
    .sys_rst_request_n (sys_rst_request_n),
    .mac_rst_in_sys    (mac_rst_in_sys),
    .clk_mac           (clk_mac),
    .mac_rst_n         (mac_rst_n),
    .mac_rst_request_n (mac_rst_request_n),
    .sys_rst_in_mac    (sys_rst_in_mac),
    .s_axis_tx_tdata   (s_axis_tx_tdata),
    .s_axis_tx_tkeep   (s_axis_tx_tkeep),
    .s_axis_tx_tlast   (s_axis_tx_tlast),
    .s_axis_tx_tvalid  (s_axis_tx_tvalid),
    .s_axis_tx_tready  (s_axis_tx_tready),
    .s_axis_tx_tdest   (s_axis_tx_tdest),
    .s_axis_tx_tuser   (s_axis_tx_tuser),
    .txs0_a_enable     (txs0_a_enable),
    .txs0_a_write      (txs0_a_write),
    .txs0_a_address    (txs0_a_address),
    .txs0_a_write_data (txs0_a_write_data),
    .txs0_a_read_data  (txs0_a_read_data),
    .txs0_b_enable     (txs0_b_enable),
    .txs0_b_write      (txs0_b_write),
    .txs0_b_address    (txs0_b_address),
    .txs0_b_write_data (txs0_b_write_data),
    .txs0_b_read_data  (txs0_b_read_data),
    .txs1_a_enable     (txs1_a_enable),
    .txs1_a_write      (txs1_a_write),
    .txs1_a_address    (txs1_a_address),
    .txs1_a_write_data (txs1_a_write_data),
    .txs1_a_read_data  (txs1_a_read_data),
    .txs1_b_enable     (txs1_b_enable),
    .txs1_b_write      (txs1_b_write),
    .txs1_b_address    (txs1_b_address),
    .txs1_b_write_data (txs1_b_write_data),
    .txs1_b_read_data  (txs1_b_read_data),
    .stg_read          (stg_read),
    .stg_read_region   (stg_read_region),
    .stg_read_align    (stg_read_align),
    .stg_read_data     (stg_read_data),
    .stg_word_ready    (stg_word_ready),
    .tx_cut            (tx_cut),
    .stg_write_beats   (stg_write_beats),
    .stg_read_beats    (stg_read_beats),
    .stg_request_beats (stg_request_beats),
    .stg_flushing      (stg_flushing)
  );

  lmac_sram_2p512x32 u_txs0 (
    .a_clk        (clk_mac),
    .a_enable     (txs0_a_enable),
    .a_write      (txs0_a_write),
    .a_address    (txs0_a_address),
    .a_write_data (txs0_a_write_data),
    .a_read_data  (txs0_a_read_data),
    .b_clk        (clk_sys),
    .b_enable     (txs0_b_enable),
    .b_write      (txs0_b_write),
    .b_address    (txs0_b_address),
    .b_write_data (txs0_b_write_data),
    .b_read_data  (txs0_b_read_data)
  );

  lmac_sram_2p512x32 u_txs1 (
    .a_clk        (clk_mac),
    .a_enable     (txs1_a_enable),
    .a_write      (txs1_a_write),
    .a_address    (txs1_a_address),
    .a_write_data (txs1_a_write_data),
    .a_read_data  (txs1_a_read_data),
    .b_clk        (clk_sys),
    .b_enable     (txs1_b_enable),
    .b_write      (txs1_b_write),
    .b_address    (txs1_b_address),
    .b_write_data (txs1_b_write_data),
    .b_read_data  (txs1_b_read_data)
  );

  // ==================================================================
  // Scan
  // ==================================================================

  // Chains are stitched in the layout flow
  assign scan_out = 8'd0;

endmodule
