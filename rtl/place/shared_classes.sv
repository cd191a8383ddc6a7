//------------------------------------------------------------------------------
// shared_classes.sv : class words to groups with take and send masks
//------------------------------------------------------------------------------

module shared_classes
  import ulsch_pkg::*;
  import shared_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // Merge start; the context is valid from the cycle after it
  input  logic              start,
  input  merge_t            merge,

  input  logic              class_valid,
  input  logic [35:0]       class_word,
  input  logic [3:0]        class_count,
  input  logic              class_last,
  output logic              class_ready,

  // Carriers of a slot's first frame, from the set-up table
  output logic [3:0]        carriers_index,
  input  logic [12:0]       carriers_initial,

  output logic              group_valid,
  output group_t            group,
  output merge_t            group_merge,
  output head_t             group_head,
  output logic [SOURCES-1:0][5:0] group_use,
  output logic [SOURCES-1:0][5:0] group_use_next,
  input  logic              group_take
);

  //============================================================================
  // Pipeline: a stage moves when it or a stage after it is empty, or the
  // output has a free spare, so a waiting group lets the stages behind it
  // fill. The spare keeps the window stage's take off these enables.
  //============================================================================

  logic [5:1] valid, move;
  logic       spare_valid, emit_room;

  // Copies of the stage flags for the emit, kept apart from the stage enables
  // so the emit does not wait for their fanout
  (* keep *) logic [5:1] valid_copy;
  (* keep *) logic       spare_copy;

  assign emit_room = !spare_copy || !(&valid_copy);

  assign move[5] = !spare_valid || !valid[5];
  assign move[4] = !spare_valid || !valid[5] || !valid[4];
  assign move[3] = !spare_valid || !valid[5] || !valid[4] || !valid[3];
  assign move[2] = !spare_valid || !valid[5] || !valid[4] || !valid[3] || !valid[2];
  assign move[1] = !spare_valid || !valid[5] || !valid[4] || !valid[3] || !valid[2] || !valid[1];

  //============================================================================
  // Squeeze: class words without their class-none REs
  //============================================================================

  // A PTRS RE has class none and is not sent, so it must not take a place in
  // a group. Each bus word loses its class-none REs and the rest is packed
  // into full words of 12, as the regrouping needs every word but a frame's
  // last to be full. A full word is held back until the frame's next RE
  // arrives, so the last word is never empty.
  typedef struct packed {
    logic [35:0] word;
    logic [3:0]  count;
    logic        last;
  } word_t;

  logic             accept, class_room, flush;
  logic             bus_valid, squeeze_valid, packed_valid, squeezed_valid;
  word_t            squeezed;
  logic [35:0]      bus_word;
  logic             bus_last;
  logic [11:0][2:0] squeeze_class, packed_class, fill_word;
  logic [11:0][3:0] squeeze_shift;
  logic [3:0]       squeeze_sent, packed_sent, fill;
  logic [3:0]       packed_less;
  logic             squeeze_last, packed_last;
  logic [11:0]      bus_skipped;

  // Bus word registered with its class-none REs and those past the count,
  // then the shift of every RE that is sent
  always_ff @(posedge clk)
    if (accept) begin
      logic [11:0] counted;
      counted = ~(12'hfff << class_count);
      bus_word <= class_word;
      bus_last <= class_last;
      for (int k = 0; k < 12; k++) bus_skipped[k] <= !counted[k] || class_word[3 * k +: 3] == 3'(CLASS_NONE);
    end

  always_ff @(posedge clk)
    if (!flush) begin
      begin
        logic [11:0]      skipped;
        logic [5:0][1:0]  pair;
        logic [2:0][2:0]  quad;
        logic [11:0][3:0] below;
        skipped = bus_skipped;
        // Skipped REs below each RE from sums of pairs and quads
        for (int j = 0; j < 6; j++) pair[j] = 2'(skipped[2 * j]) + 2'(skipped[2 * j + 1]);
        for (int q = 0; q < 3; q++) quad[q] = 3'(pair[2 * q]) + 3'(pair[2 * q + 1]);
        for (int k = 0; k < 12; k++) begin
          below[k] = k >= 8 ? 4'(quad[0]) + 4'(quad[1]) : k >= 4 ? 4'(quad[0]) : 4'd0;
          if (k % 4 >= 2) below[k] = below[k] + 4'(pair[k / 2 - (k % 4) / 2]);
          if (k % 2 == 1) below[k] = below[k] + 4'(skipped[k - 1]);
        end
        for (int k = 0; k < 12; k++) begin
          squeeze_class[k] <= bus_word[3 * k +: 3];
          squeeze_shift[k] <= skipped[k] ? 4'd0 : below[k];
        end
        squeeze_sent <= 4'd12 - 4'(quad[0]) - 4'(quad[1]) - 4'(quad[2]);
        squeeze_last <= bus_last;
      end
    end

  // Each sent RE moves down by its shift, one bit of it per level from the
  // lowest, so no two REs meet at a level
  always_ff @(posedge clk)
    if (!flush) begin
      logic [11:0][6:0] node, next;
      for (int k = 0; k < 12; k++) node[k] = {squeeze_class[k], squeeze_shift[k]};
      for (int t = 0; t < 4; t++) begin
        for (int k = 0; k < 12; k++)
          if (k + (1 << t) < 12 && node[k + (1 << t)][t]) next[k] = node[k + (1 << t)];
          else if (node[k][t])                            next[k] = '0;
          else                                            next[k] = node[k];
        node = next;
      end
      for (int k = 0; k < 12; k++) packed_class[k] <= node[k][6:4];
      packed_sent <= squeeze_sent;
      packed_less <= squeeze_sent - 4'd12;
      packed_last <= squeeze_last;
    end

  // Packing into full words: the REs held fill the word from the start and
  // the new ones follow, turned by the fill so their overflow is the next
  // word's start
  logic [11:0][2:0] turned, joined;
  logic [11:0]      held_mask;
  logic [4:0]       total;
  logic [3:0]       total_less;
  logic             over, flush_next;

  function automatic logic [11:0][2:0] turn(input logic [11:0][2:0] word, input logic [3:0] by);
    logic [11:0][2:0] level, next;
    level = word;
    for (int t = 0; t < 4; t++) begin
      for (int k = 0; k < 12; k++) next[k] = by[t] ? level[(k + 12 - ((1 << t) % 12)) % 12] : level[k];
      level = next;
    end
    return level;
  endfunction

  assign turned = turn(packed_class, fill == 4'd12 ? 4'd0 : fill);

  always_comb
    for (int k = 0; k < 12; k++) joined[k] = held_mask[k] ? fill_word[k] : turned[k];

  // Both sums are formed beside each other and the overflow is a bit test
  // of the first, so the fill loop holds one carry chain and one select
  assign held_mask  = ~(12'hfff << fill);
  assign flush_next = !flush && packed_valid && over && packed_last;
  assign total      = 5'(fill) + 5'(packed_sent);
  assign total_less = fill + packed_less;
  assign over       = total[4] || (total[3] && total[2] && (total[1] || total[0]));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bus_valid      <= 1'b0;
      squeeze_valid  <= 1'b0;
      packed_valid   <= 1'b0;
      squeezed_valid <= 1'b0;
      fill           <= '0;
      flush          <= 1'b0;
    end else begin
      squeezed_valid <= 1'b0;
      if (flush) begin
        squeezed_valid <= 1'b1;
        fill           <= '0;
        flush          <= 1'b0;
      end else begin
        bus_valid     <= accept;
        squeeze_valid <= bus_valid;
        packed_valid  <= squeeze_valid;
        if (packed_valid) begin
          if (over) begin
            squeezed_valid <= 1'b1;
            fill           <= total_less;
            flush          <= packed_last;
          end else begin
            squeezed_valid <= packed_last;
            fill           <= packed_last ? 4'd0 : 4'(total);
          end
        end
      end
    end

  // A flushed word is the held REs alone, which the joined word holds
  // below the fill. Held REs stay in place unless the word overflows.
  always_ff @(posedge clk) begin
    if (flush || packed_valid) begin
      squeezed.word  <= joined;
      squeezed.count <= flush ? fill : over ? 4'd12 : 4'(total);
      squeezed.last  <= flush || (!over && packed_last);
    end
    for (int k = 0; k < 12; k++)
      if (!flush && packed_valid && (over || !held_mask[k])) fill_word[k] <= turned[k];
  end

  //============================================================================
  // Regrouping into groups of 12, 8 or 6 REs
  //============================================================================

  // The queue takes a frame's words at the pace of the bus while the window
  // stage waits, so the next frame starts, and asks for its lines, on time
  word_t      words [16];
  logic [3:0] word_write, word_read;
  logic [4:0] words_queued;
  word_t      next_word;
  logic       word_valid, word_load;

  merge_t     contexts [16];
  logic [3:0] context_write, context_read;
  logic       started, take, first_take;
  merge_t     next_context;
  logic       context_valid, context_load;

  (* keep *) logic [4:0] queued_more, queued_less;

  assign queued_more = words_queued + 5'd1;
  assign queued_less = words_queued - 5'd1;

  // Words are taken whenever the queue has room, so the bus never waits
  // for a frame's decisions, and the regrouping pairs each frame's first
  // word with the next context
  assign class_ready = class_room;
  assign accept      = class_valid && class_room;

  // Both queues keep their head in a register; an entry that finds its queue
  // empty goes straight to the head and is passed over in the queue. The
  // free entry at each write pointer is written in every cycle, so the
  // writes wait for no enable.
  logic word_empty, context_empty, word_advance, context_advance;

  assign word_empty      = word_write == word_read;
  assign context_empty   = context_write == context_read;
  assign word_load       = !word_valid || take;
  assign word_advance    = word_load && (!word_empty || squeezed_valid);
  assign context_load    = !context_valid || first_take;
  assign context_advance = context_load && (!context_empty || started);

  always_ff @(posedge clk) begin
    words[word_write]       <= squeezed;
    contexts[context_write] <= merge;
  end

  always_ff @(posedge clk) begin
    if (word_load)    next_word    <= word_empty ? squeezed : words[word_read];
    if (context_load) next_context <= context_empty ? merge : contexts[context_read];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      started       <= 1'b0;
      word_write    <= '0;
      word_read     <= '0;
      word_valid    <= 1'b0;
      words_queued  <= '0;
      class_room    <= 1'b0;
      context_write <= '0;
      context_read  <= '0;
      context_valid <= 1'b0;
    end else begin
      started <= start;
      if (squeezed_valid) word_write <= word_write + 4'd1;
      if (word_load) word_valid <= !word_empty || squeezed_valid;
      if (word_advance) word_read <= word_read + 4'd1;
      // The room is registered and counts every word in the squeeze as
      // queued, one word for a bus word accepted meanwhile and one for a
      // frame's flush. It is closed in the flush cycle, as the squeeze
      // stands still then.
      if (squeezed_valid && !take)      words_queued <= queued_more;
      else if (!squeezed_valid && take) words_queued <= queued_less;
      class_room <= 5'(words_queued) + 5'(bus_valid) + 5'(squeeze_valid) + 5'(packed_valid)
                         + 5'(squeezed_valid) + 5'(flush) < 5'd12 && !flush_next;
      if (started) context_write <= context_write + 4'd1;
      if (context_load) context_valid <= !context_empty || started;
      if (context_advance) context_read <= context_read + 4'd1;
    end

  //============================================================================
  // Regrouping into groups of 12, 8 or 6 REs
  //============================================================================

  // Two class words in a circle of 24 REs. Words before the last are full,
  // so every group starts at a multiple of its own size. A frame's first
  // word waits until the frame before has left.
  merge_t           frame;
  logic [1:0][35:0] held;
  logic             write_slot, between;
  logic [4:0]       read_at, level;
  logic             got_last, first_pending;
  logic             level_full, level_some, level_room;
  logic [3:0]       per_word;
  logic             emit, final_group;
  logic [4:0]       short_of, after_emit, with_word, after_both;
  (* keep *) logic [2:0] flags_with_word, flags_after_emit, flags_after_both;

  // Compares with constants by table, so they stay in LUTs where a compare
  // would take a carry chain
  function automatic logic [2:0] level_flags(input logic [4:0] value, input logic [3:0] size);
    logic [31:0] from_six, from_eight, from_twelve, to_twelve;
    from_six    = 32'hFFFF_FFC0;
    from_eight  = 32'hFFFF_FF00;
    from_twelve = 32'hFFFF_F000;
    to_twelve   = 32'h0000_1FFF;
    return {size == 4'd6 ? from_six[value] : size == 4'd8 ? from_eight[value] : from_twelve[value],
            value != '0, to_twelve[value]};
  endfunction

  assign short_of    = level - 5'(per_word);
  assign emit        = (level_full || (got_last && level_some)) && emit_room;
  assign final_group = got_last && !(level_full && short_of != '0);
  assign first_take  = word_valid && between && context_valid;
  assign take        = first_take || (word_valid && !between && !got_last && level_room);

  assign after_emit = level_full ? short_of : 5'd0;
  assign with_word  = level + 5'(next_word.count);
  assign after_both = after_emit + 5'(next_word.count);

  // The flags of each outcome are kept as nets, so the emit and take only
  // select
  assign flags_with_word  = level_flags(with_word, per_word);
  assign flags_after_emit = level_flags(after_emit, per_word);
  assign flags_after_both = level_flags(after_both, per_word);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame         <= '0;
      per_word      <= 4'd12;
      write_slot    <= 1'b0;
      between       <= 1'b1;
      read_at       <= '0;
      level         <= '0;
      {level_full, level_some, level_room} <= 3'b001;
      got_last      <= 1'b0;
      first_pending <= 1'b0;
    end else if (first_take) begin
      frame         <= next_context;
      per_word      <= res_per_word(next_context.qm_code);
      write_slot    <= 1'b1;
      between       <= 1'b0;
      read_at       <= '0;
      level         <= 5'(next_word.count);
      {level_full, level_some, level_room} <= level_flags(5'(next_word.count), res_per_word(next_context.qm_code));
      got_last      <= next_word.last;
      first_pending <= 1'b1;
    end else begin
      case ({emit, take})
        2'b01: begin
          level <= with_word;
          {level_full, level_some, level_room} <= flags_with_word;
        end
        2'b10: begin
          level <= after_emit;
          {level_full, level_some, level_room} <= flags_after_emit;
        end
        2'b11: begin
          level <= after_both;
          {level_full, level_some, level_room} <= flags_after_both;
        end
        default: ;
      endcase
      if (take) begin
        write_slot <= !write_slot;
        if (next_word.last) got_last <= 1'b1;
      end
      if (emit) begin
        logic [4:0] next_at;
        next_at       = read_at + 5'(per_word);
        read_at       <= next_at >= 5'd24 ? next_at - 5'd24 : next_at;
        first_pending <= 1'b0;
        if (final_group) begin
          got_last <= 1'b0;
          between  <= 1'b1;
        end
      end
    end

  always_ff @(posedge clk)
    if (take) held[first_take ? 1'b0 : write_slot] <= next_word.word;

  //============================================================================
  // Stage 1: group codes and reserved REs
  //============================================================================

  merge_t           s1_merge;
  logic [11:0][2:0] s1_class;
  logic [11:0]      s1_reserved;
  logic [3:0]       s1_count;
  logic             s1_first, s1_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid      <= '0;
      valid_copy <= '0;
    end else
      for (int k = 1; k <= 5; k++)
        if (move[k]) begin
          valid[k]      <= k == 1 ? emit : valid[k - 1];
          valid_copy[k] <= k == 1 ? emit : valid[k - 1];
        end

  always_ff @(posedge clk)
    if (move[1]) begin
      logic [23:0][2:0] circle;
      logic [3:0]       count;
      logic [2:0]       code;
      circle = {held[1], held[0]};
      count = level_full ? per_word : level[3:0];
      for (int k = 0; k < 12; k++) begin
        code = 3'(CLASS_NONE);
        if (4'(k) < count)
          case (read_at)
            5'd6:    code = circle[(k + 6) % 24];
            5'd8:    code = circle[(k + 8) % 24];
            5'd12:   code = circle[(k + 12) % 24];
            5'd16:   code = circle[(k + 16) % 24];
            5'd18:   code = circle[(k + 18) % 24];
            default: code = circle[k];
          endcase
        s1_class[k]    <= code;
        s1_reserved[k] <= code == 3'(CLASS_RESERVED_DATA) || code == 3'(CLASS_RESERVED_CSI2);
      end
      s1_count <= count;
      s1_first <= first_pending;
      s1_last  <= final_group;
      s1_merge <= frame;
    end

  //============================================================================
  // Stages 2 and 3: ranks of the reserved REs for the ACK carriers
  //============================================================================

  // Counts of the first four and eight REs, then each rank adds the REs of
  // its own quarter, so no carry runs from RE to RE
  merge_t           s2_merge, s3_merge;
  logic [11:0][2:0] s2_class, s3_class;
  logic [11:0]      s2_reserved;
  logic [3:0]       s2_count, s3_count;
  logic             s2_first, s2_last, s3_first, s3_last;
  logic [2:0]       s2_four;
  logic [3:0]       s2_eight;
  logic [11:0][3:0] s3_rank;
  logic [3:0]       s3_reserved;
  // REs of each source in the group, before the ACK carriers
  logic [SOURCES-1:0][3:0] s3_taken;

  always_ff @(posedge clk)
    if (move[2]) begin
      s2_four     <= 3'($countones(s1_reserved[3:0]));
      s2_eight    <= 4'($countones(s1_reserved[7:0]));
      s2_reserved <= s1_reserved;
      s2_class    <= s1_class;
      s2_count    <= s1_count;
      s2_first    <= s1_first;
      s2_last     <= s1_last;
      s2_merge    <= s1_merge;
    end

  logic [SOURCES-1:0][3:0] taken;

  always_comb begin
    taken = '0;
    for (int k = 0; k < 12; k++) begin
      taken[DATA] += 4'(s2_class[k] == 3'(CLASS_DATA) || s2_class[k] == 3'(CLASS_RESERVED_DATA));
      taken[ACK]  += 4'(s2_class[k] == 3'(CLASS_ACK));
      taken[CSI1] += 4'(s2_class[k] == 3'(CLASS_CSI1));
      taken[CSI2] += 4'(s2_class[k] == 3'(CLASS_CSI2) || s2_class[k] == 3'(CLASS_RESERVED_CSI2));
    end
  end

  always_ff @(posedge clk)
    if (move[3]) begin
      for (int k = 0; k < 12; k++) begin
        logic [3:0] base;
        logic [3:0] local_mask;
        base       = k >= 8 ? s2_eight : k >= 4 ? {1'b0, s2_four} : 4'd0;
        local_mask = 4'(s2_reserved[(k / 4) * 4 +: 4] & ((4'd1 << (k % 4)) - 4'd1));
        s3_rank[k] <= base + 4'($countones(local_mask));
      end
      s3_reserved <= s2_eight + 4'($countones(s2_reserved[11:8]));
      s3_taken    <= taken;
      s3_class    <= s2_class;
      s3_count    <= s2_count;
      s3_first    <= s2_first;
      s3_last     <= s2_last;
      s3_merge    <= s2_merge;
    end

  //============================================================================
  // Stage 4: resolution against the carriers left in the slot
  //============================================================================

  // Carriers left of each handset's slot, kept between its frames
  logic [12:0] saved [8];
  logic [12:0] carriers, initial_carriers, carriers_left;
  logic [13:0] carriers_after, spare;
  logic        many;

  // The carriers a frame starts with are read a stage ahead
  logic [13:0] initial_spare;

  assign carriers_index = {s2_merge.handset, s2_merge.slot[0]};

  always_ff @(posedge clk)
    if (move[3]) begin
      initial_carriers <= s2_merge.first_of_slot ? carriers_initial : saved[s2_merge.handset];
      initial_spare    <= {1'b0, s2_merge.first_of_slot ? carriers_initial : saved[s2_merge.handset]} - 14'd12;
    end

  // Carriers beyond a whole group are kept as a flag, so the resolution
  // reads no comparison; the spare count stops once negative
  assign many = !spare[13];

  // The first group of a frame resolves against the carriers it brings
  logic [12:0] use_carriers;
  logic        use_many;

  assign use_carriers   = s3_first ? initial_carriers : carriers;
  assign use_many       = s3_first ? !initial_spare[13] : many;
  assign carriers_after = {1'b0, use_carriers} - {10'h000, s3_reserved};
  assign carriers_left  = carriers_after[13] ? '0 : carriers_after[12:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      carriers <= '0;
      spare    <= '0;
    end else if (move[4] && valid[3]) begin
      carriers <= carriers_left;
      spare    <= (s3_first ? initial_spare : spare) - {10'h000, s3_reserved};
    end

  always_ff @(posedge clk)
    if (move[4] && valid[3] && s3_last) saved[s3_merge.handset] <= carriers_left;

  merge_t      s4_merge;
  group_t      s4;

  // REs taken from each source, counted beside the masks so the symbol
  // counts need only the Qm product after this stage
  logic [SOURCES-1:0][3:0] s4_taken;

  // Without many carriers fewer than 12 are left, so four bits compare
  always_ff @(posedge clk)
    if (move[4]) begin
      logic [3:0] carried;
      carried = use_many || use_carriers[3:0] >= s3_reserved ? s3_reserved : use_carriers[3:0];
      s4_taken[DATA] <= s3_merge.underrun ? 4'd0 : s3_taken[DATA];
      s4_taken[ACK]  <= s3_taken[ACK] + carried;
      s4_taken[CSI1] <= s3_taken[CSI1];
      s4_taken[CSI2] <= s3_taken[CSI2];
    end

  always_ff @(posedge clk)
    if (move[4]) begin
      s4 <= '0;
      for (int k = 0; k < 12; k++) begin
        logic reserved, carries;
        reserved = s3_class[k] == 3'(CLASS_RESERVED_DATA) || s3_class[k] == 3'(CLASS_RESERVED_CSI2);
        carries  = reserved && (use_many || s3_rank[k] < use_carriers[3:0]);
        case (re_class_t'(s3_class[k]))
          // An underrun frame's data are zeros and its ring bits are passed
          // over in the window stage
          CLASS_DATA, CLASS_RESERVED_DATA: begin
            s4.take[DATA][k] <= !s3_merge.underrun;
            s4.send[DATA][k] <= !s3_merge.underrun && !(carries && s3_merge.placed[0]);
          end
          CLASS_ACK: begin
            s4.take[ACK][k] <= 1'b1;
            s4.send[ACK][k] <= s3_merge.placed[0];
          end
          CLASS_CSI1: begin
            s4.take[CSI1][k] <= 1'b1;
            s4.send[CSI1][k] <= s3_merge.placed[1];
          end
          CLASS_CSI2, CLASS_RESERVED_CSI2: begin
            s4.take[CSI2][k] <= 1'b1;
            s4.send[CSI2][k] <= s3_merge.placed[2] && !(carries && s3_merge.placed[0]);
          end
          // Codes 0 and 7 never reach the bus; they send zeros and take nothing
          default: ;
        endcase
        if (carries) begin
          s4.take[ACK][k] <= 1'b1;
          s4.send[ACK][k] <= s3_merge.placed[0];
        end
      end
      s4.count <= s3_count;
      s4.first <= s3_first;
      s4.last  <= s3_last;
      s4_merge <= s3_merge;
    end

  //============================================================================
  // Stage 5: symbols taken from each source
  //============================================================================

  // The masks leave per network node: for Qm = 8 each RE fills two nodes.
  // The stage is registered, so the symbol counts leave from registers.
  group_t                  formed, s5;
  merge_t                  s5_merge;
  head_t                   formed_head, s5_head, spare_head;
  logic [SOURCES-1:0][5:0] formed_use, s5_use, spare_use;
  logic                    incoming, refill;

  always_comb begin
    formed = s4;
    if (s4_merge.qm_code == 3'd4)
      for (int s = 0; s < SOURCES; s++)
        for (int n = 0; n < 12; n++) begin
          formed.take[s][n] = s4.take[s][n / 2];
          formed.send[s][n] = s4.send[s][n / 2];
        end
    for (int s = 0; s < SOURCES; s++)
      formed_use[s] = 6'(times_qm(s4_merge.qm_code, s4_taken[s]));
    formed_head = '{first: s4.first, last: s4.last, handset: s4_merge.handset,
                    uses: {s4_merge.uses[3:1], s4_merge.uses[DATA] && !s4_merge.underrun},
                    reads: {s4_taken[3] != '0, s4_taken[2] != '0, s4_taken[1] != '0, s4_taken[0] != '0}};
  end

  always_ff @(posedge clk)
    if (move[5]) begin
      s5       <= formed;
      s5_merge <= s4_merge;
      s5_head  <= formed_head;
      s5_use   <= formed_use;
    end

  // Output and spare: the output refills from the spare first. Only the
  // fields the take depends on move through them; the masks and the context
  // wait in two entries that a pointer selects, so a take loads no wide
  // register.
  assign incoming = move[5] && valid[5];
  assign refill   = group_take || !group_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      group_valid <= 1'b0;
      spare_valid <= 1'b0;
      spare_copy  <= 1'b0;
    end else if (refill) begin
      group_valid <= spare_valid || incoming;
      spare_valid <= spare_valid && incoming;
      spare_copy  <= spare_valid && incoming;
    end else if (incoming) begin
      spare_valid <= 1'b1;
      spare_copy  <= 1'b1;
    end

  // The use after the next refill, for the window flags, registered from
  // both outcomes of the refill
  logic [SOURCES-1:0][5:0] s5_use_after, next_refilled, next_kept;

  assign s5_use_after  = move[5] ? formed_use : s5_use;
  assign next_refilled = spare_valid && incoming ? s5_use : s5_use_after;
  assign next_kept     = spare_valid ? spare_use : incoming ? s5_use : s5_use_after;

  always_ff @(posedge clk) group_use_next <= refill ? next_refilled : next_kept;

  always_ff @(posedge clk) begin
    if (refill) begin
      group_head <= spare_valid ? spare_head : s5_head;
      group_use  <= spare_valid ? spare_use : s5_use;
    end
    if (incoming && (!refill || spare_valid)) begin
      spare_head <= s5_head;
      spare_use  <= s5_use;
    end
  end

  group_t [1:0] entry_group;
  merge_t [1:0] entry_merge;
  logic         entry_write, entry_read;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      entry_write <= 1'b0;
      entry_read  <= 1'b0;
    end else begin
      if (incoming)                   entry_write <= !entry_write;
      if (group_take && group_valid)  entry_read  <= !entry_read;
    end

  always_ff @(posedge clk)
    if (incoming) begin
      entry_group[entry_write] <= s5;
      entry_merge[entry_write] <= s5_merge;
    end

  assign group       = entry_group[entry_read];
  assign group_merge = entry_merge[entry_read];

endmodule
