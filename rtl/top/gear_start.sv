//------------------------------------------------------------------------------
// gear_start.sv : edge-clock stop, divider reset and restart sequence
//------------------------------------------------------------------------------

module gear_start #(
  parameter int STEP = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic ready,
  output logic stop,
  output logic divider_reset,
  output logic running
);

  typedef enum logic [2:0] {
    HOLD,
    RELEASE,
    RESTART,
    RUN,
    MUTE,
    HALT
  } state_t;

  state_t     state;
  logic [4:0] count;

  // Loss of ready runs the start-up in reverse. The domain reset goes first
  // and mutes the gearboxes at a word boundary, then the edge clock stops, and
  // only then are the divider and the gearboxes reset. Resetting them while
  // the edge clock runs would cut the word on the pins.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= HOLD;
      count         <= '0;
      stop          <= 1'b1;
      divider_reset <= 1'b1;
      running       <= 1'b0;
    end else if (!ready && (state == RELEASE || state == RESTART || state == RUN)) begin
      state         <= MUTE;
      count         <= '0;
      running       <= 1'b0;
    end else if (!ready && state == HOLD) begin
      count         <= '0;
    end else if (state != RUN && count != 5'(STEP - 1)) begin
      count         <= count + 5'd1;
    end else begin
      count         <= '0;
      case (state)
        HOLD:    begin state <= RELEASE; divider_reset <= 1'b0; end
        RELEASE: begin state <= RESTART; stop          <= 1'b0; end
        RESTART: begin state <= RUN;     running       <= 1'b1; end
        MUTE:    begin state <= HALT;    stop          <= 1'b1; end
        HALT:    begin state <= HOLD;    divider_reset <= 1'b1; end
        default: state <= RUN;
      endcase
    end

endmodule
