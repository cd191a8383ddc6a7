//------------------------------------------------------------------------------
// rgmii_tx.sv : RGMII transmit MAC with preamble, padding and FCS
//------------------------------------------------------------------------------

module rgmii_tx
  import host_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Frame words as the receiver forms them, two leading bytes skipped
  input  logic        word_valid,
  input  logic        word_last,
  input  logic [31:0] word_data,
  output logic        word_ready,

  output logic [3:0]  tx_data_rise,
  output logic [3:0]  tx_data_fall,
  output logic        tx_ctl_rise,
  output logic        tx_ctl_fall,

  // No frame starts while hold is high, and held reports that none is on
  // the wire.
  input  logic        hold,
  output logic        held,

  output logic        underrun
);

  localparam int MIN_BYTES = MIN_FRAME - 4;
  localparam int GAP_BYTES = 12;

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, FCS, GAP} tx_state_t;

  tx_state_t   state;
  logic [3:0]  count;
  logic [31:0] word;
  logic [1:0]  lane;
  logic        last_word;
  logic [5:0]  short;
  logic [31:0] crc;
  logic [7:0]  out_byte;
  logic        out_enable, out_error;
  logic [7:0]  data_byte, crc_byte;

  always_comb
    case (lane)
      2'd0:    data_byte = word[31:24];
      2'd1:    data_byte = word[23:16];
      2'd2:    data_byte = word[15:8];
      default: data_byte = word[7:0];
    endcase

  // Data and padding bytes share one FCS step.
  assign crc_byte = state == DATA ? data_byte : 8'h00;

  // A new word is taken as the last byte of the current one leaves.
  assign word_ready = (state == PREAMBLE && count == 4'd7)
                   || (state == DATA && lane == 2'd3 && !last_word);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state      <= IDLE;
      count      <= '0;
      word       <= '0;
      lane       <= '0;
      last_word  <= 1'b0;
      short      <= '0;
      crc        <= '1;
      out_byte   <= '0;
      out_enable <= 1'b0;
      out_error  <= 1'b0;
      underrun   <= 1'b0;
      held       <= 1'b0;
    end else begin
      out_enable <= 1'b0;
      out_error  <= 1'b0;
      out_byte   <= '0;
      underrun   <= 1'b0;
      held       <= hold && state == IDLE;

      case (state)
        IDLE:
          if (word_valid && !hold) begin
            state <= PREAMBLE;
            count <= '0;
          end

        PREAMBLE: begin
          out_enable <= 1'b1;
          out_byte   <= count == 4'd7 ? 8'hD5 : 8'h55;
          count      <= count + 4'd1;
          if (count == 4'd7) begin
            state     <= DATA;
            word      <= word_data;
            last_word <= word_last;
            lane      <= 2'd2;
            short     <= 6'(MIN_BYTES);
            crc       <= '1;
          end
        end

        DATA: begin
          out_enable <= 1'b1;
          out_byte   <= data_byte;
          crc        <= crc32_byte(crc, crc_byte);
          if (short != '0) short <= short - 6'd1;
          lane       <= lane + 2'd1;
          if (lane == 2'd3) begin
            // bytes still short of the minimum frame are padded
            if (last_word)
              state <= short > 6'd1 ? PAD : FCS;
            else if (!word_valid) begin
              // An empty queue inside a frame ends it with an error byte.
              out_error <= 1'b1;
              underrun  <= 1'b1;
              state     <= GAP;
              count     <= '0;
            end else begin
              word      <= word_data;
              last_word <= word_last;
            end
            count <= '0;
          end
        end

        PAD: begin
          out_enable <= 1'b1;
          out_byte   <= '0;
          crc        <= crc32_byte(crc, crc_byte);
          short      <= short - 6'd1;
          if (short == 6'd1) begin
            state <= FCS;
            count <= '0;
          end
        end

        FCS: begin
          out_enable <= 1'b1;
          out_byte   <= ~crc[7:0];
          crc        <= {8'h00, crc[31:8]};
          count      <= count + 4'd1;
          if (count == 4'd3) begin
            state <= GAP;
            count <= '0;
          end
        end

        GAP: begin
          count <= count + 4'd1;
          if (count == 4'(GAP_BYTES - 1)) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end

  assign tx_data_rise = out_byte[3:0];
  assign tx_data_fall = out_byte[7:4];
  assign tx_ctl_rise  = out_enable;
  assign tx_ctl_fall  = out_enable ^ out_error;

endmodule
