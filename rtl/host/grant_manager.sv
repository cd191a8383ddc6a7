//------------------------------------------------------------------------------
// grant_manager.sv : grant queues, pass and expiry, retirement and resume
//------------------------------------------------------------------------------

module grant_manager
  import ulsch_pkg::*;
  import host_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic [15:0]        host_slot,
  input  logic [3:0]         host_epoch,
  input  logic [3:0]         datapath_epoch,
  input  logic [3:0]         training,

  // Grants from the protocol engine, field checks already made
  input  logic               insert_request,
  input  logic [31:0]        insert_word,
  input  logic               insert_field_ok,
  output logic               insert_rotate,
  output logic               insert_done,
  output logic [3:0]         insert_result,

  // Datapath slot boundary: grants of the next slot pass or expire
  input  logic               slot_event,
  input  logic [15:0]        slot_event_slot,

  // Datapath reset exit
  input  logic               resume_event,
  input  logic [15:0]        resume_slot,

  // Status records of the datapath, of which word 0 is read here
  input  logic               record_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  status_record_t     record,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               record_ready,

  // Buffer table
  output logic               table_request,
  output logic [1:0]         table_op,
  output logic [7:0]         table_buffer,
  output logic [14:0]        table_need,
  input  logic               table_done,
  input  logic               table_passed,
  input  logic               table_lost,

  // Grant words and end-of-slot marks to the datapath
  output logic               grant_valid,
  output logic               grant_mark,
  output logic [31:0]        grant_word,
  input  logic               grant_ready,
  input  logic               grant_drop,

  // Records for the status frames, a word at a time. The crossing turns a
  // datapath record by a word at each step, so its word 0 is the one shown.
  output logic               record_turn,
  output logic               status_valid,
  output logic [31:0]        status_word,
  input  logic [1:0]         status_index,
  input  logic               status_step,
  input  logic               status_ready,

  output logic               grant_refused,
  output logic               grant_expired
);

  localparam logic [1:0] FREE   = 2'd0;
  localparam logic [1:0] QUEUED = 2'd1;
  localparam logic [1:0] PASSED = 2'd2;

  localparam logic [1:0] TABLE_PASS   = 2'd0;
  localparam logic [1:0] TABLE_RETIRE = 2'd1;
  localparam logic [1:0] TABLE_PEEK   = 2'd2;

  //============================================================================
  // Grant store, 128 entries of 8 words, entry state beside word 0
  //============================================================================

  // Writes are registered on their way in. A word is taken three cycles
  // after its address is set, from the second read, so no read whose word
  // is used meets a write of that word and the store needs no collision
  // logic.
  (* no_rw_check *)
  logic [33:0] store [1024];
  logic        store_write, write_pending;
  logic [9:0]  store_write_address, store_read_address, pending_address;
  logic [33:0] store_write_data, store_read, store_data, pending_data;

  always_ff @(posedge clk) begin
    write_pending   <= store_write;
    pending_address <= store_write_address;
    pending_data    <= store_write_data;
    if (write_pending) store[pending_address] <= pending_data;
    store_read <= store[store_read_address];
    store_data <= store_read;
  end

  //============================================================================
  // State
  //============================================================================

  typedef enum logic [4:0] {
    CLEAR, IDLE, DISPATCH, REFUSE, EMIT, WORD,
    INSERT_SCAN, INSERT_DECIDE, INSERT_WRITE,
    PASS_SCAN, PASS_TABLE, PASS_STREAM, PASS_SEND, PASS_NEXT, PASS_MARK,
    RECORD_SCAN, RECORD_TABLE,
    RESUME_SCAN, RESUME_PICK, RESUME_WORD, RESUME_TABLE
  } manager_state_t;

  manager_state_t state, after_emit, after_word;

  logic [15:0]    pass_slot, resume_target;
  logic           pass_pending, resume_pending, aborting;
  logic           do_resume, do_pass, do_record, do_insert, record_current;

  // Scan: an address every cycle, compared two cycles later
  logic [6:0]     issue_index, stage_index, compare_index, scan_last, scan_first, scan_final;
  logic           issue_valid, stage_valid, compare_valid, scan_start, scan_stop;
  logic           stage_last, compare_last, decide_last;

  logic [15:0]    wanted_slot;
  logic           duplicate, free_found;
  logic [6:0]     free_index;
  logic [7:0]     reason;

  logic [6:0]     entry;
  logic [31:0]    entry_word0, read_word;
  logic [2:0]     word_index;
  logic [1:0]     wait_count;
  logic           best_found;
  logic [15:0]    best_distance;
  logic [6:0]     best_index;

  // A record is either a datapath record passed on, which the crossing holds
  // until it is sent, or one formed here from a grant's word 0, its flags and
  // reason.
  logic           from_datapath, record_lost, status_taken;
  logic [23:0]    insert_word0, host_word0;
  logic           word0_from_entry;
  logic [7:0]     host_reason;
  logic           host_refused, host_expired, host_aborted, host_lost;

  // Each entry word is compared a cycle after it leaves the store.
  logic           entry_free, used_match, queued_match, passed_match;
  logic [15:0]    compare_distance;
  logic           decide_valid;
  logic [6:0]     decide_index;
  logic [31:0]    compare_word;
  logic           candidate, better, best_take;

  logic [15:0]    store_distance;

  assign store_distance = store_data[31:16] - resume_target;

  always_ff @(posedge clk) begin
    entry_free       <= store_data[33:32] == FREE;
    used_match       <= store_data[33:32] != FREE && store_data[31:16] == wanted_slot;
    queued_match     <= store_data[33:32] == QUEUED && store_data[31:16] == wanted_slot;
    passed_match     <= store_data[33:32] == PASSED && store_data[31:16] == wanted_slot;
    compare_distance <= {!store_distance[15], store_distance[14:0]};
    compare_word     <= store_data[31:0];
    candidate        <= aborting ? store_data[33:32] == PASSED
                                 : store_data[33:32] == QUEUED && store_distance[15];
  end

  // Resume order: slot, then handset, which is the scan order. Distances
  // are held with the sign bit inverted, so an unsigned compare orders them.
  assign better    = compare_distance < best_distance;
  assign best_take = state == RESUME_SCAN && decide_valid && candidate && (!best_found || better);

  always_ff @(posedge clk)
    if (best_take) begin
      best_distance <= compare_distance;
      best_index    <= decide_index;
    end

  assign record_ready = (state == DISPATCH && do_record && !record_current)
                     || (state == EMIT && status_taken && from_datapath);
  // Only words 0 and 1 of a host record carry fields.
  /* verilator lint_off UNUSEDSIGNAL */
  status_record_t host_status, lost_status;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]    host_word, lost_word;

  always_comb begin
    host_status                  = '0;
    host_status.slot             = host_word0[23:8];
    host_status.handset          = host_word0[7:5];
    host_status.harq             = host_word0[4:0];
    host_status.epoch            = host_epoch;
    host_status.training         = training;
    host_status.reason           = host_reason;
    host_status.flags.refused    = host_refused;
    host_status.flags.expired    = host_expired;
    host_status.flags.aborted    = host_aborted;
    host_status.flags.lost_frame = host_lost;
    lost_status                  = '0;
    lost_status.flags.lost_frame = record_lost;
  end

  // Words 2 and 3 of a host record are zero.
  assign host_word   = status_index == 2'd0 ? host_status[127:96]
                     : status_index == 2'd1 ? host_status[95:64] : '0;
  assign lost_word   = status_index == 2'd1 ? lost_status[95:64] : '0;
  assign status_word = from_datapath ? record[127:96] | lost_word : host_word;
  assign record_turn = state == EMIT && from_datapath && status_step;

  //============================================================================
  // Checks that need the host slot: 2 to 32,767 slots ahead
  //============================================================================

  logic [15:0] lead;
  logic        late;

  // Registered: the words stand for several cycles before the request.
  assign lead = insert_word[31:16] - host_slot;

  always_ff @(posedge clk) late <= !above(32'(lead), 32'd1) || lead[15];

  //============================================================================
  // Store port
  //============================================================================

  always_comb begin
    store_read_address = {issue_index, 3'd0};
    if (state == WORD) store_read_address = {entry, word_index};
  end

  always_comb begin
    store_write         = 1'b0;
    store_write_address = {entry, 3'd0};
    store_write_data    = {FREE, entry_word0};
    case (state)
      CLEAR: begin
        store_write         = 1'b1;
        store_write_address = {issue_index, 3'd0};
        store_write_data    = '0;
      end
      INSERT_WRITE: begin
        store_write         = 1'b1;
        store_write_address = {free_index, word_index};
        store_write_data    = {word_index == 3'd0 ? QUEUED : FREE, insert_word};
      end
      PASS_TABLE: begin
        store_write      = table_done;
        store_write_data = {table_passed ? PASSED : FREE, entry_word0};
      end
      RECORD_TABLE, RESUME_TABLE:
        store_write = table_done;
      default: ;
    endcase
  end

  //============================================================================
  // Scans, started and stopped a cycle after the request
  //============================================================================

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      issue_index   <= '0;
      issue_valid   <= 1'b0;
      scan_last     <= '0;
      stage_index   <= '0;
      stage_valid   <= 1'b0;
      stage_last    <= 1'b0;
      compare_index <= '0;
      compare_valid <= 1'b0;
      compare_last  <= 1'b0;
      decide_index  <= '0;
      decide_valid  <= 1'b0;
      decide_last   <= 1'b0;
    end else begin
      stage_index   <= issue_index;
      stage_valid   <= issue_valid;
      stage_last    <= issue_valid && issue_index == scan_last;
      compare_index <= stage_index;
      compare_valid <= stage_valid;
      compare_last  <= stage_last;
      decide_index  <= compare_index;
      decide_valid  <= compare_valid;
      decide_last   <= compare_last;
      if (state == CLEAR)
        issue_index <= issue_index + 7'd1;
      else if (scan_stop) begin
        issue_valid   <= 1'b0;
        stage_valid   <= 1'b0;
        compare_valid <= 1'b0;
      end else if (scan_start) begin
        issue_index <= scan_first;
        issue_valid <= 1'b1;
        scan_last   <= scan_final;
      end else if (issue_valid) begin
        if (issue_index == scan_last) issue_valid <= 1'b0;
        else                          issue_index <= issue_index + 7'd1;
      end
    end

  //============================================================================
  // Sequencing
  //============================================================================

  task automatic start_scan(input logic [6:0] first, input logic [6:0] last);
    scan_start <= 1'b1;
    scan_first <= first;
    scan_final <= last;
  endtask

  // A host record takes word 0 of the grant being inserted, or of the entry
  // just read, so no wide register is loaded from several steps.
  assign host_word0 = word0_from_entry ? entry_word0[31:8] : insert_word0;

  task automatic host_record(input logic from_entry);
    from_datapath   <= 1'b0;
    word0_from_entry <= from_entry;
    host_reason     <= REASON_NONE;
    host_refused    <= 1'b0;
    host_expired    <= 1'b0;
    host_aborted    <= 1'b0;
    host_lost       <= 1'b0;
  endtask

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state          <= CLEAR;
      after_emit     <= IDLE;
      after_word     <= IDLE;
      pass_slot      <= '0;
      resume_target  <= '0;
      pass_pending   <= 1'b0;
      resume_pending <= 1'b0;
      aborting       <= 1'b0;
      scan_start     <= 1'b0;
      scan_stop      <= 1'b0;
      scan_first     <= '0;
      scan_final     <= '0;
      wanted_slot    <= '0;
      duplicate      <= 1'b0;
      free_found     <= 1'b0;
      free_index     <= '0;
      reason         <= REASON_NONE;
      entry          <= '0;
      entry_word0    <= '0;
      read_word    <= '0;
      word_index     <= '0;
      wait_count     <= '0;
      best_found     <= 1'b0;
      record_lost     <= 1'b0;
      from_datapath   <= 1'b0;
      insert_word0     <= '0;
      word0_from_entry <= 1'b0;
      host_reason     <= REASON_NONE;
      host_refused    <= 1'b0;
      host_expired    <= 1'b0;
      host_aborted    <= 1'b0;
      host_lost       <= 1'b0;
      insert_rotate  <= 1'b0;
      insert_done    <= 1'b0;
      insert_result  <= RESULT_OK;
      table_request  <= 1'b0;
      table_op       <= TABLE_PASS;
      table_buffer   <= '0;
      table_need     <= '0;
      grant_valid    <= 1'b0;
      grant_mark     <= 1'b0;
      grant_word     <= '0;
      status_valid   <= 1'b0;
      status_taken   <= 1'b0;
      grant_refused  <= 1'b0;
      grant_expired  <= 1'b0;
    end else begin
      insert_done   <= 1'b0;
      grant_refused <= 1'b0;
      grant_expired <= 1'b0;

      if (grant_valid && (grant_ready || grant_drop)) grant_valid  <= 1'b0;
      if (status_valid && status_ready)               status_valid <= 1'b0;
      status_taken <= status_valid && status_ready;
      if (table_done)                                 table_request <= 1'b0;

      scan_start <= 1'b0;
      scan_stop  <= 1'b0;

      case (state)
        CLEAR:
          if (issue_index == 7'd127) state <= IDLE;

        //----------------------------------------------------------------------
        // Dispatch: resume, slot pass, records, then new grants
        //----------------------------------------------------------------------

        // The next operation is chosen a cycle ahead of its start.
        IDLE: begin
          do_resume <= resume_pending;
          do_pass   <= !resume_pending && pass_pending;
          do_record <= !resume_pending && !pass_pending && record_valid;
          do_insert <= !resume_pending && !pass_pending && !record_valid && insert_request && !insert_done;
          // A record's epoch is compared a cycle ahead of the dispatch.
          record_current <= record.epoch == datapath_epoch;
          if (resume_pending || pass_pending || record_valid || (insert_request && !insert_done))
            state <= DISPATCH;
        end

        DISPATCH:
          if (do_resume) begin
            resume_pending <= 1'b0;
            aborting       <= 1'b1;
            best_found     <= 1'b0;
            start_scan(7'd0, 7'd127);
            state          <= RESUME_SCAN;
          end else if (do_pass) begin
            pass_pending <= 1'b0;
            wanted_slot  <= pass_slot;
            start_scan(7'd0, 7'd127);
            state        <= PASS_SCAN;
          end else if (do_record) begin
            record_lost   <= 1'b0;
            from_datapath <= 1'b1;
            state <= IDLE;
            if (record_current) begin
              wanted_slot <= record.slot;
              start_scan({record.handset, 4'd0}, {record.handset, 4'd15});
              state       <= RECORD_SCAN;
            end
          end else if (do_insert) begin
            wanted_slot <= insert_word[31:16];
            host_record(1'b0);
            insert_word0 <= insert_word[31:8];
            if (!insert_field_ok) begin
              insert_result <= RESULT_FIELD;
              reason        <= REASON_FIELD;
              state         <= REFUSE;
            end else if (late) begin
              insert_result <= RESULT_LATE;
              reason        <= REASON_LATE;
              state         <= REFUSE;
            end else begin
              duplicate  <= 1'b0;
              free_found <= 1'b0;
              start_scan({insert_word[15:13], 4'd0}, {insert_word[15:13], 4'd15});
              state      <= INSERT_SCAN;
            end
          end else
            state <= IDLE;

        //----------------------------------------------------------------------
        // New grant: no other grant of its handset and slot, and room
        //----------------------------------------------------------------------

        INSERT_SCAN:
          if (decide_valid) begin
            if (used_match) duplicate <= 1'b1;
            if (entry_free && !free_found) begin
              free_found <= 1'b1;
              free_index <= decide_index;
            end
            if (decide_last) state <= INSERT_DECIDE;
          end

        INSERT_DECIDE:
          if (duplicate) begin
            insert_result <= RESULT_FIELD;
            reason        <= REASON_FIELD;
            state         <= REFUSE;
          end else if (!free_found) begin
            insert_result <= RESULT_FULL;
            reason        <= REASON_FULL;
            state         <= REFUSE;
          end else begin
            word_index    <= '0;
            insert_rotate <= 1'b1;
            state         <= INSERT_WRITE;
          end

        // The engine turns its grant words by one word a cycle, so word 0
        // always holds the word to write. Eight turns restore the order.
        INSERT_WRITE: begin
          word_index <= word_index + 3'd1;
          if (word_index == 3'd7) begin
            insert_rotate <= 1'b0;
            insert_result <= RESULT_OK;
            insert_done   <= 1'b1;
            state         <= IDLE;
          end
        end

        REFUSE: begin
          host_refused <= 1'b1;
          host_reason  <= reason;
          grant_refused       <= 1'b1;
          insert_done         <= 1'b1;
          after_emit          <= IDLE;
          state               <= EMIT;
        end

        //----------------------------------------------------------------------
        // Slot pass, in handset order, then the end-of-slot mark
        //----------------------------------------------------------------------

        // Every entry compared is taken, so the match decides only the
        // state. The scan leaves with the entry that matched.
        PASS_SCAN:
          if (decide_valid) begin
            entry       <= decide_index;
            entry_word0 <= compare_word;
            if (queued_match) begin
              scan_stop   <= 1'b1;
              word_index  <= 3'd1;
              wait_count  <= '0;
              after_word  <= PASS_TABLE;
              state       <= WORD;
            end else if (decide_last)
              state <= PASS_MARK;
          end

        PASS_TABLE:
          if (!table_request && !table_done) begin
            table_request <= 1'b1;
            table_op      <= TABLE_PASS;
            table_buffer  <= read_word[31:24];
            table_need    <= 15'(read_word[18:5]) + 15'(read_word[4:0] != '0);
          end else if (table_done) begin
            if (table_passed) begin
              word_index <= '0;
              wait_count <= '0;
              after_word <= PASS_SEND;
              state      <= WORD;
            end else begin
              grant_expired <= 1'b1;
              host_record(1'b1);
              host_expired  <= 1'b1;
              host_lost     <= table_lost;
              after_emit    <= PASS_NEXT;
              state         <= EMIT;
            end
          end

        PASS_SEND:
          if (!grant_valid) begin
            grant_valid <= 1'b1;
            grant_mark  <= 1'b0;
            grant_word  <= read_word;
            if (word_index == 3'd7) state <= PASS_NEXT;
            else begin
              word_index <= word_index + 3'd1;
              wait_count <= '0;
              after_word <= PASS_SEND;
              state      <= WORD;
            end
          end

        PASS_NEXT:
          if (entry == 7'd127) state <= PASS_MARK;
          else begin
            start_scan(entry + 7'd1, 7'd127);
            state <= PASS_SCAN;
          end

        PASS_MARK:
          if (!grant_valid) begin
            grant_valid <= 1'b1;
            grant_mark  <= 1'b1;
            grant_word  <= {16'd0, wanted_slot};
            state       <= IDLE;
          end

        //----------------------------------------------------------------------
        // Record: retires the passed grant of its handset and slot
        //----------------------------------------------------------------------

        RECORD_SCAN:
          if (decide_valid) begin
            entry       <= decide_index;
            entry_word0 <= compare_word;
            if (passed_match) begin
              scan_stop   <= 1'b1;
              word_index  <= 3'd1;
              wait_count  <= '0;
              after_word  <= RECORD_TABLE;
              state       <= WORD;
            end else if (decide_last) begin
              after_emit <= IDLE;
              state      <= EMIT;
            end
          end

        RECORD_TABLE:
          if (!table_request && !table_done) begin
            table_request <= 1'b1;
            table_op      <= TABLE_RETIRE;
            table_buffer  <= read_word[31:24];
          end else if (table_done) begin
            record_lost <= table_lost;
            after_emit             <= IDLE;
            state                  <= EMIT;
          end

        //----------------------------------------------------------------------
        // Resume: passed grants abort, then queued grants before the resume
        // slot expire, each group oldest first
        //----------------------------------------------------------------------

        RESUME_SCAN:
          if (decide_valid) begin
            if (best_take) best_found <= 1'b1;
            if (decide_last) state <= RESUME_PICK;
          end

        // The oldest candidate of the scan, or the next group
        RESUME_PICK:
          if (best_found) begin
            entry      <= best_index;
            word_index <= 3'd0;
            wait_count <= '0;
            after_word <= RESUME_WORD;
            state      <= WORD;
          end else if (aborting) begin
            aborting <= 1'b0;
            start_scan(7'd0, 7'd127);
            state    <= RESUME_SCAN;
          end else
            state <= IDLE;

        // Word 0 of the entry for its record, then word 1 for its buffer.
        // The word just read is still the one compared, so the entry's
        // word 0 has a single source.
        RESUME_WORD: begin
          entry_word0 <= compare_word;
          word_index  <= 3'd1;
          wait_count  <= '0;
          after_word  <= RESUME_TABLE;
          state       <= WORD;
        end

        RESUME_TABLE:
          if (!table_request && !table_done) begin
            table_request <= 1'b1;
            table_op      <= aborting ? TABLE_RETIRE : TABLE_PEEK;
            table_buffer  <= read_word[31:24];
          end else if (table_done) begin
            grant_expired <= !aborting;
            host_record(1'b1);
            host_aborted  <= aborting;
            host_expired  <= !aborting;
            host_lost     <= table_lost;
            best_found    <= 1'b0;
            after_emit    <= RESUME_SCAN;
            state         <= EMIT;
          end

        //----------------------------------------------------------------------
        // Shared steps
        //----------------------------------------------------------------------

        // One word of the current entry, three cycles after its address
        WORD: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd3) begin
            read_word <= store_data[31:0];
            state       <= after_word;
          end
        end

        // The record stays in place until the status queue takes it, and
        // the step moves on a cycle after the take.
        EMIT:
          if (status_taken) begin
            if (after_emit == RESUME_SCAN) start_scan(7'd0, 7'd127);
            state <= after_emit;
          end else if (!status_valid)
            status_valid <= 1'b1;

        default: state <= IDLE;
      endcase

      // Events are taken after the steps above, so one that comes as its
      // pending flag is cleared is not lost.
      if (slot_event) begin
        pass_pending <= 1'b1;
        pass_slot    <= slot_event_slot + 16'd1;
      end
      if (resume_event) begin
        resume_pending <= 1'b1;
        resume_target  <= resume_slot;
        pass_pending   <= 1'b0;
      end
    end

endmodule
