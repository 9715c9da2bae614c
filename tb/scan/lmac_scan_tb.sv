// ====================================================================
// lmac_scan_tb.sv
// Shift of a pattern through every scan chain
// ====================================================================

`timescale 1ns/1ps

module lmac_scan_tb;

  import lmac_scan_chains::*;

  localparam realtime SHIFT_PERIOD = 50ns;
  localparam int      TAIL_BITS    = 200;

  // ------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------

  logic        tester_clock = 1'b0;
  logic        clk_mac;
  logic        clk_cfg;
  logic        clk_bb;
  logic        clk_sys;
  logic        rst_mac_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
  logic        rst_bb_n  = 1'b1;
  logic        rst_sys_n = 1'b1;

  logic        phy_rx_start     = 1'b0;
  logic [15:0] phy_rx_vector    = '0;
  logic        phy_rx_valid     = 1'b0;
  logic [7:0]  phy_rx_data      = '0;
  logic        phy_rx_end       = 1'b0;
  logic        phy_rx_error     = 1'b0;
  logic        phy_tx_start;
  logic [24:0] phy_tx_vector;
  logic        phy_tx_valid;
  logic        phy_tx_ready     = 1'b0;
  logic [7:0]  phy_tx_data;
  logic        phy_tx_abort;
  logic        phy_cca          = 1'b0;

  logic [63:0] m_axis_rx_tdata;
  logic [7:0]  m_axis_rx_tkeep;
  logic        m_axis_rx_tvalid;
  logic        m_axis_rx_tready = 1'b0;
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

  logic        scan_en          = 1'b1;
  logic        test_mode        = 1'b1;
  logic [7:0]  scan_in          = '0;
  logic [7:0]  scan_out;

  // The tester drives every clock pin from one source with one phase
  assign clk_mac = tester_clock;
  assign clk_cfg = tester_clock;
  assign clk_bb  = tester_clock;
  assign clk_sys = tester_clock;

  lmac dut (.*);

  // ------------------------------------------------------------------
  // Pattern
  // ------------------------------------------------------------------

  // Each chain gets its own pseudo-random sequence, so that a chain
  // that is joined to another or cut short gives the wrong bits
  function automatic logic pattern_bit(int chain, int index);
    logic [31:0] state;
    state = 32'h9e37_79b9 ^ (32'(chain) * 32'h85eb_ca6b) ^ (32'(index) * 32'hc2b2_ae35);
    state = state ^ (state >> 16);
    state = state * 32'h7feb_352d;
    state = state ^ (state >> 15);
    return state[7];
  endfunction

  // ------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------

  int longest;
  int compared   [CHAINS];
  int mismatches [CHAINS];
  int unknowns   [CHAINS];

  initial begin
    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
      compared[chain]   = 0;
      mismatches[chain] = 0;
      unknowns[chain]   = 0;
    end

    // Inputs change mid-cycle, away from the rising edge
    for (int cycle = 0; cycle < longest + TAIL_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      #(SHIFT_PERIOD / 2) tester_clock = 1'b1;
      #(SHIFT_PERIOD / 4);

      // After the rising edge of cycle N the last cell holds the bit
      // that entered at cycle N - length + 1
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        entered = cycle - CHAIN_LENGTH[chain] + 1;
        if (entered < 0) begin
          continue;
        end
        compared[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknowns[chain]++;
        end else if (scan_out[chain] !== pattern_bit(chain, entered)) begin
          mismatches[chain]++;
        end
      end
      #(SHIFT_PERIOD / 4) tester_clock = 1'b0;
    end

    // Results
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d compared %0d mismatches %0d unknown %0d",
               chain, CHAIN_LENGTH[chain], compared[chain], mismatches[chain], unknowns[chain]);
      if (mismatches[chain] != 0 || unknowns[chain] != 0 || compared[chain] < TAIL_BITS) begin
        $error("scan chain %0d does not return its pattern after %0d shifts", chain, CHAIN_LENGTH[chain]);
      end
    end
    $display("SCAN done");
    $finish;
  end

endmodule
