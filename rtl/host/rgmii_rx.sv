//------------------------------------------------------------------------------
// rgmii_rx.sv : RGMII receive MAC, framing and FCS check
//------------------------------------------------------------------------------

module rgmii_rx
  import host_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [3:0]  rx_data_rise,
  input  logic [3:0]  rx_data_fall,
  input  logic        rx_ctl_rise,
  input  logic        rx_ctl_fall,

  // Frame words, first byte in bits 31:24, two zero bytes ahead of the
  // destination address; an end word closes each frame.
  output logic        word_valid,
  output logic        word_end,
  output logic [31:0] word_data,
  input  logic        word_ready
);

  // Words beyond the longest accepted frame are not stored.
  localparam int STORE_WORDS = 384;

  //============================================================================
  // Byte capture
  //============================================================================

  logic [7:0] rx_byte;
  logic       rx_valid, rx_error;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rx_byte  <= '0;
      rx_valid <= 1'b0;
      rx_error <= 1'b0;
    end else begin
      rx_byte  <= {rx_data_fall, rx_data_rise};
      rx_valid <= rx_ctl_rise;
      rx_error <= rx_ctl_rise ^ rx_ctl_fall;
    end

  //============================================================================
  // Framing
  //============================================================================

  typedef enum logic [1:0] {IDLE, PREAMBLE, DATA, DROP} rx_state_t;

  rx_state_t   state;
  logic [31:0] crc;
  logic [10:0] length;
  logic [1:0]  lane;
  logic [8:0]  stored;
  logic [31:0] assembly;
  logic        frame_error, frame_overflow, lost;
  logic        data_pending, end_pending;
  logic [31:0] data_word, end_word;
  logic        data_push, end_push;

  logic tail_word, tail_overflow, tail_push;
  logic out_ready;

  // The partial last word leaves ahead of the end word.
  assign tail_word     = lane != 2'd0 && stored != 9'(STORE_WORDS);
  assign tail_overflow = tail_word && data_pending && !out_ready;
  assign tail_push     = tail_word && !tail_overflow;

  assign data_push = data_pending && out_ready;
  assign end_push  = end_pending && !data_pending && out_ready;

  // Bytes gather in a word that is cleared as each word leaves and as a
  // frame starts, so a partial last word carries zeros. It has no reset, so
  // the clear is the flip-flops' synchronous reset.
  always_ff @(posedge clk)
    if ((state == PREAMBLE && rx_valid && rx_byte == 8'hD5) || (state == DATA && rx_valid && lane == 2'd3))
      assembly <= '0;
    else if (state == DATA && rx_valid)
      case (lane)
        2'd0:    assembly[31:24] <= rx_byte;
        2'd1:    assembly[23:16] <= rx_byte;
        default: assembly[15:8]  <= rx_byte;
      endcase

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state          <= IDLE;
      crc            <= '1;
      length         <= '0;
      lane           <= 2'd2;
      stored         <= '0;
      frame_error    <= 1'b0;
      frame_overflow <= 1'b0;
      lost           <= 1'b0;
      data_pending   <= 1'b0;
      end_pending    <= 1'b0;
      data_word      <= '0;
      end_word       <= '0;
    end else begin
      if (data_push) data_pending <= 1'b0;
      if (end_push)  end_pending  <= 1'b0;

      case (state)
        IDLE:
          if (rx_valid) state <= rx_byte == 8'h55 ? PREAMBLE : DROP;

        PREAMBLE:
          if (!rx_valid)
            state <= IDLE;
          else if (rx_byte == 8'hD5) begin
            // A frame that finds the previous end word still waiting is lost.
            if (end_pending) begin
              lost  <= 1'b1;
              state <= DROP;
            end else begin
              state          <= DATA;
              crc            <= '1;
              length         <= '0;
              lane           <= 2'd2;
              stored         <= '0;
              frame_error    <= 1'b0;
              frame_overflow <= 1'b0;
            end
          end else if (rx_byte != 8'h55)
            state <= DROP;

        DATA:
          if (rx_valid) begin
            crc         <= crc32_byte(crc, rx_byte);
            lane        <= lane + 2'd1;
            frame_error <= frame_error || rx_error;
            if (length != '1) length <= length + 11'd1;
            if (lane == 2'd3) begin
              if (stored != 9'(STORE_WORDS)) begin
                stored <= stored + 9'd1;
                if (data_pending && !out_ready)
                  frame_overflow <= 1'b1;
                else begin
                  data_pending <= 1'b1;
                  data_word    <= {assembly[31:8], rx_byte};
                end
              end
            end
          end else begin
            state       <= IDLE;
            end_pending <= 1'b1;
            end_word    <= {frame_overflow || tail_overflow || lost, frame_error, crc == CRC32_RESIDUE,
                            18'd0, length};
            lost        <= 1'b0;
            if (tail_push) begin
              data_pending <= 1'b1;
              data_word    <= assembly;
            end
          end

        DROP:
          if (!rx_valid) state <= IDLE;
      endcase
    end

  //============================================================================
  // Output register, which takes a word only when empty, so the FIFO's ready
  // reaches no decision above. A word every other cycle is twice the rate
  // of the line.
  //============================================================================

  logic out_push;

  assign out_ready = !word_valid;
  assign out_push  = (data_pending || end_pending) && out_ready;

  always_ff @(posedge clk)
    if (out_push) {word_end, word_data} <= data_pending ? {1'b0, data_word} : {1'b1, end_word};

  always_ff @(posedge clk or posedge rst)
    if (rst)             word_valid <= 1'b0;
    else if (out_push)   word_valid <= 1'b1;
    else if (word_ready) word_valid <= 1'b0;

endmodule
