// ====================================================================
// lmac_csr.sv
// Register file, counters and table access sequencer
// ====================================================================

module lmac_csr (
  // Register clock
  input  logic        clk_cfg,
  input  logic        scan_en,
  input  logic        cfg_rst_n,
  input  logic        cfg_rst_request_n,
  input  logic        mac_rst_in_cfg,

  // Main clock
  input  logic        clk_mac,
  input  logic        mac_rst_n,
  input  logic        cfg_rst_in_mac,

  // AXI4-Lite slave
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

  // Configuration
  output logic        cfg_rx_en,
  output logic        cfg_tx_en,
  output logic        cfg_beacon_en,
  output logic        cfg_promisc,
  output logic        cfg_template_lock,
  output logic [7:0]  cfg_tick,
  output logic [47:0] cfg_mac_addr,
  output logic [47:0] cfg_bssid,
  output logic [7:0]  cfg_sifs,
  output logic [7:0]  cfg_slot,
  output logic [15:0] cfg_resp_timeout,
  output logic [6:0]  cfg_resp_mcs,
  output logic [15:0] cfg_resp_air,
  output logic [15:0] cfg_beacon_int,
  output logic [11:0] cfg_beacon_len,
  output logic [6:0]  cfg_beacon_mcs,
  output logic [63:0] cfg_edca,
  output logic [23:0] cfg_ring_tail,

  // Status
  input  logic [23:0] ring_done,
  input  logic        peer_clear_done,
  input  logic        sb_clear_done,
  input  logic        desc_clear_done,
  input  logic        template_locked,
  input  logic [15:0] nav_us,
  input  logic [63:0] tsf,

  // Events
  input  logic        ev_rx_good,
  input  logic        ev_rx_fcs,
  input  logic        ev_rx_nospace,
  input  logic        ev_rx_delim,
  input  logic        ev_rx_lost,
  input  logic        ev_rx_lost_sys,
  input  logic        ev_tx_ppdu,
  input  logic        ev_tx_acked,
  input  logic        ev_tx_retry,
  input  logic        ev_tx_failed,
  input  logic        ev_tx_lost,
  input  logic        ev_resp,
  input  logic        ev_beacon,
  input  logic [3:0]  ev_settled,

  // Table access
  output logic        tbl_write,
  output logic [7:0]  tbl_index,
  output logic [63:0] tbl_wdata,
  output logic        tbl_sel,
  output logic        tbl_req_peer,
  output logic        tbl_req_sb,
  output logic        tbl_req_desc,
  input  logic        tbl_ack_peer,
  input  logic [63:0] tbl_rdata_peer,
  input  logic        tbl_ack_sb,
  input  logic [63:0] tbl_rdata_sb,
  input  logic        tbl_ack_desc,
  input  logic        tbl_refused_desc,
  input  logic [63:0] tbl_rdata_desc
);

  // ==================================================================
  // Register map
  // ==================================================================

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_TICK         = 12'h00C;
  localparam logic [11:0] ADDR_MAC_ADDR0    = 12'h010;
  localparam logic [11:0] ADDR_MAC_ADDR1    = 12'h014;
  localparam logic [11:0] ADDR_BSSID0       = 12'h018;
  localparam logic [11:0] ADDR_BSSID1       = 12'h01C;
  localparam logic [11:0] ADDR_IFS          = 12'h020;
  localparam logic [11:0] ADDR_RESP         = 12'h024;
  localparam logic [11:0] ADDR_BEACON       = 12'h028;
  localparam logic [11:0] ADDR_BEACON_MCS   = 12'h02C;
  localparam logic [11:0] ADDR_EDCA_BE      = 12'h030;
  localparam logic [11:0] ADDR_EDCA_BK      = 12'h034;
  localparam logic [11:0] ADDR_EDCA_VI      = 12'h038;
  localparam logic [11:0] ADDR_EDCA_VO      = 12'h03C;
  localparam logic [11:0] ADDR_TSF_LO       = 12'h040;
  localparam logic [11:0] ADDR_TSF_HI       = 12'h044;
  localparam logic [11:0] ADDR_NAV          = 12'h048;
  localparam logic [11:0] ADDR_IRQ_STATUS   = 12'h050;
  localparam logic [11:0] ADDR_IRQ_ENABLE   = 12'h054;
  localparam logic [11:0] ADDR_RING_TAIL_BE = 12'h060;
  localparam logic [11:0] ADDR_RING_TAIL_BK = 12'h064;
  localparam logic [11:0] ADDR_RING_TAIL_VI = 12'h068;
  localparam logic [11:0] ADDR_RING_TAIL_VO = 12'h06C;
  localparam logic [11:0] ADDR_RING_DONE_BE = 12'h070;
  localparam logic [11:0] ADDR_RING_DONE_BK = 12'h074;
  localparam logic [11:0] ADDR_RING_DONE_VI = 12'h078;
  localparam logic [11:0] ADDR_RING_DONE_VO = 12'h07C;
  localparam logic [11:0] ADDR_TABLE_CMD    = 12'h100;
  localparam logic [11:0] ADDR_TABLE_DATA0  = 12'h108;
  localparam logic [11:0] ADDR_TABLE_DATA1  = 12'h10C;
  localparam logic [11:0] ADDR_HASH_ADDR0   = 12'h110;
  localparam logic [11:0] ADDR_HASH_ADDR1   = 12'h114;
  localparam logic [11:0] ADDR_HASH         = 12'h118;

  // Counters sit at 0x080 + 4 x index
  localparam logic [5:0]  COUNTER_PAGE      = 6'h02;
  localparam int          COUNTERS          = 12;

  localparam logic [31:0] ID_VALUE          = 32'h4C4D_0100;

  localparam logic [1:0]  RESP_OKAY         = 2'b00;
  localparam logic [1:0]  RESP_SLVERR       = 2'b10;

  // Reset values
  localparam logic [7:0]  TICK_RESET        = 8'd135;
  localparam logic [7:0]  SIFS_RESET        = 8'd16;
  localparam logic [7:0]  SLOT_RESET        = 8'd9;
  localparam logic [15:0] TIMEOUT_RESET     = 16'd60;
  localparam logic [15:0] AIRTIME_RESET     = 16'd44;
  localparam logic [15:0] INTERVAL_RESET    = 16'd100;
  localparam logic [15:0] EDCA_BE_RESET     = 16'h7A43;
  localparam logic [15:0] EDCA_BK_RESET     = 16'h7A47;
  localparam logic [15:0] EDCA_VI_RESET     = 16'h7432;
  localparam logic [15:0] EDCA_VO_RESET     = 16'h7322;

  // Table numbers
  localparam logic [1:0]  TABLE_DESC        = 2'd0;
  localparam logic [1:0]  TABLE_PEER        = 2'd1;
  localparam logic [1:0]  TABLE_WINDOW      = 2'd2;

  // ==================================================================
  // Register clock: AXI4-Lite transfer sequence
  // ==================================================================

  typedef enum logic [3:0] {
    BUS_IDLE,
    WRITE_ACCEPT,
    WRITE_APPLY,
    TABLE_START,
    TABLE_WAIT,
    UPDATE_START,
    UPDATE_WAIT,
    WRITE_RESPONSE,
    READ_ACCEPT,
    READ_CAPTURE,
    READ_RESPONSE
  } bus_state_t;

  bus_state_t  bus_state_q;
  logic [9:0]  address_q;
  logic [11:0] byte_address;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;
  logic [1:0]  write_response_q;
  logic [31:0] read_data_q;
  logic        bus_open;
  logic        write_handshake;
  logic        read_handshake;
  logic        write_enable;
  logic        ring_tail_write;
  logic [31:0] register_image;
  logic [31:0] write_value;

  // Register and crossing state
  logic [4:0]  ctrl_q;
  logic [7:0]  tick_q;
  logic [47:0] mac_addr_q;
  logic [47:0] bssid_q;
  logic [7:0]  sifs_q;
  logic [7:0]  slot_q;
  logic [15:0] timeout_q;
  logic [6:0]  resp_mcs_q;
  logic [15:0] resp_air_q;
  logic [15:0] beacon_int_q;
  logic [11:0] beacon_len_q;
  logic [6:0]  beacon_mcs_q;
  logic [15:0] edca_q [4];
  logic [5:0]  irq_enable_q;
  logic [5:0]  ring_tail_q [4];
  logic [7:0]  table_index_q;
  logic [1:0]  table_select_q;
  logic        table_write_q;
  logic [63:0] table_data_q;
  logic [47:0] hash_addr_q;
  logic [6:0]  hash0_q;
  logic [6:0]  hash1_q;
  logic [31:0] tsf_high_q;
  logic        irq_q;

  logic        table_request_q;
  logic        table_ack_q;
  logic [63:0] table_result_q;
  logic        table_refused_q;
  logic        update_request_q;
  logic        update_irq_q;
  logic [1:0]  update_ac_q;
  logic [5:0]  update_value_q;
  logic        update_ack_q;
  logic [5:0]  irq_pending_q;
  logic [31:0] counter_q [COUNTERS];
  logic        tables_ready;

  // The ready signals fall at once on the local reset request and while
  // the clk_mac domain is in reset, so no transfer meets logic being
  // cleared. A response comes from clk_cfg registers alone and is held
  // through a clk_mac reset until its handshake.
  assign bus_open = cfg_rst_request_n & ~mac_rst_in_cfg;

  assign s_axil_awready = (bus_state_q == WRITE_ACCEPT) & bus_open;
  assign s_axil_wready  = (bus_state_q == WRITE_ACCEPT) & bus_open;
  assign s_axil_bvalid  = (bus_state_q == WRITE_RESPONSE) & cfg_rst_request_n;
  assign s_axil_bresp   = write_response_q;
  assign s_axil_arready = (bus_state_q == READ_ACCEPT) & bus_open;
  assign s_axil_rvalid  = (bus_state_q == READ_RESPONSE) & cfg_rst_request_n;
  assign s_axil_rdata   = read_data_q;
  assign s_axil_rresp   = RESP_OKAY;

  assign write_handshake = s_axil_awready & s_axil_awvalid & s_axil_wvalid;
  assign read_handshake  = s_axil_arready & s_axil_arvalid;
  assign write_enable    = (bus_state_q == WRITE_APPLY);
  assign byte_address    = {address_q, 2'b00};
  assign ring_tail_write = (byte_address >= ADDR_RING_TAIL_BE) && (byte_address <= ADDR_RING_TAIL_VO);

  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      bus_state_q      <= BUS_IDLE;
      address_q        <= '0;
      write_data_q     <= '0;
      write_strobe_q   <= '0;
      write_response_q <= RESP_OKAY;
      table_request_q  <= 1'b0;
      update_request_q <= 1'b0;
      update_irq_q     <= 1'b0;
      update_ac_q      <= '0;
      update_value_q   <= '0;
    end else begin
      case (bus_state_q)
        BUS_IDLE: begin
          if (bus_open && s_axil_awvalid && s_axil_wvalid) begin
            bus_state_q <= WRITE_ACCEPT;
          end else if (bus_open && s_axil_arvalid) begin
            bus_state_q <= READ_ACCEPT;
          end
        end

        WRITE_ACCEPT: begin
          if (write_handshake) begin
            address_q      <= s_axil_awaddr[11:2];
            write_data_q   <= s_axil_wdata;
            write_strobe_q <= s_axil_wstrb;
            bus_state_q    <= WRITE_APPLY;
          end
        end

        WRITE_APPLY: begin
          write_response_q <= RESP_OKAY;
          update_irq_q     <= (byte_address == ADDR_IRQ_STATUS);
          update_ac_q      <= address_q[1:0];
          if (byte_address == ADDR_IRQ_STATUS) begin
            update_value_q <= write_data_q[5:0] & {6{write_strobe_q[0]}};
          end else begin
            update_value_q <= write_value[5:0];
          end
          if (byte_address == ADDR_TABLE_CMD) begin
            bus_state_q <= TABLE_START;
          end else if (byte_address == ADDR_IRQ_STATUS || ring_tail_write) begin
            bus_state_q <= UPDATE_START;
          end else begin
            bus_state_q <= WRITE_RESPONSE;
          end
        end

        // Table access: level request held until the level acknowledge
        TABLE_START: begin
          if (mac_rst_in_cfg) begin
            write_response_q <= RESP_SLVERR;
            bus_state_q      <= WRITE_RESPONSE;
          end else if (!table_ack_q) begin
            table_request_q <= 1'b1;
            bus_state_q     <= TABLE_WAIT;
          end
        end

        TABLE_WAIT: begin
          if (mac_rst_in_cfg) begin
            table_request_q  <= 1'b0;
            write_response_q <= RESP_SLVERR;
            bus_state_q      <= WRITE_RESPONSE;
          end else if (table_ack_q) begin
            table_request_q  <= 1'b0;
            write_response_q <= table_refused_q ? RESP_SLVERR : RESP_OKAY;
            bus_state_q      <= WRITE_RESPONSE;
          end
        end

        // Interrupt clear or ring tail: same handshake, and no error if
        // clk_mac resets, since that reset clears both anyway
        UPDATE_START: begin
          if (mac_rst_in_cfg) begin
            bus_state_q <= WRITE_RESPONSE;
          end else if (!update_ack_q) begin
            update_request_q <= 1'b1;
            bus_state_q      <= UPDATE_WAIT;
          end
        end

        UPDATE_WAIT: begin
          if (mac_rst_in_cfg || update_ack_q) begin
            update_request_q <= 1'b0;
            bus_state_q      <= WRITE_RESPONSE;
          end
        end

        WRITE_RESPONSE: begin
          if (s_axil_bvalid && s_axil_bready) begin
            bus_state_q <= BUS_IDLE;
          end
        end

        READ_ACCEPT: begin
          if (read_handshake) begin
            address_q   <= s_axil_araddr[11:2];
            bus_state_q <= READ_CAPTURE;
          end
        end

        READ_CAPTURE: begin
          bus_state_q <= READ_RESPONSE;
        end

        READ_RESPONSE: begin
          if (s_axil_rvalid && s_axil_rready) begin
            bus_state_q <= BUS_IDLE;
          end
        end

        default: begin
          bus_state_q <= BUS_IDLE;
        end
      endcase
    end
  end

  // ==================================================================
  // Register clock: register image and read data
  // ==================================================================

  // Counters, RING_DONE, IRQ_STATUS, NAV, TSF and STATUS come from
  // clk_mac flip-flops over timed paths, since the clock edges are aligned.
  always_comb begin
    register_image = '0;
    if (address_q[9:4] == COUNTER_PAGE) begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (address_q[3:0] == 4'(index)) begin
          register_image = counter_q[index];
        end
      end
    end else begin
      case (byte_address)
        ADDR_ID:           register_image = ID_VALUE;
        ADDR_CTRL:         register_image = {27'd0, ctrl_q};
        ADDR_STATUS:       register_image = {30'd0, template_locked, tables_ready};
        ADDR_TICK:         register_image = {24'd0, tick_q};
        ADDR_MAC_ADDR0:    register_image = mac_addr_q[31:0];
        ADDR_MAC_ADDR1:    register_image = {16'd0, mac_addr_q[47:32]};
        ADDR_BSSID0:       register_image = bssid_q[31:0];
        ADDR_BSSID1:       register_image = {16'd0, bssid_q[47:32]};
        ADDR_IFS:          register_image = {timeout_q, slot_q, sifs_q};
        ADDR_RESP:         register_image = {resp_air_q, 9'd0, resp_mcs_q};
        ADDR_BEACON:       register_image = {4'd0, beacon_len_q, beacon_int_q};
        ADDR_BEACON_MCS:   register_image = {25'd0, beacon_mcs_q};
        ADDR_EDCA_BE:      register_image = {16'd0, edca_q[0]};
        ADDR_EDCA_BK:      register_image = {16'd0, edca_q[1]};
        ADDR_EDCA_VI:      register_image = {16'd0, edca_q[2]};
        ADDR_EDCA_VO:      register_image = {16'd0, edca_q[3]};
        ADDR_TSF_LO:       register_image = tsf[31:0];
        ADDR_TSF_HI:       register_image = tsf_high_q;
        ADDR_NAV:          register_image = {16'd0, nav_us};
        ADDR_IRQ_STATUS:   register_image = {26'd0, irq_pending_q};
        ADDR_IRQ_ENABLE:   register_image = {26'd0, irq_enable_q};
        ADDR_RING_TAIL_BE: register_image = {26'd0, ring_tail_q[0]};
        ADDR_RING_TAIL_BK: register_image = {26'd0, ring_tail_q[1]};
        ADDR_RING_TAIL_VI: register_image = {26'd0, ring_tail_q[2]};
        ADDR_RING_TAIL_VO: register_image = {26'd0, ring_tail_q[3]};
        ADDR_RING_DONE_BE: register_image = {26'd0, ring_done[5:0]};
        ADDR_RING_DONE_BK: register_image = {26'd0, ring_done[11:6]};
        ADDR_RING_DONE_VI: register_image = {26'd0, ring_done[17:12]};
        ADDR_RING_DONE_VO: register_image = {26'd0, ring_done[23:18]};
        ADDR_TABLE_CMD:    register_image = {15'd0, table_write_q, 6'd0, table_select_q, table_index_q};
        ADDR_TABLE_DATA0:  register_image = table_data_q[31:0];
        ADDR_TABLE_DATA1:  register_image = table_data_q[63:32];
        ADDR_HASH_ADDR0:   register_image = hash_addr_q[31:0];
        ADDR_HASH_ADDR1:   register_image = {16'd0, hash_addr_q[47:32]};
        ADDR_HASH:         register_image = {17'd0, hash1_q, 1'b0, hash0_q};
        default:           register_image = '0;
      endcase
    end
  end

  // Byte strobes
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (write_strobe_q[lane]) begin
        write_value[8*lane +: 8] = write_data_q[8*lane +: 8];
      end else begin
        write_value[8*lane +: 8] = register_image[8*lane +: 8];
      end
    end
  end

  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      read_data_q <= '0;
    end else if (bus_state_q == READ_CAPTURE) begin
      read_data_q <= register_image;
    end
  end

  // A TSF_LO read latches the upper half from the same clk_mac edge
  logic tsf_high_load;
  logic tsf_high_clk;

  assign tsf_high_load = (bus_state_q == READ_CAPTURE) && (byte_address == ADDR_TSF_LO);

  lmac_clock_gate u_tsf_high_gate (
    .clk         (clk_cfg),
    .enable      (tsf_high_load),
    .test_enable (scan_en),
    .gated_clk   (tsf_high_clk)
  );

  always_ff @(posedge tsf_high_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      tsf_high_q <= '0;
    end else begin
      tsf_high_q <= tsf[63:32];
    end
  end

  // ==================================================================
  // Register clock: host-written registers
  // ==================================================================

  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      ctrl_q       <= '0;
      tick_q       <= TICK_RESET;
      beacon_mcs_q <= '0;
      irq_enable_q <= '0;
    end else if (write_enable) begin
      case (byte_address)
        ADDR_CTRL: begin
          ctrl_q <= write_value[4:0];
        end
        ADDR_TICK: begin
          tick_q <= write_value[7:0];
        end
        ADDR_BEACON_MCS: begin
          beacon_mcs_q <= write_value[6:0];
        end
        ADDR_IRQ_ENABLE: begin
          irq_enable_q <= write_value[5:0];
        end
        default: begin
        end
      endcase
    end
  end

  // ==================================================================
  // Register clock: gated host-written banks
  // ==================================================================

  // Banks of more than ten bits, one gate for each register address
  localparam int HOST_BANKS = 13;

  localparam int BANK_MAC_ADDR0  = 0;
  localparam int BANK_MAC_ADDR1  = 1;
  localparam int BANK_BSSID0     = 2;
  localparam int BANK_BSSID1     = 3;
  localparam int BANK_IFS        = 4;
  localparam int BANK_RESP       = 5;
  localparam int BANK_BEACON     = 6;
  localparam int BANK_EDCA       = 7;
  localparam int BANK_HASH_ADDR0 = 11;
  localparam int BANK_HASH_ADDR1 = 12;

  localparam logic [11:0] BANK_ADDRESS [HOST_BANKS] = '{
    ADDR_MAC_ADDR0, ADDR_MAC_ADDR1, ADDR_BSSID0, ADDR_BSSID1, ADDR_IFS, ADDR_RESP, ADDR_BEACON,
    ADDR_EDCA_BE, ADDR_EDCA_BK, ADDR_EDCA_VI, ADDR_EDCA_VO, ADDR_HASH_ADDR0, ADDR_HASH_ADDR1
  };

  logic [HOST_BANKS-1:0] bank_load;
  logic [HOST_BANKS-1:0] bank_clk;

  // The gates are also open while cfg_rst_n is low. A reset held from
  // power-up makes no edge in a two-state simulation, so only a clock
  // edge loads the non-zero reset values there.
  for (genvar bank = 0; bank < HOST_BANKS; bank++) begin : g_bank
    assign bank_load[bank] = (write_enable && (byte_address == BANK_ADDRESS[bank])) || !cfg_rst_n;

    lmac_clock_gate u_gate (
      .clk         (clk_cfg),
      .enable      (bank_load[bank]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[bank])
    );
  end

  always_ff @(posedge bank_clk[BANK_MAC_ADDR0] or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      mac_addr_q[31:0] <= '0;
    end else begin
      mac_addr_q[31:0] <= write_value;
    end
  end

  always_ff @(posedge bank_clk[BANK_MAC_ADDR1] or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      mac_addr_q[47:32] <= '0;
    end else begin
      mac_addr_q[47:32] <= write_value[15:0];
    end
  end

  always_ff @(posedge bank_clk[BANK_BSSID0] or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      bssid_q[31:0] <= '0;
    end else begin
      bssid_q[31:0] <= write_value;
    end
  end

  always_ff @(posedge bank_clk[BANK_BSSID1] or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      bssid_q[47:32] <= '0;
    end else begin
      bssid_q[47:32] <= write_value[15:0];
    end
  end

  always_ff @(posedge bank_clk[BANK_IFS] or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      sifs_q    <= SIFS_RESET;
      slot_q    <= SLOT_RESET;
      timeout_q <= TIMEOUT_RESET;
    end else begin
      sifs_q    <= write_value[7:0];
      slot_q    <= write_value[15:8];
      timeout_q <= write_value[31:16];
    end
  end

  always_ff @(posedge bank_clk[BANK_RESP] or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      resp_mcs_q <= '0;
      resp_air_q <= AIRTIME_RESET;
    end else begin
      resp_mcs_q <= write_value[6:0];
      resp_air_q <= write_value[31:16];
    end
  end

  always_ff @(posedge bank_clk[BANK_BEACON] or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      beacon_int_q <= INTERVAL_RESET;
      beacon_len_q <= '0;
    end else begin
      beacon_int_q <= write_value[15:0];
      beacon_len_q <= write_value[27:16];
    end
  end

  localparam logic [15:0] EDCA_RESET [4] = '{EDCA_BE_RESET, EDCA_BK_RESET, EDCA_VI_RESET, EDCA_VO_RESET};

  for (genvar ac = 0; ac < 4; ac++) begin : g_edca
    always_ff @(posedge bank_clk[BANK_EDCA + ac] or negedge cfg_rst_n) begin
      if (!cfg_rst_n) begin
        edca_q[ac] <= EDCA_RESET[ac];
      end else begin
        edca_q[ac] <= write_value[15:0];
      end
    end
  end

  always_ff @(posedge bank_clk[BANK_HASH_ADDR0] or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      hash_addr_q[31:0] <= '0;
    end else begin
      hash_addr_q[31:0] <= write_value;
    end
  end

  always_ff @(posedge bank_clk[BANK_HASH_ADDR1] or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      hash_addr_q[47:32] <= '0;
    end else begin
      hash_addr_q[47:32] <= write_value[15:0];
    end
  end

  // ==================================================================
  // Register clock: table command and data
  // ==================================================================

  logic table_command_load;
  logic table_read_done;
  logic table_data_low_load;
  logic table_data_high_load;
  logic table_command_clk;
  logic table_data_low_clk;
  logic table_data_high_clk;

  // A completed read loads both data words from the result
  assign table_read_done      = (bus_state_q == TABLE_WAIT) && table_ack_q && !mac_rst_in_cfg && !table_write_q;
  assign table_command_load   = write_enable && (byte_address == ADDR_TABLE_CMD);
  assign table_data_low_load  = (write_enable && (byte_address == ADDR_TABLE_DATA0)) || table_read_done;
  assign table_data_high_load = (write_enable && (byte_address == ADDR_TABLE_DATA1)) || table_read_done;

  lmac_clock_gate u_table_command_gate (
    .clk         (clk_cfg),
    .enable      (table_command_load),
    .test_enable (scan_en),
    .gated_clk   (table_command_clk)
  );

  lmac_clock_gate u_table_data_low_gate (
    .clk         (clk_cfg),
    .enable      (table_data_low_load),
    .test_enable (scan_en),
    .gated_clk   (table_data_low_clk)
  );

  lmac_clock_gate u_table_data_high_gate (
    .clk         (clk_cfg),
    .enable      (table_data_high_load),
    .test_enable (scan_en),
    .gated_clk   (table_data_high_clk)
  );

  always_ff @(posedge table_command_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      table_index_q  <= '0;
      table_select_q <= '0;
      table_write_q  <= 1'b0;
    end else begin
      table_index_q  <= write_value[7:0];
      table_select_q <= write_value[9:8];
      table_write_q  <= write_value[16];
    end
  end

  // A host write and a completed read never fall in the same cycle,
  // since they come from different bus states
  always_ff @(posedge table_data_low_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      table_data_q[31:0] <= '0;
    end else if (write_enable) begin
      table_data_q[31:0] <= write_value;
    end else begin
      table_data_q[31:0] <= table_result_q[31:0];
    end
  end

  always_ff @(posedge table_data_high_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      table_data_q[63:32] <= '0;
    end else if (write_enable) begin
      table_data_q[63:32] <= write_value;
    end else begin
      table_data_q[63:32] <= table_result_q[63:32];
    end
  end

  // ==================================================================
  // Register clock: peer hash
  // ==================================================================

  logic [6:0] hash0;
  logic [6:0] hash1;

  // Way 0: exclusive OR of the seven-bit groups, the last padded with 0
  always_comb begin
    hash0 = {1'b0, hash_addr_q[47:42]};
    for (int group = 0; group < 6; group++) begin
      hash0 = hash0 ^ hash_addr_q[7*group +: 7];
    end
  end

  // Way 1: CRC-7, x^7 + x^3 + 1, register from 0, address bit 0 first
  always_comb begin
    logic feedback;

    hash1 = '0;
    for (int index = 0; index < 48; index++) begin
      feedback = hash1[6] ^ hash_addr_q[index];
      hash1    = {hash1[5:0], 1'b0} ^ {3'b000, feedback, 2'b00, feedback};
    end
  end

  // One register stage behind HASH_ADDR: the CRC is 48 bits deep
  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      hash0_q <= '0;
      hash1_q <= '0;
    end else begin
      hash0_q <= hash0;
      hash1_q <= hash1;
    end
  end

  // ==================================================================
  // Register clock: interrupt
  // ==================================================================

  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(irq_pending_q & irq_enable_q);
    end
  end

  assign irq = irq_q & cfg_rst_request_n;

  // ==================================================================
  // Configuration outputs
  // ==================================================================

  assign cfg_rx_en         = ctrl_q[0];
  assign cfg_tx_en         = ctrl_q[1];
  assign cfg_beacon_en     = ctrl_q[2];
  assign cfg_promisc       = ctrl_q[3];
  assign cfg_template_lock = ctrl_q[4];
  assign cfg_tick          = tick_q;
  assign cfg_mac_addr      = mac_addr_q;
  assign cfg_bssid         = bssid_q;
  assign cfg_sifs          = sifs_q;
  assign cfg_slot          = slot_q;
  assign cfg_resp_timeout  = timeout_q;
  assign cfg_resp_mcs      = resp_mcs_q;
  assign cfg_resp_air      = resp_air_q;
  assign cfg_beacon_int    = beacon_int_q;
  assign cfg_beacon_len    = beacon_len_q;
  assign cfg_beacon_mcs    = beacon_mcs_q;
  assign cfg_edca          = {edca_q[3], edca_q[2], edca_q[1], edca_q[0]};
  assign cfg_ring_tail     = {ring_tail_q[3], ring_tail_q[2], ring_tail_q[1], ring_tail_q[0]};

  // ==================================================================
  // Main clock: event counters
  // ==================================================================

  logic [1:0]  counter_step [COUNTERS];
  logic [12:0] event_q;

  // Events are registered before they are counted because they come
  // from across the block
  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= {ev_beacon, ev_resp, ev_tx_lost, ev_tx_failed, ev_tx_retry, ev_tx_acked,
                  ev_tx_ppdu, ev_rx_lost_sys, ev_rx_lost, ev_rx_delim, ev_rx_nospace,
                  ev_rx_fcs, ev_rx_good};
    end
  end

  // Order follows the register map from CNT_RX_GOOD
  always_comb begin
    counter_step[0]  = {1'b0, event_q[0]};
    counter_step[1]  = {1'b0, event_q[1]};
    counter_step[2]  = {1'b0, event_q[2]};
    counter_step[3]  = {1'b0, event_q[3]};
    counter_step[4]  = {1'b0, event_q[4]} + {1'b0, event_q[5]};
    counter_step[5]  = {1'b0, event_q[6]};
    counter_step[6]  = {1'b0, event_q[7]};
    counter_step[7]  = {1'b0, event_q[8]};
    counter_step[8]  = {1'b0, event_q[9]};
    counter_step[9]  = {1'b0, event_q[10]};
    counter_step[10] = {1'b0, event_q[11]};
    counter_step[11] = {1'b0, event_q[12]};
  end

  // A counter is clocked only in a cycle with a step, since a zero step
  // leaves it as it is
  logic [COUNTERS-1:0] counter_load;
  logic [COUNTERS-1:0] counter_clk;

  // Each counter adds in two 16-bit halves. The wrap flag is registered
  // with the low half and is set while that half holds 0xFFFE or 0xFFFF,
  // so the carry into the high half is known from the flag and the step
  // alone and both halves step at the same edge. A read therefore never
  // sees a torn value.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        wrap_q;
    logic [15:0] low_half;
    logic [15:0] high_half;
    logic [2:0]  low_bits_sum;
    logic        low_carry;
    logic        wrap_next;

    assign counter_load[index] = counter_step[index] != 2'd0;

    assign low_half  = counter_q[index][15:0];
    assign high_half = counter_q[index][31:16];
    assign low_carry = wrap_q & (counter_step[index][1] | (counter_step[index][0] & low_half[0]));

    // The next low half is 0xFFFE or 0xFFFF when its bits 15:2 are all
    // ones now and the step takes bits 1:0 to 2 or 3 without a carry
    assign low_bits_sum = {1'b0, low_half[1:0]} + {1'b0, counter_step[index]};
    assign wrap_next    = (&low_half[15:2]) & (low_bits_sum[2:1] == 2'b01);

    lmac_clock_gate u_gate (
      .clk         (clk_mac),
      .enable      (counter_load[index]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk[index])
    );

    always_ff @(posedge counter_clk[index] or negedge mac_rst_n) begin
      if (!mac_rst_n) begin
        counter_q[index] <= '0;
        wrap_q           <= 1'b0;
      end else begin
        counter_q[index][15:0]  <= low_half + {14'd0, counter_step[index]};
        counter_q[index][31:16] <= high_half + {15'd0, low_carry};
        wrap_q                  <= wrap_next;
      end
    end
  end

  // ==================================================================
  // Main clock: interrupt pending bits
  // ==================================================================

  logic [5:0] irq_events;
  logic       update_now;
  logic       clear_now;

  assign irq_events = {ev_rx_lost | ev_rx_lost_sys | ev_tx_lost, ev_beacon, ev_settled};

  // An update is taken once per request, and an event in the clear cycle wins
  assign update_now = update_request_q & ~update_ack_q & ~cfg_rst_in_mac;
  assign clear_now  = update_now & update_irq_q;

  // IRQ_STATUS is host-written, so it also returns to 0 on a clk_cfg reset
  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      irq_pending_q <= '0;
      update_ack_q  <= 1'b0;
    end else begin
      update_ack_q <= update_request_q & ~cfg_rst_in_mac;
      if (cfg_rst_in_mac) begin
        irq_pending_q <= '0;
      end else if (clear_now) begin
        irq_pending_q <= (irq_pending_q & ~update_value_q) | irq_events;
      end else begin
        irq_pending_q <= irq_pending_q | irq_events;
      end
    end
  end

  // ==================================================================
  // Main clock: ring tails
  // ==================================================================

  // The tails live beside the rings, so that a clk_mac reset empties them
  // with the descriptor table and a clk_cfg reset leaves the rings whole
  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      for (int ac = 0; ac < 4; ac++) begin
        ring_tail_q[ac] <= '0;
      end
    end else if (update_now && !update_irq_q) begin
      ring_tail_q[update_ac_q] <= update_value_q;
    end
  end

  // ==================================================================
  // Main clock: table access sequencer
  // ==================================================================

  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_OWNER,
    TABLE_DONE
  } table_state_t;

  table_state_t table_state_q;
  logic         owner_ack;
  logic [63:0]  owner_rdata;

  assign tables_ready = peer_clear_done & sb_clear_done & desc_clear_done;

  assign owner_ack = (tbl_req_desc & tbl_ack_desc)
                   | (tbl_req_peer & tbl_ack_peer)
                   | (tbl_req_sb & tbl_ack_sb);

  // Window entries are 32 bits wide
  always_comb begin
    if (tbl_req_desc) begin
      owner_rdata = tbl_rdata_desc;
    end else if (tbl_req_peer) begin
      owner_rdata = tbl_rdata_peer;
    end else if (tbl_sel) begin
      owner_rdata = tbl_rdata_sb;
    end else begin
      owner_rdata = {32'd0, tbl_rdata_sb[31:0]};
    end
  end

  logic table_start;
  logic table_answer;
  logic table_start_clk;
  logic table_answer_clk;

  assign table_start  = (table_state_q == TABLE_IDLE) && table_request_q && !cfg_rst_in_mac && tables_ready;
  assign table_answer = (table_state_q == TABLE_OWNER) && owner_ack;

  // A clk_cfg reset drops the command side at once, but a request already
  // given to an owner is let run to its acknowledge so that no stray
  // acknowledge can complete a later access.
  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      table_state_q <= TABLE_IDLE;
      table_ack_q   <= 1'b0;
      tbl_req_peer  <= 1'b0;
      tbl_req_sb    <= 1'b0;
      tbl_req_desc  <= 1'b0;
    end else begin
      case (table_state_q)
        TABLE_IDLE: begin
          if (table_start) begin
            tbl_req_desc  <= (table_select_q == TABLE_DESC);
            tbl_req_peer  <= (table_select_q == TABLE_PEER);
            tbl_req_sb    <= (table_select_q >= TABLE_WINDOW);
            table_state_q <= TABLE_OWNER;
          end
        end

        TABLE_OWNER: begin
          if (owner_ack) begin
            tbl_req_desc <= 1'b0;
            tbl_req_peer <= 1'b0;
            tbl_req_sb   <= 1'b0;
            if (table_request_q && !cfg_rst_in_mac) begin
              table_ack_q   <= 1'b1;
              table_state_q <= TABLE_DONE;
            end else begin
              table_state_q <= TABLE_IDLE;
            end
          end
        end

        TABLE_DONE: begin
          if (!table_request_q || cfg_rst_in_mac) begin
            table_ack_q   <= 1'b0;
            table_state_q <= TABLE_IDLE;
          end
        end

        default: begin
          table_state_q <= TABLE_IDLE;
        end
      endcase
    end
  end

  // Command copy and owner answer, each gated on its sequencer step
  lmac_clock_gate u_table_start_gate (
    .clk         (clk_mac),
    .enable      (table_start),
    .test_enable (scan_en),
    .gated_clk   (table_start_clk)
  );

  lmac_clock_gate u_table_answer_gate (
    .clk         (clk_mac),
    .enable      (table_answer),
    .test_enable (scan_en),
    .gated_clk   (table_answer_clk)
  );

  always_ff @(posedge table_start_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      tbl_write <= 1'b0;
      tbl_index <= '0;
      tbl_wdata <= '0;
      tbl_sel   <= 1'b0;
    end else begin
      tbl_write <= table_write_q;
      tbl_index <= table_index_q;
      tbl_wdata <= table_data_q;
      tbl_sel   <= table_select_q[0];
    end
  end

  always_ff @(posedge table_answer_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      table_result_q  <= '0;
      table_refused_q <= 1'b0;
    end else begin
      table_result_q  <= owner_rdata;
      table_refused_q <= tbl_req_desc & tbl_refused_desc;
    end
  end

endmodule
