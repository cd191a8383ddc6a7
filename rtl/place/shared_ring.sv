//------------------------------------------------------------------------------
// shared_ring.sv : data rings of two lanes' four handsets, one packer
//------------------------------------------------------------------------------

module shared_ring (
  input  logic             clk,
  input  logic             rst,

  // Handsets l, l + 4 of the first lane and l + 1, l + 5 of the second
  input  logic [3:0]       ring_valid,
  input  logic [3:0][31:0] ring_data,
  input  logic [3:0][5:0]  ring_count,
  output logic [3:0]       ring_ready,

  // Line of the reader per handset, and bits written per handset
  input  logic [3:0][10:0] read_line,
  output logic [3:0][16:0] received,

  // One read port per lane, {handset bit 2, line}
  input  logic [1:0]       read_enable,
  input  logic [9:0]       read_address,
  output logic [1:0][71:0] read_data,

  // Lines written two cycles on, per lane {handset bit 2, line}
  output logic [1:0]       pending,
  output logic [9:0]       pending_address,
  output logic [1:0]       pending_next,
  output logic [9:0]       pending_next_address
);

  // The lanes stop four lines short of a full ring, so the packer never
  // reaches a line that the reader may still hold while the registered flag
  // catches up
  localparam logic signed [10:0] ROOM_LINES = 11'sd508;
  localparam logic [5:0]         WORD_BITS  = 6'd36;

  //============================================================================
  // Input registers
  //============================================================================

  // Each handset's word is held in a register, with a spare behind it, and
  // ready is the spare's empty flag. The lanes sit far from this unit, so
  // ready must come from a register: a ready formed from the lane's valid
  // crosses between the units twice in one cycle.
  logic [3:0]       held_valid, spare_valid;
  logic [3:0][31:0] held_data, spare_data;
  logic [3:0][5:0]  held_count, spare_count;
  logic [3:0]       accept;

  assign ring_ready = ~spare_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      held_valid  <= '0;
      spare_valid <= '0;
    end else
      for (int h = 0; h < 4; h++)
        if (!held_valid[h] || accept[h]) begin
          held_valid[h]  <= spare_valid[h] || ring_valid[h];
          spare_valid[h] <= 1'b0;
        end else if (ring_valid[h] && !spare_valid[h])
          spare_valid[h] <= 1'b1;

  always_ff @(posedge clk)
    for (int h = 0; h < 4; h++) begin
      if (!held_valid[h] || accept[h]) begin
        held_data[h]  <= spare_valid[h] ? spare_data[h] : ring_data[h];
        held_count[h] <= spare_valid[h] ? spare_count[h] : ring_count[h];
      end
      if (!spare_valid[h]) begin
        spare_data[h]  <= ring_data[h];
        spare_count[h] <= ring_count[h];
      end
    end

  //============================================================================
  // Handset taken this cycle
  //============================================================================

  // Round robin from the handset after the last one taken; a handset without
  // room does not hold the others back
  logic [3:0] room, eligible, pick;
  logic [1:0] last, grant;
  logic       any;

  assign eligible = held_valid & room;

  // Handset h wins when no eligible handset lies between the last one taken
  // and h, written out per distance so it stays two levels of logic
  always_comb
    for (int h = 0; h < 4; h++) begin
      logic [1:0] one, two, three;
      one     = 2'(h - 1);
      two     = 2'(h - 2);
      three   = 2'(h - 3);
      pick[h] = eligible[h] && (last == one ||
                                (last == two && !eligible[one]) ||
                                (last == three && !eligible[one] && !eligible[two]) ||
                                (last == 2'(h) && !eligible[one] && !eligible[two] && !eligible[three]));
    end

  assign any        = eligible != '0;
  assign grant      = {pick[3] || pick[2], pick[3] || pick[1]};
  assign accept = held_valid & pick;

  always_ff @(posedge clk or posedge rst)
    if (rst)      last <= 2'd3;
    else if (any) last <= grant;

  //============================================================================
  // Packer: word position per handset, then the word in four stages
  //============================================================================

  // Each handset keeps its own fill of the partial word; the boundary test
  // uses a second sum beside the first, so each loop holds one carry chain
  logic [3:0][5:0] used;
  logic [3:0]      full_now, spill_now;

  for (genvar h = 0; h < 4; h++) begin : positions
    logic [5:0] total;
    // Bit 6 of the second sum is never set, bit 7 is its sign
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0] beyond;
    /* verilator lint_on UNUSEDSIGNAL */
    assign total       = used[h] + held_count[h];
    assign beyond      = 8'(used[h]) + (8'(held_count[h]) - 8'(WORD_BITS));
    assign full_now[h]  = !beyond[7];
    assign spill_now[h] = !beyond[7] && beyond[5:0] != '0;

    always_ff @(posedge clk or posedge rst)
      if (rst)            used[h] <= '0;
      else if (accept[h]) used[h] <= full_now[h] ? beyond[5:0] : total;
  end

  // Stage 1: the word taken and where it lands
  logic        taken_valid, taken_full, taken_spill;
  logic [1:0]  taken_handset;
  logic [31:0] taken_data;
  logic [5:0]  taken_count, taken_used;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      taken_valid <= 1'b0;
      taken_full  <= 1'b0;
      taken_spill <= 1'b0;
    end else begin
      taken_valid <= any;
      taken_full  <= (pick & full_now) != '0;
      taken_spill <= (pick & spill_now) != '0;
    end

  // One-hot selects, so the values wait only for the pick
  always_ff @(posedge clk) begin
    logic [31:0] data;
    logic [5:0]  count, fill;
    data  = '0;
    count = '0;
    fill  = '0;
    for (int h = 0; h < 4; h++) begin
      data  |= held_data[h] & {32{pick[h]}};
      count |= held_count[h] & {6{pick[h]}};
      fill  |= used[h] & {6{pick[h]}};
    end
    taken_handset <= grant;
    taken_data    <= data;
    taken_count   <= count;
    taken_used    <= fill;
  end

  // Stage 2: bits past the count cleared. The mask is decoded by equality
  // tests, which stay in LUTs where a compare would take a carry chain.
  logic        masked_valid, masked_full, masked_spill;
  logic [1:0]  masked_handset;
  logic [31:0] masked, mask;
  logic [5:0]  masked_count, masked_used;

  always_comb begin
    mask = '0;
    for (int count = 1; count <= 32; count++)
      if (taken_count == 6'(count)) mask = ~32'h0 << (32 - count);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      masked_valid <= 1'b0;
      masked_full  <= 1'b0;
      masked_spill <= 1'b0;
    end else begin
      masked_valid <= taken_valid;
      masked_full  <= taken_full;
      masked_spill <= taken_spill;
    end

  always_ff @(posedge clk) begin
    masked         <= taken_data & mask;
    masked_handset <= taken_handset;
    masked_count   <= taken_count;
    masked_used    <= taken_used;
  end

  // Stage 3: shifted by whole bytes
  logic        shifted_valid, shifted_full, shifted_spill;
  logic [1:0]  shifted_handset;
  logic [67:0] shifted;
  logic [2:0]  shifted_fine;
  logic [5:0]  shifted_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      shifted_valid <= 1'b0;
      shifted_full  <= 1'b0;
      shifted_spill <= 1'b0;
    end else begin
      shifted_valid <= masked_valid;
      shifted_full  <= masked_full;
      shifted_spill <= masked_spill;
    end

  always_ff @(posedge clk) begin
    shifted         <= {masked, 36'h0} >> {masked_used[5:3], 3'b000};
    shifted_fine    <= masked_used[2:0];
    shifted_handset <= masked_handset;
    shifted_count   <= masked_count;
  end

  // Stage 4: the word joins the handset's partial word
  logic [3:0][35:0] partial;
  logic [67:0]      placed;

  assign placed = {partial[shifted_handset], 32'h0} | (shifted >> shifted_fine);

  always_ff @(posedge clk or posedge rst)
    if (rst) partial <= '0;
    else if (shifted_valid)
      partial[shifted_handset] <= shifted_full ? {placed[31:0], 4'h0} : placed[67:32];

  //============================================================================
  // Writes: the word at its index, the spill at the next one
  //============================================================================

  logic        word_valid, spill_valid, word_full;
  logic [1:0]  word_handset;
  logic [35:0] word, spill;
  logic [5:0]  word_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word_valid  <= 1'b0;
      spill_valid <= 1'b0;
    end else begin
      word_valid  <= shifted_valid;
      spill_valid <= shifted_spill;
    end

  always_ff @(posedge clk) begin
    word         <= placed[67:32];
    spill        <= {placed[31:0], 4'h0};
    word_full    <= shifted_full;
    word_handset <= shifted_handset;
    word_count   <= shifted_count;
  end

  // Word index per handset, 12 bits so the line count of bits 11:1 can run
  // a ring ahead of or behind the reader. A word's index is formed two
  // stages early from its handset's count and the full words of that
  // handset in the two stages ahead of it, so the lines pending leave from
  // registers.
  logic [3:0][11:0] write_index;
  logic [11:0]      shifted_index_next, index_next;
  logic [9:0]       shifted_index, index;
  logic             lane, high;
  logic [1:0]       ahead, ahead_next;

  assign ahead      = 2'(word_valid && word_full && word_handset == masked_handset) +
                      2'(shifted_valid && shifted_full && shifted_handset == masked_handset);
  assign ahead_next = ahead + 2'd1;

  always_ff @(posedge clk) begin
    shifted_index      <= 10'(write_index[masked_handset] + 12'(ahead));
    shifted_index_next <= write_index[masked_handset] + 12'(ahead_next);
    index              <= shifted_index;
    index_next         <= shifted_index_next;
  end

  assign lane = word_handset[1];
  assign high = word_handset[0];

  always_ff @(posedge clk or posedge rst)
    if (rst) write_index <= '0;
    else if (word_valid && word_full) write_index[word_handset] <= index_next;

  // A reader that asks in the next cycle avoids the lines written with it,
  // so no line is read while it is written; they are the lines of the word
  // in the stage before
  assign pending              = shifted_valid ? 2'(1) << shifted_handset[1] : '0;
  assign pending_address      = {shifted_handset[0], shifted_index[9:1]};
  assign pending_next         = shifted_valid && shifted_index[0] && shifted_spill ? 2'(1) << shifted_handset[1] : '0;
  assign pending_next_address = {shifted_handset[0], shifted_index_next[9:1]};

  // Writes are registered before the RAMs; an odd word's spill goes to the
  // even RAM on the next line
  logic        write_even, write_odd, write_lane;
  logic [9:0]  write_even_address, write_odd_address;
  logic [35:0] even_data, odd_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_even <= 1'b0;
      write_odd  <= 1'b0;
    end else begin
      write_even <= word_valid && (index[0] ? spill_valid : 1'b1);
      write_odd  <= word_valid && (index[0] ? 1'b1 : spill_valid);
    end

  always_ff @(posedge clk) begin
    write_lane         <= lane;
    write_even_address <= {high, index[0] ? index_next[9:1] : index[9:1]};
    write_odd_address  <= {high, index[9:1]};
    even_data          <= index[0] ? spill : word;
    odd_data           <= index[0] ? word : spill;
  end

  //============================================================================
  // Rings, a line of 72 bits is one even and one odd word
  //============================================================================

  for (genvar l = 0; l < 2; l++) begin : lanes
    // Address bit 9 is the handset, so one RAM pair serves both rings
    (* no_rw_check *) logic [35:0] ram_even [1024];
    (* no_rw_check *) logic [35:0] ram_odd  [1024];

    logic [35:0] even_q, odd_q;
    logic        read_held;

    always_ff @(posedge clk) begin
      if (write_even && write_lane == 1'(l)) ram_even[write_even_address] <= even_data;
      if (write_odd && write_lane == 1'(l))  ram_odd[write_odd_address]   <= odd_data;
    end

    always_ff @(posedge clk)
      if (read_enable[l]) begin
        even_q <= ram_even[read_address];
        odd_q  <= ram_odd[read_address];
      end

    always_ff @(posedge clk or posedge rst)
      if (rst) read_held <= 1'b0;
      else     read_held <= read_enable[l];

    // Cleared when this lane was not read, so the lanes can be ORed
    always_ff @(posedge clk)
      if (read_held) read_data[l] <= {even_q, odd_q};
      else           read_data[l] <= '0;
  end

  //============================================================================
  // Bits written and room
  //============================================================================

  // Bits count once their RAM write is issued, so a merge that sees them
  // also reads them
  logic       counted_valid;
  logic [1:0] counted_handset;
  logic [5:0] counted_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) counted_valid <= 1'b0;
    else     counted_valid <= word_valid;

  always_ff @(posedge clk) begin
    counted_handset <= word_handset;
    counted_count   <= word_count;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) received <= '0;
    else if (counted_valid) received[counted_handset] <= received[counted_handset] + 17'(counted_count);

  for (genvar h = 0; h < 4; h++) begin : rooms
    logic signed [10:0] fill;
    assign fill = signed'(write_index[h][11:1] - read_line[h]);

    always_ff @(posedge clk or posedge rst)
      if (rst) room[h] <= 1'b0;
      else     room[h] <= fill < ROOM_LINES;
  end

endmodule
