//------------------------------------------------------------------------------
// shared_fetch.sv : data and UCI windows, fetched frame after frame
//------------------------------------------------------------------------------

module shared_fetch
  import shared_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // Merge start; the context is valid in the cycle after it
  input  logic                    start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  merge_t                  merge,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [14:0]             merge_data_bits,
  input  logic [2:0][12:0]        merge_symbols,

  input  logic                    group_valid,
  input  head_t                   group_head,
  input  logic [SOURCES-1:0][5:0] group_use,
  input  logic [SOURCES-1:0][5:0] group_use_next,
  output logic                    group_take,
  input  logic                    out_room,

  // Store layout of a frame's {handset, slot parity}
  output logic [3:0]              lines_index,
  input  logic [2:0][7:0]         lines,

  output logic [3:0]              ring_read_enable,
  output logic [9:0]              ring_read_address,
  input  logic [3:0][71:0]        ring_read_data,
  input  logic [3:0]              ring_pending,
  input  logic [3:0][9:0]         ring_pending_address,
  input  logic [3:0]              ring_pending_next,
  input  logic [3:0][9:0]         ring_pending_next_address,
  output logic [7:0][10:0]        read_line,

  output logic [3:0]              store_read_enable,
  output logic [3:0][9:0]         store_read_address,
  input  logic [3:0][95:0]        store_read_data,
  output logic [3:0]              store_second_enable,
  output logic [3:0][9:0]         store_second_address,
  input  logic [3:0][95:0]        store_second_data,
  input  logic                    store_write_next,
  input  logic [1:0]              store_write_next_lane,

  // Windows of the group taken, valid in its take cycle
  output logic [143:0]            data_window,
  output logic [6:0]              data_offset,
  output logic [2:0][191:0]       uci_window,
  output logic [2:0][5:0]         uci_offset,

  // The frame's last group was taken
  output logic                    done,
  output logic [2:0]              done_handset
);

  //============================================================================
  // Frames waiting for their line requests
  //============================================================================

  typedef struct packed {
    logic [2:0]       handset;
    logic             area;
    logic [2:0]       version;
    logic             first_of_slot;
    logic             underrun;
    logic [3:0]       uses;
    logic [14:0]      data_bits;
    logic [2:0][12:0] symbols;
  } segment_t;

  segment_t   segments [16];
  logic [3:0] fifo_write, fifo_read, starts_write, starts_read;
  logic [2:0] starts_queued;
  logic       starts_waiting;
  logic       started, next_segment, switching;
  logic [3:0] taken, taking, load;

  always_ff @(posedge clk or posedge rst)
    if (rst) started <= 1'b0;
    else     started <= start;

  // Two registered heads: the first is read from the queue, the second adds
  // the handset's positions and store bases. A frame that finds the queue
  // empty goes straight to the first head.
  logic     head_valid, segment_valid, head_move, segment_move, bypass;
  segment_t head, entry;
  // The versions are used from the first head, for the store bases
  /* verilator lint_off UNUSEDSIGNAL */
  segment_t segment;
  /* verilator lint_on UNUSEDSIGNAL */

  assign entry = '{handset: merge.handset, area: merge.slot[0], version: merge.version,
                   first_of_slot: merge.first_of_slot, underrun: merge.underrun, uses: merge.uses,
                   data_bits: merge_data_bits, symbols: merge_symbols};

  // The second head refills only once empty, so no enable waits for the
  // issue decision. The windows of an issued frame are busy for a cycle, so
  // the refill rarely costs time.
  assign segment_move = !segment_valid;
  assign head_move    = !head_valid || segment_move;
  assign bypass       = head_move && fifo_write == fifo_read;

  always_ff @(posedge clk)
    if (started && !bypass) segments[fifo_write] <= entry;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fifo_write    <= '0;
      fifo_read     <= '0;
      head_valid    <= 1'b0;
      segment_valid <= 1'b0;
    end else begin
      if (started && !bypass) fifo_write <= fifo_write + 4'd1;
      if (head_move) begin
        head_valid <= !bypass || started;
        if (!bypass) fifo_read <= fifo_read + 4'd1;
      end
      if (next_segment)      segment_valid <= 1'b0;
      else if (segment_move) segment_valid <= head_valid;
    end

  always_ff @(posedge clk) begin
    if (head_move)    head    <= bypass ? entry : segments[fifo_read];
    if (segment_move) segment <= head;
  end

  //============================================================================
  // Positions of each handset after its last frame
  //============================================================================

  // A handset's ring position is zero until its first frame is fetched. The
  // second head takes every write to its handset's positions until the
  // window of the position has taken the frame, so it never holds a stale
  // one.
  logic [17:0]      data_positions [8];
  logic [7:0]       data_known;
  logic [17:0]      data_position, data_write_value;
  logic [2:0]       data_write_handset;
  logic             data_write;
  logic [2:0][13:0] part_position, part_write_value;
  logic [2:0][2:0]  part_write_handset;
  logic [2:0]       part_write;

  // Writes are registered, and a frame of the handset written waits for its
  // own write
  logic             data_save;
  logic [2:0]       data_save_handset;
  logic [17:0]      data_save_value;
  logic [2:0]       part_save;
  logic [2:0][2:0]  part_save_handset;
  logic [2:0][13:0] part_save_value;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      data_save <= 1'b0;
      part_save <= '0;
    end else begin
      data_save <= data_write;
      part_save <= part_write;
    end

  always_ff @(posedge clk) begin
    data_save_handset <= data_write_handset;
    data_save_value   <= data_write_value;
    part_save_handset <= part_write_handset;
    part_save_value   <= part_write_value;
  end

  always_ff @(posedge clk)
    if (data_save) data_positions[data_save_handset] <= data_save_value;

  always_ff @(posedge clk or posedge rst)
    if (rst)             data_known <= '0;
    else if (data_save) data_known[data_save_handset] <= 1'b1;

  always_ff @(posedge clk)
    if (segment_move) begin
      if (data_save && data_save_handset == head.handset) data_position <= data_save_value;
      else data_position <= data_known[head.handset] ? data_positions[head.handset] : '0;
    end else if (data_save && data_save_handset == segment.handset && !taken[DATA])
      data_position <= data_save_value;

  for (genvar p = 0; p < 3; p++) begin : saves
    logic [13:0] positions [8];

    always_ff @(posedge clk)
      if (part_save[p]) positions[part_save_handset[p]] <= part_save_value[p];

    always_ff @(posedge clk)
      if (segment_move) begin
        if (head.first_of_slot) part_position[p] <= '0;
        else if (part_save[p] && part_save_handset[p] == head.handset) part_position[p] <= part_save_value[p];
        else part_position[p] <= positions[head.handset];
      end else if (part_save[p] && part_save_handset[p] == segment.handset && !taken[p + 1])
        part_position[p] <= part_save_value[p];
  end

  // Store bases of the versions chosen, both versions of a part in turn
  logic [2:0][7:0] segment_bases;

  assign lines_index = {head.handset, head.area};

  always_ff @(posedge clk)
    if (segment_move) begin
      segment_bases[0] <= head.version[0] ? lines[0] : '0;
      segment_bases[1] <= 8'({lines[0], 1'b0}) + (head.version[1] ? lines[1] : '0);
      segment_bases[2] <= 8'({lines[0], 1'b0}) + 8'({lines[1], 1'b0}) + (head.version[2] ? lines[2] : '0);
    end

  //============================================================================
  // Windows
  //============================================================================

  logic [3:0]       idle, wants, granted, finished;
  logic             data_ending;
  logic [3:1][4:0]  stock;
  // The data window's stock plays no part in the store's choice
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]       data_stock;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0]      data_end_line, data_line;
  // Bits 10:9 of a ring line count only for the flow control
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0]      data_request;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]       data_end_offset;
  logic [2:0][7:0]  part_request, part_end_line;
  logic [2:0][5:0]  part_end_offset;
  logic [3:0]       returned, switch_frame, ready, primed_next;
  logic             part_prime, next_part_prime;
  logic [10:0]      switch_data_line;
  logic [6:0]       switch_data_offset;
  logic [2:0][5:0]  switch_part_offset;
  logic [6:0]       switch_data_left;
  logic [2:0][6:0]  switch_part_left;
  logic [71:0]      data_line_in;
  logic [2:0][95:0] part_line_in;
  logic             take;

  // Each window takes the frame in the second head as soon as it has asked
  // for all lines of its own frame before, so a window can run a frame ahead
  // of the others and the lanes' stores are read side by side. A window
  // that the frame does not use takes it at once, or once idle where a
  // slot's first frame clears its position. The frame leaves the head when
  // every window has taken it. An underrun frame reads no data: its ring
  // bits are counted over by the skip.
  logic       skipping, skip_load, open;

  assign skip_load = segment.uses[DATA] && segment.underrun;

  // At most four frames are asked for ahead of the window stage. A window
  // waits while its own position of the frame's handset is being written.
  // Once a window has taken the frame, its position in the head no longer
  // follows the writes, because its own frame end must not reach the start
  // offsets that leave with the frame.
  logic [3:0] save_pending;

  assign open            = segment_valid && starts_queued < 3'd4;
  assign save_pending[0] = data_save && data_save_handset == segment.handset;
  assign taking[DATA]    = open && !taken[DATA] && !save_pending[DATA] &&
                           (!segment.uses[DATA] || (skip_load ? !skipping : idle[DATA]));
  for (genvar p = 1; p < SOURCES; p++) begin : takes
    assign save_pending[p] = part_save[p - 1] && part_save_handset[p - 1] == segment.handset;
    assign taking[p]       = open && !taken[p] && !save_pending[p] &&
                             (segment.uses[p] || segment.first_of_slot ? idle[p] : 1'b1);
  end

  assign load         = taking & {segment.uses[3:1], segment.uses[DATA] && !segment.underrun};
  assign next_segment = open && (taken | taking) == '1;

  always_ff @(posedge clk or posedge rst)
    if (rst)               taken <= '0;
    else if (next_segment) taken <= '0;
    else                   taken <= taken | taking;

  // Frames asked for and not yet switched to, with a registered flag for the
  // switch
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      starts_queued  <= '0;
      starts_waiting <= 1'b0;
    end else begin
      case ({next_segment, switching})
        2'b10: begin
          starts_queued  <= starts_queued + 3'd1;
          starts_waiting <= 1'b1;
        end
        2'b01: begin
          starts_queued  <= starts_queued - 3'd1;
          starts_waiting <= starts_queued != 3'd1;
        end
        default: ;
      endcase
    end

  shared_window #(.WIDTH(72), .LENGTH(72), .LINE(11), .UNITS(16)) data_source (
    .clk, .rst,
    .load          (load[DATA]),
    .load_line     (data_position[17:7]),
    .load_units    (16'(data_position[6:0]) + 16'(segment.data_bits)),
    .idle          (idle[DATA]),
    .wants         (wants[DATA]),
    .request_line  (data_request),
    .stock         (data_stock),
    .granted       (granted[DATA]),
    .ending        (data_ending),
    .finished      (finished[DATA]),
    .end_line      (data_end_line),
    .end_offset    (data_end_offset),
    .returned      (returned[DATA]),
    .returned_data (data_line_in),
    .switch_frame  (switch_frame[DATA]),
    .switch_offset (switch_data_offset),
    .switch_left   (switch_data_left),
    .switch_line   (switch_data_line),
    .need          (7'(group_use[DATA])),
    .need_next     (7'(group_use_next[DATA])),
    .used          (group_head.reads[DATA]),
    .group_valid,
    .take,
    .prime_switch  (1'b0),
    .prime_stay    (1'b0),
    .primed_next   (primed_next[DATA]),
    .ready         (ready[DATA]),
    .window        (data_window),
    .offset        (data_offset),
    .line          (data_line)
  );

  for (genvar p = 0; p < 3; p++) begin : parts
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0] part_line;
    logic       part_ending;
    /* verilator lint_on UNUSEDSIGNAL */

    shared_window #(.WIDTH(96), .LENGTH(48), .LINE(8), .UNITS(14)) part_source (
      .clk, .rst,
      .load          (load[p + 1]),
      .load_line     (part_position[p][13:6]),
      .load_units    (14'(part_position[p][5:0]) + 14'(segment.symbols[p])),
      .idle          (idle[p + 1]),
      .wants         (wants[p + 1]),
      .request_line  (part_request[p]),
      .stock         (stock[p + 1]),
      .granted       (granted[p + 1]),
      .ending        (part_ending),
      .finished      (finished[p + 1]),
      .end_line      (part_end_line[p]),
      .end_offset    (part_end_offset[p]),
      .returned      (returned[p + 1]),
      .returned_data (part_line_in[p]),
      .switch_frame  (switch_frame[p + 1]),
      .switch_offset (switch_part_offset[p]),
      .switch_left   (switch_part_left[p]),
      .switch_line   ('0),
      .need          (7'(group_use[p + 1])),
      .need_next     (7'(group_use_next[p + 1])),
      .used          (group_head.reads[p + 1]),
      .group_valid,
      .take,
      .prime_switch  (next_part_prime),
      .prime_stay    (part_prime),
      .primed_next   (primed_next[p + 1]),
      .ready         (ready[p + 1]),
      .window        (uci_window[p]),
      .offset        (uci_offset[p]),
      .line          (part_line)
    );
  end

  //============================================================================
  // Frame of each window and saved positions
  //============================================================================

  // Frames are numbered as they leave the head, so windows in one lane can
  // tell which of their frames merges first
  logic [2:0]      data_handset;
  logic [2:0][2:0] part_handset;
  logic [2:0]      part_area;
  logic [2:0][7:0] part_base;
  logic [3:0]      segment_number;
  logic [2:0][3:0] part_number;

  always_ff @(posedge clk or posedge rst)
    if (rst)               segment_number <= '0;
    else if (next_segment) segment_number <= segment_number + 4'd1;

  always_ff @(posedge clk) begin
    if (load[DATA]) data_handset <= segment.handset;
    for (int p = 0; p < 3; p++)
      if (load[p + 1]) begin
        part_handset[p] <= segment.handset;
        part_area[p]    <= segment.area;
        part_base[p]    <= segment_bases[p];
        part_number[p]  <= segment_number;
      end
  end

  // The position after a frame is known once its last line is asked for;
  // the handset's next frame is a symbol later
  // Skip of an underrun frame's ring bits, a line per cycle in the
  // background; its position is saved in a cycle the data window leaves free
  logic [2:0]  skip_handset;
  logic [10:0] skip_line;
  logic [15:0] skip_left;
  logic        skip_save;

  assign skip_save = skipping && skip_left <= 16'd72 && !data_ending;

  always_ff @(posedge clk or posedge rst)
    if (rst) skipping <= 1'b0;
    else if (taking[DATA] && skip_load) skipping <= 1'b1;
    else if (skip_save)                 skipping <= 1'b0;

  always_ff @(posedge clk)
    if (taking[DATA] && skip_load) begin
      skip_handset <= segment.handset;
      skip_line    <= data_position[17:7];
      skip_left    <= 16'(data_position[6:0]) + 16'(segment.data_bits);
    end else if (skipping && skip_left > 16'd72) begin
      skip_line <= skip_line + 11'd1;
      skip_left <= skip_left - 16'd72;
    end

  logic [10:0] skip_end_line;
  logic [6:0]  skip_end_offset;

  assign skip_end_line   = skip_left == 16'd72 ? skip_line + 11'd1 : skip_line;
  assign skip_end_offset = skip_left == 16'd72 ? 7'd0 : 7'(skip_left);

  // A skip saves only in a cycle that cannot finish the data window, and a
  // part is cleared only while its window is idle, so the values are chosen
  // without the grant
  assign data_write         = finished[DATA] || skip_save;
  assign data_write_handset = skip_save ? skip_handset : data_handset;
  assign data_write_value   = skip_save ? {skip_end_line, skip_end_offset} : {data_end_line, data_end_offset};

  // A slot's first frame also clears the parts it does not use, each while
  // its window is idle, so no window finishes in the same cycle
  for (genvar p = 0; p < 3; p++) begin : clears
    assign part_write[p]         = finished[p + 1] || (taking[p + 1] && segment.first_of_slot && !segment.uses[p + 1]);
    assign part_write_handset[p] = idle[p + 1] ? segment.handset : part_handset[p];
    assign part_write_value[p]   = idle[p + 1] ? '0 : {part_end_line[p], part_end_offset[p]};
  end

  //============================================================================
  // Frame switches and takes
  //============================================================================

  // Start offsets of the frames in request order; the units left in each
  // start line are formed as the head is loaded, and taken at each frame's
  // first group
  typedef struct packed {
    logic [10:0]     data_line;
    logic [6:0]      data_offset;
    logic [2:0][5:0] part_offset;
  } starts_t;

  // The head of the queue is a register, loaded straight from a frame
  // issued to an empty queue; it is valid while frames wait for their switch
  starts_t         starts [16];
  starts_t         starts_head, starts_entry, starts_next;
  logic [6:0]      head_data_left;
  logic [2:0][6:0] head_part_left;
  logic            switched, starts_load, starts_bypass;

  assign starts_entry  = '{data_line: data_position[17:7], data_offset: data_position[6:0],
                           part_offset: {part_position[2][5:0], part_position[1][5:0], part_position[0][5:0]}};
  assign starts_load   = !starts_waiting || switching;
  assign starts_bypass = starts_load && starts_write == starts_read;
  assign starts_next   = starts_bypass ? starts_entry : starts[starts_read];

  always_ff @(posedge clk) begin
    if (next_segment && !starts_bypass) starts[starts_write] <= starts_entry;
    if (starts_load) begin
      starts_head    <= starts_next;
      head_data_left <= 7'd72 - starts_next.data_offset;
      for (int p = 0; p < 3; p++) head_part_left[p] <= 7'd48 - 7'(starts_next.part_offset[p]);
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      starts_write <= '0;
      starts_read  <= '0;
    end else begin
      if (next_segment && !starts_bypass) starts_write <= starts_write + 4'd1;
      if (starts_load && !starts_bypass)  starts_read  <= starts_read + 4'd1;
    end

  assign switch_data_line   = starts_head.data_line;
  assign switch_data_offset = starts_head.data_offset;
  assign switch_data_left   = head_data_left;
  assign switch_part_offset = starts_head.part_offset;
  assign switch_part_left   = head_part_left;

  // A frame's first group waits one cycle while the windows switch to it

  logic [3:0] frame_uses;

  assign frame_uses   = group_head.uses;
  assign switching    = group_valid && group_head.first && !switched && starts_waiting;
  assign switch_frame = switching ? frame_uses : '0;

  // The take is formed in two halves kept as nets, so synthesis leaves it
  // and the window shifts two LUT levels behind the registered readiness
  logic             waiting, gate;
  logic [3:0]       source_ok;
  (* keep *) logic  take_low, take_high;

  for (genvar s = 0; s < SOURCES; s++) begin : terms
    assign source_ok[s] = !group_head.reads[s] || ready[s];
  end

  assign gate       = group_valid && switched && !waiting && out_room;
  assign take_low   = gate && source_ok[0] && source_ok[1];
  assign take_high  = source_ok[2] && source_ok[3];
  assign take       = take_low && take_high;
  assign group_take = take;

  // A frame's first group waits until each window it uses holds two lines,
  // or four for a frame that reads two or three UCI parts through the one
  // store port, or has all lines it asked for: its groups then read lines
  // no faster than they arrive. The flags are registered, and in the switch
  // cycle they are formed for the frame switched to. The wait itself is
  // registered from the next flags.
  logic       priming;
  logic [3:0] priming_uses, uses_next;

  assign next_part_prime = $countones(frame_uses[3:1]) >= 2;
  assign uses_next       = switching ? frame_uses : priming_uses;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      priming      <= 1'b0;
      priming_uses <= '0;
      part_prime   <= 1'b0;
      waiting      <= 1'b0;
    end else begin
      if (switching) begin
        priming      <= 1'b1;
        priming_uses <= frame_uses;
        part_prime   <= next_part_prime;
      end else if (!waiting)
        priming <= 1'b0;
      waiting <= (switching || waiting) && (uses_next & ~primed_next) != '0;
    end

  logic       saving, saving_data;
  logic [2:0] saving_handset;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      switched <= 1'b0;
      saving   <= 1'b0;
    end else begin
      saving <= take && group_head.last;
      if (switching)
        switched <= 1'b1;
      else if (take && group_head.last)
        switched <= 1'b0;
    end

  always_ff @(posedge clk)
    if (take) begin
      saving_handset <= group_head.handset;
      saving_data    <= frame_uses[DATA];
    end

  // The ring's flow control follows the lines read out, and after a skip
  // the line past the frame, which the lane fills later
  always_ff @(posedge clk or posedge rst)
    if (rst) read_line <= '0;
    else begin
      if (saving && saving_data) read_line[saving_handset] <= data_line;
      if (skip_save)             read_line[skip_handset]   <= skip_end_line;
    end

  assign done         = saving;
  assign done_handset = saving_handset;

  //============================================================================
  // Ring reads
  //============================================================================

  // A line granted in cycle t is read at the end of t + 1 and returned into
  // its window in cycle t + 4. A line that the packer writes at the end of
  // t + 1 is not granted in t.
  logic [1:0] data_lane;
  logic [9:0] data_address;
  logic       data_clash;
  logic [2:0] data_tag;

  assign data_lane    = data_handset[1:0];
  assign data_address = {data_handset[2], data_request[8:0]};

  // The clash of the line asked for in the next cycle is registered. That
  // line is the next frame's first after a load, the one after a grant, or
  // the same line; the ring's pending lines are those written with the read.
  function automatic logic clash(input logic [1:0] lane, input logic [9:0] address);
    return (ring_pending[lane] && ring_pending_address[lane] == address) ||
           (ring_pending_next[lane] && ring_pending_next_address[lane] == address);
  endfunction

  logic clash_load, clash_after, clash_same;

  assign clash_load  = clash(segment.handset[1:0], {segment.handset[2], data_position[15:7]});
  assign clash_after = clash(data_lane, {data_handset[2], data_request[8:0] + 9'd1});
  assign clash_same  = clash(data_lane, data_address);

  always_ff @(posedge clk or posedge rst)
    if (rst) data_clash <= 1'b0;
    else     data_clash <= load[DATA] ? clash_load : granted[DATA] ? clash_after : clash_same;

  assign granted[DATA] = wants[DATA] && !data_clash;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ring_read_enable <= '0;
      data_tag         <= '0;
    end else begin
      ring_read_enable <= granted[DATA] ? 4'(1) << data_lane : '0;
      data_tag         <= {data_tag[1:0], granted[DATA]};
    end

  always_ff @(posedge clk) begin
    ring_read_address <= data_address;
    data_line_in      <= ring_read_data[0] | ring_read_data[1] | ring_read_data[2] | ring_read_data[3];
  end

  // Returned in cycle t + 4: data_tag[2] is set in t + 3, and the OR of the
  // lanes is registered at its end
  logic data_back;

  always_ff @(posedge clk or posedge rst)
    if (rst) data_back <= 1'b0;
    else     data_back <= data_tag[2];

  assign returned[DATA] = data_back;

  //============================================================================
  // Store reads, two lines per lane and cycle
  //============================================================================

  // Parts of different handsets' lanes are read side by side, and each lane
  // reads up to two lines a cycle, the second on the write port. Of the
  // parts that ask in one lane, the part of the earlier frame goes first.
  // Within one frame a part that the waiting group reads goes first, then
  // the part with the fewest lines held or on their way, so the part a frame
  // reads now is not held behind one it reads later. While a frame primes,
  // the fewest lines alone decide, so every part it uses fills. The first
  // part of a lane takes the read port and the second the write port, unless
  // a line is written there. The order is registered and granted in the next
  // cycle if the part still asks.
  logic [2:0]      allowed, spare, write_block;
  logic [2:0][1:0] part_lane;
  logic            lane_01, lane_02, lane_12;
  // The part of each read in flight, one-hot, its lane and its port
  logic [3:0][3:1]      tag_hot;
  logic [1:0][2:0][1:0] tag_lane;
  logic [1:0][2:0]      tag_second;
  logic [2:0][3:0]      tag_from;
  logic [2:0]           tag_from_second;

  for (genvar p = 0; p < 3; p++) begin : lanes
    assign part_lane[p]   = part_handset[p][1:0];
    assign write_block[p] = store_write_next && store_write_next_lane == part_lane[p];
  end

  assign lane_01 = part_lane[0] == part_lane[1];
  assign lane_02 = part_lane[0] == part_lane[2];
  assign lane_12 = part_lane[1] == part_lane[2];

  // The stock compares and the urgent flags are formed side by side and
  // joined by one select
  logic [2:0] urgent;
  logic       stock_01, stock_02, stock_12;

  assign stock_01 = stock[1] <= stock[2];
  assign stock_02 = stock[1] <= stock[3];
  assign stock_12 = stock[2] <= stock[3];

  always_comb
    for (int p = 0; p < 3; p++) urgent[p] = group_valid && !priming && group_use[p + 1] != '0;

  function automatic logic first_of(input logic urgent_a, input logic urgent_b, input logic stock_le);
    return urgent_a != urgent_b ? urgent_a : stock_le;
  endfunction

  // A window is at most five frames behind another, so the sign of the
  // four-bit difference orders their frames
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic earlier(input logic [3:0] number_a, input logic [3:0] number_b);
    logic [3:0] difference;
    difference = number_a - number_b;
    return difference[3];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [2:0] frame_order, frame_same;

  assign frame_same  = {part_number[1] == part_number[2], part_number[0] == part_number[2],
                        part_number[0] == part_number[1]};
  assign frame_order = {earlier(part_number[1], part_number[2]), earlier(part_number[0], part_number[2]),
                        earlier(part_number[0], part_number[1])};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      allowed <= '0;
      spare   <= '0;
    end else begin
      logic            first_second, first_third, second_third;
      logic [2:0][1:0] ahead;
      first_second = frame_same[0] ? first_of(urgent[0], urgent[1], stock_01) : frame_order[0];
      first_third  = frame_same[1] ? first_of(urgent[0], urgent[2], stock_02) : frame_order[1];
      second_third = frame_same[2] ? first_of(urgent[1], urgent[2], stock_12) : frame_order[2];
      ahead[0] = 2'(wants[2] && lane_01 && !first_second) + 2'(wants[3] && lane_02 && !first_third);
      ahead[1] = 2'(wants[1] && lane_01 && first_second) + 2'(wants[3] && lane_12 && !second_third);
      ahead[2] = 2'(wants[1] && lane_02 && first_third) + 2'(wants[2] && lane_12 && second_third);
      for (int p = 0; p < 3; p++) begin
        allowed[p] <= wants[p + 1] && ahead[p] == 2'd0;
        spare[p]   <= wants[p + 1] && ahead[p] == 2'd1;
      end
    end

  assign granted[3:1] = wants[3:1] & (allowed | (spare & ~write_block));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      store_read_enable   <= '0;
      store_second_enable <= '0;
      tag_hot             <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        store_read_enable[l]   <= (granted[1] && allowed[0] && part_lane[0] == 2'(l)) ||
                                  (granted[2] && allowed[1] && part_lane[1] == 2'(l)) ||
                                  (granted[3] && allowed[2] && part_lane[2] == 2'(l));
        store_second_enable[l] <= (granted[1] && spare[0] && part_lane[0] == 2'(l)) ||
                                  (granted[2] && spare[1] && part_lane[1] == 2'(l)) ||
                                  (granted[3] && spare[2] && part_lane[2] == 2'(l));
      end
      tag_hot <= {tag_hot[2:0], granted[3:1]};
    end

  logic [2:0][9:0] part_address;

  for (genvar p = 0; p < 3; p++) begin : addresses
    assign part_address[p] = {part_handset[p][2], part_area[p], part_base[p] + part_request[p]};
  end

  // The addresses follow the registered order alone; a port without a grant
  // ignores its address
  always_ff @(posedge clk) begin
    tag_lane   <= {tag_lane[0], part_lane};
    tag_second <= {tag_second[0], spare};
    for (int l = 0; l < 4; l++) begin
      if (allowed[0] && part_lane[0] == 2'(l))      store_read_address[l] <= part_address[0];
      else if (allowed[1] && part_lane[1] == 2'(l)) store_read_address[l] <= part_address[1];
      else                                          store_read_address[l] <= part_address[2];
      if (spare[0] && part_lane[0] == 2'(l))        store_second_address[l] <= part_address[0];
      else if (spare[1] && part_lane[1] == 2'(l))   store_second_address[l] <= part_address[1];
      else                                          store_second_address[l] <= part_address[2];
    end
    for (int p = 0; p < 3; p++)
      for (int l = 0; l < 4; l++) tag_from[p][l] <= !tag_second[1][p] && tag_lane[1][p] == 2'(l);
    tag_from_second <= tag_second[1];
  end

  // Only a lane with two parts in it reads its second port, and three parts
  // fill no more than one such lane, so at most one second output is not
  // cleared in a cycle. Each part then picks a read output by a one-hot
  // lane and ORs in the second outputs.
  logic [95:0] second_any;

  assign second_any = store_second_data[0] | store_second_data[1] | store_second_data[2] | store_second_data[3];

  always_ff @(posedge clk)
    for (int p = 0; p < 3; p++)
      part_line_in[p] <= (store_read_data[0] & {96{tag_from[p][0]}}) | (store_read_data[1] & {96{tag_from[p][1]}}) |
                         (store_read_data[2] & {96{tag_from[p][2]}}) | (store_read_data[3] & {96{tag_from[p][3]}}) |
                         (second_any & {96{tag_from_second[p]}});

  assign returned[3:1] = tag_hot[3];

endmodule
