// ====================================================================
// lmac.sv
// Lower-MAC top level
// ====================================================================

module lmac #(
  parameter int TRACKER_ENTRIES = 32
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
  output logic [23:0] phy_tx_vector,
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

  // Chains are stitched in the layout flow
  assign scan_out = 8'd0;

endmodule
