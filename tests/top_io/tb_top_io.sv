//------------------------------------------------------------------------------
// tb_top_io.sv : clocks, resets and I/O cells of the top level
//------------------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_top_io;
  import ulsch_pkg::*;

  integer passed = 0;
  integer failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s at %0t ps", name, $time);
    end
  endtask

  //============================================================================
  // Board clocks
  //============================================================================

  logic osc_clk = 1'b0, ref_clk = 1'b0, ctl_clk = 1'b0, rgmii_rxc = 1'b0;
  bit   ref_on = 1'b1, ctl_on = 1'b1, rx_on = 1'b1;

  always #20000 osc_clk = !osc_clk;
  always begin #4167 if (ref_on) ref_clk = !ref_clk; #4166 if (ref_on) ref_clk = !ref_clk; end
  always #2500 if (ctl_on) ctl_clk = !ctl_clk;
  always #4000 if (rx_on) rgmii_rxc = !rgmii_rxc;

  //============================================================================
  // Clocks and resets
  //============================================================================

  logic sys_reset_request = 1'b0, dp_reset_request = 1'b0, ctl_reset_request = 1'b0;
  logic tx_hold, tx_held = 1'b0;
  logic clk_sys, clk_gtx, clk_rx, eclk_out, clk_dp, eclk_ctl, clk_ctl;
  logic rst_power, rst_sys, rst_gtx, rst_rx, rst_dp, rst_ctl, gear_reset, gear_reset_ctl;
  logic ref_present, ref_locked, ref_good, ctl_locked, dp_running;

  clock_reset dut_clocks (
    .osc_clk, .ref_clk, .ctl_clk, .rgmii_rxc,
    .sys_reset_request, .dp_reset_request, .ctl_reset_request,
    .tx_hold, .tx_held,
    .clk_sys, .clk_gtx, .clk_rx, .eclk_out, .clk_dp, .eclk_ctl, .clk_ctl,
    .rst_power, .rst_sys, .rst_gtx, .rst_rx, .rst_dp, .rst_ctl,
    .gear_reset_out (gear_reset),
    .gear_reset_ctl,
    .ref_present, .ref_locked, .ref_good, .ctl_locked, .dp_running
  );

  //============================================================================
  // Output link
  //============================================================================

  logic        output_enable = 1'b1;
  logic [47:0] beat_data = '0;
  logic [3:0]  beat_code = BEAT_IDLE;
  logic [11:0] olink_data;
  logic        olink_clk, olink_frame;

  olink_tx dut_link (
    .clk_dp, .rst_dp, .eclk_out, .gear_reset, .output_enable,
    .beat_data, .beat_code, .olink_data, .olink_clk, .olink_frame
  );

  // The beat log holds what entered olink_tx and the bits seen on the pins in
  // every clk_dp cycle, sampled 1 ns after each edge-clock edge.
  integer      log_file;
  logic [13:0] pin_bits [4];
  integer      pin_index = 0;
  logic [13:0] pins;

  assign pins = {olink_clk, olink_frame, olink_data};

  always @(posedge eclk_out or negedge eclk_out) begin
    #1000;
    if (pin_index < 4) pin_bits[pin_index] = pins;
    pin_index++;
  end

  always @(posedge clk_dp) begin
    if (log_file != 0 && !rst_dp)
      $fwrite(log_file, "%0d %h %h %h %h %h %h %0d\n", $time, beat_code, beat_data,
              pin_bits[0], pin_bits[1], pin_bits[2], pin_bits[3], output_enable);
    pin_index = 0;
    pin_bits[0] = 'x; pin_bits[1] = 'x; pin_bits[2] = 'x; pin_bits[3] = 'x;
  end

  //============================================================================
  // RGMII
  //============================================================================

  logic [3:0] rgmii_rxd = '0, rgmii_txd;
  logic       rgmii_rx_ctl = 1'b0, rgmii_txc, rgmii_tx_ctl, phy_mdc, phy_reset_n;
  wire        phy_mdio;
  logic [3:0] rx_data_rise, rx_data_fall, tx_data_rise = '0, tx_data_fall = '0;
  logic       rx_ctl_rise, rx_ctl_fall, tx_ctl_rise = 1'b0, tx_ctl_fall = 1'b0;
  logic       mdc = 1'b0, mdio_out = 1'b0, mdio_oe = 1'b0, mdio_in, phy_reset_n_out = 1'b0;
  logic       mdio_drive = 1'b0, mdio_value = 1'b0;

  // Drivers are written as conditional assignments, which Verilator resolves
  assign phy_mdio = mdio_drive ? mdio_value : 1'bz;

  rgmii_io dut_rgmii (
    .clk_rx, .clk_gtx,
    .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .phy_mdc, .phy_mdio, .phy_reset_n,
    .rx_data_rise, .rx_data_fall, .rx_ctl_rise, .rx_ctl_fall,
    .tx_data_rise, .tx_data_fall, .tx_ctl_rise, .tx_ctl_fall,
    .mdc, .mdio_out, .mdio_oe, .mdio_in, .phy_reset_n_out
  );

  //============================================================================
  // SDRAM
  //============================================================================

  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  logic        dq_drive = 1'b0;
  logic [31:0] dq_value = '0;
  logic        cke = 1'b0, cs_n = 1'b1, ras_n = 1'b1, cas_n = 1'b1, we_n = 1'b1, dq_oe = 1'b0;
  logic [1:0]  ba = '0;
  logic [12:0] a = '0;
  logic [3:0]  dqm = '0;
  logic [31:0] dq_out = '0, dq_in;

  assign sdram_dq = dq_drive ? dq_value : 'z;

  sdram_io dut_sdram (
    .clk_sys,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .a, .dqm, .dq_out, .dq_oe, .dq_in
  );

  //============================================================================
  // Helpers
  //============================================================================

  // A task with a reference argument would suit better, but Icarus has none
  realtime wait_start;

  `define WAIT_FOR(signal, value, limit, name) \
    begin \
      wait_start = $realtime; \
      while ((signal) !== (value) && $realtime - wait_start < (limit)) #1000; \
      check((signal) === (value), name); \
    end

  integer eclk_edges = 0;
  always @(posedge eclk_out) eclk_edges++;

  // The gear sequence is watched on the cells themselves
  integer order_faults = 0;
  always @(negedge dut_clocks.out_divider_reset)
    if (!dut_clocks.out_stop) order_faults++;
  always @(negedge dut_clocks.out_stop)
    if (dut_clocks.out_divider_reset) order_faults++;
  always @(negedge gear_reset_ctl)
    if (!dut_clocks.ctl_stop) order_faults++;

  //============================================================================
  // Start-up
  //============================================================================

  task automatic test_start_up;
    realtime good_rise;
    `WAIT_FOR(rst_sys, 1'b0, 20_000_000, "rst_sys released after power-up");
    `WAIT_FOR(rst_gtx, 1'b0, 1_000_000, "rst_gtx released");
    `WAIT_FOR(rst_rx, 1'b0, 3_000_000, "rst_rx released with the receive clock present");
    `WAIT_FOR(ref_locked, 1'b1, 10_000_000, "reference PLL locks");
    `WAIT_FOR(ref_present, 1'b1, 5_000_000, "reference present");
    check(ref_good === 1'b0 && rst_dp === 1'b1, "datapath held before 100 us of lock");
    `WAIT_FOR(ref_good, 1'b1, 110_000_000, "reference good within 110 us");
    good_rise = $realtime;
    `WAIT_FOR(rst_dp, 1'b0, 5_000_000, "rst_dp released after the gear sequence");
    check($realtime - good_rise > 400_000, "rst_dp waits for the gear sequence");
    `WAIT_FOR(dp_running, 1'b1, 1_000_000, "dp_running in clk_sys");
    `WAIT_FOR(rst_ctl, 1'b0, 5_000_000, "rst_ctl released after the control gear sequence");
    check(ctl_locked === 1'b1, "control PLL locked");
    check(order_faults == 0, "divider released while the edge clock stops, then restarted");
  endtask

  //============================================================================
  // Output link bit order and muting
  //============================================================================

  task automatic test_link;
    repeat (8) @(posedge clk_dp);
    // Frames of random length with idle beats between them
    for (int frame = 0; frame < 40; frame++) begin
      @(posedge clk_dp) #100;
      beat_code = BEAT_HEADER;
      beat_data = {$urandom, $urandom};
      for (int beat = 0; beat < 1 + $urandom % 6; beat++) begin
        @(posedge clk_dp) #100;
        beat_code = $urandom % 3 == 0 ? BEAT_IDLE : BEAT_PAYLOAD;
        beat_data = beat_code == BEAT_IDLE ? '0 : {$urandom, $urandom};
      end
      @(posedge clk_dp) #100;
      beat_code = BEAT_LAST;
      beat_data = {$urandom, $urandom};
      // Output disabled in the middle of some frames
      if (frame % 7 == 3) output_enable = 1'b0;
      if (frame % 7 == 5) output_enable = 1'b1;
      @(posedge clk_dp) #100;
      beat_code = BEAT_IDLE;
      beat_data = '0;
    end
    output_enable = 1'b1;
    repeat (8) @(posedge clk_dp);
  endtask

  //============================================================================
  // RGMII and management
  //============================================================================

  task automatic test_rgmii;
    logic [4:0] rise_sent [64], fall_sent [64];
    integer     good;
    good = 0;
    // Receive: data changes 2 ns before each receive clock edge, as the PHY's
    // internal delay leaves it, and is taken on both edges.
    @(negedge rgmii_rxc);
    #2000 {rgmii_rx_ctl, rgmii_rxd} = 5'($urandom);
    rise_sent[0] = {rgmii_rx_ctl, rgmii_rxd};
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(posedge rgmii_rxc);
      #100 if (cycle > 0 && {rx_ctl_rise, rx_data_rise} === rise_sent[cycle - 1] &&
                            {rx_ctl_fall, rx_data_fall} === fall_sent[cycle - 1]) good++;
      #1900 {rgmii_rx_ctl, rgmii_rxd} = 5'($urandom);
      fall_sent[cycle] = {rgmii_rx_ctl, rgmii_rxd};
      @(negedge rgmii_rxc);
      #2000 {rgmii_rx_ctl, rgmii_rxd} = 5'($urandom);
      rise_sent[cycle + 1] = {rgmii_rx_ctl, rgmii_rxd};
    end
    check(good == 39, "IDDRX1F pairs each rising bit with the falling bit after it");

    // Transmit: rise data while the forwarded clock is high, fall data while
    // it is low
    good = 0;
    for (int cycle = 0; cycle < 40; cycle++) begin
      logic [4:0] rise, fall;
      @(posedge clk_gtx) #100;
      {tx_ctl_rise, tx_data_rise} = 5'($urandom);
      {tx_ctl_fall, tx_data_fall} = 5'($urandom);
      rise = {tx_ctl_rise, tx_data_rise};
      fall = {tx_ctl_fall, tx_data_fall};
      @(posedge clk_gtx);
      @(posedge clk_gtx) #1000;
      if ({rgmii_tx_ctl, rgmii_txd} === rise && rgmii_txc === 1'b1) good++;
      #4000 if ({rgmii_tx_ctl, rgmii_txd} === fall && rgmii_txc === 1'b0) good++;
    end
    check(good == 80, "ODDRX1F sends rise data with the clock high and fall data low");

    mdio_oe = 1'b1;
    mdio_out = 1'b0;
    #1000 check(phy_mdio === 1'b0, "MDIO driven when enabled");
    mdio_oe = 1'b0;
    mdio_drive = 1'b1;
    mdio_value = 1'b1;
    #1000 check(phy_mdio === 1'b1 && mdio_in === 1'b1, "MDIO released and read back");
    mdio_drive = 1'b0;
    mdc = 1'b1;
    phy_reset_n_out = 1'b1;
    #1000 check(phy_mdc === 1'b1 && phy_reset_n === 1'b1, "MDC and PHY reset pass through");
  endtask

  //============================================================================
  // SDRAM I/O cells
  //============================================================================

  task automatic test_sdram;
    logic [23:0] command;
    @(negedge clk_sys) #1000;
    check(sdram_clk === 1'b1, "SDRAM clock high while clk_sys is low");
    @(posedge clk_sys) #1000;
    check(sdram_clk === 1'b0, "SDRAM clock low while clk_sys is high");

    @(negedge clk_sys);
    {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm} = 24'h9abcde;
    command = 24'h9abcde;
    dq_out = 32'h1234_5678;
    dq_oe = 1'b1;
    #100 check({sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm} !== command,
               "command waits for the launch edge");
    @(posedge clk_sys) #100;
    check({sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm} === command,
          "command leaves on the clk_sys edge after the host port");
    check(sdram_dq === 32'h1234_5678, "write data driven on the clk_sys edge after the host port");

    @(negedge clk_sys);
    dq_oe = 1'b0;
    @(posedge clk_sys);
    @(negedge clk_sys);
    dq_drive = 1'b1;
    dq_value = 32'hcafe_f00d;
    #100 check(sdram_dq === 32'hcafe_f00d, "data pins released one cycle after dq_oe falls");
    @(posedge clk_sys) #100;
    check(dq_in === 32'hcafe_f00d, "read data captured on the next clk_sys edge");
    dq_drive = 1'b0;
  endtask

  //============================================================================
  // Domain resets and clock loss
  //============================================================================

  task automatic test_resets;
    realtime start;
    integer  edges;

    // Datapath reset request from the host port
    @(posedge clk_sys) dp_reset_request <= 1'b1;
    repeat (10) @(posedge clk_sys);
    check(rst_dp === 1'b1 && dp_running === 1'b0, "dp_reset_request holds the datapath reset");
    check(rst_sys === 1'b0 && rst_ctl === 1'b0, "dp reset leaves sys and ctl running");
    @(posedge clk_sys) dp_reset_request <= 1'b0;
    `WAIT_FOR(rst_dp, 1'b0, 1_000_000, "rst_dp released after the request");

    // Control-link reset request
    @(posedge clk_sys) ctl_reset_request <= 1'b1;
    repeat (10) @(posedge clk_sys);
    check(rst_ctl === 1'b1 && rst_dp === 1'b0, "ctl_reset_request resets the control link only");
    check(gear_reset_ctl === 1'b0, "ctl_reset_request leaves the control gearboxes running");
    @(posedge clk_sys) ctl_reset_request <= 1'b0;
    `WAIT_FOR(rst_ctl, 1'b0, 1_000_000, "rst_ctl released after the request");

    // Receive clock missing
    rx_on = 1'b0;
    start = $realtime;
    `WAIT_FOR(rst_rx, 1'b1, 2_000_000, "rst_rx asserted when the receive clock stops");
    check($realtime - start >= 900_000, "receive clock counts as missing only after 1 us");
    rx_on = 1'b1;
    `WAIT_FOR(rst_rx, 1'b0, 3_000_000, "rst_rx released when the receive clock returns");

    // Reference lost
    ref_on = 1'b0;
    start = $realtime;
    `WAIT_FOR(ref_present, 1'b0, 2_000_000, "reference missing detected");
    check($realtime - start >= 900_000 && $realtime - start <= 1_300_000, "reference missing after 1 us");
    #100_000;
    check(rst_dp === 1'b1 && ref_good === 1'b0 && dp_running === 1'b0, "reference loss resets the datapath");
    edges = eclk_edges;
    #200_000;
    check(eclk_edges == edges, "edge clock stopped without the reference");
    check(pins === '0, "output pairs low and clock pair stopped");
    check(rst_sys === 1'b0 && rst_ctl === 1'b0 && rst_rx === 1'b0, "reference loss leaves the other domains");
    ref_on = 1'b1;
    start = $realtime;
    `WAIT_FOR(rst_dp, 1'b0, 120_000_000, "datapath resumes after the reference returns");
    check($realtime - start >= 100_000_000, "datapath waits 100 us of lock");

    // Control clock lost
    ctl_on = 1'b0;
    `WAIT_FOR(rst_ctl, 1'b1, 2_000_000, "control PLL unlock resets the control link");
    ctl_on = 1'b1;
    `WAIT_FOR(rst_ctl, 1'b0, 5_000_000, "control link resumes");
    check(order_faults == 0, "gearing after the control clock loss released while the edge clock stops");

    // System reset request, self-clearing in the host port. The transmitter
    // model reports itself held 3 us after the hold, as after a long frame.
    @(posedge clk_sys) sys_reset_request <= 1'b1;
    @(posedge clk_sys) sys_reset_request <= 1'b0;
    `WAIT_FOR(tx_hold, 1'b1, 100_000, "system reset request holds the transmitter");
    #3_000_000;
    check(rst_sys === 1'b0 && rst_gtx === 1'b0, "system reset waits while the transmitter sends");
    @(posedge clk_gtx) tx_held <= 1'b1;
    repeat (6) @(posedge clk_sys);
    check(rst_sys === 1'b1 && rst_dp === 1'b1 && rst_ctl === 1'b1 && rst_gtx === 1'b1 && rst_rx === 1'b1,
          "system reset resets every domain once the transmitter is held");
    check(rst_power === 1'b0, "system reset leaves the power-up reset low");
    tx_held = 1'b0;
    repeat (40) @(posedge clk_sys);
    check(rst_sys === 1'b1, "system reset outlives its one-cycle request");
    `WAIT_FOR(rst_sys, 1'b0, 2_000_000, "system reset released");
    check(tx_hold === 1'b0, "transmitter hold released with the system reset");
    `WAIT_FOR(rst_dp, 1'b0, 5_000_000, "datapath released after the system reset");

    // A transmitter that never reports itself held delays the reset by
    // 20.48 us only.
    @(posedge clk_sys) sys_reset_request <= 1'b1;
    start = $realtime;
    @(posedge clk_sys) sys_reset_request <= 1'b0;
    `WAIT_FOR(rst_sys, 1'b1, 25_000_000, "system reset taken without the transmitter");
    check($realtime - start >= 20_400_000 && $realtime - start <= 20_600_000,
          $sformatf("system reset after %0.2f us without the transmitter, 20.48 expected",
                    ($realtime - start) / 1e6));
    `WAIT_FOR(rst_sys, 1'b0, 2_000_000, "system reset released after the bound");
    `WAIT_FOR(rst_dp, 1'b0, 5_000_000, "datapath released after the second system reset");
  endtask

  //============================================================================
  // Sequence
  //============================================================================

  string log_name;

  initial begin
    log_file = 0;
    if (!$value$plusargs("log=%s", log_name)) $fatal(1, "tb_top_io: +log is required");
    test_start_up;
    log_file = $fopen(log_name, "w");
    if (log_file == 0) $fatal(1, "tb_top_io: cannot write %s", log_name);
    test_link;
    $fclose(log_file);
    log_file = 0;
    test_rgmii;
    test_sdram;
    test_resets;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #600_000_000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
