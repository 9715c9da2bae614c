// ====================================================================
// lmac_xcheck_tb.sv
// Known control outputs after every reset
// ====================================================================

`timescale 1ns/1ps

module lmac_xcheck_tb;

  localparam realtime MAC_PERIOD = 8.695ns;
  localparam realtime BB_PERIOD  = 12.5ns;
  localparam realtime SYS_PERIOD = 10.0ns;

  // Outputs are checked from a few cycles after the first release,
  // once the reset synchronizers have let go. Each later phase lasts
  // longer than the table clear of 256 clk_mac cycles.
  localparam int CHECK_DELAY   = 20;
  localparam int SETTLE_CYCLES = 400;

  // ------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------

  logic        clk_mac = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        clk_bb  = 1'b0;
  logic        clk_sys = 1'b0;
  logic        rst_mac_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        rst_bb_n  = 1'b0;
  logic        rst_sys_n = 1'b0;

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
  logic        s_axil_bready    = 1'b1;
  logic [11:0] s_axil_araddr    = '0;
  logic        s_axil_arvalid   = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready    = 1'b1;
  logic        irq;

  logic        scan_en          = 1'b0;
  logic        test_mode        = 1'b0;
  logic [7:0]  scan_in          = '0;
  logic [7:0]  scan_out;

  lmac dut (.*);

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  // clk_cfg is clk_mac divided by two with rising edges aligned
  always #(MAC_PERIOD / 2) clk_mac = ~clk_mac;
  always @(posedge clk_mac) clk_cfg <= ~clk_cfg;
  always #(BB_PERIOD / 2)  clk_bb  = ~clk_bb;
  always #(SYS_PERIOD / 2) clk_sys = ~clk_sys;

  // ------------------------------------------------------------------
  // Control outputs
  // ------------------------------------------------------------------

  localparam int CONTROLS = 12;

  // Bit 0 is the first name of the list below
  logic [CONTROLS-1:0] controls;
  assign controls = {irq, s_axil_rvalid, s_axil_arready,
                     s_axil_bvalid, s_axil_wready, s_axil_awready,
                     s_axis_tx_tready, m_axis_rx_tlast, m_axis_rx_tvalid,
                     phy_tx_abort, phy_tx_valid, phy_tx_start};

  string control_names [CONTROLS] = '{"phy_tx_start", "phy_tx_valid", "phy_tx_abort",
                                      "m_axis_rx_tvalid", "m_axis_rx_tlast", "s_axis_tx_tready",
                                      "s_axil_awready", "s_axil_wready", "s_axil_bvalid",
                                      "s_axil_arready", "s_axil_rvalid", "irq"};

  // Fields that count only while their qualifier is asserted
  function automatic string unknown_field();
    if (phy_tx_valid === 1'b1 && $isunknown(phy_tx_data))
      return "phy_tx_data";
    if (phy_tx_start === 1'b1 && $isunknown(phy_tx_vector))
      return "phy_tx_vector";
    if (m_axis_rx_tvalid === 1'b1 && $isunknown({m_axis_rx_tdata, m_axis_rx_tkeep, m_axis_rx_tdest, m_axis_rx_tuser}))
      return "m_axis_rx_tdata, tkeep, tdest or tuser";
    if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp))
      return "s_axil_bresp";
    if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rresp, s_axil_rdata}))
      return "s_axil_rresp or s_axil_rdata";
    return "";
  endfunction

  // ------------------------------------------------------------------
  // Checker
  // ------------------------------------------------------------------

  logic    checking = 1'b0;
  string   phase    = "power-on reset";
  int      samples  = 0;
  int      unknowns [CONTROLS];
  realtime first_unknown [CONTROLS];
  int      field_unknowns = 0;

  initial begin
    foreach (unknowns[index]) begin
      unknowns[index] = 0;
    end
  end

  // Sampled on the falling edge of every clock, away from the rising
  // edges that change the outputs
  always @(negedge clk_mac or negedge clk_cfg or negedge clk_bb or negedge clk_sys) begin
    if (checking) begin
      string field;
      samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknowns[index] == 0) begin
            first_unknown[index] = $realtime;
            $display("XCHECK unknown %s at %0.1f ns after %s", control_names[index], $realtime, phase);
          end
          unknowns[index]++;
        end
      end
      field = unknown_field();
      if (field != "") begin
        if (field_unknowns == 0) begin
          $display("XCHECK unknown %s while qualified at %0.1f ns after %s", field, $realtime, phase);
        end
        field_unknowns++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  task automatic mac_cycles(int count);
    repeat (count) @(posedge clk_mac);
  endtask

  // Asserted and released between clock edges of every domain
  task automatic reset_alone(string name);
    phase = {name, " alone"};
    mac_cycles(50);
    #3.1ns;
    case (name)
      "rst_mac_n": rst_mac_n = 1'b0;
      "rst_cfg_n": rst_cfg_n = 1'b0;
      "rst_bb_n":  rst_bb_n  = 1'b0;
      "rst_sys_n": rst_sys_n = 1'b0;
    endcase
    mac_cycles(40);
    #1.7ns;
    case (name)
      "rst_mac_n": rst_mac_n = 1'b1;
      "rst_cfg_n": rst_cfg_n = 1'b1;
      "rst_bb_n":  rst_bb_n  = 1'b1;
      "rst_sys_n": rst_sys_n = 1'b1;
    endcase
    mac_cycles(SETTLE_CYCLES);
    $display("XCHECK phase %s done at %0.1f ns", phase, $realtime);
  endtask

  initial begin
    mac_cycles(40);
    #2.3ns;
    {rst_mac_n, rst_cfg_n, rst_bb_n, rst_sys_n} = 4'b1111;
    mac_cycles(CHECK_DELAY);
    checking = 1'b1;
    mac_cycles(SETTLE_CYCLES - CHECK_DELAY);
    $display("XCHECK phase %s done at %0.1f ns", phase, $realtime);

    reset_alone("rst_mac_n");
    reset_alone("rst_cfg_n");
    reset_alone("rst_bb_n");
    reset_alone("rst_sys_n");

    // Results
    for (int index = 0; index < CONTROLS; index++) begin
      $display("XCHECK output %s unknown %0d of %0d samples", control_names[index], unknowns[index], samples);
      if (unknowns[index] != 0) begin
        $error("%s was unknown %0d times, first at %0.1f ns", control_names[index], unknowns[index], first_unknown[index]);
      end
    end
    $display("XCHECK qualified fields unknown %0d of %0d samples", field_unknowns, samples);
    if (field_unknowns != 0) begin
      $error("a qualified field was unknown %0d times", field_unknowns);
    end
    $display("XCHECK done");
    $finish;
  end

endmodule
