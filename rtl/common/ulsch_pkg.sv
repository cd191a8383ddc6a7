//------------------------------------------------------------------------------
// ulsch_pkg.sv : shared constants and record types
//------------------------------------------------------------------------------

// Not every unit uses every constant.
/* verilator lint_off UNUSEDPARAM */
package ulsch_pkg;

  //============================================================================
  // Limits
  //============================================================================

  localparam int HANDSETS         = 8;
  localparam int LANES            = 4;
  localparam int SYMBOLS          = 14;
  localparam int SLOT_CYCLES      = 60000;
  localparam int MAX_RE           = 3276;
  localparam int MAX_ZC           = 384;
  localparam int UCI_LIMIT        = 4608;
  localparam int HARQ_PROCESSES   = 16;
  localparam int BUFFERS          = 256;
  localparam int GRANT_QUEUE      = 16;
  localparam int MAX_TBS          = 319784;
  localparam int CUTOFF_CYCLES    = 960;
  localparam int FRAME_OFFSET     = 32;
  localparam int READ_BUDGET_INIT = 20937;

  //============================================================================
  // Table identifiers
  //============================================================================

  localparam logic [3:0] TABLE_BG1_POS     = 4'd1;
  localparam logic [3:0] TABLE_BG1_SHIFT   = 4'd2;
  localparam logic [3:0] TABLE_BG2_POS     = 4'd3;
  localparam logic [3:0] TABLE_BG2_SHIFT   = 4'd4;
  localparam logic [3:0] TABLE_LIFTING     = 4'd5;
  localparam logic [3:0] TABLE_CRC         = 4'd6;
  localparam logic [3:0] TABLE_BG_SELECT   = 4'd7;
  localparam logic [3:0] TABLE_RV_START    = 4'd8;
  localparam logic [3:0] TABLE_SYMBOL_TIME = 4'd9;
  localparam logic [3:0] TABLE_MAPS        = 4'd10;

  //============================================================================
  // RE classes
  //============================================================================

  typedef enum logic [2:0] {
    CLASS_NONE          = 3'd0,
    CLASS_DATA          = 3'd1,
    CLASS_ACK           = 3'd2,
    CLASS_CSI1          = 3'd3,
    CLASS_CSI2          = 3'd4,
    CLASS_RESERVED_DATA = 3'd5,
    CLASS_RESERVED_CSI2 = 3'd6
  } re_class_t;

  // UCI symbol codes
  localparam logic [1:0] SYMBOL_ZERO = 2'b00;
  localparam logic [1:0] SYMBOL_ONE  = 2'b01;
  localparam logic [1:0] SYMBOL_X    = 2'b10;
  localparam logic [1:0] SYMBOL_Y    = 2'b11;

  //============================================================================
  // Grant, as sent by the host (8 words, word 0 in bits 255:224)
  //============================================================================

  typedef struct packed {
    logic [15:0] slot;
    logic [2:0]  handset;
    logic [4:0]  harq;
    logic        ndi;
    logic [1:0]  rv;
    logic [2:0]  qm_code;
    logic [1:0]  zero0;
    logic [7:0]  buffer;
    logic [4:0]  zero1;
    logic [18:0] tbs;
    logic [9:0]  rate;
    logic [2:0]  zero2;
    logic [18:0] tbs_lbrm;
    logic        zero3;
    logic [30:0] c_init;
    logic [25:0] zero4;
    logic [5:0]  map;
    logic [1:0]  ack_mode;
    logic        zero5;
    logic [12:0] g_ack;
    logic [2:0]  zero6;
    logic [12:0] g_reserved;
    logic [2:0]  zero7;
    logic [12:0] g_csi1;
    logic [2:0]  zero8;
    logic [12:0] g_csi2;
    logic [31:0] zero9;
  } grant_t;

  localparam logic [1:0] ACK_NONE     = 2'd0;
  localparam logic [1:0] ACK_RESERVED = 2'd1;
  localparam logic [1:0] ACK_RATE     = 2'd2;

  // Host to scheduler: a grant, or the end-of-slot mark after the last
  // grant of that slot
  typedef struct packed {
    logic        end_of_slot;
    logic [15:0] slot;
    grant_t      grant;
  } grant_item_t;

  //============================================================================
  // Status record (4 words, word 0 in bits 127:96)
  //============================================================================

  typedef struct packed {
    logic        harq_mismatch;
    logic        crc_error;
    logic        lost_frame;
    logic        csi_late;
    logic        csi_missing;
    logic        ack_late;
    logic        ack_missing;
    logic        underrun;
    logic        aborted;
    logic        expired;
    logic        refused;
    logic        sent;
  } status_flags_t;

  typedef struct packed {
    logic [15:0]   slot;
    logic [2:0]    handset;
    logic [4:0]    harq;
    logic [3:0]    zero0;
    logic [3:0]    epoch;
    logic [7:0]    zero1;
    logic [7:0]    reason;
    logic [3:0]    training;
    status_flags_t flags;
    logic [15:0]   late_symbols;
    logic [15:0]   missing_symbols;
    logic [15:0]   underrun_frames;
    logic [15:0]   frames;
  } status_record_t;

  localparam logic [7:0] REASON_NONE         = 8'd0;
  localparam logic [7:0] REASON_SEGMENTATION = 8'd1;
  localparam logic [7:0] REASON_MAP          = 8'd2;
  localparam logic [7:0] REASON_LINK         = 8'd3;
  localparam logic [7:0] REASON_SDRAM        = 8'd4;
  localparam logic [7:0] REASON_TABLE        = 8'd5;
  localparam logic [7:0] REASON_FIELD        = 8'd6;
  localparam logic [7:0] REASON_LATE         = 8'd7;
  localparam logic [7:0] REASON_FULL         = 8'd8;

  //============================================================================
  // Transport-block job, scheduler to lane
  //============================================================================

  typedef struct packed {
    logic        handset_high;   // handset l + 4 of lane l
    logic [15:0] slot;
    logic [23:0] address;        // SDRAM word address of the block
    logic [18:0] tbs;            // A
    logic        crc_large;      // transport-block CRC from CRC word 0
    logic        bg2;
    logic [6:0]  blocks;         // C, up to 84
    logic [13:0] k_prime;        // K'
    logic [8:0]  zc;
    logic [2:0]  set_index;
    logic [14:0] ncb;
    logic [14:0] k0;
    logic [3:0]  qm;             // 1, 2, 4, 6 or 8
    logic [6:0]  e_split;        // first block with the larger E
    logic [18:0] e_low;
    logic [18:0] e_high;
  } lane_job_t;

  //============================================================================
  // Frame descriptor, scheduler to placement units and framer
  //============================================================================

  typedef struct packed {
    logic [2:0]  handset;
    logic [15:0] slot;
    logic [3:0]  symbol;
    logic [2:0]  qm_code;
    logic [11:0] res;            // REs sent, class none excluded
    logic [14:0] bits;           // Qm x res
    logic [14:0] data_bits;      // data bits taken from the ring
    logic [12:0] ack_symbols;    // ACK symbols sent, reserved REs included
    logic [12:0] csi1_symbols;
    logic [12:0] csi2_symbols;
    logic [15:0] header_cycle;   // slot-relative cycle of the header beat
    logic [19:0] cutoff_tick;    // frame-timer tick of the cut-off
    logic        first_of_slot;  // handset's first frame of the slot
    logic        last_of_slot;   // handset's last frame of the slot
  } frame_t;

  //============================================================================
  // Slot set-up and slot counts, scheduler and placement units
  //============================================================================

  typedef struct packed {
    logic [2:0]  handset;
    logic [15:0] slot;
    logic [2:0]  qm_code;
    logic [1:0]  ack_mode;
    logic [12:0] g_ack;
    logic [12:0] g_reserved;
    logic [12:0] g_csi1;
    logic [12:0] g_csi2;
    logic [30:0] c_init;
  } slot_setup_t;

  typedef struct packed {
    logic [2:0]  handset;
    logic [15:0] slot;
    logic        underrun;
    logic        ack_missing;
    logic        ack_late;
    logic        csi_missing;
    logic        csi_late;
    logic [15:0] late_symbols;
    logic [15:0] missing_symbols;
    logic [15:0] underrun_frames;
    logic [15:0] frames;
  } slot_stats_t;

  // Header flags, placement unit to framer, in header bits 17:13
  typedef struct packed {
    logic underrun;
    logic ack_missing;
    logic ack_late;
    logic csi_missing;
    logic csi_late;
  } frame_flags_t;

  //============================================================================
  // Control-link message header, control link to placement units
  //============================================================================

  typedef struct packed {
    logic [2:0]  handset;
    logic [1:0]  part;           // 0 ACK, 1 CSI part 1, 2 CSI part 2
    logic [3:0]  dl_harq;
    logic [15:0] slot;
    logic [12:0] count;
    logic [19:0] stamp;
  } message_header_t;

  //============================================================================
  // Output link frame codes
  //============================================================================

  localparam logic [3:0] BEAT_IDLE    = 4'h0;
  localparam logic [3:0] BEAT_HEADER  = 4'hE;
  localparam logic [3:0] BEAT_PAYLOAD = 4'h5;
  localparam logic [3:0] BEAT_LAST    = 4'hA;

  //============================================================================
  // Helpers
  //============================================================================

  function automatic logic [3:0] qm_of(input logic [2:0] code);
    case (code)
      3'd0:    return 4'd1;
      3'd1:    return 4'd2;
      3'd2:    return 4'd4;
      3'd3:    return 4'd6;
      default: return 4'd8;
    endcase
  endfunction

endpackage
/* verilator lint_on UNUSEDPARAM */
