//------------------------------------------------------------------------------
// class_engine.sv : RE classes of one frame, twelve REs a cycle
//------------------------------------------------------------------------------

module class_engine
  import ulsch_pkg::*;
  import sched_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             load,
  output logic             load_ready,
  input  logic [11:0]      n,
  input  logic [5:0]       ptrs_period,
  input  logic [5:0]       ptrs_offset,
  input  logic [2:0][11:0] step,
  input  logic [2:0][11:0] reach,
  input  logic             reserved_mode,
  input  logic             rate_mode,

  input  logic             allow,
  output logic             issue,

  output logic             word_valid,
  output logic [35:0]      word,
  output logic [3:0]       word_count,
  output logic             word_last
);

  // A word of twelve REs enters on every cycle with room and leaves 14 cycles
  // later. Each pass counts in the member index of its own candidate set.
  // With a step d below 12 the position r of the word is kept modulo the
  // smallest multiple of d that is at least 12 and the word's choices are read
  // from a comb of period d shifted by r. With a larger step r is the distance
  // to the next choice, and a word holds at most that one. The choices among
  // the members are then spread onto the members' RE positions.

  //============================================================================
  // Constant tables
  //============================================================================

  // bit i set where i is a multiple of d, for d from 1 to 11
  function automatic logic [43:0] comb_of(input logic [3:0] d);
    logic [43:0] pattern;
    logic [3:0]  phase;
    pattern = '0;
    phase   = '0;
    for (int i = 0; i < 44; i++) begin
      pattern[i] = phase == 4'd0;
      phase      = phase + 4'd1 == d ? 4'd0 : phase + 4'd1;
    end
    return pattern;
  endfunction

  // smallest multiple of d that is at least 12
  function automatic logic [4:0] period_of(input logic [3:0] d);
    case (d)
      4'd5:    return 5'd15;
      4'd7:    return 5'd14;
      4'd8:    return 5'd16;
      4'd9:    return 5'd18;
      4'd10:   return 5'd20;
      4'd11:   return 5'd22;
      default: return 5'd12;
    endcase
  endfunction

  // Compares with constants are written as bit tests, which map to LUTs
  // rather than carry chains.
  function automatic logic under_twelve(input logic [11:2] value);
    return value[11:4] == '0 && !(value[3] && value[2]);
  endfunction

  function automatic logic one_word(input logic [11:0] value);
    return value[11:4] == '0 && !(value[3] && value[2] && value[1:0] != '0);
  endfunction

  function automatic logic two_words(input logic [11:0] value);
    return value[11:5] == '0 && !(value[4] && value[3] && value[2:0] != '0);
  endfunction

  function automatic logic [11:0] below(input logic [3:0] limit);
    logic [11:0] mask;
    for (int o = 0; o < 12; o++) mask[o] = limit > 4'(o);
    return mask;
  endfunction

  // Members below each RE, counted in two steps: the members of the first
  // two groups of four and those below each RE within its group, then the
  // sum of the two.
  typedef struct packed {
    logic [1:0][2:0]  group;
    logic [11:0][1:0] inner;
  } partial_t;

  function automatic partial_t partial_ranks(input logic [11:0] mask);
    logic [1:0][2:0]  group;
    logic [11:0][1:0] inner;
    for (int g = 0; g < 2; g++)
      group[g] = 3'(mask[4 * g]) + 3'(mask[4 * g + 1]) + 3'(mask[4 * g + 2]) + 3'(mask[4 * g + 3]);
    for (int k = 0; k < 12; k++) begin
      inner[k] = '0;
      for (int i = 0; i < 3; i++)
        if (i < k % 4) inner[k] = inner[k] + 2'(mask[k - k % 4 + i]);
    end
    return {group, inner};
  endfunction

  function automatic logic [3:0] ones(input logic [11:0] mask);
    logic [3:0] count;
    count = '0;
    for (int k = 0; k < 12; k++) count = count + 4'(mask[k]);
    return count;
  endfunction

  //============================================================================
  // Choice windows
  //============================================================================

  // Word r of row d holds bits r to r + 11 of the comb of period d, and row 0
  // a single choice at r. The table is read as block RAM, registered once
  // before any logic.
  logic [11:0] windows [512];

  initial
    for (int d = 0; d < 16; d++) begin
      logic [43:0] comb;
      comb = comb_of(4'(d));
      for (int r = 0; r < 32; r++) windows[d * 32 + r] = d == 0 ? 12'(44'd1 << r) : 12'(comb >> r);
    end

  //============================================================================
  // Word token
  //============================================================================

  typedef struct packed {
    logic             first;
    logic             last;
    logic [3:0]       count;
    logic             reserved;
    logic             rate;
    logic [2:0][11:0] step;
    logic [2:0][11:0] reach;
    logic [11:0]      members;            // REs that are neither PTRS nor past the end
    logic [3:0]       member_count;
    logic [2:0][11:0] chosen;
  } token_t;

  //============================================================================
  // Issue and PTRS
  //============================================================================

  // The PTRS REs of a word come from the window table. A dense period d
  // reads row d at the word's position modulo the smallest multiple of d of
  // at least 12, and a sparse one reads row 0 at the distance to its next
  // PTRS RE. The table is read two words ahead, so a frame starts two cycles
  // after its load while the read settles.
  logic               restart;            // the first cycle after reset
  logic               active, first_word, final_word;
  logic [1:0]         priming;
  logic [11:0]        left;               // REs from this word on
  logic               has_ptrs, ptrs_step;
  logic [3:0]         ptrs_row;
  logic [5:0]         ptrs_position;
  logic [5:0]         ptrs_wrap;          // step of the position
  logic signed [6:0]  ptrs_wrap_less;     // the same less its modulus
  logic [8:0]         ptrs_address;
  logic [11:0]        ptrs_read, ptrs_window;
  logic [2:0][11:0]   frame_step, frame_reach;
  logic               frame_reserved, frame_rate;
  logic [5:0]         position_plus;
  logic [6:0]         position_minus;

  assign issue      = active && allow && priming == '0;
  assign load_ready = !active || (issue && final_word);
  assign ptrs_step  = issue || priming != '0;

  assign position_plus  = ptrs_position + ptrs_wrap;
  assign position_minus = 7'(ptrs_position) + ptrs_wrap_less;
  assign ptrs_address   = {ptrs_row, has_ptrs && !ptrs_position[5] ? ptrs_position[4:0] : 5'd31};

  always_ff @(posedge clk or posedge rst)
    if (rst) restart <= 1'b1;
    else     restart <= 1'b0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      active     <= 1'b0;
      first_word <= 1'b0;
      final_word <= 1'b0;
      priming    <= '0;
    end else if (load && load_ready) begin
      active     <= 1'b1;
      first_word <= 1'b1;
      final_word <= one_word(n);
      priming    <= 2'd2;
    end else begin
      if (priming != '0) priming <= priming - 1'b1;
      if (issue) begin
        first_word <= 1'b0;
        final_word <= two_words(left);
        if (final_word) active <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (load && load_ready) begin
      left           <= n;
      has_ptrs       <= ptrs_period != 6'd0;
      if (under_twelve(10'(ptrs_period[5:2]))) begin
        ptrs_row       <= ptrs_period[3:0];
        ptrs_position  <= ptrs_offset == '0 ? 6'd0 : 6'(ptrs_period[3:0] - ptrs_offset[3:0]);
        ptrs_wrap      <= 6'd12;
        ptrs_wrap_less <= 7'sd12 - 7'(period_of(ptrs_period[3:0]));
      end else begin
        ptrs_row       <= '0;
        ptrs_position  <= ptrs_offset;
        ptrs_wrap      <= ptrs_period - 6'd12;
        ptrs_wrap_less <= -7'sd12;
      end
      frame_step     <= step;
      frame_reach    <= reach;
      frame_reserved <= reserved_mode;
      frame_rate     <= rate_mode;
    end else begin
      if (issue)     left          <= left - 12'd12;
      if (ptrs_step) ptrs_position <= position_minus[6] ? position_plus : position_minus[5:0];
    end

  always_ff @(posedge clk)
    if (ptrs_step) begin
      ptrs_read   <= windows[ptrs_address];
      ptrs_window <= ptrs_read;
    end

  token_t issued;

  always_comb begin
    issued          = '0;
    issued.first    = first_word;
    issued.last     = final_word;
    issued.count    = final_word ? left[3:0] : 4'd12;
    issued.reserved = frame_reserved;
    issued.rate     = frame_rate;
    issued.step     = frame_step;
    issued.reach    = frame_reach;
    issued.members  = below(issued.count) & ~ptrs_window;
  end

  //============================================================================
  // Member count and step terms of pass 1
  //============================================================================

  token_t             counted, tallied, prepared;
  logic               counted_valid, tallied_valid, prepared_valid;
  logic [3:0]         first_count;
  logic               first_dense;
  logic [11:0]        first_members, tallied_members;
  partial_t           first_partial;
  logic [11:0]        first_add;
  logic signed [12:0] first_wrap;
  logic [11:0]        tallied_step;

  assign tallied_step = tallied.step[0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      counted_valid  <= 1'b0;
      tallied_valid  <= 1'b0;
      prepared_valid <= 1'b0;
    end else begin
      counted_valid  <= issue;
      tallied_valid  <= counted_valid;
      prepared_valid <= tallied_valid;
    end

  always_ff @(posedge clk) begin
    counted              <= issued;
    tallied              <= counted;
    tallied.member_count <= ones(counted.members);
    tallied_members      <= counted.members;
    prepared             <= tallied;
    first_members        <= tallied_members;
    first_partial        <= partial_ranks(tallied_members);
    first_count          <= tallied.member_count;
    first_dense          <= under_twelve(tallied_step[11:2]);
    first_add            <= under_twelve(tallied_step[11:2]) ? 12'(tallied.member_count)
                                                  : tallied_step - 12'(tallied.member_count);
    first_wrap           <= under_twelve(tallied_step[11:2])
                            ? 13'(tallied.member_count) - 13'(period_of(tallied_step[3:0]))
                            : -13'(tallied.member_count);
  end

  //============================================================================
  // Passes
  //============================================================================

  // Each pass hands the next one its members, their count and the terms of
  // the next step, so that the next pass's loop adds registered values only.
  for (genvar p = 0; p < 3; p++) begin : passes

    token_t             source, looped, windowed, spread;
    logic               source_valid, looped_valid, windowed_valid, spread_valid;
    logic [11:0]        members;
    partial_t           partial;
    logic [3:0]         count;
    logic               dense;
    logic [11:0]        add;
    logic signed [12:0] wrap;

    if (p == 0) begin : from_count
      assign source       = prepared;
      assign source_valid = prepared_valid;
      assign members      = first_members;
      assign partial      = first_partial;
      assign count        = first_count;
      assign dense        = first_dense;
      assign add          = first_add;
      assign wrap         = first_wrap;
    end else begin : from_pass
      assign source       = passes[p - 1].step_terms.handed;
      assign source_valid = passes[p - 1].step_terms.handed_valid;
      assign members      = passes[p - 1].step_terms.next_members;
      assign partial      = passes[p - 1].step_terms.next_partial;
      assign count        = passes[p - 1].step_terms.next_count;
      assign dense        = passes[p - 1].step_terms.next_dense;
      assign add          = passes[p - 1].step_terms.next_add;
      assign wrap         = passes[p - 1].step_terms.next_wrap;
    end

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        looped_valid   <= 1'b0;
        windowed_valid <= 1'b0;
        spread_valid   <= 1'b0;
      end else begin
        looped_valid   <= source_valid;
        windowed_valid <= looped_valid;
        spread_valid   <= windowed_valid;
      end

    // Each pass reads its own step and reach, and the step of the next pass.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [2:0][11:0] source_steps, source_reaches, looped_steps;
    /* verilator lint_on UNUSEDSIGNAL */

    assign source_steps   = source.step;
    assign source_reaches = source.reach;
    assign looped_steps   = looped.step;

    //--------------------------------------------------------------------------
    // Loop: position and members left before reach, word by word
    //--------------------------------------------------------------------------

    // The position is cleared after a frame's last word and after reset, so
    // that a first word finds it zero. The clear maps to the flip-flops' own
    // synchronous reset.
    logic [11:0]        position;
    logic signed [12:0] reach_left, start_left, wrapped;

    assign start_left = source.first ? 13'(source_reaches[p]) : reach_left;
    assign wrapped    = $signed(13'(position)) + wrap;

    always_ff @(posedge clk)
      if (restart || (source_valid && source.last)) position <= '0;
      else if (source_valid)                        position <= wrapped < 0 ? position + add : wrapped[11:0];

    always_ff @(posedge clk)
      if (source_valid) reach_left <= start_left - 13'(count);

    // A dense pass reads its comb at the position, a sparse one its single
    // choice, which lies in the word only below 12.
    logic [8:0]         window_address;
    partial_t           loop_partial;
    logic [3:0]         loop_third;         // members below the third group
    logic [11:0]        loop_members;
    logic [3:0]         loop_limit;         // choices only below this member
    logic [11:0]        loop_window;

    assign window_address = dense ? {source_steps[p][3:0], position[4:0]}
                                  : {4'd0, position[11:5] == '0 ? position[4:0] : 5'd31};

    always_ff @(posedge clk) begin
      looped        <= source;
      loop_members  <= members;
      loop_partial  <= partial;
      loop_third    <= 4'(partial.group[0]) + 4'(partial.group[1]);
      loop_window   <= windows[window_address];
      if (start_left <= 0)
        loop_limit <= '0;
      else if (start_left[12:4] == '0 && start_left[3:0] < count)
        loop_limit <= start_left[3:0];
      else
        loop_limit <= count;
    end

    //--------------------------------------------------------------------------
    // Window: choices among the members of the word
    //--------------------------------------------------------------------------

    logic [11:0]      window_read, window_allowed, window;
    logic [11:0]      window_members;
    partial_t         window_partial;
    logic [3:0]       window_third;

    assign window = window_read & window_allowed;

    always_ff @(posedge clk) begin
      windowed       <= looped;
      window_read    <= loop_window;
      window_allowed <= below(loop_limit);
      window_members <= loop_members;
      window_partial <= loop_partial;
      window_third   <= loop_third;
    end

    //--------------------------------------------------------------------------
    // Spread: choices onto the RE positions of the members
    //--------------------------------------------------------------------------

    logic [11:0] chosen;

    // A member's rank is the members of the groups of four below its own plus
    // those below it within its group. The window is shifted once for each
    // group by the members below the group, and each member then picks one
    // of four bits by its rank within the group.
    logic [3:0]       first_window, second_window, third_window;
    logic [2:0]       second_base;
    logic [11:0][1:0] inner_rank;

    assign first_window = window[3:0];
    assign second_base  = window_partial.group[0];
    assign inner_rank   = window_partial.inner;

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        second_window[i] = window[i + 32'(second_base)];
        third_window[i]  = 1'b0;
        for (int j = 0; j < 9; j++)
          if (window_third == 4'(j)) third_window[i] = window[i + j];
      end
      for (int k = 0; k < 12; k++)
        if (k < 4)      chosen[k] = window_members[k] && first_window[inner_rank[k]];
        else if (k < 8) chosen[k] = window_members[k] && second_window[inner_rank[k]];
        else            chosen[k] = window_members[k] && third_window[inner_rank[k]];
    end

    always_ff @(posedge clk) begin
      spread           <= windowed;
      spread.chosen[p] <= chosen;
    end

    // Pass 2 takes the members of pass 1 less its choices. Pass 3 takes those
    // of pass 2 in mode 2 and those of pass 1 otherwise, less its choices.
    // The number taken is registered before the next pass's terms are formed.
    if (p < 2) begin : step_terms
      token_t             handed;
      logic               handed_valid;
      logic [11:0]        next_members, members_held;
      partial_t           next_partial;
      logic [3:0]         next_count, remaining;
      logic               next_dense;
      logic [11:0]        next_add;
      logic signed [12:0] next_wrap;
      logic [3:0]         loop_count, window_count, taken, taken_held, count_held;
      logic               other;                 // parent is the pass 1 set
      logic [3:0]         parent_count;
      logic [11:0]        parent, step_next;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [2:0][11:0]   spread_steps;          // the next pass's step only
      /* verilator lint_on UNUSEDSIGNAL */

      assign taken          = ones(window);
      assign other          = p == 1 && !windowed.rate;
      assign parent         = other ? windowed.members : window_members;
      assign parent_count   = other ? windowed.member_count : window_count;
      assign spread_steps   = spread.step;
      assign step_next      = spread_steps[p + 1];
      assign remaining      = count_held - taken_held;

      always_ff @(posedge clk) begin
        loop_count   <= count;
        window_count <= loop_count;
        members_held <= parent & ~chosen;
        taken_held   <= taken;
        count_held   <= parent_count;
      end

      always_ff @(posedge clk or posedge rst)
        if (rst) handed_valid <= 1'b0;
        else     handed_valid <= spread_valid;

      always_ff @(posedge clk) begin
        handed       <= spread;
        next_members <= members_held;
        next_partial <= partial_ranks(members_held);
        next_count   <= remaining;
        next_dense   <= under_twelve(step_next[11:2]);
        next_add     <= under_twelve(step_next[11:2]) ? 12'(remaining) : step_next - 12'(remaining);
        next_wrap    <= under_twelve(step_next[11:2]) ? 13'(remaining) - 13'(period_of(step_next[3:0]))
                                           : -13'(remaining);
      end
    end

  end

  //============================================================================
  // Classes
  //============================================================================

  logic [35:0] classes;

  // the first and last flags, steps, reaches and counts end here
  /* verilator lint_off UNUSEDSIGNAL */
  token_t           last_pass;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0][11:0] last_chosen;
  logic [11:0]      last_members;

  assign last_pass    = passes[2].spread;
  assign last_chosen  = last_pass.chosen;
  assign last_members = last_pass.members;

  always_comb
    for (int k = 0; k < 12; k++) begin
      if (!last_members[k])
        classes[3 * k +: 3] = CLASS_NONE;
      else if (last_chosen[0][k] && last_pass.rate)
        classes[3 * k +: 3] = CLASS_ACK;
      else if (last_chosen[1][k])
        classes[3 * k +: 3] = CLASS_CSI1;
      else if (last_chosen[2][k] && last_chosen[0][k] && last_pass.reserved)
        classes[3 * k +: 3] = CLASS_RESERVED_CSI2;
      else if (last_chosen[2][k])
        classes[3 * k +: 3] = CLASS_CSI2;
      else if (last_chosen[0][k] && last_pass.reserved)
        classes[3 * k +: 3] = CLASS_RESERVED_DATA;
      else
        classes[3 * k +: 3] = CLASS_DATA;
    end

  assign word_valid = passes[2].spread_valid;
  assign word       = classes;
  assign word_count = last_pass.count;
  assign word_last  = last_pass.last;

endmodule
