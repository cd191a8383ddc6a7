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
  output logic [5:0]  plan_split_row,
  output logic [5:0]  plan_gap_row,
  output logic [5:0]  plan_last_row,
  output logic [6:0]  plan_emits
);

  // The rate matcher fetches up to two words, a residue and a chunk in
  // flight ahead of what each row sends, so the window reaches this many
  // bits past the last bit read. Without it the last row reads columns
  // that the encoder has not written.
  localparam logic [16:0] READ_AHEAD = 17'd128;

  typedef enum logic [3:0] {
    IDLE,
    FILLERS,
    SPAN,
    REACH,
    TAIL,
    DIVIDE_START,
    DIVIDE_TAIL,
    DIVIDE_NCB,
    RANGES,
    ROWS,
    PLAN,
    COUNT,
    TOTAL,
    HOLD
  } step_t;

  step_t       step;
  logic        divide_start, divide_busy, divide_wait, divided;
  logic [19:0] dividend;

  // A column needs the narrow quotient only.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0] quotient;
  logic [14:0] remainder;
  /* verilator lint_on UNUSEDSIGNAL */

  //============================================================================
  // Sequence
  //============================================================================

  assign idle    = step == IDLE;
  assign divided = !divide_start && !divide_wait;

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

        FILLERS, SPAN, REACH:
          step <= step_t'(step + 4'd1);

        TAIL: begin
          step         <= DIVIDE_START;
          divide_start <= 1'b1;
        end

        DIVIDE_START, DIVIDE_TAIL, DIVIDE_NCB:
          if (divided) begin
            step         <= step_t'(step + 4'd1);
            divide_start <= step != DIVIDE_NCB;
          end

        RANGES, ROWS, PLAN, COUNT:
          step <= step_t'(step + 4'd1);

        TOTAL: begin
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

  // Positions count from the first bit of coded column 2, and the fillers
  // lie in [fs, fe). A block of 2^16 bits or more covers every buffer, so E
  // is held saturated to 16 bits.
  logic        graph2;
  logic [8:0]  size;
  logic [13:0] info_bits;
  logic [14:0] buffer_end, start_position;
  logic [15:0] length;
  logic [13:0] filler_end, filler_count;
  logic [14:0] filler_start, ncb_last;
  logic [16:0] ahead, base, with_fillers, span_end, tail;
  logic        early, wrap, whole;
  logic [6:0]  core, lowest, above_core;

  always_ff @(posedge clk)
    if (step == IDLE && start) begin
      graph2         <= bg2;
      core           <= bg2 ? 7'd8 : 7'd20;
      above_core     <= bg2 ? 7'd9 : 7'd21;
      lowest         <= bg2 ? 7'd12 : 7'd24;
      size           <= zc;
      info_bits      <= k_prime;
      buffer_end     <= ncb;
      start_position <= k0;
      length         <= e[18:16] != 3'd0 ? 16'hFFFF : e[15:0];
    end

  // A read from below fe passes the fillers before any wrap, and one from
  // above passes them only after it, so a read that wraps ends at the same
  // place either way. The window is the whole buffer when that end reaches
  // k0 again.
  assign span_end = early ? with_fillers : base;

  always_ff @(posedge clk)
    case (step)
      FILLERS: begin
        filler_end   <= graph2 ? {2'd0, size, 3'd0} : {1'b0, size, 4'd0} + {3'd0, size, 2'd0};
        filler_start <= {1'b0, info_bits} - {5'd0, size, 1'b0};
        ncb_last     <= buffer_end - 15'd1;
        ahead        <= {1'b0, length} + READ_AHEAD - 17'd1;
      end

      SPAN: begin
        filler_count <= filler_start[14] ? filler_end : filler_end - filler_start[13:0];
        early        <= start_position < {1'b0, filler_end};
        base         <= ahead + 17'(start_position);
      end

      REACH:
        with_fillers <= base + 17'(filler_count);

      TAIL: begin
        wrap <= span_end >= 17'(buffer_end);
        tail <= span_end >= 17'(buffer_end) ? with_fillers - 17'(buffer_end) : span_end;
      end

      DIVIDE_START:
        whole <= wrap && tail >= 17'(start_position);

      default: ;
    endcase

  //============================================================================
  // Columns
  //============================================================================

  // Each position is divided by Zc in the divider's narrow mode, since every
  // position lies below 66 Zc.
  logic [6:0] first_column, tail_column, ncb_column;

  always_comb
    case (step)
      DIVIDE_START: dividend = 20'(start_position);
      DIVIDE_TAIL:  dividend = whole ? 20'(start_position) : 20'(tail);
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
    if (divided)
      case (step)
        DIVIDE_START: first_column <= quotient[6:0];
        DIVIDE_TAIL:  tail_column  <= quotient[6:0];
        DIVIDE_NCB:   ncb_column   <= quotient[6:0];
        default: ;
      endcase

  //============================================================================
  // Rows
  //============================================================================

  // Columns here count from coded column 2, so extension row r lies in
  // column core + r. Rows 0 to split_row and gap_row + 1 to last_row are
  // encoded. A window that wraps into the extension columns takes rows from
  // both of their ends. A window that needs no extension row still has row
  // 4 encoded, since the run ends on a row that waits for the core parity.
  logic [6:0] upper_first, upper_last;
  logic       lower, upper;
  logic [5:0] tail_row, split_row, gap_row, last_row;
  logic [6:0] copies_split, rows_after;

  always_ff @(posedge clk)
    case (step)
      RANGES: begin
        upper_first <= whole || first_column < lowest ? lowest : first_column;
        upper_last  <= whole || wrap ? ncb_column : tail_column;
        lower       <= wrap && !whole && tail_column >= lowest;
        tail_row    <= 6'(tail_column - core);
      end

      ROWS: begin
        upper     <= upper_last >= upper_first;
        split_row <= lower ? tail_row : 6'd3;
        gap_row   <= 6'(upper_first - above_core);
        last_row  <= 6'(upper_last - core);
      end

      PLAN: begin
        plan_split_row <= upper ? split_row : 6'd3;
        plan_gap_row   <= !upper ? 6'd3 : gap_row < split_row ? split_row : gap_row;
        plan_last_row  <= upper ? last_row : 6'd4;
      end

      default: ;
    endcase

  // Every systematic column is copied, so a block sends p - 2 copies, four
  // core columns and one column a further row.
  always_ff @(posedge clk) begin
    copies_split <= above_core + 7'(plan_split_row);
    rows_after   <= 7'(plan_last_row) - 7'(plan_gap_row);
    if (step == TOTAL)
      plan_emits <= copies_split + rows_after;
  end

  assign plan_bg2 = graph2;

endmodule
