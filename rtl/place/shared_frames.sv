//------------------------------------------------------------------------------
// shared_frames.sv : frame queue, UCI decisions, header flags, slot counts
//------------------------------------------------------------------------------

module shared_frames
  import ulsch_pkg::*;
  import shared_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  frame_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_t                frame,
  /* verilator lint_on UNUSEDSIGNAL */

  // Merge start of the next frame, announced a few cycles ahead
  input  logic                  class_due,
  input  logic [2:0]            class_due_handset,
  output logic                  start,
  output merge_t                merge,
  output logic [14:0]           merge_data_bits,
  output logic [2:0][12:0]      merge_symbols,

  // Tables of the next frame's {handset, slot parity}
  output logic [3:0]            frame_index,
  input  logic [15:0]           area_valid,
  input  logic [15:0]           frame_slot,
  input  logic [2:0][1:0][1:0]  frame_state,
  input  logic [2:0][1:0][19:0] frame_stamp,
  input  logic [2:0]            frame_newest,
  input  logic [2:0]            frame_received,
  input  logic [7:0][16:0]      received,

  // Versions in use: the frame about to start, and the frame of each
  // handset in merge; no message is decided while a frame is sampled
  input  logic                  done,
  input  logic [2:0]            done_handset,
  output logic                  sampling,
  output logic                  head_lock,
  output logic [3:0]            head_index,
  output logic [2:0]            head_part,
  output logic [2:0]            head_version,
  output logic [7:0]            busy,
  output logic [7:0]            busy_area,
  output logic [7:0][2:0]       busy_part,
  output logic [7:0][2:0]       busy_version,

  output logic [7:0]            flags_valid,
  output frame_flags_t          flags,
  output logic [7:0]            stats_valid,
  output slot_stats_t           stats
);

  //============================================================================
  // Descriptor queue with the next frame held in a register
  //============================================================================

  typedef struct packed {
    logic [2:0]       handset;
    logic [15:0]      slot;
    logic [2:0]       qm_code;
    logic [14:0]      data_bits;
    logic [2:0][12:0] symbols;
    logic [19:0]      cutoff_tick;
    logic             first_of_slot;
    logic             last_of_slot;
  } pending_t;

  pending_t   queue [16];
  logic [3:0] queue_write, queue_read;
  logic [4:0] queued;
  pending_t   head;
  logic       head_valid, refill, queue_some, announced, enter;

  assign refill = queue_some && (!head_valid || enter);

  always_ff @(posedge clk)
    if (frame_valid)
      queue[queue_write] <= '{handset: frame.handset, slot: frame.slot, qm_code: frame.qm_code,
                              data_bits: frame.data_bits,
                              symbols: {frame.csi2_symbols, frame.csi1_symbols, frame.ack_symbols},
                              cutoff_tick: frame.cutoff_tick, first_of_slot: frame.first_of_slot,
                              last_of_slot: frame.last_of_slot};

  always_ff @(posedge clk)
    if (refill) head <= queue[queue_read];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_write <= '0;
      queue_read  <= '0;
      queued      <= '0;
      queue_some  <= 1'b0;
      head_valid  <= 1'b0;
    end else begin
      if (frame_valid) queue_write <= queue_write + 4'd1;
      if (refill)      queue_read  <= queue_read + 4'd1;
      case ({frame_valid, refill})
        2'b10: begin
          queued     <= queued + 5'd1;
          queue_some <= 1'b1;
        end
        2'b01: begin
          queued     <= queued - 5'd1;
          queue_some <= queued != 5'd1;
        end
        default: ;
      endcase
      head_valid <= refill || (head_valid && !enter);
    end

  //============================================================================
  // Decisions, sampled as the frame enters
  //============================================================================

  // A frame enters when its merge start is announced and passes three
  // register stages: the tables, the stamps against the cut-off, then the
  // choice. It starts in the third, by its merge start, and frames enter as
  // often as every second cycle, so a short frame never waits for the one
  // before. Two frames of one handset are at least a symbol apart, so a
  // frame never reads a count that a frame ahead of it is still forming.
  logic [2:0] announced_handset;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      announced         <= 1'b0;
      announced_handset <= '0;
    end else if (class_due) begin
      announced         <= 1'b1;
      announced_handset <= class_due_handset;
    end else if (enter)
      announced <= 1'b0;

  assign enter = announced && head_valid && announced_handset == head.handset;

  // Counts of each handset's slot so far and the bits it has claimed from
  // its ring, read as the frame enters and written at its start
  typedef struct packed {
    logic [16:0]      claimed;
    logic [3:0]       frames;
    logic [3:0]       underrun_frames;
    logic [2:0][12:0] missing;
    logic [2:0][12:0] late;
  } tally_t;

  // A handset's counts are zero until its first frame starts
  tally_t     tallies [8];
  tally_t     tally_here, tally_next;
  logic [7:0] tally_known;

  assign frame_index = {head.handset, head.slot[0]};
  // Only the claimed bits are cleared here; the other counts start again
  // with a slot, and a handset not yet known starts them in the same way
  always_comb begin
    tally_here         = tallies[head.handset];
    tally_here.claimed = tally_known[head.handset] ? tally_here.claimed : '0;
  end

  pending_t   tabled, staged;
  // The cut-off is read in the stamp stage only
  /* verilator lint_off UNUSEDSIGNAL */
  pending_t   chosen;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] stages;
  logic       chosen_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stages       <= '0;
      chosen_valid <= 1'b0;
    end else begin
      stages       <= {stages[0], enter};
      chosen_valid <= stages[1];
    end

  always_ff @(posedge clk) begin
    tabled       <= head;
    staged       <= tabled;
    chosen       <= staged;
  end

  assign sampling = announced || stages != '0;

  logic [2:0][1:0][1:0]  table_state;
  logic [2:0][1:0][19:0] table_stamp;
  logic [2:0]            table_newest, table_received;
  logic                  table_area_ok;
  logic [16:0]           table_received_bits;
  tally_t                table_tally;
  logic                  table_known;

  always_ff @(posedge clk) begin
    table_state         <= frame_state;
    table_stamp         <= frame_stamp;
    table_newest        <= frame_newest;
    table_received      <= frame_received;
    table_area_ok       <= area_valid[frame_index] && frame_slot == head.slot;
    table_received_bits <= received[head.handset];
    table_tally         <= tally_here;
    table_known         <= tally_known[head.handset];
  end

  logic [2:0][1:0] meets, good, late_one, good_after;
  logic [2:0]      newer, heard;
  logic            area_ok, short_data;
  tally_t          stage_tally;
  logic            stage_known;

  // Bits received less bits claimed is negative while the lane is behind
  logic [16:0] unclaimed;

  assign unclaimed = table_received_bits - table_tally.claimed;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++)
      for (int v = 0; v < 2; v++) begin
        // The sign and the two cases at and after the cut-off all come from
        // the one difference
        logic [19:0] lead;
        logic        held, at, after;
        lead              = table_stamp[p][v] - tabled.cutoff_tick;
        at                = lead == 20'd0;
        after             = lead == 20'd1;
        held              = table_state[p][v] == VERSION_GOOD || table_state[p][v] == VERSION_BAD;
        meets[p][v]      <= held && (lead[19] || at || after);
        good[p][v]       <= table_state[p][v] == VERSION_GOOD;
        late_one[p][v]   <= after;
        good_after[p][v] <= table_state[p][v] == VERSION_GOOD && !lead[19] && !at && !after;
      end
    newer       <= table_newest;
    heard       <= table_received;
    area_ok     <= table_area_ok;
    short_data  <= tabled.data_bits != '0 && (unclaimed[16] || unclaimed[15:0] < 16'(tabled.data_bits));
    stage_tally <= table_tally;
    stage_known <= table_known;
  end

  logic [2:0] next_placed, next_late, next_version, next_heard, needed;
  logic       next_underrun;

  // Both sums of each count are formed beside the choice, so the start only
  // selects between registers
  tally_t           kept_tally;
  logic [2:0][12:0] missing_more, late_more;
  logic             fresh;

  assign fresh = staged.first_of_slot || !stage_known;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      logic pick;
      pick = meets[p] == 2'b11 ? newer[p] : meets[p][1];
      next_version[p] <= pick;
      next_placed[p]  <= meets[p] != 2'b00 && good[p][pick] && area_ok;
      next_late[p]    <= meets[p] != 2'b00 && good[p][pick] ? late_one[p][pick] : |good_after[p];
      needed[p]       <= staged.symbols[p] != '0;
    end
    next_underrun <= short_data;
    next_heard    <= heard;

    kept_tally.claimed         <= stage_tally.claimed + 17'(staged.data_bits);
    kept_tally.frames          <= (fresh ? 4'd0 : stage_tally.frames) + 4'd1;
    kept_tally.underrun_frames <= (fresh ? 4'd0 : stage_tally.underrun_frames) + 4'(short_data);
    for (int p = 0; p < 3; p++) begin
      kept_tally.missing[p] <= fresh ? 13'd0 : stage_tally.missing[p];
      kept_tally.late[p]    <= fresh ? 13'd0 : stage_tally.late[p];
      missing_more[p]       <= (fresh ? 13'd0 : stage_tally.missing[p]) + staged.symbols[p];
      late_more[p]          <= (fresh ? 13'd0 : stage_tally.late[p]) + staged.symbols[p];
    end
  end

  logic [2:0] lost, flagged;

  always_comb begin
    tally_next = kept_tally;
    for (int p = 0; p < 3; p++) begin
      lost[p]    = needed[p] && !next_placed[p];
      flagged[p] = needed[p] && next_late[p];
      if (lost[p])               tally_next.missing[p] = missing_more[p];
      if (lost[p] || flagged[p]) tally_next.late[p]    = late_more[p];
    end
  end

  //============================================================================
  // Start
  //============================================================================

  assign start = chosen_valid;

  always_ff @(posedge clk)
    if (start) tallies[chosen.handset] <= tally_next;

  always_ff @(posedge clk or posedge rst)
    if (rst)        tally_known <= '0;
    else if (start) tally_known[chosen.handset] <= 1'b1;

  always_ff @(posedge clk)
    if (start) begin
      merge_data_bits <= chosen.data_bits;
      merge_symbols   <= chosen.symbols;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) merge <= '0;
    else if (start)
      merge <= '{handset: chosen.handset, slot: chosen.slot, qm_code: chosen.qm_code, underrun: next_underrun,
                 placed: next_placed & needed, version: next_version, uses: {needed, chosen.data_bits != '0},
                 first_of_slot: chosen.first_of_slot,
                 last_of_slot: chosen.last_of_slot};

  //============================================================================
  // Versions in use
  //============================================================================

  // A handset has at most one frame between merge start and its last group
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy         <= '0;
      busy_area    <= '0;
      busy_part    <= '0;
      busy_version <= '0;
    end else begin
      if (done) busy[done_handset] <= 1'b0;
      if (start) begin
        busy[chosen.handset]         <= 1'b1;
        busy_area[chosen.handset]    <= chosen.slot[0];
        busy_part[chosen.handset]    <= next_placed & needed;
        busy_version[chosen.handset] <= next_version;
      end
    end

  assign head_lock    = chosen_valid;
  assign head_index   = {chosen.handset, chosen.slot[0]};
  assign head_part    = next_placed;
  assign head_version = next_version;

  //============================================================================
  // Header flags and slot counts
  //============================================================================

  logic       report;
  logic [2:0] report_heard;
  logic [2:0] report_handset;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      flags_valid <= '0;
      flags       <= '0;
      report      <= 1'b0;
    end else begin
      flags_valid <= start ? 8'(1) << chosen.handset : '0;
      report      <= start && chosen.last_of_slot;
      if (start)
        flags <= '{underrun: next_underrun, ack_missing: lost[0], ack_late: flagged[0],
                   csi_missing: lost[1] || lost[2], csi_late: flagged[1] || flagged[2]};
    end

  always_ff @(posedge clk)
    if (start) begin
      report_heard   <= next_heard;
      report_handset <= chosen.handset;
    end

  // The slot's totals leave three cycles after its last frame starts. Every
  // field is registered in one stage, so a start in the next cycle changes
  // none of them.
  // The claimed bits of the tally play no part in the totals
  /* verilator lint_off UNUSEDSIGNAL */
  tally_t      final_tally;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] slot_here;
  logic [13:0] missing_pair, late_pair;
  logic [12:0] missing_last, late_last;
  logic [4:0]  final_flags;
  logic [3:0]  final_frames, final_underrun;
  logic [15:0] final_slot;
  logic [2:0]  final_handset;
  logic        summing;

  always_ff @(posedge clk) begin
    if (start) begin
      final_tally <= tally_next;
      slot_here   <= chosen.slot;
    end
    missing_pair   <= 14'(final_tally.missing[0]) + 14'(final_tally.missing[1]);
    missing_last   <= final_tally.missing[2];
    late_pair      <= (report_heard[0] ? 14'(final_tally.late[0]) : 14'd0) +
                      (report_heard[1] ? 14'(final_tally.late[1]) : 14'd0);
    late_last      <= report_heard[2] ? final_tally.late[2] : 13'd0;
    final_flags    <= {final_tally.underrun_frames != '0, final_tally.missing[0] != '0,
                       report_heard[0] && final_tally.late[0] != '0,
                       final_tally.missing[1] != '0 || final_tally.missing[2] != '0,
                       (report_heard[1] && final_tally.late[1] != '0) ||
                       (report_heard[2] && final_tally.late[2] != '0)};
    final_frames   <= final_tally.frames;
    final_underrun <= final_tally.underrun_frames;
    final_slot     <= slot_here;
    final_handset  <= report_handset;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      summing     <= 1'b0;
      stats_valid <= '0;
      stats       <= '0;
    end else begin
      summing     <= report;
      stats_valid <= summing ? 8'(1) << final_handset : '0;
      if (summing)
        stats <= '{handset: final_handset, slot: final_slot, underrun: final_flags[4],
                   ack_missing: final_flags[3], ack_late: final_flags[2], csi_missing: final_flags[1],
                   csi_late: final_flags[0],
                   late_symbols: 16'(late_pair) + 16'(late_last),
                   missing_symbols: 16'(missing_pair) + 16'(missing_last),
                   underrun_frames: 16'(final_underrun), frames: 16'(final_frames)};
    end

endmodule
