//------------------------------------------------------------------------------
// datapath.sv : scheduler, lanes, shared placement and scrambler, framer
//------------------------------------------------------------------------------

module datapath
  import ulsch_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // host port, clk_dp halves
  input  logic                 grant_valid,
  input  grant_item_t          grant_item,
  output logic                 grant_ready,
  input  logic                 table_valid,
  input  logic [3:0]           table_id,
  input  logic [11:0]          table_addr,
  input  logic [31:0]          table_data,
  input  logic                 table_last,
  output logic                 table_ready,
  input  logic                 tables_loading,
  output logic                 record_valid,
  output status_record_t       record,
  input  logic                 record_ready,
  output logic [3:0]           read_request_valid,
  output logic [3:0][23:0]     read_request_address,
  input  logic [3:0]           read_request_ready,
  input  logic [3:0]           read_data_valid,
  input  logic [3:0][31:0]     read_data,
  input  logic [3:0]           read_data_last,
  output logic [3:0]           read_urgent,
  output logic                 slot_start,
  output logic [15:0]          current_slot,
  input  logic [15:0]          read_budget,
  input  logic [3:0]           lane_hold,
  input  logic                 output_enable,
  input  logic [3:0]           epoch,
  input  logic [15:0]          resume_slot,

  // control link, clk_dp half of the message FIFO
  input  logic                 message_valid,
  input  logic                 message_first,
  input  message_header_t      message_header,
  input  logic [15:0]          message_data,
  input  logic                 message_last,
  input  logic                 message_crc_ok,
  output logic                 message_ready,
  input  logic [3:0]           ctl_trained,
  input  logic                 ctl_crc_error,
  output logic [19:0]          frame_tick_gray,

  // output link beats
  output logic [47:0]          beat_data,
  output logic [3:0]           beat_code,

  // events for the host counters
  output logic                 underrun_event,
  output logic [15:0]          dropped_messages,
  output logic [15:0]          stored_messages
);

  //============================================================================
  // Scheduler
  //============================================================================

  logic [15:0]     slot_cycle;
  logic [19:0]     frame_tick;
  logic [3:0]      job_valid, job_ready;
  lane_job_t       job;
  logic            setup_valid, pass_waiting;
  slot_setup_t     setup;
  logic [15:0]     pass_slot;
  logic            frame_valid;
  frame_t          frame;
  logic            class_due, class_valid, class_last, class_ready;
  logic [2:0]      class_due_handset;
  logic [35:0]     class_word;
  logic [3:0]      class_count;
  logic [7:0]      stats_valid;
  slot_stats_t     stats [8];
  logic            slots_coding, table_take;

  // Table words held under admitted slots
  assign table_ready = !slots_coding;
  assign table_take  = table_valid && table_ready;

  // A taken word is registered before it fans out to the scheduler and the
  // four lanes, so the read side of the crossing FIFO stays local.
  logic        held_valid, held_last;
  logic [3:0]  held_id;
  logic [11:0] held_addr;
  logic [31:0] held_data;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      held_valid <= 1'b0;
    else
      held_valid <= table_take;

  always_ff @(posedge clk)
    if (table_take) begin
      held_id   <= table_id;
      held_addr <= table_addr;
      held_data <= table_data;
      held_last <= table_last;
    end

  scheduler scheduler (
    .clk, .rst,
    .table_valid (held_valid), .table_id (held_id), .table_addr (held_addr), .table_data (held_data),
    .table_last (held_last), .tables_loading,
    .slots_coding,
    .grant_valid, .grant_item, .grant_ready,
    .read_budget, .resume_slot, .epoch, .ctl_trained, .ctl_crc_error,
    .slot_start, .current_slot, .slot_cycle, .frame_tick, .frame_tick_gray,
    .job_valid, .job, .job_ready,
    .setup_valid, .setup, .pass_waiting, .pass_slot,
    .frame_valid, .frame,
    .class_due, .class_due_handset,
    .class_valid, .class_word, .class_count, .class_last, .class_ready,
    .stats_valid, .stats,
    .record_valid, .record, .record_ready
  );

  //============================================================================
  // Lanes
  //============================================================================

  logic [7:0]       ring_valid, ring_ready;
  logic [7:0][31:0] ring_data;
  logic [7:0][5:0]  ring_count;

  for (genvar l = 0; l < LANES; l++) begin : lanes
    logic [1:0]       lane_ring_valid, lane_ring_ready;
    logic [1:0][31:0] lane_ring_data;
    logic [1:0][5:0]  lane_ring_count;

    lane lane (
      .clk, .rst,
      .table_valid          (held_valid),
      .table_id             (held_id),
      .table_addr           (held_addr),
      .table_data           (held_data),
      .job_valid            (job_valid[l]),
      .job,
      .job_ready            (job_ready[l]),
      .read_request_valid   (read_request_valid[l]),
      .read_request_address (read_request_address[l]),
      .read_request_ready   (read_request_ready[l]),
      .read_data_valid      (read_data_valid[l]),
      .read_data            (read_data[l]),
      .read_data_last       (read_data_last[l]),
      .lane_hold            (lane_hold[l]),
      .read_urgent          (read_urgent[l]),
      .ring_valid           (lane_ring_valid),
      .ring_data            (lane_ring_data),
      .ring_count           (lane_ring_count),
      .ring_ready           (lane_ring_ready)
    );

    assign ring_valid[l]     = lane_ring_valid[0];
    assign ring_valid[l + 4] = lane_ring_valid[1];
    assign ring_data[l]      = lane_ring_data[0];
    assign ring_data[l + 4]  = lane_ring_data[1];
    assign ring_count[l]     = lane_ring_count[0];
    assign ring_count[l + 4] = lane_ring_count[1];
    assign lane_ring_ready   = {ring_ready[l + 4], ring_ready[l]};
  end

  //============================================================================
  // Placement and scrambling
  //============================================================================

  // One merge engine and one scrambler serve the eight handsets, since frames
  // are merged one at a time and leave in handset order. The flags, counts
  // and payload fields are shared, with one valid per handset or lane.
  logic [3:0]       payload_valid, payload_ready;
  logic [47:0]      shared_payload_data;
  logic [5:0]       shared_payload_count;
  logic             shared_payload_last;
  logic [3:0][47:0] payload_data;
  logic [3:0][5:0]  payload_count;
  logic [3:0]       payload_last;
  logic [7:0]       flags_valid;
  frame_flags_t     shared_flags;
  frame_flags_t     flags [8];
  slot_stats_t      shared_stats;

  shared_placement placement (
    .clk, .rst,
    .current_slot,
    .setup_valid, .setup, .pass_waiting, .pass_slot,
    .frame_valid, .frame,
    .class_due, .class_due_handset,
    .class_valid, .class_word, .class_count, .class_last, .class_ready,
    .ring_valid, .ring_data, .ring_count, .ring_ready,
    .message_valid, .message_first, .message_header, .message_data, .message_last, .message_crc_ok,
    .message_ready,
    .payload_valid,
    .payload_data     (shared_payload_data),
    .payload_count    (shared_payload_count),
    .payload_last     (shared_payload_last),
    .payload_ready,
    .flags_valid,
    .flags            (shared_flags),
    .stats_valid,
    .stats            (shared_stats),
    .dropped_messages, .stored_messages
  );

  for (genvar l = 0; l < LANES; l++) begin : payload_lanes
    assign payload_data[l]  = shared_payload_data;
    assign payload_count[l] = shared_payload_count;
    assign payload_last[l]  = shared_payload_last;
  end

  for (genvar h = 0; h < HANDSETS; h++) begin : handset_fields
    assign flags[h] = shared_flags;
    assign stats[h] = shared_stats;
  end

  //============================================================================
  // Framer
  //============================================================================

  // The olink_tx output register and the gearbox take three cycles to the
  // pins, where the header time is defined.
  framer #(.OUTPUT_LATENCY(3)) framer (
    .clk, .rst,
    .output_enable,
    .slot_cycle,
    .frame_valid, .frame,
    .flags_valid, .flags,
    .payload_valid, .payload_data, .payload_count, .payload_last, .payload_ready,
    .beat_data, .beat_code,
    .underrun_event
  );

  logic unused;
  assign unused = ^frame_tick;

endmodule
