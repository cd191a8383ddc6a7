//------------------------------------------------------------------------------
// admission.sv : grant checks, slot admission and jobs
//------------------------------------------------------------------------------

module admission
  import ulsch_pkg::*;
  import sched_pkg::*;
#(
  parameter int PROCESSES = 16
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             grant_valid,
  input  grant_item_t      grant_item,
  output logic             grant_ready,

  input  logic [15:0]      read_budget,
  input  logic             tables_loading,

  input  logic             running,
  input  logic [15:0]      next_slot,
  input  logic [3:0]       symbol,

  output logic [10:0]      table_address,
  input  logic [23:0]      table_word,
  output logic [3:0]       length_index,
  input  logic [12:0]      room,                // registered from length_index

  output logic             entry_write,
  output logic [7:0]       entry_address,
  output symbol_entry_t    entry_data,

  output logic             state_write,
  output logic [3:0]       state_address,
  output slot_state_t      state_word,
  output logic [1:0][15:0] state_slot,
  output logic [1:0]       state_valid,
  output logic             slots_coding,

  output logic [3:0]       job_valid,
  output lane_job_t        job,
  input  logic [3:0]       job_ready,

  output logic             refused_valid,
  output refusal_t         refusal,
  input  logic             refused_ready
);

  typedef enum logic [3:0] {
    IDLE, TAKEN, OPEN, CHECK, PARAMETERS, LINK_ADD, ADMIT, LINK_CHECK, BUDGET, HANDSET, FETCH,
    HARQ, SEND_JOB, SEND_RECORD, NEXT, CLOSE
  } state_t;

  state_t state;

  //============================================================================
  // Parameter engine and per-grant store
  //============================================================================

  // The engine writes its results and the grant fields of the job into the
  // handset's words of the store, and they are read back into the field
  // registers below when the slot's jobs are sent. The engine still writes
  // the set-up words, which are skipped here because the grant intake sends
  // the set-ups.
  logic          engine_start, engine_done;
  grant_t        grant;
  logic [7:0]    engine_reason;
  logic          engine_entry_valid;
  logic [3:0]    engine_entry_symbol;
  logic          result_valid;
  logic [4:0]    result_field;
  logic [20:0]   result_value;
  logic [2:0]    handset;
  logic          parity;

  param_engine engine (
    .clk, .rst,
    .start        (engine_start),
    .grant,
    .done         (engine_done),
    .reason       (engine_reason),
    .table_address, .table_word,
    .entry_valid  (engine_entry_valid),
    .entry_symbol (engine_entry_symbol),
    .entry        (entry_data),
    .result_valid, .result_field, .result_value
  );

  assign entry_write   = engine_entry_valid;
  assign entry_address = {parity, handset, engine_entry_symbol};

  // written while the engine runs and read only when the slot's jobs are sent
  (* no_rw_check *)
  logic [20:0] held [256];
  logic [20:0] held_read, held_word;
  logic [4:0]  fetch_field;
  logic [1:0]  fetch_valid;
  logic [4:0]  fetch_early, fetch_late;

  always_ff @(posedge clk) begin
    if (result_valid) held[{handset, result_field}] <= result_value;
    held_read <= held[{handset, fetch_field}];
    held_word <= held_read;
  end

  logic [18:0]  held_tbs, held_low, held_high;
  held_grant_t  held_grant;
  held_status_t held_status;
  logic [15:0]  held_slot;
  logic [14:0]  held_ncb, held_k0;
  logic [6:0]   held_blocks, held_split;
  logic [13:0]  held_k_prime;
  logic [8:0]   held_zc;

  always_ff @(posedge clk)
    if (fetch_valid[1])
      case (fetch_late)
        HOLD_TBS:         held_tbs         <= held_word[18:0];
        HOLD_GRANT:       held_grant       <= held_word[18:0];
        HOLD_SLOT:        held_slot        <= held_word[15:0];
        HOLD_G_ACK, HOLD_G_RESERVED, HOLD_G_CSI1, HOLD_G_CSI2, HOLD_C_INIT_HIGH, HOLD_C_INIT_LOW: ;
        HOLD_STATUS:      held_status      <= held_word;
        HOLD_BLOCKS:      held_blocks      <= held_word[6:0];
        HOLD_K_PRIME:     held_k_prime     <= held_word[13:0];
        HOLD_ZC:          held_zc          <= held_word[8:0];
        HOLD_NCB:         held_ncb         <= held_word[14:0];
        HOLD_K0:          held_k0          <= held_word[14:0];
        HOLD_E_SPLIT:     held_split       <= held_word[6:0];
        HOLD_E_LOW:       held_low         <= held_word[18:0];
        default:          held_high        <= held_word[18:0];
      endcase

  // in the field order of lane_job_t
  assign job = {handset[2], held_slot, 2'b00, held_grant.buffer, 14'd0, held_tbs,
                held_status.crc_large, held_status.bg2, held_blocks, held_k_prime, held_zc,
                held_status.set_index, held_ncb, held_k0, qm_of(held_grant.qm_code), held_split,
                held_low, held_high};


  //============================================================================
  // HARQ cache
  //============================================================================

  logic harq_ready, harq_request, harq_done, harq_mismatch;

  harq_cache #(.PROCESSES(PROCESSES)) uplink_harq (
    .clk, .rst,
    .ready    (harq_ready),
    .request  (harq_request),
    .handset,
    .harq     (held_grant.harq),
    .ndi      (held_grant.ndi),
    .buffer   (held_grant.buffer),
    .tbs      (held_tbs),
    .done     (harq_done),
    .mismatch (harq_mismatch)
  );

  //============================================================================
  // Link sums per symbol
  //============================================================================

  // Each grant's frame lengths are kept as its entries are written and are
  // added to the slot's sums once the grant has passed its own checks. A sum
  // not yet written in this batch reads as zero. A sum is read in one cycle
  // and written in the next, which is safe because the index moves on.
  logic [9:0]  pending [16];
  logic [13:0] link [16];
  logic [15:0] link_fresh;
  logic [3:0]  index, add_index;
  logic        adding;
  logic [13:0] link_now, link_held;
  logic [9:0]  pending_held;

  assign link_now     = link_fresh[index] ? 14'd0 : link[index];
  assign length_index = index;

  always_ff @(posedge clk) begin
    if (engine_entry_valid) pending[engine_entry_symbol] <= entry_data.beats;
    if (adding)             link[add_index] <= link_held + 14'(pending_held);
    link_held    <= link_now;
    pending_held <= pending[index];
    add_index    <= index;
  end

  //============================================================================
  // Intake and admission
  //============================================================================

  logic         batch_open, batch_tables, batch_stray;
  logic         link_fail;
  logic         harq_pending;
  logic [15:0]  batch_slot, item_slot;
  logic         item_end;
  logic [15:0]  admitted_slot;
  logic         admitted_any;
  logic [7:0]   present;
  logic [7:0]   slot_reason;
  logic [7:0]   reason;
  logic [16:0]  read_words;
  logic         record_refused;
  logic [1:0]   lane;

  // Slot comparisons and the block size in words are registered ahead of use.
  logic        next_admitted;
  logic [13:0] grant_words;
  logic        grant_in_slot, item_in_slot, grant_bad;

  always_ff @(posedge clk) begin
    next_admitted <= admitted_any && admitted_slot == next_slot;
    grant_words   <= grant.tbs[18:5] + 14'(grant.tbs[4:0] != '0);
    grant_in_slot <= grant.slot == next_slot;
    item_in_slot  <= item_slot == next_slot;
    grant_bad     <= present[grant.handset] || grant.qm_code > 3'd4 || grant.ack_mode == 2'd3 ||
                     32'(grant.harq) >= PROCESSES;
  end

  assign grant_ready = running && state == IDLE;
  assign lane        = handset[1:0];

  // the store is read two cycles ahead of the field registers
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fetch_valid <= '0;
      fetch_early <= '0;
      fetch_late  <= '0;
    end else begin
      fetch_valid <= {fetch_valid[0], state == FETCH && fetch_field != 5'(HOLD_WORDS)};
      fetch_early <= fetch_field;
      fetch_late  <= fetch_early;
    end

  always_ff @(posedge clk)
    if (state == IDLE && grant_valid && grant_ready) grant <= grant_item.grant;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state          <= IDLE;
      item_end       <= 1'b0;
      item_slot      <= '0;
      admitted_slot  <= '0;
      batch_slot     <= '0;
      batch_stray    <= '0;
      batch_tables   <= '0;
      handset        <= '0;
      harq_pending   <= '0;
      index          <= '0;
      link_fresh     <= '1;
      link_fail      <= '0;
      adding         <= 1'b0;
      parity         <= '0;
      read_words     <= '0;
      reason         <= '0;
      record_refused <= '0;
      refusal        <= '0;
      slot_reason    <= '0;
      state_slot     <= '0;
      fetch_field    <= '0;
      state_address  <= '0;
      state_word     <= '0;
      batch_open     <= 1'b0;
      state_valid    <= '0;
      admitted_any   <= 1'b0;
      engine_start   <= 1'b0;
      harq_request   <= 1'b0;
      state_write    <= 1'b0;
      job_valid      <= '0;
      refused_valid  <= 1'b0;
      present        <= '0;
    end else begin
      engine_start <= 1'b0;
      harq_request <= 1'b0;
      state_write  <= 1'b0;
      adding       <= state == LINK_ADD;

      if (tables_loading) batch_tables <= 1'b1;

      case (state)

        //----------------------------------------------------------------------
        // Grant intake
        //----------------------------------------------------------------------

        // Taking an item only latches it, so the accept does not steer the
        // batch set-up.
        IDLE:
          if (grant_valid && grant_ready) begin
            item_end  <= grant_item.end_of_slot;
            item_slot <= grant_item.slot;
            if (batch_open) state <= TAKEN;
            else            state <= OPEN;
          end

        // The item's checks are registered here, after the batch set-up.
        TAKEN:
          if (item_end) state <= ADMIT;
          else          state <= CHECK;

        // a batch after the next slot was admitted must leave its state alone
        OPEN: begin
          batch_open   <= 1'b1;
          batch_tables <= tables_loading;
          batch_stray  <= next_admitted;
          parity       <= next_slot[0];
          present      <= '0;
          read_words   <= '0;
          link_fresh   <= '1;
          if (!next_admitted) state_valid[next_slot[0]] <= 1'b0;
          state <= TAKEN;
        end

        // Grants that cannot be held in the slot state are refused at once.
        CHECK: begin
          record_refused <= 1'b1;
          handset        <= grant.handset;
          if (!grant_in_slot || batch_stray)
            reason <= REASON_LATE;
          else if (grant_bad)
            reason <= REASON_FIELD;
          else begin
            record_refused         <= 1'b0;
            present[grant.handset] <= 1'b1;
            engine_start           <= 1'b1;
          end
          state <= PARAMETERS;
        end

        PARAMETERS:
          if (record_refused) begin
            refused_valid <= 1'b1;
            refusal       <= {grant.slot, grant.handset, grant.harq, reason};
            state         <= SEND_RECORD;
          end else if (engine_done) begin
            index  <= '0;
            if (engine_reason == REASON_NONE) begin
              read_words <= read_words + 17'(grant_words);
              state      <= LINK_ADD;
            end else
              state <= IDLE;
          end

        LINK_ADD: begin
          link_fresh[index] <= 1'b0;
          index             <= index + 1'b1;
          if (index == 4'd13) state <= IDLE;
        end

        //----------------------------------------------------------------------
        // Slot decision
        //----------------------------------------------------------------------

        ADMIT: begin
          index      <= '0;
          link_fail  <= 1'b0;
          state      <= LINK_CHECK;
          batch_slot <= item_slot;
          if (!item_in_slot || symbol >= 4'd12 || batch_stray)
            slot_reason <= REASON_LATE;
          else if (batch_tables || tables_loading)
            slot_reason <= REASON_TABLE;
          else
            slot_reason <= REASON_NONE;
        end

        // The symbol's room and the sum are registered a cycle ahead of
        // their compare, so the compare runs one step behind the index.
        LINK_CHECK: begin
          index <= index + 1'b1;
          if (index != 0 && link_held > 14'(room)) link_fail <= 1'b1;
          if (index == 4'd14) state <= BUDGET;
        end

        BUDGET: begin
          if (slot_reason == REASON_NONE && link_fail)
            slot_reason <= REASON_LINK;
          else if (slot_reason == REASON_NONE && read_words > 17'(read_budget))
            slot_reason <= REASON_SDRAM;
          handset <= '0;
          state   <= HANDSET;
        end

        // A handset without a grant is written as not admitted.
        HANDSET:
          if (present[handset]) begin
            fetch_field <= '0;
            state       <= FETCH;
          end else begin
            state_write   <= !batch_stray;
            state_address <= {parity, handset};
            state_word    <= '0;
            if (handset == 3'd7) state <= CLOSE;
            else                 handset <= handset + 1'b1;
          end

        FETCH: begin
          if (fetch_field != 5'(HOLD_WORDS)) fetch_field <= fetch_field + 1'b1;
          if (fetch_valid[1] && fetch_late == 5'(HOLD_WORDS - 1)) begin
            harq_pending <= 1'b0;
            state        <= HARQ;
          end
        end

        HARQ: begin
          state_address <= {parity, handset};
          state_word    <= {2'b00, held_grant.qm_code, held_grant.ack_mode, held_grant.harq,
                            held_status.first, held_status.last};
          if (slot_reason == REASON_NONE && held_status.reason == REASON_NONE) begin
            if (!harq_pending && harq_ready) begin
              harq_pending <= 1'b1;
              harq_request <= 1'b1;
            end
            if (harq_done) begin
              state_write         <= !batch_stray;
              state_word.admitted <= 1'b1;
              state_word.mismatch <= harq_mismatch;
              job_valid[lane]     <= 1'b1;
              state               <= SEND_JOB;
            end
          end else begin
            state_write   <= !batch_stray;
            refused_valid <= 1'b1;
            refusal       <= {held_slot, handset, held_grant.harq,
                              slot_reason == REASON_LATE || slot_reason == REASON_TABLE ||
                              held_status.reason == REASON_NONE ? slot_reason : held_status.reason};
            state         <= SEND_RECORD;
          end
        end

        SEND_JOB:
          if (job_ready[lane]) begin
            job_valid <= '0;
            state     <= NEXT;
          end

        SEND_RECORD:
          if (refused_ready) begin
            refused_valid <= 1'b0;
            if (record_refused) state <= IDLE;
            else                state <= NEXT;
          end

        NEXT:
          if (handset == 3'd7)
            state <= CLOSE;
          else begin
            handset <= handset + 1'b1;
            state   <= HANDSET;
          end

        CLOSE: begin
          if (slot_reason != REASON_LATE) begin
            state_slot[parity]  <= batch_slot;
            state_valid[parity] <= 1'b1;
            admitted_any        <= 1'b1;
            admitted_slot       <= batch_slot;
          end
          batch_open <= 1'b0;
          state      <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end

  //============================================================================
  // Slots being coded
  //============================================================================

  // A slot is coded from its first admitted handset to the end of its own
  // slot time. Table words wait while a batch is open or the current or next
  // slot is coded, so no lane takes a new table under a block of a slot
  // admitted with the old one.
  logic [1:0] coded, coding_now;

  always_ff @(posedge clk or posedge rst)
    if (rst) coded <= '0;
    else begin
      if (state == OPEN && !next_admitted)   coded[next_slot[0]] <= 1'b0;
      if (state_write && state_word.admitted) coded[state_address[3]] <= 1'b1;
    end

  always_comb
    for (int p = 0; p < 2; p++)
      coding_now[p] = coded[p] && (state_slot[p] == next_slot || state_slot[p] == next_slot - 16'd1);

  always_ff @(posedge clk or posedge rst)
    if (rst) slots_coding <= 1'b0;
    else     slots_coding <= batch_open || coding_now != '0;

endmodule
