//------------------------------------------------------------------------------
// ctl_framer.sv : message framing, CRC check and arrival stamp
//------------------------------------------------------------------------------

module ctl_framer
  import ulsch_pkg::*;
#(
  parameter int RING_LOG2 = 11
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 word_valid,
  input  logic [15:0]          word,
  input  logic [19:0]          tick,

  input  logic [RING_LOG2:0]   read_pointer,
  output logic                 ring_write,
  output logic [RING_LOG2-1:0] ring_address,
  output logic [15:0]          ring_data,
  output logic [RING_LOG2:0]   commit_pointer,

  output logic                 message_event,
  output logic                 crc_error_event
);

  localparam logic [15:0] START_WORD   = 16'h5A5A;
  localparam logic [15:0] IDLE_FIRST   = 16'hEEEE;
  localparam logic [15:0] IDLE_SECOND  = 16'h4444;
  localparam int          HEADER_WORDS = 4;
  localparam int          RING_WORDS   = 1 << RING_LOG2;
  localparam int          ROOM_LIMIT   = RING_WORDS - HEADER_WORDS - UCI_LIMIT / 8;

  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [15:0] data);
    logic [15:0] value;
    value = crc;
    for (int i = 15; i >= 0; i--)
      value = {value[14:0], 1'b0} ^ ((value[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    return value;
  endfunction

  // Compares with constants are made bit by bit from the LSB up, which maps
  // to LUTs rather than a carry chain.
  function automatic logic above(input logic [12:0] value, input logic [12:0] limit);
    logic greater;
    greater = 1'b0;
    for (int i = 0; i < 13; i++) greater = limit[i] ? value[i] && greater : value[i] || greater;
    return greater;
  endfunction

  //============================================================================
  // Start detection and room
  //============================================================================

  logic [15:0]        previous_word, older_word;
  logic               idle_pair, start_seen;
  logic [RING_LOG2:0] base;
  logic               room;

  always_ff @(posedge clk) begin
    previous_word <= word;
    older_word    <= previous_word;
  end

  // A start word counts only behind an idle pair, so a 0x5A5A inside a
  // dropped message does not open a new one.
  assign idle_pair  = (previous_word == IDLE_FIRST  && older_word == IDLE_SECOND)
                   || (previous_word == IDLE_SECOND && older_word == IDLE_FIRST);
  assign start_seen = word_valid && word == START_WORD && idle_pair;

  always_ff @(posedge clk or posedge rst)
    if (rst) room <= 1'b0;
    else     room <= !above(13'((RING_LOG2 + 1)'(base - read_pointer)), 13'(ROOM_LIMIT));

  //============================================================================
  // Message
  //============================================================================

  typedef enum logic [2:0] {HUNT, FIELDS, SLOT, COUNT, PAYLOAD, CHECK} framer_state_t;

  framer_state_t      state;
  message_header_t    header;
  logic [15:0]        crc;
  logic               store, crc_ok;
  logic [9:0]         remaining;
  logic [RING_LOG2:0] write_pointer;
  logic [12:0]        count_field;
  logic [9:0]         payload_words;
  logic               malformed;

  // The CRC word takes four clk_ctl cycles from the gearbox sampling edge to
  // the stamp register, and the tick takes as many (two synchronizer stages,
  // the Gray conversion and tick_delayed). The stamp is therefore the tick at
  // the sampling edge, and the pipeline depth is taken off by the matched
  // delay instead of a subtraction. The tick crosses from clk_dp through a
  // synchronizer, so the stamp matches the tick at the pins to within about
  // three clk_dp cycles either way.
  logic [19:0] tick_delayed;

  always_ff @(posedge clk) tick_delayed <= tick;

  // A count above the limit leaves the length unknown, so such a message is
  // dropped and framing waits for the next start word. A message for part 3
  // is framed and checked like any other, and the placement unit drops it.
  assign count_field   = word[12:0];
  assign payload_words = count_field[12:3] + 10'(count_field[2:0] != '0);
  assign malformed     = above(count_field, 13'(UCI_LIMIT));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= HUNT;
      header        <= '0;
      crc           <= '0;
      store         <= 1'b0;
      crc_ok        <= 1'b0;
      remaining     <= '0;
      write_pointer <= '0;
    end else begin
      case (state)
        HUNT:
          if (start_seen) begin
            crc   <= 16'hFFFF;
            store <= room;
            state <= FIELDS;
          end

        FIELDS: begin
          header.handset <= word[15:13];
          header.part    <= word[12:11];
          header.dl_harq <= word[7:4];
          crc            <= crc16_word(crc, word);
          state          <= SLOT;
        end

        SLOT: begin
          header.slot <= word;
          crc         <= crc16_word(crc, word);
          state       <= COUNT;
        end

        COUNT: begin
          header.count  <= count_field;
          crc           <= crc16_word(crc, word);
          remaining     <= payload_words;
          write_pointer <= base + (RING_LOG2 + 1)'(HEADER_WORDS);
          if (malformed)               state <= HUNT;
          else if (count_field == 0)   state <= CHECK;
          else                         state <= PAYLOAD;
        end

        PAYLOAD: begin
          crc           <= crc16_word(crc, word);
          remaining     <= remaining - 1'b1;
          write_pointer <= write_pointer + 1'b1;
          if (remaining == 10'd1) state <= CHECK;
        end

        // The register run over the CRC word itself ends at zero.
        CHECK: begin
          crc_ok       <= crc16_word(crc, word) == 16'h0000;
          header.stamp <= tick_delayed;
          state        <= HUNT;
        end

        default: state <= HUNT;
      endcase

      if (!word_valid) state <= HUNT;
    end

  //============================================================================
  // Ring writes and commit
  //============================================================================

  // Payload goes in behind four ring words kept for the header, which is
  // written once the stamp and CRC result are known. The header writes end at
  // least one cycle before the next message can write payload, because a
  // start word needs two idle words in front of it.
  logic               committing, commit_done;
  logic [1:0]         commit_index;
  logic [RING_LOG2:0] commit_base;
  logic [63:0]        header_bits;

  assign header_bits = {5'b00000, crc_ok, header};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      base            <= '0;
      commit_pointer  <= '0;
      commit_base     <= '0;
      committing      <= 1'b0;
      commit_done     <= 1'b0;
      commit_index    <= '0;
      message_event   <= 1'b0;
      crc_error_event <= 1'b0;
    end else begin
      message_event   <= 1'b0;
      crc_error_event <= 1'b0;
      commit_done     <= 1'b0;

      if (state == COUNT && malformed) crc_error_event <= 1'b1;

      if (state == CHECK) begin
        if (store) begin
          commit_base  <= base;
          base         <= write_pointer;
          committing   <= 1'b1;
          commit_index <= '0;
        end else begin
          crc_error_event <= 1'b1;
        end
      end

      if (committing) begin
        commit_index <= commit_index + 1'b1;
        if (commit_index == 2'd3) begin
          committing  <= 1'b0;
          commit_done <= 1'b1;
        end
      end

      if (commit_done) begin
        commit_pointer  <= base;
        message_event   <= crc_ok;
        crc_error_event <= !crc_ok;
      end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) ring_write <= 1'b0;
    else     ring_write <= committing || (state == PAYLOAD && store && word_valid);

  always_ff @(posedge clk)
    if (committing) begin
      ring_address <= RING_LOG2'(commit_base + (RING_LOG2 + 1)'(commit_index));
      ring_data    <= header_bits[63 - 16 * commit_index -: 16];
    end else begin
      ring_address <= write_pointer[RING_LOG2-1:0];
      ring_data    <= word;
    end

endmodule
