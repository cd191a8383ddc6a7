//------------------------------------------------------------------------------
// record_builder.sv : status records and record queue
//------------------------------------------------------------------------------

module record_builder
  import ulsch_pkg::*;
  import sched_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             push_valid,
  input  refusal_t         push_refusal,
  output logic             push_ready,

  input  logic             slot_start,
  input  logic [15:0]      previous_slot,
  output logic [3:0]       state_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  slot_state_t      state_word,          // the symbol and mode fields are not needed
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0][15:0] state_slot,
  input  logic [1:0]       state_valid,

  input  logic [7:0]       stats_valid,
  input  slot_stats_t      stats [8],
  input  logic             ctl_crc_error,
  input  logic [3:0]       ctl_trained,
  input  logic [3:0]       epoch,

  output logic             record_valid,
  output status_record_t   record,
  input  logic             record_ready
);

  //============================================================================
  // Slot snapshot and placement counts
  //============================================================================

  // A handset sends at most one frame a symbol and holds at most 4,608 UCI
  // symbols a slot, so its counts are held in 4 and 13 bits. The record
  // carries them in 16-bit fields.
  typedef struct packed {
    logic [15:0] slot;
    logic        underrun;
    logic        ack_missing;
    logic        ack_late;
    logic        csi_missing;
    logic        csi_late;
    logic [12:0] late_symbols;
    logic [12:0] missing_symbols;
    logic [3:0]  underrun_frames;
    logic [3:0]  frames;
  } held_counts_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic held_counts_t held_of(input slot_stats_t counts);
  /* verilator lint_on UNUSEDSIGNAL */
    return {counts.slot, counts.underrun, counts.ack_missing, counts.ack_late, counts.csi_missing,
            counts.csi_late, counts.late_symbols[12:0], counts.missing_symbols[12:0],
            counts.underrun_frames[3:0], counts.frames[3:0]};
  endfunction

  // The admitted handsets of the slot that ended are read from the slot
  // state one handset a cycle, before the next batch can rewrite them. The
  // slot's valid flag is taken in the first of those cycles, because the next
  // batch may clear it from the cycle after.
  logic [15:0]     finished;
  logic            finished_valid;
  logic            crc_seen;
  logic            snap_pending, snapping, snap_valid;
  logic [2:0]      snap_index;
  logic [15:0]     snap_slot;
  logic [7:0]      snap_mask, snap_mismatch;
  logic [7:0][4:0] snap_harq;
  logic            snap_crc;
  logic [3:0]      snap_training;
  held_counts_t    counts [8];
  logic [7:0]      counted;
  logic            take, busy, overdue;
  logic [7:0]      used;
  logic            slot_started;

  assign finished      = previous_slot;
  assign state_address = {finished[0], snap_index};

  always_ff @(posedge clk) begin
    finished_valid <= state_valid[finished[0]] && state_slot[finished[0]] == finished;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      crc_seen      <= 1'b0;
      slot_started  <= 1'b0;
      snap_crc      <= '0;
      snap_harq     <= '0;
      snap_mask     <= '0;
      snap_mismatch <= '0;
      snap_slot     <= '0;
      snap_training <= '0;
      snap_pending  <= 1'b0;
      snapping      <= 1'b0;
      snap_valid    <= 1'b0;
      snap_index    <= '0;
      counted       <= '0;
    end else begin
      slot_started <= slot_start;
      if (ctl_crc_error) crc_seen <= 1'b1;
      if (slot_started) begin
        crc_seen      <= ctl_crc_error;
        snapping      <= 1'b1;
        snap_index    <= '0;
        snap_pending  <= 1'b0;
        snap_slot     <= finished;
        snap_crc      <= crc_seen;
        snap_training <= ctl_trained;
      end else if (snapping) begin
        if (snap_index == 3'd0) snap_valid <= finished_valid;
        snap_mask[snap_index]     <= state_word.admitted;
        snap_mismatch[snap_index] <= state_word.mismatch;
        snap_harq[snap_index]     <= state_word.harq;
        snap_index                <= snap_index + 1'b1;
        if (snap_index == 3'd7) begin
          snapping     <= 1'b0;
          snap_pending <= 1'b1;
        end
      end else if (take)
        snap_pending <= 1'b0;

      for (int h = 0; h < 8; h++)
        if (stats_valid[h])       counted[h] <= 1'b1;
        else if (used[h])         counted[h] <= 1'b0;
    end

  always_ff @(posedge clk)
    for (int h = 0; h < 8; h++)
      if (stats_valid[h]) counts[h] <= held_of(stats[h]);

  //============================================================================
  // Sent records, handset order
  //============================================================================

  // A slot whose counts have not all come by the next slot end is closed
  // with zero counts, so that a silent placement unit cannot stall records.
  logic [15:0]     work_slot;
  logic [7:0]      work_mask, work_mismatch;
  logic [7:0][4:0] work_harq;
  logic            work_crc;
  logic [3:0]      work_training;
  logic [2:0]      handset;
  logic            built_valid, built_taken;
  logic            built_counted;
  held_counts_t    current;

  assign take    = snap_pending && !busy;
  assign overdue = snap_pending || snapping;

  // The handset's counts are registered a step ahead of their slot compare,
  // and both are registered ahead of the decision.
  logic [1:0] look;
  logic       mask_now, ready_now;

  logic [4:0] harq_now;
  logic       mismatch_now;

  always_ff @(posedge clk) begin
    current      <= counts[handset];
    harq_now     <= work_harq[handset];
    mismatch_now <= work_mismatch[handset];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy          <= 1'b0;
      handset       <= '0;
      work_crc      <= '0;
      work_harq     <= '0;
      work_mask     <= '0;
      work_mismatch <= '0;
      work_slot     <= '0;
      work_training <= '0;
      built_valid   <= 1'b0;
      built_counted <= 1'b0;
      used          <= '0;
      look          <= '0;
      mask_now      <= 1'b0;
      ready_now     <= 1'b0;
    end else begin
      used <= '0;

      if (take) begin
        busy          <= 1'b1;
        handset       <= '0;
        look          <= '0;
        work_slot     <= snap_slot;
        work_mask     <= snap_valid ? snap_mask : '0;
        work_mismatch <= snap_mismatch;
        work_harq     <= snap_harq;
        work_crc      <= snap_crc;
        work_training <= snap_training;
      end else if (built_taken || (look == 2'd2 && !mask_now)) begin
        built_valid <= 1'b0;
        look        <= '0;
        if (handset == 3'd7) busy <= 1'b0;
        else                 handset <= handset + 1'b1;
      end else if (busy && !built_valid)
        case (look)
          2'd0: look <= 2'd1;
          2'd1: begin
            mask_now  <= work_mask[handset];
            ready_now <= counted[handset] && current.slot == work_slot && !used[handset];
            look      <= 2'd2;
          end
          default:
            if (ready_now || overdue) begin
              built_valid   <= 1'b1;
              built_counted <= ready_now;
              if (ready_now) used[handset] <= 1'b1;
            end else
              look <= 2'd1;
        endcase
    end

  //============================================================================
  // Record queue, four words a record in one RAM
  //============================================================================

  // Each source holds its record until the last of its four words is
  // written. A refusal carries no counts, and a record built without counts
  // carries zeros. Only complete records are read, so no read meets a write.
  (* no_rw_check *)
  logic [31:0]   queue [512];
  logic [7:0]    write_record, read_record;
  logic [1:0]    write_word, read_word;
  logic          writing, write_source, reading, read_data_valid;
  logic [31:0]   queue_word;
  logic          space, write_done;
  logic [31:0]   write_value;
  logic [15:0]   out_slot;
  logic [2:0]    out_handset;
  logic [4:0]    out_harq;
  status_flags_t out_flags;
  logic [2:0]    built_handset;

  assign space       = 8'(write_record - read_record) < 8'd128;
  assign write_done  = writing && write_word == 2'd3;
  assign push_ready  = write_done && !write_source;
  assign built_taken = write_done && write_source;

  // the builder holds its handset until the record is written
  assign built_handset = handset;

  always_comb begin
    out_slot    = write_source ? work_slot : push_refusal.slot;
    out_handset = write_source ? built_handset : push_refusal.handset;
    out_harq    = write_source ? harq_now : push_refusal.harq;
    out_flags   = '0;
    if (write_source) begin
      out_flags.sent          = 1'b1;
      out_flags.crc_error     = work_crc;
      out_flags.harq_mismatch = mismatch_now;
      if (built_counted) begin
        out_flags.underrun    = current.underrun;
        out_flags.ack_missing = current.ack_missing;
        out_flags.ack_late    = current.ack_late;
        out_flags.csi_missing = current.csi_missing;
        out_flags.csi_late    = current.csi_late;
      end
    end else
      out_flags.refused = 1'b1;
    case (write_word)
      2'd0:    write_value = {out_slot, out_handset, out_harq, 4'd0, epoch};
      2'd1:    write_value = {8'd0, write_source ? 8'd0 : push_refusal.reason,
                              write_source ? work_training : ctl_trained, out_flags};
      2'd2:    write_value = write_source && built_counted
                             ? {16'(current.late_symbols), 16'(current.missing_symbols)} : '0;
      default: write_value = write_source && built_counted
                             ? {16'(current.underrun_frames), 16'(current.frames)} : '0;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      writing      <= 1'b0;
      write_source <= 1'b0;
      write_record <= '0;
      write_word   <= '0;
    end else if (!writing) begin
      if (space && (push_valid || built_valid)) begin
        writing      <= 1'b1;
        write_source <= !push_valid;
        write_word   <= '0;
      end
    end else begin
      write_word <= write_word + 1'b1;
      if (write_done) begin
        writing      <= 1'b0;
        write_record <= write_record + 1'b1;
      end
    end

  // Each word is registered before its write, so a record is complete one
  // cycle after its count moves on; it is read no sooner.
  logic        write_late;
  logic [8:0]  write_address_late;
  logic [31:0] write_value_late;

  always_ff @(posedge clk or posedge rst)
    if (rst) write_late <= 1'b0;
    else     write_late <= writing;

  always_ff @(posedge clk) begin
    write_address_late <= {write_record[6:0], write_word};
    write_value_late   <= write_value;
    if (write_late) queue[write_address_late] <= write_value_late;
    queue_word <= queue[{read_record[6:0], read_word}];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reading         <= 1'b0;
      record          <= '0;
      read_data_valid <= 1'b0;
      read_record     <= '0;
      read_word       <= '0;
      record_valid    <= 1'b0;
    end else begin
      if (record_valid && record_ready) record_valid <= 1'b0;
      read_data_valid <= reading;

      if (!reading && !record_valid && !read_data_valid && read_record != write_record) begin
        reading   <= 1'b1;
        read_word <= '0;
      end else if (reading) begin
        read_word <= read_word + 1'b1;
        if (read_word == 2'd3) reading <= 1'b0;
      end

      if (read_data_valid) begin
        record <= {record[95:0], queue_word};
        if (!reading) begin
          record_valid <= 1'b1;
          read_record  <= read_record + 1'b1;
        end
      end
    end

endmodule
