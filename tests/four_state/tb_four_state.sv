//------------------------------------------------------------------------------
// tb_four_state.sv : unknown outputs of ulsch_top after reset
//------------------------------------------------------------------------------

`timescale 1ps / 1fs

module tb_four_state;

  integer passed = 0;
  integer failed = 0;
  event   report;

  task automatic check(input bit condition, input string name);
    if (condition) passed = passed + 1;
    else begin
      failed = failed + 1;
      $display("FAIL %s", name);
    end
  endtask

  //============================================================================
  // Board clocks
  //============================================================================

  localparam real OSC_HALF = 1.0e6 / (2.0 * `OSC_MHZ);
  localparam real REF_HALF = 1.0e6 / (2.0 * `REF_MHZ);
  localparam real CTL_HALF = 1.0e6 / (2.0 * `CTL_MHZ);
  localparam real RXC_HALF = 1.0e6 / (2.0 * `RXC_MHZ);

  logic osc_clk = 1'b0, ref_clk = 1'b0, ctl_clk = 1'b0, rgmii_rxc = 1'b0;

  always #(OSC_HALF) osc_clk   = !osc_clk;
  always #(REF_HALF) ref_clk   = !ref_clk;
  always #(CTL_HALF) ctl_clk   = !ctl_clk;
  always #(RXC_HALF) rgmii_rxc = !rgmii_rxc;

  //============================================================================
  // Idle inputs and buses
  //============================================================================

  logic [3:0] rgmii_rxd    = 4'b0000;
  logic       rgmii_rx_ctl = 1'b0;

  // Every control lane repeats the idle pattern, one bit per ctl_clk edge,
  // with the bit centre on the clock edge.
  localparam logic [7:0] IDLE_PATTERN = 8'b11100100;

  logic [3:0] ctl_data = 4'b0000;
  logic [2:0] ctl_bit  = 3'd0;

  always @(ctl_clk) begin
    #(CTL_HALF / 2.0);
    ctl_data = {4{IDLE_PATTERN[3'd7 - ctl_bit]}};
    ctl_bit  = ctl_bit + 3'd1;
  end

  // The PHY pulls MDIO up, and the SDRAM data bus is held low while neither
  // side drives it.
  wire        phy_mdio;
  wire [31:0] sdram_dq;

  pullup   mdio_pull (phy_mdio);
  pulldown dq_pull [31:0] (sdram_dq);

  //============================================================================
  // Device
  //============================================================================

  logic        rgmii_txc, rgmii_tx_ctl, phy_mdc, phy_reset_n;
  logic [3:0]  rgmii_txd;
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  logic [11:0] olink_data;
  logic        olink_clk, olink_frame;

  ulsch_top dut (
    .osc_clk, .ref_clk,
    .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .phy_mdc, .phy_mdio, .phy_reset_n,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .olink_data, .olink_clk, .olink_frame,
    .ctl_clk, .ctl_data
  );

  //============================================================================
  // Domain resets
  //============================================================================

  // A domain is watched from the first release of its reset that follows an
  // assertion.
  logic    sys_armed = 1'b0, gtx_armed = 1'b0, dp_armed = 1'b0;
  realtime sys_release, gtx_release, dp_release;

  initial begin
    wait (dut.rst_sys === 1'b1);
    wait (dut.rst_sys === 1'b0);
    sys_release = $realtime;
    sys_armed   = 1'b1;
  end

  initial begin
    wait (dut.rst_gtx === 1'b1);
    wait (dut.rst_gtx === 1'b0);
    gtx_release = $realtime;
    gtx_armed   = 1'b1;
  end

  initial begin
    wait (dut.rst_dp === 1'b1);
    wait (dut.rst_dp === 1'b0);
    dp_release = $realtime;
    dp_armed   = 1'b1;
  end

  //============================================================================
  // Output watches
  //============================================================================

  x_watch #(.NAME ("rgmii_txc"))                rgmii_txc_watch    (dut.clk_gtx, gtx_armed, rgmii_txc);
  x_watch #(.NAME ("rgmii_txd"),    .WIDTH (4)) rgmii_txd_watch    (dut.clk_gtx, gtx_armed, rgmii_txd);
  x_watch #(.NAME ("rgmii_tx_ctl"))             rgmii_tx_ctl_watch (dut.clk_gtx, gtx_armed, rgmii_tx_ctl);

  x_watch #(.NAME ("phy_mdc"))                  phy_mdc_watch      (dut.clk_sys, sys_armed, phy_mdc);
  x_watch #(.NAME ("phy_reset_n"))              phy_reset_n_watch  (dut.clk_sys, sys_armed, phy_reset_n);
  x_watch #(.NAME ("sdram_clk"))                sdram_clk_watch    (dut.clk_sys, sys_armed, sdram_clk);
  x_watch #(.NAME ("sdram_cke"))                sdram_cke_watch    (dut.clk_sys, sys_armed, sdram_cke);
  x_watch #(.NAME ("sdram_cs_n"))               sdram_cs_n_watch   (dut.clk_sys, sys_armed, sdram_cs_n);
  x_watch #(.NAME ("sdram_ras_n"))              sdram_ras_n_watch  (dut.clk_sys, sys_armed, sdram_ras_n);
  x_watch #(.NAME ("sdram_cas_n"))              sdram_cas_n_watch  (dut.clk_sys, sys_armed, sdram_cas_n);
  x_watch #(.NAME ("sdram_we_n"))               sdram_we_n_watch   (dut.clk_sys, sys_armed, sdram_we_n);
  x_watch #(.NAME ("sdram_ba"),     .WIDTH (2)) sdram_ba_watch     (dut.clk_sys, sys_armed, sdram_ba);
  x_watch #(.NAME ("sdram_a"),      .WIDTH (13)) sdram_a_watch     (dut.clk_sys, sys_armed, sdram_a);
  x_watch #(.NAME ("sdram_dqm"),    .WIDTH (4)) sdram_dqm_watch    (dut.clk_sys, sys_armed, sdram_dqm);

  x_watch #(.NAME ("olink_data"),   .WIDTH (12)) olink_data_watch  (dut.eclk_out, dp_armed, olink_data);
  x_watch #(.NAME ("olink_clk"))                olink_clk_watch    (dut.eclk_out, dp_armed, olink_clk);
  x_watch #(.NAME ("olink_frame"))              olink_frame_watch  (dut.eclk_out, dp_armed, olink_frame);

  // The link pins stay muted after reset, so the beats that would reach them
  // are watched as well.
  x_watch #(.NAME ("beat_code"),    .WIDTH (4))  beat_code_watch   (dut.clk_dp, dp_armed, dut.beat_code);
  x_watch #(.NAME ("beat_data"),    .WIDTH (48)) beat_data_watch   (dut.clk_dp, dp_armed, dut.beat_data);

  // Enables of the bidirectional pins, one watch per buffer, in clk_sys
  `include "enables.svh"

  //============================================================================
  // Run
  //============================================================================

  localparam real LIMIT = 500.0e6;
  localparam real AFTER = `AFTER_US * 1.0e6;

  initial begin
    while (!(sys_armed && gtx_armed && dp_armed) && $realtime < LIMIT) #1000;
    if (sys_armed && gtx_armed && dp_armed) #(AFTER);

    check(sys_armed, "rst_sys released");
    check(gtx_armed, "rst_gtx released");
    check(dp_armed, "rst_dp released");
    check(ENABLES == $bits(phy_mdio) + $bits(sdram_dq), "one enable watched for every bidirectional pin");
    $display("released: rst_sys %0.3f us, rst_gtx %0.3f us, rst_dp %0.3f us, end %0.3f us",
             sys_release / 1.0e6, gtx_release / 1.0e6, dp_release / 1.0e6, $realtime / 1.0e6);

    -> report;
    #1;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
