//------------------------------------------------------------------------------
// ctl_reader.sv : message ring reader into the message FIFO
//------------------------------------------------------------------------------

module ctl_reader
  import ulsch_pkg::*;
#(
  parameter int RING_LOG2 = 11
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic [RING_LOG2:0]   commit_pointer,
  output logic [RING_LOG2:0]   read_pointer,
  output logic                 ring_read,
  output logic [RING_LOG2-1:0] ring_address,
  input  logic [15:0]          ring_data,

  input  logic                 fifo_running,
  input  logic                 fifo_ready,
  output logic                 fifo_valid,
  output logic [60:0]          fifo_data
);

  //============================================================================
  // Prefetch buffer
  //============================================================================

  // The RAM output is registered once, so a word lands in the buffer three
  // cycles after its read. Reads are issued while at most three words are held
  // or in flight, so the four-entry buffer never overflows and a word leaves
  // every cycle.
  logic [15:0] buffer [4];
  logic [1:0]  buffer_head, buffer_tail;
  logic [2:0]  buffer_count, in_flight;
  logic [1:0]  pending;
  logic        pop;
  logic [15:0] head_word, ring_word;

  assign in_flight    = {2'b00, pending[0]} + {2'b00, pending[1]};
  assign ring_read    = read_pointer != commit_pointer && buffer_count + in_flight <= 3'd3;
  assign ring_address = read_pointer[RING_LOG2-1:0];
  assign head_word    = buffer[buffer_head];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_pointer <= '0;
      pending      <= '0;
      buffer_head  <= '0;
      buffer_tail  <= '0;
      buffer_count <= '0;
    end else begin
      pending      <= {pending[0], ring_read};
      read_pointer <= read_pointer + (RING_LOG2 + 1)'(ring_read);
      if (pending[1]) buffer_tail <= buffer_tail + 1'b1;
      if (pop)        buffer_head <= buffer_head + 1'b1;
      buffer_count <= buffer_count + {2'b00, pending[1]} - {2'b00, pop};
    end

  always_ff @(posedge clk) begin
    ring_word <= ring_data;
    if (pending[1]) buffer[buffer_tail] <= ring_word;
  end

  //============================================================================
  // Packing
  //============================================================================

  typedef enum logic [1:0] {HEADER, EMIT, PAYLOAD} packer_state_t;

  packer_state_t   state;
  logic [58:0]     header_bits;
  logic [1:0]      header_index;
  logic [9:0]      remaining;
  logic            dropping, discard, available, advance;
  message_header_t header;
  logic            crc_ok;
  logic [9:0]      payload_words;

  // A message that meets a stopped FIFO is read out and discarded to its end,
  // so the far side restarts on a header.
  assign discard       = (state == PAYLOAD && dropping) || !fifo_running;
  assign available     = buffer_count != 0;
  assign advance       = discard || fifo_ready;
  assign header        = header_bits[57:0];
  assign crc_ok        = header_bits[58];
  assign payload_words = header.count[12:3] + 10'(header.count[2:0] != '0);

  always_comb begin
    pop        = 1'b0;
    fifo_valid = 1'b0;
    fifo_data  = '0;
    case (state)
      HEADER:
        pop = available;
      EMIT: begin
        fifo_valid = !discard;
        fifo_data  = {1'b1, header.count == 0, header.count == 0 && crc_ok, header};
      end
      PAYLOAD: begin
        pop        = available && advance;
        fifo_valid = available && !discard;
        fifo_data  = {1'b0, remaining == 10'd1, remaining == 10'd1 && crc_ok, 42'd0, head_word};
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state        <= HEADER;
      header_index <= '0;
      remaining    <= '0;
      dropping     <= 1'b0;
    end else begin
      case (state)
        HEADER:
          if (available) begin
            header_index <= header_index + 1'b1;
            if (header_index == 2'd3) state <= EMIT;
          end

        EMIT: begin
          dropping  <= !fifo_running;
          remaining <= payload_words;
          if (advance && header.count == 0) state <= HEADER;
          else if (advance)                 state <= PAYLOAD;
        end

        PAYLOAD: begin
          if (!fifo_running) dropping <= 1'b1;
          if (pop) begin
            remaining <= remaining - 1'b1;
            if (remaining == 10'd1) begin
              dropping <= 1'b0;
              state    <= HEADER;
            end
          end
        end

        default: state <= HEADER;
      endcase
    end

  always_ff @(posedge clk)
    if (state == HEADER && available) header_bits <= {header_bits[42:0], head_word};

endmodule
