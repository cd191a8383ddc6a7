//------------------------------------------------------------------------------
// shared_placement.sv : one merge engine and scrambler for eight handsets
//------------------------------------------------------------------------------

module shared_placement
  import ulsch_pkg::*;
  import shared_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [15:0]      current_slot,
  input  logic             setup_valid,
  input  slot_setup_t      setup,
  input  logic             pass_waiting,
  input  logic [15:0]      pass_slot,
  input  logic             frame_valid,
  input  frame_t           frame,

  input  logic             class_due,
  input  logic [2:0]       class_due_handset,
  input  logic             class_valid,
  input  logic [35:0]      class_word,
  input  logic [3:0]       class_count,
  input  logic             class_last,
  output logic             class_ready,

  input  logic [7:0]       ring_valid,
  input  logic [7:0][31:0] ring_data,
  input  logic [7:0][5:0]  ring_count,
  output logic [7:0]       ring_ready,

  input  logic             message_valid,
  input  logic             message_first,
  input  message_header_t  message_header,
  input  logic [15:0]      message_data,
  input  logic             message_last,
  input  logic             message_crc_ok,
  output logic             message_ready,

  output logic [3:0]       payload_valid,
  output logic [47:0]      payload_data,
  output logic [5:0]       payload_count,
  output logic             payload_last,
  input  logic [3:0]       payload_ready,

  output logic [7:0]       flags_valid,
  output frame_flags_t     flags,
  output logic [7:0]       stats_valid,
  output slot_stats_t      stats,
  output logic [15:0]      dropped_messages,
  output logic [15:0]      stored_messages
);

  //============================================================================
  // Data rings, one packer per lane pair
  //============================================================================

  logic [7:0][10:0] read_line;
  logic [7:0][16:0] received;
  logic [3:0]       ring_read_enable;
  logic [9:0]       ring_read_address;
  logic [3:0][71:0] ring_read_data;
  logic [3:0]       ring_pending, ring_pending_next;
  logic [3:0][9:0]  ring_pending_address, ring_pending_next_address;

  for (genvar p = 0; p < LANES / 2; p++) begin : rings
    localparam int L = 2 * p;

    logic [3:0]       pair_ready;
    logic [3:0][16:0] pair_received;
    logic [9:0]       pending_address, pending_next_address;

    shared_ring ring (
      .clk, .rst,
      .ring_valid           ({ring_valid[L + 5], ring_valid[L + 1], ring_valid[L + 4], ring_valid[L]}),
      .ring_data            ({ring_data[L + 5], ring_data[L + 1], ring_data[L + 4], ring_data[L]}),
      .ring_count           ({ring_count[L + 5], ring_count[L + 1], ring_count[L + 4], ring_count[L]}),
      .ring_ready           (pair_ready),
      .read_line            ({read_line[L + 5], read_line[L + 1], read_line[L + 4], read_line[L]}),
      .received             (pair_received),
      .read_enable          (ring_read_enable[L + 1:L]),
      .read_address         (ring_read_address),
      .read_data            (ring_read_data[L + 1:L]),
      .pending              (ring_pending[L + 1:L]),
      .pending_address,
      .pending_next         (ring_pending_next[L + 1:L]),
      .pending_next_address
    );

    assign ring_ready[L]                    = pair_ready[0];
    assign ring_ready[L + 4]                = pair_ready[1];
    assign ring_ready[L + 1]                = pair_ready[2];
    assign ring_ready[L + 5]                = pair_ready[3];
    assign received[L]                      = pair_received[0];
    assign received[L + 4]                  = pair_received[1];
    assign received[L + 1]                  = pair_received[2];
    assign received[L + 5]                  = pair_received[3];
    assign ring_pending_address[L]          = pending_address;
    assign ring_pending_address[L + 1]      = pending_address;
    assign ring_pending_next_address[L]     = pending_next_address;
    assign ring_pending_next_address[L + 1] = pending_next_address;
  end

  //============================================================================
  // UCI stores, one RAM set per lane
  //============================================================================

  logic             line_valid, store_write_valid;
  logic [1:0]       line_lane, store_write_lane;
  logic [9:0]       line_address, store_write_address;
  logic [95:0]      line_data, store_write_data;
  logic [3:0]       store_read_enable, store_second_enable;
  logic [3:0][9:0]  store_read_address, store_second_address;
  logic [3:0][95:0] store_read_data, store_second_data;

  // Each line write is held for a cycle, so that the fetch stage knows it a
  // cycle ahead and leaves that lane's second read port free. A message's
  // last line then lands a cycle after its good end, still several cycles
  // before a frame that chooses the message can ask for that line.
  always_ff @(posedge clk or posedge rst)
    if (rst) store_write_valid <= 1'b0;
    else     store_write_valid <= line_valid;

  always_ff @(posedge clk) begin
    store_write_lane    <= line_lane;
    store_write_address <= line_address;
    store_write_data    <= line_data;
  end

  for (genvar l = 0; l < LANES; l++) begin : stores
    shared_store store (
      .clk,
      .write_valid    (store_write_valid && store_write_lane == 2'(l)),
      .write_address  (store_write_address),
      .write_data     (store_write_data),
      .read_enable    (store_read_enable[l]),
      .read_address   (store_read_address[l]),
      .read_data      (store_read_data[l]),
      .second_enable  (store_second_enable[l]),
      .second_address (store_second_address[l]),
      .second_data    (store_second_data[l])
    );
  end

  //============================================================================
  // Slot set-ups
  //============================================================================

  logic             area_reset;
  logic [3:0]       area_reset_index;
  logic             check_read;
  logic [3:0]       check_index, frame_index, lines_index, carriers_index;
  logic [15:0]      area_valid, area_ready;
  logic [15:0]      check_slot, frame_slot;
  logic [2:0][12:0] check_symbols;
  logic [2:0][7:0]  check_lines, lines;
  logic [12:0]      carriers;

  shared_setup setups (
    .clk, .rst, .setup_valid, .setup,
    .area_reset, .area_reset_index,
    .check_read, .check_index,
    .valid         (area_valid),
    .ready         (area_ready),
    .check_slot, .check_symbols, .check_lines,
    .frame_index, .frame_slot,
    .lines_index, .lines,
    .carriers_index, .carriers
  );

  //============================================================================
  // Messages
  //============================================================================

  logic                  sampling, head_lock;
  logic [3:0]            head_index;
  logic [2:0]            head_part, head_version;
  logic [7:0]            busy, busy_area;
  logic [7:0][2:0]       busy_part, busy_version;
  logic [2:0][1:0][1:0]  frame_state;
  logic [2:0][1:0][19:0] frame_stamp;
  logic [2:0]            frame_newest, frame_received;

  shared_messages messages (
    .clk, .rst, .current_slot, .pass_waiting, .pass_slot,
    .message_valid, .message_first, .message_header, .message_data, .message_last, .message_crc_ok,
    .message_ready,
    .area_reset, .area_reset_index,
    .check_read, .check_index,
    .area_valid, .area_ready,
    .check_slot, .check_symbols, .check_lines,
    .sampling, .head_lock, .head_index, .head_part, .head_version,
    .busy, .busy_area, .busy_part, .busy_version,
    .write_valid   (line_valid),
    .write_lane    (line_lane),
    .write_address (line_address),
    .write_data    (line_data),
    .frame_index, .frame_state, .frame_stamp, .frame_newest, .frame_received,
    .dropped_messages, .stored_messages
  );

  //============================================================================
  // Frames and merge starts
  //============================================================================

  logic       start, done;
  logic [2:0] done_handset;
  merge_t merge;
  logic [14:0]      merge_data_bits;
  logic [2:0][12:0] merge_symbols;

  shared_frames frames (
    .clk, .rst,
    .frame_valid, .frame,
    .class_due, .class_due_handset,
    .start, .merge, .merge_data_bits, .merge_symbols,
    .frame_index,
    .area_valid,
    .frame_slot, .frame_state, .frame_stamp, .frame_newest, .frame_received,
    .received,
    .done, .done_handset,
    .sampling, .head_lock, .head_index, .head_part, .head_version,
    .busy, .busy_area, .busy_part, .busy_version,
    .flags_valid, .flags,
    .stats_valid, .stats
  );

  //============================================================================
  // Class words to groups
  //============================================================================

  logic                    group_valid, group_take;
  group_t                  group;
  merge_t                  group_merge;
  head_t                   group_head;
  logic [SOURCES-1:0][5:0] group_use, group_use_next;

  shared_classes classes (
    .clk, .rst,
    .start,
    .merge,
    .class_valid, .class_word, .class_count, .class_last, .class_ready,
    .carriers_index,
    .carriers_initial (carriers),
    .group_valid, .group, .group_merge, .group_head, .group_use, .group_use_next, .group_take
  );


  //============================================================================
  // Windows and merge
  //============================================================================

  logic [143:0]      data_window;
  logic [6:0]        data_offset;
  logic [2:0][191:0] uci_window;
  logic [2:0][5:0]   uci_offset;
  logic              out_room;

  shared_fetch fetch (
    .clk, .rst,
    .start, .merge, .merge_data_bits, .merge_symbols,
    .group_valid, .group_head, .group_use, .group_use_next, .group_take,
    .out_room,
    .lines_index, .lines,
    .ring_read_enable, .ring_read_address, .ring_read_data,
    .ring_pending, .ring_pending_address, .ring_pending_next, .ring_pending_next_address,
    .read_line,
    .store_read_enable, .store_read_address, .store_read_data,
    .store_second_enable, .store_second_address, .store_second_data,
    .store_write_next (line_valid), .store_write_next_lane (line_lane),
    .data_window, .data_offset, .uci_window, .uci_offset,
    .done, .done_handset
  );

  logic        word_valid, word_first, word_last, word_first_of_slot, word_area;
  logic [95:0] word_data;
  logic [5:0]  word_count;
  logic [2:0]  word_handset, word_qm_code;
  logic [3:0]  groups_in_flight;

  shared_assemble assemble (
    .clk, .rst,
    .take (group_take),
    .group, .group_merge,
    .data_window, .data_offset, .uci_window, .uci_offset,
    .word_valid, .word_data, .word_count, .word_first, .word_last, .word_handset, .word_qm_code,
    .word_first_of_slot, .word_area,
    .groups_in_flight
  );

  //============================================================================
  // Scrambling
  //============================================================================

  shared_scrambler scrambler (
    .clk, .rst, .setup_valid, .setup,
    .word_valid, .word_data, .word_count, .word_first, .word_last, .word_handset, .word_qm_code,
    .word_first_of_slot, .word_area,
    .groups_in_flight, .out_room,
    .payload_valid, .payload_data, .payload_count, .payload_last, .payload_ready
  );

endmodule
