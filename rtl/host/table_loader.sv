//------------------------------------------------------------------------------
// table_loader.sv : master table checks and datapath table stream
//------------------------------------------------------------------------------

module table_loader
  import ulsch_pkg::*;
  import host_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        cancel,
  output logic        busy,
  output logic        done,
  output logic        aborted,
  output logic [3:0]  failed_table,

  // Earlier write queue entries must have issued first.
  input  logic [7:0]  queue_pushed,
  input  logic [7:0]  queue_popped,

  // SDRAM reads
  output logic        read_valid,
  output logic [23:0] read_address,
  output logic [5:0]  read_count,
  input  logic        read_ready,
  input  logic        read_data_valid,
  input  logic [31:0] read_data,

  // Table words to the datapath
  output logic        table_valid,
  output logic [3:0]  table_id,
  output logic [11:0] table_addr,
  output logic [31:0] table_data,
  output logic        table_last,
  input  logic        table_ready,
  input  logic        table_drop
);

  localparam logic [3:0] LAST_TABLE = 4'd10;
  localparam logic [2:0] RING_BASE  = 3'b110;

  //============================================================================
  // Scratch RAM: graph entry flags in the check pass, staging ring in the
  // stream pass
  //============================================================================

  // No read whose word is used meets a write of that word, so the memory
  // needs no collision logic.
  (* no_rw_check *)
  logic [31:0] scratch [512];
  logic        scratch_write, store;
  logic [8:0]  scratch_write_address, scratch_read_address, store_address;
  logic [31:0] scratch_write_data, scratch_read, scratch_out, store_data;

  always_ff @(posedge clk) begin
    store_address <= scratch_write_address;
    store_data    <= scratch_write_data;
    if (store) scratch[store_address] <= store_data;
    scratch_read <= scratch[scratch_read_address];
    scratch_out  <= scratch_read;
  end

  // Writes land a cycle after they are formed, and a ring word is fetched
  // only once it has landed.
  logic [5:0] ring_stored;

  always_ff @(posedge clk or posedge rst)
    if (rst) store <= 1'b0;
    else     store <= scratch_write;

  //============================================================================
  // Requests, one aligned run of up to 32 words at a time
  //============================================================================

  typedef enum logic [2:0] {IDLE, DRAIN, CHECK, STREAM, FLUSH, FINISH} loader_state_t;

  loader_state_t state;
  logic [7:0]    drain_mark;
  logic [3:0]    request_table, receive_table;
  logic [11:5]   requested;
  logic [11:0]   received;
  logic [11:0]   request_words, left;
  logic [9:0]    words_asked, words_come;
  logic          failed;
  logic [3:0]    failed_id;
  logic [6:0]    ring_reserved, ring_taken;
  logic [3:0]    request_taken;
  logic          read_taken;

  assign request_words = table_words(request_table);

  // Last word and last graph entry of the table being received, registered;
  // a new table's first word can never look like the old table's last
  logic [11:0] receive_last;
  logic [8:0]  entry, entry_last;
  logic        at_last, at_entry_last;

  always_ff @(posedge clk) begin
    receive_last <= table_final(receive_table);
    entry_last   <= receive_table == 4'd4 ? 9'd196 : 9'd315;
  end

  assign at_last       = received == receive_last;
  assign at_entry_last = entry == entry_last;
  assign busy          = state != IDLE;

  // The request position, the words left in the table, the next run and
  // the ring's room follow one another a cycle apart, so a request waits
  // four cycles after the last one was taken.
  logic [5:0]  next_count;
  logic        ring_room, request_due;

  always_ff @(posedge clk) begin
    left       <= request_words - {requested, 5'd0};
    next_count <= above(32'(left), 32'd31) ? 6'd32 : 6'(left);
    ring_room  <= 7'(ring_reserved - ring_taken) + 7'(next_count) <= 7'd64;
  end

  assign request_due = !aborted && !failed && request_table <= LAST_TABLE
                    && (state == CHECK || (state == STREAM && ring_room));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_valid   <= 1'b0;
      read_address <= '0;
      read_count   <= '0;
    end else if (read_valid && read_ready) begin
      read_valid <= 1'b0;
    end else if (!read_valid) begin
      read_valid   <= request_due && request_taken == '0;
      read_address <= {TABLE_BASE[23:16], request_table, requested, 5'd0};
      read_count   <= next_count;
    end

  // Words read are registered as they arrive.
  logic        data_valid;
  logic [31:0] data;

  always_ff @(posedge clk or posedge rst)
    if (rst) data_valid <= 1'b0;
    else     data_valid <= read_data_valid;

  always_ff @(posedge clk) data <= read_data;

  //============================================================================
  // Check pipeline: words are checked two cycles after they arrive, when the
  // flags of their graph entry have been read
  //============================================================================

  logic        check_word, valid_1, valid_2;
  logic [31:0] word_1, word_2;
  logic [3:0]  table_1, table_2;
  logic [11:0] index_1, index_2;
  logic        end_1, end_2, set_end_1, set_end_2;
  logic [3:0]  map_word;

  assign check_word = data_valid && state == CHECK && !aborted;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid_1   <= 1'b0;
      valid_2   <= 1'b0;
      table_1   <= '0;
      table_2   <= '0;
      index_1   <= '0;
      index_2   <= '0;
      end_1     <= 1'b0;
      end_2     <= 1'b0;
      set_end_1 <= 1'b0;
      set_end_2 <= 1'b0;
    end else begin
      valid_1   <= check_word;
      valid_2   <= valid_1;
      table_1   <= receive_table;
      table_2   <= table_1;
      index_1   <= received;
      index_2   <= index_1;
      end_1     <= at_last;
      end_2     <= end_1;
      set_end_1 <= at_entry_last;
      set_end_2 <= set_end_1;
    end

  always_ff @(posedge clk) begin
    word_1 <= data;
    word_2 <= word_1;
  end

  //----------------------------------------------------------------------------
  // Rules of every table: comparisons on the word in stage 1, with the word
  // before it in stage 2, and their verdict in stage 2
  //----------------------------------------------------------------------------

  logic        graph2, column_high;
  logic [7:0]  row, column, parity;
  logic [8:0]  zc, shift;
  logic [4:0]  crc_length;


  assign graph2      = table_1 == 4'd3 || table_1 == 4'd4;
  assign column_high = graph2 ? above(32'(column), 32'd13) : above(32'(column), 32'd25);
  assign parity      = graph2 ? 8'd10 : 8'd22;
  assign row         = word_1[15:8];
  assign column      = word_1[7:0];
  assign zc          = word_1[8:0];
  assign crc_length  = word_1[28:24];

  // Compares with the word before are made as a word arrives, against the
  // last word checked, and reach stage 1 with it. A start-fraction numerator is
  // compared with the denominator that its group must hold (66 or 50), and
  // with the word before on seven bits, as any wider word fails anyway.
  logic [31:0] previous;
  logic        below_held, above_held, below_fraction, order_low, zc_low, size_bad;

  // The encoder takes the standard lifting sizes only, a 2^j with a = 2, 3,
  // 5, ..., 15 for sets 0 to 7. Above its lowest set bit, such a size holds
  // its set index in the next three bits and nothing higher.
  function automatic logic standard_size(input logic [8:0] size, input logic [2:0] set_index);
    logic found, good;
    found = 1'b0;
    good  = 1'b0;
    for (int j = 0; j < 9; j++)
      if (!found && size[j]) begin
        found = 1'b1;
        good  = (size >> (j + 4)) == '0 && 3'(size >> (j + 1)) == set_index;
      end
    return good;
  endfunction

  // The word in stage 1 is zero above bit 6, 9, 11 or 12.
  logic [3:0] high_zero;
  logic       zero_above_6, zero_above_9, zero_above_11, zero_above_12;

  assign zero_above_12 = high_zero[3];
  assign zero_above_11 = zero_above_12 && high_zero[2];
  assign zero_above_9  = zero_above_11 && high_zero[1];
  assign zero_above_6  = zero_above_9 && high_zero[0];

  // The word checked before the arriving one, across gaps between bursts
  always_ff @(posedge clk)
    if (check_word) previous <= data;

  // The compares with the word before share one subtractor. Bit k of the
  // difference, with bit k of both words, gives the borrow into bit k,
  // which is set exactly when the words' low k bits compare below.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        borrow_7, borrow_9, borrow_16;

  assign difference = {1'b0, data} - {1'b0, previous};
  assign borrow_7   = difference[7] ^ data[7] ^ previous[7];
  assign borrow_9   = difference[9] ^ data[9] ^ previous[9];
  assign borrow_16  = difference[16] ^ data[16] ^ previous[16];

  always_ff @(posedge clk) begin
    below_held     <= difference[32];
    above_held     <= !borrow_7 && data[6:0] != previous[6:0];
    below_fraction <= data[6:0] < (received[2] ? 7'd50 : 7'd66);
    order_low      <= borrow_16 || data[15:0] == previous[15:0];
    zc_low         <= borrow_9 || data[8:0] == previous[8:0];
    size_bad       <= !standard_size(data[8:0], data[18:16]);
    high_zero      <= {data[31:13] == '0, data[12] == '0, data[11:10] == '0, data[9:7] == '0};
  end

  logic order_bad, range_bad, core_bad, extension_bad, extension_hit, low_row;
  logic [1:0] low_index;
  logic [3:0] core_column;
  logic flag_zero, flag_core;
  logic shift_big, shift_nonzero;
  logic rule_bad;
  logic res_nonzero, mask_zero;

  always_ff @(posedge clk) begin
    order_bad     <= index_1 != '0 && order_low;
    range_bad     <= graph2 ? above(32'(column), 32'd51) || above(32'(row), 32'd41)
                            : above(32'(column), 32'd67) || above(32'(row), 32'd45);
    core_bad      <= row[7:2] == '0 && column_high;
    extension_bad <= row[7:2] != '0 && column_high && column != parity + row;
    extension_hit <= row[7:2] != '0 && column == parity + row;
    low_row       <= row[7:2] == '0;
    low_index     <= row[1:0];
    core_column   <= {column == parity + 8'd3, column == parity + 8'd2, column == parity + 8'd1, column == parity};
    flag_zero     <= graph2 ? above(32'(column), 32'd10) : above(32'(column), 32'd22);
    flag_core     <= column == parity && row[7:2] == '0;
    shift_big     <= above(32'(zc), 32'd383);
    shift_nonzero <= zc != '0;
    res_nonzero   <= word_1[11:0] != '0;
    mask_zero     <= word_1[13:0] == '0;

    // rules decided by this word alone, or by it and the word before it,
    // from one compare with each
    case (table_1)
      4'd5: rule_bad <= zc[8:1] == '0 || above(32'(zc), 32'd384) || (index_1 != '0 && zc_low) || size_bad;
      4'd6: rule_bad <= (crc_length != 5'd16 && crc_length != 5'd24) || !word_1[0]
                     || (index_1 == 12'd2 && crc_length != 5'd24);
      4'd7:
        case (index_1[2:0])
          3'd1:    rule_bad <= below_held;
          3'd2,
          3'd3:    rule_bad <= !zero_above_9;
          3'd6,
          3'd7:    rule_bad <= !below_held;
          default: rule_bad <= 1'b0;
        endcase
      4'd8:
        case (index_1[2:0])
          3'd0:    rule_bad <= !zero_above_6 || word_1[6:0] != 7'd66;
          3'd4:    rule_bad <= !zero_above_6 || word_1[6:0] != 7'd50;
          3'd1,
          3'd5:    rule_bad <= !zero_above_6 || !below_fraction;
          default: rule_bad <= !above_held || !zero_above_6 || !below_fraction;
        endcase
      4'd9:    rule_bad <= zero_above_11 || !zero_above_12 || above(32'(word_1[12:0]), 32'd4608);
      4'd10:   rule_bad <= above(32'(word_1[11:0]), 32'd3276)
                        || (word_1[17:12] != '0 && word_1[23:18] >= word_1[17:12]);
      default: rule_bad <= 1'b0;
    endcase
  end

  logic [3:0]  core_p, core_1, core_2, core_3;
  logic [5:0]  extension_rows;
  logic [1:0]  core_count;
  logic [8:0]  core_first, core_second;
  // Every length in range keeps the sum of 14 below 65,536, and a length out
  // of range fails the table anyway, so the sum is kept on 16 bits.
  logic [15:0] symbol_sum;
  logic [13:0] dmrs_mask;
  logic        dmrs_seen, res_after;
  logic [3:0]  symbol;
  logic        fail_now, fail_end, core_fail;

  assign shift  = word_2[8:0];
  assign symbol = map_word - 4'd1;

  // The three core shifts of column p in a set must not all differ.
  assign core_fail = scratch_out[0] && core_count == 2'd2
                  && core_first != core_second && core_first != shift && core_second != shift;

  always_comb begin
    fail_now = 1'b0;
    fail_end = 1'b0;
    case (table_2)
      4'd1, 4'd3: begin
        fail_now = order_bad || range_bad || core_bad || extension_bad;
        fail_end = !((core_p == 4'b1011 || core_p == 4'b1101) && core_1 == 4'b0011 && core_2 == 4'b0110
                     && core_3 == 4'b1100 && extension_rows + 6'(extension_hit) == 6'(table_2 == 4'd3 ? 38 : 42));
      end
      4'd2, 4'd4: fail_now = shift_big || (scratch_out[1] && shift_nonzero) || core_fail;
      4'd5, 4'd6, 4'd7, 4'd8, 4'd9: fail_now = rule_bad;
      4'd10:
        case (map_word)
          4'd0:    fail_now = mask_zero;
          4'd15:   fail_now = word_2 != '0 || !res_after;
          default: fail_now = rule_bad || (dmrs_mask[symbol] && res_nonzero);
        endcase
      default: ;
    endcase
  end

  // The verdict of a word is registered and applied a cycle later. The sum
  // of the symbol lengths is compared a cycle after it holds the last length
  // and applied a cycle after that.
  logic verdict_valid, verdict_fail, verdict_sum;
  logic sum_valid, sum_bad;
  logic [3:0] verdict_table;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      verdict_valid <= 1'b0;
      sum_valid     <= 1'b0;
      sum_bad       <= 1'b0;
      verdict_fail  <= 1'b0;
      verdict_sum   <= 1'b0;
      verdict_table <= '0;
    end else begin
      verdict_valid <= valid_2;
      verdict_fail  <= fail_now || (end_2 && fail_end);
      verdict_sum   <= end_2 && table_2 == 4'd9;
      sum_valid     <= verdict_valid && verdict_sum;
      sum_bad       <= symbol_sum != 16'd60000;
      verdict_table <= table_2;
    end

  //============================================================================
  // Stream pipeline: ring reads run two cycles ahead into a skid of four
  //============================================================================

  logic [5:0]  ring_write, ring_fetch;
  logic        fetch, fetch_1, fetch_2;
  logic [31:0] skid [4];
  logic [1:0]  skid_read, skid_write;
  logic [2:0]  skid_count;
  logic        take;
  logic [3:0]  out_table;
  logic [11:0] out_index, out_final, next_final;
  logic        out_last;

  // Words leave through a queue of two whose count is registered, so the
  // crossing FIFO's ready reaches no decision of the stream. The mark word
  // is written by the synchronous reset and set of an entry, and never
  // meets a take, as a failed load streams nothing.
  logic [48:0] out_queue [2];
  logic [48:0] out_word;
  logic [1:0]  out_count;
  logic        out_read, out_write, out_pop, mark;

  assign fetch = state == STREAM && ring_fetch != ring_stored
              && skid_count + 3'(fetch_1) + 3'(fetch_2) < 3'd4;
  assign take  = skid_count != '0 && out_count != 2'd2;
  assign mark  = state == FINISH && failed && !aborted;

  assign out_last = out_index == out_final;
  assign out_pop  = out_count != '0 && (table_ready || table_drop);

  assign table_valid = out_count != '0;
  assign {table_id, table_addr, table_data, table_last} = out_queue[out_read];

  assign out_word = {out_table, out_index, skid[skid_read], out_table == LAST_TABLE && out_last};

  always_ff @(posedge clk)
    next_final <= table_final(out_table + 4'd1);

  for (genvar e = 0; e < 2; e++) begin : out_entry
    always_ff @(posedge clk)
      if (mark && out_write == e[0])      out_queue[e] <= {48'd0, 1'b1};
      else if (take && out_write == e[0]) out_queue[e] <= out_word;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_count <= '0;
      out_read  <= 1'b0;
      out_write <= 1'b0;
    end else begin
      out_count <= out_count + 2'(take || mark) - 2'(out_pop);
      if (take || mark) out_write <= !out_write;
      if (out_pop)      out_read  <= !out_read;
    end

  always_comb begin
    scratch_read_address  = entry;
    scratch_write         = 1'b0;
    scratch_write_address = index_2[8:0];
    scratch_write_data    = {30'd0, flag_zero, flag_core};
    if (state == STREAM) begin
      scratch_read_address  = {RING_BASE, ring_fetch};
      scratch_write         = data_valid && !aborted;
      scratch_write_address = {RING_BASE, ring_write};
      scratch_write_data    = data;
    end else if (valid_2 && (table_2 == 4'd1 || table_2 == 4'd3))
      scratch_write = 1'b1;
  end

  always_ff @(posedge clk)
    if (fetch_2) skid[skid_write] <= scratch_out;

  //============================================================================
  // Loader state
  //============================================================================

  // The start pulse and the conditions that end a pass are registered
  // before they reach the state. A condition that belongs to a state is
  // formed only in that state, so none is left over from the state before.
  logic start_held, checks_drained, reads_drained, stream_drained;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      start_held     <= 1'b0;
      checks_drained <= 1'b0;
      reads_drained  <= 1'b0;
      stream_drained <= 1'b0;
    end else begin
      start_held     <= start;
      checks_drained <= !valid_1 && !valid_2 && !verdict_valid && !sum_valid;
      reads_drained  <= state == FLUSH && !read_valid && !read_taken && words_asked == words_come;
      stream_drained <= state == STREAM && out_table == LAST_TABLE + 4'd1 && !table_valid;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state          <= IDLE;
      drain_mark     <= '0;
      request_table  <= 4'd1;
      receive_table  <= 4'd1;
      requested      <= '0;
      received       <= '0;
      entry          <= '0;
      words_asked    <= '0;
      words_come     <= '0;
      request_taken  <= '0;
      read_taken     <= 1'b0;
      aborted        <= 1'b0;
      failed         <= 1'b0;
      failed_id      <= '0;
      done           <= 1'b0;
      failed_table   <= '0;
      core_p         <= '0;
      core_1         <= '0;
      core_2         <= '0;
      core_3         <= '0;
      extension_rows <= '0;
      core_count     <= '0;
      core_first     <= '0;
      core_second    <= '0;
      symbol_sum     <= '0;
      dmrs_mask      <= '0;
      dmrs_seen      <= 1'b0;
      res_after      <= 1'b0;
      map_word       <= '0;
      ring_reserved  <= '0;
      ring_taken     <= '0;
      ring_write     <= '0;
      ring_stored    <= '0;
      ring_fetch     <= '0;
      fetch_1        <= 1'b0;
      fetch_2        <= 1'b0;
      skid_read      <= '0;
      skid_write     <= '0;
      skid_count     <= '0;
      out_table      <= 4'd1;
      out_index      <= '0;
      out_final      <= '0;
    end else begin
      done <= 1'b0;
      if (cancel && state != IDLE) aborted <= 1'b1;

      // A take is counted a cycle after it, from the count still held, and
      // the request state moves then too.
      read_taken  <= read_valid && read_ready;
      // Words asked for and words come are counted apart, each by one adder.
      if (read_taken) words_asked <= words_asked + 10'(read_count);
      if (data_valid) words_come  <= words_come + 10'd1;

      request_taken <= {request_taken[2:0], read_valid && read_ready};
      if (read_taken) begin
        if (!above(32'(left), 32'd32)) begin
          requested     <= '0;
          request_table <= request_table + 4'd1;
        end else
          requested <= requested + 7'd1;
      end

      // position of the arriving word
      if (data_valid && (state == CHECK || state == STREAM)) begin
        if (at_last) begin
          received      <= '0;
          receive_table <= receive_table + 4'd1;
          entry         <= '0;
        end else begin
          received <= received + 12'd1;
          entry    <= at_entry_last ? 9'd0 : entry + 9'd1;
        end
      end

      //------------------------------------------------------------------------
      // Check state, updated as each word is checked
      //------------------------------------------------------------------------

      if (((verdict_valid && verdict_fail) || (sum_valid && sum_bad)) && !failed) begin
        failed    <= 1'b1;
        failed_id <= sum_valid && sum_bad ? TABLE_SYMBOL_TIME : verdict_table;
      end

      if (valid_2 && !failed) begin
        case (table_2)
          4'd1, 4'd3: begin
            if (low_row) begin
              if (core_column[0]) core_p[low_index] <= 1'b1;
              if (core_column[1]) core_1[low_index] <= 1'b1;
              if (core_column[2]) core_2[low_index] <= 1'b1;
              if (core_column[3]) core_3[low_index] <= 1'b1;
            end else if (extension_hit)
              extension_rows <= extension_rows + 6'd1;
            if (end_2) begin
              core_p         <= '0;
              core_1         <= '0;
              core_2         <= '0;
              core_3         <= '0;
              extension_rows <= '0;
            end
          end
          4'd2, 4'd4: begin
            if (scratch_out[0]) begin
              core_count <= core_count + 2'd1;
              if (core_count == 2'd0) core_first  <= shift;
              if (core_count == 2'd1) core_second <= shift;
            end
            if (set_end_2) core_count <= '0;
          end
          4'd9:       symbol_sum <= index_2 == '0 ? word_2[15:0] : symbol_sum + word_2[15:0];
          4'd10: begin
            map_word <= map_word + 4'd1;
            if (map_word == 4'd0) begin
              dmrs_mask <= word_2[13:0];
              dmrs_seen <= 1'b0;
              res_after <= 1'b0;
            end else if (map_word != 4'd15) begin
              if (dmrs_seen && res_nonzero) res_after <= 1'b1;
              if (dmrs_mask[symbol])        dmrs_seen <= 1'b1;
            end
          end
          default: ;
        endcase
      end

      //------------------------------------------------------------------------
      // Stream ring and table words
      //------------------------------------------------------------------------

      fetch_1 <= fetch;
      fetch_2 <= fetch_1;
      if (state == STREAM && data_valid && !aborted) ring_write <= ring_write + 6'd1;
      ring_stored <= ring_write;
      if (fetch)   ring_fetch <= ring_fetch + 6'd1;
      if (fetch_2) skid_write <= skid_write + 2'd1;
      if (take)    skid_read  <= skid_read + 2'd1;
      skid_count <= skid_count + 3'(fetch_2) - 3'(take);
      if (read_taken && state == STREAM) ring_reserved <= ring_reserved + 7'(read_count);
      if (take)                          ring_taken    <= ring_taken + 7'd1;

      if (take) begin
        if (out_last) begin
          out_index <= '0;
          out_table <= out_table + 4'd1;
          out_final <= next_final;
        end else
          out_index <= out_index + 12'd1;
      end

      //------------------------------------------------------------------------
      // Sequence
      //------------------------------------------------------------------------

      case (state)
        IDLE:
          if (start_held) begin
            state         <= DRAIN;
            request_taken <= 4'b1111;
            drain_mark    <= queue_pushed;
            aborted       <= 1'b0;
            failed        <= 1'b0;
            failed_id     <= '0;
            request_table <= 4'd1;
            receive_table <= 4'd1;
            requested     <= '0;
            received      <= '0;
            entry         <= '0;
            map_word      <= '0;
            core_count    <= '0;

            // A graph check cut short by a failed or cancelled load leaves
            // its flags behind, so every load starts them clear.
            core_p         <= '0;
            core_1         <= '0;
            core_2         <= '0;
            core_3         <= '0;
            extension_rows <= '0;
          end

        DRAIN:
          if (aborted)                       state <= FLUSH;
          else if (queue_popped == drain_mark) state <= CHECK;

        CHECK:
          if (aborted || failed)
            state <= FLUSH;
          else if (checks_drained && receive_table == LAST_TABLE + 4'd1) begin
            state         <= STREAM;
            request_taken <= 4'b1111;
            request_table <= 4'd1;
            receive_table <= 4'd1;
            requested     <= '0;
            received      <= '0;
            entry         <= '0;
            ring_write    <= '0;
            ring_stored   <= '0;
            ring_fetch    <= '0;
            ring_reserved <= '0;
            ring_taken    <= '0;
            out_table     <= 4'd1;
            out_index     <= '0;
            out_final     <= table_final(4'd1);
          end

        STREAM:
          if (aborted)
            state <= FLUSH;
          else if (stream_drained)
            state <= FINISH;

        FLUSH:
          if (checks_drained && reads_drained) state <= FINISH;

        // A failed load closes the datapath's stream with a word of no
        // table (mark), so a datapath without good tables can still start.
        FINISH: begin
          done         <= 1'b1;
          failed_table <= aborted ? 4'd0 : failed_id;

          skid_count   <= '0;
          skid_read    <= '0;
          skid_write   <= '0;
          state        <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end

endmodule
