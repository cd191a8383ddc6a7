//------------------------------------------------------------------------------
// host_receive.sv : receive frame ring, frame checks and filter
//------------------------------------------------------------------------------

module host_receive
  import host_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        word_valid,
  input  logic        word_end,
  input  logic [31:0] word_data,
  output logic        word_ready,
  input  logic        link_up,

  input  logic [47:0] mac_address,
  input  logic        port_open,

  // Accepted frames in arrival order. Word 0 of a frame holds its byte
  // count in bits 26:16. A frame stays in the ring until frame_done.
  output logic        frame_valid,
  input  logic        frame_take,
  input  logic        frame_done,
  input  logic [8:0]  frame_words,

  // Reads of the oldest frame, two cycles from index to data
  input  logic [8:0]  read_index,
  output logic [31:0] read_data,

  output logic        rx_accepted,
  output logic        rx_fcs_error,
  output logic        rx_dropped,
  output logic        rx_overflow
);

  //============================================================================
  // Frame ring of 1,024 words
  //============================================================================

  // Only words of finished frames are read, and no write reaches them, so
  // the memory needs no collision logic. The halves are written apart, as
  // the byte count of a frame replaces only the upper half of its word 0.
  (* no_rw_check *)
  logic [15:0] ring_high [1024];
  (* no_rw_check *)
  logic [15:0] ring_low [1024];
  logic        ring_write, store;
  logic [9:0]  ring_write_address, ring_read_address;
  logic [15:0] ring_write_high;
  logic [31:0] ring_read;

  // Pointers carry a wrap bit. The oldest frame starts at the release
  // pointer, as frames are done in arrival order.
  logic [10:0] write_pointer, frame_start, release_pointer;
  logic        room;

  assign ring_read_address = release_pointer[9:0] + 10'(read_index);

  // A word is stored only with a margin of eight free words, as the room
  // flag is a cycle old and words arrive at most one every three cycles.
  always_ff @(posedge clk or posedge rst)
    if (rst) room <= 1'b0;
    else     room <= 11'(write_pointer - release_pointer) <= 11'd1016;

  //============================================================================
  // Frame intake
  //============================================================================

  logic        in_valid, in_end, link_lost;
  logic [31:0] in_data;

  assign word_ready = 1'b1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_valid  <= 1'b0;
      in_end    <= 1'b0;
      link_lost <= 1'b1;
    end else begin
      in_valid  <= word_valid;
      in_end    <= word_end;
      link_lost <= !link_up;
    end

  always_ff @(posedge clk) in_data <= word_data;

  logic        frame_full, ignore_frame;
  logic [2:0]  word_index;
  logic [47:0] destination;
  logic [15:0] ethertype;
  logic        address_match, type_match;
  logic        runt, giant, end_good, end_overflow;
  logic [5:0]  waiting;

  // The end word is judged a cycle after it arrives, and its verdict taken a
  // cycle later still. The next frame's first word is at least five words
  // of gap and preamble away.
  logic        end_valid, end_accept, end_full, end_runt;
  logic [10:0] end_length;

  assign runt         = in_data[10:6] == '0;
  assign giant        = above(32'(in_data[10:0]), MAX_FRAME);
  assign end_good     = in_data[29] && !in_data[30];
  assign end_overflow = in_data[31] || frame_full;

  assign store = in_valid && !in_end && room && !frame_full && !ignore_frame;

  // The byte count is written into word 0 when the frame is accepted.
  always_comb begin
    ring_write         = store;
    ring_write_address = write_pointer[9:0];
    ring_write_high    = in_data[31:16];
    if (end_valid && end_accept) begin
      ring_write         = 1'b1;
      ring_write_address = frame_start[9:0];
      ring_write_high    = {5'd0, end_length};
    end
  end

  always_ff @(posedge clk) begin
    if (ring_write) ring_high[ring_write_address] <= ring_write_high;
    if (store)      ring_low[write_pointer[9:0]]  <= in_data[15:0];
    ring_read <= {ring_high[ring_read_address], ring_low[ring_read_address]};
    read_data <= ring_read;
  end

  // The header fields arrive long before the end word.
  always_ff @(posedge clk) begin
    address_match <= destination == mac_address;
    type_match    <= ethertype == ETHERTYPE;
  end


  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame_full      <= 1'b0;
      ignore_frame    <= 1'b1;
      word_index      <= '0;
      destination     <= '0;
      ethertype       <= '0;
      write_pointer   <= '0;
      frame_start     <= '0;
      release_pointer <= '0;
      waiting         <= '0;
      frame_valid     <= 1'b0;
      end_valid       <= 1'b0;
      end_accept      <= 1'b0;
      end_full        <= 1'b0;
      end_runt        <= 1'b0;
      end_length      <= '0;
      rx_accepted     <= 1'b0;
      rx_fcs_error    <= 1'b0;
      rx_dropped      <= 1'b0;
      rx_overflow     <= 1'b0;
    end else begin
      rx_accepted  <= 1'b0;
      rx_fcs_error <= 1'b0;
      rx_dropped   <= 1'b0;
      rx_overflow  <= 1'b0;
      end_valid    <= in_valid && in_end;

      if (frame_done) release_pointer <= release_pointer + 11'(frame_words);
      waiting <= waiting + 6'(end_valid && end_accept) - 6'(frame_take);

      // The flag is a cycle late, which the reader allows, as it takes no
      // frame for many cycles after a take.
      frame_valid <= waiting != '0;

      // A frame whose first word comes while the port is closed is ignored
      // whole, and counts nowhere.
      if (!in_valid && word_index == '0) ignore_frame <= !port_open;

      if (in_valid && !in_end) begin
        if (!room) frame_full <= 1'b1;
        if (store) write_pointer <= write_pointer + 11'd1;
        if (word_index != 3'd4) word_index <= word_index + 3'd1;
        case (word_index)
          3'd0:    destination[47:32] <= in_data[15:0];
          3'd1:    destination[31:0]  <= in_data;
          3'd3:    ethertype          <= in_data[15:0];
          default: ;
        endcase
      end

      if (in_valid && in_end) begin
        frame_full <= 1'b0;
        word_index <= '0;
        end_length <= in_data[10:0];
        end_full   <= end_overflow && !ignore_frame;
        end_runt   <= (runt || giant) && !ignore_frame;
        end_accept <= !ignore_frame && !end_overflow && !runt && !giant && end_good && address_match && type_match;
        if (!ignore_frame && !end_overflow && !runt && !giant) begin
          rx_fcs_error <= !end_good;
          rx_dropped   <= end_good && !(address_match && type_match);
        end
      end

      if (end_valid) begin
        if (end_accept) begin
          rx_accepted <= 1'b1;
          frame_start <= write_pointer;
        end else
          write_pointer <= frame_start;
        rx_overflow <= end_full;
        if (end_runt && !end_full) rx_dropped <= 1'b1;
      end

      // A receive reset cuts the frame in flight, whose end word then never
      // comes. Its words are given back and the next word starts a frame.
      if (link_lost && !end_valid) begin
        frame_full    <= 1'b0;
        word_index    <= '0;
        write_pointer <= frame_start;
      end
    end

endmodule
