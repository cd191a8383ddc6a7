//------------------------------------------------------------------------------
// param_engine.sv : microcoded segmentation, rate-matching and pass counts
//------------------------------------------------------------------------------

module param_engine
  import ulsch_pkg::*;
  import sched_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  input  logic          start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  grant_t        grant,        // held by the caller until done
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          done,
  output logic [7:0]    reason,

  output logic [10:0]   table_address,
  input  logic [23:0]   table_word,

  output logic          entry_valid,
  output logic [3:0]    entry_symbol,
  output symbol_entry_t entry,

  output logic          result_valid,
  output logic [4:0]    result_field,
  output logic [20:0]   result_value
);

  // One accumulator A, a shift register Q and a register file carry out the
  // steps of the specification, one instruction a cycle, from a microprogram
  // in block RAM. Division is restoring, a quotient bit a cycle, and a product
  // is formed a multiplier bit a cycle. Results and the grant fields that the
  // job and set-up need leave as words for the caller's per-grant store. A taken branch discards the two
  // instructions fetched behind it, and a table read is valid three cycles
  // after its request; the assembler checks both.

  typedef struct packed {
    logic [3:0]  op;
    logic [19:0] select;             // one-hot operand source
    logic [3:0]  address;            // register read or written
    logic [13:0] imm;                // operand, table offset or branch target
    logic [4:0]  cond;               // the instruction runs only where it holds
    logic [5:0]  dest;                // from 32, a per-grant store field
    logic [3:0]  ctl;
    logic [4:0]  rep;                // runs rep + 1 times
    logic        store;              // register index takes A
  } micro_t;

  localparam int W = 21;

  //============================================================================
  // Microprogram
  //============================================================================

  // microprogram begin
  // The table below is written by param_program.py from its listing.

  localparam logic [19:0] X_NONE      = 20'h00000;
  localparam logic [19:0] X_RF        = 20'h00001;
  localparam logic [19:0] X_IMM       = 20'h00002;
  localparam logic [19:0] X_Q         = 20'h00004;
  localparam logic [19:0] X_QM        = 20'h00008;
  localparam logic [19:0] X_T_WHOLE   = 20'h00010;
  localparam logic [19:0] X_T_N       = 20'h00020;
  localparam logic [19:0] X_T_P       = 20'h00040;
  localparam logic [19:0] X_T_OFF     = 20'h00080;
  localparam logic [19:0] X_T_ZC      = 20'h00100;
  localparam logic [19:0] X_G_TBS     = 20'h00200;
  localparam logic [19:0] X_G_RATE    = 20'h00400;
  localparam logic [19:0] X_G_LBRM    = 20'h00800;
  localparam logic [19:0] X_G_GRES    = 20'h01000;
  localparam logic [19:0] X_G_GACK    = 20'h02000;
  localparam logic [19:0] X_G_GCSI1   = 20'h04000;
  localparam logic [19:0] X_G_GCSI2   = 20'h08000;
  localparam logic [19:0] X_G_HELD    = 20'h10000;
  localparam logic [19:0] X_G_SLOT    = 20'h20000;
  localparam logic [19:0] X_G_CINITH  = 20'h40000;
  localparam logic [19:0] X_G_CINITL  = 20'h80000;

  localparam logic [3:0] OP_NOP      = 4'd0;
  localparam logic [3:0] OP_LOAD     = 4'd1;
  localparam logic [3:0] OP_ADD      = 4'd2;
  localparam logic [3:0] OP_SUB      = 4'd3;
  localparam logic [3:0] OP_CMP      = 4'd4;
  localparam logic [3:0] OP_QLOAD    = 4'd5;
  localparam logic [3:0] OP_QLOADH   = 4'd6;
  localparam logic [3:0] OP_DIV      = 4'd7;
  localparam logic [3:0] OP_MUL      = 4'd8;
  localparam logic [3:0] OP_BR       = 4'd9;

  localparam logic [4:0] IF_ALWAYS   = 5'd0;
  localparam logic [4:0] IF_LT       = 5'd1;
  localparam logic [4:0] IF_GE       = 5'd2;
  localparam logic [4:0] IF_EQ       = 5'd3;
  localparam logic [4:0] IF_NE       = 5'd4;
  localparam logic [4:0] IF_LE       = 5'd5;
  localparam logic [4:0] IF_GT       = 5'd6;
  localparam logic [4:0] IF_BG2      = 5'd7;
  localparam logic [4:0] IF_BG1      = 5'd8;
  localparam logic [4:0] IF_MODE1    = 5'd9;
  localparam logic [4:0] IF_MODE2    = 5'd10;
  localparam logic [4:0] IF_AFTER    = 5'd11;
  localparam logic [4:0] IF_QM6      = 5'd12;
  localparam logic [4:0] IF_QM8      = 5'd13;
  localparam logic [4:0] IF_QMLOW    = 5'd14;
  localparam logic [4:0] IF_RV0      = 5'd15;
  localparam logic [4:0] IF_SYMLAST  = 5'd16;

  localparam logic [5:0] TO_NONE     = 6'd0;
  localparam logic [5:0] TO_ZCSET    = 6'd1;
  localparam logic [5:0] TO_REASON   = 6'd2;
  localparam logic [5:0] TO_CRCL     = 6'd3;
  localparam logic [5:0] TO_BG2F     = 6'd4;
  localparam logic [5:0] TO_EMAP     = 6'd5;
  localparam logic [5:0] TO_ERES     = 6'd6;
  localparam logic [5:0] TO_EBEATS   = 6'd7;
  localparam logic [5:0] TO_ECSI1    = 6'd8;
  localparam logic [5:0] TO_ECSI2    = 6'd9;
  localparam logic [5:0] TO_ESTEP0   = 6'd10;
  localparam logic [5:0] TO_ESTEP1   = 6'd11;
  localparam logic [5:0] TO_ESTEP2   = 6'd12;
  localparam logic [5:0] TO_EREACH0  = 6'd13;
  localparam logic [5:0] TO_EREACH1  = 6'd14;
  localparam logic [5:0] TO_EREACH2  = 6'd15;
  localparam logic [5:0] TO_EACK     = 6'd16;
  localparam logic [5:0] TO_EDATA    = 6'd17;
  localparam logic [5:0] TO_DMRS     = 6'd18;
  localparam logic [5:0] TO_H_TBS    = 6'd32;
  localparam logic [5:0] TO_H_GRANT  = 6'd33;
  localparam logic [5:0] TO_H_SLOT   = 6'd34;
  localparam logic [5:0] TO_H_GACK   = 6'd35;
  localparam logic [5:0] TO_H_GRES   = 6'd36;
  localparam logic [5:0] TO_H_GCSI1  = 6'd37;
  localparam logic [5:0] TO_H_GCSI2  = 6'd38;
  localparam logic [5:0] TO_H_CINITH = 6'd39;
  localparam logic [5:0] TO_H_CINITL = 6'd40;
  localparam logic [5:0] TO_H_STATUS = 6'd41;
  localparam logic [5:0] TO_H_BLOCKS = 6'd42;
  localparam logic [5:0] TO_H_KPRIME = 6'd43;
  localparam logic [5:0] TO_H_ZC     = 6'd44;
  localparam logic [5:0] TO_H_NCB    = 6'd45;
  localparam logic [5:0] TO_H_K0     = 6'd46;
  localparam logic [5:0] TO_H_ESPLIT = 6'd47;
  localparam logic [5:0] TO_H_ELOW   = 6'd48;
  localparam logic [5:0] TO_H_EHIGH  = 6'd49;

  localparam logic [3:0] DO_NONE     = 4'd0;
  localparam logic [3:0] DO_T_SMALL  = 4'd1;
  localparam logic [3:0] DO_T_RV     = 4'd2;
  localparam logic [3:0] DO_T_LIFT   = 4'd3;
  localparam logic [3:0] DO_T_MAP0   = 4'd4;
  localparam logic [3:0] DO_T_MAPSYM = 4'd5;
  localparam logic [3:0] DO_SYM_CLR  = 4'd6;
  localparam logic [3:0] DO_SYM_INC  = 4'd7;
  localparam logic [3:0] DO_EWRITE   = 4'd8;
  localparam logic [3:0] DO_MARK     = 4'd9;
  localparam logic [3:0] DO_EINIT    = 4'd10;
  localparam logic [3:0] DO_DONE     = 4'd11;
  localparam logic [3:0] DO_CLEAR    = 4'd12;

  function automatic micro_t program_word(input logic [8:0] address);
    case (address)
      9'd0  : return '{OP_LOAD, X_G_TBS, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_CLEAR, 5'd0, 1'b0};         // start, TBS
      9'd1  : return '{OP_LOAD, X_G_HELD, 4'd0, 14'd4, IF_ALWAYS, TO_H_TBS, DO_T_SMALL, 5'd0, 1'b0};     // tag sel4, HELD
      9'd2  : return '{OP_LOAD, X_G_SLOT, 4'd0, 14'd0, IF_ALWAYS, TO_H_GRANT, DO_NONE, 5'd0, 1'b0};      // SLOT, grant fields to the store
      9'd3  : return '{OP_LOAD, X_G_GACK, 4'd0, 14'd0, IF_ALWAYS, TO_H_SLOT, DO_NONE, 5'd0, 1'b0};       // GACK, grant fields to the store
      9'd4  : return '{OP_LOAD, X_G_GRES, 4'd0, 14'd0, IF_ALWAYS, TO_H_GACK, DO_NONE, 5'd0, 1'b0};       // GRES, grant fields to the store
      9'd5  : return '{OP_LOAD, X_G_GCSI1, 4'd0, 14'd0, IF_ALWAYS, TO_H_GRES, DO_NONE, 5'd0, 1'b0};      // GCSI1, grant fields to the store
      9'd6  : return '{OP_LOAD, X_G_GCSI2, 4'd0, 14'd0, IF_ALWAYS, TO_H_GCSI1, DO_NONE, 5'd0, 1'b0};     // GCSI2, grant fields to the store
      9'd7  : return '{OP_LOAD, X_G_CINITH, 4'd0, 14'd0, IF_ALWAYS, TO_H_GCSI2, DO_NONE, 5'd0, 1'b0};    // CINITH, grant fields to the store
      9'd8  : return '{OP_LOAD, X_G_CINITL, 4'd0, 14'd0, IF_ALWAYS, TO_H_CINITH, DO_NONE, 5'd0, 1'b0};   // CINITL, grant fields to the store
      9'd9  : return '{OP_LOAD, X_G_TBS, 4'd0, 14'd0, IF_ALWAYS, TO_H_CINITL, DO_NONE, 5'd0, 1'b0};      // TBS
      9'd10 : return '{OP_CMP, X_T_WHOLE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};         // expect sel4, WHOLE, large-block CRC above sel4
      9'd11 : return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd12 : return '{OP_NOP, X_NONE, 4'd0, 14'd16, IF_GT, TO_CRCL, DO_T_SMALL, 5'd0, 1'b0};            // tag crc
      9'd13 : return '{OP_NOP, X_NONE, 4'd0, 14'd17, IF_LE, TO_NONE, DO_T_SMALL, 5'd0, 1'b0};            // tag crc
      9'd14 : return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd15 : return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd16 : return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd17 : return '{OP_ADD, X_T_WHOLE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};         // expect crc, WHOLE, B = A + L
      9'd18 : return '{OP_NOP, X_NONE, 4'd3, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store B
      9'd19 : return '{OP_LOAD, X_G_TBS, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_T_SMALL, 5'd0, 1'b0};       // tag sel0, TBS
      9'd20 : return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd21 : return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd22 : return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd23 : return '{OP_CMP, X_T_WHOLE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};         // expect sel0, WHOLE
      9'd24 : return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd25 : return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_LE, TO_BG2F, DO_NONE, 5'd0, 1'b0};
      9'd26 : return '{OP_NOP, X_NONE, 4'd0, 14'd1, IF_ALWAYS, TO_NONE, DO_T_SMALL, 5'd0, 1'b0};         // tag sel1
      9'd27 : return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd28 : return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd29 : return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd30 : return '{OP_CMP, X_T_WHOLE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};         // expect sel1, WHOLE
      9'd31 : return '{OP_BR, X_NONE, 4'd0, 14'd39, IF_GT, TO_NONE, DO_NONE, 5'd0, 1'b0};                // target rate_low
      9'd32 : return '{OP_LOAD, X_G_RATE, 4'd0, 14'd2, IF_ALWAYS, TO_NONE, DO_T_SMALL, 5'd0, 1'b0};      // tag sel2, RATE
      9'd33 : return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd34 : return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd35 : return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd36 : return '{OP_CMP, X_T_WHOLE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};         // expect sel2, WHOLE
      9'd37 : return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd38 : return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_LE, TO_BG2F, DO_NONE, 5'd0, 1'b0};
      9'd39 : return '{OP_LOAD, X_G_RATE, 4'd0, 14'd3, IF_ALWAYS, TO_NONE, DO_T_SMALL, 5'd0, 1'b0};      // rate_low, tag sel3, RATE
      9'd40 : return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd41 : return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd42 : return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd43 : return '{OP_CMP, X_T_WHOLE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};         // expect sel3, WHOLE
      9'd44 : return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd45 : return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_LE, TO_BG2F, DO_NONE, 5'd0, 1'b0};
      9'd46 : return '{OP_LOAD, X_RF, 4'd3, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // B
      9'd47 : return '{OP_CMP, X_IMM, 4'd0, 14'd3840, IF_BG2, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd48 : return '{OP_CMP, X_IMM, 4'd0, 14'd8448, IF_BG1, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd49 : return '{OP_BR, X_NONE, 4'd0, 14'd60, IF_LE, TO_NONE, DO_NONE, 5'd0, 1'b0};                // target one_block
      9'd50 : return '{OP_ADD, X_IMM, 4'd0, 14'd3815, IF_BG2, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd51 : return '{OP_ADD, X_IMM, 4'd0, 14'd8423, IF_BG1, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd52 : return '{OP_NOP, X_NONE, 4'd1, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store TMP
      9'd53 : return '{OP_LOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd54 : return '{OP_QLOAD, X_RF, 4'd1, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // TMP
      9'd55 : return '{OP_DIV, X_IMM, 4'd0, 14'd3816, IF_BG2, TO_NONE, DO_NONE, 5'd20, 1'b0};
      9'd56 : return '{OP_DIV, X_IMM, 4'd0, 14'd8424, IF_BG1, TO_NONE, DO_NONE, 5'd20, 1'b0};
      9'd57 : return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd58 : return '{OP_LOAD, X_Q, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd59 : return '{OP_BR, X_NONE, 4'd0, 14'd61, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // target blocks_done
      9'd60 : return '{OP_LOAD, X_IMM, 4'd0, 14'd1, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // one_block
      9'd61 : return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_H_BLOCKS, DO_NONE, 5'd0, 1'b1};        // blocks_done, store C
      9'd62 : return '{OP_CMP, X_IMM, 4'd0, 14'd1, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd63 : return '{OP_LOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd64 : return '{OP_QLOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd65 : return '{OP_QLOADH, X_IMM, 4'd0, 14'd24, IF_NE, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd66 : return '{OP_MUL, X_RF, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd11, 1'b0};             // C
      9'd67 : return '{OP_ADD, X_RF, 4'd3, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};              // B
      9'd68 : return '{OP_NOP, X_NONE, 4'd1, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store TMP
      9'd69 : return '{OP_LOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd70 : return '{OP_QLOAD, X_RF, 4'd1, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // TMP
      9'd71 : return '{OP_DIV, X_RF, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd20, 1'b0};             // C
      9'd72 : return '{OP_CMP, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd73 : return '{OP_BR, X_NONE, 4'd0, 14'd505, IF_NE, TO_NONE, DO_NONE, 5'd0, 1'b0};               // target refuse_segmentation
      9'd74 : return '{OP_LOAD, X_Q, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd75 : return '{OP_NOP, X_NONE, 4'd14, 14'd0, IF_ALWAYS, TO_H_KPRIME, DO_NONE, 5'd0, 1'b1};       // store KP
      9'd76 : return '{OP_LOAD, X_IMM, 4'd0, 14'd22, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd77 : return '{OP_NOP, X_NONE, 4'd5, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store KB
      9'd78 : return '{OP_BR, X_NONE, 4'd0, 14'd105, IF_BG1, TO_NONE, DO_NONE, 5'd0, 1'b0};              // target kb_done
      9'd79 : return '{OP_LOAD, X_IMM, 4'd0, 14'd6, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd80 : return '{OP_NOP, X_NONE, 4'd5, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store KB
      9'd81 : return '{OP_LOAD, X_RF, 4'd3, 14'd7, IF_ALWAYS, TO_NONE, DO_T_SMALL, 5'd0, 1'b0};          // tag sel7, B
      9'd82 : return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd83 : return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd84 : return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd85 : return '{OP_CMP, X_T_WHOLE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};         // expect sel7, WHOLE
      9'd86 : return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd87 : return '{OP_LOAD, X_IMM, 4'd0, 14'd8, IF_GT, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd88 : return '{OP_NOP, X_NONE, 4'd5, 14'd0, IF_GT, TO_NONE, DO_NONE, 5'd0, 1'b1};                // store KB
      9'd89 : return '{OP_LOAD, X_RF, 4'd3, 14'd6, IF_ALWAYS, TO_NONE, DO_T_SMALL, 5'd0, 1'b0};          // tag sel6, B
      9'd90 : return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd91 : return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd92 : return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd93 : return '{OP_CMP, X_T_WHOLE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};         // expect sel6, WHOLE
      9'd94 : return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd95 : return '{OP_LOAD, X_IMM, 4'd0, 14'd9, IF_GT, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd96 : return '{OP_NOP, X_NONE, 4'd5, 14'd0, IF_GT, TO_NONE, DO_NONE, 5'd0, 1'b1};                // store KB
      9'd97 : return '{OP_LOAD, X_RF, 4'd3, 14'd5, IF_ALWAYS, TO_NONE, DO_T_SMALL, 5'd0, 1'b0};          // tag sel5, B
      9'd98 : return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd99 : return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd100: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd101: return '{OP_CMP, X_T_WHOLE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};         // expect sel5, WHOLE
      9'd102: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd103: return '{OP_LOAD, X_IMM, 4'd0, 14'd10, IF_GT, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd104: return '{OP_NOP, X_NONE, 4'd5, 14'd0, IF_GT, TO_NONE, DO_NONE, 5'd0, 1'b1};                // store KB
      9'd105: return '{OP_LOAD, X_RF, 4'd14, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // kb_done, KP
      9'd106: return '{OP_ADD, X_RF, 4'd5, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};              // KB
      9'd107: return '{OP_SUB, X_IMM, 4'd0, 14'd1, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd108: return '{OP_NOP, X_NONE, 4'd1, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store TMP
      9'd109: return '{OP_LOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd110: return '{OP_QLOAD, X_RF, 4'd1, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // TMP
      9'd111: return '{OP_DIV, X_RF, 4'd5, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd20, 1'b0};             // KB
      9'd112: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd113: return '{OP_LOAD, X_Q, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd114: return '{OP_NOP, X_NONE, 4'd6, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store LIM
      9'd115: return '{OP_LOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd116: return '{OP_NOP, X_NONE, 4'd7, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store IDX
      9'd117: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd118: return '{OP_LOAD, X_RF, 4'd7, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // IDX
      9'd119: return '{OP_ADD, X_IMM, 4'd0, 14'd31, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd120: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_T_LIFT, 5'd0, 1'b0};          // tag lift
      9'd121: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd122: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd123: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd124: return '{OP_LOAD, X_T_ZC, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};           // expect lift, ZC
      9'd125: return '{OP_CMP, X_RF, 4'd6, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};              // LIM
      9'd126: return '{OP_BR, X_NONE, 4'd0, 14'd130, IF_GE, TO_NONE, DO_NONE, 5'd0, 1'b0};               // target lift_32
      9'd127: return '{OP_LOAD, X_RF, 4'd7, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // IDX
      9'd128: return '{OP_ADD, X_IMM, 4'd0, 14'd32, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd129: return '{OP_NOP, X_NONE, 4'd7, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store IDX
      9'd130: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // lift_32
      9'd131: return '{OP_LOAD, X_RF, 4'd7, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // IDX
      9'd132: return '{OP_ADD, X_IMM, 4'd0, 14'd15, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd133: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_T_LIFT, 5'd0, 1'b0};          // tag lift
      9'd134: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd135: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd136: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd137: return '{OP_LOAD, X_T_ZC, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};           // expect lift, ZC
      9'd138: return '{OP_CMP, X_RF, 4'd6, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};              // LIM
      9'd139: return '{OP_BR, X_NONE, 4'd0, 14'd143, IF_GE, TO_NONE, DO_NONE, 5'd0, 1'b0};               // target lift_16
      9'd140: return '{OP_LOAD, X_RF, 4'd7, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // IDX
      9'd141: return '{OP_ADD, X_IMM, 4'd0, 14'd16, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd142: return '{OP_NOP, X_NONE, 4'd7, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store IDX
      9'd143: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // lift_16
      9'd144: return '{OP_LOAD, X_RF, 4'd7, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // IDX
      9'd145: return '{OP_ADD, X_IMM, 4'd0, 14'd7, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd146: return '{OP_CMP, X_IMM, 4'd0, 14'd50, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd147: return '{OP_BR, X_NONE, 4'd0, 14'd158, IF_GT, TO_NONE, DO_NONE, 5'd0, 1'b0};               // target lift_8
      9'd148: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_T_LIFT, 5'd0, 1'b0};          // tag lift
      9'd149: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd150: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd151: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd152: return '{OP_LOAD, X_T_ZC, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};           // expect lift, ZC
      9'd153: return '{OP_CMP, X_RF, 4'd6, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};              // LIM
      9'd154: return '{OP_BR, X_NONE, 4'd0, 14'd158, IF_GE, TO_NONE, DO_NONE, 5'd0, 1'b0};               // target lift_8
      9'd155: return '{OP_LOAD, X_RF, 4'd7, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // IDX
      9'd156: return '{OP_ADD, X_IMM, 4'd0, 14'd8, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd157: return '{OP_NOP, X_NONE, 4'd7, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store IDX
      9'd158: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // lift_8
      9'd159: return '{OP_LOAD, X_RF, 4'd7, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // IDX
      9'd160: return '{OP_ADD, X_IMM, 4'd0, 14'd3, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd161: return '{OP_CMP, X_IMM, 4'd0, 14'd50, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd162: return '{OP_BR, X_NONE, 4'd0, 14'd173, IF_GT, TO_NONE, DO_NONE, 5'd0, 1'b0};               // target lift_4
      9'd163: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_T_LIFT, 5'd0, 1'b0};          // tag lift
      9'd164: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd165: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd166: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd167: return '{OP_LOAD, X_T_ZC, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};           // expect lift, ZC
      9'd168: return '{OP_CMP, X_RF, 4'd6, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};              // LIM
      9'd169: return '{OP_BR, X_NONE, 4'd0, 14'd173, IF_GE, TO_NONE, DO_NONE, 5'd0, 1'b0};               // target lift_4
      9'd170: return '{OP_LOAD, X_RF, 4'd7, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // IDX
      9'd171: return '{OP_ADD, X_IMM, 4'd0, 14'd4, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd172: return '{OP_NOP, X_NONE, 4'd7, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store IDX
      9'd173: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // lift_4
      9'd174: return '{OP_LOAD, X_RF, 4'd7, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // IDX
      9'd175: return '{OP_ADD, X_IMM, 4'd0, 14'd1, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd176: return '{OP_CMP, X_IMM, 4'd0, 14'd50, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd177: return '{OP_BR, X_NONE, 4'd0, 14'd188, IF_GT, TO_NONE, DO_NONE, 5'd0, 1'b0};               // target lift_2
      9'd178: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_T_LIFT, 5'd0, 1'b0};          // tag lift
      9'd179: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd180: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd181: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd182: return '{OP_LOAD, X_T_ZC, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};           // expect lift, ZC
      9'd183: return '{OP_CMP, X_RF, 4'd6, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};              // LIM
      9'd184: return '{OP_BR, X_NONE, 4'd0, 14'd188, IF_GE, TO_NONE, DO_NONE, 5'd0, 1'b0};               // target lift_2
      9'd185: return '{OP_LOAD, X_RF, 4'd7, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // IDX
      9'd186: return '{OP_ADD, X_IMM, 4'd0, 14'd2, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd187: return '{OP_NOP, X_NONE, 4'd7, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store IDX
      9'd188: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // lift_2
      9'd189: return '{OP_LOAD, X_RF, 4'd7, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // IDX
      9'd190: return '{OP_ADD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd191: return '{OP_CMP, X_IMM, 4'd0, 14'd50, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd192: return '{OP_BR, X_NONE, 4'd0, 14'd203, IF_GT, TO_NONE, DO_NONE, 5'd0, 1'b0};               // target lift_1
      9'd193: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_T_LIFT, 5'd0, 1'b0};          // tag lift
      9'd194: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd195: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd196: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd197: return '{OP_LOAD, X_T_ZC, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};           // expect lift, ZC
      9'd198: return '{OP_CMP, X_RF, 4'd6, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};              // LIM
      9'd199: return '{OP_BR, X_NONE, 4'd0, 14'd203, IF_GE, TO_NONE, DO_NONE, 5'd0, 1'b0};               // target lift_1
      9'd200: return '{OP_LOAD, X_RF, 4'd7, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // IDX
      9'd201: return '{OP_ADD, X_IMM, 4'd0, 14'd1, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd202: return '{OP_NOP, X_NONE, 4'd7, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store IDX
      9'd203: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // lift_1
      9'd204: return '{OP_LOAD, X_RF, 4'd7, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // IDX
      9'd205: return '{OP_CMP, X_IMM, 4'd0, 14'd50, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd206: return '{OP_BR, X_NONE, 4'd0, 14'd505, IF_GT, TO_NONE, DO_NONE, 5'd0, 1'b0};               // target refuse_segmentation
      9'd207: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_T_LIFT, 5'd0, 1'b0};          // tag size
      9'd208: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd209: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd210: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd211: return '{OP_LOAD, X_T_ZC, 4'd0, 14'd0, IF_ALWAYS, TO_ZCSET, DO_NONE, 5'd0, 1'b0};          // expect size, ZC
      9'd212: return '{OP_NOP, X_NONE, 4'd8, 14'd0, IF_ALWAYS, TO_H_ZC, DO_NONE, 5'd0, 1'b1};            // store ZC
      9'd213: return '{OP_LOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd214: return '{OP_QLOADH, X_IMM, 4'd0, 14'd66, IF_BG1, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd215: return '{OP_QLOADH, X_IMM, 4'd0, 14'd50, IF_BG2, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd216: return '{OP_MUL, X_RF, 4'd8, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd11, 1'b0};             // ZC
      9'd217: return '{OP_NOP, X_NONE, 4'd9, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store N
      9'd218: return '{OP_LOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd219: return '{OP_QLOADH, X_IMM, 4'd0, 14'd22, IF_BG1, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd220: return '{OP_QLOADH, X_IMM, 4'd0, 14'd10, IF_BG2, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd221: return '{OP_MUL, X_RF, 4'd8, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd11, 1'b0};             // ZC
      9'd222: return '{OP_NOP, X_NONE, 4'd10, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};           // store K
      9'd223: return '{OP_LOAD, X_G_LBRM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};         // LBRM
      9'd224: return '{OP_CMP, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd225: return '{OP_BR, X_NONE, 4'd0, 14'd241, IF_EQ, TO_NONE, DO_NONE, 5'd0, 1'b0};               // target ncb_full
      9'd226: return '{OP_ADD, X_G_LBRM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};          // LBRM
      9'd227: return '{OP_ADD, X_G_LBRM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};          // LBRM
      9'd228: return '{OP_NOP, X_NONE, 4'd1, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store TMP
      9'd229: return '{OP_LOAD, X_RF, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // C
      9'd230: return '{OP_ADD, X_RF, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};              // C
      9'd231: return '{OP_NOP, X_NONE, 4'd2, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store TMP2
      9'd232: return '{OP_LOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd233: return '{OP_QLOAD, X_RF, 4'd1, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // TMP
      9'd234: return '{OP_DIV, X_RF, 4'd2, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd20, 1'b0};             // TMP2
      9'd235: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd236: return '{OP_LOAD, X_Q, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd237: return '{OP_CMP, X_RF, 4'd10, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // K
      9'd238: return '{OP_BR, X_NONE, 4'd0, 14'd505, IF_LT, TO_NONE, DO_NONE, 5'd0, 1'b0};               // target refuse_segmentation
      9'd239: return '{OP_CMP, X_RF, 4'd9, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};              // N
      9'd240: return '{OP_BR, X_NONE, 4'd0, 14'd242, IF_LT, TO_NONE, DO_NONE, 5'd0, 1'b0};               // target ncb_done
      9'd241: return '{OP_LOAD, X_RF, 4'd9, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // ncb_full, N
      9'd242: return '{OP_NOP, X_NONE, 4'd11, 14'd0, IF_ALWAYS, TO_H_NCB, DO_NONE, 5'd0, 1'b1};          // ncb_done, store NCB
      9'd243: return '{OP_LOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd244: return '{OP_BR, X_NONE, 4'd0, 14'd265, IF_RV0, TO_NONE, DO_NONE, 5'd0, 1'b0};              // target k0_done
      9'd245: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_T_RV, 5'd0, 1'b0};            // tag den
      9'd246: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd247: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd248: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd249: return '{OP_QLOADH, X_T_WHOLE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};      // expect den, WHOLE
      9'd250: return '{OP_MUL, X_RF, 4'd8, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd11, 1'b0};             // ZC
      9'd251: return '{OP_NOP, X_NONE, 4'd2, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store TMP2
      9'd252: return '{OP_NOP, X_NONE, 4'd0, 14'd1, IF_ALWAYS, TO_NONE, DO_T_RV, 5'd0, 1'b0};            // tag num
      9'd253: return '{OP_LOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd254: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd255: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd256: return '{OP_QLOADH, X_T_WHOLE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};      // expect num, WHOLE
      9'd257: return '{OP_MUL, X_RF, 4'd11, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd11, 1'b0};            // NCB
      9'd258: return '{OP_NOP, X_NONE, 4'd1, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store TMP
      9'd259: return '{OP_LOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd260: return '{OP_QLOAD, X_RF, 4'd1, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // TMP
      9'd261: return '{OP_DIV, X_RF, 4'd2, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd20, 1'b0};             // TMP2
      9'd262: return '{OP_LOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd263: return '{OP_QLOADH, X_Q, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd264: return '{OP_MUL, X_RF, 4'd8, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd11, 1'b0};             // ZC
      9'd265: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_H_K0, DO_NONE, 5'd0, 1'b0};            // k0_done
      9'd266: return '{OP_LOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd267: return '{OP_QLOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd268: return '{OP_QLOAD, X_G_GRES, 4'd0, 14'd0, IF_MODE1, TO_NONE, DO_NONE, 5'd0, 1'b0};         // GRES
      9'd269: return '{OP_QLOAD, X_G_GACK, 4'd0, 14'd0, IF_MODE2, TO_NONE, DO_NONE, 5'd0, 1'b0};         // GACK
      9'd270: return '{OP_DIV, X_QM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd20, 1'b0};
      9'd271: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd272: return '{OP_LOAD, X_Q, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd273: return '{OP_NOP, X_NONE, 4'd3, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store REM0
      9'd274: return '{OP_LOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd275: return '{OP_QLOAD, X_G_GCSI1, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};       // GCSI1
      9'd276: return '{OP_DIV, X_QM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd20, 1'b0};
      9'd277: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd278: return '{OP_LOAD, X_Q, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd279: return '{OP_NOP, X_NONE, 4'd4, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store REM1
      9'd280: return '{OP_LOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd281: return '{OP_QLOAD, X_G_GCSI2, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};       // GCSI2
      9'd282: return '{OP_DIV, X_QM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd20, 1'b0};
      9'd283: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd284: return '{OP_LOAD, X_Q, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd285: return '{OP_NOP, X_NONE, 4'd5, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store REM2
      9'd286: return '{OP_LOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd287: return '{OP_QLOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd288: return '{OP_QLOAD, X_G_GACK, 4'd0, 14'd0, IF_MODE1, TO_NONE, DO_NONE, 5'd0, 1'b0};         // GACK
      9'd289: return '{OP_DIV, X_QM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd20, 1'b0};
      9'd290: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd291: return '{OP_LOAD, X_Q, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd292: return '{OP_NOP, X_NONE, 4'd6, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store ACK
      9'd293: return '{OP_LOAD, X_RF, 4'd4, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // REM1
      9'd294: return '{OP_ADD, X_RF, 4'd5, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};              // REM2
      9'd295: return '{OP_ADD, X_RF, 4'd3, 14'd0, IF_MODE2, TO_NONE, DO_NONE, 5'd0, 1'b0};               // REM0
      9'd296: return '{OP_NOP, X_NONE, 4'd7, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store UCI
      9'd297: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_T_MAP0, 5'd0, 1'b0};          // tag map0
      9'd298: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd299: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd300: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd301: return '{OP_LOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_DMRS, DO_SYM_CLR, 5'd0, 1'b0};         // expect map0
      9'd302: return '{OP_NOP, X_NONE, 4'd8, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store TOT
      9'd303: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_T_MAPSYM, 5'd0, 1'b0};        // symbol_next, tag map
      9'd304: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_EINIT, 5'd0, 1'b0};
      9'd305: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd306: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd307: return '{OP_LOAD, X_T_P, 4'd0, 14'd0, IF_ALWAYS, TO_EMAP, DO_NONE, 5'd0, 1'b0};            // expect map, P
      9'd308: return '{OP_CMP, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd309: return '{OP_BR, X_NONE, 4'd0, 14'd324, IF_EQ, TO_NONE, DO_NONE, 5'd0, 1'b0};               // target no_ptrs
      9'd310: return '{OP_LOAD, X_T_OFF, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};          // expect map, OFF
      9'd311: return '{OP_CMP, X_T_N, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // expect map, N
      9'd312: return '{OP_BR, X_NONE, 4'd0, 14'd324, IF_GE, TO_NONE, DO_NONE, 5'd0, 1'b0};               // target no_ptrs
      9'd313: return '{OP_LOAD, X_T_N, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // expect map, N
      9'd314: return '{OP_SUB, X_T_OFF, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};           // expect map, OFF
      9'd315: return '{OP_SUB, X_IMM, 4'd0, 14'd1, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd316: return '{OP_NOP, X_NONE, 4'd1, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store TMP
      9'd317: return '{OP_LOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd318: return '{OP_QLOADH, X_RF, 4'd1, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};           // TMP
      9'd319: return '{OP_DIV, X_T_P, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd11, 1'b0};            // expect map, P
      9'd320: return '{OP_LOAD, X_T_N, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // expect map, N
      9'd321: return '{OP_SUB, X_Q, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd322: return '{OP_SUB, X_IMM, 4'd0, 14'd1, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd323: return '{OP_BR, X_NONE, 4'd0, 14'd325, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};           // target res_done
      9'd324: return '{OP_LOAD, X_T_N, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // no_ptrs, expect map, N
      9'd325: return '{OP_NOP, X_NONE, 4'd9, 14'd0, IF_ALWAYS, TO_ERES, DO_NONE, 5'd0, 1'b1};            // res_done, store RES
      9'd326: return '{OP_CMP, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd327: return '{OP_BR, X_NONE, 4'd0, 14'd344, IF_EQ, TO_NONE, DO_NONE, 5'd0, 1'b0};               // target beats_done
      9'd328: return '{OP_ADD, X_RF, 4'd9, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};              // RES
      9'd329: return '{OP_ADD, X_RF, 4'd9, 14'd0, IF_QM6, TO_NONE, DO_NONE, 5'd0, 1'b0};                 // RES
      9'd330: return '{OP_ADD, X_RF, 4'd9, 14'd0, IF_QM8, TO_NONE, DO_NONE, 5'd0, 1'b0};                 // RES
      9'd331: return '{OP_ADD, X_RF, 4'd9, 14'd0, IF_QM8, TO_NONE, DO_NONE, 5'd0, 1'b0};                 // RES
      9'd332: return '{OP_LOAD, X_T_N, 4'd1, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store TMP, expect map
      9'd333: return '{OP_ADD, X_T_N, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // expect map, N
      9'd334: return '{OP_CMP, X_RF, 4'd1, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};              // TMP
      9'd335: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd336: return '{OP_LOAD, X_RF, 4'd1, 14'd0, IF_LT, TO_NONE, DO_NONE, 5'd0, 1'b0};                 // TMP
      9'd337: return '{OP_ADD, X_IMM, 4'd0, 14'd47, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd338: return '{OP_NOP, X_NONE, 4'd1, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store TMP
      9'd339: return '{OP_LOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd340: return '{OP_QLOAD, X_RF, 4'd1, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // TMP
      9'd341: return '{OP_DIV, X_IMM, 4'd0, 14'd24, IF_ALWAYS, TO_NONE, DO_NONE, 5'd20, 1'b0};
      9'd342: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd343: return '{OP_LOAD, X_Q, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd344: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_EBEATS, DO_NONE, 5'd0, 1'b0};          // beats_done
      9'd345: return '{OP_LOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd346: return '{OP_LOAD, X_RF, 4'd9, 14'd0, IF_AFTER, TO_NONE, DO_NONE, 5'd0, 1'b0};              // RES
      9'd347: return '{OP_NOP, X_NONE, 4'd10, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};           // store MEM
      9'd348: return '{OP_CMP, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd349: return '{OP_BR, X_NONE, 4'd0, 14'd375, IF_EQ, TO_NONE, DO_NONE, 5'd0, 1'b0};               // target pass0_none
      9'd350: return '{OP_LOAD, X_RF, 4'd3, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // REM0
      9'd351: return '{OP_CMP, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd352: return '{OP_BR, X_NONE, 4'd0, 14'd375, IF_EQ, TO_NONE, DO_NONE, 5'd0, 1'b0};               // target pass0_none
      9'd353: return '{OP_CMP, X_RF, 4'd10, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // MEM
      9'd354: return '{OP_BR, X_NONE, 4'd0, 14'd360, IF_LT, TO_NONE, DO_NONE, 5'd0, 1'b0};               // target pass0_step
      9'd355: return '{OP_SUB, X_RF, 4'd10, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // MEM
      9'd356: return '{OP_NOP, X_NONE, 4'd3, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store REM0
      9'd357: return '{OP_LOAD, X_RF, 4'd10, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // MEM
      9'd358: return '{OP_NOP, X_NONE, 4'd11, 14'd0, IF_ALWAYS, TO_EREACH0, DO_NONE, 5'd0, 1'b1};        // store T0
      9'd359: return '{OP_BR, X_NONE, 4'd0, 14'd377, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};           // target pass0_done
      9'd360: return '{OP_LOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // pass0_step
      9'd361: return '{OP_QLOADH, X_RF, 4'd10, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};          // MEM
      9'd362: return '{OP_DIV, X_RF, 4'd3, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd11, 1'b0};             // REM0
      9'd363: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd364: return '{OP_LOAD, X_Q, 4'd1, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};              // store TMP
      9'd365: return '{OP_NOP, X_NONE, 4'd2, 14'd0, IF_ALWAYS, TO_ESTEP0, DO_NONE, 5'd0, 1'b1};          // store TMP2
      9'd366: return '{OP_LOAD, X_RF, 4'd10, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // MEM
      9'd367: return '{OP_SUB, X_RF, 4'd1, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};              // TMP
      9'd368: return '{OP_SUB, X_RF, 4'd2, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};              // TMP2
      9'd369: return '{OP_ADD, X_IMM, 4'd0, 14'd1, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd370: return '{OP_LOAD, X_RF, 4'd3, 14'd0, IF_ALWAYS, TO_EREACH0, DO_NONE, 5'd0, 1'b0};          // REM0
      9'd371: return '{OP_NOP, X_NONE, 4'd11, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};           // store T0
      9'd372: return '{OP_LOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd373: return '{OP_NOP, X_NONE, 4'd3, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store REM0
      9'd374: return '{OP_BR, X_NONE, 4'd0, 14'd377, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};           // target pass0_done
      9'd375: return '{OP_LOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // pass0_none
      9'd376: return '{OP_NOP, X_NONE, 4'd11, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};           // store T0
      9'd377: return '{OP_LOAD, X_RF, 4'd9, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // pass0_done, RES
      9'd378: return '{OP_SUB, X_RF, 4'd11, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // T0
      9'd379: return '{OP_NOP, X_NONE, 4'd10, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};           // store MEM
      9'd380: return '{OP_CMP, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd381: return '{OP_BR, X_NONE, 4'd0, 14'd407, IF_EQ, TO_NONE, DO_NONE, 5'd0, 1'b0};               // target pass1_none
      9'd382: return '{OP_LOAD, X_RF, 4'd4, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // REM1
      9'd383: return '{OP_CMP, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd384: return '{OP_BR, X_NONE, 4'd0, 14'd407, IF_EQ, TO_NONE, DO_NONE, 5'd0, 1'b0};               // target pass1_none
      9'd385: return '{OP_CMP, X_RF, 4'd10, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // MEM
      9'd386: return '{OP_BR, X_NONE, 4'd0, 14'd392, IF_LT, TO_NONE, DO_NONE, 5'd0, 1'b0};               // target pass1_step
      9'd387: return '{OP_SUB, X_RF, 4'd10, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // MEM
      9'd388: return '{OP_NOP, X_NONE, 4'd4, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store REM1
      9'd389: return '{OP_LOAD, X_RF, 4'd10, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // MEM
      9'd390: return '{OP_NOP, X_NONE, 4'd12, 14'd0, IF_ALWAYS, TO_EREACH1, DO_NONE, 5'd0, 1'b1};        // store T1
      9'd391: return '{OP_BR, X_NONE, 4'd0, 14'd409, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};           // target pass1_done
      9'd392: return '{OP_LOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // pass1_step
      9'd393: return '{OP_QLOADH, X_RF, 4'd10, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};          // MEM
      9'd394: return '{OP_DIV, X_RF, 4'd4, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd11, 1'b0};             // REM1
      9'd395: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd396: return '{OP_LOAD, X_Q, 4'd1, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};              // store TMP
      9'd397: return '{OP_NOP, X_NONE, 4'd2, 14'd0, IF_ALWAYS, TO_ESTEP1, DO_NONE, 5'd0, 1'b1};          // store TMP2
      9'd398: return '{OP_LOAD, X_RF, 4'd10, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // MEM
      9'd399: return '{OP_SUB, X_RF, 4'd1, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};              // TMP
      9'd400: return '{OP_SUB, X_RF, 4'd2, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};              // TMP2
      9'd401: return '{OP_ADD, X_IMM, 4'd0, 14'd1, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd402: return '{OP_LOAD, X_RF, 4'd4, 14'd0, IF_ALWAYS, TO_EREACH1, DO_NONE, 5'd0, 1'b0};          // REM1
      9'd403: return '{OP_NOP, X_NONE, 4'd12, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};           // store T1
      9'd404: return '{OP_LOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd405: return '{OP_NOP, X_NONE, 4'd4, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store REM1
      9'd406: return '{OP_BR, X_NONE, 4'd0, 14'd409, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};           // target pass1_done
      9'd407: return '{OP_LOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // pass1_none
      9'd408: return '{OP_NOP, X_NONE, 4'd12, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};           // store T1
      9'd409: return '{OP_LOAD, X_RF, 4'd9, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // pass1_done, RES
      9'd410: return '{OP_SUB, X_RF, 4'd11, 14'd0, IF_MODE2, TO_NONE, DO_NONE, 5'd0, 1'b0};              // T0
      9'd411: return '{OP_SUB, X_RF, 4'd12, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // T1
      9'd412: return '{OP_NOP, X_NONE, 4'd10, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};           // store MEM
      9'd413: return '{OP_CMP, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd414: return '{OP_BR, X_NONE, 4'd0, 14'd440, IF_EQ, TO_NONE, DO_NONE, 5'd0, 1'b0};               // target pass2_none
      9'd415: return '{OP_LOAD, X_RF, 4'd5, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // REM2
      9'd416: return '{OP_CMP, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd417: return '{OP_BR, X_NONE, 4'd0, 14'd440, IF_EQ, TO_NONE, DO_NONE, 5'd0, 1'b0};               // target pass2_none
      9'd418: return '{OP_CMP, X_RF, 4'd10, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // MEM
      9'd419: return '{OP_BR, X_NONE, 4'd0, 14'd425, IF_LT, TO_NONE, DO_NONE, 5'd0, 1'b0};               // target pass2_step
      9'd420: return '{OP_SUB, X_RF, 4'd10, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // MEM
      9'd421: return '{OP_NOP, X_NONE, 4'd5, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store REM2
      9'd422: return '{OP_LOAD, X_RF, 4'd10, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // MEM
      9'd423: return '{OP_NOP, X_NONE, 4'd13, 14'd0, IF_ALWAYS, TO_EREACH2, DO_NONE, 5'd0, 1'b1};        // store T2
      9'd424: return '{OP_BR, X_NONE, 4'd0, 14'd442, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};           // target pass2_done
      9'd425: return '{OP_LOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // pass2_step
      9'd426: return '{OP_QLOADH, X_RF, 4'd10, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};          // MEM
      9'd427: return '{OP_DIV, X_RF, 4'd5, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd11, 1'b0};             // REM2
      9'd428: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd429: return '{OP_LOAD, X_Q, 4'd1, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};              // store TMP
      9'd430: return '{OP_NOP, X_NONE, 4'd2, 14'd0, IF_ALWAYS, TO_ESTEP2, DO_NONE, 5'd0, 1'b1};          // store TMP2
      9'd431: return '{OP_LOAD, X_RF, 4'd10, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // MEM
      9'd432: return '{OP_SUB, X_RF, 4'd1, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};              // TMP
      9'd433: return '{OP_SUB, X_RF, 4'd2, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};              // TMP2
      9'd434: return '{OP_ADD, X_IMM, 4'd0, 14'd1, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd435: return '{OP_LOAD, X_RF, 4'd5, 14'd0, IF_ALWAYS, TO_EREACH2, DO_NONE, 5'd0, 1'b0};          // REM2
      9'd436: return '{OP_NOP, X_NONE, 4'd13, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};           // store T2
      9'd437: return '{OP_LOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd438: return '{OP_NOP, X_NONE, 4'd5, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store REM2
      9'd439: return '{OP_BR, X_NONE, 4'd0, 14'd442, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};           // target pass2_done
      9'd440: return '{OP_LOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // pass2_none
      9'd441: return '{OP_NOP, X_NONE, 4'd13, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};           // store T2
      9'd442: return '{OP_LOAD, X_RF, 4'd12, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // pass2_done, T1
      9'd443: return '{OP_LOAD, X_RF, 4'd13, 14'd0, IF_ALWAYS, TO_ECSI1, DO_NONE, 5'd0, 1'b0};           // T2
      9'd444: return '{OP_LOAD, X_RF, 4'd10, 14'd0, IF_ALWAYS, TO_ECSI2, DO_NONE, 5'd0, 1'b0};           // MEM
      9'd445: return '{OP_SUB, X_RF, 4'd13, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // T2
      9'd446: return '{OP_LOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_EDATA, DO_NONE, 5'd0, 1'b0};
      9'd447: return '{OP_LOAD, X_RF, 4'd11, 14'd0, IF_MODE2, TO_NONE, DO_NONE, 5'd0, 1'b0};             // T0
      9'd448: return '{OP_BR, X_NONE, 4'd0, 14'd450, IF_MODE1, TO_NONE, DO_NONE, 5'd0, 1'b0};            // target ack_reserved
      9'd449: return '{OP_BR, X_NONE, 4'd0, 14'd459, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};           // target ack_done
      9'd450: return '{OP_LOAD, X_RF, 4'd11, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // ack_reserved, T0
      9'd451: return '{OP_CMP, X_RF, 4'd6, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};              // ACK
      9'd452: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd453: return '{OP_LOAD, X_RF, 4'd6, 14'd0, IF_GE, TO_NONE, DO_NONE, 5'd0, 1'b0};                 // ACK
      9'd454: return '{OP_NOP, X_NONE, 4'd1, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store TMP
      9'd455: return '{OP_LOAD, X_RF, 4'd6, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // ACK
      9'd456: return '{OP_SUB, X_RF, 4'd1, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};              // TMP
      9'd457: return '{OP_NOP, X_NONE, 4'd6, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store ACK
      9'd458: return '{OP_LOAD, X_RF, 4'd1, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // TMP
      9'd459: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_EACK, DO_NONE, 5'd0, 1'b0};            // ack_done
      9'd460: return '{OP_LOAD, X_RF, 4'd8, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // TOT
      9'd461: return '{OP_ADD, X_RF, 4'd9, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};              // RES
      9'd462: return '{OP_NOP, X_NONE, 4'd8, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store TOT
      9'd463: return '{OP_LOAD, X_RF, 4'd9, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // RES
      9'd464: return '{OP_CMP, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd465: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd466: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_NE, TO_NONE, DO_MARK, 5'd0, 1'b0};
      9'd467: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_EWRITE, 5'd0, 1'b0};
      9'd468: return '{OP_BR, X_NONE, 4'd0, 14'd470, IF_SYMLAST, TO_NONE, DO_NONE, 5'd0, 1'b0};          // target walk_done
      9'd469: return '{OP_BR, X_NONE, 4'd0, 14'd303, IF_ALWAYS, TO_NONE, DO_SYM_INC, 5'd0, 1'b0};        // target symbol_next
      9'd470: return '{OP_LOAD, X_RF, 4'd3, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // walk_done, REM0
      9'd471: return '{OP_ADD, X_RF, 4'd4, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};              // REM1
      9'd472: return '{OP_ADD, X_RF, 4'd5, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};              // REM2
      9'd473: return '{OP_CMP, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd474: return '{OP_BR, X_NONE, 4'd0, 14'd508, IF_NE, TO_NONE, DO_NONE, 5'd0, 1'b0};               // target refuse_map
      9'd475: return '{OP_LOAD, X_RF, 4'd8, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // TOT
      9'd476: return '{OP_CMP, X_RF, 4'd7, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};              // UCI
      9'd477: return '{OP_BR, X_NONE, 4'd0, 14'd505, IF_LT, TO_NONE, DO_NONE, 5'd0, 1'b0};               // target refuse_segmentation
      9'd478: return '{OP_SUB, X_RF, 4'd7, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};              // UCI
      9'd479: return '{OP_CMP, X_RF, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};              // C
      9'd480: return '{OP_BR, X_NONE, 4'd0, 14'd505, IF_LT, TO_NONE, DO_NONE, 5'd0, 1'b0};               // target refuse_segmentation
      9'd481: return '{OP_NOP, X_NONE, 4'd1, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store TMP
      9'd482: return '{OP_LOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd483: return '{OP_QLOAD, X_RF, 4'd1, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // TMP
      9'd484: return '{OP_DIV, X_RF, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd20, 1'b0};             // C
      9'd485: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd486: return '{OP_LOAD, X_Q, 4'd1, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};              // store TMP
      9'd487: return '{OP_NOP, X_NONE, 4'd2, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store TMP2
      9'd488: return '{OP_LOAD, X_RF, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // C
      9'd489: return '{OP_SUB, X_RF, 4'd1, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};              // TMP
      9'd490: return '{OP_LOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_H_ESPLIT, DO_NONE, 5'd0, 1'b0};
      9'd491: return '{OP_QLOADH, X_QM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd492: return '{OP_MUL, X_RF, 4'd2, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd11, 1'b0};             // TMP2
      9'd493: return '{OP_CMP, X_RF, 4'd14, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // KP, code rate above one
      9'd494: return '{OP_BR, X_NONE, 4'd0, 14'd505, IF_LT, TO_NONE, DO_NONE, 5'd0, 1'b0};               // target refuse_segmentation
      9'd495: return '{OP_LOAD, X_RF, 4'd1, 14'd0, IF_ALWAYS, TO_H_ELOW, DO_NONE, 5'd0, 1'b0};           // TMP
      9'd496: return '{OP_CMP, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd497: return '{OP_LOAD, X_RF, 4'd2, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};             // TMP2
      9'd498: return '{OP_ADD, X_IMM, 4'd0, 14'd1, IF_NE, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd499: return '{OP_NOP, X_NONE, 4'd2, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b1};            // store TMP2
      9'd500: return '{OP_LOAD, X_IMM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd501: return '{OP_QLOADH, X_QM, 4'd0, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};
      9'd502: return '{OP_MUL, X_RF, 4'd2, 14'd0, IF_ALWAYS, TO_NONE, DO_NONE, 5'd11, 1'b0};             // TMP2
      9'd503: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_H_EHIGH, DO_NONE, 5'd0, 1'b0};
      9'd504: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_H_STATUS, DO_DONE, 5'd0, 1'b0};
      9'd505: return '{OP_LOAD, X_IMM, 4'd0, 14'd1, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // refuse_segmentation
      9'd506: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_REASON, DO_NONE, 5'd0, 1'b0};
      9'd507: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_H_STATUS, DO_DONE, 5'd0, 1'b0};
      9'd508: return '{OP_LOAD, X_IMM, 4'd0, 14'd2, IF_ALWAYS, TO_NONE, DO_NONE, 5'd0, 1'b0};            // refuse_map
      9'd509: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_REASON, DO_NONE, 5'd0, 1'b0};
      9'd510: return '{OP_NOP, X_NONE, 4'd0, 14'd0, IF_ALWAYS, TO_H_STATUS, DO_DONE, 5'd0, 1'b0};
      default: return '0;
    endcase
  endfunction
  // microprogram end

  //============================================================================
  // Sequencer
  //============================================================================

  // Three stages: the ROM read, a plain instruction register, and the
  // execute stage, which takes the predicate, the operand and the decoded
  // op from registers. The assembler places an empty instruction wherever an
  // instruction would read a flag, register or Q that the one before it
  // writes. A branch decides on the flags as it executes and discards the
  // three instructions behind it.
  logic         running, fetched_valid, ir_valid, run_valid;
  logic [8:0]   pc;
  micro_t       fetched, ir;
  /* verilator lint_off UNUSEDSIGNAL */
  micro_t       run;                  // its source was read a cycle ahead
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]   count;
  logic         fresh, more, holds, run_holds, run_repeats, taken, active, once, stall;
  logic         less, equal;
  logic         crc_large, bg2;
  logic [3:0]   symbol, dmrs_low;
  logic [2:0]   qm_code;
  logic [1:0]   ack_mode, rv;
  logic         after, final_symbol;
  logic [W-1:0] a, q, operand, run_operand;

  // the predicate of every condition from registers
  function automatic logic condition(input logic [4:0] code, input logic lt, input logic eq);
    case (code)
      IF_LT:      return lt;
      IF_GE:      return !lt;
      IF_EQ:      return eq;
      IF_NE:      return !eq;
      IF_LE:      return lt || eq;
      IF_GT:      return !lt && !eq;
      IF_BG2:     return bg2;
      IF_BG1:     return !bg2;
      IF_MODE1:   return ack_mode == ACK_RESERVED;
      IF_MODE2:   return ack_mode == ACK_RATE;
      IF_AFTER:   return after;
      IF_QM6:     return qm_code == 3'd3;
      IF_QM8:     return qm_code == 3'd4;
      IF_QMLOW:   return qm_code < 3'd3;
      IF_RV0:     return rv == 2'd0;
      IF_SYMLAST: return final_symbol;
      default:    return 1'b1;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    qm_code      <= grant.qm_code;
    ack_mode     <= grant.ack_mode;
    rv           <= grant.rv;
    after        <= symbol > dmrs_low;
    final_symbol <= symbol == 4'd13;
  end

  assign holds  = ir.op == OP_BR || condition(ir.cond, less, equal);

  assign active = run_valid && run_holds;
  assign once   = active && fresh;
  // A branch on the flags decides as it executes, from a one-hot flag test;
  // any other condition is taken a stage early.
  logic [5:0] run_flag_test;            // LT, GE, EQ, NE, LE, GT
  logic       run_branch, run_fixed;
  logic       flag_holds;

  assign flag_holds = |(run_flag_test & {!less && !equal, less || equal, !equal, equal, !less, less});
  assign taken      = once && run_branch && (run_flag_test == '0 ? run_fixed : flag_holds);
  assign stall  = active && (fresh ? run_repeats : more);

  // The ROM word passes a plain register before it is decoded.
  typedef struct packed {
    logic load, add, sub, compare, qload, qloadh, divide, multiply, shift, subtract;
  } decoded_t;

  decoded_t    run_op;
  logic [31:0] run_to;                 // one-hot destination below the store fields
  logic        run_init;

  always_ff @(posedge clk)
    if (!stall) begin
      fetched         <= program_word(pc);
      ir              <= fetched;
      run             <= ir;
      run_holds       <= holds;
      run_operand     <= operand;
      run_op.load     <= ir.op == OP_LOAD;
      run_op.add      <= ir.op == OP_ADD;
      run_op.sub      <= ir.op == OP_SUB;
      run_op.compare  <= ir.op == OP_CMP;
      run_op.qload    <= ir.op == OP_QLOAD;
      run_op.qloadh   <= ir.op == OP_QLOADH;
      run_op.divide   <= ir.op == OP_DIV;
      run_op.multiply <= ir.op == OP_MUL;
      run_op.shift    <= ir.op == OP_DIV || ir.op == OP_MUL;
      run_op.subtract <= ir.op == OP_SUB || ir.op == OP_CMP || ir.op == OP_DIV;
      run_to          <= ir.dest[5] ? '0 : 32'd1 << ir.dest[4:0];
      run_init        <= ir.ctl == DO_EINIT;
      run_repeats     <= ir.rep != 5'd0;
      run_branch      <= ir.op == OP_BR;
      run_fixed       <= condition(ir.cond, less, equal);
      run_flag_test   <= {ir.cond == IF_GT, ir.cond == IF_LE, ir.cond == IF_NE, ir.cond == IF_EQ,
                          ir.cond == IF_GE, ir.cond == IF_LT};
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      running       <= 1'b0;
      pc            <= '0;
      fetched_valid <= 1'b0;
      ir_valid      <= 1'b0;
      run_valid     <= 1'b0;
      count         <= '0;
      fresh         <= 1'b1;
      more          <= 1'b0;
    end else begin
      // fresh: no repetition pending; more: another one after this
      if (once && run_repeats) begin
        count <= run.rep;
        fresh <= 1'b0;
        more  <= run.rep > 5'd1;
      end else if (!fresh) begin
        count <= count - 1'b1;
        fresh <= count == 5'd1;
        more  <= count > 5'd2;
      end

      if (!running) begin
        fetched_valid <= 1'b0;
        ir_valid      <= 1'b0;
        run_valid     <= 1'b0;
        pc            <= '0;
        running       <= start;
      end else if (once && run.ctl == DO_DONE) begin
        running   <= 1'b0;
        run_valid <= 1'b0;
      end else if (!stall) begin
        pc            <= taken ? run.imm[8:0] : pc + 1'b1;
        fetched_valid <= !taken;
        ir_valid      <= fetched_valid && !taken;
        run_valid     <= ir_valid && !taken;
      end
    end

  //============================================================================
  // Operand, taken a cycle ahead
  //============================================================================

  logic [W-1:0] registers [16];
  logic [19:0][W-1:0] sources;
  held_grant_t  held;

  assign held = {grant.buffer, grant.qm_code, grant.ack_mode, grant.harq, grant.ndi};

  // in the order of the one-hot select
  assign sources = {W'(grant.c_init[15:0]), W'(grant.c_init[30:16]), W'(grant.slot), W'(held),
                    W'(grant.g_csi2), W'(grant.g_csi1), W'(grant.g_ack), W'(grant.g_reserved),
                    W'(grant.tbs_lbrm), W'(grant.rate), W'(grant.tbs),
                    W'(table_word[8:0]), W'(table_word[23:18]), W'(table_word[17:12]),
                    W'(table_word[11:0]), table_word[W-1:0],
                    W'(qm_of(qm_code)), q, W'(ir.imm), registers[ir.address]};

  logic [19:0] select;

  assign select = ir.select;

  always_comb begin
    operand = '0;
    for (int i = 0; i < 20; i++)
      if (select[i]) operand = operand | sources[i];
  end

  //============================================================================
  // Accumulator, shift register and flags
  //============================================================================

  logic [W-1:0] left, right;
  logic         subtract;
  logic [W:0]   result;

  always_comb begin
    // a load is the sum of zero and the operand
    left     = run_op.load ? '0 : run_op.shift ? {a[W-2:0], run_op.divide && q[W-1]} : a;
    right    = run_op.multiply && !q[W-1] ? '0 : run_operand;
    subtract = run_op.subtract;
    // one carry chain; bit W set after a subtraction means a negative result
    result   = {1'b0, left} + {subtract, subtract ? ~right : right} + (W + 1)'(subtract);
  end

  always_ff @(posedge clk)
    if (active) begin
      if (run_op.load || run_op.add || run_op.sub || run_op.multiply || run_op.divide)
        a <= run_op.divide && result[W] ? left : result[W-1:0];
      if (run_op.qload)                               q <= run_operand;
      if (run_op.qloadh)                              q <= {run_operand[11:0], (W - 12)'(0)};
      if (run_op.divide || run_op.multiply)          q <= {q[W-2:0], run_op.divide && !result[W]};
    end

  // the equal flag compares directly, in parallel with the subtraction
  always_ff @(posedge clk)
    if (active && (run_op.sub || run_op.compare)) begin
      less  <= result[W];
      equal <= a == run_operand;
    end

  always_ff @(posedge clk)
    if (once && run.store) registers[run.address] <= a;

  //============================================================================
  // Results
  //============================================================================

  logic         have_first;
  logic [2:0]   set_index;
  logic [3:0]   first_symbol, last_symbol, lowest;
  held_status_t status;

  // the lowest DMRS symbol, a cycle behind the table word
  always_ff @(posedge clk) begin
    lowest <= 4'd15;
    for (int l = 13; l >= 0; l--)
      if (table_word[l]) lowest <= 4'(l);
  end

  assign status       = {reason, crc_large, bg2, set_index, first_symbol, last_symbol};
  assign entry_symbol = symbol;

  always_ff @(posedge clk) begin
    result_field <= run.dest[4:0];
    result_value <= run.dest[4:0] == HOLD_STATUS ? W'(status) : a;
  end

  always_ff @(posedge clk)
    if (once) begin
      if (run_init) begin
        entry.step  <= {12'd1, 12'd1, 12'd1};
        entry.reach <= '0;
      end
      if (run_to[TO_ZCSET[4:0]])   set_index        <= table_word[18:16];
      if (run_to[TO_EMAP[4:0]]) begin
        entry.n           <= table_word[11:0];
        entry.ptrs_period <= table_word[17:12];
        entry.ptrs_offset <= table_word[23:18];
      end
      if (run_to[TO_ERES[4:0]])    entry.res        <= a[11:0];
      if (run_to[TO_EBEATS[4:0]])  entry.beats      <= a[9:0];
      if (run_to[TO_ECSI1[4:0]])   entry.csi1_res   <= a[11:0];
      if (run_to[TO_ECSI2[4:0]])   entry.csi2_res   <= a[11:0];
      if (run_to[TO_ESTEP0[4:0]])  entry.step[0]    <= a[11:0];
      if (run_to[TO_ESTEP1[4:0]])  entry.step[1]    <= a[11:0];
      if (run_to[TO_ESTEP2[4:0]])  entry.step[2]    <= a[11:0];
      if (run_to[TO_EREACH0[4:0]]) entry.reach[0]   <= a[11:0];
      if (run_to[TO_EREACH1[4:0]]) entry.reach[1]   <= a[11:0];
      if (run_to[TO_EREACH2[4:0]]) entry.reach[2]   <= a[11:0];
      if (run_to[TO_EACK[4:0]])    entry.ack_res    <= a[11:0];
      if (run_to[TO_EDATA[4:0]])   entry.data_res   <= a[11:0];
      if (run_to[TO_DMRS[4:0]])    dmrs_low         <= lowest;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      done         <= 1'b0;
      entry_valid  <= 1'b0;
      result_valid <= 1'b0;
      reason       <= '0;
      crc_large    <= 1'b0;
      bg2          <= 1'b0;
      symbol       <= '0;
      first_symbol <= '0;
      last_symbol  <= '0;
      have_first   <= 1'b0;
    end else begin
      done         <= once && run.ctl == DO_DONE;
      entry_valid  <= once && run.ctl == DO_EWRITE;
      result_valid <= once && run.dest[5];
      if (once) begin
        if (run_to[TO_REASON[4:0]]) reason    <= a[7:0];
        if (run_to[TO_CRCL[4:0]])   crc_large <= 1'b1;
        if (run_to[TO_BG2F[4:0]])   bg2       <= 1'b1;
        case (run.ctl)
          DO_CLEAR: begin
            reason    <= '0;
            crc_large <= 1'b0;
            bg2       <= 1'b0;
          end
          DO_SYM_CLR: begin
            symbol       <= '0;
            first_symbol <= '0;
            last_symbol  <= '0;
            have_first   <= 1'b0;
          end
          DO_SYM_INC: symbol <= symbol + 1'b1;
          DO_MARK: begin
            last_symbol <= symbol;
            have_first  <= 1'b1;
            if (!have_first) first_symbol <= symbol;
          end
          default: ;
        endcase
      end
    end

  //============================================================================
  // Table requests
  //============================================================================

  // maps from 0, lifting sizes from 1,024, then selection, start fractions
  // and CRC lengths from 1,088
  always_ff @(posedge clk)
    if (once)
      case (run.ctl)
        DO_T_SMALL:  table_address <= {6'b100010, run.imm[4:0]};
        DO_T_RV:     table_address <= {8'b10001001, bg2, run.imm[0] ? rv : 2'd0};
        DO_T_LIFT:   table_address <= {5'b10000, a[5:0]};
        DO_T_MAP0:   table_address <= {1'b0, grant.map, 4'd0};
        DO_T_MAPSYM: table_address <= {1'b0, grant.map, symbol + 1'b1};
        default:     ;
      endcase

endmodule
