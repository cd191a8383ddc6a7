//------------------------------------------------------------------------------
// shared_scrambler.sv : word packing and Gold scrambling for all handsets
//------------------------------------------------------------------------------

module shared_scrambler
  import ulsch_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             setup_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  slot_setup_t      setup,
  /* verilator lint_on UNUSEDSIGNAL */

  // Symbol words of a frame: full groups, the last one shorter
  input  logic             word_valid,
  input  logic [95:0]      word_data,
  input  logic [5:0]       word_count,
  input  logic             word_first,
  input  logic             word_last,
  input  logic [2:0]       word_handset,
  input  logic [2:0]       word_qm_code,
  input  logic             word_first_of_slot,
  input  logic             word_area,

  // Groups between the window stage and the payload queue
  input  logic [3:0]       groups_in_flight,
  output logic             out_room,

  output logic [3:0]       payload_valid,
  output logic [47:0]      payload_data,
  output logic [5:0]       payload_count,
  output logic             payload_last,
  input  logic [3:0]       payload_ready
);

  localparam int          NC        = 1600;
  localparam int          OUT_DEPTH = 16;

  typedef struct packed {
    logic [30:0] x1;
    logic [30:0] x2;
  } gold_t;

  // x(n) to x(n + 78) of both registers, bit i holding x(n + i)
  function automatic logic [1:0][78:0] gold_extend(input gold_t state);
    logic [78:0] x1, x2;
    x1[30:0] = state.x1;
    x2[30:0] = state.x2;
    for (int m = 31; m < 79; m++) begin
      x1[m] = x1[m - 28] ^ x1[m - 31];
      x2[m] = x2[m - 28] ^ x2[m - 29] ^ x2[m - 30] ^ x2[m - 31];
    end
    return {x1, x2};
  endfunction

  //============================================================================
  // Slot states: 1,600 steps from c_init for each {handset, slot parity}
  //============================================================================

  // Eight steps a cycle: the register shifts by eight and takes eight bits of
  // its own extension
  function automatic gold_t gold_step8(input gold_t state);
    logic [1:0][78:0] extended;
    extended = gold_extend(state);
    return '{x1: extended[1][38:8], x2: extended[0][38:8]};
  endfunction

  logic [30:0] initial_value [16];
  logic [15:0] waiting;
  logic        preparing;
  logic [3:0]  target, first_waiting, chosen;
  logic        any_waiting;
  logic [7:0]  steps;
  gold_t       prepared;
  gold_t       slot_state [16];

  always_ff @(posedge clk)
    if (setup_valid) initial_value[{setup.handset, setup.slot[0]}] <= setup.c_init;

  always_comb begin
    first_waiting = '0;
    for (int i = 15; i >= 0; i--)
      if (waiting[i]) first_waiting = 4'(i);
  end

  // The entry to prepare next is chosen a cycle ahead
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      chosen      <= '0;
      any_waiting <= 1'b0;
    end else begin
      chosen      <= first_waiting;
      any_waiting <= waiting != '0;
    end

  // Every passed grant is prepared, refused or not. A new set-up of the
  // entry being prepared starts it again.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      waiting   <= '0;
      preparing <= 1'b0;
      target    <= '0;
      steps     <= '0;
      prepared  <= '0;
    end else begin
      if (setup_valid) waiting[{setup.handset, setup.slot[0]}] <= 1'b1;
      if (setup_valid && preparing && target == {setup.handset, setup.slot[0]})
        preparing <= 1'b0;
      else if (!preparing && any_waiting) begin
        preparing <= 1'b1;
        target    <= chosen;
        waiting[chosen] <= 1'b0;
        prepared  <= '{x1: 31'd1, x2: initial_value[chosen]};
        steps     <= 8'(NC / 8);
      end else if (preparing) begin
        prepared <= gold_step8(prepared);
        steps    <= steps - 8'd1;
        if (steps == 8'd1) preparing <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (preparing && steps == 8'd1) slot_state[target] <= gold_step8(prepared);

  //============================================================================
  // Packing: groups of 12 or 24 symbols into words of 48
  //============================================================================

  // Groups before a frame's last are full, so they land on quarters of the
  // word. Bits past the count are cleared before scrambling.
  logic [3:0][23:0] packed_word;
  logic [5:0]       fill;
  logic             pack_valid, pack_first, pack_last, pack_first_of_slot;
  logic [5:0]       pack_count;
  logic [2:0]       pack_handset;
  logic             opened;
  gold_t            running [8];
  logic [6:0]       total;
  logic             complete;
  logic [3:0]       write_quarter;

  assign total    = 7'(fill) + 7'(word_count);
  assign complete = word_last || total == 7'd48;

  always_comb begin
    write_quarter = '0;
    case (word_qm_code)
      3'd0:    write_quarter = fill == 6'd0 ? 4'b0001 : fill == 6'd12 ? 4'b0010 : fill == 6'd24 ? 4'b0100 : 4'b1000;
      3'd1:    write_quarter = fill == 6'd0 ? 4'b0011 : 4'b1100;
      default: write_quarter = 4'b1111;
    endcase
  end

  always_ff @(posedge clk) begin
    if (word_valid && write_quarter[0]) packed_word[3] <= word_data[95:72];
    if (word_valid && write_quarter[1]) packed_word[2] <= word_qm_code == 3'd0 ? word_data[95:72] : word_data[71:48];
    if (word_valid && write_quarter[2]) packed_word[1] <= word_qm_code <= 3'd1 ? word_data[95:72] : word_data[47:24];
    if (word_valid && write_quarter[3])
      packed_word[0] <= word_qm_code == 3'd0 ? word_data[95:72] :
                        word_qm_code == 3'd1 ? word_data[71:48] : word_data[23:0];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fill       <= '0;
      opened     <= 1'b0;
      pack_valid <= 1'b0;
    end else begin
      pack_valid <= word_valid && complete;
      if (word_valid) begin
        fill   <= complete ? '0 : 6'(total);
        opened <= !complete;
      end
    end

  always_ff @(posedge clk)
    if (word_valid) begin
      pack_count         <= 6'(total);
      pack_last          <= word_last;
      pack_handset       <= word_handset;
      pack_first_of_slot <= word_first_of_slot;
      if (!opened) pack_first <= word_first;
    end

  // A frame's starting state is read with its first group
  gold_t frame_start;

  always_ff @(posedge clk)
    if (word_valid && !opened && word_first)
      frame_start <= word_first_of_slot ? slot_state[{word_handset, word_area}] : running[word_handset];

  //============================================================================
  // Stage 1: Gold values of the word, state of the next one
  //============================================================================

  // Symbols below the count from decodes of its upper and lower three bits,
  // which stay in LUTs where a compare would take a carry chain
  function automatic logic [47:0] below(input logic [5:0] count);
    logic [47:0] mask;
    logic [5:0]  upper_above, upper_at;
    logic [7:0]  lower_above;
    for (int q = 0; q < 6; q++) begin
      upper_above[q] = count[5:3] > 3'(q);
      upper_at[q]    = count[5:3] == 3'(q);
    end
    for (int r = 0; r < 8; r++) lower_above[r] = count[2:0] > 3'(r);
    for (int i = 0; i < 48; i++) mask[i] = upper_above[i / 8] || (upper_at[i / 8] && lower_above[i % 8]);
    return mask;
  endfunction

  // Each handset's state and last bit are saved after its frame, and the
  // first word of a slot starts from the prepared state
  gold_t       state, start_state;
  logic [1:0][78:0] extended;
  logic        s1_valid, s1_first, s1_last, s1_first_of_slot;
  logic [2:0]  s1_handset;
  logic [5:0]  s1_count;
  logic [47:0] s1_present;
  logic [95:0] s1_symbols;
  logic [47:0] s1_gold;

  assign start_state = pack_first ? frame_start : state;
  assign extended    = gold_extend(start_state);

  always_ff @(posedge clk or posedge rst)
    if (rst) s1_valid <= 1'b0;
    else     s1_valid <= pack_valid;

  always_ff @(posedge clk)
    if (pack_valid) begin
      state            <= '{x1: extended[1][78:48], x2: extended[0][78:48]};
      for (int i = 0; i < 48; i++) s1_gold[i] <= extended[1][i] ^ extended[0][i];
      s1_symbols       <= packed_word;
      s1_count         <= pack_count;
      s1_present       <= below(pack_count);
      s1_first         <= pack_first;
      s1_last          <= pack_last;
      s1_first_of_slot <= pack_first_of_slot;
      s1_handset       <= pack_handset;
    end

  // The state after a frame's last word advances by its count, formed over
  // four stages outside the word loop; the handset's next frame is far
  // later. One shifter takes x1 and then x2. It is free again in time,
  // because a frame's first group waits a cycle for the windows to switch to
  // it, so two frames' last words are at least two cycles apart.
  logic [1:0][78:0] last_extended;
  logic [78:0]      jump_source;
  logic [1:0][37:0] jump_coarse;
  logic [37:0]      coarse_source, coarse_shifted;
  logic [30:0]      fine_shifted;
  logic [5:0]       last_count;
  logic [2:0]       jump_fine;
  logic             last_valid, jump_valid, jump_done, jump_write;
  logic [2:0]       last_handset, jump_handset, save_handset, write_handset;
  gold_t            jumped;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      last_valid <= 1'b0;
      jump_valid <= 1'b0;
      jump_done  <= 1'b0;
      jump_write <= 1'b0;
    end else begin
      last_valid <= pack_valid && pack_last;
      jump_valid <= last_valid;
      jump_done  <= jump_valid;
      jump_write <= jump_done;
    end

  // Shifts from the largest step down, each level only as wide as the
  // steps below it still need
  assign jump_source   = last_valid ? last_extended[1] : last_extended[0];
  assign coarse_source = jump_valid ? jump_coarse[1] : jump_coarse[0];

  always_comb begin
    logic [61:0] by_32;
    logic [45:0] by_16;
    logic [33:0] by_4;
    logic [31:0] by_2;
    for (int i = 0; i < 62; i++)
      by_32[i] = last_count[5] ? (i + 32 < 79 ? jump_source[i + 32] : 1'b0) : jump_source[i];
    for (int i = 0; i < 46; i++) by_16[i] = last_count[4] ? by_32[i + 16] : by_32[i];
    for (int i = 0; i < 38; i++) coarse_shifted[i] = last_count[3] ? by_16[i + 8] : by_16[i];
    for (int i = 0; i < 34; i++) by_4[i] = jump_fine[2] ? coarse_source[i + 4] : coarse_source[i];
    for (int i = 0; i < 32; i++) by_2[i] = jump_fine[1] ? by_4[i + 2] : by_4[i];
    for (int i = 0; i < 31; i++) fine_shifted[i] = jump_fine[0] ? by_2[i + 1] : by_2[i];
  end

  always_ff @(posedge clk) begin
    if (pack_valid && pack_last) begin
      last_extended <= extended;
      last_count    <= pack_count;
      last_handset  <= pack_handset;
    end
    if (last_valid) jump_coarse[1] <= coarse_shifted;
    if (jump_valid) jump_coarse[0] <= coarse_shifted;
    if (jump_valid) jumped.x1 <= fine_shifted;
    if (jump_done)  jumped.x2 <= fine_shifted;
    jump_fine     <= last_count[2:0];
    jump_handset  <= last_handset;
    save_handset  <= jump_handset;
    write_handset <= save_handset;
  end

  always_ff @(posedge clk)
    if (jump_write) running[write_handset] <= jumped;

  //============================================================================
  // Stage 2: value and copy flags of each bit
  //============================================================================

  // For the carry chain, bit i is A + B with A = B = value for a known bit
  // and A = 1, B = 0 for a copy, so the carry into bit i + 1 is the bit's
  // scrambled value. Symbols past the count copy, so the last bit of a word
  // is always in its last position.
  logic        s2_valid, s2_first, s2_last, s2_start_carry;
  logic [2:0]  s2_handset;
  logic [7:0]  last_bit;
  logic [5:0]  s2_count;
  logic [47:0] s2_a, s2_b, s2_present;
  logic        s2_generate, s2_propagate;

  always_ff @(posedge clk or posedge rst)
    if (rst) s2_valid <= 1'b0;
    else     s2_valid <= s1_valid;

  // The word's last bit with a carry in of 0 and whether it copies through,
  // so the loop from one word's last bit to the next is one gate
  logic [47:0] word_a, word_b;
  // Only the carry out of the sum is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [48:0] word_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        word_generate, word_propagate;

  always_comb
    for (int i = 0; i < 48; i++) begin
      logic [1:0] symbol;
      logic       beyond, value;
      symbol    = s1_symbols[95 - 2 * i -: 2];
      beyond    = !s1_present[i];
      value     = symbol[0] ^ s1_gold[i];
      word_a[i] = beyond || symbol[1] || value;
      word_b[i] = !beyond && (symbol[1] ? !symbol[0] : value);
    end

  assign word_sum       = {1'b0, word_a} + {1'b0, word_b};
  assign word_generate  = word_sum[48];
  assign word_propagate = &(word_a & ~word_b);

  always_ff @(posedge clk)
    if (s1_valid) begin
      s2_a <= word_a;
      s2_b <= word_b;
      s2_present       <= s1_present;
      s2_count         <= s1_count;
      s2_first         <= s1_first;
      s2_generate      <= word_generate;
      s2_propagate     <= word_propagate;
      s2_last          <= s1_last;
      s2_start_carry   <= !s1_first_of_slot && last_bit[s1_handset];
      s2_handset       <= s1_handset;
    end

  //============================================================================
  // Stage 3: the y rule as one carry chain
  //============================================================================

  // The carry in is the last bit of the word before, the handset's last bit
  // at a frame start, or 0 at a slot start. The start carry is read a stage
  // early, which holds as the handset's next frame is far later.
  logic        carry_in, carried;
  logic [48:0] sum;
  logic [47:0] bits;

  assign carry_in = s2_first ? s2_start_carry : carried;
  assign sum      = {1'b0, s2_a} + {1'b0, s2_b} + 49'(carry_in);

  always_comb
    for (int i = 0; i < 48; i++)
      bits[i] = i == 47 ? sum[48] : sum[i + 1] ^ s2_a[i + 1] ^ s2_b[i + 1];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      carried  <= 1'b0;
      last_bit <= '0;
    end else if (s2_valid) begin
      carried <= s2_generate || (s2_propagate && carry_in);
      if (s2_last) last_bit[s2_handset] <= s2_generate || (s2_propagate && carry_in);
    end

  //============================================================================
  // Payload queue
  //============================================================================

  typedef struct packed {
    logic [1:0]  lane;
    logic [47:0] data;
    logic [5:0]  count;
    logic        last;
  } payload_t;

  payload_t   queue [OUT_DEPTH];
  logic [3:0] queue_write, queue_read;
  logic [4:0] queued;
  logic       pop, head_valid, head_load, bypass;
  payload_t   head, entry;

  always_comb begin
    logic [47:0] ordered;
    for (int i = 0; i < 48; i++) ordered[47 - i] = bits[i] && s2_present[i];
    entry = '{lane: s2_handset[1:0], data: ordered, count: s2_count, last: s2_last};
  end

  // The head is a register; a word that finds the queue empty goes to it
  // directly
  assign head_load = !head_valid || pop;
  assign bypass    = head_load && queue_write == queue_read;

  always_ff @(posedge clk) begin
    if (s2_valid && !bypass) queue[queue_write] <= entry;
    if (head_load) head <= bypass ? entry : queue[queue_read];
  end

  assign payload_valid = head_valid ? 4'(1) << head.lane : '0;
  assign payload_data  = head.data;
  assign payload_count = head.count;
  assign payload_last  = head.last;
  assign pop           = head_valid && payload_ready[head.lane];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_write <= '0;
      queue_read  <= '0;
      queued      <= '0;
      head_valid  <= 1'b0;
    end else begin
      if (s2_valid && !bypass) queue_write <= queue_write + 4'd1;
      if (head_load) begin
        head_valid <= !bypass || s2_valid;
        if (!bypass) queue_read <= queue_read + 4'd1;
      end
      queued <= queued + 5'(s2_valid) - 5'(pop);
    end

  // Room for every group on its way, two words short. The groups and words
  // in the stages are summed a cycle ahead, so the room leaves out the takes
  // of two cycles.
  logic [4:0] flight;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      flight   <= '0;
      out_room <= 1'b0;
    end else begin
      flight   <= 5'(groups_in_flight) + 5'(pack_valid) + 5'(s1_valid) + 5'(s2_valid);
      out_room <= 6'(queued) + 6'(flight) < 6'(OUT_DEPTH - 4);
    end

endmodule
