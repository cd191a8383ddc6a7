//------------------------------------------------------------------------------
// ctl_lane.sv : input delay sweep and idle check of one lane
//------------------------------------------------------------------------------

module ctl_lane (
  input  logic        clk,
  input  logic        rst,

  input  logic [3:0]  nibble,
  output logic        delay_load_n,
  output logic        delay_move,
  output logic        delay_direction,

  output logic [11:0] history,
  output logic        clean,
  output logic [2:0]  idle_phase,
  output logic        trained,
  output logic [17:0] lane_state
);

  localparam int DWELL_WORDS = 2048;
  localparam int SETTLE      = 8;
  localparam int MIN_WINDOW  = 8;
  localparam int LAST_TAP    = 127;

  // A tap passes on 29 clean checks in a row. Each check covers three lane
  // nibbles, so the run spans 31 nibbles, which is what a gap of 32 idle words
  // always gives whatever the bit slip.
  localparam int IDLE_RUN = 29;

  //============================================================================
  // Idle check
  //============================================================================

  function automatic logic idle_rotation(input logic [7:0] bits);
    case (bits)
      8'hE4, 8'hC9, 8'h93, 8'h27, 8'h4E, 8'h9C, 8'h39, 8'h72: return 1'b1;
      default:                                                 return 1'b0;
    endcase
  endfunction

  always_ff @(posedge clk)
    history <= {history[7:0], nibble};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      clean      <= 1'b0;
      idle_phase <= '0;
    end else begin
      clean <= history[3:0] == history[11:8] && idle_rotation(history[7:0]);
      for (int offset = 0; offset < 8; offset++)
        if (history[offset +: 4] == 4'b1110) idle_phase <= 3'(offset);
    end

  //============================================================================
  // Sweep
  //============================================================================

  typedef enum logic [2:0] {
    LOAD, SETTLE_WAIT, DWELL, RECORD, STEP, CENTRE, DECIDE, LOCKED
  } sweep_state_t;

  sweep_state_t state;
  logic [10:0]  dwell_count;
  logic [4:0]   run;
  logic [3:0]   wait_count;
  logic [1:0]   step_phase;
  logic         centring;
  logic         tap_passed;
  logic [6:0]   tap, stop_tap;
  logic [6:0]   run_start, best_start;
  logic [7:0]   run_length, best_length;
  logic [1:0]   bit_slip;
  logic         run_done, dwell_done;
  logic [6:0]   next_tap, centre_next;

  assign run_done   = clean && run == 5'(IDLE_RUN - 1);
  assign dwell_done = dwell_count == 11'(DWELL_WORDS - 1);
  assign next_tap   = tap + {{6{delay_direction}}, 1'b1};

  // The tap after the centre, best_start + (best_length - 1) / 2 + 1, is
  // formed by one adder, with the low length bit as the carry in.
  always_ff @(posedge clk)
    centre_next <= 7'(({best_start, best_length[0]} + {best_length[7:1], best_length[0]}) >> 1);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= LOAD;
      delay_load_n    <= 1'b0;
      delay_move      <= 1'b0;
      delay_direction <= 1'b0;
      dwell_count     <= '0;
      run             <= '0;
      wait_count      <= '0;
      step_phase      <= '0;
      centring        <= 1'b0;
      tap_passed      <= 1'b0;
      tap             <= '0;
      stop_tap        <= '0;
      run_start       <= '0;
      run_length      <= '0;
      best_start      <= '0;
      best_length     <= '0;
      bit_slip        <= '0;
      trained         <= 1'b0;
    end else begin
      case (state)
        LOAD: begin
          delay_load_n    <= 1'b0;
          delay_direction <= 1'b0;
          tap             <= '0;
          centring        <= 1'b0;
          run_length      <= '0;
          best_length     <= '0;
          wait_count      <= wait_count + 1'b1;
          if (wait_count == 4'd3) begin
            delay_load_n <= 1'b1;
            wait_count   <= '0;
            state        <= SETTLE_WAIT;
          end
        end

        SETTLE_WAIT: begin
          wait_count  <= wait_count + 1'b1;
          dwell_count <= '0;
          run         <= '0;
          if (wait_count == 4'(SETTLE - 1)) begin
            wait_count <= '0;
            state      <= DWELL;
          end
        end

        DWELL: begin
          dwell_count <= dwell_count + 1'b1;
          run         <= clean ? run + 1'b1 : '0;
          if (run_done || dwell_done) begin
            tap_passed <= run_done;
            bit_slip   <= idle_phase[1:0];
            state      <= RECORD;
          end
        end

        RECORD:
          if (centring) begin
            if (tap_passed) begin
              trained <= 1'b1;
              state   <= LOCKED;
            end else begin
              state <= LOAD;
            end
          end else begin
            if (tap_passed) begin
              run_length <= run_length + 1'b1;
              if (run_length == 0) run_start <= tap;
              if (run_length >= best_length) begin
                best_length <= run_length + 1'b1;
                best_start  <= run_length == 0 ? tap : run_start;
              end
            end else begin
              run_length <= '0;
            end
            if (tap == 7'(LAST_TAP)) begin
              state <= CENTRE;
            end else begin
              delay_direction <= 1'b0;
              state           <= STEP;
            end
          end

        STEP: begin
          delay_move <= !step_phase[1];
          step_phase <= step_phase + 1'b1;
          if (step_phase == 2'd3) begin
            tap <= next_tap;
            if (!centring || tap == stop_tap) state <= SETTLE_WAIT;
          end
        end

        CENTRE:
          state <= DECIDE;

        DECIDE:
          // MIN_WINDOW is a power of two, so the compare is a bit test
          if ((best_length & ~8'(MIN_WINDOW - 1)) != '0) begin
            stop_tap        <= centre_next;
            centring        <= 1'b1;
            delay_direction <= 1'b1;
            if (centre_next == '0)      state <= SETTLE_WAIT;
            else                        state <= STEP;
          end else begin
            state <= LOAD;
          end

        LOCKED: ;

        default: state <= LOAD;
      endcase
    end

  //============================================================================
  // Lane state word
  //============================================================================

  logic [6:0] window;

  assign window     = best_length[7] ? 7'd127 : best_length[6:0];
  assign lane_state = {trained ? bit_slip : 2'b00, 1'b0, trained, window, tap};

endmodule
