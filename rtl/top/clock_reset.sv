//------------------------------------------------------------------------------
// clock_reset.sv : PLLs, edge-clock gearing, clock monitors, domain resets
//------------------------------------------------------------------------------

module clock_reset (
  input  logic osc_clk,
  input  logic ref_clk,
  input  logic ctl_clk,
  input  logic rgmii_rxc,

  // requests from the host port, clk_sys
  input  logic sys_reset_request,
  input  logic dp_reset_request,
  input  logic ctl_reset_request,

  // RGMII transmitter between frames, clk_gtx
  output logic tx_hold,
  input  logic tx_held,

  output logic clk_sys,
  output logic clk_gtx,
  output logic clk_rx,
  output logic eclk_out,
  output logic clk_dp,
  output logic eclk_ctl,
  output logic clk_ctl,

  output logic rst_power,
  output logic rst_sys,
  output logic rst_gtx,
  output logic rst_rx,
  output logic rst_dp,
  output logic rst_ctl,
  output logic gear_reset_out,
  output logic gear_reset_ctl,

  // status, clk_sys
  output logic ref_present,
  output logic ref_locked,
  output logic ref_good,
  output logic ctl_locked,
  output logic dp_running
);

  localparam int MISSING_CYCLES = 100;      // 1 us of clk_sys
  localparam int GOOD_CYCLES    = 10000;    // 100 us of clk_sys
  localparam int SYS_HOLD       = 64;
  localparam int DRAIN_CYCLES   = 2048;     // 20.48 us of clk_sys
  localparam int GEAR_STEP      = 16;

  //============================================================================
  // PLLs
  //============================================================================

  logic host_locked, reference_pll_locked, control_pll_locked;
  logic reference_pll_clock, control_pll_clock;

  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (4),
    .CLKOP_DIV    (5),
    .CLKOS_DIV    (4),
    .CLKOS_ENABLE ("ENABLED")
  ) host_pll (
    .CLKI (osc_clk), .CLKFB (clk_sys), .CLKOP (clk_sys), .CLKOS (clk_gtx),
    .CLKOS2 (), .CLKOS3 (), .LOCK (host_locked), .INTLOCK (), .REFCLK (), .CLKINTFB (),
    .RST (1'b0), .STDBY (1'b0), .PHASESEL0 (1'b0), .PHASESEL1 (1'b0),
    .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0),
    .PLLWAKESYNC (1'b0), .ENCLKOP (1'b0), .ENCLKOS (1'b0),
    .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0)
  );

  EHXPLLL #(
    .CLKI_DIV  (1),
    .CLKFB_DIV (2),
    .CLKOP_DIV (2)
  ) reference_pll (
    .CLKI (ref_clk), .CLKFB (reference_pll_clock), .CLKOP (reference_pll_clock),
    .CLKOS (), .CLKOS2 (), .CLKOS3 (), .LOCK (reference_pll_locked), .INTLOCK (), .REFCLK (), .CLKINTFB (),
    .RST (1'b0), .STDBY (1'b0), .PHASESEL0 (1'b0), .PHASESEL1 (1'b0),
    .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0),
    .PLLWAKESYNC (1'b0), .ENCLKOP (1'b0), .ENCLKOS (1'b0),
    .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0)
  );

  EHXPLLL #(
    .CLKI_DIV  (1),
    .CLKFB_DIV (1),
    .CLKOP_DIV (3)
  ) control_pll (
    .CLKI (ctl_clk), .CLKFB (control_pll_clock), .CLKOP (control_pll_clock),
    .CLKOS (), .CLKOS2 (), .CLKOS3 (), .LOCK (control_pll_locked), .INTLOCK (), .REFCLK (), .CLKINTFB (),
    .RST (1'b0), .STDBY (1'b0), .PHASESEL0 (1'b0), .PHASESEL1 (1'b0),
    .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0),
    .PLLWAKESYNC (1'b0), .ENCLKOP (1'b0), .ENCLKOS (1'b0),
    .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign clk_rx = rgmii_rxc;

  //============================================================================
  // Edge clocks and dividers
  //============================================================================

  logic out_stop, out_divider_reset;
  logic ctl_stop, ctl_divider_reset;
  logic out_bridge;

  // Both bridge inputs take the PLL output, because nextpnr finds no
  // edge-clock route for a constant on CLK1.
  ECLKBRIDGECS out_bridge_cell (
    .CLK0 (reference_pll_clock), .CLK1 (reference_pll_clock), .SEL (1'b0), .ECSOUT (out_bridge)
  );
  ECLKSYNCB out_sync (.ECLKI (out_bridge), .STOP (out_stop), .ECLKO (eclk_out));
  CLKDIVF #(.DIV ("2.0")) out_divider (
    .CLKI (eclk_out), .RST (out_divider_reset), .ALIGNWD (1'b0), .CDIVX (clk_dp)
  );

  ECLKSYNCB ctl_sync (.ECLKI (control_pll_clock), .STOP (ctl_stop), .ECLKO (eclk_ctl));
  CLKDIVF #(.DIV ("2.0")) ctl_divider (
    .CLKI (eclk_ctl), .RST (ctl_divider_reset), .ALIGNWD (1'b0), .CDIVX (clk_ctl)
  );

  assign gear_reset_out = out_divider_reset;
  assign gear_reset_ctl = ctl_divider_reset;

  //============================================================================
  // Power-up and system reset
  //============================================================================

  logic        power_reset;
  logic [6:0]  sys_hold;
  logic        sys_source, sys_pending;
  logic        drain, drain_end, drained;
  logic [10:0] drain_count;

  reset_sync power_sync (.clk (clk_sys), .rst_in (!host_locked), .rst_out (power_reset));

  assign rst_power = power_reset;

  // A reset request first holds the RGMII transmitter, so a frame on the
  // wire leaves whole. The reset follows once the transmitter reports that
  // it is held, or after 20.48 us, longer than the largest frame takes.
  sync_bit drained_cell (.clk (clk_sys), .rst (power_reset), .in (tx_held), .out (drained));
  sync_bit hold_cell    (.clk (clk_gtx), .rst (rst_gtx), .in (drain), .out (tx_hold));

  assign drain_end = drain && (drained || drain_count == 11'(DRAIN_CYCLES - 1));

  always_ff @(posedge clk_sys or posedge power_reset)
    if (power_reset) begin
      drain       <= 1'b0;
      drain_count <= '0;
    end else begin
      if (drain_end)              drain <= 1'b0;
      else if (sys_reset_request) drain <= 1'b1;
      drain_count <= drain ? drain_count + 11'd1 : '0;
    end

  // The hold counter is cleared only by the PLL lock, so the reset outlives
  // the host port's request.
  always_ff @(posedge clk_sys or posedge power_reset)
    if (power_reset)         sys_hold <= 7'(SYS_HOLD);
    else if (drain_end)      sys_hold <= 7'(SYS_HOLD);
    else if (sys_hold != '0) sys_hold <= sys_hold - 7'd1;

  // Two copies, one for asynchronous resets and one for the other sources
  always_ff @(posedge clk_sys or posedge power_reset)
    if (power_reset) begin
      sys_source  <= 1'b1;
      sys_pending <= 1'b1;
    end else begin
      sys_source  <= sys_hold != '0;
      sys_pending <= sys_hold != '0;
    end

  reset_sync sys_sync (.clk (clk_sys), .rst_in (sys_source), .rst_out (rst_sys));
  reset_sync gtx_sync (.clk (clk_gtx), .rst_in (sys_source), .rst_out (rst_gtx));

  //============================================================================
  // Clock activity monitors
  //============================================================================

  // A divided toggle of each monitored clock is synchronized into clk_sys.
  // A clock counts as present while the toggle has moved within 1 us.
  logic       reference_reset, receive_reset;
  logic [2:0] reference_divider, receive_divider;

  reset_sync reference_reset_sync (.clk (ref_clk), .rst_in (power_reset), .rst_out (reference_reset));
  reset_sync receive_reset_sync   (.clk (clk_rx),  .rst_in (power_reset), .rst_out (receive_reset));

  always_ff @(posedge ref_clk or posedge reference_reset)
    if (reference_reset) reference_divider <= '0;
    else                 reference_divider <= reference_divider + 3'd1;

  always_ff @(posedge clk_rx or posedge receive_reset)
    if (receive_reset) receive_divider <= '0;
    else               receive_divider <= receive_divider + 3'd1;

  logic [1:0] toggle_sync, toggle_last;
  logic [1:0] present;

  sync_bit #(.WIDTH (2)) toggle_sync_cells (
    .clk (clk_sys), .rst (power_reset), .in ({receive_divider[2], reference_divider[2]}), .out (toggle_sync)
  );

  for (genvar monitor = 0; monitor < 2; monitor++) begin : activity
    logic [6:0] quiet;

    always_ff @(posedge clk_sys or posedge power_reset)
      if (power_reset) begin
        toggle_last[monitor] <= 1'b0;
        quiet                <= 7'(MISSING_CYCLES);
        present[monitor]     <= 1'b0;
      end else begin
        toggle_last[monitor] <= toggle_sync[monitor];
        if (toggle_sync[monitor] != toggle_last[monitor]) quiet <= '0;
        else if (quiet != 7'(MISSING_CYCLES))            quiet <= quiet + 7'd1;
        present[monitor] <= quiet != 7'(MISSING_CYCLES);
      end
  end

  assign ref_present = present[0];

  //============================================================================
  // Reference quality
  //============================================================================

  logic        reference_lock_sync, control_lock_sync;
  logic [13:0] good_count;

  sync_bit #(.WIDTH (2)) lock_sync (
    .clk (clk_sys), .rst (power_reset), .in ({control_pll_locked, reference_pll_locked}),
    .out ({control_lock_sync, reference_lock_sync})
  );

  assign ref_locked = reference_lock_sync;
  assign ctl_locked = control_lock_sync;

  always_ff @(posedge clk_sys or posedge power_reset)
    if (power_reset) begin
      good_count <= '0;
      ref_good   <= 1'b0;
    end else if (!reference_lock_sync || !present[0]) begin
      good_count <= '0;
      ref_good   <= 1'b0;
    end else if (good_count != 14'(GOOD_CYCLES)) begin
      good_count <= good_count + 14'd1;
    end else begin
      ref_good   <= 1'b1;
    end

  //============================================================================
  // Gearing start-up
  //============================================================================

  // After lock the edge clock is held stopped, the divider and the gearboxes
  // are released from reset, and the edge clock is restarted, so every
  // gearbox starts on the same edge-clock edge. Loss of lock runs the
  // sequence in reverse after the domain reset.
  logic out_running, ctl_running;

  gear_start #(.STEP (GEAR_STEP)) out_start (
    .clk (clk_sys), .rst (power_reset), .ready (ref_good),
    .stop (out_stop), .divider_reset (out_divider_reset), .running (out_running)
  );

  gear_start #(.STEP (GEAR_STEP)) ctl_start (
    .clk (clk_sys), .rst (power_reset), .ready (control_lock_sync),
    .stop (ctl_stop), .divider_reset (ctl_divider_reset), .running (ctl_running)
  );

  //============================================================================
  // Domain resets
  //============================================================================

  // Every reset source is registered in clk_sys before it reaches an
  // asynchronous reset, so a change of two requests at once cannot glitch.
  logic rx_source, dp_source, ctl_source;

  always_ff @(posedge clk_sys or posedge power_reset)
    if (power_reset) begin
      rx_source  <= 1'b1;
      dp_source  <= 1'b1;
      ctl_source <= 1'b1;
    end else begin
      rx_source  <= sys_pending || !present[1];
      dp_source  <= sys_pending || dp_reset_request || !ref_good || !out_running;
      ctl_source <= sys_pending || ctl_reset_request || !control_lock_sync || !ctl_running;
    end

  reset_sync rx_sync  (.clk (clk_rx),  .rst_in (rx_source),  .rst_out (rst_rx));
  logic rst_dp_local;

  reset_sync dp_sync  (.clk (clk_dp),  .rst_in (dp_source),  .rst_out (rst_dp_local));

  // The datapath reset reaches every PLC of the datapath, since the
  // synthesis flow gives it to the datapath's flip-flops without reset
  // (flow/domain_reset.py), so it is carried on a global net.
  DCCA dp_reset_buffer (.CLKI (rst_dp_local), .CE (1'b1), .CLKO (rst_dp));
  reset_sync ctl_sync_cell (.clk (clk_ctl), .rst_in (ctl_source), .rst_out (rst_ctl));

  //============================================================================
  // Datapath running, seen from clk_sys
  //============================================================================

  logic dp_alive, dp_alive_sync;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) dp_alive <= 1'b0;
    else        dp_alive <= 1'b1;

  sync_bit dp_alive_cell (.clk (clk_sys), .rst (power_reset), .in (dp_alive), .out (dp_alive_sync));

  assign dp_running = dp_alive_sync && !dp_source;

endmodule
