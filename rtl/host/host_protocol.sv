//------------------------------------------------------------------------------
// host_protocol.sv : host command engine, one reply per host frame
//------------------------------------------------------------------------------

module host_protocol
  import ulsch_pkg::*;
  import host_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // Received frames, word 0 with the byte count, data two cycles after the index
  input  logic              frame_valid,
  output logic              frame_take,
  output logic              frame_done,
  output logic [8:0]        frame_words,
  output logic [8:0]        frame_index,
  input  logic [31:0]       frame_data,

  // Source of the last host frame, broadcast until the first
  output logic [47:0]       source_address,

  // Registers, read two cycles after the address
  output logic              reg_write,
  output logic [15:0]       reg_write_address,
  output logic [31:0]       reg_write_data,
  output logic [15:0]       reg_read_address,
  input  logic [31:0]       reg_read_data,

  // Buffer table
  output logic              accept_request,
  output logic [7:0]        accept_buffer,
  output logic [13:0]       accept_offset,
  output logic [8:0]        accept_count,
  output logic              accept_restart,
  output logic [7:0]        accept_tag,
  output logic              accept_peek,
  input  logic              accept_done,
  input  logic [3:0]        accept_result,
  input  logic [14:0]       accept_length,
  input  logic              accept_queue,

  // Write queue
  input  logic              queue_room,
  output logic              push_data,
  output logic [31:0]       push_word,
  output logic              push_descriptor,
  output write_descriptor_t push_entry,
  input  logic [7:0]        queue_pushed,
  input  logic [7:0]        queue_popped,

  // Grant queues
  output logic              insert_request,
  output logic [31:0]       insert_word,
  output logic              insert_field_ok,
  input  logic              insert_rotate,
  input  logic              insert_done,
  input  logic [3:0]        insert_result,

  // Table loads
  input  logic              table_write_busy,
  input  logic              table_load_busy,
  input  logic              loader_done,
  input  logic              loader_aborted,
  input  logic [3:0]        loader_failed,
  output logic              loader_start,
  output logic              table_written,

  // SDRAM reads
  output logic              read_valid,
  output logic [23:0]       read_address,
  output logic [5:0]        read_count,
  input  logic              read_ready,
  input  logic              data_valid,
  input  logic [31:0]       data,

  // Replies
  input  logic [1:0]        reply_free,
  output logic              reply_write,
  output logic [9:0]        reply_address,
  output logic [31:0]       reply_data,
  output logic              reply_send,
  output logic              reply_slot,
  output logic [8:0]        reply_words,

  output logic              sequence_gap,
  output logic              writes_owned,
  output logic              writes_gap
);

  localparam int PAYLOAD_BASE = 6;

  typedef enum logic [5:0] {
    IDLE, HEAD, SIZE, SIZE2, MEASURE, PLAN, DECODE,
    REG_WRITE, REG_READ,
    BLOCK_OFFSET, BLOCK_CHECK, BLOCK_PEEK, BLOCK_ROOM, BLOCK_ACCEPT, BLOCK_DECIDE, BLOCK_COPY, BLOCK_ENTRY,
    GRANT_READ, GRANT_CHECK, GRANT_INSERT,
    TABLE_OFFSET, TABLE_CHECK, TABLE_DECIDE, TABLE_ROOM, TABLE_COPY,
    MEMORY_ADDRESS, MEMORY_CHECK, MEMORY_DECIDE, MEMORY_DRAIN, MEMORY_READ,
    FINISH
  } engine_state_t;

  engine_state_t state;

  //============================================================================
  // Frame reader: words in order, a word a cycle
  //============================================================================

  logic [8:0] issue_left;
  logic       issue_on, arrive_1, arrive_2, reader_idle;

  assign reader_idle = !issue_on && !arrive_1 && !arrive_2;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      arrive_1 <= 1'b0;
      arrive_2 <= 1'b0;
    end else begin
      arrive_1 <= issue_on;
      arrive_2 <= arrive_1;
    end

  //============================================================================
  // Header checks, registered a step at a time
  //============================================================================

  logic [10:0] bytes;
  logic [7:0]  version, opcode;
  logic [15:0] sequence_number, count, argument;
  logic [15:0] next_sequence;
  logic        sequence_seen, sequence_break;

  // A request shorter than the minimum frame arrives padded to 64 bytes.
  logic [8:0]  request_words;
  logic        opcode_known, request_small, request_big;
  logic [11:0] request_bytes;
  logic        known, length_good, too_many, no_buffer, grants_bad, memory_bad;
  logic        op_reg_write, op_reg_read, op_block_write, op_grant, op_table_write, op_table_load, op_mem_read;
  logic        plan_go;
  logic [3:0]  plan_result;

  always_ff @(posedge clk) begin
    opcode_known <= 1'b1;
    case (opcode)
      OP_REG_WRITE:   request_words <= {count[7:0], 1'b0};
      OP_REG_READ:    request_words <= count[8:0];
      OP_BLOCK_WRITE: request_words <= count[8:0] + 9'd1;
      OP_GRANT:       request_words <= {count[5:0], 3'd0};
      OP_TABLE_WRITE: request_words <= count[8:0] + 9'd1;
      OP_TABLE_LOAD:  request_words <= '0;
      OP_MEM_READ:    request_words <= count[8:0];
      default: begin
        request_words <= '0;
        opcode_known  <= 1'b0;
      end
    endcase

    // A request of 512 words or more is too long for any frame.
    case (opcode)
      OP_REG_WRITE:   request_big <= count[15:8] != '0;
      OP_GRANT:       request_big <= count[15:6] != '0;
      OP_BLOCK_WRITE,
      OP_TABLE_WRITE: request_big <= count[15:9] != '0 || count[8:0] == '1;
      OP_TABLE_LOAD:  request_big <= 1'b0;
      default:        request_big <= count[15:9] != '0;
    endcase

    request_small <= !above(32'(request_words), 32'd9);
    request_bytes <= 12'd26 + {1'b0, request_words, 2'b00};
  end

  //============================================================================
  // Block, table and memory requests
  //============================================================================

  logic [31:0] offset_word;
  logic [8:0]  count_words;
  logic        count_zero, request_bad, copy_words, entry_only;
  logic        block_big, table_big, table_bad;
  logic [11:0] table_limit;
  logic [9:0]  block_end;
  logic        block_top, memory_top;
  logic [12:0] table_end;
  logic [9:0]  memory_end;
  logic [7:0]  buffer;
  logic [3:0]  table_id;

  assign buffer   = argument[7:0];
  assign table_id = argument[3:0];

  //============================================================================
  // Grants: words shift in, word 0 ending in slot 0
  //============================================================================

  logic [5:0] grants_left;
  logic [2:0] grant_word;
  logic [1:0] check_wait;

  logic [7:0][31:0] insert_words;

  grant_check check (.clk, .words (insert_words), .field_ok (insert_field_ok));

  assign insert_word = insert_words[0];

  //============================================================================
  // Memory reads, registered requests
  //============================================================================

  logic [23:0] memory_next;
  logic [8:0]  memory_left, memory_due;
  logic [7:0]  drain_mark;
  logic [5:0]  run;
  logic        memory_taken;

  assign run = memory_left >= 9'(6'd32 - {1'b0, memory_next[4:0]})
               ? 6'd32 - {1'b0, memory_next[4:0]} : 6'(memory_left);

  // After a request is taken the next waits a cycle for the new position.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_valid   <= 1'b0;
      read_address <= '0;
      read_count   <= '0;
      memory_taken <= 1'b0;
    end else begin
      memory_taken <= read_valid && read_ready;
      if (read_valid && read_ready)
        read_valid <= 1'b0;
      else if (!read_valid) begin
        read_valid   <= state == MEMORY_READ && memory_left != '0 && !memory_taken;
        read_address <= memory_next;
        read_count   <= run;
      end
    end

  //============================================================================
  // Deferred table load reply
  //============================================================================

  logic        load_waiting, load_reply_due;
  logic [3:0]  load_result, load_table;
  logic [15:0] load_sequence;
  logic [47:0] load_destination, load_source;

  //============================================================================
  // Engine
  //============================================================================

  logic        out_slot, holding_frame;
  logic [47:0] reply_source;
  logic [3:0]  result;
  logic [15:0] reply_count;
  logic [8:0]  reply_next;
  logic [2:0]  head_word;
  logic [31:0] held_word;
  logic        pair_second, reg_value_due, reg_value_wait, reg_value_ready;
  logic [8:0]  items_left;
  logic [3:0]  settle;
  logic        items_done, settled;

  task automatic read_words(input logic [8:0] words);
    issue_left <= words;
    issue_on   <= words != '0;
  endtask


  // The reply word and its address follow the state every cycle, and
  // reply_write alone marks the cycles that write, so no enable reaches the
  // word from the engine's decisions.
  always_ff @(posedge clk)
    case (state)
      IDLE: begin
        reply_address <= {!reply_free[0], 9'(PAYLOAD_BASE)};
        reply_data    <= {28'd0, load_table};
      end
      HEAD: begin
        reply_address <= {out_slot, 8'd0, head_word == 3'd3};
        reply_data    <= {head_word == 3'd3 ? held_word[15:0] : 16'h0000, frame_data[31:16]};
      end
      REG_READ: begin
        reply_address <= {out_slot, reply_next};
        reply_data    <= reg_value_ready ? reg_read_data : frame_data;
      end
      BLOCK_ACCEPT: begin
        reply_address <= {out_slot, 9'(PAYLOAD_BASE)};
        reply_data    <= {17'd0, accept_length};
      end
      GRANT_INSERT: begin
        reply_address <= {out_slot, reply_next};
        reply_data    <= {28'd0, insert_result};
      end
      MEMORY_READ: begin
        reply_address <= {out_slot, reply_next};
        reply_data    <= data;
      end
      default: begin
        reply_address <= {out_slot, 6'd0, head_word};
        case (head_word)
          3'd0:    reply_data <= {16'h0000, load_destination[47:32]};
          3'd1:    reply_data <= load_destination[31:0];
          3'd2:    reply_data <= reply_source[47:16];
          3'd3:    reply_data <= {reply_source[15:0], ETHERTYPE};
          3'd4:    reply_data <= {VERSION, opcode + OP_REPLY, sequence_number};
          default: reply_data <= {reply_count, 12'd0, result};
        endcase
      end
    endcase

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state             <= IDLE;
      frame_index       <= '0;
      issue_left        <= '0;
      issue_on          <= 1'b0;
      bytes             <= '0;
      frame_words       <= '0;
      version           <= '0;
      opcode            <= '0;
      sequence_number   <= '0;
      count             <= '0;
      argument          <= '0;
      next_sequence     <= '0;
      sequence_break    <= 1'b0;
      sequence_seen     <= 1'b0;
      known             <= 1'b0;
      op_reg_write      <= 1'b0;
      op_reg_read       <= 1'b0;
      op_block_write    <= 1'b0;
      op_grant          <= 1'b0;
      op_table_write    <= 1'b0;
      op_table_load     <= 1'b0;
      op_mem_read       <= 1'b0;
      plan_go           <= 1'b0;
      plan_result       <= RESULT_OK;
      length_good       <= 1'b0;
      too_many          <= 1'b0;
      no_buffer         <= 1'b0;
      grants_bad        <= 1'b0;
      memory_bad        <= 1'b0;
      source_address    <= BROADCAST;
      out_slot          <= 1'b0;
      holding_frame     <= 1'b0;
      result            <= RESULT_OK;
      reply_count       <= '0;
      reply_next        <= '0;
      head_word         <= '0;
      held_word         <= '0;
      pair_second       <= 1'b0;
      reg_value_due     <= 1'b0;
      reg_value_wait    <= 1'b0;
      reg_value_ready   <= 1'b0;
      items_left        <= '0;
      settle            <= '0;
      items_done        <= 1'b1;
      settled           <= 1'b1;
      offset_word       <= '0;
      count_words       <= '0;
      count_zero        <= 1'b0;
      block_big         <= 1'b0;
      table_big         <= 1'b0;
      table_bad         <= 1'b0;
      table_limit       <= '0;
      request_bad       <= 1'b0;
      copy_words        <= 1'b0;
      entry_only        <= 1'b0;
      block_end         <= '0;
      block_top         <= 1'b0;
      memory_top        <= 1'b0;
      table_end         <= '0;
      memory_end        <= '0;
      grants_left       <= '0;
      grant_word        <= '0;
      check_wait        <= '0;
      memory_next       <= '0;
      memory_left       <= '0;
      memory_due        <= '0;
      drain_mark        <= '0;
      load_waiting      <= 1'b0;
      load_reply_due    <= 1'b0;
      load_result       <= RESULT_OK;
      load_table        <= '0;
      load_sequence     <= '0;
      load_destination  <= '0;
      load_source       <= '0;
      reply_source      <= DEFAULT_MAC;
      frame_take        <= 1'b0;
      frame_done        <= 1'b0;
      reg_write         <= 1'b0;
      reg_write_address <= '0;
      reg_write_data    <= '0;
      reg_read_address  <= '0;
      accept_request    <= 1'b0;
      accept_buffer     <= '0;
      accept_offset     <= '0;
      accept_count      <= '0;
      accept_restart    <= 1'b0;
      accept_tag        <= '0;
      accept_peek       <= 1'b0;
      push_data         <= 1'b0;
      push_word         <= '0;
      push_descriptor   <= 1'b0;
      push_entry        <= '0;
      insert_request    <= 1'b0;
      insert_words      <= '0;
      loader_start      <= 1'b0;
      table_written     <= 1'b0;
      reply_write       <= 1'b0;
      reply_send        <= 1'b0;
      reply_slot        <= 1'b0;
      reply_words       <= '0;
      sequence_gap      <= 1'b0;
      writes_owned      <= 1'b0;
      writes_gap        <= 1'b0;
    end else begin
      frame_take      <= 1'b0;
      frame_done      <= 1'b0;
      reg_write       <= 1'b0;
      push_data       <= 1'b0;
      push_descriptor <= 1'b0;
      loader_start    <= 1'b0;
      table_written   <= 1'b0;
      reply_write     <= 1'b0;
      reply_send      <= 1'b0;
      sequence_gap    <= 1'b0;
      writes_owned    <= 1'b0;
      writes_gap      <= 1'b0;

      if (issue_on) begin
        frame_index <= frame_index + 9'd1;
        issue_left  <= issue_left - 9'd1;
        issue_on    <= issue_left != 9'd1;
      end

      // Result of a command table load, replied when the engine is free
      if (loader_done && load_waiting) begin
        load_waiting   <= 1'b0;
        load_reply_due <= 1'b1;
        load_result    <= loader_aborted ? RESULT_BUSY : loader_failed != '0 ? RESULT_TABLE : RESULT_OK;
        load_table     <= loader_aborted ? 4'd0 : loader_failed;
      end

      case (state)

        //----------------------------------------------------------------------
        // Frame header
        //----------------------------------------------------------------------

        // The slot of a reply sent in the last cycle still shows as free.
        IDLE:
          if (reply_free != '0 && !reply_send) begin
            out_slot  <= !reply_free[0];
            head_word <= '0;
            if (load_reply_due) begin
              load_reply_due  <= 1'b0;
              sequence_number <= load_sequence;
              reply_source    <= load_source;
              opcode          <= OP_TABLE_LOAD;
              result          <= load_result;
              reply_count     <= 16'd1;
              reply_next      <= 9'(PAYLOAD_BASE + 1);
              reply_write     <= 1'b1;
              state           <= FINISH;
            end else if (frame_valid) begin
              frame_take    <= 1'b1;
              holding_frame <= 1'b1;
              frame_index   <= '0;
              read_words(9'(PAYLOAD_BASE));
              state         <= HEAD;
            end
          end

        // Words 0 and 1 hold the destination and words 2 and 3 the source,
        // which the reply goes back to. The reply leaves from the destination,
        // the device's address when the frame arrived, since a write to MAC_LO
        // or MAC_HI in the frame lands while the reply header is formed.
        HEAD:
          if (arrive_2) begin
            head_word <= head_word + 3'd1;
            case (head_word)
              3'd0: begin
                bytes               <= frame_data[26:16];
                reply_source[47:32] <= frame_data[15:0];
              end
              3'd1: reply_source[31:0] <= frame_data;
              3'd2: begin
                held_word   <= frame_data;
                reply_write <= 1'b1;
              end
              3'd3: begin
                source_address <= {held_word, frame_data[31:16]};
                reply_write    <= 1'b1;
              end
              3'd4: {version, opcode, sequence_number} <= frame_data;
              3'd5: begin
                {count, argument} <= frame_data;
                state             <= SIZE;
              end
              default: ;
            endcase
          end

        // The length rule of the header, registered ahead of the decision
        SIZE: begin
          frame_words <= 9'((12'(bytes) + 12'd5) >> 2);
          state       <= SIZE2;
        end

        SIZE2: state <= MEASURE;

        MEASURE: begin
          known          <= opcode_known && version == VERSION;
          length_good    <= !request_big && ({1'b0, bytes} == request_bytes
                                              || (request_small && bytes == 11'(MIN_FRAME)));
          too_many       <= above(32'(count), MAX_REGISTERS);
          no_buffer      <= argument[15:8] != '0;
          grants_bad     <= count == '0 || above(32'(count), MAX_GRANTS);
          memory_bad     <= count != 16'd1 || argument == '0 || above(32'(argument), MAX_READ_WORDS);
          sequence_break <= sequence_number != next_sequence;
          count_words    <= count[8:0];
          count_zero     <= count == '0;
          block_big      <= above(32'(count), MAX_BLOCK_WORDS);
          table_big      <= above(32'(count), MAX_TABLE_WORDS);
          table_bad      <= table_id == '0 || above(32'(table_id), 32'd10) || argument[15:4] != '0;
          table_limit    <= table_words(table_id);
          op_reg_write   <= opcode == OP_REG_WRITE;
          op_reg_read    <= opcode == OP_REG_READ;
          op_block_write <= opcode == OP_BLOCK_WRITE;
          op_grant       <= opcode == OP_GRANT;
          op_table_write <= opcode == OP_TABLE_WRITE;
          op_table_load  <= opcode == OP_TABLE_LOAD;
          op_mem_read    <= opcode == OP_MEM_READ;
          state          <= PLAN;
        end

        // The result of the header checks, a cycle ahead of the dispatch
        PLAN: begin
          plan_go     <= 1'b0;
          plan_result <= RESULT_OK;
          if (!known)
            plan_result <= RESULT_OPCODE;
          else if (!length_good)
            plan_result <= RESULT_LENGTH;
          else if ((op_reg_read && too_many) || (op_block_write && no_buffer) || (op_grant && grants_bad)
                   || (op_mem_read && memory_bad))
            plan_result <= RESULT_FIELD;
          else if ((op_table_write && table_write_busy)
                   || (op_table_load && (table_load_busy || load_waiting || load_reply_due)))
            plan_result <= RESULT_BUSY;
          else
            plan_go <= 1'b1;
          state <= DECODE;
        end

        DECODE: begin
          sequence_seen <= 1'b1;
          next_sequence <= sequence_number + 16'd1;
          sequence_gap  <= sequence_seen && sequence_break;
          reply_next    <= 9'(PAYLOAD_BASE);
          reply_count   <= '0;
          result        <= plan_result;
          head_word     <= 3'd2;
          state         <= FINISH;
          if (plan_go) begin
            if (op_reg_write) begin
              pair_second <= 1'b0;
              read_words({count_words[7:0], 1'b0});
              state       <= REG_WRITE;
            end
            if (op_reg_read) begin
              items_left  <= count_words;
              items_done  <= count_zero;
              settled     <= 1'b0;
              reply_count <= count;
              settle      <= '1;
              state       <= REG_READ;
            end
            if (op_block_write) begin
              read_words(9'd1);
              state <= BLOCK_OFFSET;
            end
            if (op_grant) begin
              grants_left <= count[5:0];
              grant_word  <= '0;
              reply_count <= count;
              read_words(9'd8);
              state       <= GRANT_READ;
            end
            if (op_table_write) begin
              read_words(9'd1);
              state <= TABLE_OFFSET;
            end
            if (op_table_load) begin
              loader_start     <= 1'b1;
              load_waiting     <= 1'b1;
              load_sequence    <= sequence_number;
              load_destination <= source_address;
              load_source      <= reply_source;
              frame_done       <= 1'b1;
              holding_frame    <= 1'b0;
              state            <= IDLE;
            end
            if (op_mem_read) begin
              read_words(9'd1);
              state <= MEMORY_ADDRESS;
            end
          end
        end

        //----------------------------------------------------------------------
        // Registers
        //----------------------------------------------------------------------

        REG_WRITE: begin
          if (arrive_2) begin
            pair_second <= !pair_second;
            if (!pair_second) held_word <= frame_data;
            else if (held_word[31:16] == '0) begin
              reg_write         <= 1'b1;
              reg_write_address <= held_word[15:0];
              reg_write_data    <= frame_data;
            end
          end
          if (reader_idle) state <= FINISH;
        end

        // One register at a time: the address word, then its value. The
        // first read waits until the counters hold the events of this frame.
        REG_READ: begin
          if (!settled) begin
            settle  <= settle - 4'd1;
            settled <= settle == 4'd1;
          end
          if (settled && reader_idle && !reg_value_due && !reg_value_wait && !reg_value_ready) begin
            if (items_done)
              state <= FINISH;
            else begin
              items_left <= items_left - 9'd1;
              items_done <= items_left == 9'd1;
              read_words(9'd1);
            end
          end
          reg_value_due   <= arrive_2;
          reg_value_wait  <= reg_value_due;
          reg_value_ready <= reg_value_wait;
          if (arrive_2) begin
            reg_read_address <= frame_data[31:16] == '0 ? frame_data[15:0] : 16'hFFFF;
            reply_write      <= 1'b1;
            reply_next       <= reply_next + 9'd1;
          end
          if (reg_value_ready) begin
            reply_write <= 1'b1;
            reply_next <= reply_next + 9'd1;
          end
        end

        //----------------------------------------------------------------------
        // Block write: offset word, checks, acceptance, then the data words
        //----------------------------------------------------------------------

        BLOCK_OFFSET:
          if (arrive_2) begin
            offset_word <= frame_data;
            block_end   <= 10'(frame_data[8:0]) + 10'(count[8:0]);
            block_top   <= frame_data[13:9] == '1;
            state       <= BLOCK_CHECK;
          end

        BLOCK_CHECK: begin
          accept_buffer  <= buffer;
          accept_offset  <= offset_word[13:0];
          accept_count   <= count_words;
          accept_restart <= offset_word[31];
          accept_tag     <= offset_word[23:16];
          request_bad    <= offset_word[30:24] != '0 || offset_word[15:14] != '0 || block_big
                            || (block_top && above(32'(block_end), 32'd512));
          state          <= BLOCK_PEEK;
        end

        BLOCK_PEEK:
          if (request_bad) begin
            accept_peek    <= 1'b1;
            accept_request <= 1'b1;
            state          <= BLOCK_ACCEPT;
          end else begin
            accept_peek <= 1'b0;
            state       <= BLOCK_ROOM;
          end

        BLOCK_ROOM:
          if (queue_room) begin
            accept_request <= 1'b1;
            state          <= BLOCK_ACCEPT;
          end

        BLOCK_ACCEPT:
          if (accept_done) begin
            accept_request <= 1'b0;
            result         <= accept_result;
            writes_owned   <= accept_result == RESULT_OWNED;
            writes_gap     <= accept_result == RESULT_GAP;
            copy_words     <= accept_queue && accept_result == RESULT_OK && !count_zero;
            entry_only     <= accept_queue;
            reply_count    <= 16'd1;
            reply_next     <= 9'(PAYLOAD_BASE + 1);
            reply_write    <= 1'b1;
            state          <= BLOCK_DECIDE;
          end

        BLOCK_DECIDE:
          if (copy_words) begin
            read_words(count_words);
            state <= BLOCK_COPY;
          end else if (entry_only)
            state <= BLOCK_ENTRY;
          else
            state <= FINISH;

        BLOCK_COPY: begin
          if (arrive_2) begin
            push_data <= 1'b1;
            push_word <= frame_data;
          end
          if (reader_idle) state <= BLOCK_ENTRY;
        end

        // A restart refused as GAP still restarts the buffer, as an entry
        // without words.
        BLOCK_ENTRY: begin
          push_descriptor         <= 1'b1;
          push_entry              <= '0;
          push_entry.address      <= {2'b00, buffer, offset_word[13:0]};
          push_entry.count        <= result == RESULT_OK ? count_words : 9'd0;
          push_entry.buffer_write <= 1'b1;
          push_entry.buffer       <= buffer;
          push_entry.restart      <= offset_word[31];
          push_entry.offset       <= offset_word[13:0];
          state                   <= FINISH;
        end

        //----------------------------------------------------------------------
        // Grants: eight words, the field check, then the grant queue
        //----------------------------------------------------------------------

        GRANT_READ:
          if (arrive_2) begin
            insert_words <= {frame_data, insert_words[7:1]};
            grant_word   <= grant_word + 3'd1;
            if (grant_word == 3'd7) begin
              check_wait <= '0;
              state      <= GRANT_CHECK;
            end
          end

        GRANT_CHECK: begin
          check_wait <= check_wait + 2'd1;
          if (check_wait == 2'd3) begin
            insert_request <= 1'b1;
            state          <= GRANT_INSERT;
          end
        end

        GRANT_INSERT: begin
          if (insert_rotate) insert_words <= {insert_words[0], insert_words[7:1]};
          if (insert_done) begin
            insert_request <= 1'b0;
            if (result == RESULT_OK) result <= insert_result;
            reply_write <= 1'b1;
            reply_next  <= reply_next + 9'd1;
            grants_left <= grants_left - 6'd1;
            if (grants_left == 6'd1)
              state <= FINISH;
            else begin
              read_words(9'd8);
              state <= GRANT_READ;
            end
          end
        end

        //----------------------------------------------------------------------
        // Table write into the master copy
        //----------------------------------------------------------------------

        TABLE_OFFSET:
          if (arrive_2) begin
            offset_word <= frame_data;
            table_end   <= 13'(frame_data[11:0]) + 13'(count[8:0]);
            state       <= TABLE_CHECK;
          end

        TABLE_CHECK: begin
          request_bad <= table_bad || table_big || offset_word[31:12] != '0 || table_end > 13'(table_limit);
          state       <= TABLE_DECIDE;
        end

        TABLE_DECIDE:
          if (request_bad) begin
            result <= RESULT_FIELD;
            state  <= FINISH;
          end else
            state <= TABLE_ROOM;

        TABLE_ROOM:
          if (queue_room) begin
            table_written <= 1'b1;
            read_words(count_words);
            state         <= TABLE_COPY;
          end

        TABLE_COPY: begin
          if (arrive_2) begin
            push_data <= 1'b1;
            push_word <= frame_data;
          end
          if (reader_idle) begin
            push_descriptor    <= !count_zero;
            push_entry         <= '0;
            push_entry.address <= {TABLE_BASE[23:16], table_id, offset_word[11:0]};
            push_entry.count   <= count_words;
            state              <= FINISH;
          end
        end

        //----------------------------------------------------------------------
        // Memory read, after every earlier write has issued
        //----------------------------------------------------------------------

        MEMORY_ADDRESS:
          if (arrive_2) begin
            offset_word <= frame_data;
            memory_end  <= 10'(frame_data[8:0]) + 10'(argument[8:0]);
            memory_top  <= frame_data[23:9] == '1;
            state       <= MEMORY_CHECK;
          end

        MEMORY_CHECK: begin
          request_bad <= offset_word[31:24] != '0 || (memory_top && above(32'(memory_end), 32'd512));
          state       <= MEMORY_DECIDE;
        end

        MEMORY_DECIDE:
          if (request_bad) begin
            result <= RESULT_FIELD;
            state  <= FINISH;
          end else begin
            memory_next     <= offset_word[23:0];
            memory_left     <= 9'(argument);
            memory_due      <= 9'(argument);
            drain_mark      <= queue_pushed;
            state           <= MEMORY_DRAIN;
          end

        MEMORY_DRAIN:
          if (queue_popped == drain_mark) state <= MEMORY_READ;

        MEMORY_READ: begin
          // A run that is not the last ends on an aligned run of 32, and
          // after the last nothing more is asked.
          if (memory_taken) begin
            memory_next <= {memory_next[23:5] + 19'd1, 5'd0};
            memory_left <= memory_left - 9'(read_count);
          end
          if (data_valid) begin
            reply_write     <= 1'b1;
            reply_next      <= reply_next + 9'd1;
            memory_due      <= memory_due - 9'd1;
            if (memory_due == 9'd1) begin
              reply_count   <= argument;
              state         <= FINISH;
            end
          end
        end

        //----------------------------------------------------------------------
        // Reply header, then the reply leaves and the frame is released
        //----------------------------------------------------------------------

        // Words 0 and 1 of a frame's reply were written with its header.
        FINISH: begin
          head_word   <= head_word + 3'd1;
          reply_write <= 1'b1;
          if (head_word == 3'd5) begin
            reply_send    <= 1'b1;
            reply_slot    <= out_slot;
            reply_words   <= reply_next;
            frame_done    <= holding_frame;
            holding_frame <= 1'b0;
            state         <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end

endmodule
