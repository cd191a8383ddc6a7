//------------------------------------------------------------------------------
// rm_window.sv : circular-buffer columns that a block's readout reads
//------------------------------------------------------------------------------

module rm_window (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        bg2,
  input  logic [8:0]  zc,
  input  logic [13:0] k_prime,
  input  logic [14:0] ncb,
  input  logic [14:0] k0,
  input  logic [18:0] e,
  output logic        idle,

  output logic        plan_valid,
  input  logic        plan_ready,
  output logic        plan_bg2,
  output logic        plan_copies,
  output logic [4:0]  plan_copy_first,
  output logic [4:0]  plan_copy_last,
  output logic [5:0]  plan_split_row,
  output logic [5:0]  plan_gap_row,
  output logic [5:0]  plan_last_row,
  output logic [6:0]  plan_emits
);

  // The rate matcher fetches up to two words, a residue and a chunk in
  // flight ahead of what each row sends, so the window reaches this many
  // bits past the last bit read. A smaller value lets the last row read a
  // column that the encoder has not written.
  localparam logic [7:0] READ_AHEAD = 8'd128;

  typedef enum logic [3:0] {
    IDLE,
    FILLERS,
    SPAN,
    REACH,
    OVER,
    TAIL,
    WHOLE,
    DIVIDE_START,
    DIVIDE_TAIL,
    DIVIDE_NCB,
    ROWS,
    COUNT,
    HOLD
  } step_t;

  step_t       step;
  logic        divide_start, divide_busy, divide_wait;
  logic [19:0] dividend;

  // A column needs the narrow quotient only.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0] quotient;
  logic [14:0] remainder;
  /* verilator lint_on UNUSEDSIGNAL */

  //============================================================================
  // Sequence
  //============================================================================

  assign idle = step == IDLE;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      step         <= IDLE;
      divide_start <= 1'b0;
      divide_wait  <= 1'b0;
      plan_valid   <= 1'b0;
    end else begin
      divide_start <= 1'b0;
      if (divide_start)
        divide_wait <= 1'b1;
      else if (!divide_busy)
        divide_wait <= 1'b0;

      case (step)
        IDLE:
          if (start)
            step <= FILLERS;

        FILLERS, SPAN, REACH, OVER, TAIL:
          step <= step_t'(step + 4'd1);

        WHOLE: begin
          step         <= DIVIDE_START;
          divide_start <= 1'b1;
        end

        DIVIDE_START, DIVIDE_TAIL, DIVIDE_NCB:
          if (!divide_start && !divide_wait) begin
            step         <= step_t'(step + 4'd1);
            divide_start <= step != DIVIDE_NCB;
          end

        ROWS:
          step <= COUNT;

        COUNT: begin
          step       <= HOLD;
          plan_valid <= 1'b1;
        end

        HOLD:
          if (plan_ready) begin
            step       <= IDLE;
            plan_valid <= 1'b0;
          end

        default:
          step <= IDLE;
      endcase
    end

  //============================================================================
  // Positions
  //============================================================================

  // Positions count from the first bit of coded column 2. Fillers lie in
  // [fs, fe), and fs is zero when K' is below 2 Zc.
  logic        graph2;
  logic [8:0]  size;
  logic [13:0] info_bits;
  logic [14:0] buffer_end, start_position, ncb_last;
  logic [18:0] length;
  logic [13:0] filler_end, filler_count;
  logic [14:0] filler_start;
  logic [19:0] reach, span_end, tail;
  logic [20:0] over;
  logic        early, wrap, whole;

  always_ff @(posedge clk)
    if (step == IDLE && start) begin
      graph2         <= bg2;
      size           <= zc;
      info_bits      <= k_prime;
      buffer_end     <= ncb;
      start_position <= k0;
      length         <= e;
    end

  always_ff @(posedge clk)
    case (step)
      FILLERS: begin
        filler_end   <= graph2 ? {2'd0, size, 3'd0} : {1'b0, size, 4'd0} + {3'd0, size, 2'd0};
        filler_start <= {1'b0, info_bits} - {5'd0, size, 1'b0};
        ncb_last     <= buffer_end - 15'd1;
        reach        <= 20'(start_position) + 20'(length) + 20'(READ_AHEAD) - 20'd1;
      end

      SPAN: begin
        filler_count <= filler_start[14] ? filler_end : filler_end - filler_start[13:0];
        early        <= start_position < {1'b0, filler_end};
      end

      REACH:
        span_end <= reach + (early ? 20'(filler_count) : 20'd0);

      OVER:
        over <= {1'b0, span_end} - 21'(buffer_end);

      // A read that wraps passes the fillers after the wrap if it started
      // beyond them.
      TAIL: begin
        wrap <= !over[20];
        tail <= over[20] ? span_end : over[19:0] + (early ? 20'd0 : 20'(filler_count));
      end

      WHOLE:
        whole <= wrap && tail >= 20'(start_position);

      default: ;
    endcase

  //============================================================================
  // Columns
  //============================================================================

  // Each position is divided by Zc in the divider's narrow mode, since every
  // position lies below 66 Zc. A whole buffer needs no tail column.
  logic [6:0] first_column, tail_column, ncb_column;

  always_comb
    case (step)
      DIVIDE_START: dividend = 20'(start_position);
      DIVIDE_TAIL:  dividend = whole ? 20'(start_position) : tail;
      default:      dividend = 20'(ncb_last);
    endcase

  rm_divider divider (
    .clk, .rst,
    .start     (divide_start),
    .narrow    (1'b1),
    .dividend  (dividend),
    .divisor   ({6'd0, size}),
    .busy      (divide_busy),
    .quotient,
    .remainder
  );

  always_ff @(posedge clk)
    if (!divide_start && !divide_wait)
      case (step)
        DIVIDE_START: first_column <= quotient[6:0];
        DIVIDE_TAIL:  tail_column  <= quotient[6:0];
        DIVIDE_NCB:   ncb_column   <= quotient[6:0];
        default: ;
      endcase

  //============================================================================
  // Plan
  //============================================================================

  // Columns here count from coded column 2, so the core parity starts at
  // column core and extension row r sits in column core + r. Rows 0 to
  // split_row and gap_row + 1 to last_row are encoded. A read that wraps
  // into the extension columns needs both ends of the extension rows,
  // and a block that needs none still encodes row 4, whose wait for the
  // core parity ends the run.
  logic [6:0] core, extension, upper_first, upper_last;
  logic       lower, upper;
  logic [6:0] copy_count;

  assign core      = graph2 ? 7'd8 : 7'd20;
  assign extension = core + 7'd4;

  always_comb begin
    upper_first = whole || first_column < extension ? extension : first_column;
    upper_last  = whole || wrap ? ncb_column : tail_column;
    lower       = wrap && !whole && tail_column >= extension;
    upper       = upper_last >= upper_first;
  end

  always_ff @(posedge clk)
    if (step == ROWS) begin
      if (!upper) begin
        plan_split_row <= 6'd3;
        plan_gap_row   <= 6'd3;
        plan_last_row  <= 6'd4;
      end else begin
        plan_split_row <= lower ? 6'(tail_column - core) : 6'd3;
        plan_gap_row   <= lower && upper_first <= tail_column + 7'd1 ? 6'(tail_column - core)
                        : 6'(upper_first - core - 7'd1);
        plan_last_row  <= 6'(upper_last - core);
      end

      if (wrap) begin
        plan_copies     <= 1'b1;
        plan_copy_first <= 5'd2;
        plan_copy_last  <= whole || first_column < core || tail_column >= core ? 5'(core + 7'd1)
                         : 5'(tail_column + 7'd2);
      end else begin
        plan_copies     <= first_column < core;
        plan_copy_first <= 5'(first_column + 7'd2);
        plan_copy_last  <= tail_column >= core ? 5'(core + 7'd1) : 5'(tail_column + 7'd2);
      end
    end

  assign copy_count = plan_copies ? 7'(plan_copy_last) - 7'(plan_copy_first) + 7'd1 : 7'd0;

  always_ff @(posedge clk)
    if (step == COUNT)
      plan_emits <= copy_count + 7'(plan_split_row) + 7'(plan_last_row) - 7'(plan_gap_row) + 7'd1;

  assign plan_bg2 = graph2;

endmodule
