//------------------------------------------------------------------------------
// sched_pkg.sv : scheduler-internal record types
//------------------------------------------------------------------------------

package sched_pkg;

  //============================================================================
  // Sizes
  //============================================================================

  localparam int FRAME_LEAD     = 256;            // frame descriptors ahead of the symbol
  localparam int MERGE_LEAD     = 48;

  // A frame is announced to the placement unit this many cycles before its
  // merge start, which is the time its decisions take to form
  localparam int DECISION_LEAD  = 4;

  //============================================================================
  // Per-symbol entry of one handset, written at grant time
  //============================================================================

  // A pass takes every step-th member of its candidate set, from member 0
  // up to but not including member reach (zero where the pass takes none).
  typedef struct packed {
    logic [11:0]       n;               // allocated REs, PTRS included
    logic [5:0]        ptrs_period;
    logic [5:0]        ptrs_offset;
    logic [11:0]       res;             // M(l)
    logic [9:0]        beats;           // D, zero without a frame
    logic [11:0]       csi2_res;
    logic [11:0]       csi1_res;
    logic [2:0][11:0]  step;            // pass 1 at index 0
    logic [2:0][11:0]  reach;
    logic [11:0]       ack_res;
    logic [11:0]       data_res;
  } symbol_entry_t;

  //============================================================================
  // Per-grant store, one word of the parameter engine for each field
  //============================================================================

  localparam logic [4:0] HOLD_TBS          = 5'd0;
  localparam logic [4:0] HOLD_GRANT        = 5'd1;    // buffer, qm_code, ack_mode, harq, ndi
  localparam logic [4:0] HOLD_SLOT         = 5'd2;
  localparam logic [4:0] HOLD_G_ACK        = 5'd3;
  localparam logic [4:0] HOLD_G_RESERVED   = 5'd4;
  localparam logic [4:0] HOLD_G_CSI1       = 5'd5;
  localparam logic [4:0] HOLD_G_CSI2       = 5'd6;
  localparam logic [4:0] HOLD_C_INIT_HIGH  = 5'd7;
  localparam logic [4:0] HOLD_C_INIT_LOW   = 5'd8;
  localparam logic [4:0] HOLD_STATUS       = 5'd9;    // reason, CRC, graph, set, symbols
  localparam logic [4:0] HOLD_BLOCKS       = 5'd10;
  localparam logic [4:0] HOLD_K_PRIME      = 5'd11;
  localparam logic [4:0] HOLD_ZC           = 5'd12;
  localparam logic [4:0] HOLD_NCB          = 5'd13;
  localparam logic [4:0] HOLD_K0           = 5'd14;
  localparam logic [4:0] HOLD_E_SPLIT      = 5'd15;
  localparam logic [4:0] HOLD_E_LOW        = 5'd16;
  localparam logic [4:0] HOLD_E_HIGH       = 5'd17;
  localparam int         HOLD_WORDS        = 18;

  typedef struct packed {
    logic [7:0] buffer;
    logic [2:0] qm_code;
    logic [1:0] ack_mode;
    logic [4:0] harq;
    logic       ndi;
  } held_grant_t;

  typedef struct packed {
    logic [7:0] reason;
    logic       crc_large;
    logic       bg2;
    logic [2:0] set_index;
    logic [3:0] first;
    logic [3:0] last;
  } held_status_t;

  //============================================================================
  // Handset state of a slot, written at admission
  //============================================================================

  typedef struct packed {
    logic       admitted;
    logic       mismatch;
    logic [2:0] qm_code;
    logic [1:0] ack_mode;
    logic [4:0] harq;
    logic [3:0] first;
    logic [3:0] last;
  } slot_state_t;

  //============================================================================
  // Refusal, admission to the record builder
  //============================================================================

  typedef struct packed {
    logic [15:0] slot;
    logic [2:0]  handset;
    logic [4:0]  harq;
    logic [7:0]  reason;
  } refusal_t;

  //============================================================================
  // Frame on its way to the class bus
  //============================================================================

  typedef struct packed {
    logic [2:0]  handset;
    logic        parity;                // slot parity of its entries
    logic [3:0]  symbol;
    logic [1:0]  ack_mode;
    logic [21:0] merge_cycle;
  } stream_job_t;

endpackage
