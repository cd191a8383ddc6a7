//------------------------------------------------------------------------------
// rm_setup.sv : circular-buffer constants and interleaver row starts
//------------------------------------------------------------------------------

module rm_setup (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        bg2,
  input  logic [8:0]  zc,
  input  logic [13:0] k_prime,
  input  logic [14:0] ncb,
  input  logic [14:0] k0,
  input  logic [3:0]  qm,
  input  logic [18:0] e,
  input  logic        resume,
  input  logic [18:0] remaining,
  output logic        done,

  output logic [18:0] res_left,
  output logic [3:0]  last_chunk,
  output logic [3:0]  last_chunk_before,
  output logic [5:0]  tail_length,
  output logic        fs_enable,
  output logic [6:0]  fs_column,
  output logic [6:0]  fs_column_before,
  output logic [3:0]  fs_chunk,
  output logic [3:0]  fs_chunk_before,
  output logic [4:0]  fs_offset,
  output logic [6:0]  ncb_column,
  output logic [6:0]  ncb_column_before,
  output logic [3:0]  ncb_chunk,
  output logic [3:0]  ncb_chunk_before,
  output logic [4:0]  ncb_offset,
  output logic [31:0] ncb_mask,
  output logic [6:0]  jump_column,
  output logic [2:0]  jump_flags,
  output logic [2:0]  zero_flags,

  output logic        row_write,
  output logic [2:0]  row_index,
  output logic [18:0] row_state
);

  // The set-up runs a fixed program on one adder and a register file in
  // distributed RAM. Every step either forms a + b or a - b and writes it
  // to the file, or starts a division and waits for it.
  typedef enum logic [3:0] {
    A_FILE,
    A_ZERO,
    A_ZC,
    A_QM,
    A_K_PRIME,
    A_NCB,
    A_K0,
    A_E,
    A_REMAINING,
    A_QUOTIENT,
    A_REMAINDER
  } source_t;

  typedef enum logic [2:0] {
    ALWAYS,
    CARRY,
    FLAG_CLEAR,
    FLAG_SET,
    GRAPH_1,
    RESUMED
  } condition_t;

  typedef enum logic [2:0] {
    NONE,
    FILLERS,
    RES_LEFT,
    FS_POSITION,
    NCB_POSITION,
    ROW
  } capture_t;

  typedef struct packed {
    source_t    source;
    logic [3:0] a;
    logic [3:0] b;
    logic       b_zero;
    logic       subtract;
    logic       write;
    logic [3:0] target;
    condition_t condition;
    logic       test;
    logic       divide;
    logic       narrow;
    capture_t   capture;
    logic       last;
  } step_t;

  // Register file
  localparam logic [3:0] ZC       = 4'd0;
  localparam logic [3:0] TWO      = 4'd1;
  localparam logic [3:0] FOUR     = 4'd2;
  localparam logic [3:0] EIGHT    = 4'd3;
  localparam logic [3:0] TEMP     = 4'd4;
  localparam logic [3:0] FS       = 4'd5;
  localparam logic [3:0] FE       = 4'd6;
  localparam logic [3:0] FILL     = 4'd7;
  localparam logic [3:0] NV       = 4'd8;
  localparam logic [3:0] INDEX    = 4'd9;
  localparam logic [3:0] TOTAL    = 4'd10;
  localparam logic [3:0] MODULO   = 4'd11;
  localparam logic [3:0] OFFSET   = 4'd12;
  localparam logic [3:0] POSITION = 4'd13;
  localparam logic [3:0] QM       = 4'd14;
  localparam logic [3:0] UNUSED   = 4'd15;

  localparam logic [5:0] ROW_LOOP  = 6'd32;
  localparam logic [5:0] LAST_STEP = 6'd37;

  function automatic step_t make(input source_t source, input logic [3:0] a, input logic [3:0] b,
                                 input logic b_zero, input logic subtract, input logic write,
                                 input logic [3:0] target, input condition_t condition,
                                 input logic test, input logic divide, input logic narrow,
                                 input capture_t capture, input logic last);
    make = {source, a, b, b_zero, subtract, write, target, condition, test, divide, narrow,
            capture, last};
  endfunction

  // Positions count from coded column 2. Fillers lie in [fs, fe), and the
  // virtual index counts positions below Ncb that are not fillers. A step
  // is read while the step before it executes, so no step reads the result
  // of the step just before it. The row loop's first step is the only
  // exception and waits a cycle after the loop's last step.
  function automatic step_t step_at(input logic [5:0] index);
    case (index)
      //                   source       a         b       b_zero sub   write target    condition   test  div   narrow capture       last
      // Zc multiples, filler start and end, RE count per row
      6'd0:  step_at = make(A_ZC,        UNUSED,   UNUSED, 1'b1,  1'b0, 1'b1, ZC,       ALWAYS,     1'b0, 1'b0, 1'b0, NONE,         1'b0);
      6'd1:  step_at = make(A_QM,        UNUSED,   UNUSED, 1'b1,  1'b0, 1'b1, QM,       ALWAYS,     1'b0, 1'b0, 1'b0, NONE,         1'b0);
      6'd2:  step_at = make(A_FILE,      ZC,       ZC,     1'b0,  1'b0, 1'b1, TWO,      ALWAYS,     1'b0, 1'b0, 1'b0, NONE,         1'b0);
      6'd3:  step_at = make(A_K0,        UNUSED,   UNUSED, 1'b1,  1'b0, 1'b1, INDEX,    ALWAYS,     1'b0, 1'b0, 1'b0, NONE,         1'b0);
      6'd4:  step_at = make(A_FILE,      TWO,      TWO,    1'b0,  1'b0, 1'b1, FOUR,     ALWAYS,     1'b0, 1'b0, 1'b0, NONE,         1'b0);
      6'd5:  step_at = make(A_FILE,      TWO,      TWO,    1'b0,  1'b1, 1'b1, FS,       ALWAYS,     1'b0, 1'b0, 1'b0, NONE,         1'b0);
      6'd6:  step_at = make(A_FILE,      FOUR,     FOUR,   1'b0,  1'b0, 1'b1, EIGHT,    ALWAYS,     1'b0, 1'b0, 1'b0, NONE,         1'b0);
      6'd7:  step_at = make(A_K_PRIME,   UNUSED,   TWO,    1'b0,  1'b1, 1'b1, FS,       CARRY,      1'b0, 1'b0, 1'b0, NONE,         1'b0);
      6'd8:  step_at = make(A_ZERO,      UNUSED,   EIGHT,  1'b0,  1'b0, 1'b1, FE,       ALWAYS,     1'b0, 1'b0, 1'b0, NONE,         1'b0);
      6'd9:  step_at = make(A_FILE,      EIGHT,    EIGHT,  1'b0,  1'b0, 1'b1, TEMP,     ALWAYS,     1'b0, 1'b0, 1'b0, NONE,         1'b0);
      6'd10: step_at = make(A_E,         UNUSED,   QM,     1'b0,  1'b0, 1'b0, UNUSED,   ALWAYS,     1'b0, 1'b1, 1'b0, NONE,         1'b0);
      6'd11: step_at = make(A_FILE,      TEMP,     FOUR,   1'b0,  1'b0, 1'b1, FE,       GRAPH_1,    1'b0, 1'b0, 1'b0, NONE,         1'b0);
      6'd12: step_at = make(A_QUOTIENT,  UNUSED,   UNUSED, 1'b1,  1'b0, 1'b1, TOTAL,    ALWAYS,     1'b0, 1'b0, 1'b0, NONE,         1'b0);
      6'd13: step_at = make(A_FILE,      FE,       FS,     1'b0,  1'b1, 1'b1, FILL,     ALWAYS,     1'b0, 1'b0, 1'b0, FILLERS,      1'b0);
      // Virtual index of k0, REs left and the row modulo
      6'd14: step_at = make(A_K0,        UNUSED,   FS,     1'b0,  1'b1, 1'b0, UNUSED,   ALWAYS,     1'b1, 1'b0, 1'b0, NONE,         1'b0);
      6'd15: step_at = make(A_ZERO,      UNUSED,   TOTAL,  1'b0,  1'b0, 1'b1, TEMP,     ALWAYS,     1'b0, 1'b0, 1'b0, NONE,         1'b0);
      6'd16: step_at = make(A_NCB,       UNUSED,   FILL,   1'b0,  1'b1, 1'b1, NV,       ALWAYS,     1'b0, 1'b0, 1'b0, NONE,         1'b0);
      6'd17: step_at = make(A_ZERO,      UNUSED,   FS,     1'b0,  1'b0, 1'b1, INDEX,    FLAG_CLEAR, 1'b0, 1'b0, 1'b0, NONE,         1'b0);
      6'd18: step_at = make(A_K0,        UNUSED,   FE,     1'b0,  1'b1, 1'b0, UNUSED,   ALWAYS,     1'b1, 1'b0, 1'b0, NONE,         1'b0);
      6'd19: step_at = make(A_REMAINING, UNUSED,   UNUSED, 1'b1,  1'b0, 1'b1, TEMP,     RESUMED,    1'b0, 1'b0, 1'b0, NONE,         1'b0);
      6'd20: step_at = make(A_K0,        UNUSED,   FILL,   1'b0,  1'b1, 1'b1, INDEX,    FLAG_CLEAR, 1'b0, 1'b0, 1'b0, NONE,         1'b0);
      6'd21: step_at = make(A_FILE,      TOTAL,    TEMP,   1'b0,  1'b1, 1'b1, OFFSET,   ALWAYS,     1'b0, 1'b0, 1'b0, NONE,         1'b0);
      6'd22: step_at = make(A_FILE,      TOTAL,    NV,     1'b0,  1'b0, 1'b0, UNUSED,   ALWAYS,     1'b0, 1'b1, 1'b0, NONE,         1'b0);
      6'd23: step_at = make(A_ZERO,      UNUSED,   TEMP,   1'b0,  1'b0, 1'b0, UNUSED,   ALWAYS,     1'b0, 1'b0, 1'b0, RES_LEFT,     1'b0);
      6'd24: step_at = make(A_REMAINDER, UNUSED,   UNUSED, 1'b1,  1'b0, 1'b1, MODULO,   ALWAYS,     1'b0, 1'b0, 1'b0, NONE,         1'b0);
      // Filler start, Ncb and, for a resumed block, the first row
      6'd25: step_at = make(A_FILE,      INDEX,    OFFSET, 1'b0,  1'b0, 1'b1, TEMP,     RESUMED,    1'b0, 1'b0, 1'b0, NONE,         1'b0);
      6'd26: step_at = make(A_FILE,      FS,       ZC,     1'b0,  1'b0, 1'b0, UNUSED,   ALWAYS,     1'b0, 1'b1, 1'b1, NONE,         1'b0);
      6'd27: step_at = make(A_ZERO,      UNUSED,   UNUSED, 1'b1,  1'b0, 1'b0, UNUSED,   ALWAYS,     1'b0, 1'b0, 1'b0, FS_POSITION,  1'b0);
      6'd28: step_at = make(A_FILE,      TEMP,     NV,     1'b0,  1'b0, 1'b0, UNUSED,   RESUMED,    1'b0, 1'b1, 1'b0, NONE,         1'b0);
      6'd29: step_at = make(A_REMAINDER, UNUSED,   UNUSED, 1'b1,  1'b0, 1'b1, INDEX,    RESUMED,    1'b0, 1'b0, 1'b0, NONE,         1'b0);
      6'd30: step_at = make(A_NCB,       UNUSED,   ZC,     1'b0,  1'b0, 1'b0, UNUSED,   ALWAYS,     1'b0, 1'b1, 1'b1, NONE,         1'b0);
      6'd31: step_at = make(A_ZERO,      UNUSED,   UNUSED, 1'b1,  1'b0, 1'b0, UNUSED,   ALWAYS,     1'b0, 1'b0, 1'b0, NCB_POSITION, 1'b0);
      // Row starts
      6'd32: step_at = make(A_FILE,      INDEX,    FS,     1'b0,  1'b1, 1'b0, UNUSED,   ALWAYS,     1'b1, 1'b0, 1'b0, NONE,         1'b0);
      6'd33: step_at = make(A_ZERO,      UNUSED,   INDEX,  1'b0,  1'b0, 1'b1, POSITION, ALWAYS,     1'b0, 1'b0, 1'b0, NONE,         1'b0);
      6'd34: step_at = make(A_FILE,      INDEX,    FILL,   1'b0,  1'b0, 1'b1, POSITION, FLAG_CLEAR, 1'b0, 1'b0, 1'b0, NONE,         1'b0);
      6'd35: step_at = make(A_FILE,      INDEX,    MODULO, 1'b0,  1'b0, 1'b1, INDEX,    ALWAYS,     1'b0, 1'b0, 1'b0, NONE,         1'b0);
      6'd36: step_at = make(A_FILE,      POSITION, ZC,     1'b0,  1'b0, 1'b0, UNUSED,   ALWAYS,     1'b0, 1'b1, 1'b1, NONE,         1'b0);
      6'd37: step_at = make(A_FILE,      INDEX,    NV,     1'b0,  1'b1, 1'b1, INDEX,    CARRY,      1'b0, 1'b0, 1'b0, ROW,          1'b1);
      default: step_at = make(A_ZERO,    UNUSED,   UNUSED, 1'b1,  1'b0, 1'b0, UNUSED,   ALWAYS,     1'b0, 1'b0, 1'b0, NONE,         1'b0);
    endcase
  endfunction

  //============================================================================
  // Sequence
  //============================================================================

  // A step is read in one cycle, with its operands taken from the file or
  // the inputs into registers, and executed in the next.
  step_t       step;

  // The operand fields of a step are used only while it is read.
  /* verilator lint_off UNUSEDSIGNAL */
  step_t       exec;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [5:0]  fetch_pc;
  logic        issuing, exec_valid, waiting, flag, take, divide_take;
  logic        hazard, exec_done, exec_free, issue, more_rows;
  logic        divide_start, divide_busy;
  logic [18:0] quotient;
  logic [14:0] remainder;
  logic [19:0] a_value, b_value, a_held, b_held, operand;
  logic [20:0] sum;

  assign divide_take  = exec.condition != RESUMED || resume;
  assign divide_start = exec_valid && exec.divide && divide_take && !waiting;
  assign exec_done    = exec_valid && (!exec.divide || (waiting ? !divide_busy : !divide_take));
  assign exec_free    = !exec_valid || exec_done;
  assign hazard       = exec_valid && exec.last;
  assign issue        = issuing && exec_free && !hazard;
  assign more_rows    = 4'(row_index) + 4'd1 != qm;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      issuing    <= 1'b0;
      exec_valid <= 1'b0;
      waiting    <= 1'b0;
      fetch_pc   <= '0;
    end else if (start) begin
      issuing    <= 1'b1;
      exec_valid <= 1'b0;
      waiting    <= 1'b0;
      fetch_pc   <= 6'd1;
    end else begin
      if (exec_free)
        exec_valid <= issue;
      if (issue) begin
        fetch_pc <= fetch_pc == LAST_STEP && more_rows ? ROW_LOOP : fetch_pc + 6'd1;
        if (step.last && !more_rows)
          issuing <= 1'b0;
      end
      if (divide_start)
        waiting <= 1'b1;
      else if (exec_done)
        waiting <= 1'b0;
    end

  always_ff @(posedge clk)
    if (start)
      step <= step_at('0);
    else if (issue) begin
      step   <= step_at(fetch_pc);
      exec   <= step;
      a_held <= a_value;
      b_held <= b_value;
    end

  //============================================================================
  // Adder and register file
  //============================================================================

  logic [19:0] file_a [16];
  logic [19:0] file_b [16];

  always_comb
    case (step.source)
      A_FILE:      a_value = file_a[step.a];
      A_ZC:        a_value = 20'(zc);
      A_QM:        a_value = 20'(qm);
      A_K_PRIME:   a_value = 20'(k_prime);
      A_NCB:       a_value = 20'(ncb);
      A_K0:        a_value = 20'(k0);
      A_E:         a_value = 20'(e);
      A_REMAINING: a_value = 20'(remaining);
      A_QUOTIENT:  a_value = 20'(quotient);
      A_REMAINDER: a_value = 20'(remainder);
      default:     a_value = '0;
    endcase

  assign b_value = step.b_zero ? '0 : file_b[step.b];
  assign operand = exec.subtract ? ~b_held : b_held;
  assign sum     = 21'(a_held) + 21'(operand) + 21'(exec.subtract);

  always_comb
    case (exec.condition)
      CARRY:      take = sum[20];
      FLAG_CLEAR: take = !flag;
      FLAG_SET:   take = flag;
      GRAPH_1:    take = !bg2;
      RESUMED:    take = resume;
      default:    take = 1'b1;
    endcase

  // Both copies of the file take every write, so each has one read port.
  always_ff @(posedge clk)
    if (exec_valid && exec.write && take) begin
      file_a[exec.target] <= sum[19:0];
      file_b[exec.target] <= sum[19:0];
    end

  always_ff @(posedge clk)
    if (exec_valid && exec.test)
      flag <= !sum[20];

  rm_divider divider (
    .clk, .rst,
    .start     (divide_start),
    .narrow    (exec.narrow),
    .dividend  (a_held),
    .divisor   (b_held[14:0]),
    .busy      (divide_busy),
    .quotient,
    .remainder
  );

  //============================================================================
  // Results
  //============================================================================

  function automatic logic [2:0] flags(input logic [6:0] column, input logic [3:0] chunk);
    flags[2] = fs_enable && column == fs_column && chunk == fs_chunk;
    flags[1] = column == ncb_column && chunk == ncb_chunk;
    flags[0] = chunk == last_chunk;
  endfunction

  // The set-up is done a cycle after the last row is written.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      row_write <= 1'b0;
      done      <= 1'b0;
      row_index <= '0;
    end else begin
      row_write <= exec_valid && exec.capture == ROW;
      done      <= row_write && !more_rows;
      if (start)
        row_index <= '0;
      else if (row_write)
        row_index <= row_index + 3'd1;
    end

  // The last chunk of a column holds Zc bits below a multiple of 32.
  always_ff @(posedge clk)
    if (start) begin
      last_chunk        <= zc[8:5] - 4'(zc[4:0] == 5'd0);
      last_chunk_before <= zc[8:5] - 4'(zc[4:0] == 5'd0) - 4'd1;
      tail_length       <= zc[4:0] == 5'd0 ? 6'd32 : 6'(zc[4:0]);
      jump_column       <= bg2 ? 7'd8 : 7'd20;
    end

  always_ff @(posedge clk)
    if (exec_valid)
      case (exec.capture)
        FILLERS:
          fs_enable <= sum[19:0] != '0;

        RES_LEFT:
          res_left <= sum[18:0];

        FS_POSITION: begin
          fs_column        <= quotient[6:0];
          fs_column_before <= quotient[6:0] - 7'd1;
          fs_chunk         <= remainder[8:5];
          fs_chunk_before  <= remainder[8:5] - 4'd1;
          fs_offset        <= remainder[4:0];
        end

        NCB_POSITION: begin
          ncb_column        <= quotient[6:0];
          ncb_column_before <= quotient[6:0] - 7'd1;
          ncb_chunk         <= remainder[8:5];
          ncb_chunk_before  <= remainder[8:5] - 4'd1;
          ncb_offset        <= remainder[4:0];
          ncb_mask          <= ~(32'hFFFF_FFFF << remainder[4:0]);
          jump_flags        <= {2'b00, last_chunk == 4'd0};
          zero_flags        <= {fs_enable && fs_column == 7'd0 && fs_chunk == 4'd0, 1'b0,
                                last_chunk == 4'd0};
        end

        ROW:
          row_state <= {quotient[6:0], remainder[8:5], remainder[4:0],
                        flags(quotient[6:0], remainder[8:5])};

        default: ;
      endcase

endmodule
