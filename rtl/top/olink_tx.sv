//------------------------------------------------------------------------------
// olink_tx.sv : output-link serializers on the edge clock
//------------------------------------------------------------------------------

module olink_tx
  import ulsch_pkg::*;
(
  input  logic        clk_dp,
  input  logic        rst_dp,
  input  logic        eclk_out,
  input  logic        gear_reset,
  input  logic        output_enable,
  input  logic [47:0] beat_data,
  input  logic [3:0]  beat_code,
  output logic [11:0] olink_data,
  output logic        olink_clk,
  output logic        olink_frame
);

  // Pair p sends beat bits 4p + 3 down to 4p, pair 12 the frame code and
  // pair 13 the clock pattern. D0 of an ODDRX2F leaves first.
  localparam int PAIRS = 14;

  logic                  muted;
  logic [PAIRS-1:0][3:0] pair_bits;

  //============================================================================
  // Muting and launch registers
  //============================================================================

  // Muting follows output_enable only on idle beats, so a frame already
  // started is never cut short on the pins.
  logic mute_now;
  assign mute_now = beat_code == BEAT_IDLE ? !output_enable : muted;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      muted     <= 1'b1;
      pair_bits <= '0;
    end else begin
      muted <= mute_now;
      if (mute_now) begin
        pair_bits <= '0;
      end else begin
        for (int pair = 0; pair < 12; pair++) pair_bits[pair] <= beat_data[4 * pair +: 4];
        pair_bits[12] <= beat_code;
        pair_bits[13] <= 4'b1010;
      end
    end

  //============================================================================
  // Serializers
  //============================================================================

  logic [PAIRS-1:0] pins;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : serializer
    ODDRX2F gearbox (
      .SCLK (clk_dp), .ECLK (eclk_out), .RST (gear_reset),
      .D0 (pair_bits[pair][3]), .D1 (pair_bits[pair][2]),
      .D2 (pair_bits[pair][1]), .D3 (pair_bits[pair][0]),
      .Q (pins[pair])
    );
  end

  assign olink_data  = pins[11:0];
  assign olink_frame = pins[12];
  assign olink_clk   = pins[13];

endmodule
