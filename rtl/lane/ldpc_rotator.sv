//------------------------------------------------------------------------------
// ldpc_rotator.sv : pipelined 384-bit rotation into the row sum
//------------------------------------------------------------------------------

module ldpc_rotator (
  input  logic         clk,
  input  logic [383:0] source,
  input  logic [8:0]   shift,
  input  logic [3:0]   bit_group,
  input  logic [3:0]   bit_edge,
  input  logic [15:0]  bit_low,
  input  logic [5:1]   block_group,
  input  logic [5:1]   block_edge,
  input  logic [7:0]   block_low,
  input  logic [383:376] keep_top,
  input  logic [383:0] inject,
  input  logic         clear,
  output logic [383:0] sum_next
);

  logic [383:0] stage1, stage2, stage3, stage4;
  logic [383:0] step0, step2, step4, step6;
  logic [383:0] masked;
  logic [383:0] passing;
  logic [383:0] row_sum;
  logic [8:2]   shift1;
  logic [8:4]   shift2;
  logic [8:6]   shift3;
  logic         shift4;
  logic [63:0]  keep_bit;
  logic [46:8]  keep_block;
  logic [383:376] keep_wrap;
  logic [383:0] keep;

  //============================================================================
  // Mask, applied after the first three steps
  //============================================================================

  // Bit k then holds source bit (k + r) mod 384, r being the rotation modulo
  // 8, and the limit of the mask is a multiple of 8 for every lower pass and
  // for every upper pass with Zc a multiple of 8. The other sizes are 60 and
  // below, so their bits lie within the lowest 64 bits and the top 8 bits,
  // which are masked bit by bit. Elsewhere one flag serves 8 bits.
  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < 64; bit_index++)
      keep_bit[bit_index] <= bit_group[bit_index / 16]
                          || bit_edge[bit_index / 16] && bit_low[bit_index % 16];
    for (int block = 8; block < 47; block++)
      keep_block[block] <= block_group[block / 8]
                        || block_edge[block / 8] && block_low[block % 8];
    keep_wrap <= keep_top;
  end

  always_comb begin
    keep[63:0] = keep_bit;
    for (int block = 8; block < 47; block++)
      keep[8 * block +: 8] = {8{keep_block[block]}};
    keep[383:376] = keep_wrap;
  end

  //============================================================================
  // Rotation, bit k of the result is bit (k + shift) mod 384
  //============================================================================

  // Two steps per register stage map to two LUT4 levels. The mask shares the
  // third step's LUT, an information column the eighth and the row sum the
  // ninth, so each bit costs nine LUT4 in all.
  assign step0   = shift[0]  ? {source[0],     source[383:1]}   : source;
  assign step2   = shift1[2] ? {stage1[3:0],   stage1[383:4]}   : stage1;
  assign masked  = step2 & keep;
  assign step4   = shift2[4] ? {stage2[15:0],  stage2[383:16]}  : stage2;
  assign step6   = shift3[6] ? {stage3[63:0],  stage3[383:64]}  : stage3;
  assign passing = shift3[7] ? {step6[127:0],  step6[383:128]}  : step6;

  always_ff @(posedge clk) begin
    stage1 <= shift[1]  ? {step0[1:0],    step0[383:2]}    : step0;
    shift1 <= shift[8:2];
    stage2 <= shift1[3] ? {masked[7:0],   masked[383:8]}   : masked;
    shift2 <= shift1[8:4];
    stage3 <= shift2[5] ? {step4[31:0],   step4[383:32]}   : step4;
    shift3 <= shift2[8:6];
    stage4 <= passing ^ inject;
    shift4 <= shift3[8];
  end

  //============================================================================
  // Row sum
  //============================================================================

  // The sum is cleared in the cycle before a row's first pass, so the last
  // step and the sum share one LUT.
  assign sum_next = row_sum ^ (shift4 ? {stage4[255:0], stage4[383:256]} : stage4);

  always_ff @(posedge clk)
    if (clear) row_sum <= '0;
    else       row_sum <= sum_next;

endmodule
