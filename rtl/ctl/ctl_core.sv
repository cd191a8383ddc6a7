//------------------------------------------------------------------------------
// ctl_core.sv : control-link training, framing and message crossing
//------------------------------------------------------------------------------

module ctl_core
  import ulsch_pkg::*;
(
  input  logic                  clk_ctl,
  input  logic                  rst_ctl,
  input  logic [3:0][3:0]       lane_nibble,
  output logic [3:0]            delay_load_n,
  output logic [3:0]            delay_move,
  output logic [3:0]            delay_direction,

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

  localparam int RING_LOG2 = 11;

  //============================================================================
  // Lanes
  //============================================================================

  logic [3:0][11:0] history;
  logic [3:0]       clean;
  logic [3:0][2:0]  idle_phase;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ctl_lane lane_training (
      .clk             (clk_ctl),
      .rst             (rst_ctl),
      .nibble          (lane_nibble[lane]),
      .delay_load_n    (delay_load_n[lane]),
      .delay_move      (delay_move[lane]),
      .delay_direction (delay_direction[lane]),
      .history         (history[lane]),
      .clean           (clean[lane]),
      .idle_phase      (idle_phase[lane]),
      .trained         (ctl_trained[lane]),
      .lane_state      (ctl_lane_state[lane])
    );
  end

  logic [15:0] word;

  ctl_align align (
    .clk        (clk_ctl),
    .rst        (rst_ctl),
    .trained    (ctl_trained),
    .clean,
    .idle_phase,
    .history,
    .aligned    (ctl_aligned),
    .word
  );

  //============================================================================
  // Frame tick
  //============================================================================

  logic [19:0] tick_gray, tick;

  sync_bit #(.WIDTH(20)) sync_tick (
    .clk(clk_ctl), .rst(rst_ctl), .in(frame_tick_gray), .out(tick_gray));

  always_ff @(posedge clk_ctl)
    for (int i = 0; i < 20; i++) tick[i] <= ^(tick_gray >> i);

  //============================================================================
  // Framing and message ring
  //============================================================================

  logic                 ring_write, ring_read;
  logic [RING_LOG2-1:0] ring_write_address, ring_read_address;
  logic [15:0]          ring_write_data, ring_read_data;
  logic [RING_LOG2:0]   commit_pointer, read_pointer;

  ctl_framer #(.RING_LOG2(RING_LOG2)) framer (
    .clk             (clk_ctl),
    .rst             (rst_ctl),
    .word_valid      (ctl_aligned),
    .word,
    .tick,
    .read_pointer,
    .ring_write,
    .ring_address    (ring_write_address),
    .ring_data       (ring_write_data),
    .commit_pointer,
    .message_event   (ctl_message_event),
    .crc_error_event (ctl_crc_error_event)
  );

  ctl_ring_ram #(.ADDRESS_WIDTH(RING_LOG2), .WIDTH(16)) ring (
    .clk           (clk_ctl),
    .write_enable  (ring_write),
    .write_address (ring_write_address),
    .write_data    (ring_write_data),
    .read_enable   (ring_read),
    .read_address  (ring_read_address),
    .read_data     (ring_read_data)
  );

  logic        fifo_valid, fifo_ready, fifo_running;
  logic [60:0] fifo_data;

  ctl_reader #(.RING_LOG2(RING_LOG2)) reader (
    .clk            (clk_ctl),
    .rst            (rst_ctl),
    .commit_pointer,
    .read_pointer,
    .ring_read,
    .ring_address   (ring_read_address),
    .ring_data      (ring_read_data),
    .fifo_running,
    .fifo_ready,
    .fifo_valid,
    .fifo_data
  );

  //============================================================================
  // Crossing to clk_dp
  //============================================================================

  logic [60:0] message_word;

  async_fifo #(.WIDTH(61), .DEPTH_LOG2(4)) message_fifo (
    .write_clk     (clk_ctl),
    .write_rst     (rst_ctl),
    .write_clear   (1'b0),
    .write_valid   (fifo_valid),
    .write_data    (fifo_data),
    .write_ready   (fifo_ready),
    .write_running (fifo_running),
    .read_clk      (clk_dp),
    .read_rst      (rst_dp),
    .read_clear    (1'b0),
    .read_valid    (message_valid),
    .read_data     (message_word),
    .read_ready    (message_ready),
    /* verilator lint_off PINCONNECTEMPTY */
    .read_running  ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign message_first  = message_word[60];
  assign message_last   = message_word[59];
  assign message_crc_ok = message_word[58];
  assign message_header = message_word[57:0];
  assign message_data   = message_word[15:0];

  sync_bit #(.WIDTH(4)) sync_trained (
    .clk(clk_dp), .rst(rst_dp), .in(ctl_trained), .out(trained_dp));

  pulse_sync sync_crc_error (
    .source_clk   (clk_ctl),
    .source_pulse (ctl_crc_error_event),
    .dest_clk     (clk_dp),
    .dest_rst     (rst_dp),
    .dest_pulse   (crc_error_dp)
  );

endmodule
