//------------------------------------------------------------------------------
// pulse_sync.sv : toggle pulse synchronizer, safe under one-sided resets
//------------------------------------------------------------------------------

// Pulses must be at least three destination cycles apart, or some are merged.
module pulse_sync (
  input  logic source_clk,
  input  logic source_pulse,
  input  logic dest_clk,
  input  logic dest_rst,
  output logic dest_pulse
);

  // No reset reaches the toggle or its synchronizer. Both start from their
  // configuration value, so a reset of one side alone cannot change the
  // level that the other side compares.
  logic                              toggle;
  (* ASYNC_REG = "TRUE" *) logic [1:0] stages;
  logic                              toggle_last;

  initial begin
    toggle      = 1'b0;
    stages      = '0;
    toggle_last = 1'b0;
  end

  always_ff @(posedge source_clk)
    if (source_pulse) toggle <= !toggle;

  // The last-seen level follows the synchronizer while the destination is
  // in reset too, so it leaves reset with nothing to report.
  always_ff @(posedge dest_clk) begin
    stages      <= {stages[0], toggle};
    toggle_last <= stages[1];
  end

  always_ff @(posedge dest_clk or posedge dest_rst)
    if (dest_rst) dest_pulse <= 1'b0;
    else          dest_pulse <= stages[1] ^ toggle_last;

endmodule
