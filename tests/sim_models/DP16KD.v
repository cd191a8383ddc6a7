//------------------------------------------------------------------------------
// DP16KD.v : behavioural model of the 18 Kbit block RAM
//------------------------------------------------------------------------------

`timescale 1ps / 1ps

// The array holds 1,024 words of 18 bits in the order of INITVAL, where word
// w lies in bits 20w+17 to 20w. A 9-bit location n is the low half (n even)
// or the high half (n odd) of word n/2. In the 36-bit mode port A only
// writes, with byte enables on ADA3 to ADA0, port B only reads, and location
// a is word 2a on DIA and DOA and word 2a+1 on DIB and DOB. A write lands
// after its edge, so a read of the same word at that edge returns the old
// word. A synchronous output reset also blocks a write on its own port. That
// case is not checked, as no memory of the design writes on a port with a
// synchronous reset. Other widths and the output register are not modelled
// and stop the run at time 0.
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  parameter integer DATA_WIDTH_A        = 18;
  parameter integer DATA_WIDTH_B        = 18;
  parameter [127:0] REGMODE_A           = "NOREG";
  parameter [127:0] REGMODE_B           = "NOREG";
  parameter [127:0] RESETMODE           = "SYNC";
  parameter [127:0] ASYNC_RESET_RELEASE = "SYNC";
  parameter [39:0]  CSDECODE_A          = "0b000";
  parameter [39:0]  CSDECODE_B          = "0b000";
  parameter [127:0] WRITEMODE_A         = "NORMAL";
  parameter [127:0] WRITEMODE_B         = "NORMAL";
  parameter [127:0] CLKAMUX             = "CLKA";
  parameter [127:0] CLKBMUX             = "CLKB";
  parameter [127:0] GSR                 = "ENABLED";

  parameter [319:0] INITVAL_00 = 320'h0;
  parameter [319:0] INITVAL_01 = 320'h0;
  parameter [319:0] INITVAL_02 = 320'h0;
  parameter [319:0] INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0;
  parameter [319:0] INITVAL_05 = 320'h0;
  parameter [319:0] INITVAL_06 = 320'h0;
  parameter [319:0] INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0;
  parameter [319:0] INITVAL_09 = 320'h0;
  parameter [319:0] INITVAL_0A = 320'h0;
  parameter [319:0] INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0;
  parameter [319:0] INITVAL_0D = 320'h0;
  parameter [319:0] INITVAL_0E = 320'h0;
  parameter [319:0] INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0;
  parameter [319:0] INITVAL_11 = 320'h0;
  parameter [319:0] INITVAL_12 = 320'h0;
  parameter [319:0] INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0;
  parameter [319:0] INITVAL_15 = 320'h0;
  parameter [319:0] INITVAL_16 = 320'h0;
  parameter [319:0] INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0;
  parameter [319:0] INITVAL_19 = 320'h0;
  parameter [319:0] INITVAL_1A = 320'h0;
  parameter [319:0] INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0;
  parameter [319:0] INITVAL_1D = 320'h0;
  parameter [319:0] INITVAL_1E = 320'h0;
  parameter [319:0] INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0;
  parameter [319:0] INITVAL_21 = 320'h0;
  parameter [319:0] INITVAL_22 = 320'h0;
  parameter [319:0] INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0;
  parameter [319:0] INITVAL_25 = 320'h0;
  parameter [319:0] INITVAL_26 = 320'h0;
  parameter [319:0] INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0;
  parameter [319:0] INITVAL_29 = 320'h0;
  parameter [319:0] INITVAL_2A = 320'h0;
  parameter [319:0] INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0;
  parameter [319:0] INITVAL_2D = 320'h0;
  parameter [319:0] INITVAL_2E = 320'h0;
  parameter [319:0] INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0;
  parameter [319:0] INITVAL_31 = 320'h0;
  parameter [319:0] INITVAL_32 = 320'h0;
  parameter [319:0] INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0;
  parameter [319:0] INITVAL_35 = 320'h0;
  parameter [319:0] INITVAL_36 = 320'h0;
  parameter [319:0] INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0;
  parameter [319:0] INITVAL_39 = 320'h0;
  parameter [319:0] INITVAL_3A = 320'h0;
  parameter [319:0] INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0;
  parameter [319:0] INITVAL_3D = 320'h0;
  parameter [319:0] INITVAL_3E = 320'h0;
  parameter [319:0] INITVAL_3F = 320'h0;

  localparam [20479:0] INITIAL_WORDS = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  localparam WIDE = DATA_WIDTH_A == 36;

  //============================================================================
  // Configuration check
  //============================================================================

  initial begin
    if (!(DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36) &&
        !((DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18) && (DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18))) begin
      $display("FAIL DP16KD %m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
      $fatal(1);
    end
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG") begin
      $display("FAIL DP16KD %m: the output register is not modelled");
      $fatal(1);
    end
  end

  //============================================================================
  // Pins
  //============================================================================

  wire [17:0] data_in_a     = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b     = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a     = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b     = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        selected_a    = {CSA2, CSA1, CSA0} == {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
  wire        selected_b    = {CSB2, CSB1, CSB0} == {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};
  wire        clock_a       = (CLKAMUX == "INV") ? !CLKA : CLKA;
  wire        clock_b       = (CLKBMUX == "INV") ? !CLKB : CLKB;
  wire        async_reset_a = RESETMODE == "ASYNC" && RSTA;
  wire        async_reset_b = RESETMODE == "ASYNC" && RSTB;
  wire        sync_reset_a  = RESETMODE == "SYNC" && RSTA;
  wire        sync_reset_b  = RESETMODE == "SYNC" && RSTB;

  reg [17:0] data_out_a, data_out_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

  //============================================================================
  // Array
  //============================================================================

  reg [17:0] memory [0:1023];

  integer word;

  initial begin
    data_out_a = 18'd0;
    data_out_b = 18'd0;
    for (word = 0; word < 1024; word = word + 1)
      memory[word] = INITIAL_WORDS[20 * word +: 18];
  end

  function [17:0] merged(input [17:0] old_word, input [17:0] data, input [1:0] enables);
    merged = {enables[1] ? data[17:9] : old_word[17:9], enables[0] ? data[8:0] : old_word[8:0]};
  endfunction

  function [17:0] read_word(input [17:0] stored, input integer width, input high);
    if (width == 18)  read_word = stored;
    else if (high)    read_word = {9'd0, stored[17:9]};
    else              read_word = {9'd0, stored[8:0]};
  endfunction

  //============================================================================
  // 36-bit mode
  //============================================================================

  generate
    if (WIDE) begin : wide

      always @(posedge clock_a)
        if (CEA && WEA && selected_a) begin
          memory[{address_a[13:5], 1'b0}] <= merged(memory[{address_a[13:5], 1'b0}], data_in_a, address_a[1:0]);
          memory[{address_a[13:5], 1'b1}] <= merged(memory[{address_a[13:5], 1'b1}], data_in_b, address_a[3:2]);
        end

      always @(posedge clock_b or posedge async_reset_b)
        if (async_reset_b || sync_reset_b) begin
          data_out_a <= 18'd0;
          data_out_b <= 18'd0;
        end else if (CEB && selected_b) begin
          data_out_a <= memory[{address_b[13:5], 1'b0}];
          data_out_b <= memory[{address_b[13:5], 1'b1}];
        end

    //==========================================================================
    // 9-bit and 18-bit modes
    //==========================================================================

    end else begin : narrow

      reg [17:0] old_a, new_a, old_b, new_b;

      always @(posedge clock_a or posedge async_reset_a)
        if (async_reset_a || sync_reset_a)
          data_out_a <= 18'd0;
        else if (CEA && selected_a) begin
          old_a = memory[address_a[13:4]];
          if (DATA_WIDTH_A == 18)
            new_a = merged(old_a, data_in_a, address_a[1:0]);
          else
            new_a = merged(old_a, {data_in_a[8:0], data_in_a[8:0]}, {address_a[3], !address_a[3]});

          if (WEA) memory[address_a[13:4]] <= new_a;

          if (!WEA || WRITEMODE_A != "NORMAL")
            data_out_a <= read_word(WEA && WRITEMODE_A == "WRITETHROUGH" ? new_a : old_a, DATA_WIDTH_A, address_a[3]);
        end

      always @(posedge clock_b or posedge async_reset_b)
        if (async_reset_b || sync_reset_b)
          data_out_b <= 18'd0;
        else if (CEB && selected_b) begin
          old_b = memory[address_b[13:4]];
          if (DATA_WIDTH_B == 18)
            new_b = merged(old_b, data_in_b, address_b[1:0]);
          else
            new_b = merged(old_b, {data_in_b[8:0], data_in_b[8:0]}, {address_b[3], !address_b[3]});

          if (WEB) memory[address_b[13:4]] <= new_b;

          if (!WEB || WRITEMODE_B != "NORMAL")
            data_out_b <= read_word(WEB && WRITEMODE_B == "WRITETHROUGH" ? new_b : old_b, DATA_WIDTH_B, address_b[3]);
        end

    end
  endgenerate

endmodule
