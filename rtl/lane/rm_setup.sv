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
  input  logic [18:0] offset,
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

  typedef enum logic [3:0] {
    IDLE,
    FILLERS,
    VIRTUAL,
    ROWS,
    MODULO,
    BASE,
    FILLER_POSITION,
    NCB_POSITION,
    CONSTANTS,
    ROW_SUM,
    ROW_WRAP,
    ROW_POSITION,
    ROW_DIVIDE,
    ROW_WRITE
  } step_t;

  step_t       step;
  logic        waiting;

  // Positions count from coded column 2. Fillers lie in [fs, fe), and the
  // virtual index counts positions below Ncb that are not fillers.
  logic [14:0] fs, fe, fillers, ncb_virtual, v0;
  logic [14:0] row_modulo, virtual_index, position;
  logic [15:0] row_sum;
  logic [18:0] res_total;
  logic [19:0] resume_index;
  logic [1:0]  qm_shift;

  logic        divide_start, divide_narrow, divide_busy;
  logic [19:0] divide_dividend;
  logic [18:0] quotient;
  logic [14:0] divide_divisor, remainder;

  // The operands are registered before the divider takes them, so a
  // division starts a cycle after its request.
  logic        operand_start, operand_narrow;
  logic [19:0] operand_dividend;
  logic [14:0] operand_divisor;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      operand_start <= 1'b0;
    else
      operand_start <= divide_start;

  always_ff @(posedge clk) begin
    operand_narrow   <= divide_narrow;
    operand_dividend <= divide_dividend;
    operand_divisor  <= divide_divisor;
  end

  rm_divider divider (
    .clk, .rst,
    .start     (operand_start),
    .narrow    (operand_narrow),
    .dividend  (operand_dividend),
    .divisor   (operand_divisor),
    .busy      (divide_busy),
    .quotient,
    .remainder
  );

  // The filler start is K' - 2 Zc, or zero when that is negative.
  logic [14:0] fs_difference;

  assign fs_difference = 15'(k_prime) - 15'({zc, 1'd0});

  function automatic logic [2:0] flags(input logic [6:0] column, input logic [3:0] chunk);
    flags[2] = fs_enable && column == fs_column && chunk == fs_chunk;
    flags[1] = column == ncb_column && chunk == ncb_chunk;
    flags[0] = chunk == last_chunk;
  endfunction

  //============================================================================
  // Sequence
  //============================================================================

  // Each step that divides starts the divider on entry and moves on when it
  // is idle again.
  logic divide_ready;

  assign divide_ready = waiting && !divide_busy && !divide_start && !operand_start;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      step         <= IDLE;
      waiting      <= 1'b0;
      divide_start <= 1'b0;
      done         <= 1'b0;
      row_write    <= 1'b0;
    end else begin
      divide_start <= 1'b0;
      done         <= 1'b0;
      row_write    <= 1'b0;

      case (step)
        IDLE:
          if (start)
            step <= FILLERS;

        FILLERS:
          step <= VIRTUAL;

        VIRTUAL: begin
          step         <= ROWS;
          waiting      <= qm == 4'd6;
          divide_start <= qm == 4'd6;
        end

        ROWS:
          if (!waiting || divide_ready) begin
            step         <= MODULO;
            waiting      <= 1'b1;
            divide_start <= 1'b1;
          end

        MODULO:
          if (divide_ready) begin
            step         <= BASE;
            waiting      <= offset != '0;
            divide_start <= offset != '0;
          end

        BASE:
          if (!waiting || divide_ready) begin
            step         <= FILLER_POSITION;
            waiting      <= 1'b1;
            divide_start <= 1'b1;
          end

        FILLER_POSITION:
          if (divide_ready) begin
            step         <= NCB_POSITION;
            divide_start <= 1'b1;
          end

        NCB_POSITION:
          if (divide_ready) begin
            step    <= CONSTANTS;
            waiting <= 1'b0;
          end

        CONSTANTS:
          step <= ROW_SUM;

        ROW_SUM:
          step <= ROW_WRAP;

        ROW_WRAP:
          step <= ROW_POSITION;

        ROW_POSITION: begin
          step         <= ROW_DIVIDE;
          waiting      <= 1'b1;
          divide_start <= 1'b1;
        end

        ROW_DIVIDE:
          if (divide_ready) begin
            step      <= ROW_WRITE;
            waiting   <= 1'b0;
            row_write <= 1'b1;
          end

        ROW_WRITE:
          if (4'(row_index) + 4'd1 == qm) begin
            step <= IDLE;
            done <= 1'b1;
          end else
            step <= ROW_SUM;

        default:
          step <= IDLE;
      endcase
    end

  //============================================================================
  // Divider operands
  //============================================================================

  always_comb begin
    divide_narrow   = 1'b1;
    divide_dividend = 20'(position);
    divide_divisor  = 15'(zc);
    case (step)
      ROWS: begin
        divide_narrow   = 1'b0;
        divide_dividend = 20'(e >> 1);
        divide_divisor  = 15'd3;
      end
      MODULO: begin
        divide_narrow   = 1'b0;
        divide_dividend = 20'(res_total);
        divide_divisor  = ncb_virtual;
      end
      BASE: begin
        divide_narrow   = 1'b0;
        divide_dividend = resume_index;
        divide_divisor  = ncb_virtual;
      end
      FILLER_POSITION:
        divide_dividend = 20'(fs);
      NCB_POSITION:
        divide_dividend = 20'(ncb);
      default: ;
    endcase
  end

  //============================================================================
  // Values
  //============================================================================

  always_ff @(posedge clk) begin
    case (step)
      IDLE:
        if (start) begin
          fe          <= bg2 ? 15'({zc, 3'd0}) : 15'({zc, 4'd0}) + 15'({zc, 2'd0});
          fs          <= fs_difference[14] ? '0 : fs_difference;
          jump_column <= bg2 ? 7'd8 : 7'd20;
        end

      FILLERS: begin
        fillers   <= fe - fs;
        fs_enable <= fe != fs;
        case (qm)
          4'd1:    qm_shift <= 2'd0;
          4'd2:    qm_shift <= 2'd1;
          4'd4:    qm_shift <= 2'd2;
          default: qm_shift <= 2'd3;
        endcase
      end

      VIRTUAL: begin
        ncb_virtual <= ncb - fillers;
        v0          <= k0 < fs ? k0 : k0 < fe ? fs : k0 - fillers;
        res_total <= e >> qm_shift;
      end

      ROWS: begin
        resume_index <= 20'(v0) + 20'(offset);
        if (waiting && divide_ready)
          res_total <= quotient;
      end

      MODULO:
        if (divide_ready) begin
          row_modulo <= remainder;
          res_left   <= res_total - offset;
        end

      BASE:
        if (!waiting)
          virtual_index <= v0;
        else if (divide_ready)
          virtual_index <= remainder;

      FILLER_POSITION:
        if (divide_ready) begin
          fs_column <= quotient[6:0];
          fs_chunk  <= remainder[8:5];
          fs_offset <= remainder[4:0];
        end

      NCB_POSITION:
        if (divide_ready) begin
          ncb_column <= quotient[6:0];
          ncb_chunk  <= remainder[8:5];
          ncb_offset <= remainder[4:0];
        end

      CONSTANTS: begin
        last_chunk        <= 4'((zc - 9'd1) >> 5);
        tail_length       <= 6'(zc - {(zc - 9'd1) >> 5, 5'd0});
        fs_column_before  <= fs_column - 7'd1;
        fs_chunk_before   <= fs_chunk - 4'd1;
        ncb_column_before <= ncb_column - 7'd1;
        ncb_chunk_before  <= ncb_chunk - 4'd1;
        ncb_mask          <= ~(32'hFFFF_FFFF << ncb_offset);
        row_index    <= '0;
      end

      ROW_SUM:
        row_sum <= row_index == '0 ? 16'(virtual_index) : 16'(virtual_index) + 16'(row_modulo);

      ROW_WRAP:
        virtual_index <= row_sum >= 16'(ncb_virtual) ? 15'(row_sum - 16'(ncb_virtual)) : row_sum[14:0];

      ROW_POSITION:
        position <= virtual_index >= fs ? virtual_index + fillers : virtual_index;

      ROW_DIVIDE:
        if (divide_ready)
          row_state <= {quotient[6:0], remainder[8:5], remainder[4:0],
                        flags(quotient[6:0], remainder[8:5])};

      ROW_WRITE:
        row_index <= row_index + 3'd1;

      default: ;
    endcase

    if (step == NCB_POSITION && divide_ready) begin
      last_chunk_before <= 4'((zc - 9'd1) >> 5) - 4'd1;
      jump_flags        <= {1'b0, 1'b0, (zc - 9'd1) >> 5 == 9'd0};
      zero_flags        <= {fs_enable && fs_column == 7'd0 && fs_chunk == 4'd0, 1'b0,
                            (zc - 9'd1) >> 5 == 9'd0};
    end
  end

endmodule
