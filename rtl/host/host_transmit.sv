//------------------------------------------------------------------------------
// host_transmit.sv : reply buffer, record queue and status frames
//------------------------------------------------------------------------------

module host_transmit
  import ulsch_pkg::*;
  import host_pkg::*;
#(
  parameter int HOLD_CYCLES = 5000
) (
  input  logic           clk,
  input  logic           rst,

  input  logic [47:0]    mac_address,
  input  logic [47:0]    source_address,

  // Replies, built by the protocol engine in one of two slots
  output logic [1:0]     reply_free,
  input  logic           reply_write,
  input  logic [9:0]     reply_address,
  input  logic [31:0]    reply_data,
  input  logic           reply_send,
  input  logic           reply_slot,
  input  logic [8:0]     reply_words,

  // Records, four words each, the word of record_index shown
  input  logic           record_valid,
  input  logic [31:0]    record_data,
  output logic [1:0]     record_index,
  output logic           record_take,
  output logic           record_ready,

  // Frame words to the transmit MAC
  output logic           word_valid,
  output logic           word_last,
  output logic [31:0]    word_data,
  input  logic           word_ready,
  input  logic           word_drop,

  output logic           frame_sent,
  output logic [4:0]     records_sent
);

  //============================================================================
  // Reply buffer
  //============================================================================

  // The engine writes only a free slot and the streamer reads only a sent
  // one, so the memory needs no collision logic.
  (* no_rw_check *)
  logic [31:0] replies [1024];
  logic [9:0]  reply_read_address;
  logic [31:0] reply_read, reply_out;

  always_ff @(posedge clk) begin
    if (reply_write) replies[reply_address] <= reply_data;
    reply_read <= replies[reply_read_address];
    reply_out  <= reply_read;
  end

  // Ready replies leave in the order they were sent.
  logic [1:0] queued;
  logic       queue_first;
  logic [8:0] queued_words [2];

  typedef enum logic [2:0] {IDLE, REPLY, STATUS_HEADER, STATUS_RECORDS, STAMP} stream_state_t;

  stream_state_t state;

  //============================================================================
  // Record queue, 128 records with their arrival times
  //============================================================================

  // A record is read only cycles after its last word is stored, so the
  // memory needs no collision logic.
  (* no_rw_check *)
  logic [35:0] records [512];
  logic [8:0]  record_write_address, record_read_address, store_address;
  logic [35:0] record_write_data, record_read, record_out, store_data;
  logic        record_write, store;

  // Record words are written a cycle after they are taken, long before a
  // status frame can read them.
  always_ff @(posedge clk) begin
    store_address <= record_write_address;
    store_data    <= record_write_data;
    if (store) records[store_address] <= store_data;
    record_read <= records[record_read_address];
    record_out  <= record_read;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) store <= 1'b0;
    else     store <= record_write;

  logic [15:0] now;
  logic [7:0]  record_head, record_tail;
  logic [7:0]  waiting;
  logic [1:0]  record_word;
  logic [15:0] oldest_stamp;
  logic        oldest_known, hold_done, flush_due;

  always_ff @(posedge clk or posedge rst)
    if (rst) now <= '0;
    else     now <= now + 16'd1;

  // Room for a record is registered; the queue never takes more than one
  // record in the cycles it takes to see its own count.
  logic record_room;

  assign record_ready = record_word == 2'd3 && record_room;
  assign record_write = record_valid && record_room;

  always_ff @(posedge clk or posedge rst)
    if (rst) record_room <= 1'b0;
    else     record_room <= !above(32'(waiting), 32'd126);

  assign record_index = record_word;
  assign record_take  = record_write;

  always_comb begin
    record_write_address = {record_tail[6:0], record_word};
    case (record_word)
      2'd0:    record_write_data = {now[3:0],   record_data};
      2'd1:    record_write_data = {now[7:4],   record_data};
      2'd2:    record_write_data = {now[11:8],  record_data};
      default: record_write_data = {now[15:12], record_data};
    endcase
  end

  // The first record into an empty queue starts the hold at once.
  logic record_stored;

  assign record_stored = record_write && record_word == 2'd3;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      record_tail <= '0;
      record_word <= '0;
    end else if (record_write) begin
      record_word <= record_word + 2'd1;
      if (record_stored) record_tail <= record_tail + 8'd1;
    end


  // The flush decision is registered; a cycle later changes nothing.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      hold_done <= 1'b0;
      flush_due <= 1'b0;
    end else begin
      hold_done <= oldest_known && above(32'(16'(now - oldest_stamp)), HOLD_CYCLES - 1);
      flush_due <= state == IDLE && (above(32'(waiting), MAX_RECORDS - 1) || (waiting != '0 && hold_done));
    end

  //============================================================================
  // Streamer
  //============================================================================

  logic          slot, from_records;
  logic [2:0]    header_word;
  logic [4:0]    batch;
  logic [15:0]   status_sequence;
  logic [47:0]   destination;
  logic [11:0]   stamp;

  // Buffer words are fetched ahead into a skid of two, three cycles a read,
  // which keeps well ahead of the transmit MAC's word every 3.2 cycles.
  logic [8:0]    fetch_index, fetch_left, out_left;
  logic [1:0]    stamp_word;
  logic          stamp_pause;
  logic [1:0]    occupancy;
  logic          out_last;
  logic          fetch_on, fetch, fetch_addressed, fetch_valid, fetch_staged;
  (* ram_style = "logic" *)
  logic [35:0]   skid [2];
  logic          skid_read, skid_write;
  logic [1:0]    skid_count;
  logic          take;
  logic [31:0]   fetched;
  logic [3:0]    fetched_spare;

  assign fetch = fetch_on && fetch_left != '0 && !occupancy[1];

  // Buffer addresses are registered from the fetch index, a cycle ahead of
  // the read.
  logic [8:0] fetch_place;

  always_ff @(posedge clk)
    fetch_place <= from_records ? {record_head[6:0] + 7'(fetch_index[8:2]), fetch_index[1:0]} : fetch_index;

  always_comb begin
    reply_read_address  = {slot, fetch_place};
    record_read_address = fetch_place;
  end

  assign fetched       = from_records ? record_out[31:0] : reply_out;
  assign fetched_spare = record_out[35:32];

  always_ff @(posedge clk)
    if (fetch_staged) skid[skid_write] <= {fetched_spare, fetched};

  // Records waiting, registered from the pointers a cycle late
  always_ff @(posedge clk or posedge rst)
    if (rst) waiting <= '0;
    else     waiting <= record_tail - record_head;

  // Words leave through a register that takes a word only when empty, so
  // the transmit FIFO's ready reaches no decision of the streamer. A word
  // every other cycle keeps well ahead of the transmit MAC.
  logic        out_room, out_push;
  logic [32:0] out_word;

  assign out_room = !word_valid;

  always_ff @(posedge clk)
    if (out_push) {word_last, word_data} <= out_word;

  always_ff @(posedge clk or posedge rst)
    if (rst)                                          word_valid <= 1'b0;
    else if (out_push)                                word_valid <= 1'b1;
    else if (word_valid && (word_ready || word_drop)) word_valid <= 1'b0;

  // Frame header of a status frame. Each word is registered a cycle after
  // its index moves, so a header word leaves every other cycle.
  logic [31:0] header_data;
  logic        header_ready, header_push;

  always_ff @(posedge clk)
    case (header_word)
      3'd0:    header_data <= {16'h0000, destination[47:32]};
      3'd1:    header_data <= destination[31:0];
      3'd2:    header_data <= mac_address[47:16];
      3'd3:    header_data <= {mac_address[15:0], ETHERTYPE};
      3'd4:    header_data <= {VERSION, OP_STATUS, status_sequence};
      default: header_data <= {11'd0, batch, 16'h0000};
    endcase

  always_ff @(posedge clk or posedge rst)
    if (rst) header_ready <= 1'b0;
    else     header_ready <= state == STATUS_HEADER && !header_push;

  assign header_push = state == STATUS_HEADER && header_ready && out_room;
  assign take        = skid_count != '0 && (state == STAMP || out_room);
  assign out_push    = (take && state != STAMP) || header_push;
  assign out_word    = state == STATUS_HEADER ? {1'b0, header_data} : {out_last, skid[skid_read][31:0]};


  task automatic start_stream(input logic [8:0] words);
    fetch_index <= '0;
    fetch_left  <= words;
    out_left    <= words;
    out_last    <= words == 9'd1;
    stamp_word  <= '0;
  endtask

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= IDLE;
      slot            <= 1'b0;
      from_records    <= 1'b0;
      header_word     <= '0;
      batch           <= '0;
      status_sequence <= '0;
      destination     <= BROADCAST;
      stamp           <= '0;
      fetch_index     <= '0;
      fetch_left      <= '0;
      out_left        <= '0;
      out_last        <= 1'b0;
      stamp_word      <= '0;
      stamp_pause     <= 1'b0;
      occupancy       <= '0;
      fetch_on        <= 1'b0;
      fetch_addressed <= 1'b0;
      fetch_valid     <= 1'b0;
      fetch_staged    <= 1'b0;
      skid_read       <= '0;
      skid_write      <= '0;
      skid_count      <= '0;
      record_head     <= '0;
      oldest_known    <= 1'b0;
      oldest_stamp    <= '0;
      queued          <= '0;
      queue_first     <= 1'b0;
      queued_words[0] <= '0;
      queued_words[1] <= '0;
      reply_free      <= 2'b11;
      frame_sent      <= 1'b0;
      records_sent    <= '0;
    end else begin
      frame_sent   <= 1'b0;
      records_sent <= '0;

      if (reply_send) begin
        queued[reply_slot]       <= 1'b1;
        queued_words[reply_slot] <= reply_words;
        reply_free[reply_slot]   <= 1'b0;
        if (queued == 2'b00) queue_first <= reply_slot;
      end

      // arrival time of the oldest waiting record
      if (!oldest_known && record_write && record_word == 2'd0 && waiting == '0) begin
        oldest_known <= 1'b1;
        oldest_stamp <= now;
      end

      // fetch pipeline and skid
      fetch_addressed <= fetch;
      fetch_valid     <= fetch_addressed;
      fetch_staged    <= fetch_valid;
      if (fetch) begin
        fetch_index <= fetch_index + 9'd1;
        fetch_left  <= fetch_left - 9'd1;
      end
      if (fetch && !take)      occupancy <= occupancy + 2'd1;
      else if (!fetch && take) occupancy <= occupancy - 2'd1;
      if (take) begin
        out_left <= out_left - 9'd1;
        out_last <= out_left == 9'd2;
      end
      if (fetch_staged) skid_write <= !skid_write;
      if (take)         skid_read  <= !skid_read;
      skid_count <= skid_count + 2'(fetch_staged) - 2'(take);


      case (state)
        IDLE:
          if (flush_due) begin
            state       <= STATUS_HEADER;
            header_word <= '0;
            batch       <= above(32'(waiting), MAX_RECORDS - 1) ? 5'(MAX_RECORDS) : 5'(waiting);
            destination <= source_address;
            frame_sent  <= 1'b1;
          end else if (queued[queue_first]) begin
            state        <= REPLY;
            slot         <= queue_first;
            from_records <= 1'b0;
            fetch_on     <= 1'b1;
            start_stream(queued_words[queue_first]);
            frame_sent   <= 1'b1;
          end

        REPLY:
          if (take && out_last) begin
            fetch_on         <= 1'b0;
            queued[slot]     <= 1'b0;
            reply_free[slot] <= 1'b1;
            queue_first      <= !slot;
            state            <= IDLE;
          end

        STATUS_HEADER:
          if (header_push) begin
            header_word <= header_word + 3'd1;
            if (header_word == 3'd5) begin
              state        <= STATUS_RECORDS;
              from_records <= 1'b1;
              fetch_on     <= 1'b1;
              start_stream({2'd0, batch, 2'd0});
            end
          end

        STATUS_RECORDS:
          if (take && out_last) begin
            record_head  <= record_head + 8'(batch);
            records_sent    <= batch;
            status_sequence <= status_sequence + 16'd1;
            oldest_known <= 1'b0;
            fetch_on     <= 1'b0;
            stamp_pause  <= 1'b1;
            state        <= STAMP;
          end

        // Arrival time of the new oldest record, if any remain, looked at
        // once the count of waiting records has followed the head
        STAMP:
          if (stamp_pause)
            stamp_pause <= 1'b0;
          else if (!fetch_on) begin
            if (waiting != '0) begin
              fetch_on    <= 1'b1;
              start_stream(9'd4);
            end else
              state <= IDLE;
          end else if (take) begin
            stamp_word <= stamp_word + 2'd1;
            case (stamp_word)
              2'd0: stamp[3:0]  <= skid[skid_read][35:32];
              2'd1: stamp[7:4]  <= skid[skid_read][35:32];
              2'd2: stamp[11:8] <= skid[skid_read][35:32];
              2'd3: begin
                oldest_known <= 1'b1;
                oldest_stamp <= {skid[skid_read][35:32], stamp};
                fetch_on     <= 1'b0;
                state        <= IDLE;
              end
            endcase
          end

        default: state <= IDLE;
      endcase
    end

endmodule
