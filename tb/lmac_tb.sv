// ====================================================================
// lmac_tb.sv
// Self-checking top-level testbench of lmac
// ====================================================================

`timescale 1ns/1ps

module lmac_tb;

  import lmac_ref_pkg::*;

  // ==================================================================
  // Settings
  // ==================================================================

  // The design default; the bench never overrides parameters
  localparam int  TRACKER_ENTRIES = 16;

  // Inputs change this long after a rising edge of their own clock
  localparam real DRIVE_DELAY  = 1.0;
  localparam int  TICK_CYCLES  = 4;
  localparam real BB_PERIOD    = 12.5;
  localparam real SYS_PERIOD   = 10.0;
  localparam real WATCHDOG_NS  = 4_000_000.0;
  localparam int  RESET_CYCLES = 20;
  localparam int  SIFS_US      = 16;
  localparam int  RESP_AIRTIME = 44;
  localparam int  RESP_MCS     = 2;
  localparam int  BEACON_MCS   = 3;

  // A lock grant seen with more bytes than this of a beacon still to go
  // came while the beacon was reading its template
  localparam int  LOCK_BYTES_LEFT = 128;

  localparam logic [47:0] OWN_ADDRESS   = 48'h6655_4433_2210;
  localparam logic [47:0] OTHER_ADDRESS = 48'h0C0B_0A09_0806;
  localparam logic [47:0] GROUP_ADDRESS = 48'h0100_5E00_0001;

  localparam int DOMAIN_MAC = 0;
  localparam int DOMAIN_CFG = 1;
  localparam int DOMAIN_BB  = 2;
  localparam int DOMAIN_SYS = 3;

  localparam int RESPONSE_NONE        = 0;
  localparam int RESPONSE_STRICT      = 1;
  localparam int RESPONSE_OPTIONAL    = 2;
  localparam int RESPONSE_CONDITIONAL = 3;

  function automatic logic [47:0] peer_address(int index);
    return {16'h00A0, 8'(index), 24'h33_2202};
  endfunction

  // ==================================================================
  // Ports
  // ==================================================================

  logic        clk_mac          = 1'b0;
  logic        clk_cfg          = 1'b0;
  logic        clk_bb           = 1'b0;
  logic        clk_sys          = 1'b0;
  logic        rst_mac_n        = 1'b0;
  logic        rst_cfg_n        = 1'b0;
  logic        rst_bb_n         = 1'b0;
  logic        rst_sys_n        = 1'b0;

  logic        phy_rx_start     = 1'b0;
  logic [15:0] phy_rx_vector    = '0;
  logic        phy_rx_valid     = 1'b0;
  logic [7:0]  phy_rx_data      = '0;
  logic        phy_rx_end       = 1'b0;
  logic        phy_rx_error     = 1'b0;
  logic        phy_tx_start;
  logic [24:0] phy_tx_vector;
  logic        phy_tx_valid;
  logic        phy_tx_ready     = 1'b1;
  logic [7:0]  phy_tx_data;
  logic        phy_tx_abort;
  logic        phy_cca          = 1'b0;

  logic [63:0] m_axis_rx_tdata;
  logic [7:0]  m_axis_rx_tkeep;
  logic        m_axis_rx_tvalid;
  logic        m_axis_rx_tready = 1'b1;
  logic        m_axis_rx_tlast;
  logic        m_axis_rx_tdest;
  logic        m_axis_rx_tuser;
  logic [63:0] s_axis_tx_tdata  = '0;
  logic [7:0]  s_axis_tx_tkeep  = '0;
  logic        s_axis_tx_tvalid = 1'b0;
  logic        s_axis_tx_tready;
  logic        s_axis_tx_tlast  = 1'b0;
  logic [1:0]  s_axis_tx_tdest  = '0;
  logic        s_axis_tx_tuser  = 1'b0;

  logic [11:0] s_axil_awaddr    = '0;
  logic        s_axil_awvalid   = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata     = '0;
  logic [3:0]  s_axil_wstrb     = '0;
  logic        s_axil_wvalid    = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready    = 1'b0;
  logic [11:0] s_axil_araddr    = '0;
  logic        s_axil_arvalid   = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready    = 1'b0;
  logic        irq;

  logic        scan_en          = 1'b0;
  logic        test_mode        = 1'b0;
  logic [7:0]  scan_in          = '0;
  logic [7:0]  scan_out;

  lmac dut (.*);

  // ==================================================================
  // Run state
  // ==================================================================

  string test_name = "workload";
  int    case_variant = 0;
  bit    trace = 1'b0;
  real   mac_period = 8.695;
  real   sys_drift  = 0.0;

  string phase        = "start-up";
  string axil_pending = "none";

  // The first failure ends the run with a non-zero exit status
  function automatic void fail(string reason);
    $display("BENCH FAIL %s: %s at %0.3f ns", test_name, reason, $realtime);
    $fatal(1, "bench check failed");
  endfunction

  function automatic real us_ns(real microseconds);
    return microseconds * TICK_CYCLES * mac_period;
  endfunction

  function automatic real latency_limit();
    return 14.0 * mac_period + 6.0 * BB_PERIOD;
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog, last wait: %s, AXI4-Lite access open: %s", phase, axil_pending));
  end

  // ==================================================================
  // Clocks
  // ==================================================================

  // Time of the last rising edge of each clock
  real rise_time[4] = '{default: -1.0};

  // clk_cfg toggles in the same step as each rising clk_mac edge, so
  // their rising edges are aligned with no delta between them. Edges are
  // placed on absolute times, because a half period of 4.3475 ns rounded
  // at every step would stretch the period to 8.696 ns.
  initial begin
    real edge_time;
    void'($value$plusargs("period_ns=%f", mac_period));
    edge_time = 0.0;
    forever begin
      edge_time += mac_period / 2.0;
      #(edge_time - $realtime);
      rise_time[DOMAIN_MAC] = $realtime;
      if (!clk_cfg) begin
        rise_time[DOMAIN_CFG] = $realtime;
      end
      clk_mac = 1'b1;
      clk_cfg = ~clk_cfg;
      edge_time += mac_period / 2.0;
      #(edge_time - $realtime);
      clk_mac = 1'b0;
    end
  end

  initial begin
    #(3.1);
    forever begin
      #(BB_PERIOD / 2.0);
      if (!clk_bb) begin
        rise_time[DOMAIN_BB] = $realtime;
      end
      clk_bb = ~clk_bb;
    end
  end

  // A small drift slides clk_sys across every phase of clk_mac
  initial begin
    #(1.7);
    forever begin
      #(SYS_PERIOD / 2.0);
      rise_time[DOMAIN_SYS] = $realtime;
      clk_sys = 1'b1;
      #(SYS_PERIOD / 2.0 + sys_drift);
      clk_sys = 1'b0;
    end
  end

  // ==================================================================
  // Reset windows
  // ==================================================================

  // A domain counts as in reset from 8 of its own cycles after its
  // reset input falls, when its flip-flops are cleared, to the release
  int mac_reset_age = 0;
  int cfg_reset_age = 0;
  int bb_reset_age = 0;
  int sys_reset_age = 0;

  always @(posedge clk_mac) mac_reset_age <= rst_mac_n ? 0 : mac_reset_age + 1;
  always @(posedge clk_cfg) cfg_reset_age <= rst_cfg_n ? 0 : cfg_reset_age + 1;
  always @(posedge clk_bb)  bb_reset_age  <= rst_bb_n  ? 0 : bb_reset_age + 1;
  always @(posedge clk_sys) sys_reset_age <= rst_sys_n ? 0 : sys_reset_age + 1;

  wire mac_blocked = !rst_mac_n && mac_reset_age >= 8;
  wire cfg_blocked = !rst_cfg_n && cfg_reset_age >= 8;
  wire bb_blocked  = !rst_bb_n  && bb_reset_age  >= 8;
  wire sys_blocked = !rst_sys_n && sys_reset_age >= 8;

  bit  resets_done = 1'b0;

  // ==================================================================
  // Input drivers
  // ==================================================================

  // The tasks write their requests at a rising edge, and one process per
  // clock copies them to the ports DRIVE_DELAY later. Outputs are sampled
  // at the edge. No port is written from a class method, because a
  // flattened netlist built with Verilator 5.046 did not see such a write.
  typedef struct packed {
    logic        reset_n;
    logic        test_mode;
    logic [11:0] awaddr;
    logic        awvalid;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    logic        wvalid;
    logic        bready;
    logic [11:0] araddr;
    logic        arvalid;
    logic        rready;
  } cfg_drive_t;

  typedef struct packed {
    logic        reset_n;
    logic        rx_start;
    logic [15:0] rx_vector;
    logic        rx_valid;
    logic [7:0]  rx_data;
    logic        rx_end;
    logic        rx_error;
    logic        tx_ready;
  } bb_drive_t;

  typedef struct packed {
    logic        reset_n;
    logic        rx_ready;
    logic [63:0] tx_data;
    logic [7:0]  tx_keep;
    logic        tx_valid;
    logic        tx_last;
    logic [1:0]  tx_dest;
    logic        tx_user;
  } sys_drive_t;

  logic       mac_reset_n = 1'b0;
  cfg_drive_t cfg_drive   = '0;
  bb_drive_t  bb_drive    = '{tx_ready: 1'b1, default: '0};
  sys_drive_t sys_drive   = '{rx_ready: 1'b1, default: '0};
  bit         cca_bench   = 1'b0;
  bit         cca_other   = 1'b0;

  always @(posedge clk_mac) begin
    #(DRIVE_DELAY);
    rst_mac_n = mac_reset_n;
  end

  always @(posedge clk_cfg) begin
    #(DRIVE_DELAY);
    rst_cfg_n      = cfg_drive.reset_n;
    test_mode      = cfg_drive.test_mode;
    s_axil_awaddr  = cfg_drive.awaddr;
    s_axil_awvalid = cfg_drive.awvalid;
    s_axil_wdata   = cfg_drive.wdata;
    s_axil_wstrb   = cfg_drive.wstrb;
    s_axil_wvalid  = cfg_drive.wvalid;
    s_axil_bready  = cfg_drive.bready;
    s_axil_araddr  = cfg_drive.araddr;
    s_axil_arvalid = cfg_drive.arvalid;
    s_axil_rready  = cfg_drive.rready;
  end

  // The baseband also reports CCA on its own clock
  always @(posedge clk_bb) begin
    #(DRIVE_DELAY);
    rst_bb_n      = bb_drive.reset_n;
    phy_rx_start  = bb_drive.rx_start;
    phy_rx_vector = bb_drive.rx_vector;
    phy_rx_valid  = bb_drive.rx_valid;
    phy_rx_data   = bb_drive.rx_data;
    phy_rx_end    = bb_drive.rx_end;
    phy_rx_error  = bb_drive.rx_error;
    phy_tx_ready  = bb_drive.tx_ready;
    phy_cca       = cca_bench | cca_other;
  end

  always @(posedge clk_sys) begin
    #(DRIVE_DELAY);
    rst_sys_n        = sys_drive.reset_n;
    m_axis_rx_tready = sys_drive.rx_ready;
    s_axis_tx_tdata  = sys_drive.tx_data;
    s_axis_tx_tkeep  = sys_drive.tx_keep;
    s_axis_tx_tvalid = sys_drive.tx_valid;
    s_axis_tx_tlast  = sys_drive.tx_last;
    s_axis_tx_tdest  = sys_drive.tx_dest;
    s_axis_tx_tuser  = sys_drive.tx_user;
  end

  // ==================================================================
  // Port checks while in reset
  // ==================================================================

  always @(posedge clk_cfg) begin
    if (resets_done) begin
      if (s_axil_awready !== s_axil_wready) begin
        fail("awready and wready not asserted together");
      end
      if (cfg_blocked && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid ||
                          s_axil_rvalid || irq)) begin
        fail("AXI4-Lite ready, valid or irq high during rst_cfg_n");
      end
      if (mac_blocked && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
        fail("AXI4-Lite ready high while clk_mac is in reset");
      end
    end
  end

  always @(posedge clk_sys) begin
    if (resets_done) begin
      if ((sys_blocked || mac_blocked) && s_axis_tx_tready) begin
        fail("s_axis_tx_tready high while clk_sys or clk_mac is in reset");
      end
      if (sys_blocked && (m_axis_rx_tvalid || m_axis_rx_tlast || m_axis_rx_tuser)) begin
        fail("m_axis_rx_ outputs high during rst_sys_n");
      end
    end
  end

  always @(posedge clk_bb) begin
    if (resets_done) begin
      if (bb_blocked && (phy_tx_start || phy_tx_valid || phy_tx_abort || phy_tx_data != 0 ||
                         phy_tx_vector != 0)) begin
        fail("PHY outputs high during rst_bb_n");
      end
      if (mac_blocked && phy_tx_start) begin
        fail("phy_tx_start while clk_mac is in reset");
      end
      if (mac_blocked && phy_tx_valid && phy_tx_ready) begin
        fail("PHY byte taken while clk_mac is in reset");
      end
    end
  end

  // Host beats offered on s_axis_tx_ and cycles they waited for tready
  int host_beats_taken = 0;
  int host_beats_held  = 0;

  always @(posedge clk_sys) begin
    if (resets_done && rst_sys_n && rst_mac_n && s_axis_tx_tvalid) begin
      if (s_axis_tx_tready) begin
        host_beats_taken++;
      end else begin
        host_beats_held++;
      end
    end
  end

  // ==================================================================
  // AXI4-Lite host
  // ==================================================================

  bit axil_busy = 1'b0;
  bit table_busy = 1'b0;

  // ==================================================================
  // Model state
  // ==================================================================

  recipient_scoreboard recipient = new();

  // Peer table as the host keeps it
  logic [47:0] peer_table_address[256];
  int          peer_table_index[256] = '{default: 0};
  bit          peer_table_valid[256] = '{default: 0};

  // Originator rings
  descriptor_t ring[4][RING_SLOTS];
  bit          ring_pending[4][RING_SLOTS];
  bit          ring_written[4][RING_SLOTS];
  bit          ring_loose[4][RING_SLOTS];
  int          ring_tail[4] = '{default: 0};
  int          ring_done[4] = '{default: 0};
  int          retry_limit[4] = '{default: 0};
  octets_t     host_mpdu[4*RING_SLOTS];
  int          slot_by_key[int];

  // Counters as the model sees them
  int count_rx_good = 0;
  int count_rx_fcs = 0;
  int count_rx_nospace = 0;
  int count_rx_delim = 0;
  int count_rx_lost = 0;
  int count_tx_ppdu = 0;
  int count_tx_acked = 0;
  int count_tx_retry = 0;
  int count_tx_failed = 0;
  int count_tx_lost = 0;
  int count_resp = 0;
  int count_beacon = 0;

  // Configuration as written
  bit ctrl_promisc = 1'b0;
  bit ctrl_rx_en = 1'b0;

  function automatic void clear_model();
    recipient.clear();
    for (int ac = 0; ac < 4; ac++) begin
      ring_tail[ac]   = 0;
      ring_done[ac]   = 0;
      for (int slot = 0; slot < RING_SLOTS; slot++) begin
        ring_pending[ac][slot] = 1'b0;
        ring_written[ac][slot] = 1'b0;
        ring_loose[ac][slot]   = 1'b0;
      end
    end
    slot_by_key.delete();
    count_rx_good    = 0;
    count_rx_fcs     = 0;
    count_rx_nospace = 0;
    count_rx_delim   = 0;
    count_rx_lost    = 0;
    count_tx_ppdu    = 0;
    count_tx_acked   = 0;
    count_tx_retry   = 0;
    count_tx_failed  = 0;
    count_tx_lost    = 0;
    count_resp       = 0;
    count_beacon     = 0;
  endfunction

  function automatic int find_peer(logic [47:0] address);
    for (int i = 0; i < 256; i++) begin
      if (peer_table_valid[i] && peer_table_address[i] == address) begin
        return i;
      end
    end
    return -1;
  endfunction

  // ==================================================================
  // PHY transmit monitor
  // ==================================================================

  // PPDU kinds by their first byte, for the response bit
  localparam int KIND_ACK    = 0;
  localparam int KIND_CTS    = 1;
  localparam int KIND_BA     = 2;
  localparam int KIND_DATA   = 3;
  localparam int KIND_BEACON = 4;
  localparam int KIND_OTHER  = 5;
  localparam int KINDS       = 6;

  int kind_count[KINDS] = '{default: 0};
  string kind_name[KINDS] = '{"ACK", "CTS", "BlockAck", "data", "beacon", "other"};

  // An A-MPDU starts with a delimiter and always carries data
  function automatic int ppdu_kind(bit aggregate, byte unsigned first);
    if (aggregate) begin
      return KIND_DATA;
    end
    case (first)
      FC_ACK:    return KIND_ACK;
      FC_CTS:    return KIND_CTS;
      FC_BA:     return KIND_BA;
      FC_BEACON: return KIND_BEACON;
      default:   return ((first >> 2) & 3) == 2 ? KIND_DATA : KIND_OTHER;
    endcase
  endfunction

  class tx_record;
    real         start_time;
    logic [24:0] vector;
    octets_t     psdu;
    bit          aborted;
    int          cycles;
  endclass

  tx_record tx_current;
  tx_record response_queue[$];
  tx_record data_queue[$];
  bit       tx_active = 1'b0;
  bit       tx_forbidden = 1'b0;
  bit       peer_pending = 1'b0;
  int       burst_min_permille = 1000000;
  int       tx_ppdus_seen = 0;
  int       tx_bytes_now = 0;
  byte unsigned tx_first_byte = 8'h00;
  int       tx_kind_now = KIND_OTHER;
  real      tx_start_now = 0.0;
  real      tx_end_now   = 0.0;

  function automatic bit is_response_fc(byte unsigned fc);
    return fc == FC_ACK || fc == FC_CTS || fc == FC_BA;
  endfunction

  // Template lock as the host last saw it granted
  bit  lock_held = 1'b0;

  function automatic void finish_tx(bit aborted);
    tx_current.aborted  = aborted;
    if (trace) begin
      $display("TRACE %0.1f tx vector %07h bytes %0d first %02h aborted %0d", $realtime,
               tx_current.vector, tx_current.psdu.size(),
               tx_current.psdu.size() > 0 ? tx_current.psdu[0] : 8'h00, aborted);
    end
    tx_active           = 1'b0;
    tx_end_now          = $realtime;
    tx_ppdus_seen++;
    if (!aborted && tx_current.cycles > 0) begin
      int permille;
      permille = (tx_current.psdu.size() * 1000) / tx_current.cycles;
      if (permille < burst_min_permille) begin
        burst_min_permille = permille;
      end
    end
    if (!aborted && !tx_current.vector[23] && tx_current.psdu.size() > 0 &&
        is_response_fc(tx_current.psdu[0])) begin
      response_queue.push_back(tx_current);
    end else begin
      if (!(tx_current.psdu.size() > 0 && tx_current.psdu[0] == FC_BEACON) && !aborted) begin
        peer_pending = 1'b1;
      end
      data_queue.push_back(tx_current);
    end
  endfunction

  always @(posedge clk_bb) begin
    if (!rst_bb_n) begin
      if (tx_active) begin
        finish_tx(1'b1);
      end
    end else if (resets_done) begin
      if (!tx_active) begin
        if (phy_tx_abort) begin
          fail("phy_tx_abort outside a PPDU");
        end
        if (phy_tx_valid && !phy_tx_start) begin
          fail("phy_tx_valid outside a PPDU");
        end
        if (phy_tx_start) begin
          if (!phy_tx_valid) begin
            fail("phy_tx_start without a byte");
          end
          if (tx_forbidden && !is_response_fc(phy_tx_data)) begin
            fail("PPDU started while TX_EN is 0");
          end
          if (phy_tx_vector[15:0] == 0) begin
            fail("PPDU of length 0");
          end

          // Response bit: set for ACK, CTS and BlockAck, clear for all else
          begin
            int kind;
            kind = ppdu_kind(phy_tx_vector[23], phy_tx_data);
            if (phy_tx_vector[24] !== (kind <= KIND_BA)) begin
              fail($sformatf("%s PPDU with vector 0x%07h, response bit %b", kind_name[kind],
                             phy_tx_vector, phy_tx_vector[24]));
            end
            if (kind == KIND_BEACON && lock_held) begin
              fail("beacon started while the template lock was granted");
            end
            kind_count[kind]++;
            tx_kind_now = kind;
          end
          tx_current            = new();
          tx_current.start_time = $realtime;
          tx_current.vector     = phy_tx_vector;
          tx_current.cycles     = 0;
          tx_active             = 1'b1;
          tx_bytes_now          = 0;
          tx_start_now          = $realtime;
        end
      end
      if (tx_active) begin
        tx_current.cycles++;
        if (phy_tx_vector !== tx_current.vector) begin
          fail("phy_tx_vector changed inside a PPDU");
        end
        if (phy_tx_start && tx_current.psdu.size() > 0) begin
          fail("phy_tx_start after the first byte was taken");
        end
        if (phy_tx_abort) begin
          if (phy_tx_valid) begin
            fail("phy_tx_abort with a byte");
          end
          finish_tx(1'b1);
        end else if (!phy_tx_valid) begin
          fail("phy_tx_valid fell inside a PPDU");
        end else if (phy_tx_ready) begin
          tx_current.psdu.push_back(phy_tx_data);
          if (tx_bytes_now == 0) begin
            tx_first_byte = phy_tx_data;
          end
          tx_bytes_now++;
          if (tx_current.psdu.size() == int'(tx_current.vector[15:0])) begin
            finish_tx(1'b0);
          end
        end
      end
    end
  end

  // ==================================================================
  // PHY receive driver
  // ==================================================================

  bit  medium_taken = 1'b0;
  real last_rx_time = 0.0;
  real response_latency_max = 0.0;
  bit  responses_unchecked = 1'b0;
  int          rx_bytes_sent = 0;

  // A host table write that the model applies before a given frame
  int          model_write_before = -1;
  int          model_write_index = 0;
  bit          model_write_window = 1'b0;
  logic [63:0] model_write_value = '0;
  bit  abandon_next = 1'b0;
  bit  phy_immediate = 1'b0;

  // clk_mac phase at the clk_bb edge of phy_rx_start, or -1 for any
  localparam int RX_PHASES = 8;
  real rx_phase_ns = -1.0;

  // Flags shared with a forked receive loop. They are kept here, because
  // a join_none branch built with Verilator 5.046 kept its own copy of a
  // local variable of the task, and the loop never saw the stop.
  bit  receive_stop = 1'b0;
  bit  receive_running = 1'b0;

  // ==================================================================
  // Host receive stream
  // ==================================================================

  class rx_expect;
    octets_t     mpdu;
    logic [39:0] status;
    logic [39:0] mask;
    bit          droppable;
    int          tag;
  endclass

  rx_expect    rx_expected[$];
  int          rx_dropped_tags[$];
  int          rx_delivered_tags[$];
  longint      rx_expected_bytes = 0;
  longint      rx_delivered_bytes = 0;
  int          rx_cut_packets = 0;
  bit          rx_abort_allowed = 1'b0;
  bit          rx_ready_random = 1'b0;
  int          rx_ready_percent = 70;

  logic [63:0] packet_data[$];
  logic [7:0]  packet_keep[$];
  bit          packet_dest = 1'b0;
  bit          packet_open = 1'b0;
  bit          packet_open_at_mac_block = 1'b0;
  logic [63:0] last_beat_data = '0;
  logic [7:0]  last_beat_keep = '0;
  logic [2:0]  last_beat_flags = '0;
  bit          last_beat_stalled = 1'b0;

  // Fetch requests waiting for the host
  logic [63:0] fetch_requests[$];

  function automatic string status_text(logic [39:0] status);
    return $sformatf("len %0d peer %0d found %0d tid %0d qos %0d ampdu %0d retry %0d rssi %0d mcs %0d",
                     status[11:0], status[16:12], status[17], status[20:18], status[21], status[22],
                     status[23], status[31:24], status[38:32]);
  endfunction

  function automatic void check_rx_frame();
    logic [63:0] status;
    octets_t     bytes;
    rx_expect    expected;
    if (packet_keep[0] != 8'hFF) begin
      fail("status beat without all tkeep bits");
    end
    for (int beat = 1; beat < packet_data.size(); beat++) begin
      logic [7:0] keep;
      keep = packet_keep[beat];
      if (beat < packet_data.size() - 1 && keep != 8'hFF) begin
        fail("RX beat before the last without all tkeep bits");
      end
      if (((keep + 8'd1) & keep) != 0 || keep == 0) begin
        fail($sformatf("RX tkeep 0x%02h not a run from bit 0", keep));
      end
      for (int i = 0; i < 8; i++) begin
        if (keep[i]) begin
          bytes.push_back(packet_data[beat][8*i +: 8]);
        end
      end
    end
    status = packet_data[0];
    if (int'(status[11:0]) != bytes.size()) begin
      int first_difference;
      first_difference = -1;
      if (rx_expected.size() > 0) begin
        for (int i = 0; i < bytes.size() && first_difference < 0; i++) begin
          if (i >= rx_expected[0].mpdu.size() || bytes[i] != rx_expected[0].mpdu[i]) begin
            first_difference = i;
          end
        end
      end
      if (trace) begin
        for (int beat = 0; beat < packet_data.size() && beat < 4; beat++) begin
          $display("TRACE beat %0d %016h keep %02h", beat, packet_data[beat], packet_keep[beat]);
        end
        for (int i = 0; i < 16 && rx_expected.size() > 0; i++) begin
          $display("TRACE expected byte %0d %02h", i, rx_expected[0].mpdu[i]);
        end
      end
      fail($sformatf("RX status length %0d, packet holds %0d bytes, first differing byte %0d",
                     status[11:0], bytes.size(), first_difference));
      return;
    end
    forever begin
      if (rx_expected.size() == 0) begin
        fail($sformatf("RX frame delivered that was not expected: %s", status_text(status[39:0])));
        return;
      end
      expected = rx_expected[0];
      if (bytes == expected.mpdu && ((status[39:0] ^ expected.status) & expected.mask) == 0) begin
        break;
      end
      if (!expected.droppable) begin
        if (bytes != expected.mpdu) begin
          fail($sformatf("RX frame bytes differ from the expected frame (%0d against %0d bytes)",
                         bytes.size(), expected.mpdu.size()));
        end
        fail($sformatf("RX status %s, expected %s", status_text(status[39:0]),
                       status_text(expected.status)));
      end
      rx_dropped_tags.push_back(expected.tag);
      void'(rx_expected.pop_front());
    end
    void'(rx_expected.pop_front());
    if (trace) begin
      $display("TRACE %0.1f delivered tag %0d length %0d", $realtime, expected.tag, bytes.size());
    end
    rx_delivered_tags.push_back(expected.tag);
    rx_delivered_bytes += longint'(bytes.size());
  endfunction

  function automatic void cut_expected_front();
    if (rx_expected.size() > 0) begin
      rx_dropped_tags.push_back(rx_expected[0].tag);
      void'(rx_expected.pop_front());
    end
  endfunction

  always @(posedge clk_sys) begin
    if (!rst_sys_n) begin
      if (packet_open && packet_dest == 1'b0) begin
        rx_cut_packets++;
      end
      packet_open = 1'b0;
      packet_data.delete();
      packet_keep.delete();
      last_beat_stalled = 1'b0;
    end else if (resets_done) begin
      if (last_beat_stalled && !(m_axis_rx_tvalid && m_axis_rx_tdata == last_beat_data &&
                                 m_axis_rx_tkeep == last_beat_keep &&
                                 {m_axis_rx_tlast, m_axis_rx_tdest, m_axis_rx_tuser} == last_beat_flags)) begin
        fail("m_axis_rx_ beat changed or withdrawn before tready");
      end
      last_beat_stalled = m_axis_rx_tvalid && !m_axis_rx_tready;
      last_beat_data    = m_axis_rx_tdata;
      last_beat_keep    = m_axis_rx_tkeep;
      last_beat_flags   = {m_axis_rx_tlast, m_axis_rx_tdest, m_axis_rx_tuser};
      if (mac_blocked && !packet_open_at_mac_block) begin
        packet_open_at_mac_block = packet_open;
      end
      if (m_axis_rx_tvalid && m_axis_rx_tready) begin
        if (!packet_open) begin
          if (mac_blocked) begin
            fail("m_axis_rx_ packet started while clk_mac is in reset");
          end
          packet_open = 1'b1;
          packet_dest = m_axis_rx_tdest;
          packet_data.delete();
          packet_keep.delete();
        end else if (m_axis_rx_tdest != packet_dest) begin
          fail("m_axis_rx_ packets interleaved");
        end
        packet_data.push_back(m_axis_rx_tdata);
        packet_keep.push_back(m_axis_rx_tkeep);
        if (m_axis_rx_tuser && !m_axis_rx_tlast) begin
          fail("m_axis_rx_tuser without tlast");
        end
        if (m_axis_rx_tlast) begin
          packet_open = 1'b0;
          if (m_axis_rx_tuser) begin
            if (!rx_abort_allowed || packet_dest != 1'b0) begin
              fail("m_axis_rx_ packet ended with tuser outside a clk_mac reset");
            end
            rx_cut_packets++;
            cut_expected_front();
          end else if (packet_open_at_mac_block) begin
            fail("RX packet cut by a clk_mac reset did not end with tuser");
          end else if (packet_dest == 1'b1) begin
            if (packet_data.size() != 1) begin
              fail("fetch request longer than one beat");
            end
            fetch_requests.push_back(packet_data[0]);
          end else begin
            check_rx_frame();
          end
          packet_open_at_mac_block = 1'b0;
        end
      end
      if (!mac_blocked && !packet_open) begin
        packet_open_at_mac_block = 1'b0;
      end
    end
  end

  // Ready policy
  always @(posedge clk_sys) begin
    if (rx_ready_random) begin
      sys_drive.rx_ready = ($urandom_range(99) < rx_ready_percent);
    end
  end

  // ==================================================================
  // Host transmit stream
  // ==================================================================

  class host_answer;
    logic [63:0] data[$];
    logic [7:0]  keep[$];
    int          ac;
    bit          marker;
  endclass

  host_answer answers[$];
  bit         host_hold = 1'b0;
  bit         host_immediate = 1'b0;
  bit         fetch_relaxed[4] = '{default: 0};
  int         host_delay_max = 40;
  bit         flush_due = 1'b0;
  int         fetch_slot[4] = '{default: 0};
  int         fetch_next_offset[4] = '{default: 0};
  int         fetch_order[4][$];
  bit         awaiting_response[4] = '{default: 0};
  int         flush_requests = 0;

  function automatic void clear_fetch_state();
    for (int ac = 0; ac < 4; ac++) begin
      fetch_slot[ac]        = -1;
      fetch_next_offset[ac] = 0;
      fetch_order[ac].delete();
      fetch_relaxed[ac]     = 1'b0;
      awaiting_response[ac] = 1'b0;
    end
  endfunction

  function automatic void handle_fetch(logic [63:0] request);
    host_answer answer;
    int         offset;
    int         count;
    int         slot;
    int         ac;
    int         tag;
    int         index;
    answer = new();
    if (trace) begin
      $display("TRACE %0.1f fetch %016h", $realtime, request);
    end
    if (request[63]) begin
      if (request[62:0] != 0) begin
        fail("flush request with other fields set");
      end
      flush_due = 1'b0;
      flush_requests++;
      answer.marker = 1'b1;
      answers.push_back(answer);
      return;
    end
    if (flush_due) begin
      fail("first fetch request after a reset is not a flush");
    end
    offset = int'(request[11:0]);
    count  = int'(request[20:12]);
    slot   = int'(request[29:24]);
    ac     = int'(request[31:30]);
    tag    = int'(request[39:32]);
    if (request[62:40] != 0 || request[23:21] != 0) begin
      fail($sformatf("fetch request 0x%016h has reserved bits set", request));
    end
    if (slot >= RING_SLOTS || !ring_pending[ac][slot]) begin
      fail($sformatf("fetch request for slot %0d of AC %0d, which holds no pending descriptor",
                     slot, ac));
    end
    if (awaiting_response[ac]) begin
      fail($sformatf("fetch on AC %0d before its PPDU was settled", ac));
    end
    index = ac * RING_SLOTS + slot;
    if (tag != ring[ac][slot].tag) begin
      fail($sformatf("fetch request tag %0d, descriptor tag %0d", tag, ring[ac][slot].tag));
    end
    if (offset % 256 != 0 || count == 0 || count > 256 ||
        count != ((host_mpdu[index].size() - offset) < 256 ? (host_mpdu[index].size() - offset) : 256)) begin
      fail($sformatf("fetch request offset %0d count %0d for an MPDU of %0d bytes", offset, count,
                     host_mpdu[index].size()));
    end

    // MPDUs in sending order, each from offset 0 upwards
    if (fetch_relaxed[ac]) begin
      fetch_next_offset[ac] = 0;
    end else if (fetch_next_offset[ac] != 0) begin
      if (slot != fetch_slot[ac] || offset != fetch_next_offset[ac]) begin
        fail($sformatf("fetch of slot %0d offset %0d while slot %0d awaits offset %0d", slot,
                       offset, fetch_slot[ac], fetch_next_offset[ac]));
      end
    end else begin
      if (offset != 0) begin
        fail($sformatf("fetch of slot %0d starts at offset %0d", slot, offset));
      end
      fetch_order[ac].push_back(slot);
      fetch_slot[ac] = slot;
    end
    fetch_next_offset[ac] = offset + count >= host_mpdu[index].size() ? 0 : offset + count;

    // The answer is taken from host memory now, as a DMA would
    for (int first = offset; first < offset + count; first += 8) begin
      logic [63:0] data;
      logic [7:0]  keep;
      data = '0;
      keep = '0;
      for (int i = 0; i < 8 && first + i < offset + count; i++) begin
        data[8*i +: 8] = host_mpdu[index][first + i];
        keep[i]        = 1'b1;
      end
      answer.data.push_back(data);
      answer.keep.push_back(keep);
    end
    answer.ac = ac;
    answers.push_back(answer);
  endfunction

  always @(posedge clk_sys) begin
    while (fetch_requests.size() > 0) begin
      handle_fetch(fetch_requests.pop_front());
    end
  end

  // ==================================================================
  // Receive model
  // ==================================================================

  int rx_tag = 0;

  function automatic frames_t qos_frames(int peer, int tid, int first_sequence, int count,
                                         int length, int duration);
    frames_t frames;
    for (int i = 0; i < count; i++) begin
      frames.push_back(append_fcs(data_mpdu(OWN_ADDRESS, peer_address(peer), OWN_ADDRESS,
                                            (first_sequence + i) & 'hFFF, 1'b1, tid, 0, 1'b0,
                                            duration, length + 7 * (i % 5), 1000 * peer + i)));
    end
    return frames;
  endfunction

  // ==================================================================
  // Originator model and peer station
  // ==================================================================

  int  ac_order[$];
  int  ba_starts[$];
  logic [63:0] ba_bitmaps[$];
  bit  bar_due[256] = '{default: 0};
  bit  bar_outstanding[256] = '{default: 0};
  int  bars_seen = 0;
  int  drop_bar_responses = 0;
  int  lose_sequences[int];
  int  drop_responses = 0;
  int  late_responses = 0;
  int  peer_response_delay = 46;
  bit  strict_composition = 1'b1;
  int  ppdu_sizes[$];
  int  ppdu_first_slots[$];

  // Oldest unsettled descriptors of one ring in ring order
  function automatic void candidates(int ac, ref int slots[$]);
    int slot;
    slots.delete();
    slot = ring_done[ac];
    while (slot != ring_tail[ac]) begin
      if (ring_pending[ac][slot]) begin
        slots.push_back(slot);
      end
      slot = (slot + 1) % RING_SLOTS;
    end
  endfunction

  // The entry is settled in a copy, because Verilator 5.046 cleared the
  // other fields of a ring element passed to settle by reference
  function automatic void settle_slot(int ac, int slot, bit acknowledged);
    descriptor_t entry;
    bit          settled;
    bit          retried;
    entry = ring[ac][slot];
    settle(entry, acknowledged, retry_limit[ac], settled, retried);
    ring[ac][slot] = entry;
    if (acknowledged) begin
      count_tx_acked++;
    end else if (retried) begin
      count_tx_retry++;
    end else begin
      count_tx_failed++;
      if (ring[ac][slot].aggregate) begin
        bar_due[ring[ac][slot].peer * 8 + ring[ac][slot].tid] = 1'b1;
      end
    end
    if (settled) begin
      ring_pending[ac][slot] = 1'b0;
    end
    while (ring_done[ac] != ring_tail[ac] && !ring_pending[ac][ring_done[ac]]) begin
      ring_done[ac] = (ring_done[ac] + 1) % RING_SLOTS;
    end
  endfunction

  // An MPDU without acknowledgement is done once it has been sent
  function automatic void settle_no_ack(int ac, int slot);
    ring[ac][slot].done    = 1'b1;
    ring_pending[ac][slot] = 1'b0;
    while (ring_done[ac] != ring_tail[ac] && !ring_pending[ac][ring_done[ac]]) begin
      ring_done[ac] = (ring_done[ac] + 1) % RING_SLOTS;
    end
  endfunction

  // MPDUs of an aborted PPDU, found from its length
  function automatic int lost_count(int ac, int length, bit aggregate);
    int slots[$];
    int total;
    candidates(ac, slots);
    total = 0;
    foreach (slots[i]) begin
      int size;
      size = host_mpdu[ac * RING_SLOTS + slots[i]].size() + 4;
      if (!aggregate) begin
        return size == length ? 1 : 0;
      end
      total += 4 + size;
      if (total == length || total + ((4 - size % 4) % 4) == length) begin
        return i + 1;
      end
      total += (4 - size % 4) % 4;
    end
    return 0;
  endfunction

  longint last_beacon_tsf = -1;
  real    beacon_times[$];

  // Template versions that a beacon may carry, and what each beacon was
  octets_t beacon_templates[$];
  int      beacon_versions[$];
  longint  beacon_tsfs[$];
  int      beacon_spacing_us = 2048;

  // The host changes one byte of an MPDU in its memory. The queue is
  // copied and written back whole, because Verilator 5.046 empties a
  // queue of an array when one of its bytes is written in place.
  function automatic void change_host_byte(int index, int position);
    octets_t bytes;
    bytes = host_mpdu[index];
    bytes[position] ^= 8'hFF;
    host_mpdu[index] = bytes;
  endfunction

  // ==================================================================
  // Host driver
  // ==================================================================

  int next_tag = 0;

  // ==================================================================
  // Frame helpers
  // ==================================================================

  // The same MPDU sent again, with the retry bit set
  function automatic octets_t as_retry(octets_t frame);
    octets_t mpdu;
    mpdu = strip_fcs(frame);
    mpdu[1] |= FLAG_RETRY;
    return append_fcs(mpdu);
  endfunction

  function automatic octets_t plain_frame(logic [47:0] receiver, int peer, int sequence_number, int duration,
                                          int length);
    return append_fcs(data_mpdu(receiver, peer_address(peer), OWN_ADDRESS, sequence_number, 1'b0, 0, 0,
                                1'b0, duration, length, 7000 + sequence_number));
  endfunction

  // ==================================================================
  // Procedures
  // ==================================================================

  // Every task lives in one class so that the simulator compiles it once
  // instead of expanding it at each call, which keeps the build short.
  // Condition waits poll a clock, since an event control cannot follow
  // queue sizes and class members.
  class bench;
    // ==================================================================
    // Reset windows
    // ==================================================================

    task automatic wait_cycles(int domain, int count);
      repeat (count) begin
        case (domain)
          DOMAIN_MAC: @(posedge clk_mac);
          DOMAIN_CFG: @(posedge clk_cfg);
          DOMAIN_BB:  @(posedge clk_bb);
          default:    @(posedge clk_sys);
        endcase
      end
    endtask

    task automatic wait_ns(real time_ns);
      #(time_ns);
    endtask

    // Next rising edge of a domain, unless the process is at one already
    task automatic sync_edge(int domain);
      if ($realtime != rise_time[domain]) begin
        wait_cycles(domain, 1);
      end
    endtask

    // ==================================================================
    // AXI4-Lite host
    // ==================================================================

    task automatic axil_write(input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [1:0] response,
                              output bit aborted);
      while (axil_busy) @(posedge clk_cfg);
      axil_busy = 1'b1;
      aborted   = 1'b0;
      response  = 2'b11;
      sync_edge(DOMAIN_CFG);
      axil_pending      = $sformatf("write of 0x%03h", address);
      cfg_drive.awaddr  = address;
      cfg_drive.awvalid = 1'b1;
      cfg_drive.wdata   = data;
      cfg_drive.wstrb   = strobe;
      cfg_drive.wvalid  = 1'b1;
      do begin
        @(posedge clk_cfg);
        aborted = !rst_cfg_n;
      end while (!aborted && !(s_axil_awready && s_axil_wready));
      cfg_drive.awvalid = 1'b0;
      cfg_drive.wvalid  = 1'b0;
      if (!aborted) begin
        cfg_drive.bready = 1'b1;
        do begin
          @(posedge clk_cfg);
          aborted = !rst_cfg_n;
        end while (!aborted && !s_axil_bvalid);
        response = s_axil_bresp;
        cfg_drive.bready = 1'b0;
      end
      axil_pending = "none";
      axil_busy    = 1'b0;
    endtask

    task automatic axil_read(input logic [11:0] address, output logic [31:0] data,
                             output logic [1:0] response, output bit aborted);
      while (axil_busy) @(posedge clk_cfg);
      axil_busy = 1'b1;
      aborted   = 1'b0;
      response  = 2'b11;
      data      = '0;
      sync_edge(DOMAIN_CFG);
      axil_pending      = $sformatf("read of 0x%03h", address);
      cfg_drive.araddr  = address;
      cfg_drive.arvalid = 1'b1;
      do begin
        @(posedge clk_cfg);
        aborted = !rst_cfg_n;
      end while (!aborted && !s_axil_arready);
      cfg_drive.arvalid = 1'b0;
      if (!aborted) begin
        cfg_drive.rready = 1'b1;
        do begin
          @(posedge clk_cfg);
          aborted = !rst_cfg_n;
        end while (!aborted && !s_axil_rvalid);
        data     = s_axil_rdata;
        response = s_axil_rresp;
        cfg_drive.rready = 1'b0;
      end
      axil_pending = "none";
      axil_busy    = 1'b0;
    endtask

    task automatic reg_write(logic [11:0] address, logic [31:0] data);
      logic [1:0] response;
      bit         aborted;
      axil_write(address, data, 4'hF, response, aborted);
      if (aborted || response != 2'b00) begin
        fail($sformatf("register write 0x%03h gave response %0d", address, response));
      end
    endtask

    task automatic reg_read(logic [11:0] address, output logic [31:0] data);
      logic [1:0] response;
      bit         aborted;
      axil_read(address, data, response, aborted);
      if (aborted || response != 2'b00) begin
        fail($sformatf("register read 0x%03h gave response %0d", address, response));
      end
    endtask

    task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== expected) begin
        fail($sformatf("%s: register 0x%03h read 0x%08h, expected 0x%08h", what, address, data,
                       expected));
      end
    endtask

    task automatic table_write(int table_id, int index, logic [63:0] value);
      while (table_busy) @(posedge clk_cfg);
      table_busy = 1'b1;
      reg_write(REG_TABLE_DATA0, value[31:0]);
      reg_write(REG_TABLE_DATA1, value[63:32]);
      reg_write(REG_TABLE_CMD, {15'd0, 1'b1, 6'd0, 2'(table_id), 8'(index)});
      table_busy = 1'b0;
    endtask

    task automatic table_read(int table_id, int index, output logic [63:0] value);
      while (table_busy) @(posedge clk_cfg);
      table_busy = 1'b1;
      reg_write(REG_TABLE_CMD, {15'd0, 1'b0, 6'd0, 2'(table_id), 8'(index)});
      reg_read(REG_TABLE_DATA0, value[31:0]);
      reg_read(REG_TABLE_DATA1, value[63:32]);
      table_busy = 1'b0;
    endtask

    task automatic table_expect(int table_id, int index, logic [63:0] expected, string what);
      logic [63:0] value;
      table_read(table_id, index, value);
      if (value !== expected) begin
        fail($sformatf("%s: table %0d entry %0d read 0x%016h, expected 0x%016h", what, table_id,
                       index, value, expected));
      end
    endtask

    // ==================================================================
    // PHY receive driver
    // ==================================================================

    // The bench raises CCA and waits long enough to see any PPDU that the
    // block had already decided on; if one starts, it gives way
    task automatic medium_acquire();
      forever begin
        while (tx_active || peer_pending || medium_taken) @(posedge clk_bb);
        medium_taken = 1'b1;
        cca_bench    = 1'b1;
        repeat (24) @(posedge clk_mac);
        repeat (6) @(posedge clk_bb);
        if (!tx_active && !peer_pending) begin
          return;
        end
        cca_bench    = 1'b0;
        medium_taken = 1'b0;
      end
    endtask

    task automatic medium_release();
      cca_bench    = 1'b0;
      medium_taken = 1'b0;
    endtask

    // One PPDU on the PHY RX pins; error_after >= 0 ends it with
    // phy_rx_error after that many bytes
    task automatic phy_receive(logic [15:0] vector, octets_t psdu, int error_after);
      rx_bytes_sent = 0;
      if (phy_immediate) begin
        phy_immediate = 1'b0;
        sync_edge(DOMAIN_BB);
      end else begin
        @(posedge clk_bb);
      end
      if (rx_phase_ns >= 0.0) begin
        int waited;
        waited = 0;
        while (!($realtime - rise_time[DOMAIN_MAC] >= rx_phase_ns &&
                 $realtime - rise_time[DOMAIN_MAC] < rx_phase_ns + mac_period / RX_PHASES)) begin
          @(posedge clk_bb);
          if (++waited > 32) begin
            fail($sformatf("bench: no clk_bb edge at clk_mac phase %0.3f ns", rx_phase_ns));
          end
        end
      end
      bb_drive.rx_start  = 1'b1;
      bb_drive.rx_vector = vector;
      @(posedge clk_bb);
      bb_drive.rx_start = 1'b0;
      for (int i = 0; i < psdu.size(); i++) begin
        if (error_after >= 0 && i >= error_after) begin
          break;
        end
        bb_drive.rx_valid = 1'b1;
        bb_drive.rx_data  = psdu[i];
        bb_drive.rx_end   = (error_after < 0 && i == psdu.size() - 1);
        @(posedge clk_bb);
        last_rx_time = $realtime;
        rx_bytes_sent++;
      end
      bb_drive.rx_valid = 1'b0;
      bb_drive.rx_data  = 8'h00;
      if (abandon_next) begin
        abandon_next = 1'b0;
        return;
      end
      if (error_after >= 0) begin
        bb_drive.rx_end   = 1'b1;
        bb_drive.rx_error = 1'b1;
        @(posedge clk_bb);
      end
      bb_drive.rx_end   = 1'b0;
      bb_drive.rx_error = 1'b0;
    endtask

    // ==================================================================
    // Host transmit stream
    // ==================================================================

    // Offers one beat and returns at the edge that took it
    task automatic host_send_beat(logic [63:0] data, logic [7:0] keep, int ac, bit last, bit user);
      sync_edge(DOMAIN_SYS);
      sys_drive.tx_data  = data;
      sys_drive.tx_keep  = keep;
      sys_drive.tx_dest  = 2'(ac);
      sys_drive.tx_last  = last;
      sys_drive.tx_user  = user;
      sys_drive.tx_valid = 1'b1;
      do begin
        @(posedge clk_sys);
      end while (!s_axis_tx_tready);
      if (trace) begin
        $display("TRACE %0.1f host beat %016h keep %02h ac %0d last %0d user %0d", $realtime, data,
                 keep, ac, last, user);
      end
      sys_drive.tx_valid = 1'b0;
      sys_drive.tx_user  = 1'b0;
      sys_drive.tx_last  = 1'b0;
    endtask

    task automatic set_rx_ready(bit value);
      sync_edge(DOMAIN_SYS);
      sys_drive.rx_ready = value;
    endtask

    // ==================================================================
    // Responses to received PPDUs
    // ==================================================================

    // Waits for the block's response to the PPDU just received and checks
    // its start time and bytes; returns whether one came
    task automatic check_response(int mode, octets_t expected, bit strict, output bit arrived);
      tx_record response;
      real      deadline;
      real      latency;
      deadline = last_rx_time + latency_limit() + 40.0 * BB_PERIOD + 200.0;
      arrived  = 1'b0;
      while ($realtime < deadline && response_queue.size() == 0) begin
        @(posedge clk_bb);
      end
      while (response_queue.size() == 0 && tx_active && tx_bytes_now > 0 &&
             is_response_fc(tx_first_byte)) begin
        @(posedge clk_bb);
      end
      if (response_queue.size() == 0) begin
        if (mode == RESPONSE_STRICT && !responses_unchecked) begin
          fail("response expected but none was sent");
        end
        return;
      end
      response = response_queue.pop_front();
      arrived  = 1'b1;
      if (responses_unchecked) begin
        count_resp++;
        return;
      end
      if (mode == RESPONSE_NONE) begin
        fail($sformatf("response 0x%02h sent where none was expected", response.psdu[0]));
      end
      latency = response.start_time - last_rx_time;
      if (strict && latency > latency_limit() + 0.001) begin
        fail($sformatf("response started %0.3f ns after the last byte, limit %0.3f", latency,
                       latency_limit()));
      end
      if (strict && latency > response_latency_max) begin
        response_latency_max = latency;
      end
      if (response.vector[23] || int'(response.vector[22:16]) != RESP_MCS) begin
        fail($sformatf("response vector 0x%06h", response.vector));
      end
      if (response.psdu != append_fcs(expected)) begin
        string text;
        text = "";
        foreach (response.psdu[i]) begin
          text = {text, $sformatf("%02h", response.psdu[i])};
        end
        fail($sformatf("response bytes %s differ from the model (%0d bytes expected)", text,
                       expected.size() + 4));
      end
      count_resp++;
    endtask

    // ==================================================================
    // Receive model
    // ==================================================================

    // Sends one PPDU to the block and checks what the model predicts:
    // deliveries, counters, NAV and the response
    task automatic receive_ppdu(octets_t psdu, bit aggregate, int error_after, bit droppable,
                                int response_mode_override, output bit responded);
      frames_t     frames;
      int          ends[$];
      int          skipped;
      int          truncated;
      int          response_mode;
      octets_t     response;
      bit          strict;
      int          ba_index;
      logic [47:0] ba_receiver;
      int          ba_duration;
      int          rssi;
      int          mcs;
      logic [15:0] vector;

      rssi   = $urandom_range(255);
      mcs    = $urandom_range(127);
      vector = {aggregate, 7'(mcs), 8'(rssi)};

      // Frames that end before any error
      if (aggregate) begin
        frames = split_ampdu(psdu, skipped, truncated);
        begin
          int position;
          position = 0;
          foreach (frames[f]) begin
            while (position + 4 <= psdu.size() &&
                   !(delimiter_ok(psdu[position], psdu[position+1], psdu[position+2], psdu[position+3]) &&
                     ({psdu[position+1], psdu[position]} >> 4) != 0)) begin
              position += 4;
            end
            ends.push_back(position + 4 + frames[f].size());
            position += 4 + ((frames[f].size() + 3) / 4) * 4;
          end
        end
        count_rx_delim += skipped;
      end else begin
        frames.push_back(psdu);
        ends.push_back(psdu.size());
      end

      response_mode = RESPONSE_NONE;
      ba_receiver   = '0;
      ba_duration   = 0;
      recipient.begin_ppdu();
      foreach (frames[f]) begin
        octets_t     mpdu;
        logic [47:0] receiver;
        logic [47:0] transmitter;
        int          type_field;
        bit          own;
        bit          deliver;
        if (f == model_write_before) begin
          if (model_write_window) begin
            recipient.set_window(model_write_index, model_write_value[31:0]);
          end else begin
            recipient.bitmap[model_write_index] = model_write_value;
          end
        end
        if (error_after >= 0 && ends[f] > error_after) begin
          break;
        end
        if (!fcs_ok(frames[f])) begin
          count_rx_fcs++;
          continue;
        end
        mpdu        = strip_fcs(frames[f]);
        type_field  = frame_type(mpdu);
        receiver    = get48(mpdu, 4);
        transmitter = mpdu.size() >= 16 ? get48(mpdu, 10) : 48'd0;
        own         = receiver == OWN_ADDRESS;
        deliver     = ctrl_rx_en && type_field != 1 && (own || is_group(receiver) || ctrl_promisc);

        if (deliver) begin
          rx_expect expected;
          int       peer;
          peer              = find_peer(transmitter);
          expected          = new();
          expected.mpdu     = mpdu;
          expected.tag      = rx_tag++;
          expected.droppable = droppable;
          expected.status   = '0;
          expected.status[11:0]  = 12'(mpdu.size());
          expected.status[16:12] = peer >= 0 ? 5'(peer_table_index[peer]) : 5'd0;
          expected.status[17]    = peer >= 0;
          expected.status[20:18] = 3'(tid_of(mpdu));
          expected.status[21]    = has_qos(mpdu);
          expected.status[22]    = aggregate;
          expected.status[23]    = mpdu[1][3];
          expected.status[31:24] = 8'(rssi);
          expected.status[38:32] = 7'(mcs);
          expected.mask          = '1;
          if (peer < 0) begin
            expected.mask[16:12] = '0;
          end
          rx_expected.push_back(expected);
          rx_expected_bytes += longint'(mpdu.size());
          if (!droppable) begin
            count_rx_good++;
          end

          // Scoreboard and response
          if (own && type_field == 2 && ack_policy_of(mpdu) != 1) begin
            if (has_qos(mpdu) && peer >= 0 && !droppable &&
                recipient.take_mpdu(peer_table_index[peer] * 8 + tid_of(mpdu), sequence_of(mpdu),
                                    aggregate, ack_policy_of(mpdu) == 0)) begin
              ba_receiver = transmitter;
              ba_duration = get16(mpdu, 2);
            end
            if (!aggregate) begin
              response_mode = droppable ? RESPONSE_CONDITIONAL : RESPONSE_STRICT;
              response      = ack_mpdu(transmitter, response_duration(get16(mpdu, 2), RESP_AIRTIME, SIFS_US));
            end
          end
        end else if (ctrl_rx_en && own && !aggregate && mpdu[0] == FC_RTS) begin
          response_mode = RESPONSE_STRICT;
          response      = cts_mpdu(transmitter, response_duration(get16(mpdu, 2), RESP_AIRTIME, SIFS_US));
        end else if (ctrl_rx_en && own && !aggregate && mpdu[0] == FC_BAR) begin
          int peer;
          int index;
          peer = find_peer(transmitter);
          index = peer >= 0 ? peer_table_index[peer] * 8 + (get16(mpdu, 16) >> 12) : -1;
          if (index >= 0 && recipient.agreement[index]) begin
            recipient.request(index, get16(mpdu, 18) >> 4);
            response_mode = RESPONSE_STRICT;
            response      = ba_mpdu(transmitter, OWN_ADDRESS, get16(mpdu, 16) >> 12,
                                    recipient.start[index], recipient.bitmap[index],
                                    response_duration(get16(mpdu, 2), RESP_AIRTIME, SIFS_US));
          end
        end
      end
      ba_index = recipient.ba_entry;
      if (aggregate && ba_index >= 0) begin
        response_mode = error_after >= 0 ? RESPONSE_OPTIONAL : RESPONSE_STRICT;
        response      = ba_mpdu(ba_receiver, OWN_ADDRESS, ba_index % 8, recipient.start[ba_index],
                                recipient.bitmap[ba_index],
                                response_duration(ba_duration, RESP_AIRTIME, SIFS_US));
      end else if (error_after >= 0 && response_mode != RESPONSE_NONE) begin
        response_mode = RESPONSE_OPTIONAL;
      end
      model_write_before = -1;
    if (response_mode_override >= 0) begin
        response_mode = response_mode_override;
      end

      if (response_queue.size() != 0) begin
        fail("response sent that no received frame asked for");
      end
      strict = !tx_active;
      phy_receive(vector, psdu, error_after);
      strict = strict && !tx_active && phy_tx_ready;
      check_response(response_mode, response, strict, responded);
    endtask

    // Receives with the medium taken first
    task automatic send_ppdu(octets_t psdu, bit aggregate);
      bit responded;
      medium_acquire();
      receive_ppdu(psdu, aggregate, -1, 1'b0, -1, responded);
      medium_release();
    endtask

    // ==================================================================
    // Originator model and peer station
    // ==================================================================

    task automatic check_beacon(tx_record record);
      octets_t expected;
      octets_t mpdu;
      longint  tsf;
      int      version;
      if (!fcs_ok(record.psdu)) begin
        fail("beacon with a wrong FCS");
      end
      if (int'(record.vector[22:16]) != BEACON_MCS) begin
        fail($sformatf("beacon MCS %0d", record.vector[22:16]));
      end
      mpdu = strip_fcs(record.psdu);
      if (mpdu.size() < 32) begin
        fail($sformatf("beacon of %0d bytes has no timestamp", mpdu.size()));
      end

      // Wholly one template version, timestamp aside
      version = -1;
      foreach (beacon_templates[v]) begin
        expected = beacon_templates[v];
        if (expected.size() == mpdu.size()) begin
          for (int i = 24; i < 32; i++) begin
            expected[i] = mpdu[i];
          end
          if (mpdu == expected) begin
            version = v;
          end
        end
      end
      if (version < 0) begin
        int closest;
        int agreed;
        closest = -1;
        agreed  = -1;
        foreach (beacon_templates[v]) begin
          int same;
          same = 0;
          while (same < mpdu.size() && same < beacon_templates[v].size() &&
                 (mpdu[same] == beacon_templates[v][same] || (same >= 24 && same < 32))) begin
            same++;
          end
          if (same > agreed) begin
            closest = v;
            agreed  = same;
          end
        end
        fail($sformatf("beacon of %0d bytes is no single template version; version %0d agrees up to byte %0d",
                       mpdu.size(), closest, agreed));
      end

      tsf = 0;
      for (int i = 31; i >= 24; i--) begin
        tsf = (tsf << 8) | longint'(mpdu[i]);
      end
      if (beacon_spacing_us > 0 && last_beacon_tsf >= 0 &&
          (tsf - last_beacon_tsf < beacon_spacing_us - 64 || tsf - last_beacon_tsf > beacon_spacing_us + 64)) begin
        fail($sformatf("beacon TSF %0d follows %0d", tsf, last_beacon_tsf));
      end
      last_beacon_tsf = tsf;
      beacon_times.push_back(record.start_time);
      beacon_versions.push_back(version);
      beacon_tsfs.push_back(tsf);
      count_beacon++;
    endtask

    // The peer answers with the medium busy, and the block must stay
    // silent until the answer has ended
    task automatic peer_respond(octets_t frame);
      int seen;
      seen      = tx_ppdus_seen;
      cca_bench = 1'b1;
      phy_receive({1'b0, 7'd0, 8'd200}, frame, -1);
      cca_bench = medium_taken;
      if (tx_active || tx_ppdus_seen != seen) begin
        fail("PPDU sent while the peer's response was on the air");
      end
    endtask

    // BlockAckReq after a failure: it names the oldest pending MPDU of its
    // peer and TID, and its BlockAck settles nothing
    task automatic answer_bar(tx_record record);
      octets_t     mpdu;
      logic [47:0] receiver;
      int          tid;
      int          start;
      int          peer;
      int          expected;
      if (!fcs_ok(record.psdu)) begin
        fail("BlockAckReq from the block with a wrong FCS");
      end
      mpdu     = strip_fcs(record.psdu);
      receiver = get48(mpdu, 4);
      tid      = get16(mpdu, 16) >> 12;
      start    = get16(mpdu, 18) >> 4;
      peer     = -1;
      for (int i = 0; i < 32; i++) begin
        if (peer_address(i) == receiver) begin
          peer = i;
        end
      end
      if (mpdu.size() != 20 || get48(mpdu, 10) != OWN_ADDRESS || peer < 0 ||
          get16(mpdu, 16) != ('h0004 | (tid << 12))) begin
        fail("BlockAckReq from the block with a wrong address or control field");
      end
      expected = -1;
      for (int ac = 0; ac < 4 && expected < 0; ac++) begin
        int slots[$];
        candidates(ac, slots);
        foreach (slots[i]) begin
          if (expected < 0 && ring[ac][slots[i]].peer == peer && ring[ac][slots[i]].tid == tid) begin
            expected = ring[ac][slots[i]].sequence_number;
          end
        end
      end
      if (expected >= 0 && start != expected) begin
        fail($sformatf("BlockAckReq starts at %0d, the oldest pending MPDU is %0d", start, expected));
      end
      bar_due[peer * 8 + tid] = 1'b0;
      bars_seen++;
      count_tx_ppdu++;
      if (drop_bar_responses > 0) begin
        drop_bar_responses--;
        bar_outstanding[peer * 8 + tid] = 1'b1;
      end else begin
        repeat (peer_response_delay) @(posedge clk_bb);
        peer_respond(append_fcs(ba_mpdu(OWN_ADDRESS, receiver, tid, start, 64'd0, 0)));
        bar_outstanding[peer * 8 + tid] = 1'b0;
      end
      peer_pending = 1'b0;
    endtask

    task automatic handle_tx_ppdu(tx_record record);
      frames_t frames;
      int      skipped;
      int      truncated;
      int      ac;
      int      slots[$];
      int      sent_slots[$];
      int      first_peer;
      int      first_tid;
      int      first_sequence;
      int      ba_start;
      logic [63:0] bitmap;

      if (record.psdu.size() > 0 && record.psdu[0] == FC_BEACON && !record.vector[23]) begin
        if (!record.aborted) begin
          check_beacon(record);
        end
        return;
      end

      // An aborted PPDU is known by its length and its first header; its
      // MPDUs count as unacknowledged and the fetch order starts afresh
      if (record.aborted) begin
        int count;
        int header;
        count_tx_lost++;
        header = record.vector[23] ? 4 : 0;
        ac     = -1;
        if (record.psdu.size() >= header + 26) begin
          octets_t head;
          int      key;
          for (int i = header; i < header + 26; i++) begin
            head.push_back(record.psdu[i]);
          end
          key = tid_of(head) * 4096 + sequence_of(head);
          if (slot_by_key.exists(key)) begin
            ac = slot_by_key[key] / RING_SLOTS;
          end
        end
        if (ac >= 0) begin
          count = lost_count(ac, int'(record.vector[15:0]), record.vector[23]);
          if (count == 0) begin
            fail("aborted PPDU length matches no run of pending descriptors");
          end
          candidates(ac, slots);
          for (int i = 0; i < count; i++) begin
            ring_loose[ac][slots[i]] = 1'b1;
            settle_slot(ac, slots[i], 1'b0);
          end
          fetch_relaxed[ac]     = 1'b1;
          fetch_order[ac].delete();
          awaiting_response[ac] = 1'b0;
        end
        peer_pending = 1'b0;
        return;
      end

      if (!record.vector[23] && record.psdu.size() > 0 && record.psdu[0] == FC_BAR) begin
        answer_bar(record);
        return;
      end

      // Split and identify
      if (record.vector[23]) begin
        frames = split_ampdu(record.psdu, skipped, truncated);
        if (skipped != 0 || truncated != 0) begin
          fail("A-MPDU from the block with a bad delimiter");
        end
      end else begin
        frames.push_back(record.psdu);
      end
      if (frames.size() == 0) begin
        fail("PPDU from the block with no MPDU");
      end
      ac = -1;
      foreach (frames[f]) begin
        octets_t mpdu;
        int      key;
        int      index;
        int      slot;
        if (!fcs_ok(frames[f])) begin
          fail($sformatf("MPDU %0d of a PPDU from the block has a wrong FCS", f));
        end
        mpdu = strip_fcs(frames[f]);
        if (mpdu.size() < 24) begin
          fail("MPDU from the block shorter than a header");
        end
        key = tid_of(mpdu) * 4096 + sequence_of(mpdu);
        if (!slot_by_key.exists(key)) begin
          fail($sformatf("MPDU sent with TID %0d sequence %0d, which no descriptor holds",
                         tid_of(mpdu), sequence_of(mpdu)));
        end
        index = slot_by_key[key];
        if (ac < 0) begin
          ac = index / RING_SLOTS;
        end else if (ac != index / RING_SLOTS) begin
          fail("PPDU mixes access categories");
        end
        slot = index % RING_SLOTS;
        if (mpdu != host_mpdu[index]) begin
          fail($sformatf("MPDU of slot %0d AC %0d differs from host memory (stale or mixed data)",
                         slot, ac));
        end
        sent_slots.push_back(slot);
        if (!fetch_relaxed[ac]) begin
          if (fetch_order[ac].size() == 0 || fetch_order[ac][0] != slot) begin
            fail($sformatf("slot %0d of AC %0d sent but not fetched in sending order", slot, ac));
          end
          void'(fetch_order[ac].pop_front());
        end
      end

      // Composition from the oldest unsettled descriptors
      candidates(ac, slots);
      first_peer     = ring[ac][sent_slots[0]].peer;
      first_tid      = ring[ac][sent_slots[0]].tid;
      first_sequence = ring[ac][sent_slots[0]].sequence_number;
      if (sent_slots.size() > TRACKER_ENTRIES) begin
        fail("PPDU longer than TRACKER_ENTRIES MPDUs");
      end
      foreach (sent_slots[i]) begin
        descriptor_t d;
        d = ring[ac][sent_slots[i]];
        if (i >= slots.size() || sent_slots[i] != slots[i]) begin
          fail($sformatf("PPDU MPDU %0d is slot %0d, the oldest unsettled is slot %0d", i,
                         sent_slots[i], i < slots.size() ? slots[i] : -1));
        end
        if (sent_slots.size() > 1 && (!d.aggregate || d.peer != first_peer || d.tid != first_tid ||
                                     ((d.sequence_number - first_sequence) & 'hFFF) >= 64)) begin
          fail("A-MPDU holds an MPDU that may not be aggregated with the first");
        end
      end
      if (!ring[ac][sent_slots[0]].aggregate && record.vector[23]) begin
        fail("MPDU without the aggregate bit sent in an A-MPDU");
      end
      if (int'(record.vector[22:16]) != ring[ac][sent_slots[0]].mcs) begin
        fail($sformatf("PPDU MCS %0d, descriptor MCS %0d", record.vector[22:16],
                       ring[ac][sent_slots[0]].mcs));
      end
      if (strict_composition && sent_slots.size() < slots.size()) begin
        int expected_count;
        int psdu_length;
        expected_count = 0;
        psdu_length    = 0;
        foreach (slots[i]) begin
          descriptor_t d;
          d = ring[ac][slots[i]];
          if (i > 0 && (!d.aggregate || d.peer != first_peer || d.tid != first_tid ||
                        ((d.sequence_number - first_sequence) & 'hFFF) >= 64 ||
                        !ring[ac][slots[0]].aggregate || i >= TRACKER_ENTRIES ||
                        psdu_length + 4 + d.length + 4 > 65535)) begin
            break;
          end
          psdu_length += 4 + ((d.length + 4 + 3) / 4) * 4;
          expected_count++;
        end
        if (sent_slots.size() != expected_count) begin
          fail($sformatf("PPDU of %0d MPDUs where %0d were ready", sent_slots.size(), expected_count));
        end
      end
      if (!fetch_relaxed[ac] && fetch_order[ac].size() != 0) begin
        fail($sformatf("AC %0d fetched MPDUs beyond the PPDU being sent", ac));
      end
      if (record.vector[23] && bar_outstanding[first_peer * 8 + first_tid]) begin
        fail("A-MPDU sent before its BlockAckReq was answered");
      end
      if (record.vector[23] && bar_due[first_peer * 8 + first_tid]) begin
        fail("A-MPDU sent before the BlockAckReq that a failed MPDU requires");
      end
      fetch_relaxed[ac] = 1'b0;
      ac_order.push_back(ac);
      ppdu_sizes.push_back(sent_slots.size());
      ppdu_first_slots.push_back(sent_slots[0]);
      count_tx_ppdu++;
      awaiting_response[ac] = 1'b1;

      // Answer as the receiving peer
      if (!record.vector[23] && ring[ac][sent_slots[0]].no_ack) begin
        settle_no_ack(ac, sent_slots[0]);
        awaiting_response[ac] = 1'b0;
        peer_pending          = 1'b0;
        return;
      end
      if (drop_responses > 0) begin
        drop_responses--;
        foreach (sent_slots[i]) begin
          settle_slot(ac, sent_slots[i], 1'b0);
        end
        fork
          begin
            int which;
            which = ac;
            wait_ns(us_ns(60 - 4));
            awaiting_response[which] = 1'b0;
          end
        join_none
        peer_pending = 1'b0;
        return;
      end
      bitmap = '0;
      foreach (sent_slots[i]) begin
        int sequence_number;
        sequence_number = ring[ac][sent_slots[i]].sequence_number;
        if (!lose_sequences.exists(sequence_number)) begin
          bitmap[(sequence_number - first_sequence) & 'hFFF] = 1'b1;
        end
      end
      ba_start = first_sequence;
      if (ba_starts.size() > 0) begin
        ba_start = ba_starts.pop_front();
        bitmap   = ba_bitmaps.pop_front();
      end

      // A response that the block must take as late: the PPDU is settled
      // as by a lost response, and the peer still answers it in full. The
      // count drops once the answer has ended.
      if (late_responses > 0) begin
        foreach (sent_slots[i]) begin
          settle_slot(ac, sent_slots[i], 1'b0);
        end
        awaiting_response[ac] = 1'b0;
        repeat (peer_response_delay) @(posedge clk_bb);
        if (record.vector[23]) begin
          peer_respond(append_fcs(ba_mpdu(OWN_ADDRESS, peer_address(first_peer), first_tid,
                                          ba_start, bitmap, 0)));
        end else begin
          peer_respond(append_fcs(ack_mpdu(OWN_ADDRESS, 0)));
        end
        late_responses--;
        peer_pending = 1'b0;
        return;
      end
      repeat (peer_response_delay) @(posedge clk_bb);
      awaiting_response[ac] = 1'b0;
      if (record.vector[23]) begin
        peer_respond(append_fcs(ba_mpdu(OWN_ADDRESS, peer_address(first_peer), first_tid,
                                        ba_start, bitmap, 0)));
      end else if (bitmap[0]) begin
        peer_respond(append_fcs(ack_mpdu(OWN_ADDRESS, 0)));
      end
      foreach (sent_slots[i]) begin
        int sequence_number;
        sequence_number = ring[ac][sent_slots[i]].sequence_number;
        settle_slot(ac, sent_slots[i],
                    record.vector[23] ? in_bitmap(sequence_number, ba_start, bitmap) : bitmap[0]);
        if (lose_sequences.exists(sequence_number)) begin
          lose_sequences.delete(sequence_number);
        end
      end
      if (!record.vector[23] && !bitmap[0]) begin
        fork
          begin
            int which;
            which = ac;
            awaiting_response[which] = 1'b1;
            wait_ns(us_ns(60 - 4));
            awaiting_response[which] = 1'b0;
          end
        join_none
      end
      peer_pending = 1'b0;
    endtask

    // ==================================================================
    // Host driver
    // ==================================================================

    task automatic add_peer_at(int place, logic [47:0] address, int index);
      table_write(TABLE_PEER, place, peer_entry(address, index));
      peer_table_address[place] = address;
      peer_table_index[place]   = index;
      peer_table_valid[place]   = 1'b1;
    endtask

    task automatic hash_of(logic [47:0] address, output int first, output int second);
      logic [31:0] value;
      reg_write(REG_HASH_ADDR0, address[31:0]);
      reg_write(REG_HASH_ADDR1, {16'd0, address[47:32]});
      reg_read(REG_HASH, value);
      first  = int'(value[6:0]);
      second = int'(value[14:8]);
      if (value[6:0] != hash0(address) || value[14:8] != hash1(address) || value[31:15] != 0 ||
          value[7] != 0) begin
        fail($sformatf("HASH 0x%08h for address %012h, model 0x%02h 0x%02h", value, address,
                       hash0(address), hash1(address)));
      end
    endtask

    // Host insertion rule; returns 0 when both places and the occupant's
    // other place are taken
    task automatic insert_peer(logic [47:0] address, int index, output bit inserted);
      int first;
      int second;
      inserted = 1'b1;
      hash_of(address, first, second);
      if (!peer_table_valid[first]) begin
        add_peer_at(first, address, index);
      end else if (!peer_table_valid[128 + second]) begin
        add_peer_at(128 + second, address, index);
      end else begin
        int occupant_first;
        int occupant_second;
        hash_of(peer_table_address[first], occupant_first, occupant_second);
        if (peer_table_valid[128 + occupant_second]) begin
          inserted = 1'b0;
          return;
        end
        add_peer_at(128 + occupant_second, peer_table_address[first], peer_table_index[first]);
        add_peer_at(first, address, index);
      end
    endtask

    task automatic add_peer(int index);
      bit inserted;
      insert_peer(peer_address(index), index, inserted);
      if (!inserted) begin
        fail("peer could not be inserted");
      end
    endtask

    task automatic set_agreement(int peer, int tid, int start, int size);
      int index;
      index = peer * 8 + tid;
      table_write(TABLE_WINDOW, index, {32'd0, window_entry(start, size, 1'b1)});
      table_write(TABLE_BITMAP, index, 64'd0);
      recipient.set_window(index, window_entry(start, size, 1'b1));
      recipient.bitmap[index] = '0;
    endtask

    // Writes one descriptor and its MPDU at the ring tail; the tail
    // register is written by ring_commit
    task automatic enqueue(int ac, int peer, int tid, int sequence_number, int length, bit aggregate,
                           bit no_ack, int mcs);
      descriptor_t d;
      int          slot;
      int          index;
      slot = ring_tail[ac];
      index = ac * RING_SLOTS + slot;
      d.length       = length;
      d.peer         = peer;
      d.tid          = tid;
      d.sequence_number     = sequence_number & 'hFFF;
      d.mcs          = mcs;
      d.aggregate    = aggregate;
      d.no_ack       = no_ack;
      d.tag          = next_tag & 'hFF;
      d.done         = 1'b0;
      d.acknowledged = 1'b0;
      d.failed       = 1'b0;
      d.retries      = 0;
      next_tag++;
      host_mpdu[index] = data_mpdu(peer_address(peer), OWN_ADDRESS, OWN_ADDRESS, d.sequence_number, 1'b1,
                                   tid, no_ack ? 1 : 0, 1'b0, 100, length, 50000 + next_tag);
      ring[ac][slot]         = d;
      ring_written[ac][slot] = 1'b1;
      ring_loose[ac][slot]   = 1'b0;
      slot_by_key[tid * 4096 + d.sequence_number] = index;
      table_write(TABLE_DESC, index, descriptor_word(d));
      ring_pending[ac][slot] = 1'b1;
      ring_tail[ac] = (slot + 1) % RING_SLOTS;
    endtask

    task automatic ring_commit(int ac);
      reg_write(reg_ring_tail(ac), ring_tail[ac]);
    endtask

    task automatic ring_space(int ac);
      logic [31:0] done;
      real         deadline;
      deadline = $realtime + 1000000.0;
      forever begin
        reg_read(reg_ring_done(ac), done);
        if ((ring_tail[ac] + 1) % RING_SLOTS != int'(done[5:0])) begin
          return;
        end
        if ($realtime > deadline) begin
          fail($sformatf("ring of AC %0d stayed full: the block settled no MPDU", ac));
        end
        wait_ns(500.0);
      end
    endtask

    // Enqueues count MPDUs as ring space allows
    task automatic feed(int ac, int peer, int tid, int first_sequence, int count, int length,
                        int batch);
      for (int i = 0; i < count; i += batch) begin
        for (int j = i; j < i + batch && j < count; j++) begin
          ring_space(ac);
          enqueue(ac, peer, tid, first_sequence + j, length + 3 * (j % 9), 1'b1, 1'b0, 5);
        end
        ring_commit(ac);
      end
    endtask

    // Waits until the block's done index matches the model and compares
    // every descriptor of the ring
    task automatic check_ring(int ac, real timeout_ns);
      logic [31:0] done;
      real         deadline;
      deadline = $realtime + timeout_ns;
      forever begin
        reg_read(reg_ring_done(ac), done);
        if (int'(done[5:0]) == ring_done[ac] && peer_pending == 1'b0 && !tx_active) begin
          break;
        end
        if ($realtime > deadline) begin
          fail($sformatf("RING_DONE of AC %0d is %0d, model %0d", ac, done[5:0], ring_done[ac]));
        end
        wait_ns(400.0);
      end
      for (int slot = 0; slot < RING_SLOTS; slot++) begin
        logic [63:0] value;
        logic [63:0] expected;
        logic [63:0] mask;
        if (!ring_written[ac][slot]) begin
          continue;
        end
        table_read(TABLE_DESC, ac * RING_SLOTS + slot, value);
        expected = descriptor_word(ring[ac][slot]);
        mask     = '1;
        if (ring_loose[ac][slot]) begin
          mask[63:60] = '0;
        end
        if (ring_pending[ac][slot]) begin
          expected[63:56] = '0;
        end
        if (((value ^ expected) & mask) != 0) begin
          fail($sformatf("descriptor AC %0d slot %0d read 0x%016h, model 0x%016h", ac, slot, value,
                         expected));
        end
      end
    endtask

    task automatic wait_tx_idle(real timeout_ns);
      real deadline;
      deadline = $realtime + timeout_ns;
      forever begin
        bit idle;
        idle = !tx_active && !peer_pending && data_queue.size() == 0;
        for (int ac = 0; ac < 4; ac++) begin
          if (ring_done[ac] != ring_tail[ac]) begin
            idle = 1'b0;
          end
        end
        if (idle) begin
          return;
        end
        if ($realtime > deadline) begin
          fail("transmit queues did not drain");
        end
        wait_ns(200.0);
      end
    endtask

    task automatic wait_rx_drained(real timeout_ns);
      real deadline;
      deadline = $realtime + timeout_ns;
      while (1) begin
        bit pending;
        pending = 1'b0;
        foreach (rx_expected[i]) begin
          if (!rx_expected[i].droppable) begin
            pending = 1'b1;
          end
        end
        if (!pending) begin
          break;
        end
        if ($realtime > deadline) begin
          fail($sformatf("%0d received frames were never delivered", rx_expected.size()));
        end
        wait_ns(200.0);
      end
    endtask

    // Counters read against the model; skip masks a counter by its bit
    task automatic check_counters(int skip);
      logic [11:0] address[12];
      int          model[12];
      string       names[12];
      address = '{REG_CNT_RX_GOOD, REG_CNT_RX_FCS, REG_CNT_RX_NOSPACE, REG_CNT_RX_DELIM,
                  REG_CNT_RX_LOST, REG_CNT_TX_PPDU, REG_CNT_TX_ACKED, REG_CNT_TX_RETRY,
                  REG_CNT_TX_FAILED, REG_CNT_TX_LOST, REG_CNT_RESP, REG_CNT_BEACON};
      model   = '{count_rx_good, count_rx_fcs, count_rx_nospace, count_rx_delim, count_rx_lost,
                  count_tx_ppdu, count_tx_acked, count_tx_retry, count_tx_failed, count_tx_lost,
                  count_resp, count_beacon};
      names   = '{"CNT_RX_GOOD", "CNT_RX_FCS", "CNT_RX_NOSPACE", "CNT_RX_DELIM", "CNT_RX_LOST",
                  "CNT_TX_PPDU", "CNT_TX_ACKED", "CNT_TX_RETRY", "CNT_TX_FAILED", "CNT_TX_LOST",
                  "CNT_RESP", "CNT_BEACON"};
      for (int i = 0; i < 12; i++) begin
        logic [31:0] value;
        if (skip[i]) begin
          continue;
        end
        reg_read(address[i], value);
        if (value != model[i]) begin
          fail($sformatf("%s reads %0d, model %0d", names[i], value, model[i]));
        end
      end
    endtask

    task automatic check_scoreboard(int index);
      table_expect(TABLE_WINDOW, index, {32'd0, recipient.window_word(index)}, "window");
      table_expect(TABLE_BITMAP, index, recipient.bitmap[index], "bitmap");
    endtask

    // The same, with the case named in the message
    task automatic check_entry(int index, string what);
      string window_text;
      string bitmap_text;
      window_text = {what, ", window"};
      bitmap_text = {what, ", bitmap"};
      table_expect(TABLE_WINDOW, index, {32'd0, recipient.window_word(index)}, window_text);
      table_expect(TABLE_BITMAP, index, recipient.bitmap[index], bitmap_text);
    endtask

    // ==================================================================
    // Beacon template
    // ==================================================================

    // Requests the template lock and waits for its grant. A beacon still
    // on the pins then must have read its last template word, so only
    // the bytes behind the template read may remain.
    task automatic template_lock(logic [31:0] ctrl);
      logic [31:0] status;
      real         deadline;
      reg_write(REG_CTRL, ctrl | CTRL_TEMPLATE_LOCK);
      deadline = $realtime + 20000.0;
      forever begin
        reg_read(REG_STATUS, status);
        if (status[STATUS_TEMPLATE_LOCKED]) begin
          break;
        end
        if ($realtime > deadline) begin
          fail("STATUS.TEMPLATE_LOCKED never set after CTRL.TEMPLATE_LOCK");
        end
      end
      if (tx_active && tx_kind_now == KIND_BEACON &&
          int'(tx_current.vector[15:0]) - tx_bytes_now > LOCK_BYTES_LEFT) begin
        fail($sformatf("template lock granted with %0d bytes of a beacon still to go",
                       int'(tx_current.vector[15:0]) - tx_bytes_now));
      end
      lock_held = 1'b1;
    endtask

    task automatic template_unlock(logic [31:0] ctrl);
      logic [31:0] status;
      real         deadline;
      lock_held = 1'b0;
      reg_write(REG_CTRL, ctrl & ~CTRL_TEMPLATE_LOCK);
      deadline = $realtime + 2000.0;
      forever begin
        reg_read(REG_STATUS, status);
        if (!status[STATUS_TEMPLATE_LOCKED]) begin
          break;
        end
        if ($realtime > deadline) begin
          fail("STATUS.TEMPLATE_LOCKED still set after the lock was released");
        end
      end
    endtask

    // Every entry of a template, from the last one down when backwards
    task automatic write_template(octets_t image, bit backwards);
      int words;
      words = (image.size() + 7) / 8;
      for (int i = 0; i < words; i++) begin
        int word;
        word = backwards ? words - 1 - i : i;
        table_write(TABLE_DESC, BEACON_INDEX + word, template_entry(image, word));
      end
    endtask

    // A table write that the block must refuse: SLVERR, and the entry
    // reads back as it was
    task automatic table_write_refused(int table_id, int index, logic [63:0] value, string what);
      logic [63:0] original;
      logic [63:0] read_back;
      logic [1:0]  response;
      bit          aborted;
      table_read(table_id, index, original);
      while (table_busy) @(posedge clk_cfg);
      table_busy = 1'b1;
      reg_write(REG_TABLE_DATA0, value[31:0]);
      reg_write(REG_TABLE_DATA1, value[63:32]);
      axil_write(REG_TABLE_CMD, {15'd0, 1'b1, 6'd0, 2'(table_id), 8'(index)}, 4'hF, response,
                 aborted);
      table_busy = 1'b0;
      if (aborted || response != 2'b10) begin
        fail($sformatf("%s: write of table %0d entry %0d answered %0d, expected SLVERR", what,
                       table_id, index, response));
      end
      table_read(table_id, index, read_back);
      if (read_back !== original) begin
        fail($sformatf("%s: refused write changed table %0d entry %0d from 0x%016h to 0x%016h",
                       what, table_id, index, original, read_back));
      end
    endtask

    // A changed copy of a pending slot's descriptor, which the block
    // refuses; the MPDU must then go out as first written
    task automatic descriptor_write_refused(int ac, int slot);
      descriptor_t d;
      if (!ring_pending[ac][slot]) begin
        fail($sformatf("bench: slot %0d of AC %0d is not pending", slot, ac));
      end
      d        = ring[ac][slot];
      d.length = d.length + 8;
      d.tag    = d.tag ^ 'hFF;
      table_write_refused(TABLE_DESC, ac * RING_SLOTS + slot, descriptor_word(d),
                          $sformatf("descriptor write to pending slot %0d of AC %0d", slot, ac));
    endtask

    // A descriptor that is never queued, written outside the pending
    // range and read back
    task automatic descriptor_write_taken(int ac, int slot);
      descriptor_t d;
      if (ring_pending[ac][slot]) begin
        fail($sformatf("bench: slot %0d of AC %0d is pending", slot, ac));
      end
      d.length          = 64;
      d.peer            = 0;
      d.tid             = 7;
      d.sequence_number = 4000 + slot;
      d.mcs             = 1;
      d.aggregate       = 1'b0;
      d.no_ack          = 1'b0;
      d.tag             = 'hC0 + slot;
      d.done            = 1'b0;
      d.acknowledged    = 1'b0;
      d.failed          = 1'b0;
      d.retries         = 0;
      table_write(TABLE_DESC, ac * RING_SLOTS + slot, descriptor_word(d));
      table_expect(TABLE_DESC, ac * RING_SLOTS + slot, descriptor_word(d),
                   $sformatf("descriptor written to free slot %0d of AC %0d", slot, ac));
      ring[ac][slot]         = d;
      ring_written[ac][slot] = 1'b1;
      ring_loose[ac][slot]   = 1'b0;
    endtask

    // ==================================================================
    // Start-up
    // ==================================================================

    task automatic set_reset(int domain, bit value);
      case (domain)
        DOMAIN_MAC: mac_reset_n       = value;
        DOMAIN_CFG: cfg_drive.reset_n = value;
        DOMAIN_BB:  bb_drive.reset_n  = value;
        default:    sys_drive.reset_n = value;
      endcase
    endtask

    task automatic release_reset(int domain);
      wait_cycles(domain, 1);
      set_reset(domain, 1'b1);
    endtask

    task automatic wait_tables_ready();
      logic [31:0] status;
      real         deadline;
      deadline = $realtime + 20000.0;
      forever begin
        reg_read(REG_STATUS, status);
        if (status[0]) begin
          break;
        end
        if ($realtime > deadline) begin
          fail("STATUS.TABLES_READY never set");
        end
        wait_ns(200.0);
      end
    endtask

    task automatic configure();
      reg_write(REG_TICK, TICK_CYCLES);
      reg_write(REG_MAC_ADDR0, OWN_ADDRESS[31:0]);
      reg_write(REG_MAC_ADDR1, {16'd0, OWN_ADDRESS[47:32]});
      reg_write(REG_BSSID0, OWN_ADDRESS[31:0]);
      reg_write(REG_BSSID1, {16'd0, OWN_ADDRESS[47:32]});
      reg_write(REG_RESP, {16'(RESP_AIRTIME), 9'd0, 7'(RESP_MCS)});
      reg_write(REG_IRQ_ENABLE, 32'h3F);
      for (int ac = 0; ac < 4; ac++) begin
        retry_limit[ac] = 7;
      end
      ctrl_rx_en   = 1'b1;
      ctrl_promisc = 1'b0;
      reg_write(REG_CTRL, 32'h3);
    endtask

    // Known values: the CRC-32 check value of "123456789" and the
    // padding delimiter of the interface
    task automatic check_model();
      octets_t text;
      octets_t padding;
      for (int i = 0; i < 9; i++) begin
        text.push_back(8'(32'h31 + i));
      end
      padding = delimiter(0, 1'b0);
      if (~crc32_register(text) != 32'hCBF4_3926 || !fcs_ok(append_fcs(text)) ||
          {padding[3], padding[2], padding[1], padding[0]} != 32'h4E14_0000) begin
        fail("reference model self-check");
      end
    endtask

    // Every domain in reset at once, then the power-on sequence, so that
    // the next test starts from the reset state
    task automatic restart();
      wait_cycles(DOMAIN_CFG, 4);
      resets_done = 1'b0;
      set_reset(DOMAIN_MAC, 1'b0);
      set_reset(DOMAIN_CFG, 1'b0);
      set_reset(DOMAIN_BB, 1'b0);
      set_reset(DOMAIN_SYS, 1'b0);
      beacon_times.delete();
      beacon_versions.delete();
      beacon_tsfs.delete();
      beacon_templates.delete();
      last_beacon_tsf = -1;
      power_on();
    endtask

    task automatic power_on();
      check_model();
      clear_model();
      clear_fetch_state();
      flush_due = 1'b1;
      for (int i = 0; i < 256; i++) begin
        peer_table_valid[i] = 1'b0;
      end
      wait_cycles(DOMAIN_CFG, RESET_CYCLES);
      fork
        release_reset(DOMAIN_MAC);
        release_reset(DOMAIN_CFG);
        release_reset(DOMAIN_BB);
        release_reset(DOMAIN_SYS);
      join
      resets_done = 1'b1;
      reg_expect(REG_ID, ID_VALUE, "ID");
      wait_tables_ready();
      configure();
    endtask

    // ==================================================================
    // Reset of one domain
    // ==================================================================

    // Asserts and releases a reset after edges of its own clock; requests
    // written at the release go to the ports with it, so that the first
    // edge after the release takes them
    task automatic pulse_reset(int domain, int cycles);
      sync_edge(domain);
      set_reset(domain, 1'b0);
      wait_cycles(domain, cycles);
      release_reset(domain);
    endtask

    // First cycle after a release: a register read, ready on m_axis_rx_
    // and any held fetch answers offered on s_axis_tx_ at once
    task automatic first_cycle_accesses();
      if (host_hold) begin
        host_immediate = 1'b1;
        host_hold      = 1'b0;
      end
      fork
        set_rx_ready(1'b1);
        begin
          sync_edge(DOMAIN_BB);
          bb_drive.tx_ready = 1'b1;
        end
        reg_expect(REG_ID, ID_VALUE, "ID in the first cycle after a reset");
      join
    endtask

    task automatic wait_tx_bytes(int count);
      real deadline;
      deadline = $realtime + 1000000.0;
      while (!(tx_active && tx_bytes_now > count) && $realtime < deadline) @(posedge clk_bb);
      if (!(tx_active && tx_bytes_now > count)) begin
        fail($sformatf("no PPDU of more than %0d bytes from the block within 1 ms", count));
      end
    endtask

    task automatic wait_answers(int count);
      real deadline;
      deadline = $realtime + 200000.0;
      while (answers.size() < count && $realtime < deadline) @(posedge clk_sys);
      if (answers.size() < count) begin
        fail("no fetch request within 200 us of the descriptors");
      end
    endtask

    task automatic add_peers(int count);
      for (int peer = 0; peer < count; peer++) begin
        add_peer(peer);
      end
    endtask

    task automatic mark_rx_droppable();
      foreach (rx_expected[i]) begin
        rx_expected[i].droppable = 1'b1;
      end
    endtask

    task automatic wait_monitors_idle();
      phase = "waiting for the PHY and the peer to go idle";
      while (tx_active || peer_pending || data_queue.size() > 0) @(posedge clk_bb);
    endtask

    // ==================================================================
    // Tests
    // ==================================================================

    task automatic test_workload();
      frames_t frames;

      add_peers(4);
      set_agreement(1, 0, 0, 64);
      strict_composition = 1'b0;

      // Aggregates both ways, an ACK and a CTS among them
      fork
        feed(AC_BE, 0, 0, 0, 64, 280, 32);
        begin
          int sequence_number;
          sequence_number = 0;
          for (int ppdu = 0; ppdu < 6; ppdu++) begin
            frames = qos_frames(1, 0, sequence_number, 12, 300, 300);
            sequence_number += 12;
            send_ppdu(build_ampdu(frames), 1'b1);
            if (ppdu == 2) begin
              send_ppdu(plain_frame(OWN_ADDRESS, 2, 7, 200, 120), 1'b0);
              send_ppdu(append_fcs(rts_mpdu(OWN_ADDRESS, peer_address(3), 400)), 1'b0);
            end
          end
        end
      join
      wait_tx_idle(400000.0);
      wait_rx_drained(100000.0);
      check_ring(AC_BE, 50000.0);
      check_scoreboard(1 * 8 + 0);
      check_counters(0);

      $display("FIGURE tx_burst_permille %0d", burst_min_permille);
      $display("FIGURE rx_delivered_permille %0d",
               rx_expected_bytes == 0 ? 0 : (rx_delivered_bytes * 1000) / rx_expected_bytes);
      $display("FIGURE response_latency_ns %0.1f", response_latency_max);
      if (burst_min_permille < 1000) begin
        fail($sformatf("TX burst of %0d permille", burst_min_permille));
      end
      if (rx_delivered_bytes < rx_expected_bytes || rx_expected_bytes == 0) begin
        fail("RX delivered fewer bytes than were received");
      end
    endtask

    task automatic test_reset_mac();
      logic [1:0] response;
      bit         aborted;
      frames_t    frames;
      int         delivered_before;

      add_peers(4);
      set_agreement(1, 0, 0, 64);
      strict_composition = 1'b0;
      rx_abort_allowed   = 1'b1;

      // Reset during a packet on m_axis_rx_ and a PPDU on the PHY RX pins
      rx_ready_random  = 1'b1;
      rx_ready_percent = 10;
      send_ppdu(plain_frame(OWN_ADDRESS, 2, 1, 100, 2000), 1'b0);
      phase = "waiting for a packet on m_axis_rx_";
      while (!(packet_open && packet_dest == 1'b0)) @(posedge clk_sys);
      medium_acquire();
      responses_unchecked = 1'b1;
      delivered_before    = rx_delivered_tags.size();
      fork
        begin
          frames = qos_frames(1, 0, 10, 3, 500, 300);
          phy_receive({1'b1, 7'd1, 8'd40}, build_ampdu(frames), -1);
        end
        begin
          wait_cycles(DOMAIN_BB, 100);
          mark_rx_droppable();
          pulse_reset(DOMAIN_MAC, RESET_CYCLES);
          flush_due = 1'b1;
          clear_fetch_state();
          rx_ready_random = 1'b0;
          first_cycle_accesses();
        end
      join
      medium_release();
      wait_ns(3000.0);
      if (rx_cut_packets == 0) begin
        fail("RX packet in progress at rst_mac_n did not end with tuser");
      end
      if (response_queue.size() != 0 || rx_delivered_tags.size() != delivered_before) begin
        fail("bytes of a PPDU cut by rst_mac_n were used");
      end
      responses_unchecked = 1'b0;
      wait_monitors_idle();
      clear_model();
      for (int i = 0; i < 256; i++) begin
        peer_table_valid[i] = 1'b0;
      end
      wait_tables_ready();

      // Everything kept in clk_mac is cleared, configuration is kept
      check_counters((1 << 4) | (1 << 9));
      for (int ac = 0; ac < 4; ac++) begin
        reg_expect(reg_ring_tail(ac), 0, "RING_TAIL after rst_mac_n");
        reg_expect(reg_ring_done(ac), 0, "RING_DONE after rst_mac_n");
      end
      for (int table_id = 0; table_id < 4; table_id++) begin
        for (int index = 0; index < 256; index++) begin
          table_expect(table_id, index, 64'd0, "table entry after rst_mac_n");
        end
      end
      reg_expect(REG_TICK, TICK_CYCLES, "TICK kept over rst_mac_n");
      reg_expect(REG_CTRL, 32'h3, "CTRL kept over rst_mac_n");
      add_peers(4);
      set_agreement(1, 0, 0, 64);
      send_ppdu(plain_frame(OWN_ADDRESS, 2, 2, 100, 300), 1'b0);
      wait_rx_drained(50000.0);

      // Reset inside a PPDU, with fetch answers held and a table access open
      feed(AC_BE, 0, 0, 0, 24, 900, 24);
      reg_write(REG_TABLE_DATA0, 0);
      reg_write(REG_TABLE_DATA1, 0);
      wait_tx_bytes(200);
      host_hold           = 1'b1;
      responses_unchecked = 1'b1;
      fork
        begin
          axil_write(REG_TABLE_CMD, {15'd0, 1'b1, 6'd0, 2'(TABLE_PEER), 8'd77}, 4'hF, response,
                     aborted);
          if (aborted || (response != 2'b00 && response != 2'b10)) begin
            fail($sformatf("table access cut by rst_mac_n gave response %0d", response));
          end
        end
        begin
          wait_cycles(DOMAIN_CFG, 3);
          pulse_reset(DOMAIN_MAC, RESET_CYCLES);
          flush_due = 1'b1;
          clear_fetch_state();
          first_cycle_accesses();
        end
      join
      wait_monitors_idle();
      clear_model();
      clear_fetch_state();
      for (int i = 0; i < 256; i++) begin
        peer_table_valid[i] = 1'b0;
      end
      wait_tables_ready();
      check_counters((1 << 4) | (1 << 9));
      table_expect(TABLE_PEER, 77, 64'd0, "peer entry written as rst_mac_n fell");
      table_expect(TABLE_DESC, 0, 64'd0, "descriptor after rst_mac_n");

      // New MPDUs in the old slots: answers to old requests are flushed
      responses_unchecked = 1'b0;
      rx_abort_allowed    = 1'b0;
      add_peers(4);
      feed(AC_BE, 0, 0, 500, 8, 900, 8);
      wait_tx_idle(400000.0);
      check_ring(AC_BE, 50000.0);
      if (flush_requests < 3) begin
        fail("no flush request after rst_mac_n");
      end
      check_counters((1 << 4) | (1 << 9));
    endtask

    task automatic test_reset_cfg();
      logic [63:0] written[int];
      logic [63:0] in_flight[int];
      logic [31:0] status;

      add_peers(4);
      set_agreement(1, 0, 0, 64);

      // A settled MPDU leaves a bit in IRQ_STATUS for the reset to clear
      enqueue(AC_BK, 0, 1, 0, 200, 1'b0, 1'b0, 2);
      ring_commit(AC_BK);
      wait_tx_idle(200000.0);
      check_ring(AC_BK, 50000.0);
      reg_read(REG_IRQ_STATUS, status);
      if (!status[AC_BK]) begin
        fail("IRQ_STATUS lacks the BK settlement bit");
      end

      // MPDUs queued behind a busy channel, received A-MPDUs and table
      // writes all run when the reset falls
      cca_other = 1'b1;
      feed(AC_BE, 0, 0, 0, 8, 300, 8);
      receive_running = 1'b1;
      fork
        begin
          for (int i = 0; i < 20 && !receive_stop; i++) begin
            send_ppdu(build_ampdu(qos_frames(1, 0, 8 * i, 8, 300, 300)), 1'b1);
          end
          receive_running = 1'b0;
        end
      join_none
      wait_ns(4000.0);
      fork
        begin
          for (int i = 0; i < 40; i++) begin
            logic [63:0] entry;
            logic [1:0]  response;
            bit          aborted;
            entry = peer_entry(48'hA000_0000_0000 | 48'(i << 8), i % 32);
            in_flight[200 + i] = entry;
            axil_write(REG_TABLE_DATA0, entry[31:0], 4'hF, response, aborted);
            if (aborted) break;
            axil_write(REG_TABLE_DATA1, entry[63:32], 4'hF, response, aborted);
            if (aborted) break;
            axil_write(REG_TABLE_CMD, {15'd0, 1'b1, 6'd0, 2'(TABLE_PEER), 8'(200 + i)}, 4'hF,
                       response, aborted);
            if (aborted) break;
            written[200 + i] = entry;
            in_flight.delete(200 + i);
          end
        end
        begin
          wait_ns(1000.0 + $urandom_range(2000));
          receive_stop        = 1'b1;
          responses_unchecked = 1'b1;
          ctrl_rx_en          = 1'b0;
          mark_rx_droppable();
          pulse_reset(DOMAIN_CFG, RESET_CYCLES);
          tx_forbidden = 1'b1;

          // The first read in the first cycle after the reset
          reg_expect(REG_ID, ID_VALUE, "ID in the first cycle after rst_cfg_n");
        end
      join

      // Reset values
      wait_cycles(DOMAIN_CFG, 1);
      if (irq) begin
        fail("irq high after rst_cfg_n");
      end
      reg_expect(REG_CTRL, 0, "CTRL after rst_cfg_n");
      reg_expect(REG_TICK, RESET_TICK, "TICK after rst_cfg_n");
      reg_expect(REG_IFS, RESET_IFS, "IFS after rst_cfg_n");
      reg_expect(REG_RESP, RESET_RESP, "RESP after rst_cfg_n");
      reg_expect(REG_BEACON, RESET_BEACON, "BEACON after rst_cfg_n");
      reg_expect(reg_edca(AC_BE), RESET_EDCA_BE, "EDCA_BE after rst_cfg_n");
      reg_expect(reg_edca(AC_BK), RESET_EDCA_BK, "EDCA_BK after rst_cfg_n");
      reg_expect(reg_edca(AC_VI), RESET_EDCA_VI, "EDCA_VI after rst_cfg_n");
      reg_expect(reg_edca(AC_VO), RESET_EDCA_VO, "EDCA_VO after rst_cfg_n");
      reg_expect(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after rst_cfg_n");
      reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after rst_cfg_n");
      for (int ac = 0; ac < 4; ac++) begin
        reg_expect(reg_ring_tail(ac), ring_tail[ac], "RING_TAIL kept over rst_cfg_n");
      end
      reg_expect(REG_MAC_ADDR0, 0, "MAC_ADDR0 after rst_cfg_n");
      reg_expect(REG_TABLE_DATA0, 0, "TABLE_DATA0 after rst_cfg_n");
      phase = "waiting for the receive traffic to stop";
      while (receive_running) @(posedge clk_bb);
      wait_monitors_idle();
      responses_unchecked = 1'b0;

      // Nothing is accepted or sent while RX_EN and TX_EN are 0
      cca_other = 1'b0;
      medium_acquire();
      begin
        bit responded;
        receive_ppdu(plain_frame(OWN_ADDRESS, 2, 9, 100, 200), 1'b0, -1, 1'b0, RESPONSE_NONE,
                     responded);
      end
      medium_release();

      // Every table entry: each cut write took effect whole or not at all
      for (int table_id = 0; table_id < 4; table_id++) begin
        for (int index = 0; index < 256; index++) begin
          logic [63:0] value;
          bit          agrees;
          table_read(table_id, index, value);
          if (table_id == TABLE_PEER) begin
            agrees = value == (peer_table_valid[index] ?
                               peer_entry(peer_table_address[index], peer_table_index[index]) :
                               (written.exists(index) ? written[index] : 64'd0));
            if (!agrees && in_flight.exists(index) && value == in_flight[index]) begin
              agrees = 1'b1;
            end
          end else if (table_id == TABLE_WINDOW) begin
            agrees = value == {32'd0, recipient.window_word(index)};
          end else if (table_id == TABLE_BITMAP) begin
            agrees = index == 8 || value == recipient.bitmap[index];
          end else if (index < 4 * RING_SLOTS) begin
            agrees = value == (ring_written[index / RING_SLOTS][index % RING_SLOTS] ?
                               descriptor_word(ring[index / RING_SLOTS][index % RING_SLOTS]) :
                               64'd0);
          end else begin
            agrees = value == 64'd0;
          end
          if (!agrees) begin
            fail($sformatf("table %0d entry %0d reads 0x%016h after rst_cfg_n", table_id, index,
                           value));
          end
        end
      end

      // Traffic resumes once configured again
      tx_forbidden = 1'b0;
      configure();
      wait_tx_idle(800000.0);
      check_ring(AC_BE, 50000.0);
      send_ppdu(plain_frame(OWN_ADDRESS, 2, 10, 100, 200), 1'b0);
      wait_rx_drained(50000.0);

      // Test mode bypasses the reset synchronizers, so a read that
      // reaches the ports with the release of rst_cfg_n waits only for the
      // two stages that see clk_mac out of reset again, and one cycle more
      begin
        int normal;
        int after_release;
        timed_id_read(normal);
        cfg_drive.test_mode = 1'b1;
        wait_cycles(DOMAIN_CFG, 4);
        pulse_reset(DOMAIN_CFG, RESET_CYCLES);
        timed_id_read(after_release);
        cfg_drive.test_mode = 1'b0;
        if (after_release > normal + 3) begin
          fail($sformatf("in test mode the read at the release of rst_cfg_n took %0d clk_cfg cycles, %0d otherwise",
                         after_release, normal));
        end
        wait_cycles(DOMAIN_CFG, 4);
        configure();
      end
    endtask

    // Read of ID from the current clk_cfg edge, in clk_cfg cycles
    task automatic timed_id_read(output int cycles);
      real start;
      sync_edge(DOMAIN_CFG);
      start = $realtime;
      reg_expect(REG_ID, ID_VALUE, "ID");
      cycles = int'(($realtime - start) / (2.0 * mac_period) + 0.5);
    endtask

    task automatic test_reset_bb();
      frames_t     frames;
      logic [31:0] count_before;
      logic [31:0] value;
      bit          responded;
      int          delivered_before;

      add_peers(4);
      set_agreement(1, 0, 0, 64);
      strict_composition = 1'b0;

      // Reset inside the first MPDU of a received A-MPDU
      reg_read(REG_CNT_RX_LOST, count_before);
      medium_acquire();
      fork
        begin
          frames = qos_frames(1, 0, 0, 4, 600, 300);
          phy_receive({1'b1, 7'd3, 8'd50}, build_ampdu(frames), -1);
        end
        begin
          wait_cycles(DOMAIN_BB, 200);
          pulse_reset(DOMAIN_BB, RESET_CYCLES);
          first_cycle_accesses();
        end
      join
      medium_release();
      wait_ns(2000.0);
      if (rx_delivered_tags.size() != 0 || response_queue.size() != 0) begin
        fail("frames or a response from a PPDU cut by rst_bb_n");
      end
      reg_read(REG_CNT_RX_LOST, value);
      if (value != count_before + 1) begin
        fail($sformatf("CNT_RX_LOST rose by %0d for one PPDU lost to rst_bb_n",
                       value - count_before));
      end

      // Reset inside a transmitted A-MPDU; a PPDU starts in the first
      // cycle after it and may be taken or dropped whole
      reg_read(REG_CNT_TX_LOST, count_before);
      feed(AC_BE, 0, 0, 0, 10, 500, 10);
      wait_tx_bytes(300);
      medium_taken = 1'b1;
      pulse_reset(DOMAIN_BB, RESET_CYCLES);
      delivered_before = rx_delivered_tags.size();
      phy_immediate    = 1'b1;
      fork
        first_cycle_accesses();
        receive_ppdu(plain_frame(OWN_ADDRESS, 2, 30, 100, 100), 1'b0, -1, 1'b1,
                     RESPONSE_CONDITIONAL, responded);
      join
      medium_release();
      wait_ns(2000.0);
      if (responded != (rx_delivered_tags.size() > delivered_before)) begin
        fail("frame in the first cycle after rst_bb_n acknowledged but not delivered, or the reverse");
      end
      if (!responded) begin
        void'(rx_expected.pop_back());
      end
      wait_tx_idle(400000.0);
      reg_read(REG_CNT_TX_LOST, value);
      if (value != count_before + 1) begin
        fail($sformatf("CNT_TX_LOST rose by %0d for one PPDU lost to rst_bb_n",
                       value - count_before));
      end
      check_ring(AC_BE, 50000.0);

      // Reception resumes
      send_ppdu(build_ampdu(qos_frames(1, 0, 4, 4, 200, 300)), 1'b1);
      wait_rx_drained(50000.0);
      check_scoreboard(1 * 8 + 0);
    endtask

    task automatic test_reset_sys();
      logic [31:0] count_before;
      logic [31:0] value;
      int          lost;
      int          delivered_before;

      add_peers(4);
      set_agreement(1, 0, 0, 64);
      strict_composition = 1'b0;

      // A frame that arrives on the PHY across the reset is lost whole,
      // counted and not acknowledged
      reg_read(REG_CNT_RX_LOST, count_before);
      delivered_before = rx_delivered_tags.size();
      medium_acquire();
      fork
        begin
          bit responded;
          receive_ppdu(plain_frame(OWN_ADDRESS, 2, 40, 100, 1500), 1'b0, -1, 1'b1, RESPONSE_NONE,
                       responded);
        end
        begin
          wait_cycles(DOMAIN_BB, 300);
          pulse_reset(DOMAIN_SYS, RESET_CYCLES);
          flush_due = 1'b1;
          clear_fetch_state();
          first_cycle_accesses();
        end
      join
      medium_release();
      wait_ns(3000.0);
      if (rx_delivered_tags.size() != delivered_before) begin
        fail("frame received across rst_sys_n was delivered");
      end
      void'(rx_expected.pop_back());
      reg_read(REG_CNT_RX_LOST, value);
      if (value != count_before + 1) begin
        fail($sformatf("CNT_RX_LOST rose by %0d for a frame received across rst_sys_n",
                       value - count_before));
      end

      // Frames left in RX staging, one of them in progress on m_axis_rx_
      reg_read(REG_CNT_RX_LOST, count_before);
      set_rx_ready(1'b0);
      for (int i = 0; i < 3; i++) begin
        send_ppdu(plain_frame(OWN_ADDRESS, 2, i, 100, 400), 1'b0);
      end
      set_rx_ready(1'b1);
      phase = "waiting for a packet on m_axis_rx_";
      while (!packet_open) @(posedge clk_sys);
      mark_rx_droppable();
      pulse_reset(DOMAIN_SYS, RESET_CYCLES);
      flush_due = 1'b1;
      clear_fetch_state();
      first_cycle_accesses();

      // They are lost and counted, and reception goes on
      send_ppdu(plain_frame(OWN_ADDRESS, 2, 7, 100, 300), 1'b0);
      wait_rx_drained(50000.0);
      lost = rx_dropped_tags.size() + rx_expected.size();
      reg_read(REG_CNT_RX_LOST, value);
      if (value != count_before + lost || lost == 0) begin
        fail($sformatf("CNT_RX_LOST rose by %0d, %0d frames were lost", value - count_before,
                       lost));
      end
      reg_read(REG_IRQ_STATUS, value);
      if (!value[5]) begin
        fail("IRQ_STATUS lacks the lost-frame bit");
      end

      // Fetch answers held across a second reset never become payload
      host_hold = 1'b1;
      feed(AC_BE, 0, 0, 0, 6, 700, 6);
      wait_answers(2);
      for (int slot = 0; slot < 6; slot++) begin
        change_host_byte(AC_BE * RING_SLOTS + slot, 30);
      end
      pulse_reset(DOMAIN_SYS, RESET_CYCLES);
      flush_due = 1'b1;
      clear_fetch_state();
      first_cycle_accesses();
      wait_tx_idle(400000.0);
      check_ring(AC_BE, 50000.0);
      if (flush_requests < 2) begin
        fail("no flush request after rst_sys_n");
      end
    endtask

    task automatic test_aggregate_retry();
      add_peer(0);
      for (int i = 0; i < TRACKER_ENTRIES + 8; i++) begin
        enqueue(AC_BE, 0, 0, i, 1534, 1'b1, 1'b0, 7);
      end
      lose_sequences[5] = 1;
      ring_commit(AC_BE);
      wait_tx_idle(3000000.0);
      if (ppdu_sizes.size() != 2 || ppdu_sizes[0] != TRACKER_ENTRIES || ppdu_sizes[1] != 9 ||
          ppdu_first_slots[1] != 5) begin
        fail($sformatf("expected PPDUs of %0d and 9 MPDUs, the second from slot 5; saw %0d PPDUs",
                       TRACKER_ENTRIES, ppdu_sizes.size()));
      end
      check_ring(AC_BE, 50000.0);
      check_counters(0);

      // A composition on VI that stops at a descriptor without the
      // aggregate bit, while BE waits for room in the middle of a long
      // MPDU: BE's fetch must go on from where it stood
      cca_other = 1'b1;
      enqueue(AC_BE, 0, 1, 40, 2000, 1'b0, 1'b0, 3);
      ring_commit(AC_BE);
      phase = "waiting for BE to fill its staging region";
      while (fetch_next_offset[AC_BE] < 1024) @(posedge clk_sys);
      for (int i = 0; i < 3; i++) begin
        enqueue(AC_VI, 0, 5, 60 + i, 100, 1'b1, 1'b0, 4);
      end
      enqueue(AC_VI, 0, 5, 63, 100, 1'b0, 1'b0, 4);
      ring_commit(AC_VI);
      wait_ns(us_ns(40));
      cca_other = 1'b0;
      wait_tx_idle(400000.0);
      check_ring(AC_BE, 50000.0);
      check_ring(AC_VI, 50000.0);

      // Descriptor writes: refused from RING_DONE up to the slot before
      // RING_TAIL, taken elsewhere, and every slot is free in an empty ring
      descriptor_write_taken(AC_BE, ring_tail[AC_BE]);
      descriptor_write_taken(AC_BE, (ring_tail[AC_BE] + RING_SLOTS - 1) % RING_SLOTS);
      begin
        int first;
        first     = ring_tail[AC_BE];
        cca_other = 1'b1;
        for (int i = 0; i < RING_SLOTS - first + 6; i++) begin
          enqueue(AC_BE, 0, 2, 100 + i, 100, 1'b1, 1'b0, 3);
        end
        ring_commit(AC_BE);
        if (ring_tail[AC_BE] != 6) begin
          fail("bench: the ring did not wrap");
        end
        wait_ns(us_ns(20));
        descriptor_write_refused(AC_BE, first);
        descriptor_write_refused(AC_BE, RING_SLOTS - 1);
        descriptor_write_refused(AC_BE, 0);
        descriptor_write_refused(AC_BE, ring_tail[AC_BE] - 1);
        descriptor_write_taken(AC_BE, ring_tail[AC_BE]);
        descriptor_write_taken(AC_BE, first - 1);
        cca_other = 1'b0;
      end
      wait_tx_idle(400000.0);
      check_ring(AC_BE, 50000.0);
      descriptor_write_taken(AC_BE, ring_tail[AC_BE]);
      descriptor_write_taken(AC_BE, ring_tail[AC_BE] - 1);
      check_counters(0);
    endtask

    task automatic test_blockack();
      frames_t     frames;
      frames_t     retries;
      frames_t     single;
      logic [31:0] value;
      logic [63:0] written;
      int          index;

      add_peers(4);

      // ADDBA set-up through the tables
      index = 2 * 8 + 5;
      set_agreement(2, 5, 100, 64);
      check_scoreboard(index);

      // Two MPDUs with a wrong FCS are never marked
      frames = qos_frames(2, 5, 100, 16, 150, 500);
      frames[3][30] ^= 8'h01;
      frames[7][40] ^= 8'h80;
      send_ppdu(build_ampdu(frames), 1'b1);
      check_scoreboard(index);

      // Their retries, with the retry bit, ahead of new frames
      frames  = qos_frames(2, 5, 116, 12, 150, 500);
      retries = qos_frames(2, 5, 100, 8, 150, 500);
      frames.push_front(as_retry(retries[7]));
      frames.push_front(as_retry(retries[3]));
      send_ppdu(build_ampdu(frames), 1'b1);
      check_scoreboard(index);

      // A host write to the held bitmap while a long MPDU arrives; the
      // BlockAck reports the written bits too
      frames = qos_frames(2, 5, 128, 1, 200, 500);
      frames.push_back(append_fcs(data_mpdu(OWN_ADDRESS, peer_address(2), OWN_ADDRESS, 129, 1'b1, 5,
                                            0, 1'b0, 500, 3000, 4242)));
      single = qos_frames(2, 5, 130, 1, 200, 500);
      frames.push_back(single[0]);
      written = recipient.bitmap[index] | (64'd1 << (128 - 100)) | 64'h0000_0F00_0000_0000;
      model_write_before = 1;
      model_write_index  = index;
      model_write_window = 1'b0;
      model_write_value  = written;
      medium_acquire();
      fork
        begin
          bit responded;
          receive_ppdu(build_ampdu(frames), 1'b1, -1, 1'b0, -1, responded);
        end
        begin
          wait_ns(600.0 * BB_PERIOD);
          table_write(TABLE_BITMAP, index, written);
          if (rx_bytes_sent >= 208 + 4 + 3004) begin
            fail("host write to the held bitmap was not served before the MPDU after it ended");
          end
        end
      join
      medium_release();
      check_scoreboard(index);

      // Thirty-two settlements from two BlockAcks, then counter and irq
      reg_write(REG_IRQ_STATUS, 32'h3F);
      feed(AC_VI, 2, 5, 0, 2 * TRACKER_ENTRIES, 120, 2 * TRACKER_ENTRIES);
      wait_tx_idle(400000.0);
      check_ring(AC_VI, 50000.0);
      reg_read(REG_CNT_TX_ACKED, value);
      if (value != count_tx_acked || value < 2 * TRACKER_ENTRIES) begin
        fail($sformatf("CNT_TX_ACKED reads %0d after %0d completions", value, count_tx_acked));
      end
      reg_read(REG_IRQ_STATUS, value);
      if (!value[AC_VI]) begin
        fail("IRQ_STATUS lacks the VI settlement bit");
      end
      wait_cycles(DOMAIN_CFG, 2);
      if (!irq) begin
        fail("irq low with an enabled settlement pending");
      end
      reg_write(REG_IRQ_STATUS, 32'h3F);
      wait_cycles(DOMAIN_CFG, 4);
      if (irq) begin
        fail("irq high after IRQ_STATUS was cleared");
      end

      // Losses on the transmit side
      lose_sequences[33] = 1;
      lose_sequences[36] = 1;
      feed(AC_VI, 2, 5, 32, 8, 200, 8);
      wait_tx_idle(400000.0);
      check_ring(AC_VI, 50000.0);

      // Quick restarts after short MPDUs under an agreement
      quick_restart_cases(0);
      check_counters(0);
    endtask

    task automatic test_peers();
      logic [47:0] addresses[$];
      logic [47:0] stranger;
      int          target;

      // Addresses with one first hash, group 1 solved for it
      target = 'h2A;
      while (addresses.size() < 32) begin
        logic [47:0] address;
        bit          inserted;
        address       = {16'($urandom()), $urandom()};
        address[0]    = 1'b0;
        address[13:7] = 7'd0;
        address[13:7] = hash0(address) ^ 7'(target);
        insert_peer(address, addresses.size(), inserted);
        if (inserted) begin
          addresses.push_back(address);
        end
      end

      // Every entry as the host placed it
      for (int place = 0; place < 256; place++) begin
        table_expect(TABLE_PEER, place,
                     peer_table_valid[place] ?
                     peer_entry(peer_table_address[place], peer_table_index[place]) : 64'd0,
                     "peer table");
      end

      // Data words written straight after a read of each table
      for (int table_id = TABLE_DESC; table_id <= TABLE_BITMAP; table_id++) begin
        table_data_after_read(table_id, 0);
      end

      // Every peer found, a colliding stranger not
      foreach (addresses[i]) begin
        send_ppdu(append_fcs(data_mpdu(OWN_ADDRESS, addresses[i], OWN_ADDRESS, i, 1'b0, 0, 0, 1'b0,
                                       100, 60, i)), 1'b0);
      end
      stranger       = addresses[0] ^ 48'h0000_0100_0000;
      stranger[13:7] = 7'd0;
      stranger[13:7] = hash0(stranger) ^ 7'(target);
      send_ppdu(append_fcs(data_mpdu(OWN_ADDRESS, stranger, OWN_ADDRESS, 99, 1'b0, 0, 0, 1'b0, 100,
                                     60, 99)), 1'b0);
      wait_rx_drained(50000.0);
      check_counters(0);
    endtask

    task automatic test_edca();
      real         start;
      real         enable_time;
      real         nav_end;
      logic [31:0] value;

      add_peers(4);

      // Equal parameters: internal collisions are won VO, VI, BE, BK
      for (int ac = 0; ac < 4; ac++) begin
        reg_write(reg_edca(ac), 32'h0000_7002);
      end
      cca_other = 1'b1;
      enqueue(AC_BE, 0, 0, 10, 100, 1'b0, 1'b0, 1);
      enqueue(AC_BK, 0, 1, 10, 100, 1'b0, 1'b0, 1);
      enqueue(AC_VI, 0, 5, 10, 100, 1'b0, 1'b0, 1);
      enqueue(AC_VO, 0, 6, 10, 100, 1'b0, 1'b0, 1);
      for (int ac = 0; ac < 4; ac++) begin
        ring_commit(ac);
      end
      wait_ns(us_ns(200));
      ac_order.delete();
      cca_other = 1'b0;
      wait_tx_idle(200000.0);
      if (ac_order.size() != 4 || ac_order[0] != AC_VO || ac_order[1] != AC_VI ||
          ac_order[2] != AC_BE || ac_order[3] != AC_BK) begin
        fail("access categories not served in the order VO, VI, BE, BK");
      end

      // NAV from a frame for another station holds back a queued MPDU
      cca_other = 1'b1;
      enqueue(AC_VO, 0, 6, 11, 100, 1'b0, 1'b0, 1);
      ring_commit(AC_VO);
      wait_ns(us_ns(100));
      medium_acquire();
      begin
        bit responded;
        receive_ppdu(plain_frame(OTHER_ADDRESS, 3, 1, 300, 80), 1'b0, -1, 1'b0, -1, responded);
      end
      start = last_rx_time;
      medium_release();
      cca_other = 1'b0;
      reg_read(REG_NAV, value);
      if (value[15:0] > 300 || value[15:0] + ($realtime - start) / us_ns(1) + 3 < 300 ||
          value[31:16] != 0) begin
        fail($sformatf("NAV reads %0d us after a duration of 300 us", value[15:0]));
      end
      nav_end = start + us_ns(300);
      phase = "waiting for the PPDU held back by the NAV";
      while (!tx_active) @(posedge clk_bb);
      if (tx_start_now < nav_end - us_ns(1)) begin
        fail("PPDU sent before the NAV ran out");
      end
      wait_tx_idle(200000.0);

      // Best effort starved while voice keeps its rate: each idle gap is
      // longer than AIFS of VO and shorter than AIFS of BE
      reg_write(reg_edca(AC_BE), 32'h0000_7007);
      reg_write(reg_edca(AC_VO), 32'h0000_7002);
      cca_other = 1'b1;
      for (int i = 0; i < 6; i++) begin
        enqueue(AC_BE, 0, 0, 20 + i, 400, 1'b0, 1'b0, 1);
      end
      for (int i = 0; i < 6; i++) begin
        enqueue(AC_VO, 0, 6, 20 + i, 100, 1'b0, 1'b0, 1);
      end
      ring_commit(AC_BE);
      ring_commit(AC_VO);
      wait_ns(us_ns(100));
      ac_order.delete();
      for (int gap = 0; gap < 10; gap++) begin
        cca_other = 1'b0;
        start     = $realtime;
        while ($realtime < start + us_ns(50) && !tx_active) @(posedge clk_bb);
        cca_other = 1'b1;
        wait_monitors_idle();
        wait_ns(us_ns(20));
      end
      foreach (ac_order[i]) begin
        if (ac_order[i] != AC_VO) begin
          fail("best effort sent inside a gap shorter than its AIFS");
        end
      end
      if (ac_order.size() != 6) begin
        fail($sformatf("voice sent %0d of 6 MPDUs while best effort was starved", ac_order.size()));
      end
      cca_other = 1'b0;
      wait_tx_idle(400000.0);
      for (int ac = 0; ac < 4; ac++) begin
        check_ring(ac, 50000.0);
      end

      // Contention window back at CWmin after a success. Voice fails
      // twice before its first MPDU is acknowledged, so a CW kept from
      // those failures would show in the retries of the second MPDU.
      begin
        int  first_ppdu;
        real gap;
        real gap_limit;
        reg_write(reg_edca(AC_VO), 32'h0000_7702);
        first_ppdu     = tx_ppdus_seen;
        drop_responses = 2;
        enqueue(AC_VO, 0, 6, 30, 100, 1'b0, 1'b0, 1);
        enqueue(AC_VO, 0, 6, 31, 100, 1'b0, 1'b0, 1);
        ring_commit(AC_VO);
        phase = "waiting for the voice MPDU sent after a success";
        while (!(tx_active && tx_ppdus_seen == first_ppdu + 3)) @(posedge clk_bb);
        drop_responses = 2;
        for (int failure = 1; failure <= 2; failure++) begin
          phase = "waiting for a voice retry after a success";
          while (!(tx_active && tx_ppdus_seen == first_ppdu + 3 + failure)) @(posedge clk_bb);
          gap       = (tx_start_now - tx_end_now) / us_ns(1);
          // Time-out, AIFS, CW and one slot of margin, in us
          gap_limit = 60 + 16 + 2 * 9 + ((1 << failure) - 1) * 9 + 9;
          if (trace) begin
            $display("TRACE backoff gap %0.1f us, limit %0.1f us", gap, gap_limit);
          end
          if (gap > gap_limit) begin
            fail($sformatf("retry %0.1f us after a failure that followed a success, CW not reset",
                           gap));
          end
        end
        wait_tx_idle(200000.0);
        check_ring(AC_VO, 50000.0);
        reg_write(reg_edca(AC_VO), 32'h0000_7002);
      end

      // Beacons at TBTT from the template
      begin
        octets_t template;
        int      length;
        length   = 60;
        template = beacon_mpdu(OWN_ADDRESS, OWN_ADDRESS, length);
        beacon_templates.push_back(template);
        template_lock(CTRL_RX_EN | CTRL_TX_EN);
        write_template(template, 1'b0);
        template_unlock(CTRL_RX_EN | CTRL_TX_EN);
        reg_write(REG_BEACON_MCS, BEACON_MCS);
        reg_write(REG_BEACON, {4'd0, 12'(length), 16'd2});
        reg_write(REG_IRQ_STATUS, 32'h3F);
        enable_time = $realtime;
        reg_write(REG_CTRL, 32'h7);
        start = $realtime;
        phase = "waiting for beacons";
        while (count_beacon < 1 && $realtime < start + us_ns(2048 + 200)) @(posedge clk_bb);
        if (count_beacon < 1) begin
          fail("no beacon within one beacon interval of BEACON_EN");
        end
        // TBTTs lie where the TSF is a multiple of the interval (IEEE 802.11)
        if (beacon_tsfs[0] % 2048 > 200) begin
          fail($sformatf("first beacon at TSF %0d, %0d us past a TBTT", beacon_tsfs[0],
                         beacon_tsfs[0] % 2048));
        end
        while (count_beacon < 3) @(posedge clk_bb);
        reg_write(REG_CTRL, 32'h3);
        reg_read(REG_IRQ_STATUS, value);
        if (!value[4]) begin
          fail("IRQ_STATUS lacks the beacon bit");
        end
      end
      wait_ns(us_ns(4096));

      // TSF counts microseconds; a read of TSF_LO latches TSF_HI
      begin
        logic [31:0] low;
        logic [31:0] high;
        longint      first;
        longint      second;
        real         start_time;
        real         elapsed;
        reg_read(REG_TSF_LO, low);
        start_time = $realtime;
        reg_read(REG_TSF_HI, high);
        first = {high, low};
        wait_ns(us_ns(100));
        reg_read(REG_TSF_LO, low);
        elapsed = ($realtime - start_time) / us_ns(1);
        reg_read(REG_TSF_HI, high);
        second = {high, low};
        if (second - first < elapsed - 2 || second - first > elapsed + 2) begin
          fail($sformatf("TSF advanced by %0d in %0.1f us", second - first, elapsed));
        end
      end
      check_counters(0);
    endtask

    task automatic test_rx_errors();
      frames_t     frames;
      octets_t     psdu;
      logic [31:0] value;
      bit          responded;
      bit          acked[$];
      int          first_tag;
      int          delivered_before;

      add_peers(4);
      set_agreement(1, 0, 0, 64);

      // Wrong FCS
      psdu = plain_frame(OWN_ADDRESS, 2, 1, 100, 90);
      psdu[50] ^= 8'h10;
      send_ppdu(psdu, 1'b0);

      // Delimiter CRC and signature errors, with resync
      frames = qos_frames(1, 0, 0, 6, 120, 400);
      psdu   = build_ampdu(frames);
      begin
        int position;
        position = 0;
        for (int f = 0; f < 4; f++) begin
          if (f == 1) begin
            psdu[position + 2] ^= 8'h01;
          end
          if (f == 3) begin
            psdu[position + 3] = 8'h4D;
          end
          position += 4 + ((frames[f].size() + 3) / 4) * 4;
        end
      end
      send_ppdu(psdu, 1'b1);

      // PHY error inside the third MPDU keeps the first two
      frames = qos_frames(1, 0, 6, 5, 120, 400);
      medium_acquire();
      receive_ppdu(build_ampdu(frames), 1'b1, 2 * 136 + 60, 1'b0, -1, responded);
      medium_release();

      // PHY error in a single frame
      medium_acquire();
      receive_ppdu(plain_frame(OWN_ADDRESS, 2, 2, 100, 90), 1'b0, 40, 1'b0, -1, responded);
      medium_release();

      // A new start before the end closes the first PPDU as an error
      medium_acquire();
      abandon_next = 1'b1;
      receive_ppdu(plain_frame(OWN_ADDRESS, 2, 3, 100, 200), 1'b0, 100, 1'b0, RESPONSE_NONE,
                   responded);
      receive_ppdu(plain_frame(OWN_ADDRESS, 2, 4, 100, 90), 1'b0, -1, 1'b0, -1, responded);
      medium_release();

      // RTS and CTS, also with a duration below airtime and SIFS
      send_ppdu(append_fcs(rts_mpdu(OWN_ADDRESS, peer_address(3), 900)), 1'b0);
      send_ppdu(append_fcs(rts_mpdu(OWN_ADDRESS, peer_address(3), 20)), 1'b0);

      // BlockAckReq slides the window
      send_ppdu(append_fcs(bar_mpdu(OWN_ADDRESS, peer_address(1), 0, 40, 250)), 1'b0);
      check_scoreboard(1 * 8 + 0);

      // Without an agreement an A-MPDU is delivered unmarked, and neither it
      // nor a BlockAckReq gets a BlockAck
      send_ppdu(build_ampdu(qos_frames(2, 3, 0, 3, 100, 300)), 1'b1);
      send_ppdu(append_fcs(bar_mpdu(OWN_ADDRESS, peer_address(2), 3, 40, 250)), 1'b0);
      check_scoreboard(2 * 8 + 3);

      // Frames for another station set the NAV, group frames are delivered
      send_ppdu(plain_frame(OTHER_ADDRESS, 2, 5, 150, 90), 1'b0);
      reg_read(REG_NAV, value);
      if (value[15:0] == 0 || value[15:0] > 150) begin
        fail($sformatf("NAV reads %0d after a frame for another station", value[15:0]));
      end
      send_ppdu(plain_frame(GROUP_ADDRESS, 2, 6, 0, 90), 1'b0);
      reg_write(REG_CTRL, 32'hB);
      ctrl_promisc = 1'b1;
      send_ppdu(plain_frame(OTHER_ADDRESS, 2, 7, 0, 90), 1'b0);
      reg_write(REG_CTRL, 32'h3);
      ctrl_promisc = 1'b0;
      wait_ns(us_ns(200));
      wait_rx_drained(50000.0);
      check_counters(0);

      // Staging full: a frame is acknowledged exactly when it is delivered
      set_rx_ready(1'b0);
      first_tag        = rx_tag;
      delivered_before = rx_delivered_tags.size();
      for (int i = 0; i < 8; i++) begin
        medium_acquire();
        receive_ppdu(plain_frame(OWN_ADDRESS, 2, 20 + i, 100, 1000), 1'b0, -1, 1'b1,
                     RESPONSE_CONDITIONAL, responded);
        medium_release();
        acked.push_back(responded);
      end
      set_rx_ready(1'b1);
      wait_ns(20000.0);
      foreach (acked[i]) begin
        bit delivered;
        delivered = 1'b0;
        for (int j = delivered_before; j < rx_delivered_tags.size(); j++) begin
          if (rx_delivered_tags[j] == first_tag + i) begin
            delivered = 1'b1;
          end
        end
        if (delivered != acked[i]) begin
          fail($sformatf("frame %0d under full staging: acknowledged %0d, delivered %0d", i,
                         acked[i], delivered));
        end
        if (delivered) begin
          count_rx_good++;
        end else begin
          count_rx_nospace++;
        end
      end
      if (count_rx_nospace == 0) begin
        fail("staging never filled, so the no-space case was not reached");
      end
      check_counters(0);
    endtask

    task automatic test_protocol_cases();
      frames_t frames;
      frames_t extra;
      int      index;

      add_peers(4);

      // Receive: sequence wrap at 4095
      index = 1 * 8 + 2;
      set_agreement(1, 2, 4090, 64);
      send_ppdu(build_ampdu(qos_frames(1, 2, 4090, 12, 100, 300)), 1'b1);
      check_scoreboard(index);

      // Receive: a frame ahead of the window slides it
      send_ppdu(build_ampdu(qos_frames(1, 2, 70, 4, 100, 300)), 1'b1);
      check_scoreboard(index);

      // Receive: lost MPDUs leave holes, a frame behind the window is ignored
      frames = qos_frames(1, 2, 74, 10, 100, 300);
      frames.delete(6);
      frames.delete(2);
      extra = qos_frames(1, 2, 5, 1, 100, 300);
      frames.push_back(extra[0]);
      send_ppdu(build_ampdu(frames), 1'b1);
      check_scoreboard(index);

      // Receive: BlockAckReq ahead of and behind the window
      send_ppdu(append_fcs(bar_mpdu(OWN_ADDRESS, peer_address(1), 2, 100, 250)), 1'b0);
      send_ppdu(append_fcs(bar_mpdu(OWN_ADDRESS, peer_address(1), 2, 60, 250)), 1'b0);
      check_scoreboard(index);

      // Receive: the last MPDU fails its FCS, so the BlockAck takes its TID
      // from an earlier MPDU, on another TID than the BlockAck before it
      set_agreement(2, 6, 0, 64);
      frames = qos_frames(2, 6, 0, 4, 100, 300);
      frames[3][30] ^= 8'h01;
      send_ppdu(build_ampdu(frames), 1'b1);
      check_scoreboard(2 * 8 + 6);

      // Transmit: sequence wrap at 4095
      feed(AC_BE, 0, 0, 4093, 6, 100, 6);
      wait_tx_idle(200000.0);

      // Transmit: lost BlockAck, time-out and retry of the same MPDUs
      drop_responses = 1;
      feed(AC_BE, 0, 0, 3, 5, 100, 5);
      wait_tx_idle(200000.0);
      if (ppdu_sizes.size() < 2 || ppdu_first_slots[$] != ppdu_first_slots[$-1]) begin
        fail("the PPDU whose BlockAck was lost was not sent again");
      end

      // Transmit: lost MPDUs retried ahead of new ones
      lose_sequences[9]  = 1;
      lose_sequences[11] = 1;
      feed(AC_BE, 0, 0, 8, 6, 100, 6);
      wait_tx_idle(200000.0);

      // Transmit: an old BlockAck repeated while the next PPDU is fetched
      // settles nothing of it
      feed(AC_BE, 0, 0, 14, 4, 100, 4);
      wait_tx_idle(200000.0);
      feed(AC_BE, 0, 0, 18, 4, 1200, 4);
      phase = "waiting for a fetch of the next PPDU";
      while (fetch_order[AC_BE].size() == 0) @(posedge clk_sys);
      medium_acquire();
      phy_receive({1'b0, 7'd0, 8'd200},
                  append_fcs(ba_mpdu(OWN_ADDRESS, peer_address(0), 0, 14, 64'hFF, 0)), -1);
      medium_release();
      wait_tx_idle(200000.0);

      // Transmit: an MPDU without acknowledgement is done once sent
      enqueue(AC_BE, 0, 0, 22, 100, 1'b0, 1'b1, 4);
      ring_commit(AC_BE);
      wait_tx_idle(200000.0);

      // Transmit: retry limit reached
      reg_write(reg_edca(AC_BK), 32'h0000_1A47);
      retry_limit[AC_BK] = 1;
      drop_responses     = 2;
      enqueue(AC_BK, 0, 1, 200, 100, 1'b0, 1'b0, 2);
      ring_commit(AC_BK);
      wait_tx_idle(400000.0);
      model_checking_cases();
      check_ring(AC_BE, 50000.0);
      check_ring(AC_BK, 50000.0);
      check_counters(0);
    endtask

    // Response time-out in ticks that falls due at least one tick after the
    // latest hold by the peer's answer, or one tick before its earliest.
    // The answer's phy_rx_start is sampled peer_response_delay + 2 or + 3
    // clk_bb cycles after the last byte, and the block sees it 1 clk_bb
    // and 4 to 5 clk_mac cycles later. N ticks fall due TICK_CYCLES *
    // (N - 1) + 5 to TICK_CYCLES * N + 5 clk_mac cycles after the last byte.
    function automatic int response_timeout_ticks(bit before_answer);
      real tick_ns;
      real hold_earliest;
      real hold_latest;
      tick_ns       = TICK_CYCLES * mac_period;
      hold_earliest = (peer_response_delay + 3) * BB_PERIOD + 4.0 * mac_period;
      hold_latest   = (peer_response_delay + 4) * BB_PERIOD + 5.0 * mac_period;
      if (before_answer) begin
        return int'($ceil((hold_latest - 5.0 * mac_period) / tick_ns)) + 2;
      end
      return int'($floor((hold_earliest - 5.0 * mac_period) / tick_ns)) - 1;
    endfunction

    // Case 6.3 and its late companion, timed from the clk_mac period.
    // Variant 0 runs both.
    //   1  a BlockAck that starts before the time-out and ends after it
    //   2  a BlockAck that starts after the time-out
    task automatic response_timeout_cases(int only_variant);
      if (only_variant == 0 || only_variant == 1) begin
        reg_write(REG_IFS, {16'(response_timeout_ticks(1'b1)), 8'd9, 8'd16});
        enqueue(AC_BE, 0, 0, 310, 100, 1'b1, 1'b0, 5);
        ring_commit(AC_BE);
        wait_tx_idle(200000.0);
        check_ring(AC_BE, 50000.0);
      end

      // The late BlockAck is discarded, and the MPDU is sent again
      if (only_variant == 0 || only_variant == 2) begin
        int  sent;
        real deadline;
        reg_write(REG_IFS, {16'(response_timeout_ticks(1'b0)), 8'd9, 8'd16});
        sent           = ppdu_sizes.size();
        late_responses = 1;
        enqueue(AC_BE, 0, 0, 311, 100, 1'b1, 1'b0, 5);
        ring_commit(AC_BE);

        // The retry is answered on time, so it waits with the reset value
        phase = "waiting for the BlockAck after the time-out";
        while (late_responses > 0) begin
          wait_ns(200.0);
        end
        reg_write(REG_IFS, RESET_IFS);
        phase    = "waiting for the retry after a BlockAck that came after the time-out";
        deadline = $realtime + 200000.0;
        while (ppdu_sizes.size() < sent + 2 && $realtime < deadline) begin
          wait_ns(200.0);
        end
        if (ppdu_sizes.size() < sent + 2 || ppdu_first_slots[$] != ppdu_first_slots[$-1]) begin
          fail("the MPDU whose BlockAck started after the time-out was not sent again");
        end
        wait_tx_idle(200000.0);
        check_ring(AC_BE, 50000.0);
      end
      reg_write(REG_IFS, RESET_IFS);
    endtask

    // Model-checking counterexamples at full size
    task automatic model_checking_cases();
      frames_t     frames;
      frames_t     extra;
      logic [63:0] value;
      int          index;

      // 6.1: a BlockAck older than the PPDU acknowledges by its own start
      enqueue(AC_BE, 0, 0, 300, 100, 1'b1, 1'b0, 5);
      ring_commit(AC_BE);
      wait_tx_idle(200000.0);
      enqueue(AC_BE, 0, 0, 301, 100, 1'b1, 1'b0, 5);
      enqueue(AC_BE, 0, 0, 302, 100, 1'b1, 1'b0, 5);
      ba_starts.push_back(300);
      ba_bitmaps.push_back(64'h3);
      ring_commit(AC_BE);
      wait_tx_idle(200000.0);

      // 6.2, originator: a failure under the agreement is followed by a
      // BlockAckReq, sent again after its time-out, before any A-MPDU
      reg_write(reg_edca(AC_VI), 32'h0000_0432);
      retry_limit[AC_VI] = 0;
      drop_responses     = 1;
      feed(AC_VI, 1, 4, 0, 4, 100, 4);
      wait_tx_idle(200000.0);
      check_ring(AC_VI, 50000.0);
      drop_bar_responses = 1;
      feed(AC_VI, 1, 4, 4, 2, 100, 2);
      wait_tx_idle(400000.0);
      if (bars_seen != 2) begin
        fail($sformatf("%0d BlockAckReq frames after a failure and one lost answer", bars_seen));
      end
      check_ring(AC_VI, 50000.0);

      // 6.2, recipient: a frame 2,048 ahead changes nothing
      index = 2 * 8 + 3;
      set_agreement(2, 3, 0, 64);
      frames = qos_frames(2, 3, 2048, 1, 100, 300);
      extra  = qos_frames(2, 3, 1, 1, 100, 300);
      frames.push_back(extra[0]);
      send_ppdu(build_ampdu(frames), 1'b1);
      check_scoreboard(index);

      // 6.3: a BlockAck that starts before the time-out and ends after it,
      // and one that starts after it
      response_timeout_cases(0);

      // 6.4: a window of 2 against an A-MPDU of 3
      index = 3 * 8 + 0;
      set_agreement(3, 0, 0, 2);
      send_ppdu(build_ampdu(qos_frames(3, 0, 0, 3, 100, 300)), 1'b1);
      check_scoreboard(index);

      // 6.5: a host write of the held window start during a long MPDU
      index = 2 * 8 + 1;
      set_agreement(2, 1, 0, 64);
      frames = qos_frames(2, 1, 0, 1, 200, 500);
      frames.push_back(append_fcs(data_mpdu(OWN_ADDRESS, peer_address(2), OWN_ADDRESS, 1, 1'b1, 1,
                                            0, 1'b0, 500, 3000, 4343)));
      extra = qos_frames(2, 1, 25, 1, 200, 500);
      frames.push_back(extra[0]);
      model_write_before = 1;
      model_write_index  = index;
      model_write_window = 1'b1;
      model_write_value  = {32'd0, window_entry(20, 64, 1'b1)};
      medium_acquire();
      fork
        begin
          bit responded;
          receive_ppdu(build_ampdu(frames), 1'b1, -1, 1'b0, -1, responded);
        end
        begin
          wait_ns(600.0 * BB_PERIOD);
          table_write(TABLE_WINDOW, index, {32'd0, window_entry(20, 64, 1'b1)});
        end
      join
      medium_release();
      check_scoreboard(index);

      // 6.6: a window write at each cycle offset around the load
      index = 3 * 8 + 2;
      set_agreement(3, 2, 0, 64);
      for (int offset = -4; offset <= 8; offset++) begin
        int new_start;
        new_start = 10 * (offset + 5);
        reg_write(REG_TABLE_DATA0, window_entry(new_start, 64, 1'b1));
        reg_write(REG_TABLE_DATA1, 0);
        frames = qos_frames(3, 2, new_start + 1, 2, 200, 300);
        model_write_before = 0;
        model_write_index  = index;
        model_write_window = 1'b1;
        model_write_value  = {32'd0, window_entry(new_start, 64, 1'b1)};
        medium_acquire();
        fork
          begin
            bit responded;
            receive_ppdu(build_ampdu(frames), 1'b1, -1, 1'b0, -1, responded);
          end
          begin
            logic [1:0] response;
            bit         aborted;
            while (!phy_rx_start) @(posedge clk_bb);
            while (rx_bytes_sent < 27) @(posedge clk_bb);
            repeat (offset + 4) @(posedge clk_mac);
            axil_write(REG_TABLE_CMD, {15'd0, 1'b1, 6'd0, 2'(TABLE_WINDOW), 8'(index)}, 4'hF,
                       response, aborted);
            if (aborted || response != 2'b00) begin
              fail("window write around the load was refused");
            end
          end
        join
        medium_release();
        check_scoreboard(index);
      end

      // 6.7: a host read of the held entry returns the held copy
      index = 3 * 8 + 4;
      table_write(TABLE_WINDOW, index, {32'd0, window_entry(0, 64, 1'b0)});
      table_write(TABLE_BITMAP, index, 64'd0);
      recipient.set_window(index, window_entry(0, 64, 1'b0));
      recipient.bitmap[index] = '0;
      frames = qos_frames(3, 4, 0, 1, 300, 500);
      frames.push_back(append_fcs(data_mpdu(OWN_ADDRESS, peer_address(3), OWN_ADDRESS, 1, 1'b1, 4,
                                            0, 1'b0, 500, 3000, 4444)));
      model_write_before = 0;
      model_write_index  = index;
      model_write_window = 1'b1;
      model_write_value  = {32'd0, window_entry(0, 64, 1'b1)};
      medium_acquire();
      fork
        begin
          bit responded;
          receive_ppdu(build_ampdu(frames), 1'b1, -1, 1'b0, -1, responded);
        end
        begin
          while (!phy_rx_start) @(posedge clk_bb);
          while (rx_bytes_sent < 40) @(posedge clk_bb);
          table_write(TABLE_WINDOW, index, {32'd0, window_entry(0, 64, 1'b1)});
          while (rx_bytes_sent < 1000) @(posedge clk_bb);
          table_read(TABLE_BITMAP, index, value);
          if (value != 64'd1) begin
            fail($sformatf("held bitmap read as 0x%016h during the PPDU", value));
          end
        end
      join
      medium_release();
      check_scoreboard(index);

      // 6.8: the only MPDU ends with the PPDU
      index = 3 * 8 + 6;
      set_agreement(3, 6, 0, 64);
      send_ppdu(build_ampdu(qos_frames(3, 6, 0, 1, 100, 300)), 1'b1);
      check_scoreboard(index);

      lone_mpdu_case(0);
      mixed_entry_case(0);
    endtask

    // 6.9: lone QoS data MPDUs of 30, 31 and 32 bytes under an agreement,
    // each started at every eighth of the clk_mac period. A length of 0
    // runs all three.
    task automatic lone_mpdu_case(int only_length);
      int index;
      int sequence_number;
      index           = 2 * 8 + 5;
      sequence_number = 105;
      set_agreement(2, 5, 100, 64);
      for (int step = 0; step < RX_PHASES; step++) begin
        for (int length = 30; length <= 32; length++) begin
          if (only_length != 0 && length != only_length) begin
            continue;
          end
          rx_phase_ns = step * mac_period / RX_PHASES;
          send_ppdu(append_fcs(data_mpdu(OWN_ADDRESS, peer_address(2), OWN_ADDRESS, sequence_number,
                                         1'b1, 5, 0, 1'b0, 500, length - 4, 9000 + sequence_number)),
                    1'b0);
          rx_phase_ns = -1.0;
          wait_rx_drained(50000.0);
          check_entry(index, $sformatf("lone MPDU of %0d bytes, SN %0d, clk_mac phase %0.3f ns",
                                       length, sequence_number, step * mac_period / RX_PHASES));
          sequence_number++;
        end
      end
    endtask

    // 6.11: an A-MPDU from peer 2 whose first subframe asks for a BlockAck
    // on TID 5 and whose second belongs to another entry. Variant 0 runs
    // all of them.
    //   1  TID 3 without agreement, FCS bad
    //   2  TID 3 without agreement, FCS good
    //   3  TID 3, the PPDU ends with phy_rx_end inside it
    //   4  TID 3, the PPDU ends with phy_rx_error inside it
    //   5  TID 3 under an agreement, FCS good, SN inside its window
    task automatic mixed_entry_case(int only_variant);
      int index;
      int other;
      index = 2 * 8 + 5;
      other = 2 * 8 + 3;
      for (int variant = 1; variant <= 5; variant++) begin
        frames_t frames;
        octets_t second;
        octets_t psdu;
        int      cut;
        bit      responded;
        if (only_variant != 0 && variant != only_variant) begin
          continue;
        end

        // Tables
        set_agreement(2, 5, 100, 64);
        table_write(TABLE_WINDOW, other, {32'd0, window_entry(700, 64, variant == 5)});
        table_write(TABLE_BITMAP, other, 64'hA5A5_0000_0000_0003);
        recipient.set_window(other, window_entry(700, 64, variant == 5));
        recipient.bitmap[other] = 64'hA5A5_0000_0000_0003;

        // Frames
        frames = qos_frames(2, 5, 110, 1, 200, 500);
        second = append_fcs(data_mpdu(OWN_ADDRESS, peer_address(2), OWN_ADDRESS,
                                      variant == 5 ? 710 : 111, 1'b1, 3, 0, 1'b0, 500, 200,
                                      9100 + variant));
        if (variant == 1) begin
          second[40] ^= 8'h01;
        end
        frames.push_back(second);
        psdu = build_ampdu(frames);

        // The cut falls 40 bytes into the second MPDU, after its QoS control
        cut = 4 + ((frames[0].size() + 3) / 4) * 4 + 4 + 40;
        if (variant == 3) begin
          while (psdu.size() > cut) begin
            void'(psdu.pop_back());
          end
        end
        medium_acquire();
        receive_ppdu(psdu, 1'b1, variant == 4 ? cut : -1, 1'b0, -1, responded);
        medium_release();
        wait_rx_drained(50000.0);
        check_entry(index, $sformatf("mixed-entry variant %0d, entry %0d", variant, index));
        check_entry(other, $sformatf("mixed-entry variant %0d, entry %0d", variant, other));
      end
    endtask

    // ==================================================================
    // Quick restart
    // ==================================================================

    // The first clk_bb edge in a phase window, as phy_receive finds it
    task automatic wait_rx_phase(real phase_ns);
      int waited;
      waited = 0;
      @(posedge clk_bb);
      while (!($realtime - rise_time[DOMAIN_MAC] >= phase_ns &&
               $realtime - rise_time[DOMAIN_MAC] < phase_ns + mac_period / RX_PHASES)) begin
        @(posedge clk_bb);
        if (++waited > 32) begin
          fail($sformatf("bench: no clk_bb edge at clk_mac phase %0.3f ns", phase_ns));
        end
      end
    endtask

    // The last byte and phy_rx_end of the first PPDU share their cycle
    // with phy_rx_start of the next. The model takes only the next PPDU,
    // because nothing of the first may be delivered, marked or answered.
    // A response to the first would reach the next one's check_response
    // and fail there.
    task automatic receive_cut_by_start(octets_t psdu, real phase_ns, octets_t next_psdu);
      bit responded;
      wait_rx_phase(phase_ns);
      bb_drive.rx_start  = 1'b1;
      bb_drive.rx_vector = {1'b0, 7'd5, 8'd180};
      @(posedge clk_bb);
      bb_drive.rx_start = 1'b0;
      foreach (psdu[i]) begin
        bb_drive.rx_valid = 1'b1;
        bb_drive.rx_data  = psdu[i];
        if (i < psdu.size() - 1) begin
          @(posedge clk_bb);
        end
      end
      bb_drive.rx_end = 1'b1;
      phy_immediate   = 1'b1;
      receive_ppdu(next_psdu, 1'b0, -1, 1'b0, -1, responded);
    endtask

    // A PPDU started in a clk_mac phase window, then next_psdu with its
    // phy_rx_start gap clk_bb cycles after the first phy_rx_end. The
    // first response is timed here from its own last byte, because
    // check_response measures from the latest byte, which is then one
    // of the second PPDU.
    task automatic receive_restart(octets_t psdu, bit aggregate, int gap, real phase_ns,
                                   octets_t next_psdu);
      medium_acquire();
      if (restart_outcome(gap) == LAST_MPDU_LOST) begin
        receive_cut_by_start(psdu, phase_ns, next_psdu);
      end else begin
        rx_phase_ns = phase_ns;
        fork
          begin
            bit responded;
            receive_ppdu(psdu, aggregate, -1, 1'b0, -1, responded);
          end
          begin
            bit responded;
            while (!phy_rx_start) @(posedge clk_bb);
            rx_phase_ns = -1.0;
            do begin
              @(posedge clk_bb);
            end while (!phy_rx_end);
            repeat (gap - 1) @(posedge clk_bb);
            phy_immediate = 1'b1;
            receive_ppdu(next_psdu, 1'b0, -1, 1'b0, -1, responded);
          end
          begin
            real end_time;
            while (!phy_rx_start) @(posedge clk_bb);
            do begin
              @(posedge clk_bb);
            end while (!phy_rx_end);
            end_time = $realtime;
            while (!phy_tx_start && $realtime < end_time + latency_limit()) @(posedge clk_bb);
            if (!phy_tx_start || $realtime - end_time > latency_limit() + 0.001) begin
              fail($sformatf("no response within %0.3f ns of a PPDU restarted after %0d clk_bb cycles",
                             latency_limit(), gap));
            end
          end
        join
      end
      medium_release();
    endtask

    // One quick restart on the agreement of peer 3 and TID 1, with the
    // mark read back by a BlockAckReq and from the tables
    task automatic restart_case(int variant, int gap, real phase_ns, int sequence_number);
      frames_t frames;
      octets_t short_mpdu;
      octets_t psdu;
      int      index;
      string   what;
      index      = 3 * 8 + 1;
      short_mpdu = append_fcs(data_mpdu(OWN_ADDRESS, peer_address(3), OWN_ADDRESS, sequence_number, 1'b1,
                                        1, 0, 1'b0, 300, 26, 9200 + sequence_number));
      if (variant == 2) begin
        frames.push_back(append_fcs(data_mpdu(OWN_ADDRESS, peer_address(3), OWN_ADDRESS, sequence_number,
                                              1'b1, 2, 0, 1'b0, 300, 96, 9600 + sequence_number)));
      end
      frames.push_back(short_mpdu);
      psdu = short_mpdu;

      // The last subframe goes without padding, as IEEE 802.11n allows,
      // so that its FCS ends two bytes after its QoS control word as in a
      // lone MPDU. With padding the held copy is loaded before its end.
      if (variant == 2 || variant == 4) begin
        psdu = build_ampdu(frames);
        void'(psdu.pop_back());
        void'(psdu.pop_back());
      end
      what = $sformatf("quick restart variant %0d, %0d clk_bb cycles, clk_mac phase %0.3f ns, SN %0d",
                       variant, gap, phase_ns, sequence_number);
      if (trace) begin
        $display("TRACE %0.1f %s", $realtime, what);
      end
      receive_restart(psdu, variant == 2 || variant == 4, gap, phase_ns,
                      plain_frame(OWN_ADDRESS, 0, sequence_number, 100, 80));
      wait_rx_drained(50000.0);
      if (in_bitmap(sequence_number, recipient.start[index], recipient.bitmap[index]) !=
          (restart_outcome(gap) == LAST_MPDU_KEPT)) begin
        fail({"bench: model mark does not follow the restart rule, ", what});
      end
      send_ppdu(append_fcs(bar_mpdu(OWN_ADDRESS, peer_address(3), 1, recipient.start[index], 300)), 1'b0);
      check_entry(index, what);
    endtask

    // Quick restarts after a short MPDU whose check waits for the held
    // copy of its entry. Variant 0 runs all of them.
    //   1  lone QoS MPDU of 30 bytes, gaps 1 to 4, eight clk_mac phases
    //   2  A-MPDU whose last MPDU, of 30 bytes, follows one of TID 2
    //      without agreement, gaps 1 to 4, four phases
    //   3  lone MPDU of 30 bytes cut by phy_rx_start in its end cycle
    //   4  A-MPDU of one MPDU of 30 bytes, whose BlockAck is still to
    //      be sent when the next PPDU starts, gaps 1 to 8, four phases
    task automatic quick_restart_cases(int only_variant);
      int sequence_number;
      sequence_number = 300;
      set_agreement(3, 1, sequence_number, 64);
      for (int variant = 1; variant <= 4; variant++) begin
        int first_gap;
        int last_gap;
        int phase_step;
        if (only_variant != 0 && variant != only_variant) begin
          continue;
        end
        first_gap  = variant == 3 ? 0 : 1;
        last_gap   = variant == 3 ? 0 : (variant == 4 ? 8 : 4);
        phase_step = variant == 1 ? 1 : (variant == 3 ? 4 : 2);
        for (int gap = first_gap; gap <= last_gap; gap++) begin
          for (int step = 0; step < RX_PHASES; step += phase_step) begin
            restart_case(variant, gap, step * mac_period / RX_PHASES, sequence_number);
            sequence_number++;
          end
        end
      end
    endtask

    // TABLE_DATA0 and TABLE_DATA1 written as soon as a table read has
    // answered read back as written, and the entry keeps its value
    task automatic table_data_after_read(int table_id, int index);
      logic [63:0] value;
      table_read(table_id, index, value);
      while (table_busy) @(posedge clk_cfg);
      table_busy = 1'b1;
      reg_write(REG_TABLE_CMD, {15'd0, 1'b0, 6'd0, 2'(table_id), 8'(index)});
      reg_write(REG_TABLE_DATA0, ~value[31:0]);
      reg_write(REG_TABLE_DATA1, ~value[63:32]);
      reg_expect(REG_TABLE_DATA0, ~value[31:0], "TABLE_DATA0 written straight after a table read");
      reg_expect(REG_TABLE_DATA1, ~value[63:32], "TABLE_DATA1 written straight after a table read");
      table_busy = 1'b0;
      table_expect(table_id, index, value, "entry after its data words were written without a command");
    endtask

    // ==================================================================
    // Template lock
    // ==================================================================

    // Versions in force from each release, and the TSF around each lock
    real    release_times[$];
    int     release_versions[$];
    longint lock_first_tsf[$];
    longint lock_last_tsf[$];

    task automatic wait_until(real time_ns);
      if ($realtime < time_ns) begin
        #(time_ns - $realtime);
      end
    endtask

    task automatic wait_beacons(int count);
      real deadline;
      deadline = $realtime + (count - count_beacon + 1) * us_ns(1024) + us_ns(300);
      phase = $sformatf("waiting for beacon %0d", count);
      while (count_beacon < count && $realtime < deadline) @(posedge clk_bb);
      if (count_beacon < count) begin
        fail($sformatf("%0d beacons where %0d were due", count_beacon, count));
      end
    endtask

    task automatic wait_beacon_start(int bytes);
      phase = "waiting for a beacon on the pins";
      while (!(tx_active && tx_kind_now == KIND_BEACON && tx_bytes_now >= bytes)) @(posedge clk_bb);
    endtask

    task automatic lock_open(logic [31:0] ctrl);
      logic [31:0] tsf;
      template_lock(ctrl);
      reg_read(REG_TSF_LO, tsf);
      lock_first_tsf.push_back(longint'(tsf));
    endtask

    // The new length goes in through the byte strobes of the length
    // field alone, since a write of the interval restarts it
    task automatic lock_close(logic [31:0] ctrl, int version, int length);
      logic [31:0] tsf;
      logic [1:0]  response;
      bit          aborted;
      axil_write(REG_BEACON, {4'd0, 12'(length), 16'd0}, 4'b1100, response, aborted);
      if (aborted || response != 2'b00) begin
        fail($sformatf("BEACON length write answered %0d", response));
      end
      reg_read(REG_TSF_LO, tsf);
      lock_last_tsf.push_back(longint'(tsf));
      template_unlock(ctrl);
      release_times.push_back($realtime);
      release_versions.push_back(version);
    endtask

    // Whether a TBTT of the grid fell inside lock window w; a TBTT near
    // either edge leaves the answer open, which the bench does not allow
    function automatic bit tbtt_inside(int window, longint grid_tsf);
      longint first;
      longint last;
      first = lock_first_tsf[window];
      last  = lock_last_tsf[window];
      for (longint tbtt = grid_tsf; tbtt <= last + 1024; tbtt += 1024) begin
        if (tbtt - 32 >= first && tbtt <= last) begin
          return 1'b1;
        end
        if (tbtt + 12 >= first && tbtt - 44 <= last) begin
          fail($sformatf("bench: TBTT near TSF %0d at the edge of the lock from %0d to %0d", tbtt,
                         first, last));
        end
      end
      return 1'b0;
    endfunction

    task automatic test_template();
      frames_t     versions;
      int          lengths[5];
      logic [31:0] run_ctrl;
      logic [31:0] idle_ctrl;
      logic [31:0] status;
      real         interval;
      real         next_tbtt;
      longint      grid_tsf;
      int          kept;
      int          on_grid;

      lengths   = '{200, 480, 320, 400, 136};
      idle_ctrl = CTRL_RX_EN | CTRL_TX_EN;
      run_ctrl  = idle_ctrl | CTRL_BEACON_EN;
      interval  = us_ns(1024);

      // One PPDU of each kind: data from BE, and an ACK, a CTS and a
      // BlockAck from the block
      add_peers(4);
      set_agreement(1, 0, 0, 64);
      feed(AC_BE, 0, 0, 0, 4, 200, 4);
      wait_tx_idle(200000.0);
      send_ppdu(build_ampdu(qos_frames(1, 0, 0, 4, 200, 300)), 1'b1);
      send_ppdu(plain_frame(OWN_ADDRESS, 2, 1, 100, 120), 1'b0);
      send_ppdu(append_fcs(rts_mpdu(OWN_ADDRESS, peer_address(3), 400)), 1'b0);
      wait_rx_drained(50000.0);
      check_ring(AC_BE, 50000.0);

      // Version 0 under the lock, then a beacon every TU
      for (int v = 0; v < 5; v++) begin
        versions.push_back(beacon_version(OWN_ADDRESS, v, lengths[v]));
        beacon_templates.push_back(versions[v]);
      end
      beacon_spacing_us = 0;
      reg_write(REG_BEACON_MCS, BEACON_MCS);
      reg_write(REG_BEACON, {4'd0, 12'(lengths[0]), 16'd1});
      lock_open(idle_ctrl);
      write_template(versions[0], 1'b0);
      lock_close(idle_ctrl, 0, lengths[0]);
      reg_write(REG_CTRL, run_ctrl);
      wait_beacons(2);

      // Version 1 under a lock held across a TBTT
      next_tbtt = beacon_times[$] + interval;
      wait_until(next_tbtt - us_ns(300));
      lock_open(run_ctrl);
      write_template(versions[1], 1'b0);
      wait_until(next_tbtt + us_ns(300));
      lock_close(run_ctrl, 1, lengths[1]);
      wait_beacons(count_beacon + 2);

      // A write after the request but before the grant is refused. The
      // lock is asked for during a beacon, and version 2 is written from
      // its last entry down as soon as it is granted, so an early grant
      // would show in the beacon on the air.
      wait_beacon_start(8);
      reg_write(REG_CTRL, run_ctrl | CTRL_TEMPLATE_LOCK);
      if (!(tx_active && tx_kind_now == KIND_BEACON)) begin
        fail("bench: the beacon ended before the lock was asked for");
      end
      table_write_refused(TABLE_DESC, BEACON_INDEX + (lengths[1] - 1) / 8,
                          template_entry(versions[2], (lengths[1] - 1) / 8),
                          "template write before the lock was granted");
      lock_open(run_ctrl);
      write_template(versions[2], 1'b1);
      lock_close(run_ctrl, 2, lengths[2]);
      wait_beacons(count_beacon + 2);

      // Without the lock every write is refused, also during a beacon
      wait_beacon_start(8);
      for (int word = 0; word < (lengths[3] + 7) / 8; word++) begin
        table_write_refused(TABLE_DESC, BEACON_INDEX + word, template_entry(versions[3], word),
                            "template write without the lock");
      end
      wait_beacons(count_beacon + 2);

      // Version 4, shorter, across another TBTT
      next_tbtt = beacon_times[$] + interval;
      wait_until(next_tbtt - us_ns(200));
      lock_open(run_ctrl);
      write_template(versions[4], 1'b1);
      wait_until(next_tbtt + us_ns(200));
      lock_close(run_ctrl, 4, lengths[4]);
      wait_beacons(count_beacon + 2);
      reg_write(REG_CTRL, idle_ctrl);
      wait_monitors_idle();

      if (trace) begin
        foreach (beacon_tsfs[b]) begin
          $display("TRACE beacon %0d at TSF %0d, version %0d", b, beacon_tsfs[b], beacon_versions[b]);
        end
        foreach (lock_first_tsf[w]) begin
          $display("TRACE lock %0d from TSF %0d to %0d", w, lock_first_tsf[w], lock_last_tsf[w]);
        end
      end

      // Each beacon carries the version released last before it started
      foreach (beacon_times[b]) begin
        int expected;
        expected = -1;
        foreach (release_times[r]) begin
          if (release_times[r] < beacon_times[b]) begin
            expected = release_versions[r];
          end
        end
        if (beacon_versions[b] != expected) begin
          fail($sformatf("beacon %0d carries version %0d where version %0d was in force", b,
                         beacon_versions[b], expected));
        end
      end

      // A beacon off the TBTT grid must follow a lock that held a TBTT,
      // within 200 us of its release, and each such lock has one
      grid_tsf = beacon_tsfs[0];
      kept     = 0;
      on_grid  = 0;
      foreach (beacon_tsfs[b]) begin
        longint offset;
        bit     placed;
        offset = (beacon_tsfs[b] - grid_tsf) % 1024;
        if (offset <= 8 || offset >= 1024 - 8) begin
          on_grid++;
          continue;
        end
        placed = 1'b0;
        foreach (lock_last_tsf[w]) begin
          if (beacon_tsfs[b] >= lock_last_tsf[w] && beacon_tsfs[b] <= lock_last_tsf[w] + 200 &&
              tbtt_inside(w, grid_tsf)) begin
            placed = 1'b1;
          end
        end
        if (!placed) begin
          fail($sformatf("beacon %0d at TSF %0d is off the grid from %0d and follows no lock that held a TBTT",
                         b, beacon_tsfs[b], grid_tsf));
        end
        kept++;
      end
      foreach (lock_first_tsf[w]) begin
        int following;
        following = 0;
        foreach (beacon_tsfs[b]) begin
          if (beacon_tsfs[b] >= lock_last_tsf[w] && beacon_tsfs[b] <= lock_last_tsf[w] + 200) begin
            following++;
          end
        end
        if (tbtt_inside(w, grid_tsf) && following != 1) begin
          fail($sformatf("%0d beacons after the lock that held a TBTT, from TSF %0d to %0d", following,
                         lock_first_tsf[w], lock_last_tsf[w]));
        end
      end
      if (kept < 2) begin
        fail($sformatf("bench: %0d beacons kept over a lock, where the run places two", kept));
      end
      if (on_grid + kept != (beacon_tsfs[$] - grid_tsf + 512) / 1024 + 1) begin
        fail($sformatf("%0d beacons on the grid and %0d kept over %0d TBTTs", on_grid, kept,
                       (beacon_tsfs[$] - grid_tsf + 512) / 1024 + 1));
      end
      check_counters(0);

      // A clk_cfg reset clears CTRL.TEMPLATE_LOCK and so releases the lock
      template_lock(idle_ctrl);
      pulse_reset(DOMAIN_CFG, RESET_CYCLES);
      lock_held = 1'b0;
      reg_read(REG_STATUS, status);
      if (status[STATUS_TEMPLATE_LOCKED]) begin
        fail("STATUS.TEMPLATE_LOCKED still set after rst_cfg_n");
      end
      configure();

      // A clk_mac reset clears the grant and the template, and the lock is
      // granted again while it is still asked for
      template_lock(idle_ctrl);
      pulse_reset(DOMAIN_MAC, RESET_CYCLES);
      flush_due = 1'b1;
      clear_fetch_state();
      clear_model();
      for (int i = 0; i < 256; i++) begin
        peer_table_valid[i] = 1'b0;
      end
      wait_tables_ready();
      template_lock(idle_ctrl);
      for (int word = 0; word < TEMPLATE_ENTRIES; word++) begin
        table_expect(TABLE_DESC, BEACON_INDEX + word, 64'd0, "template entry after rst_mac_n");
      end
      template_unlock(idle_ctrl);
      check_counters((1 << 4) | (1 << 9));

      // Each kind that the response bit separates was seen
      for (int kind = KIND_ACK; kind <= KIND_BEACON; kind++) begin
        if (kind_count[kind] == 0) begin
          fail($sformatf("no %s PPDU in the run, so its response bit went unchecked", kind_name[kind]));
        end
      end
    endtask

    task automatic test_staging();
      add_peers(4);

      // Long frames with clk_sys sliding across clk_mac and back-pressure
      sys_drift       = 0.013;
      rx_ready_random = 1'b1;
      for (int i = 0; i < 14; i++) begin
        send_ppdu(plain_frame(OWN_ADDRESS, i % 4, i, 100, 1500 + 167 * i), 1'b0);
      end
      wait_rx_drained(200000.0);
      rx_ready_random = 1'b0;
      set_rx_ready(1'b1);
      sys_drift        = 0.0;

      // Fetch answers held across a clk_sys reset never become payload
      host_hold = 1'b1;
      feed(AC_BE, 0, 0, 0, 6, 700, 6);
      wait_answers(3);
      for (int slot = 0; slot < 6; slot++) begin
        change_host_byte(AC_BE * RING_SLOTS + slot, 40);
      end
      pulse_reset(DOMAIN_SYS, RESET_CYCLES);
      flush_due = 1'b1;
      clear_fetch_state();
      first_cycle_accesses();
      wait_tx_idle(400000.0);
      if (flush_requests < 2) begin
        fail("no flush request after rst_sys_n");
      end
      check_ring(AC_BE, 50000.0);
      check_counters(0);
    endtask
  endclass

  bench run = new();

  // ==================================================================
  // Host and peer processes
  // ==================================================================

  initial begin
    host_answer answer;
    forever begin
      while (answers.size() == 0 || host_hold) @(posedge clk_sys or negedge host_hold);
      if (host_immediate) begin
        host_immediate = 1'b0;
      end else begin
        repeat ($urandom_range(host_delay_max, 1)) @(posedge clk_sys);
      end
      if (host_hold || answers.size() == 0) begin
        continue;
      end
      answer = answers.pop_front();
      if (answer.marker) begin
        run.host_send_beat(64'd0, 8'hFF, 0, 1'b1, 1'b1);
      end else begin
        for (int beat = 0; beat < answer.data.size(); beat++) begin
          run.host_send_beat(answer.data[beat], answer.keep[beat], answer.ac,
                         beat == answer.data.size() - 1, 1'b0);
        end
      end
    end
  end

  initial begin
    forever begin
      while (data_queue.size() == 0) @(posedge clk_bb);
      run.handle_tx_ppdu(data_queue.pop_front());
    end
  end

  // ==================================================================
  // Run
  // ==================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("variant=%d", case_variant));
    trace = $test$plusargs("trace");
    run.power_on();
    case (test_name)
      "workload":        run.test_workload();
      "reset_mac":       run.test_reset_mac();
      "reset_cfg":       run.test_reset_cfg();
      "reset_bb":        run.test_reset_bb();
      "reset_sys":       run.test_reset_sys();
      "aggregate_retry": run.test_aggregate_retry();
      "blockack":        run.test_blockack();
      "peers":           run.test_peers();
      "edca":            run.test_edca();
      "edca_template":   begin run.test_edca(); run.restart(); run.test_template(); end
      "rx_errors":       run.test_rx_errors();
      "protocol_cases":  run.test_protocol_cases();
      "staging":         run.test_staging();
      "template":        run.test_template();
      "lone_mpdu":       begin run.add_peers(4); run.lone_mpdu_case(case_variant); run.check_counters(0); end
      "mixed_entries":   begin run.add_peers(4); run.mixed_entry_case(case_variant); run.check_counters(0); end
      "quick_restart":   begin run.add_peers(4); run.quick_restart_cases(case_variant); run.check_counters(0); end
      "response_timeout": begin run.add_peers(4); run.response_timeout_cases(case_variant); run.check_counters(0); end
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    if (response_queue.size() != 0) begin
      fail("response sent that no received frame asked for");
    end
    // One beat per clk_sys cycle on s_axis_tx_, outside resets
    if (host_beats_held * 10 > host_beats_taken) begin
      fail($sformatf("s_axis_tx_tready low for %0d cycles against %0d beats taken",
                     host_beats_held, host_beats_taken));
    end
    $display("PPDUs sent: %0d ACK, %0d CTS, %0d BlockAck, %0d data, %0d beacon, %0d other",
             kind_count[KIND_ACK], kind_count[KIND_CTS], kind_count[KIND_BA], kind_count[KIND_DATA],
             kind_count[KIND_BEACON], kind_count[KIND_OTHER]);
    $display("FIGURE cycles %0d", int'($realtime / mac_period));
    $display("BENCH PASS");
    $finish;
  end

endmodule
