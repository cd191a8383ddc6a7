//------------------------------------------------------------------------------
// ctl_receiver.sv : control-link receiver with input delays and gearboxes
//------------------------------------------------------------------------------

module ctl_receiver
  import ulsch_pkg::*;
(
  input  logic                  clk_ctl,
  input  logic                  rst_ctl,
  input  logic                  eclk_ctl,
  input  logic                  gear_reset,
  input  logic [3:0]            ctl_data_in,

  input  logic                  clk_dp,
  input  logic                  rst_dp,
  input  logic [19:0]           frame_tick_gray,
  output logic                  message_valid,
  output logic                  message_first,
  output message_header_t       message_header,
  output logic [15:0]           message_data,
  output logic                  message_last,
  output logic                  message_crc_ok,
  input  logic                  message_ready,

  output logic [3:0]            ctl_trained,
  output logic                  ctl_aligned,
  output logic [3:0][17:0]      ctl_lane_state,
  output logic                  ctl_message_event,
  output logic                  ctl_crc_error_event,
  output logic [3:0]            trained_dp,
  output logic                  crc_error_dp
);

  logic [3:0]      delay_load_n, delay_move, delay_direction;
  logic [3:0][3:0] lane_nibble;

  //============================================================================
  // Input delays and x2 gearboxes
  //============================================================================

  // The gearboxes take the divider's own reset, which is released while the
  // edge clock is stopped, so every lane starts on the same edge-clock edge.
  // rst_ctl is released with the edge clock running and would let a lane
  // start one edge-clock cycle off.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic delayed;
    logic q0, q1, q2, q3;

    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A         (ctl_data_in[lane]),
      .LOADN     (delay_load_n[lane]),
      .MOVE      (delay_move[lane]),
      .DIRECTION (delay_direction[lane]),
      .Z         (delayed),
      .CFLAG     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    IDDRX2F gearbox (
      .D       (delayed),
      .SCLK    (clk_ctl),
      .ECLK    (eclk_ctl),
      .RST     (gear_reset),
      .ALIGNWD (1'b0),
      .Q0      (q0),
      .Q1      (q1),
      .Q2      (q2),
      .Q3      (q3)
    );

    assign lane_nibble[lane] = {q0, q1, q2, q3};
  end

  //============================================================================
  // Training, framing and crossing
  //============================================================================

  ctl_core core (
    .clk_ctl,
    .rst_ctl,
    .lane_nibble,
    .delay_load_n,
    .delay_move,
    .delay_direction,
    .clk_dp,
    .rst_dp,
    .frame_tick_gray,
    .message_valid,
    .message_first,
    .message_header,
    .message_data,
    .message_last,
    .message_crc_ok,
    .message_ready,
    .ctl_trained,
    .ctl_aligned,
    .ctl_lane_state,
    .ctl_message_event,
    .ctl_crc_error_event,
    .trained_dp,
    .crc_error_dp
  );

endmodule
