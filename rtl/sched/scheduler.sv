//------------------------------------------------------------------------------
// scheduler.sv : resource-map and symbol scheduler
//------------------------------------------------------------------------------

module scheduler
  import ulsch_pkg::*;
  import sched_pkg::*;
#(
  parameter int PROCESSES = HARQ_PROCESSES
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           table_valid,
  input  logic [3:0]     table_id,
  input  logic [11:0]    table_addr,
  input  logic [31:0]    table_data,
  input  logic           table_last,
  input  logic           tables_loading,
  output logic           slots_coding,
  input  logic           grant_valid,
  input  grant_item_t    grant_item,
  output logic           grant_ready,
  input  logic [15:0]    read_budget,
  input  logic [15:0]    resume_slot,
  input  logic [3:0]     epoch,
  input  logic [3:0]     ctl_trained,
  input  logic           ctl_crc_error,
  output logic           slot_start,
  output logic [15:0]    current_slot,
  output logic [15:0]    slot_cycle,
  output logic [19:0]    frame_tick,
  output logic [19:0]    frame_tick_gray,
  output logic [3:0]     job_valid,
  output lane_job_t      job,
  input  logic [3:0]     job_ready,
  output logic           setup_valid,
  output slot_setup_t    setup,
  output logic           pass_waiting,
  output logic [15:0]    pass_slot,
  output logic           frame_valid,
  output frame_t         frame,
  output logic           class_due,
  output logic [2:0]     class_due_handset,
  output logic           class_valid,
  output logic [35:0]    class_word,
  output logic [3:0]     class_count,
  output logic           class_last,
  input  logic           class_ready,
  input  logic [7:0]     stats_valid,
  input  slot_stats_t    stats [8],
  output logic           record_valid,
  output status_record_t record,
  input  logic           record_ready
);

  //============================================================================
  // Tables
  //============================================================================

  logic        tables_seen;
  logic [10:0] table_address;
  logic [23:0] table_word;
  logic [3:0]  timer_index, admission_index;
  logic [12:0] timer_length, admission_room;

  table_store tables (
    .clk, .rst, .table_valid, .table_id, .table_addr, .table_data, .table_last, .tables_seen,
    .table_address, .table_word, .timer_index, .timer_length, .admission_index,
    .admission_room
  );

  //============================================================================
  // Slot timer
  //============================================================================

  logic        running, frame_lead;
  logic [15:0] next_slot, previous_slot;
  logic [21:0] cycle_count, slot_base;
  logic [3:0]  symbol;
  logic [15:0] symbol_end;

  slot_timer timer (
    .clk, .rst,
    .start_enable (tables_seen && !tables_loading),
    .resume_slot,
    .length_index (timer_index),
    .length       (timer_length),
    .running, .slot_start, .current_slot, .next_slot, .previous_slot, .slot_cycle, .cycle_count,
    .frame_tick, .frame_tick_gray, .slot_base, .symbol, .symbol_end, .frame_lead
  );

  //============================================================================
  // Grant intake and admission
  //============================================================================

  logic        item_valid, item_ready;
  grant_item_t item;

  grant_intake #(.PROCESSES(PROCESSES)) intake (
    .clk, .rst,
    .running, .next_slot,
    .grant_valid, .grant_item, .grant_ready,
    .item_valid, .item, .item_ready,
    .setup_valid, .setup,
    .pass_waiting, .pass_slot
  );

  logic             entry_write;
  logic [7:0]       entry_write_address;
  symbol_entry_t    entry_write_data;
  logic             state_write;
  logic [3:0]       state_write_address;
  slot_state_t      state_write_word;
  logic [1:0][15:0] state_slot;
  logic [1:0]       state_valid;
  logic             refused_valid, refused_ready;
  refusal_t         refusal;

  admission #(.PROCESSES(PROCESSES)) admit (
    .clk, .rst,
    .grant_valid    (item_valid),
    .grant_item     (item),
    .grant_ready    (item_ready),
    .read_budget, .tables_loading,
    .running, .next_slot, .symbol,
    .table_address, .table_word,
    .length_index   (admission_index),
    .room           (admission_room),
    .entry_write,
    .entry_address  (entry_write_address),
    .entry_data     (entry_write_data),
    .state_write,
    .state_address  (state_write_address),
    .state_word     (state_write_word),
    .state_slot, .state_valid, .slots_coding,
    .job_valid, .job, .job_ready,
    .refused_valid, .refusal, .refused_ready
  );

  //============================================================================
  // Handset state of the two slots, read by the sequencer and the records
  //============================================================================

  slot_state_t slot_states [16];
  slot_state_t sequencer_state, records_state;
  logic [3:0]  sequencer_state_address, records_state_address;

  always_ff @(posedge clk)
    if (state_write) slot_states[state_write_address] <= state_write_word;

  assign sequencer_state = slot_states[sequencer_state_address];
  assign records_state   = slot_states[records_state_address];

  //============================================================================
  // Symbol entries, one read port shared by the class stream and sequencer
  //============================================================================

  // Block-RAM reads leave through a plain register, because the RAM's own
  // output register is not used and its clock-to-out alone is 4 ns. Entries
  // are written only for the slot after the current one and are read only
  // once that slot is admitted, so no read meets a write and the RAM needs
  // no collision logic.
  (* no_rw_check *)
  symbol_entry_t entry_store [256];
  symbol_entry_t entry_read, entry_read_data;
  logic          expander_request, sequencer_request;
  logic          expander_grant, sequencer_grant;
  logic [7:0]    expander_address, sequencer_address;

  assign expander_grant  = expander_request;
  assign sequencer_grant = sequencer_request && !expander_request;

  always_ff @(posedge clk) begin
    if (entry_write) entry_store[entry_write_address] <= entry_write_data;
    entry_read      <= entry_store[expander_request ? expander_address : sequencer_address];
    entry_read_data <= entry_read;
  end

  //============================================================================
  // Frames and class bus
  //============================================================================

  logic        push;
  stream_job_t pushed;

  frame_sequencer sequencer (
    .clk, .rst,
    .frame_lead, .symbol, .current_slot, .next_slot, .symbol_end, .slot_base,
    .state_address   (sequencer_state_address),
    .state_word      (sequencer_state),
    .state_slot, .state_valid,
    .entry_request   (sequencer_request),
    .entry_address   (sequencer_address),
    .entry_grant     (sequencer_grant),
    .entry_data      (entry_read_data),
    .frame_valid, .frame,
    .push, .pushed
  );

  class_expander expander (
    .clk, .rst,
    .push, .pushed, .cycle_count,
    .entry_request   (expander_request),
    .entry_address   (expander_address),
    .entry_grant     (expander_grant),
    .entry_data      (entry_read_data),
    .class_due, .class_due_handset,
    .class_valid, .class_word, .class_count, .class_last, .class_ready
  );

  //============================================================================
  // Status records
  //============================================================================

  record_builder records (
    .clk, .rst,
    .push_valid    (refused_valid),
    .push_refusal  (refusal),
    .push_ready    (refused_ready),
    .slot_start, .previous_slot,
    .state_address (records_state_address),
    .state_word    (records_state),
    .state_slot, .state_valid,
    .stats_valid, .stats, .ctl_crc_error, .ctl_trained, .epoch,
    .record_valid, .record, .record_ready
  );

endmodule
