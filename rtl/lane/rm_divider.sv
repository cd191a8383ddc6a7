//------------------------------------------------------------------------------
// rm_divider.sv : restoring divider, one quotient bit per cycle
//------------------------------------------------------------------------------

module rm_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        narrow,
  input  logic [19:0] dividend,
  input  logic [14:0] divisor,
  output logic        busy,
  output logic [18:0] quotient,
  output logic [14:0] remainder
);

  // A long division takes 20 steps and keeps 19 quotient bits, enough for
  // E / 6. A narrow one takes 7 and needs a dividend below 128 times the
  // divisor, which holds for a circular-buffer position divided by Zc. It
  // starts with the dividend's bits 14 to 7 as the remainder and takes its
  // next bits from bit 6 of the shifting dividend.
  logic [19:0] bits;
  logic [4:0]  count;
  logic [14:0] divisor_held;
  logic        wide;
  logic [15:0] trial;
  logic [15:0] difference;

  assign trial      = {remainder, wide ? bits[19] : bits[6]};
  assign difference = trial - {1'b0, divisor_held};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy  <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy  <= 1'b1;
      count <= narrow ? 5'd7 : 5'd20;
    end else if (busy) begin
      busy  <= count != 5'd1;
      count <= count - 5'd1;
    end

  always_ff @(posedge clk)
    if (start) begin
      divisor_held <= divisor;
      wide         <= !narrow;
      remainder    <= narrow ? {7'd0, dividend[14:7]} : '0;
      bits         <= dividend;
      quotient     <= '0;
    end else if (busy) begin
      remainder <= difference[15] ? trial[14:0] : difference[14:0];
      bits      <= {bits[18:0], 1'b0};
      quotient  <= {quotient[17:0], !difference[15]};
    end

endmodule
