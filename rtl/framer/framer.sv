//------------------------------------------------------------------------------
// framer.sv : output-link beats from frame descriptors and payload
//------------------------------------------------------------------------------

module framer
  import ulsch_pkg::*;
#(
  parameter int OUTPUT_LATENCY = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             output_enable,
  input  logic [15:0]      slot_cycle,
  input  logic             frame_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_t           frame,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]       flags_valid,
  input  frame_flags_t     flags [8],
  input  logic [3:0]       payload_valid,
  input  logic [3:0][47:0] payload_data,
  input  logic [3:0][5:0]  payload_count,
  input  logic [3:0]       payload_last,
  output logic [3:0]       payload_ready,
  output logic [47:0]      beat_data,
  output logic [3:0]       beat_code,
  output logic             underrun_event
);

  // A beat is decided three cycles before it leaves (decision, payload RAM
  // read, RAM output register), and the header match is registered one cycle
  // before the decision. OUTPUT_LATENCY covers the cycles after the framer up
  // to the pins, where the header time is defined. The match therefore
  // compares the slot cycle with header_cycle - 4 - OUTPUT_LATENCY, which
  // relies on slot_cycle advancing by one every cycle.
  localparam int         LEAD          = 4 + OUTPUT_LATENCY;
  localparam int         LATE_LIMIT    = 112;
  localparam logic [5:0] BEAT_WORD     = 6'd48;

  typedef struct packed {
    logic [15:0] target;
    logic [2:0]  handset;
    logic [7:0]  slot;
    logic [3:0]  symbol;
    logic [2:0]  qm_code;
    logic [14:0] bits;
  } descriptor_t;

  typedef enum logic [1:0] {
    KIND_IDLE,
    KIND_HEADER,
    KIND_PAYLOAD,
    KIND_LAST
  } kind_t;

  // Design-fault counters, read by the testbench
  logic [15:0] incomplete_frames;
  logic [15:0] missing_flags;
  logic [15:0] flags_overflows;
  logic [15:0] late_descriptors;
  logic [15:0] descriptor_overflows;
  logic [15:0] length_mismatches;
  logic [15:0] skip_overflows;

  function automatic logic [15:0] saturate_increment(input logic [15:0] count);
    return &count ? count : count + 16'd1;
  endfunction

  // Bit counts are compared with one and two beats by bit tests, which map to
  // LUTs rather than carry chains.
  function automatic logic one_beat(input logic [14:0] bits);
    return bits[14:6] == '0 && !(bits[5] && bits[4] && bits[3:0] != '0);
  endfunction

  function automatic logic two_beats(input logic [14:0] bits);
    return bits[14:7] == '0 && !(bits[6] && bits[5] && bits[4:0] != '0);
  endfunction

  //============================================================================
  // Descriptor intake
  //============================================================================

  logic            incoming_valid;
  descriptor_t     incoming;
  logic [16:0]     incoming_lead;
  logic            lead_valid;
  logic [16:0]     lead;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      incoming_valid <= 1'b0;
      lead_valid     <= 1'b0;
    end else begin
      incoming_valid <= frame_valid;
      lead_valid     <= incoming_valid;
    end

  always_ff @(posedge clk) begin
    incoming.target  <= frame.header_cycle >= 16'(LEAD) ? frame.header_cycle - 16'(LEAD)
                                                        : frame.header_cycle + 16'(SLOT_CYCLES - LEAD);
    incoming.handset <= frame.handset;
    incoming.slot    <= frame.slot[7:0];
    incoming.symbol  <= frame.symbol;
    incoming.qm_code <= frame.qm_code;
    incoming.bits    <= frame.bits;
    incoming_lead    <= {1'b0, frame.header_cycle} - {1'b0, slot_cycle};
    lead             <= incoming_lead;
  end

  // Lead below the scheduler's promise, next slot's frames included
  logic lead_short;
  assign lead_short = lead[16] ? lead < 17'(-(SLOT_CYCLES - LATE_LIMIT)) && lead > 17'(-SLOT_CYCLES)
                               : lead < 17'(LATE_LIMIT);

  always_ff @(posedge clk or posedge rst)
    if (rst)                           late_descriptors <= '0;
    else if (lead_valid && lead_short) late_descriptors <= saturate_increment(late_descriptors);

  //============================================================================
  // Descriptor FIFO and head register
  //============================================================================

  // Read only when not empty and written only when not full, so a read
  // never meets a write to its entry
  (* ram_style = "block", no_rw_check *)
  descriptor_t descriptors [32];
  logic [5:0]  descriptor_write, descriptor_read;
  logic        descriptors_empty, descriptors_full;
  logic        head_valid, head_pop;
  descriptor_t head;

  assign descriptors_empty = descriptor_write == descriptor_read;
  assign descriptors_full  = descriptor_write == {~descriptor_read[5], descriptor_read[4:0]};

  always_ff @(posedge clk)
    if (incoming_valid && !descriptors_full) descriptors[descriptor_write[4:0]] <= incoming;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      descriptor_write     <= '0;
      descriptor_overflows <= '0;
    end else if (incoming_valid) begin
      if (descriptors_full) descriptor_overflows <= saturate_increment(descriptor_overflows);
      else                  descriptor_write     <= descriptor_write + 6'd1;
    end

  // The descriptor after the head waits in the RAM's read register, and the
  // head is a plain register, so the header match does not start at the
  // RAM's clock-to-out of about 4 ns. A descriptor that meets an empty queue
  // reaches the head a cycle later for this, which matters only at leads of
  // a few cycles.
  logic        waiting_valid, waiting_take, waiting_load;
  descriptor_t waiting;

  assign waiting_take = waiting_valid && (!head_valid || head_pop);
  assign waiting_load = (!waiting_valid || waiting_take) && !descriptors_empty;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      waiting_valid   <= 1'b0;
      head_valid      <= 1'b0;
      descriptor_read <= '0;
    end else begin
      if (waiting_load) begin
        waiting_valid   <= 1'b1;
        descriptor_read <= descriptor_read + 6'd1;
      end else if (waiting_take) begin
        waiting_valid   <= 1'b0;
      end

      if (waiting_take)  head_valid <= 1'b1;
      else if (head_pop) head_valid <= 1'b0;
    end

  always_ff @(posedge clk) begin
    if (waiting_load) waiting <= descriptors[descriptor_read[4:0]];
    if (waiting_take) head    <= waiting;
  end

  //============================================================================
  // Header flags, two sets queued per handset
  //============================================================================

  // A handset's next frame can start its merge before the header of the
  // current one leaves when a symbol is full, so its flags queue behind.
  frame_flags_t flags_first [8], flags_second [8];
  logic [7:0]   flags_one, flags_two, flags_pop;
  logic         due;

  always_comb
    for (int h = 0; h < 8; h++) flags_pop[h] = due && head.handset == 3'(h);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      flags_one       <= '0;
      flags_two       <= '0;
      missing_flags   <= '0;
      flags_overflows <= '0;
      for (int h = 0; h < 8; h++) begin
        flags_first[h]  <= '0;
        flags_second[h] <= '0;
      end
    end else begin
      for (int h = 0; h < 8; h++) begin
        if (flags_pop[h] && !flags_one[h]) missing_flags <= saturate_increment(missing_flags);
        if (flags_valid[h] && !flags_pop[h]) begin
          if (!flags_one[h]) begin
            flags_first[h]  <= flags[h];
            flags_one[h]    <= 1'b1;
          end else begin
            flags_second[h] <= flags[h];
            flags_two[h]    <= 1'b1;
            if (flags_two[h]) flags_overflows <= saturate_increment(flags_overflows);
          end
        end else if (flags_valid[h] && flags_pop[h]) begin
          flags_first[h]  <= flags_two[h] ? flags_second[h] : flags[h];
          flags_second[h] <= flags[h];
          flags_one[h]    <= 1'b1;
        end else if (flags_pop[h]) begin
          flags_first[h]  <= flags_second[h];
          flags_one[h]    <= flags_two[h];
          flags_two[h]    <= 1'b0;
        end
      end
    end

  //============================================================================
  // Payload RAM, 64 words per lane
  //============================================================================

  // One write port serves the four lanes in turn. The merge is serial, so at
  // most one lane delivers at full rate and the others only finish a frame.
  // A granted word is written one cycle later, and the read side counts it
  // as available only after that write.
  logic [48:0]      payload_ram [256];
  logic [3:0][5:0]  write_row, read_row;
  logic [3:0]       lane_full, lane_empty;
  logic [1:0]       last_granted;
  logic [3:0]       grant, taken_grant;
  logic             taken_valid;
  logic [1:0]       taken_lane;
  logic [47:0]      taken_data;
  logic [5:0]       taken_count;
  logic             taken_last;
  logic [47:0]      masked;

  // Input registers. Each lane's word is held with a spare behind it, and
  // ready is the spare's empty flag, so no path runs from the placement
  // unit through this arbiter and back in one cycle.
  logic [3:0]       held_valid, spare_valid;
  logic [3:0][47:0] held_data, spare_data;
  logic [3:0][5:0]  held_count, spare_count;
  logic [3:0]       held_last, spare_last;

  assign payload_ready = ~spare_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      held_valid  <= '0;
      spare_valid <= '0;
    end else
      for (int l = 0; l < 4; l++)
        if (!held_valid[l] || grant[l]) begin
          held_valid[l]  <= spare_valid[l] || payload_valid[l];
          spare_valid[l] <= 1'b0;
        end else if (payload_valid[l] && !spare_valid[l])
          spare_valid[l] <= 1'b1;

  always_ff @(posedge clk)
    for (int l = 0; l < 4; l++) begin
      if (!held_valid[l] || grant[l]) begin
        held_data[l]  <= spare_valid[l] ? spare_data[l] : payload_data[l];
        held_count[l] <= spare_valid[l] ? spare_count[l] : payload_count[l];
        held_last[l]  <= spare_valid[l] ? spare_last[l] : payload_last[l];
      end
      if (!spare_valid[l]) begin
        spare_data[l]  <= payload_data[l];
        spare_count[l] <= payload_count[l];
        spare_last[l]  <= payload_last[l];
      end
    end

  // Round robin, the lane after the last granted one first
  logic [3:0] eligible;
  assign eligible = held_valid & ~lane_full;

  logic [3:0][1:0] rank;

  always_comb
    for (int l = 0; l < 4; l++) rank[l] = 2'(l) - last_granted - 2'd1;

  always_comb
    for (int l = 0; l < 4; l++) begin
      grant[l] = eligible[l];
      for (int other = 0; other < 4; other++)
        if (eligible[other] && rank[other] < rank[l]) grant[l] = 1'b0;
    end


  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      last_granted <= '0;
      taken_valid  <= 1'b0;
      taken_grant  <= '0;
    end else begin
      taken_valid <= |grant;
      taken_grant <= grant;
      for (int l = 0; l < 4; l++)
        if (grant[l]) last_granted <= 2'(l);
    end

  always_comb begin
    taken_lane = '0;
    for (int l = 0; l < 4; l++)
      if (taken_grant[l]) taken_lane = 2'(l);
  end

  always_ff @(posedge clk) begin
    taken_data  <= '0;
    taken_count <= '0;
    taken_last  <= 1'b0;
    for (int l = 0; l < 4; l++)
      if (grant[l]) begin
        taken_data  <= held_data[l];
        taken_count <= held_count[l];
        taken_last  <= held_last[l];
      end
  end

  // Bits past the count are cleared, so the last beat leaves zero padded.
  // Group g of eight bits is kept whole above the count's group and in part
  // within it.
  logic [7:0] groups_kept, group_split, bits_kept;

  assign groups_kept = ~(8'hff << taken_count[5:3]);
  assign group_split = 8'd1 << taken_count[5:3];
  assign bits_kept   = ~(8'hff << taken_count[2:0]);

  always_comb
    for (int g = 0; g < 6; g++)
      for (int j = 0; j < 8; j++)
        masked[47 - (g << 3 | j)] = taken_data[47 - (g << 3 | j)] &&
                                    (groups_kept[g] || (group_split[g] && bits_kept[j]));

  function automatic logic [5:0] row_of(input logic [3:0][5:0] rows, input logic [1:0] lane);
    case (lane)
      2'd0:    return rows[0];
      2'd1:    return rows[1];
      2'd2:    return rows[2];
      default: return rows[3];
    endcase
  endfunction

  always_ff @(posedge clk)
    if (taken_valid) payload_ram[{taken_lane, row_of(write_row, taken_lane)}] <= {taken_last, masked};

  // The last flags are kept apart from the RAM as well, and the flag of the
  // word at each lane's read row is registered, so the read decision knows
  // a frame's end before the word leaves the RAM
  logic [3:0] head_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) write_row <= '0;
    else
      for (int l = 0; l < 4; l++)
        if (taken_valid && taken_lane == 2'(l)) write_row[l] <= write_row[l] + 6'd1;

  // Words written and not yet read, with registered flags for one and two
  // words, so the read decision needs no comparison. A lane holds these
  // words and the one being written, and its full flag is set two words
  // early, so a lane never overruns while the flag catches up.
  logic [3:0]      consume;
  logic [3:0][6:0] available;
  logic [3:0]      available_two;

  for (genvar l = 0; l < 4; l++) begin : lane_available
    logic commit;
    assign commit = taken_valid && taken_lane == 2'(l);

    always_ff @(posedge clk or posedge rst)
      if (rst) lane_full[l] <= 1'b0;
      else     lane_full[l] <= available[l][6] || &available[l][5:1] || (commit && available[l] == 7'd61);

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        available[l]     <= '0;
        lane_empty[l]    <= 1'b1;
        available_two[l] <= 1'b0;
      end else if (commit != consume[l]) begin
        // the step is up exactly when a word commits, and so leaves the read
        // decision out of the carry chain
        available[l] <= available[l] + {{6{!commit}}, 1'b1};
        if (commit) begin
          lane_empty[l]    <= 1'b0;
          available_two[l] <= !lane_empty[l];
        end else begin
          lane_empty[l]    <= !available_two[l];
          available_two[l] <= available[l][6:2] != '0 || &available[l][1:0];
        end
      end
  end

  //============================================================================
  // Beat decision
  //============================================================================

  // Counts are compared ahead into registered flags, so no decision waits on
  // a subtraction.
  logic [1:0]       current_lane;
  logic [14:0]      current_bits;
  logic             current_pending, current_last;
  logic             current_enabled;
  logic             read_enable;
  logic [7:0]       read_address;
  logic [3:0]       skip_active, skip_step;
  logic [3:0][1:0]  skip_frames;
  logic             beat_enable, current_padding, current_flagged;
  logic             short_here, long_here;

  always_ff @(posedge clk or posedge rst)
    if (rst) due <= 1'b0;
    else     due <= head_valid && !due && slot_cycle == head.target;

  assign head_pop     = due;
  assign beat_enable  = !due && current_pending &&
                        (current_padding || (!lane_empty[current_lane] && !skip_active[current_lane]));
  assign read_enable  = !due && current_pending && !current_padding && !lane_empty[current_lane] &&
                        !skip_active[current_lane];
  assign read_address = {current_lane, row_of(read_row, current_lane)};

  // A payload that ends before the header's bit count is padded with zero
  // beats, and one that runs on is passed over after the frame's last beat
  assign short_here = read_enable && !current_last && head_last[current_lane];
  assign long_here  = read_enable && current_last && !head_last[current_lane];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      current_lane      <= '0;
      current_bits      <= '0;
      current_pending   <= 1'b0;
      current_last      <= 1'b0;
      current_enabled   <= 1'b0;
      current_padding   <= 1'b0;
      current_flagged   <= 1'b0;
      incomplete_frames <= '0;
    end else if (due) begin
      current_lane      <= head.handset[1:0];
      current_bits      <= head.bits;
      current_pending   <= head.bits != '0;
      current_last      <= one_beat(head.bits);
      current_enabled   <= output_enable;
      current_padding   <= 1'b0;
      current_flagged   <= flags_one[head.handset] && flags_first[head.handset].underrun;
      if (current_pending) incomplete_frames <= saturate_increment(incomplete_frames);
    end else if (beat_enable) begin
      current_bits      <= current_bits - 15'(BEAT_WORD);
      current_pending   <= !current_last;
      current_last      <= two_beats(current_bits);
      if (short_here) current_padding <= 1'b1;
    end

  //============================================================================
  // Tails of frames that end early
  //============================================================================

  // The rest of a frame's payload, up to and including the word with the
  // last flag, is passed over one word a cycle when the frame is cut off by
  // the next header or runs on past its last beat. A lane counts up to three
  // such frames.
  logic [3:0] skip_overflow;

  for (genvar l = 0; l < 4; l++) begin : lane_skip
    logic finishing, ending;

    assign skip_step[l]   = skip_active[l] && !lane_empty[l];
    assign finishing      = skip_step[l] && head_last[l];
    assign ending         = current_lane == 2'(l) &&
                            ((due && current_pending && !current_padding) || long_here);

    // The count is not zero exactly when the lane skips, which is also kept
    // as a flag of its own for the read decision
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        skip_frames[l] <= '0;
        skip_active[l] <= 1'b0;
      end else if (ending && !finishing && skip_frames[l] != 2'd3) begin
        skip_frames[l] <= skip_frames[l] + 2'd1;
        skip_active[l] <= 1'b1;
      end else if (finishing && !ending) begin
        skip_frames[l] <= skip_frames[l] - 2'd1;
        skip_active[l] <= skip_frames[l] != 2'd1;
      end

    assign skip_overflow[l] = ending && !finishing && skip_frames[l] == 2'd3;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) skip_overflows <= '0;
    else if (skip_overflow != '0) skip_overflows <= saturate_increment(skip_overflows);

  for (genvar l = 0; l < 4; l++) begin : lane_consume
    assign consume[l] = skip_step[l] || (read_enable && current_lane == 2'(l));
  end

  logic [3:0][5:0] read_ahead;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_row   <= '0;
      read_ahead <= {4{6'd1}};
    end else
      for (int l = 0; l < 4; l++)
        if (consume[l]) begin
          read_row[l]   <= read_ahead[l];
          read_ahead[l] <= read_ahead[l] + 6'd1;
        end

  // Flag of the word at the read row after this cycle: the row moves on
  // with a consumed word, and a word committed to that row in this cycle
  // is not yet in the flags
  // The flags are held twice, one copy read at each row, as synthesis would
  // share one read port and put the read decision in front of the RAM.
  // Each RAM word holds the flags of four rows. Rows are written in order,
  // so a write takes the flags of the earlier rows of its group from a
  // register, and the later rows are rewritten before they are read.
  for (genvar l = 0; l < 4; l++) begin : lane_head
    logic       commit, flag_here, flag_ahead;
    logic [3:0] group, group_written;
    logic [3:0] flags_here [16], flags_ahead [16];
    logic [3:0] word_here, word_ahead;

    assign commit     = taken_valid && taken_lane == 2'(l);
    assign word_here  = flags_here[read_row[l][5:2]];
    assign word_ahead = flags_ahead[read_ahead[l][5:2]];
    assign flag_here  = commit && write_row[l] == read_row[l] ? taken_last : word_here[read_row[l][1:0]];
    assign flag_ahead = commit && write_row[l] == read_ahead[l] ? taken_last : word_ahead[read_ahead[l][1:0]];

    always_comb
      for (int j = 0; j < 4; j++) group_written[j] = write_row[l][1:0] == 2'(j) ? taken_last : group[j];

    always_ff @(posedge clk)
      if (commit) begin
        group                           <= group_written;
        flags_here[write_row[l][5:2]]  <= group_written;
        flags_ahead[write_row[l][5:2]] <= group_written;
      end

    always_ff @(posedge clk or posedge rst)
      if (rst) head_last[l] <= 1'b0;
      else     head_last[l] <= consume[l] ? flag_ahead : flag_here;
  end

  //============================================================================
  // Header and payload pipeline
  //============================================================================

  kind_t       decided_kind, fetched_kind;
  logic        decided_enabled, fetched_enabled;
  logic        decided_padding, fetched_padding, decided_short, fetched_short;
  logic [5:0]  decided_count, fetched_count;
  logic [39:0] decided_header;
  logic [47:0] fetched_header;
  logic [48:0] ram_word, fetched_word;

  // The payload RAM is read in every cycle, so the read decision does not
  // reach its clock enable. A word is used only a cycle after a read with
  // read_enable, and padding beats clear it.
  always_ff @(posedge clk)
    ram_word <= payload_ram[read_address];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      decided_kind    <= KIND_IDLE;
      decided_enabled <= 1'b0;
    end else begin
      if (due)               decided_kind <= KIND_HEADER;
      else if (!beat_enable) decided_kind <= KIND_IDLE;
      else if (current_last) decided_kind <= KIND_LAST;
      else                   decided_kind <= KIND_PAYLOAD;
      decided_enabled <= due ? output_enable : current_enabled;
    end

  // The last beat keeps the header's bits alone, so a payload that runs on
  // still leaves zero padding. A frame padded here counts as an underrun
  // unless its header already says so.
  always_ff @(posedge clk) begin
    decided_padding <= current_padding;
    decided_short   <= short_here && !current_flagged;
    decided_count   <= current_last ? current_bits[5:0] : BEAT_WORD;
  end

  always_ff @(posedge clk)
    if (due) decided_header <= {head.symbol, head.handset, head.slot, head.bits,
                                flags_one[head.handset] ? flags_first[head.handset] : '0,
                                head.qm_code, 2'b00};

  function automatic logic [7:0] serial_crc(input logic [39:0] fields);
    logic [7:0] register;
    register = '0;
    for (int position = 39; position >= 0; position--)
      register = {register[6:0], 1'b0} ^ ({8{fields[position] ^ register[7]}} & 8'h07);
    return register;
  endfunction

  // The CRC is linear, so each bit is the parity of a fixed set of header
  // bits, found at elaboration from the CRC of each single bit. The parities
  // map to balanced trees, where the serial form left seven LUT levels.
  function automatic logic [7:0][39:0] crc_sets();
    logic [7:0][39:0] sets;
    logic [7:0]       single;
    sets = '0;
    for (int position = 0; position < 40; position++) begin
      single = serial_crc(40'd1 << position);
      for (int k = 0; k < 8; k++) sets[k][position] = single[k];
    end
    return sets;
  endfunction

  localparam logic [7:0][39:0] CRC_SETS = crc_sets();

  function automatic logic [7:0] header_crc(input logic [39:0] fields);
    logic [7:0] register;
    for (int k = 0; k < 8; k++) register[k] = ^(fields & CRC_SETS[k]);
    return register;
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fetched_kind    <= KIND_IDLE;
      fetched_enabled <= 1'b0;
    end else begin
      fetched_kind    <= decided_kind;
      fetched_enabled <= decided_enabled;
    end

  always_ff @(posedge clk) begin
    fetched_header  <= {decided_header, header_crc(decided_header)};
    fetched_word    <= ram_word;
    fetched_padding <= decided_padding;
    fetched_short   <= decided_short;
    fetched_count   <= decided_count;
  end

  // Header bits kept in the last beat, decoded in groups of eight bits as
  // for the payload words
  logic [47:0] beat_mask, beat_word;
  logic [7:0]  beat_groups, beat_split, beat_bits;

  assign beat_groups = ~(8'hff << fetched_count[5:3]);
  assign beat_split  = 8'd1 << fetched_count[5:3];
  assign beat_bits   = ~(8'hff << fetched_count[2:0]);

  always_comb
    for (int g = 0; g < 6; g++)
      for (int j = 0; j < 8; j++)
        beat_mask[47 - (g << 3 | j)] = beat_groups[g] || (beat_split[g] && beat_bits[j]);

  assign beat_word = fetched_padding ? '0 : fetched_word[47:0] & beat_mask;

  always_ff @(posedge clk or posedge rst)
    if (rst) length_mismatches <= '0;
    else if (!fetched_padding &&
             ((fetched_kind == KIND_PAYLOAD && fetched_word[48]) || (fetched_kind == KIND_LAST && !fetched_word[48])))
      length_mismatches <= saturate_increment(length_mismatches);

  //============================================================================
  // Beat output
  //============================================================================

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      beat_code      <= BEAT_IDLE;
      beat_data      <= '0;
      underrun_event <= 1'b0;
    end else begin
      underrun_event <= (fetched_kind == KIND_HEADER && fetched_header[17]) || fetched_short;
      if (!fetched_enabled) begin
        beat_code <= BEAT_IDLE;
        beat_data <= '0;
      end else begin
        case (fetched_kind)
          KIND_HEADER:  begin beat_code <= BEAT_HEADER;  beat_data <= fetched_header;     end
          KIND_PAYLOAD: begin beat_code <= BEAT_PAYLOAD; beat_data <= beat_word;          end
          KIND_LAST:    begin beat_code <= BEAT_LAST;    beat_data <= beat_word;          end
          default:      begin beat_code <= BEAT_IDLE;    beat_data <= '0;                 end
        endcase
      end
    end

endmodule
