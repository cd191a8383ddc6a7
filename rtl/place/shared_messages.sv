//------------------------------------------------------------------------------
// shared_messages.sv : message checks, UCI store writes and versions
//------------------------------------------------------------------------------

module shared_messages
  import ulsch_pkg::*;
  import shared_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [15:0]          current_slot,
  input  logic                 pass_waiting,
  input  logic [15:0]          pass_slot,

  input  logic                 message_valid,
  input  logic                 message_first,
  input  message_header_t      message_header,
  input  logic [15:0]          message_data,
  input  logic                 message_last,
  input  logic                 message_crc_ok,
  output logic                 message_ready,

  // Set-up table
  input  logic                 area_reset,
  input  logic [3:0]           area_reset_index,
  output logic                 check_read,
  output logic [3:0]           check_index,
  input  logic [15:0]          area_valid,
  input  logic [15:0]          area_ready,
  input  logic [15:0]          check_slot,
  input  logic [2:0][12:0]     check_symbols,
  input  logic [2:0][7:0]      check_lines,

  // Versions read by the frame about to start and by each handset's frame
  // in merge
  input  logic                 sampling,
  input  logic                 head_lock,
  input  logic [3:0]           head_index,
  input  logic [2:0]           head_part,
  input  logic [2:0]           head_version,
  input  logic [7:0]           busy,
  input  logic [7:0]           busy_area,
  input  logic [7:0][2:0]      busy_part,
  input  logic [7:0][2:0]      busy_version,

  // A whole store line; the data holds only in the cycle of write_valid
  output logic                 write_valid,
  output logic [1:0]           write_lane,
  output logic [9:0]           write_address,
  output logic [95:0]          write_data,

  // Versions of one {handset, slot parity} for the frame decisions
  input  logic [3:0]           frame_index,
  output logic [2:0][1:0][1:0] frame_state,
  output logic [2:0][1:0][19:0] frame_stamp,
  output logic [2:0]           frame_newest,
  output logic [2:0]           frame_received,

  output logic [15:0]          dropped_messages,
  output logic [15:0]          stored_messages
);

  //============================================================================
  // Downlink HARQ cache, cleared after reset
  //============================================================================

  // Entry {handset, process}: a valid bit and the slot of the latest message
  (* no_rw_check *) logic [16:0] harq_ram [128];

  logic        clearing;
  logic [6:0]  clear_address;
  logic        harq_write;
  logic [6:0]  harq_write_address;
  logic [16:0] harq_write_data;
  logic [16:0] harq_q, harq_r;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 7'd1;
      if (&clear_address) clearing <= 1'b0;
    end

  always_ff @(posedge clk)
    if (harq_write || clearing)
      harq_ram[clearing ? clear_address : harq_write_address] <= clearing ? '0 : harq_write_data;

  always_ff @(posedge clk) begin
    harq_q <= harq_ram[{message_header.handset, message_header.dl_harq}];
    harq_r <= harq_q;
  end

  //============================================================================
  // Header checks
  //============================================================================

  message_header_t header;
  logic            checking, deciding, holding, pass_hold;
  logic [1:0]      decide_age;
  logic            area;
  logic [1:0]      part;
  logic [15:0]     ahead;
  logic [12:0]     expected;
  logic            in_slots, matched, part_ok, size_ok, harq_stale;
  logic            wait_setup, decide, locked, target, accepted;
  logic [15:0]     cached_ahead;

  assign area         = header.slot[0];
  assign part         = header.part;
  assign ahead        = header.slot - current_slot;
  assign check_index  = {header.handset, area};
  assign check_read   = checking;
  assign expected     = header.part != 2'd3 ? check_symbols[header.part] : '0;
  assign cached_ahead = harq_r[15:0] - header.slot;

  // The set-up tables are read in the check cycle and compared in the next
  logic [15:0] checked_slot;
  logic [12:0] checked_size;
  logic        checked_area;

  always_ff @(posedge clk)
    if (checking) begin
      checked_slot <= check_slot;
      checked_size <= expected;
      checked_area <= area_valid[check_index];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_slots   <= 1'b0;
      matched    <= 1'b0;
      part_ok    <= 1'b0;
      size_ok    <= 1'b0;
      harq_stale <= 1'b0;
      wait_setup <= 1'b0;
    end else begin
      if (checking) begin
        in_slots <= ahead == 16'd0 || ahead == 16'd1;
        part_ok  <= header.part != 2'd3;
      end
      if (deciding && decide_age == 2'd0) begin
        matched <= checked_area && checked_slot == header.slot;
        size_ok <= header.count == checked_size && checked_size != '0;
      end
      // The cache word is registered after its RAM, one cycle after the checks
      if (deciding && decide_age == 2'd0)
        harq_stale <= harq_r[16] && cached_ahead != '0 && !cached_ahead[15];
      wait_setup <= in_slots && matched && !area_ready[check_index];
    end

  // The older version takes the message, unless it is locked for a merge.
  // The handset and part are decoded once the header is in, so the lock is
  // an AND-OR of flags rather than a chain of selects.
  logic [2:0] newest_here;
  logic       accepted_now, target_now;
  logic [7:0] handset_hot;
  logic [2:0] part_hot;

  always_ff @(posedge clk)
    if (checking) begin
      handset_hot <= 8'(1) << header.handset;
      part_hot    <= header.part == 2'd3 ? 3'd0 : 3'(1) << header.part;
    end

  logic [1:0] holds;
  logic       newest_part;

  always_comb begin
    logic head_here;
    head_here = head_lock && head_index == check_index && (head_part & part_hot) != '0;
    holds     = {head_here && (head_version & part_hot) != '0, head_here && (head_version & part_hot) == '0};
    for (int h = 0; h < 8; h++) begin
      logic busy_here;
      busy_here = handset_hot[h] && busy[h] && busy_area[h] == area && (busy_part[h] & part_hot) != '0;
      holds |= {busy_here && (busy_version[h] & part_hot) != '0, busy_here && (busy_version[h] & part_hot) == '0};
    end
  end

  assign newest_part  = (newest_here & part_hot) != '0;
  assign locked       = holds[!newest_part];
  assign accepted_now = in_slots && matched && part_ok && !harq_stale && size_ok;
  assign target_now   = locked ? newest_part : !newest_part;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      accepted <= 1'b0;
      target   <= 1'b0;
    end else begin
      accepted <= accepted_now;
      target   <= target_now;
    end

  // A message for the next slot whose grants have not passed leaves the
  // decision and is checked again from the start once they have passed or
  // the slot has begun, because the set-ups it is checked against come with
  // the pass.
  always_ff @(posedge clk or posedge rst)
    if (rst) pass_hold <= 1'b0;
    else     pass_hold <= pass_waiting && header.slot == pass_slot;

  // A decision waits for the registered cache check and the set-up layout.
  // It also waits while a frame's tables are sampled, because that frame's
  // versions are not locked until its choice is made.
  assign decide = deciding && decide_age == 2'd2 && !wait_setup && !sampling;

  //============================================================================
  // Message state
  //============================================================================

  logic        active, writing, in_window, dropping, size_error, version;
  logic        message_area;
  logic [1:0]  message_part;
  logic [2:0]  message_handset;
  logic [19:0] stamp;
  logic [15:0] message_slot;
  logic [3:0]  message_harq;
  logic [9:0]  words_left;
  logic        final_word;
  logic [2:0]  column;
  logic [7:0]  line;
  logic [7:0]  base;
  logic        take_header, take_word, finish, lone_header;
  logic [3:0]  message_index;

  // Store layout: both versions of ACK, then of CSI part 1, then of part 2.
  // The layout of a slot at the UCI limit ends below line 256. The base of
  // each version is registered in every cycle; the layout is ready a cycle
  // before the decision, which then only selects.
  logic [7:0] base_first, base_second;

  always_ff @(posedge clk)
    case (part)
      2'd0: begin
        base_first  <= '0;
        base_second <= check_lines[0];
      end
      2'd1: begin
        base_first  <= 8'({check_lines[0], 1'b0});
        base_second <= 8'({check_lines[0], 1'b0}) + check_lines[1];
      end
      default: begin
        base_first  <= 8'({check_lines[0], 1'b0}) + 8'({check_lines[1], 1'b0});
        base_second <= 8'({check_lines[0], 1'b0}) + 8'({check_lines[1], 1'b0}) + check_lines[2];
      end
    endcase

  assign base = target ? base_second : base_first;

  // A header that is also the last word carries no payload and is dropped
  assign message_ready = !checking && !deciding && !holding && !clearing;
  assign take_header   = message_valid && message_first && !message_last && message_ready;
  assign lone_header   = message_valid && message_first && message_last && message_ready;
  assign take_word     = message_valid && !message_first && active && message_ready;
  assign finish        = take_word && message_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      checking   <= 1'b0;
      deciding   <= 1'b0;
      holding    <= 1'b0;
      decide_age <= '0;
      header     <= '0;
    end else begin
      checking <= take_header || (holding && !pass_hold);
      if (take_header) header <= message_header;
      if (holding && !pass_hold) holding <= 1'b0;
      if (checking) begin
        deciding   <= 1'b1;
        decide_age <= '0;
      end else if (deciding && decide_age == 2'd0 && pass_hold) begin
        deciding <= 1'b0;
        holding  <= 1'b1;
      end else if (decide)
        deciding <= 1'b0;
      else if (deciding && decide_age != 2'd2)
        decide_age <= decide_age + 2'd1;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      active          <= 1'b0;
      writing         <= 1'b0;
      in_window       <= 1'b0;
      dropping        <= 1'b0;
      size_error      <= 1'b0;
      version         <= 1'b0;
      message_area    <= 1'b0;
      message_part    <= '0;
      message_handset <= '0;
      stamp           <= '0;
      message_slot    <= '0;
      message_harq    <= '0;
      words_left      <= '0;
      final_word      <= 1'b0;
      column          <= '0;
      line            <= '0;
    end else if (decide) begin
      active          <= 1'b1;
      in_window       <= in_slots && matched && part_ok;
      writing         <= accepted;
      dropping        <= !accepted;
      size_error      <= in_slots && matched && part_ok && !harq_stale && !size_ok;
      version         <= target;
      message_area    <= area;
      message_part    <= part;
      message_handset <= header.handset;
      stamp           <= header.stamp;
      message_slot    <= header.slot;
      message_harq    <= header.dl_harq;
      words_left      <= 10'((header.count + 13'd7) >> 3);
      final_word      <= header.count != '0 && header.count <= 13'd8;
      column          <= '0;
      line            <= part_ok ? base : '0;
    end else if (take_word) begin
      words_left <= words_left - 10'd1;
      final_word <= words_left == 10'd2;
      column     <= column == 3'd5 ? '0 : column + 3'd1;
      if (column == 3'd5) line <= line + 8'd1;
      if (message_last) active <= 1'b0;
    end

  //============================================================================
  // Store writes, one line of six payload words
  //============================================================================

  // A line is written once full or at the message's last word, so the
  // store's write port is free for reads in at least five of six cycles
  logic [5:0][15:0] line_words;

  always_ff @(posedge clk)
    if (take_word) line_words[3'd5 - column] <= message_data;

  always_ff @(posedge clk) begin
    write_lane    <= message_handset[1:0];
    write_address <= {message_handset[2], message_area, line};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) write_valid <= 1'b0;
    else     write_valid <= take_word && writing && (column == 3'd5 || message_last);

  assign write_data = line_words;

  //============================================================================
  // Versions
  //============================================================================

  // A set-up of the message's entry after its check means that the
  // message's slot has ended and the entry now holds the slot two later. The
  // message then leaves no version and is counted as dropped, because its
  // last word would otherwise mark a part of the new slot valid.
  logic orphaned, orphaned_now;

  always_ff @(posedge clk or posedge rst)
    if (rst)           orphaned <= 1'b0;
    else if (checking) orphaned <= 1'b0;
    else if (area_reset && (deciding || active) && area_reset_index == (active ? message_index : check_index))
      orphaned <= 1'b1;

  assign orphaned_now = orphaned || (area_reset && area_reset_index == message_index);

  // The end of a message takes effect one cycle after its last word, which is
  // still before the next message can be decided
  logic good_end, bad_end, drop_end;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      good_end <= 1'b0;
      bad_end  <= 1'b0;
      drop_end <= 1'b0;
    end else begin
      good_end <= finish && message_crc_ok && writing && final_word && !orphaned_now;
      bad_end  <= finish && in_window && (!message_crc_ok || size_error || (writing && !final_word)) &&
                  !orphaned_now;
      drop_end <= ((finish && (dropping || (writing && !final_word) || orphaned_now)) || lone_header) &&
                  message_crc_ok;
    end

  // Versions of each {handset, slot parity} in distributed RAM, one copy for
  // the messages and one for the frame decisions. A new set-up marks its
  // entry clear, and the entry is rewritten from zero by its next event.
  typedef struct packed {
    logic [2:0][1:0][1:0] state;
    logic [2:0]           newest;
    logic [2:0]           received;
  } versions_t;

  versions_t  for_messages [16];
  versions_t  for_frames [16];
  logic [15:0] cleared;
  logic [3:0]  event_index;
  versions_t   current, updated;
  logic        update;

  // The entry of an event is read a cycle ahead. The index holds for the
  // cycles before each event, and no two events follow on one entry.
  logic        cleared_read;
  versions_t   current_read;

  assign message_index = {message_handset, message_area};
  assign event_index   = deciding ? check_index : message_index;
  assign current       = cleared_read ? '0 : current_read;

  always_ff @(posedge clk) begin
    current_read <= for_messages[event_index];
    cleared_read <= cleared[event_index] || (area_reset && area_reset_index == event_index);
  end
  assign newest_here   = current.newest;
  assign update        = (decide && accepted) || good_end || bad_end;

  always_comb begin
    updated = current;
    if (decide && accepted) begin
      updated.state[part][target] = VERSION_WRITING;
      updated.newest[part]        = target;
    end
    if (good_end) begin
      updated.state[message_part][version] = VERSION_GOOD;
      updated.received[message_part]       = 1'b1;
    end
    if (bad_end) begin
      updated.state[message_part][version] = VERSION_BAD;
      updated.newest[message_part]         = version;
    end
  end

  always_ff @(posedge clk)
    if (update) begin
      for_messages[event_index] <= updated;
      for_frames[event_index]   <= updated;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) cleared <= '1;
    else begin
      if (update) cleared[event_index] <= 1'b0;
      if (area_reset) cleared[area_reset_index] <= 1'b1;
    end

  // Stamps in distributed RAM, one table per part and version
  logic        stamp_write;
  logic [3:0]  stamp_index;
  logic [1:0]  stamp_part;
  logic        stamp_version;
  logic [19:0] stamp_data;

  assign stamp_write   = (decide && accepted) || bad_end;
  assign stamp_index   = bad_end ? message_index : check_index;
  assign stamp_part    = bad_end ? message_part : part;
  assign stamp_version = bad_end ? version : target;
  assign stamp_data    = bad_end ? stamp : header.stamp;

  for (genvar p = 0; p < 3; p++) begin : stamp_parts
    for (genvar v = 0; v < 2; v++) begin : stamp_versions
      logic [19:0] table_ram [16];

      always_ff @(posedge clk)
        if (stamp_write && stamp_part == 2'(p) && stamp_version == 1'(v))
          table_ram[stamp_index] <= stamp_data;

      assign frame_stamp[p][v] = table_ram[frame_index];
    end
  end

  versions_t frame_versions;

  assign frame_versions = cleared[frame_index] ? '0 : for_frames[frame_index];
  assign frame_state    = frame_versions.state;
  assign frame_newest   = frame_versions.newest;
  assign frame_received = frame_versions.received;

  //============================================================================
  // Cache writes and drop count
  //============================================================================

  assign harq_write         = good_end;
  assign harq_write_address = {message_handset, message_harq};
  assign harq_write_data    = {1'b1, message_slot};

  always_ff @(posedge clk or posedge rst)
    if (rst) dropped_messages <= '0;
    else if (drop_end && !(&dropped_messages)) dropped_messages <= dropped_messages + 16'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst) stored_messages <= '0;
    else if (good_end && !(&stored_messages)) stored_messages <= stored_messages + 16'd1;

endmodule
