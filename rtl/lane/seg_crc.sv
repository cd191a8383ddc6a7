//------------------------------------------------------------------------------
// seg_crc.sv : block reader, CRC attach and code-block segmentation
//------------------------------------------------------------------------------

module seg_crc
  import ulsch_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         table_valid,
  input  logic [3:0]   table_id,
  input  logic [11:0]  table_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  table_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         job_start,
  input  logic         job_handset,
  input  logic [23:0]  job_address,
  input  logic [18:0]  job_tbs,

  input  logic         block_valid,
  output logic         block_ready,
  input  logic         block_handset,
  input  logic         block_bg2,
  input  logic [8:0]   block_zc,
  input  logic [2:0]   block_set,
  input  logic         block_crc_large,
  input  logic         block_segmented,
  input  logic         block_last,
  input  logic [13:0]  block_k_prime,
  output logic         block_done,
  output logic         block_done_handset,

  output logic         read_request_valid,
  output logic [23:0]  read_request_address,
  input  logic         read_request_ready,
  input  logic         read_data_valid,
  input  logic [31:0]  read_data,
  input  logic         read_data_last,
  input  logic         lane_hold,
  output logic         read_urgent,

  output logic         start_valid,
  input  logic         start_ready,
  output logic         start_bg2,
  output logic [8:0]   start_zc,
  output logic [2:0]   start_set,
  output logic         info_valid,
  input  logic         info_ready,
  output logic [383:0] info_data
);

  localparam logic [1:0] SEGMENT_DATA   = 2'd0;
  localparam logic [1:0] SEGMENT_TB_CRC = 2'd1;
  localparam logic [1:0] SEGMENT_CB_CRC = 2'd2;
  localparam logic [1:0] SEGMENT_FILL   = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    VECTORS,
    RUN,
    FINISH
  } phase_t;

  phase_t phase;
  logic   preparing;

  logic [1:0]  segment;
  logic [13:0] segment_left;
  logic [8:0]  fill, column_left;
  logic [31:0] word0, word1;
  logic        valid0, valid1, fetched_valid;
  logic [4:0]  bit_offset;
  logic        started, start_pending, overlap;
  logic        column_in_flight, copy_pending;
  logic [4:0]  columns_taken;

  //============================================================================
  // CRC table
  //============================================================================

  // Polynomials are kept aligned to bit 23 and cut to their length.
  logic [4:0]  crc_length [3];
  logic [23:0] crc_poly   [3];
  logic        crc_changed;

  always_ff @(posedge clk)
    if (table_valid && table_id == TABLE_CRC && table_addr < 12'd3) begin
      crc_length[table_addr[1:0]] <= table_data[28:24];
      crc_poly[table_addr[1:0]]   <= table_data[28:24] == 5'd16 ? {table_data[15:0], 8'd0}
                                                                : table_data[23:0];
    end

  assign crc_changed = table_valid && table_id == TABLE_CRC;

  //============================================================================
  // Read requests
  //============================================================================

  // Each handset owns 512 words of the buffer. Pointers count words modulo
  // 2,048, so a fetch pointer that a job start has moved past the write
  // pointer still compares as not yet written. Bursts are issued on whole
  // bursts of the buffer, so the issue pointer counts bursts.
  logic [5:0]  issue_pointer [2];
  logic [10:0] write_pointer [2];
  logic [10:0] consume_pointer [2];

  logic        request_pending;
  logic        request_handset;
  logic [18:0] request_base;
  logic        request_turn;
  logic [1:0]  request_wanted;
  logic        request_pick;
  logic        request_taken, request_issue, request_issued;
  logic [8:0]  request_bursts;
  logic [1:0]  bursts_more;

  // Handsets of the requests taken, as many as both handsets can have ahead
  logic        tag [32];
  logic [4:0]  tag_write, tag_read;
  logic        completion_handset;

  logic [18:0] job_reach;
  logic        job_apply, job_apply_handset, job_write;
  logic [23:0] job_apply_address;
  logic [8:0]  job_bursts;

  logic        handset;
  logic        pop, popped;

  // The wanted flags and the pick lag the pointers by a cycle. That is safe,
  // because a new request is picked only after the last one was taken, which
  // is at least a cycle after its pick, and a consumer moving on only adds
  // room. The pick also reads the turn a cycle late, which differs only in
  // the cycle after an issue, when nothing is picked.
  logic [1:0] wanted_next;

  always_comb
    for (int h = 0; h < 2; h++)
      wanted_next[h] = bursts_more[h] && issue_pointer[h] - consume_pointer[h][10:5] <= 6'd15;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      request_wanted <= '0;
      request_pick   <= 1'b0;
    end else begin
      request_wanted <= wanted_next;
      request_pick   <= wanted_next[1] && (!wanted_next[0] || request_turn);
    end

  assign request_issue        = !request_pending && request_wanted != 2'b00 && !job_apply;
  // The hold setting is registered here, because the request goes back to
  // the unit that drives it.
  logic hold;

  always_ff @(posedge clk or posedge rst)
    if (rst) hold <= 1'b0;
    else     hold <= lane_hold;

  assign read_request_valid   = request_pending && !hold;
  assign read_request_address = {request_base, 5'd0};
  assign request_taken        = read_request_valid && read_request_ready;

  // A job start is applied a cycle later from registered values, and its
  // burst count is written a further cycle later.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      job_apply <= 1'b0;
      job_write <= 1'b0;
    end else begin
      job_apply <= job_start;
      job_write <= job_apply;
    end

  // A job of A bits from word offset a of its first burst takes
  // ceil((32 a + A) / 1,024) bursts, at most 314 for the largest block.
  always_ff @(posedge clk)
    if (job_start) begin
      job_apply_handset <= job_handset;
      job_apply_address <= job_address;
      job_reach         <= {job_tbs[18:5] + 14'(job_address[4:0]), job_tbs[4:0]};
    end

  always_ff @(posedge clk)
    if (job_apply)
      job_bursts <= job_reach[18:10] + 9'(|job_reach[9:0]);

  // Each handset's next burst address and bursts left are kept with one
  // write port. They are read at the pick and written back a cycle later,
  // one burst on. No request is picked while a job start is applied, so the
  // job's own write a cycle later never meets a write-back. The two entries
  // stay in flip-flops, because distributed RAM packs into six logic cells
  // for every 16 x 4 bits.
  (* ram_style = "logic" *)
  logic [27:0] burst_state [2];
  logic [27:0] burst_read;

  assign burst_read = burst_state[request_pick];

  always_ff @(posedge clk)
    if (job_write)
      burst_state[job_apply_handset] <= {job_apply_address[23:5], job_bursts};
    else if (request_issued)
      burst_state[request_handset] <= {request_base + 19'd1, request_bursts - 9'd1};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      request_pending <= 1'b0;
      request_handset <= 1'b0;
      request_base    <= '0;
      request_bursts  <= '0;
      request_turn    <= 1'b0;
      request_issued  <= 1'b0;
      tag_write       <= '0;
      bursts_more     <= '0;
      for (int h = 0; h < 2; h++)
        issue_pointer[h] <= '0;
    end else begin
      if (request_taken) begin
        request_pending <= 1'b0;
        tag_write       <= tag_write + 5'd1;
      end else if (request_issue) begin
        request_pending <= 1'b1;
        request_handset <= request_pick;
        request_base    <= burst_read[27:9];
        request_bursts  <= burst_read[8:0];
        request_turn    <= !request_pick;
      end

      // The next pick reads the write-back after the request was taken,
      // which is at least a cycle after its pick.
      request_issued <= request_issue;
      for (int h = 0; h < 2; h++) begin
        if (job_write && job_apply_handset == h[0])
          bursts_more[h] <= job_bursts != 9'd0;
        else if (request_issue && request_pick == h[0])
          bursts_more[h] <= burst_read[8:0] != 9'd1;
        if (request_issue && request_pick == h[0])
          issue_pointer[h] <= issue_pointer[h] + 6'd1;
      end
    end

  always_ff @(posedge clk)
    if (request_taken)
      tag[tag_write] <= request_handset;

  //============================================================================
  // Completions and buffer
  //============================================================================

  (* no_rw_check *)
  logic [31:0] buffer [1024];
  logic [10:0] fetch_pointer;
  logic        word_waiting, pointer_moved;
  logic        fetch;
  logic [31:0] fetched;
  logic [10:0] fetch_distance;

  // Completion words are registered with their handset before they are
  // written, which keeps the tag lookup apart from the pointer increment.
  logic        landed_valid;
  logic [31:0] landed_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tag_read           <= '0;
      landed_valid       <= 1'b0;
      completion_handset <= 1'b0;
    end else begin
      landed_valid <= read_data_valid;
      if (read_data_valid) begin
        completion_handset <= tag[tag_read];
        if (read_data_last)
          tag_read <= tag_read + 5'd1;
      end
    end

  always_ff @(posedge clk)
    landed_data <= read_data;

  // A pop moves the consume pointer a cycle later, which keeps the piece
  // decision out of the pointer's adder. The late pointer only delays room
  // for a request, and the handset is kept for at least two cycles after a
  // block's last pop.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      popped <= 1'b0;
      for (int h = 0; h < 2; h++) begin
        write_pointer[h]   <= '0;
        consume_pointer[h] <= '0;
      end
    end else begin
      popped <= pop;
      if (landed_valid)
        write_pointer[completion_handset] <= write_pointer[completion_handset] + 11'd1;
      if (popped)
        consume_pointer[handset] <= consume_pointer[handset] + 11'd1;
      if (job_apply)
        consume_pointer[job_apply_handset] <= {issue_pointer[job_apply_handset],
                                               job_apply_address[4:0]};
    end

  always_ff @(posedge clk)
    if (landed_valid)
      buffer[{completion_handset, write_pointer[completion_handset][8:0]}] <= landed_data;

  // A handset is urgent while a burst of it is outstanding and fewer than
  // 128 landed words are left ahead of segmentation. A job start that moves
  // the consume pointer past the write pointer counts as nothing landed.
  logic [10:0] landed_ahead [2];
  logic [1:0]  outstanding, running_low;

  always_comb
    for (int h = 0; h < 2; h++)
      running_low[h] = landed_ahead[h][10] || landed_ahead[h][10:7] == 4'd0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      outstanding <= '0;
      read_urgent <= 1'b0;
      for (int h = 0; h < 2; h++)
        landed_ahead[h] <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        landed_ahead[h] <= write_pointer[h] - consume_pointer[h];
        outstanding[h]  <= issue_pointer[h] != write_pointer[h][10:5];
      end
      read_urgent <= |(outstanding & running_low);
    end

  always_ff @(posedge clk)
    if (fetch)
      fetched <= buffer[{handset, fetch_pointer[8:0]}];

  //============================================================================
  // Segmentation context, one per handset
  //============================================================================

  // A handset's transport-block CRC and bit offset are saved at the end of
  // each block. A new job marks its handset fresh, so the next block starts
  // from a cleared CRC and offset zero instead of the saved context.
  (* ram_style = "logic" *)
  logic [28:0] saved_context [2];
  logic [28:0] context_read;
  logic [1:0]  fresh;

  logic [23:0] tb_state;
  // CRC bits leave from bits 23:8 of the code-block register, into which
  // its lower bits shift.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] cb_state;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk)
    if (block_done)
      saved_context[handset] <= {bit_offset, tb_state};

  assign context_read = saved_context[handset];

  always_ff @(posedge clk or posedge rst)
    if (rst)
      fresh <= '1;
    else begin
      if (block_done)
        fresh[handset] <= 1'b0;
      if (job_apply)
        fresh[job_apply_handset] <= 1'b1;
    end

  //============================================================================
  // Block set-up
  //============================================================================

  logic        bg2, crc_large, segmented, last;
  logic [8:0]  zc;
  logic [2:0]  set_index;
  logic [13:0] k_prime;
  logic [13:0] data_length, tb_crc_length, cb_crc_length;
  logic        data_any, data_wide;
  logic [4:0]  columns, columns_before_last;
  logic        settled, tables_ready;
  logic        tb_tables_valid, tb_tables_large, cb_tables_valid;
  logic        start_tb, start_cb, generating;

  assign block_ready = phase == IDLE;

  always_ff @(posedge clk)
    if (block_valid && block_ready) begin
      handset   <= block_handset;
      bg2       <= block_bg2;
      zc        <= block_zc;
      set_index <= block_set;
      crc_large <= block_crc_large;
      segmented <= block_segmented;
      last      <= block_last;
      k_prime   <= block_k_prime;
    end

  // A block carries K' bits less its own CRC and, when it is the last one,
  // less the transport-block CRC. The data flags are formed in the first
  // cycle of VECTORS, which therefore lasts at least two cycles.
  logic [5:0] crc_overhead;

  assign crc_overhead = {1'b0, segmented, segmented, 3'd0} +
                        (last ? {1'b0, crc_length[crc_large ? 0 : 1]} : 6'd0);

  always_ff @(posedge clk) begin
    if (phase == PREPARE) begin
      columns             <= bg2 ? 5'd10 : 5'd22;
      columns_before_last <= bg2 ? 5'd8 : 5'd20;
      data_length         <= k_prime - 14'(crc_overhead);
      tb_crc_length       <= last ? 14'(crc_length[crc_large ? 0 : 1]) : 14'd0;
      cb_crc_length       <= segmented ? 14'd24 : 14'd0;
    end
    if (phase == VECTORS) begin
      data_any  <= |data_length;
      data_wide <= |data_length[13:4];
    end
    settled <= phase == VECTORS;
  end

  // The exit from VECTORS is decided a cycle ahead from registers, so the
  // table state never reaches the phase and flag registers in the same
  // cycle. A CRC table write in that cycle holds the exit back.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      tables_ready <= 1'b0;
    else
      tables_ready <= phase == VECTORS && settled && !generating && !start_tb && !start_cb &&
                      !crc_changed;

  //============================================================================
  // CRC tables
  //============================================================================

  // One generator fills the tables of both engines, the code-block tables
  // first. It runs 16 single steps from each nibble n in bits 23:20 and
  // writes entry n of table k after 4 k + 4 steps. A fill takes 257 cycles.
  // Its first cycle writes an unknown value to entry 15 of table 3, which its
  // last cycle overwrites.
  logic [1:0]  poly_address;
  logic        generating_cb;
  logic [8:0]  generator_count;
  logic [23:0] generator_poly, generator, generator_source;
  logic        generator_reload;
  logic [3:0]  generator_nibble, generator_write, tb_entry_write, cb_entry_write;

  assign start_cb     = phase == VECTORS && !generating && !cb_tables_valid;
  assign start_tb     = phase == VECTORS && !generating && cb_tables_valid &&
                        (!tb_tables_valid || tb_tables_large != crc_large);
  assign poly_address = !cb_tables_valid ? 2'd2 : crc_large ? 2'd0 : 2'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tb_tables_valid <= 1'b0;
      tb_tables_large <= 1'b0;
      cb_tables_valid <= 1'b0;
    end else if (crc_changed) begin
      tb_tables_valid <= 1'b0;
      cb_tables_valid <= 1'b0;
    end else begin
      if (start_tb) begin
        tb_tables_valid <= 1'b1;
        tb_tables_large <= crc_large;
      end
      if (start_cb)
        cb_tables_valid <= 1'b1;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      generating      <= 1'b0;
      generator_count <= '0;
    end else if (start_tb || start_cb) begin
      generating      <= 1'b1;
      generator_count <= '1;
    end else if (generating) begin
      generating      <= generator_count != 9'h0FF;
      generator_count <= generator_count + 9'd1;
    end

  always_comb begin
    generator_reload = &generator_count[3:0];
    generator_nibble = generator_count[7:4] + 4'd1;
    generator_source = generator_reload ? {generator_nibble, 20'd0} : generator;
    for (int k = 0; k < 4; k++)
      generator_write[k] = generating && generator_count[3:0] == 4'(4 * k + 3);
    tb_entry_write = generating_cb ? 4'd0 : generator_write;
    cb_entry_write = generating_cb ? generator_write : 4'd0;
  end

  always_ff @(posedge clk) begin
    if (start_tb || start_cb) begin
      generating_cb  <= start_cb;
      generator_poly <= crc_poly[poly_address];
    end
    generator <= {generator_source[22:0], 1'b0} ^
                 (generator_source[23] ? generator_poly : 24'd0);
  end

  //============================================================================
  // Piece selection
  //============================================================================

  // A code block leaves as a stream of pieces of 16 bits, or of 1 bit where a
  // segment, a column or a 16-bit slot of the column has fewer bits left.
  // The flags below are registered copies of counter compares, which keeps
  // the counters' carry chains out of the piece decision.
  logic        wide, segment_any, fill_zero, spans, crossing, data_segment, crc_segment;
  logic        column_last_wide, column_last_one;
  logic        column_end, advance, armed;
  // The piece decision and its two terms are kept as nets of their own.
  // Synthesis would otherwise fold them into every flag that the decision
  // selects, which deepens those paths in the lane.
  (* keep *) logic source_ok, column_ok, fire;
  logic [4:0]  step;
  logic [15:0] piece;
  logic        take_fetched;

  logic        piece_valid, piece_wide, piece_column_end;
  logic [1:0]  piece_segment;
  logic [15:0] piece_data;
  logic [4:0]  piece_slot;
  logic [3:0]  piece_lane;

  // Window shifter, the largest shift first. The first stage clears the
  // data outside the data segment and the last one adds the CRC bits, so
  // every stage is one LUT a bit. CRC bits leave from the top of their
  // engine's register, which the engine shifts by stepping on them. The
  // register is one piece behind, so a CRC piece waits until the piece
  // before it has been stepped. The stages are kept apart in synthesis,
  // which would otherwise merge them into deeper logic.
  logic [46:0] window;
  (* keep *) logic [30:0] window_16;
  (* keep *) logic [22:0] window_8;
  (* keep *) logic [18:0] window_4;
  (* keep *) logic [16:0] window_2;
  (* keep *) logic [15:0] crc_piece;

  assign window    = {word0, word1[31:17]};
  assign window_16 = {31{data_segment}} & (bit_offset[4] ? window[30:0] : window[46:16]);
  assign window_8  = bit_offset[3] ? window_16[22:0] : window_16[30:8];
  assign window_4  = bit_offset[2] ? window_8[18:0]  : window_8[22:4];
  assign window_2  = bit_offset[1] ? window_4[16:0]  : window_4[18:2];
  assign crc_piece = segment == SEGMENT_TB_CRC ? tb_state[23:8] :
                     segment == SEGMENT_CB_CRC ? cb_state[23:8] : '0;
  assign piece     = (bit_offset[0] ? window_2[15:0] : window_2[16:1]) | crc_piece;

  // The first piece of a column may fire while the column before it is still
  // on its way to the info register, because its slot writes land after the
  // copy. A column of one or two pieces (Zc 2, 16 and 32) would end before
  // that copy and overwrite it, so for those sizes the overlap flag stays low.
  always_comb begin
    step = wide ? 5'd16 : 5'd1;

    source_ok  = data_segment ? valid0 && (!spans || valid1) : !(crc_segment && piece_valid);
    column_ok  = !fill_zero || !column_in_flight || (!info_valid && overlap);
    fire       = phase == RUN && segment_any && source_ok && column_ok;
    advance    = phase == RUN && !segment_any && !piece_valid;
    column_end = wide ? column_last_wide : column_last_one;
    pop        = armed && valid0 && (!spans || valid1) && column_ok;
  end

  //============================================================================
  // Word queue
  //============================================================================

  // The buffer's output register is the third entry of the queue.
  assign take_fetched = fetched_valid && (!valid1 || pop);
  assign fetch        = (phase == VECTORS || phase == RUN) && !fetched_valid && word_waiting &&
                        !pointer_moved;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid0        <= 1'b0;
      valid1        <= 1'b0;
      fetched_valid <= 1'b0;
    end else if (phase == PREPARE) begin
      valid0        <= 1'b0;
      valid1        <= 1'b0;
      fetched_valid <= 1'b0;
    end else begin
      if (pop) begin
        valid0 <= valid1 || fetched_valid;
        valid1 <= valid1 && fetched_valid;
      end else if (fetched_valid) begin
        valid0 <= 1'b1;
        valid1 <= valid0;
      end
      fetched_valid <= fetch || (fetched_valid && !take_fetched);
    end

  // Each word has one enable and one source. The second word also takes
  // the output register when it is left empty, which does no harm.
  always_ff @(posedge clk) begin
    if (pop || (fetched_valid && !valid0))
      word0 <= valid1 ? word1 : fetched;
    if (take_fetched)
      word1 <= fetched;
  end

  // The waiting flag lags the pointers by a cycle. A fetch is followed by a
  // cycle with the output register full, and the first cycle after a move of
  // the pointer is skipped, so the flag is never used stale.
  assign fetch_distance = write_pointer[handset] - fetch_pointer;

  always_ff @(posedge clk) begin
    if (phase == PREPARE)
      fetch_pointer <= consume_pointer[handset];
    else if (fetch)
      fetch_pointer <= fetch_pointer + 11'd1;
    pointer_moved <= phase == PREPARE;
    word_waiting  <= fetch_distance != 11'd0 && !fetch_distance[10];
  end

  //============================================================================
  // Segments and columns
  //============================================================================

  // The length and flags of the segment that follows the present one are
  // held in registers. Every flag's value after a fired piece is formed from
  // the present counters alone, and the piece decision only selects it.
  // The filler segment has no length of its own. It runs to the end of the
  // block's last column.
  logic [13:0] upcoming_length;
  logic        upcoming_any, upcoming_wide;
  logic        tb_crc_any, tb_crc_wide, cb_crc_any, cb_crc_wide;
  logic        fill_segment, last_column, block_full;
  logic [4:0]  columns_built;
  logic        zc_wide, zc_16, column_short;
  logic        segment_wide, column_wide, lane_zero;

  logic        fired_any, fired_segment_wide, fired_column_wide, fired_lane_zero;
  logic        fired_last_wide, fired_last_one;
  logic [4:0]  fired_offset;

  logic        fired_wide, fired_spans, fired_crossing;
  logic        offset_beyond, offset_top, offset_last;
  logic        held_segment_any, held_segment_wide, held_column_wide, held_lane_zero;
  logic        held_wide, held_spans, held_crossing;

  logic [13:0] segment_left_next;
  logic [8:0]  fill_next, column_left_next;
  logic [4:0]  bit_offset_next;

  always_ff @(posedge clk)
    if (phase == PREPARE) begin
      zc_wide      <= |zc[8:4];
      zc_16        <= zc == 9'd16;
      column_short <= zc == 9'd2 || zc == 9'd16 || zc == 9'd32;
      tb_crc_any   <= last && |crc_length[crc_large ? 0 : 1];
      tb_crc_wide  <= last && crc_length[crc_large ? 0 : 1][4];
      cb_crc_any   <= segmented;
      cb_crc_wide  <= segmented;
    end

  always_ff @(posedge clk)
    if (phase == VECTORS) begin
      columns_built <= '0;
      last_column   <= 1'b0;
      block_full    <= 1'b0;
    end else if (fire && column_end) begin
      columns_built <= columns_built + 5'd1;
      last_column   <= columns_built == columns_before_last;
      block_full    <= last_column;
    end

  always_comb begin
    if (fill_segment) begin
      fired_any          = !(column_end && last_column);
      fired_segment_wide = 1'b1;
    end else begin
      fired_any          = wide ? segment_left != 14'd16 : segment_left != 14'd1;
      fired_segment_wide = |segment_left[13:5] || (!wide && segment_left[4] && |segment_left[3:0]);
    end
    if (column_end) begin
      fired_column_wide = zc_wide;
      fired_lane_zero   = 1'b1;
      fired_last_wide   = zc_16;
      fired_last_one    = 1'b0;
    end else begin
      fired_column_wide = |column_left[8:5] || (!wide && column_left[4] && |column_left[3:0]);
      fired_lane_zero   = wide || fill[3:0] == 4'd15;
      fired_last_wide   = wide ? column_left == 9'd32 : column_left == 9'd17;
      fired_last_one    = !wide && column_left == 9'd2;
    end

    // The offset's flags after the piece are formed without the adder.
    if (!data_segment) begin
      fired_offset  = bit_offset;
      offset_beyond = bit_offset[4] && |bit_offset[3:0];
      offset_top    = bit_offset[4];
      offset_last   = &bit_offset;
    end else if (wide) begin
      fired_offset  = {!bit_offset[4], bit_offset[3:0]};
      offset_beyond = !bit_offset[4] && |bit_offset[3:0];
      offset_top    = !bit_offset[4];
      offset_last   = !bit_offset[4] && &bit_offset[3:0];
    end else begin
      fired_offset  = bit_offset + 5'd1;
      offset_beyond = bit_offset[4] && !(&bit_offset[3:0]);
      offset_top    = bit_offset[4] ^ &bit_offset[3:0];
      offset_last   = bit_offset == 5'd30;
    end

    fired_wide     = fired_lane_zero && fired_segment_wide && fired_column_wide;
    fired_spans    = fired_wide && offset_beyond;
    fired_crossing = fired_wide ? offset_top : offset_last;
  end

  // Flags when no piece fires. A flag that holds keeps the combinations
  // made from it, and a new segment or block forms them from registers.
  logic bit_offset_beyond;
  logic vector_wide, advance_wide;

  assign bit_offset_beyond = bit_offset[4] && |bit_offset[3:0];
  assign vector_wide       = data_wide && zc_wide;
  assign advance_wide      = lane_zero && upcoming_wide && column_wide;

  always_comb begin
    held_segment_any  = segment_any;
    held_segment_wide = segment_wide;
    held_column_wide  = column_wide;
    held_lane_zero    = lane_zero;
    held_wide         = wide;
    held_spans        = spans;
    held_crossing     = crossing;
    if (phase == VECTORS) begin
      held_segment_any  = data_any;
      held_segment_wide = data_wide;
      held_column_wide  = zc_wide;
      held_lane_zero    = 1'b1;
      held_wide         = vector_wide;
      held_spans        = vector_wide && bit_offset_beyond;
      held_crossing     = vector_wide ? bit_offset[4] : &bit_offset;
    end else if (advance) begin
      held_segment_any  = segment == SEGMENT_CB_CRC ? !block_full : upcoming_any;
      held_segment_wide = upcoming_wide;
      held_wide         = advance_wide;
      held_spans        = advance_wide && bit_offset_beyond;
      held_crossing     = advance_wide ? bit_offset[4] : &bit_offset;
    end
  end

  always_comb begin
    segment_left_next = segment_left;
    fill_next         = fill;
    column_left_next  = column_left;
    bit_offset_next   = bit_offset;

    if (phase == PREPARE)
      bit_offset_next = fresh[handset] ? 5'd0 : context_read[28:24];

    if (phase == VECTORS) begin
      segment_left_next = data_length;
      fill_next         = '0;
      column_left_next  = zc;
    end else if (fire) begin
      segment_left_next = segment_left - 14'(step);
      fill_next         = column_end ? '0 : fill + 9'(step);
      column_left_next  = column_end ? zc : column_left - 9'(step);
      bit_offset_next   = fired_offset;
    end else if (advance)
      segment_left_next = upcoming_length;
  end

  always_ff @(posedge clk)
    if (phase == VECTORS) begin
      upcoming_length <= tb_crc_length;
      upcoming_any    <= tb_crc_any;
      upcoming_wide   <= tb_crc_wide;
    end else if (advance)
      case (segment)
        SEGMENT_DATA: begin
          upcoming_length <= cb_crc_length;
          upcoming_any    <= cb_crc_any;
          upcoming_wide   <= cb_crc_wide;
        end
        // The filler segment is wide up to the block's end, and it is
        // empty when the block is full at its start.
        SEGMENT_TB_CRC: begin
          upcoming_length <= '0;
          upcoming_any    <= 1'b1;
          upcoming_wide   <= 1'b1;
        end
        default: begin
          upcoming_length <= '0;
          upcoming_any    <= 1'b0;
          upcoming_wide   <= 1'b0;
        end
      endcase

  // A pop needs a fired piece that crosses out of the first word of the data
  // segment. Those terms are registered ahead as one flag, so the enables
  // of the word queue take two levels of logic.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      armed <= 1'b0;
    else
      armed <= (phase == VECTORS && tables_ready && held_segment_any && held_crossing) ||
               (phase == RUN && !advance && data_segment &&
                (fire ? fired_any && fired_crossing : segment_any && crossing));

  // A wide piece spans into the second word when it starts past bit 16, and
  // the piece crosses out of the first word when it ends at its last bit.
  // Both are don't-care until the first piece of a block, because the offset
  // that a block start loads is used only from then on.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      segment_left     <= '0;
      fill             <= '0;
      column_left      <= '0;
      bit_offset       <= '0;
      segment_any      <= 1'b0;
      segment_wide     <= 1'b0;
      column_wide      <= 1'b0;
      lane_zero        <= 1'b1;
      wide             <= 1'b0;
      fill_zero        <= 1'b1;
      column_last_wide <= 1'b0;
      column_last_one  <= 1'b0;
      spans            <= 1'b0;
      crossing         <= 1'b0;
    end else begin
      segment_left <= segment_left_next;
      fill         <= fill_next;
      column_left  <= column_left_next;
      bit_offset   <= bit_offset_next;
      if (fire) begin
        segment_any      <= fired_any;
        segment_wide     <= fired_segment_wide;
        column_wide      <= fired_column_wide;
        lane_zero        <= fired_lane_zero;
        wide             <= fired_wide;
        fill_zero        <= column_end;
        column_last_wide <= fired_last_wide;
        column_last_one  <= fired_last_one;
        spans            <= fired_spans;
        crossing         <= fired_crossing;
      end else begin
        segment_any  <= held_segment_any;
        segment_wide <= held_segment_wide;
        column_wide  <= held_column_wide;
        lane_zero    <= held_lane_zero;
        wide         <= held_wide;
        spans        <= held_spans;
        crossing     <= held_crossing;
        if (phase == VECTORS) begin
          fill_zero        <= 1'b1;
          column_last_wide <= zc_16;
          column_last_one  <= 1'b0;
        end
      end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase            <= IDLE;
      segment          <= SEGMENT_DATA;
      data_segment     <= 1'b1;
      crc_segment      <= 1'b0;
      fill_segment     <= 1'b0;
      column_in_flight <= 1'b0;
      started          <= 1'b0;
      overlap          <= 1'b0;
      start_pending    <= 1'b0;
      block_done       <= 1'b0;
      preparing        <= 1'b0;
    end else begin
      block_done <= 1'b0;
      preparing  <= phase == IDLE && block_valid;

      if (start_valid && start_ready) begin
        start_pending <= 1'b0;
        started       <= 1'b1;
        overlap       <= !column_short;
      end

      if (copy_pending && !info_valid && started)
        column_in_flight <= 1'b0;

      case (phase)
        IDLE:
          if (block_valid)
            phase <= PREPARE;

        PREPARE:
          phase <= VECTORS;

        VECTORS:
          if (tables_ready) begin
            phase         <= RUN;
            segment       <= SEGMENT_DATA;
            data_segment  <= 1'b1;
            crc_segment   <= 1'b0;
            fill_segment  <= 1'b0;
            started       <= 1'b0;
            overlap       <= 1'b0;
            start_pending <= 1'b1;
          end

        RUN:
          if (fire && column_end)
            column_in_flight <= 1'b1;
          else if (advance) begin
            segment      <= segment + 2'd1;
            data_segment <= 1'b0;
            crc_segment  <= segment != SEGMENT_CB_CRC;
            fill_segment <= segment == SEGMENT_CB_CRC;
            if (segment == SEGMENT_FILL)
              phase <= FINISH;
          end

        FINISH:
          if (columns_taken == columns && !info_valid && !column_in_flight) begin
            phase      <= IDLE;
            block_done <= 1'b1;
          end

        default:
          phase <= IDLE;
      endcase
    end

  //============================================================================
  // CRC engines
  //============================================================================

  always_ff @(posedge clk or posedge rst)
    if (rst)
      piece_valid <= 1'b0;
    else
      piece_valid <= fire;

  // The CRC engines load with piece_wide low.
  always_ff @(posedge clk)
    if (phase == IDLE && block_valid)
      piece_wide <= 1'b0;
    else if (fire)
      piece_wide <= wide;

  always_ff @(posedge clk)
    if (fire) begin
      piece_data       <= piece;
      piece_segment    <= segment;
      piece_slot       <= fill[8:4];
      piece_lane       <= fill[3:0];
      piece_column_end <= column_end;
    end

  lane_crc tb_crc_engine (
    .clk,
    .entry_write   (tb_entry_write),
    .entry_address (generator_count[7:4]),
    .entry         (generator),
    .clear (preparing && fresh[handset]),
    .load  (preparing && !fresh[handset]),
    .value (context_read[23:0]),
    .step  (piece_valid && (piece_segment == SEGMENT_DATA || piece_segment == SEGMENT_TB_CRC)),
    .wide  (piece_wide),
    .data  (piece_data),
    .state (tb_state)
  );

  lane_crc cb_crc_engine (
    .clk,
    .entry_write   (cb_entry_write),
    .entry_address (generator_count[7:4]),
    .entry         (generator),
    .clear (preparing),
    .load  (1'b0),
    .value ('0),
    .step  (piece_valid && piece_segment != SEGMENT_FILL),
    .wide  (piece_wide),
    .data  (piece_data),
    .state (cb_state)
  );

  //============================================================================
  // Column builder
  //============================================================================

  // Column bit k sits in bit k mod 16 of slot k / 16. A slot is rewritten
  // whole on every piece from the assembler, so slots need no clearing
  // between columns, only between blocks of different size. The merged slot
  // is registered before it fans out to the 24 slots.
  logic [15:0] slot [24];
  logic [15:0] assembler, merged, merged_held;
  logic [4:0]  slot_held;
  logic        write_held, end_held;

  always_comb
    for (int i = 0; i < 16; i++)
      merged[i] = piece_wide ? piece_data[15 - i]
                             : (4'(i) == piece_lane ? piece_data[15] : assembler[i]);

  always_ff @(posedge clk)
    if (phase == PREPARE)
      assembler <= '0;
    else if (piece_valid)
      assembler <= piece_wide || piece_lane == 4'd15 || piece_column_end ? '0 : merged;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      write_held <= 1'b0;
    else
      write_held <= piece_valid;

  always_ff @(posedge clk) begin
    merged_held <= merged;
    slot_held   <= piece_slot;
    end_held    <= piece_column_end;
  end

  always_ff @(posedge clk)
    if (phase == PREPARE) begin
      for (int s = 0; s < 24; s++)
        slot[s] <= '0;
    end else if (write_held)
      slot[slot_held] <= merged_held;

  //============================================================================
  // Encoder ports
  //============================================================================

  assign start_valid = start_pending;
  assign start_bg2   = bg2;
  assign start_zc    = zc;
  assign start_set   = set_index;

  assign block_done_handset = handset;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      info_valid    <= 1'b0;
      copy_pending  <= 1'b0;
      columns_taken <= '0;
    end else begin
      if (phase == PREPARE)
        columns_taken <= '0;
      else if (info_valid && info_ready)
        columns_taken <= columns_taken + 5'd1;

      if (copy_pending && !info_valid && started) begin
        info_valid   <= 1'b1;
        copy_pending <= 1'b0;
      end else if (info_valid && info_ready)
        info_valid <= 1'b0;

      if (write_held && end_held)
        copy_pending <= 1'b1;
    end

  always_ff @(posedge clk)
    if (copy_pending && !info_valid && started)
      for (int s = 0; s < 24; s++)
        info_data[16 * s +: 16] <= slot[s];

endmodule
