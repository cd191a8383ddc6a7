//------------------------------------------------------------------------------
// host_pkg.sv : host port constants, codes and shared helpers
//------------------------------------------------------------------------------

package host_pkg;

  //============================================================================
  // Ethernet protocol
  //============================================================================

  localparam logic [15:0] ETHERTYPE     = 16'h88B5;
  localparam logic [7:0]  VERSION       = 8'd1;
  localparam logic [47:0] DEFAULT_MAC   = 48'h0200_0055_4C53;
  localparam logic [47:0] BROADCAST     = 48'hFFFF_FFFF_FFFF;
  localparam int          MIN_FRAME     = 64;
  localparam int          MAX_FRAME     = 1518;

  localparam logic [7:0] OP_REG_WRITE   = 8'h01;
  localparam logic [7:0] OP_REG_READ    = 8'h02;
  localparam logic [7:0] OP_BLOCK_WRITE = 8'h10;
  localparam logic [7:0] OP_GRANT       = 8'h20;
  localparam logic [7:0] OP_TABLE_WRITE = 8'h30;
  localparam logic [7:0] OP_TABLE_LOAD  = 8'h31;
  localparam logic [7:0] OP_MEM_READ    = 8'h40;
  localparam logic [7:0] OP_STATUS      = 8'hE0;
  localparam logic [7:0] OP_REPLY       = 8'h80;

  localparam logic [3:0] RESULT_OK      = 4'd0;
  localparam logic [3:0] RESULT_OWNED   = 4'd1;
  localparam logic [3:0] RESULT_GAP     = 4'd2;
  localparam logic [3:0] RESULT_FIELD   = 4'd3;
  localparam logic [3:0] RESULT_LATE    = 4'd4;
  localparam logic [3:0] RESULT_FULL    = 4'd5;
  localparam logic [3:0] RESULT_BUSY    = 4'd6;
  localparam logic [3:0] RESULT_TABLE   = 4'd7;
  localparam logic [3:0] RESULT_LENGTH  = 4'd8;
  localparam logic [3:0] RESULT_OPCODE  = 4'd9;

  localparam int MAX_BLOCK_WORDS = 366;
  localparam int MAX_TABLE_WORDS = 366;
  localparam int MAX_GRANTS      = 32;
  localparam int MAX_REGISTERS   = 186;
  localparam int MAX_READ_WORDS  = 256;
  localparam int MAX_RECORDS     = 16;

  //============================================================================
  // Registers
  //============================================================================

  localparam logic [15:0] REG_ID             = 16'h0000;
  localparam logic [15:0] REG_VERSION        = 16'h0001;
  localparam logic [15:0] REG_CONTROL        = 16'h0002;
  localparam logic [15:0] REG_STATUS         = 16'h0003;
  localparam logic [15:0] REG_FAULT          = 16'h0004;
  localparam logic [15:0] REG_SLOT           = 16'h0005;
  localparam logic [15:0] REG_EPOCH          = 16'h0006;
  localparam logic [15:0] REG_TABLE_STATUS   = 16'h0007;
  localparam logic [15:0] REG_READ_BUDGET    = 16'h0008;
  localparam logic [15:0] REG_MAC_LO         = 16'h0009;
  localparam logic [15:0] REG_MAC_HI         = 16'h000A;
  localparam logic [15:0] REG_LANE_HOLD      = 16'h000B;
  localparam logic [15:0] REG_COUNTER_FIRST  = 16'h0010;
  localparam logic [15:0] REG_COUNTER_LAST   = 16'h001D;
  localparam logic [15:0] REG_CTL_LANE_FIRST = 16'h0020;
  localparam logic [15:0] REG_CTL_LANE_LAST  = 16'h0023;

  localparam logic [31:0] ID_VALUE           = 32'h554C_5343;

  // Counter index is the register address less 0x10
  localparam int COUNTERS           = 14;
  localparam int CNT_RX_FRAMES      = 0;
  localparam int CNT_RX_FCS_ERRORS  = 1;
  localparam int CNT_RX_SEQ_GAPS    = 2;
  localparam int CNT_RX_DROPPED     = 3;
  localparam int CNT_WRITES_OWNED   = 4;
  localparam int CNT_WRITES_GAP     = 5;
  localparam int CNT_GRANTS_REFUSED = 6;
  localparam int CNT_GRANTS_EXPIRED = 7;
  localparam int CNT_RECORDS        = 8;
  localparam int CNT_TX_FRAMES      = 9;
  localparam int CNT_CTL_MESSAGES   = 10;
  localparam int CNT_CTL_CRC_ERRORS = 11;
  localparam int CNT_CTL_DROPPED    = 12;
  localparam int CNT_UNDERRUNS      = 13;

  //============================================================================
  // SDRAM map
  //============================================================================

  localparam logic [23:0] TABLE_BASE   = 24'h40_0000;
  localparam int          BUFFER_WORDS = 16384;

  // Words of table t, 1 to 10
  function automatic logic [11:0] table_words(input logic [3:0] table_id);
    case (table_id)
      4'd1:    return 12'd316;
      4'd2:    return 12'd2528;
      4'd3:    return 12'd197;
      4'd4:    return 12'd1576;
      4'd5:    return 12'd51;
      4'd6:    return 12'd3;
      4'd7:    return 12'd8;
      4'd8:    return 12'd8;
      4'd9:    return 12'd14;
      4'd10:   return 12'd1024;
      default: return 12'd0;
    endcase
  endfunction

  // Index of the last word of table t, formed from constants so that no
  // subtractor follows the look-up
  function automatic logic [11:0] table_final(input logic [3:0] table_id);
    logic [11:0] last;
    last = '1;
    for (int t = 1; t <= 10; t++)
      if (table_id == 4'(t)) last = table_words(4'(t)) - 12'd1;
    return last;
  endfunction

  //============================================================================
  // Write queue descriptor
  //============================================================================

  typedef struct packed {
    logic [23:0] address;
    logic [8:0]  count;
    logic        buffer_write;
    logic [7:0]  buffer;
    logic        restart;
    logic [13:0] offset;
  } write_descriptor_t;

  // Commit of a buffer write, sent when its last WRITE command has issued
  typedef struct packed {
    logic [7:0]  buffer;
    logic        restart;
    logic [13:0] offset;
    logic [8:0]  count;
  } commit_t;

  //============================================================================
  // Magnitude compares with a constant
  //============================================================================

  // The compare is formed bit by bit from the top, so a constant operand
  // folds it into a few LUTs where a plain compare would take a carry chain.
  function automatic logic above(input logic [31:0] value, input logic [31:0] limit);
    logic greater, equal;
    greater = 1'b0;
    equal   = 1'b1;
    for (int b = 31; b >= 0; b--) begin
      greater = greater | (equal & value[b] & !limit[b]);
      equal   = equal & (value[b] == limit[b]);
    end
    return greater;
  endfunction

  //============================================================================
  // Frame check sequence (IEEE 802.3, reflected, one byte a step)
  //============================================================================

  localparam logic [31:0] CRC32_RESIDUE = 32'hDEBB_20E3;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++)
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0000_0000);
    return value;
  endfunction

endpackage
