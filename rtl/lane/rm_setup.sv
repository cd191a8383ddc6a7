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
  output logic [5:0]  tail_length,
  output logic        fs_enable,
  output logic [6:0]  fs_column,
  output logic [3:0]  fs_chunk,
  output logic [4:0]  fs_offset,
  output logic [6:0]  ncb_column,
  output logic [3:0]  ncb_chunk,
  output logic [4:0]  ncb_offset,
  output logic [31:0] ncb_mask,
  output logic [6:0]  jump_column,

  output logic        row_write,
  output logic [2:0]  row_index,
  output logic [16:0] row_state
);

  // The set-up runs a fixed program on one adder and a register file in
  // distributed RAM. Every step either forms a + b or a - b and writes it
  // to the file, or starts a division and waits for it. A step with no
  // target and a subtraction only tests whether a is below b.
  typedef enum logic [3:0] {
    X_ZERO,
    X_ZC,
    X_K_PRIME,
    X_NCB,
    X_K0,
    X_E,
    X_REMAINING,
    X_QUOTIENT,
    X_REMAINDER
  } input_t;

  typedef enum logic [2:0] {
    ALWAYS,
    CARRY,
    FLAG_CLEAR,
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
    logic       external;
    logic [3:0] a;
    logic [3:0] b;
    logic       subtract;
    logic [3:0] target;
    condition_t condition;
    logic       divide;
    logic       stall;
    capture_t   capture;
  } step_t;

  // Register file. NOTHING as b reads zero, or Qm in a division, and as a
  // target writes nothing.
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
  localparam logic [3:0] MODULO   = 4'd10;
  localparam logic [3:0] OFFSET   = 4'd11;
  localparam logic [3:0] POSITION = 4'd12;
  localparam logic [3:0] NOTHING  = 4'd15;

  localparam logic [5:0] ROW_LOOP  = 6'd27;
  localparam logic [5:0] LAST_STEP = 6'd32;

  localparam logic FILE     = 1'b0;
  localparam logic EXTERNAL = 1'b1;

  function automatic step_t make(input logic external, input logic [3:0] a, input logic [3:0] b,
                                 input logic subtract, input logic [3:0] target,
                                 input condition_t condition, input logic divide,
                                 input logic stall, input capture_t capture);
    make = {external, a, b, subtract, target, condition, divide, stall, capture};
  endfunction

  // Positions count from coded column 2. Fillers lie in [fs, fe), and the
  // virtual index counts positions below Ncb that are not fillers. A step
  // is read while the step before it executes, so a step that reads the
  // result of the step just before it is marked to stall a cycle. The held
  // inputs are gated a cycle after a step is read, so a step also stalls
  // where the held input of its a operand changes, unless the step before
  // it is a division. A capture on a division step takes the results of the
  // division before it.
  function automatic step_t step_at(input logic [5:0] index);
    case (index)
      //                   from      a            b        sub   target    condition   div   stall capture
      // Zc multiples, filler start and end, RE count per row, Ncb position
      6'd0:  step_at = make(EXTERNAL, X_ZC,        NOTHING, 1'b0, ZC,       ALWAYS,     1'b0, 1'b0, NONE);
      6'd1:  step_at = make(EXTERNAL, X_K0,        NOTHING, 1'b0, INDEX,    ALWAYS,     1'b0, 1'b1, NONE);
      6'd2:  step_at = make(FILE,     ZC,          ZC,      1'b0, TWO,      ALWAYS,     1'b0, 1'b1, NONE);
      6'd3:  step_at = make(EXTERNAL, X_NCB,       ZC,      1'b0, NOTHING,  ALWAYS,     1'b1, 1'b1, NONE);
      6'd4:  step_at = make(FILE,     TWO,         TWO,     1'b0, FOUR,     ALWAYS,     1'b0, 1'b0, NCB_POSITION);
      6'd5:  step_at = make(FILE,     TWO,         TWO,     1'b1, FS,       ALWAYS,     1'b0, 1'b0, NONE);
      6'd6:  step_at = make(FILE,     FOUR,        FOUR,    1'b0, EIGHT,    ALWAYS,     1'b0, 1'b0, NONE);
      6'd7:  step_at = make(EXTERNAL, X_K_PRIME,   TWO,     1'b1, FS,       CARRY,      1'b0, 1'b1, NONE);
      6'd8:  step_at = make(EXTERNAL, X_ZERO,      EIGHT,   1'b0, FE,       ALWAYS,     1'b0, 1'b1, NONE);
      6'd9:  step_at = make(FILE,     EIGHT,       EIGHT,   1'b0, TEMP,     ALWAYS,     1'b0, 1'b0, NONE);
      6'd10: step_at = make(EXTERNAL, X_E,         NOTHING, 1'b0, NOTHING,  ALWAYS,     1'b1, 1'b1, NONE);
      6'd11: step_at = make(FILE,     TEMP,        FOUR,    1'b0, FE,       GRAPH_1,    1'b0, 1'b0, NONE);
      // Virtual index of k0, REs left and the row modulo
      6'd12: step_at = make(EXTERNAL, X_K0,        FS,      1'b1, NOTHING,  ALWAYS,     1'b0, 1'b1, NONE);
      6'd13: step_at = make(FILE,     FE,          FS,      1'b1, FILL,     ALWAYS,     1'b0, 1'b1, FILLERS);
      6'd14: step_at = make(EXTERNAL, X_QUOTIENT,  NOTHING, 1'b0, TEMP,     ALWAYS,     1'b0, 1'b0, RES_LEFT);
      6'd15: step_at = make(EXTERNAL, X_ZERO,      FS,      1'b0, INDEX,    FLAG_CLEAR, 1'b0, 1'b0, NONE);
      6'd16: step_at = make(EXTERNAL, X_NCB,       FILL,    1'b1, NV,       ALWAYS,     1'b0, 1'b1, NONE);
      6'd17: step_at = make(EXTERNAL, X_K0,        FE,      1'b1, NOTHING,  ALWAYS,     1'b0, 1'b1, NONE);
      6'd18: step_at = make(EXTERNAL, X_REMAINING, NOTHING, 1'b0, TEMP,     RESUMED,    1'b0, 1'b1, RES_LEFT);
      6'd19: step_at = make(EXTERNAL, X_K0,        FILL,    1'b1, INDEX,    FLAG_CLEAR, 1'b0, 1'b1, NONE);
      6'd20: step_at = make(EXTERNAL, X_QUOTIENT,  TEMP,    1'b1, OFFSET,   ALWAYS,     1'b0, 1'b1, NONE);
      6'd21: step_at = make(EXTERNAL, X_QUOTIENT,  NV,      1'b0, NOTHING,  ALWAYS,     1'b1, 1'b0, NONE);
      6'd22: step_at = make(EXTERNAL, X_REMAINDER, NOTHING, 1'b0, MODULO,   ALWAYS,     1'b0, 1'b0, NONE);
      // Filler start position and, for a resumed block, the first row
      6'd23: step_at = make(FILE,     INDEX,       OFFSET,  1'b0, TEMP,     RESUMED,    1'b0, 1'b0, NONE);
      6'd24: step_at = make(FILE,     FS,          ZC,      1'b0, NOTHING,  ALWAYS,     1'b1, 1'b0, NONE);
      6'd25: step_at = make(FILE,     TEMP,        NV,      1'b0, NOTHING,  RESUMED,    1'b1, 1'b0, FS_POSITION);
      6'd26: step_at = make(EXTERNAL, X_REMAINDER, NOTHING, 1'b0, INDEX,    RESUMED,    1'b0, 1'b0, NONE);
      // Row starts
      6'd27: step_at = make(FILE,     INDEX,       FS,      1'b1, NOTHING,  ALWAYS,     1'b0, 1'b1, NONE);
      6'd28: step_at = make(EXTERNAL, X_ZERO,      INDEX,   1'b0, POSITION, ALWAYS,     1'b0, 1'b0, NONE);
      6'd29: step_at = make(FILE,     INDEX,       FILL,    1'b0, POSITION, FLAG_CLEAR, 1'b0, 1'b0, NONE);
      6'd30: step_at = make(FILE,     INDEX,       MODULO,  1'b0, INDEX,    ALWAYS,     1'b0, 1'b0, NONE);
      6'd31: step_at = make(FILE,     POSITION,    ZC,      1'b0, NOTHING,  ALWAYS,     1'b1, 1'b0, NONE);
      6'd32: step_at = make(FILE,     INDEX,       NV,      1'b1, INDEX,    CARRY,      1'b0, 1'b0, ROW);
      default: step_at = make(EXTERNAL, X_ZERO,    NOTHING, 1'b0, NOTHING,  ALWAYS,     1'b0, 1'b0, NONE);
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
  logic        issuing, exec_valid, exec_first, waiting, flag, take, divide_take;
  logic        exec_write, exec_test, exec_narrow;
  logic        exec_done, exec_free, issue, more_rows;
  logic        divide_start, divide_busy;
  logic [18:0] quotient;
  logic [14:0] remainder;
  logic [19:0] a_value, b_value, a_held, b_held, operand;
  logic [20:0] sum;

  assign exec_write   = exec.target != NOTHING;
  assign exec_test    = exec.subtract && exec.target == NOTHING;
  assign exec_narrow  = exec.b == ZC;
  assign exec_first   = exec_valid && !waiting;
  assign divide_take  = exec.condition != RESUMED || resume;
  assign divide_start = exec_first && exec.divide && divide_take;
  assign exec_done    = exec_valid && (!exec.divide || (waiting ? !divide_busy : !divide_take));
  assign exec_free    = !exec_valid || exec_done;
  assign issue        = issuing && exec_free && !(exec_valid && step.stall);
  assign more_rows    = 4'(row_index) + 4'd1 != qm;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      issuing    <= 1'b0;
      exec_valid <= 1'b0;
      waiting    <= 1'b0;
      fetch_pc   <= 6'd1;
    end else if (start) begin
      issuing    <= 1'b1;
      exec_valid <= 1'b0;
      waiting    <= 1'b0;
      fetch_pc   <= 6'd2;
    end else begin
      if (exec_free)
        exec_valid <= issue;
      if (issue) begin
        fetch_pc <= fetch_pc == LAST_STEP && more_rows ? ROW_LOOP : fetch_pc + 6'd1;
        if (step.capture == ROW && !more_rows) begin
          issuing  <= 1'b0;
          fetch_pc <= 6'd1;
        end
      end
      if (divide_start)
        waiting <= 1'b1;
      else if (exec_done)
        waiting <= 1'b0;
    end

  // Steps are fetched a cycle ahead. The first step is fetched while the
  // set-up is idle, and the fetch address then points at the second.
  step_t       next;

  always_ff @(posedge clk)
    if (!issuing && !start)
      next <= step_at('0);
    else if (start || issue)
      next <= step_at(fetch_pc);

  // The first step also waits in the read stage while the set-up is idle.
  always_ff @(posedge clk)
    if (start || issue || !issuing)
      step <= next;

  always_ff @(posedge clk)
    if (issue) begin
      exec   <= step;
      a_held <= a_value;
      b_held <= operand;
    end

  // The RE count is captured by steps that wait for no carry or flag, so
  // its enable is formed at the issue and keeps the adder's carry out of it.
  logic res_left_take;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      res_left_take <= 1'b0;
    else
      res_left_take <= issue && step.capture == RES_LEFT && (step.condition != RESUMED || resume);

  //============================================================================
  // Adder and register file
  //============================================================================

  logic [19:0] file_a [16];
  logic [19:0] file_b [16];

  // Inputs that hold still through the set-up are gated into registers of
  // their own, which takes a register's reset rather than logic, and the a
  // operand is an OR of its sources. The clear flags are registered with the
  // step and the gated registers follow a cycle later, so the issue decision
  // stays out of their resets.
  logic        file_selected, quotient_selected, remainder_selected;
  logic        zc_clear, k_prime_clear, ncb_clear, k0_clear, e_clear, remaining_clear;
  logic [8:0]  zc_gated;
  logic [13:0] k_prime_gated;
  logic [14:0] ncb_gated, k0_gated;
  logic [18:0] e_gated, remaining_gated;

  always_ff @(posedge clk)
    if (start || issue || !issuing) begin
      file_selected      <= !next.external;
      quotient_selected  <= next.external && next.a == X_QUOTIENT;
      remainder_selected <= next.external && next.a == X_REMAINDER;
      zc_clear           <= !(next.external && next.a == X_ZC);
      k_prime_clear      <= !(next.external && next.a == X_K_PRIME);
      ncb_clear          <= !(next.external && next.a == X_NCB);
      k0_clear           <= !(next.external && next.a == X_K0);
      e_clear            <= !(next.external && next.a == X_E);
      remaining_clear    <= !(next.external && next.a == X_REMAINING);
    end

  always_ff @(posedge clk) begin
    zc_gated        <= zc_clear        ? '0 : zc;
    k_prime_gated   <= k_prime_clear   ? '0 : k_prime;
    ncb_gated       <= ncb_clear       ? '0 : ncb;
    k0_gated        <= k0_clear        ? '0 : k0;
    e_gated         <= e_clear         ? '0 : e;
    remaining_gated <= remaining_clear ? '0 : remaining;
  end

  // A file write lands a cycle after its step executes, so that the adder's
  // carry reaches only a register and not the write enable of the file. A
  // step read in that cycle takes the written value from the register.
  logic        pending_write;
  logic [3:0]  pending_target;
  logic [19:0] pending_sum;
  logic [19:0] file_a_read, file_b_read;

  assign file_a_read = pending_write && pending_target == step.a ? pending_sum : file_a[step.a];
  assign file_b_read = pending_write && pending_target == step.b ? pending_sum : file_b[step.b];

  assign a_value = ({20{file_selected}} & file_a_read)  |
                   ({20{quotient_selected}} & 20'(quotient)) |
                   ({20{remainder_selected}} & 20'(remainder)) |
                   20'(zc_gated) | 20'(k_prime_gated) | 20'(ncb_gated) | 20'(k0_gated) |
                   20'(e_gated) | 20'(remaining_gated);

  // The subtrahend is inverted as it is read, and the adder's carry-in
  // completes the subtraction.
  always_comb
    if (step.b != NOTHING)
      b_value = file_b_read;
    else if (step.divide)
      b_value = 20'(qm);
    else
      b_value = '0;

  assign operand = step.subtract ? ~b_value : b_value;
  assign sum     = 21'(a_held) + 21'(b_held) + 21'(exec.subtract);

  always_comb
    case (exec.condition)
      CARRY:      take = sum[20];
      FLAG_CLEAR: take = !flag;
      GRAPH_1:    take = !bg2;
      RESUMED:    take = resume;
      default:    take = 1'b1;
    endcase

  always_ff @(posedge clk or posedge rst)
    if (rst)
      pending_write <= 1'b0;
    else
      pending_write <= exec_valid && exec_write && take;

  always_ff @(posedge clk) begin
    pending_target <= exec.target;
    pending_sum    <= sum[19:0];
  end

  // Both copies of the file take every write, so each has one read port.
  always_ff @(posedge clk)
    if (pending_write) begin
      file_a[pending_target] <= pending_sum;
      file_b[pending_target] <= pending_sum;
    end

  always_ff @(posedge clk)
    if (exec_valid && exec_test)
      flag <= !sum[20];

  rm_divider divider (
    .clk, .rst,
    .start     (divide_start),
    .narrow    (exec_narrow),
    .dividend  (a_held),
    .divisor   (b_held[14:0]),
    .busy      (divide_busy),
    .quotient,
    .remainder
  );

  //============================================================================
  // Results
  //============================================================================

  // The set-up is done a cycle after the last row is written.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      row_write <= 1'b0;
      done      <= 1'b0;
      row_index <= '0;
    end else begin
      row_write <= exec_first && exec.capture == ROW;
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
      tail_length       <= zc[4:0] == 5'd0 ? 6'd32 : 6'(zc[4:0]);
      jump_column       <= bg2 ? 7'd8 : 7'd20;
    end

  always_ff @(posedge clk)
    if (exec_first)
      case (exec.capture)
        FILLERS:
          fs_enable <= sum[19:0] != '0;

        FS_POSITION: begin
          fs_column        <= quotient[6:0];
          fs_chunk         <= remainder[8:5];
          fs_offset        <= remainder[4:0];
        end

        NCB_POSITION: begin
          ncb_column        <= quotient[6:0];
          ncb_chunk         <= remainder[8:5];
          ncb_offset        <= remainder[4:0];
        end

        ROW:
          row_state <= {quotient[6:0], remainder[8:5], remainder[4:0], 1'b1};

        default: ;
      endcase

  always_ff @(posedge clk)
    if (res_left_take)
      res_left <= sum[18:0];

  // The Ncb mask is filled with ones from bit 0, one a cycle, while the
  // rest of the set-up runs, which takes far longer than 32 cycles.
  logic [4:0] mask_count;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      mask_count <= '0;
    else if (exec_first && exec.capture == NCB_POSITION)
      mask_count <= remainder[4:0];
    else if (mask_count != 5'd0)
      mask_count <= mask_count - 5'd1;

  always_ff @(posedge clk)
    if (exec_first && exec.capture == NCB_POSITION)
      ncb_mask <= '0;
    else if (mask_count != 5'd0)
      ncb_mask <= {ncb_mask[30:0], 1'b1};

endmodule
