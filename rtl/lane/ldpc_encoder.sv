//------------------------------------------------------------------------------
// ldpc_encoder.sv : LDPC encoder with 384-bit cyclic shifter
//------------------------------------------------------------------------------

module ldpc_encoder
  import ulsch_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         table_valid,
  input  logic [3:0]   table_id,
  input  logic [11:0]  table_addr,
  input  logic [31:0]  table_data,

  input  logic         start_valid,
  output logic         start_ready,
  input  logic         start_bg2,
  input  logic [8:0]   start_zc,
  input  logic [2:0]   start_set,

  input  logic         plan_valid,
  output logic         plan_ready,
  input  logic         plan_bg2,
  input  logic [5:0]   plan_split_row,
  input  logic [5:0]   plan_gap_row,
  input  logic [5:0]   plan_last_row,
  input  logic [6:0]   plan_emits,

  input  logic         info_valid,
  output logic         info_ready,
  input  logic [383:0] info_data,

  output logic         coded_valid,
  input  logic         coded_ready,
  output logic [6:0]   coded_column,
  output logic         coded_last,
  output logic [383:0] coded_data
);

  //============================================================================
  // Types and constants
  //============================================================================

  typedef struct packed {
    logic       write;       // result to the block store
    logic [5:0] slot;        // bank and column
    logic       emit;        // result to the output
    logic       block_end;   // last output word of the block
    logic [6:0] column;
  } target_t;

  // One source of a row sum, issued as two passes
  typedef struct packed {
    logic       zero;        // no source, adds nothing
    logic [5:0] source;
    logic [8:0] shift;
    logic       first;
    logic       last;
    target_t    target;
  } term_t;

  typedef struct packed {
    logic       upper;       // second pass, source bits below s
    logic       zero;
    logic [8:0] rotation;
  } pass_t;

  typedef struct packed {
    logic       last;
    target_t    target;
  } tag_t;

  typedef struct packed {
    logic       final_entry;
    logic       first;
    logic       last;
    logic       empty_row;   // first entry of a row without a source
    logic       needs_term;
    logic       emit_last;   // closes a row that emits
    logic       core;        // rows 0 to 3
    logic       column_p;
    logic [5:0] row;
    logic [6:0] column;
    logic [6:0] target;      // p + row
    logic [8:0] shift;
  } entry_t;

  localparam logic [4:0] LAMBDA_SLOT   = 5'd26;
  localparam int         OUTPUT_STAGES = 2;
  localparam int         TAG_STAGES    = 3;

  // First word of a shift set, see ldpc_tables
  function automatic logic [12:0] set_start(input logic graph2, input logic [2:0] set_index);
    case ({graph2, set_index})
      4'd0:    return 13'd0;
      4'd1:    return 13'd316;
      4'd2:    return 13'd632;
      4'd3:    return 13'd948;
      4'd4:    return 13'd1264;
      4'd5:    return 13'd1580;
      4'd6:    return 13'd1896;
      4'd7:    return 13'd2212;
      4'd8:    return 13'd2528;
      4'd9:    return 13'd2725;
      4'd10:   return 13'd2922;
      4'd11:   return 13'd3119;
      4'd12:   return 13'd3316;
      4'd13:   return 13'd3513;
      4'd14:   return 13'd3710;
      default: return 13'd3907;
    endcase
  endfunction


  //============================================================================
  // Declarations
  //============================================================================

  logic         start_take;
  logic         load_active;
  logic         load_handed;
  logic         load_bank;
  logic         load_bg2;
  logic [8:0]   load_zc;
  logic [2:0]   load_set;
  logic [4:0]   load_parity;
  logic [4:0]   load_count;
  logic         load_final;
  logic         load_complete;
  logic         plan_take;
  logic         load_planned;
  logic [2:0]   lookup_step;
  logic         load_mapped;
  logic [5:0]   lookup_row;
  logic [8:0]   row_end;
  logic [8:0]   row_end_held;
  logic         load_plan_bg2;
  logic [5:0]   load_split_row;
  logic [5:0]   load_gap_row;
  logic [5:0]   load_last_row;
  logic [6:0]   load_emits;
  logic [8:0]   load_split;
  logic [8:0]   load_resume;
  logic [8:0]   load_entry_last;
  logic         info_take;
  logic         info_waiting;
  logic [2:0]   info_flight;
  logic         info_room;
  logic         info_want;
  logic         info_issue;
  logic         info_issued;
  target_t      info_target;

  logic         handoff;
  logic         run_active;
  logic         run_loaded;
  logic         run_bank;
  logic         graph2;
  logic [8:0]   zc;
  logic [4:0]   parity;
  logic [8:0]   entry_last;
  logic [8:0]   entry_split;
  logic [8:0]   entry_resume;
  logic [12:0]  shift_base;
  logic [6:0]   emits_left;
  logic         emit_final;
  logic [8:0]   wrap_shift;
  logic         walk_ready;
  logic         run_walking;
  logic [3:0]   writes_pending;
  logic         write_issue;
  logic         write_land;
  logic         writes_done;
  logic         writes_clear;
  logic [1:0]   output_held;
  logic         output_room;
  logic         reserve;
  logic         output_taken;
  logic         room_next;

  logic         walk_advance;
  logic         walk_done;
  logic         read_enable;
  logic [8:0]   entry_next;
  logic         ram_valid;
  logic         ram_final;
  logic         read_valid;
  logic         read_final;
  logic         read_real;
  logic [5:0]   entry_row;
  logic [6:0]   entry_column;
  logic [8:0]   entry_shift;

  logic [7:0]   reduce_valid;
  logic [7:0]   reduce_final;
  logic [7:0]   reduce_real;
  logic [5:0]   reduce_row    [8];
  logic [6:0]   reduce_column [8];
  logic [8:0]   reduce_rest   [8];
  logic [7:1]   reduce_fits;

  logic         tail_valid;
  logic         tail_real;   // information or core parity source
  logic         tail_last;
  logic         tail_empty;
  logic         tail_core;
  entry_t       tail;
  logic [1:0]   queue_valid;
  logic         queue_push;
  logic         queue_write;
  logic         queue_read;
  entry_t       queue [2];
  entry_t       head;
  logic         head_valid;
  logic         head_wait_core;
  logic         head_needs_term;
  logic         head_ready;
  logic         head_take;
  term_t        head_term;

  logic         core_busy;
  logic         core_done;
  logic [1:0]   core_prep;
  logic [3:0]   core_step;
  logic [1:0]   core_index;
  logic         capture_valid;
  logic [1:0]   capture_row;
  logic [8:0]   capture_shift;
  logic [8:0]   shift_row0;
  logic [8:0]   shift_middle;
  logic [8:0]   shift_row3;
  logic         middle_row1;
  logic [8:0]   core_x;
  logic [8:0]   core_negx;
  term_t        core_term;

  logic [4:0]   copy_column;
  logic         copy_pending;
  term_t        copy_term;

  logic         issue_free;
  logic         row_open;
  logic         close_writes;
  logic         info_next;
  logic         walk_end;
  logic         core_ok;
  logic         copy_ok;
  logic         head_skip;
  logic         second_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t       after;       // flags only
  /* verilator lint_on UNUSEDSIGNAL */
  logic         coming_valid;
  logic         coming_core;
  logic         coming_term;
  logic         coming_emit;
  logic         head_ok;
  logic         head_next;
  logic         pick_next;
  logic         pick_core;
  logic         pick_copy;
  logic         pick_head;
  logic         pick;
  term_t        picked;
  term_t        issued;
  logic         issued_lower;
  logic         issued_upper;

  (* no_rw_check *)
  logic [383:0] store [64];
  logic [383:0] store_read;
  logic         read_upper;
  logic [383:0] source;
  logic         write_valid;

  logic [3:1]   pass_valid;
  pass_t        pass1, pass2;
  logic [8:0]   pass_shift;
  logic [9:0]   limit;
  logic [8:0]   rotation;
  tag_t         pass_tag1, pass_tag2, pass_tag3;
  logic [3:1]   pass_information;  // slot left for an information column
  logic         pass_enable;
  logic         pass_upper;
  logic         limit_negative;
  logic         limit_small;
  logic [3:0]   group_above;
  logic [15:0]  low_above;
  logic [7:0]   high_above;
  logic [7:0]   eighth_above;
  logic [8:0]   wrapped;
  logic [3:0]   bit_group;
  logic [3:0]   bit_edge;
  logic [15:0]  bit_low;
  logic [5:1]   block_group;
  logic [5:1]   block_edge;
  logic [7:0]   block_low;
  logic [383:376] keep_top;
  logic [TAG_STAGES-1:0] tag_valid;
  logic [TAG_STAGES-1:0] tag_information;
  tag_t         tags [TAG_STAGES];
  tag_t         tag_out;
  logic [TAG_STAGES+1:0] pass_first;

  logic         info_taken;
  target_t      info_target_held;
  logic [5:0]   sum_slot;
  logic [6:0]   sum_column;
  logic         sum_end;
  logic         sum_clear;
  logic [383:0] inject;
  logic [383:0] sum_next;
  logic         close_emit;
  logic         close_write;

  logic [OUTPUT_STAGES-1:0] output_valid;
  logic [OUTPUT_STAGES-1:0] output_leave;
  logic [OUTPUT_STAGES-1:0] output_free;
  logic [391:0] output_word [OUTPUT_STAGES];

  //============================================================================
  // Loading
  //============================================================================

  // A block is taken while the one before is still encoded. Its information
  // columns go to the other bank of the block store, and its systematic
  // columns are sent later by copy terms of its own run.
  assign start_ready   = !load_active;
  assign start_take    = start_valid && start_ready;
  assign info_take     = info_valid && info_ready;
  assign load_final    = load_count == load_parity - 5'd1;
  assign load_complete = load_count == load_parity;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      load_active  <= 1'b0;
      load_handed  <= 1'b0;
      load_bank    <= 1'b0;
      load_count   <= '0;
      info_waiting <= 1'b0;
    end else begin
      if (start_take) begin
        load_active <= 1'b1;
        load_handed <= 1'b0;
        load_bank   <= !load_bank;
        load_count  <= '0;
      end else if (load_handed && load_complete)
        load_active <= 1'b0;
      if (handoff)
        load_handed <= 1'b1;
      if (info_take)
        load_count <= load_count + 5'd1;
      info_waiting <= info_valid && !info_take;
    end

  always_ff @(posedge clk)
    if (start_take) begin
      load_bg2    <= start_bg2;
      load_zc     <= start_zc;
      load_set    <= start_set;
      load_parity <= start_bg2 ? 5'd10 : 5'd22;
    end

  // An information column enters the rotator's fourth stage in a cycle
  // without a pass. Such a slot is issued between two rows and opens
  // info_ready two cycles before it reaches the row sum. While a run issues
  // terms only one slot is in flight, which costs one cycle a column. The room
  // for another slot is registered, which is exact because slots are never
  // issued in consecutive cycles. A term decided for this cycle goes first.
  assign info_want = info_room && info_waiting && (info_flight == 3'd0 || !walk_ready)
                  && issue_free && !row_open && !info_issued && !pick;
  assign info_issue = info_want && !close_writes;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      info_issued <= 1'b0;
      info_flight <= '0;
      info_room   <= 1'b0;
      info_ready  <= 1'b0;
    end else begin
      info_issued <= info_issue;
      info_room   <= load_active && {1'b0, load_count} + {3'd0, info_flight} < {1'b0, load_parity};
      info_flight <= info_flight + {2'd0, info_issue} - {2'd0, tag_information[TAG_STAGES-2]};
      info_ready  <= tag_information[TAG_STAGES-3];
    end

  always_comb begin
    info_target        = '0;
    info_target.write  = 1'b1;
    info_target.slot   = {load_bank, load_count};
    info_target.column = {2'd0, load_count};
  end

  //============================================================================
  // Plan
  //============================================================================

  // The plan of the next block to be handed over names the rows to encode
  // and the count of columns that the block sends. Its rows are turned into
  // table entries before the handoff, one a cycle, with the row and the
  // entry registered on both sides of the row table.
  assign plan_ready = !load_planned;
  assign plan_take  = plan_valid && plan_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      load_planned <= 1'b0;
      lookup_step  <= '0;
      load_mapped  <= 1'b0;
    end else begin
      if (plan_take) begin
        load_planned <= 1'b1;
        lookup_step  <= 3'd1;
        load_mapped  <= 1'b0;
      end else if (handoff) begin
        load_planned <= 1'b0;
        load_mapped  <= 1'b0;
      end
      if (lookup_step != 3'd0)
        lookup_step <= lookup_step == 3'd5 ? 3'd0 : lookup_step + 3'd1;
      if (lookup_step == 3'd5)
        load_mapped <= 1'b1;
    end

  always_ff @(posedge clk)
    if (plan_take) begin
      load_plan_bg2   <= plan_bg2;
      load_split_row  <= plan_split_row;
      load_gap_row    <= plan_gap_row;
      load_last_row   <= plan_last_row;
      load_emits      <= plan_emits;
    end

  always_ff @(posedge clk) begin
    case (lookup_step)
      3'd1:    lookup_row <= load_split_row;
      3'd2:    lookup_row <= load_gap_row;
      default: lookup_row <= load_last_row;
    endcase
    // row_end_held is the row table's block RAM output, so the resume entry
    // is incremented at the handoff rather than here.
    row_end_held <= row_end;
    case (lookup_step)
      3'd3:    load_split      <= row_end_held;
      3'd4:    load_resume     <= row_end_held;
      3'd5:    load_entry_last <= row_end_held;
      default: ;
    endcase
  end

  //============================================================================
  // Running
  //============================================================================

  // The second pass of a term reads the block's wrap shift, so a block is
  // handed over only once the last term has left the issue register. The
  // handoff is registered, as it loads the whole run set-up.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      handoff <= 1'b0;
    else
      handoff <= load_active && load_mapped && !load_handed && !handoff && !run_active && !pick && !issued_lower;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      run_active  <= 1'b0;
      run_loaded  <= 1'b0;
      walk_ready  <= 1'b0;
      run_walking <= 1'b0;
    end else begin
      if (handoff) begin
        run_active  <= 1'b1;
        run_loaded  <= load_complete || info_take && load_final;
        walk_ready  <= 1'b0;
        run_walking <= 1'b0;
      end else begin
        if (load_handed && info_take && load_final)
          run_loaded <= 1'b1;
        if (run_loaded && writes_done) begin
          walk_ready  <= 1'b1;
          run_walking <= run_active;
        end
      end
      if (head_take && head.final_entry) begin
        run_active  <= 1'b0;
        run_walking <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (handoff) begin
      run_bank     <= load_bank;
      graph2       <= load_bg2;
      zc           <= load_zc;
      parity       <= load_parity;
      entry_last   <= load_entry_last;
      entry_split  <= load_split;
      entry_resume <= load_resume + 9'd1;
      shift_base   <= set_start(load_bg2, load_set);
      for (int power = 1; power < 8; power++)
        reduce_fits[power] <= load_zc >> (9 - power) == 9'd0;
      wrap_shift   <= 9'd384 - load_zc;
    end

  // Store writes still on their way. Reads wait for them at four points: the
  // first term of a run, core steps 0 and 4 and the first extension row.
  assign write_issue = pick && picked.last && picked.target.write;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      writes_pending <= '0;
    else
      writes_pending <= writes_pending + {3'd0, info_take} + {3'd0, write_issue} - {3'd0, write_land};

  assign writes_done  = writes_pending == 4'd0;
  assign writes_clear = !info_take && (writes_done || writes_pending == 4'd1 && write_land);

  // Output words promised to issued rows and not yet taken. A row is promised
  // its word when it is issued, so the datapath never stalls.
  assign reserve      = pick && picked.last && picked.target.emit;
  assign output_taken = coded_valid && coded_ready;
  assign room_next    = output_room || output_taken;

  // Rows that emit are counted as they are issued, and the last one carries
  // the block's end to the output.
  always_ff @(posedge clk) begin
    if (handoff)
      emits_left <= load_emits;
    else if (reserve)
      emits_left <= emits_left - 7'd1;
    emit_final <= emits_left == 7'd1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      output_held <= '0;
      output_room <= 1'b1;
    end else
      case ({reserve, output_taken})
        2'b10: begin
          output_held <= output_held + 2'd1;
          output_room <= output_held < 2'(OUTPUT_STAGES - 1);
        end
        2'b01: begin
          output_held <= output_held - 2'd1;
          output_room <= 1'b1;
        end
        default:
          output_room <= output_held < 2'(OUTPUT_STAGES);
      endcase

  //============================================================================
  // Table walk
  //============================================================================

  assign walk_advance = !queue_valid[1];
  assign read_enable  = walk_advance && run_active && !walk_done;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      walk_done  <= 1'b1;
      ram_valid  <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (handoff)
        walk_done <= 1'b0;
      else if (read_enable && entry_next == entry_last)
        walk_done <= 1'b1;
      if (walk_advance) begin
        ram_valid  <= read_enable;
        read_valid <= ram_valid;
      end
    end

  always_ff @(posedge clk)
    if (handoff)
      entry_next <= '0;
    else if (read_enable)
      entry_next <= entry_next == entry_split ? entry_resume : entry_next + 9'd1;

  always_ff @(posedge clk)
    if (walk_advance) begin
      ram_final  <= entry_next == entry_last;
      read_final <= ram_final;
    end

  ldpc_tables tables (
    .clk             (clk),
    .table_valid     (table_valid),
    .table_id        (table_id),
    .table_addr      (table_addr),
    .table_data      (table_data),
    .read_advance    (walk_advance),
    .read_enable     (read_enable),
    .read_bg2        (graph2),
    .read_entry      (entry_next),
    .read_shift_addr (shift_base + 13'(entry_next)),
    .entry_row       (entry_row),
    .entry_column    (entry_column),
    .entry_shift     (entry_shift),
    .row_bg2         (load_plan_bg2),
    .row_index       (lookup_row),
    .row_end         (row_end)
  );

  assign read_real = entry_column < {2'd0, parity}
                  || (entry_row >= 6'd4 && entry_column < {2'd0, parity} + 7'd4);

  //============================================================================
  // Shift reduction, V mod Zc by subtracting Zc * 2^k for k = 7 .. 0
  //============================================================================

  always_ff @(posedge clk or posedge rst)
    if (rst)
      reduce_valid <= '0;
    else if (walk_advance)
      reduce_valid <= {reduce_valid[6:0], read_valid};

  always_ff @(posedge clk)
    if (walk_advance) begin
      reduce_final     <= {reduce_final[6:0], read_final};
      reduce_real      <= {reduce_real[6:0], read_real};
      reduce_row[0]    <= entry_row;
      reduce_column[0] <= entry_column;
      for (int stage = 1; stage < 8; stage++) begin
        reduce_row[stage]    <= reduce_row[stage - 1];
        reduce_column[stage] <= reduce_column[stage - 1];
      end
    end

  // Stage k subtracts Zc * 2^(7 - k), which touches only the bits from 7 - k
  // up. Whether that multiple fits in 9 bits is kept from the handoff.
  for (genvar stage = 0; stage < 8; stage++) begin : reduce
    localparam int POWER = 7 - stage;
    logic [8:0]       rest;
    logic [9-POWER:0] difference;
    logic             take;

    if (stage == 0) begin : first
      assign rest = entry_shift;
    end else begin : later
      assign rest = reduce_rest[stage - 1];
    end

    assign difference = {1'b0, rest[8:POWER]} - {1'b0, zc[8-POWER:0]};

    if (POWER == 0) begin : whole
      assign take = !difference[9];
      always_ff @(posedge clk)
        if (walk_advance)
          reduce_rest[stage] <= take ? difference[8:0] : rest;
    end else begin : upper
      assign take = reduce_fits[POWER] && !difference[9-POWER];
      always_ff @(posedge clk)
        if (walk_advance)
          reduce_rest[stage] <= take ? {difference[8-POWER:0], rest[POWER-1:0]} : rest;
    end
  end

  //============================================================================
  // Entry queue
  //============================================================================

  // Entries are sorted by row and column, and every row ends in a parity entry
  // that is not a source, so row ends are found from the neighbours while the
  // walk moves as one.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      tail_valid <= 1'b0;
    else if (walk_advance)
      tail_valid <= reduce_valid[7];

  assign tail_last  = !(reduce_valid[6] && reduce_real[6]);
  assign tail_empty = !reduce_real[7] && (!tail_valid || tail.row != reduce_row[7]);
  assign tail_core  = reduce_row[7] < 6'd4;

  // The flags that decide an issue are formed here, a stage ahead of the head.
  always_ff @(posedge clk)
    if (walk_advance) begin
      tail.final_entry <= reduce_final[7];
      tail_real        <= reduce_real[7];
      tail.first       <= !tail_valid || !tail_real;
      tail.last        <= tail_last;
      tail.empty_row   <= tail_empty;
      tail.needs_term  <= reduce_real[7] || tail_empty;
      tail.emit_last   <= (tail_empty || tail_last) && !tail_core;
      tail.core        <= tail_core;
      tail.column_p    <= reduce_column[7] == {2'd0, parity};
      tail.row         <= reduce_row[7];
      tail.column      <= reduce_column[7];
      tail.target      <= {2'd0, parity} + {1'b0, reduce_row[7]};
      tail.shift       <= reduce_rest[7];
    end

  // Two entries, so that the walk moves on a registered flag. Entries stay in
  // place and are read through a pointer, so a take enables no entry register.
  assign queue_push = walk_advance && tail_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_valid <= '0;
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
    end else begin
      case ({head_take, queue_push})
        2'b01:   queue_valid <= {queue_valid[0], 1'b1};
        2'b10:   queue_valid <= {1'b0, queue_valid[1]};
        default: queue_valid <= queue_valid;
      endcase
      if (queue_push)
        queue_write <= !queue_write;
      if (head_take)
        queue_read <= !queue_read;
    end

  always_ff @(posedge clk)
    if (queue_push)
      queue[queue_write] <= tail;

  assign head       = queue[queue_read];
  assign head_valid = queue_valid[0];

  //============================================================================
  // Head entry
  //============================================================================

  assign head_wait_core  = !head.core && !core_done;
  assign head_needs_term = head.needs_term;
  // The final entry ends the run, so it waits until every copy is issued.
  assign head_ready      = run_walking && head_valid && !head_wait_core && !(head.final_entry && copy_pending);

  assign head_term.zero             = head.empty_row;
  assign head_term.source           = {run_bank, head.column[4:0]};
  assign head_term.shift            = head.shift;
  assign head_term.first            = head.empty_row || head.first;
  assign head_term.last             = head.empty_row || head.last;
  assign head_term.target.write     = head.core;
  assign head_term.target.slot      = {run_bank, LAMBDA_SLOT + {3'd0, head.row[1:0]}};
  assign head_term.target.emit      = !head.core;
  assign head_term.target.block_end = 1'b0;
  assign head_term.target.column    = head.target;

  //============================================================================
  // Core parity
  //============================================================================

  // Column p shifts of rows 0 to 3, kept a cycle after the entry is taken.
  // They are first read two cycles after the last core entry.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      capture_valid <= 1'b0;
    else
      capture_valid <= head_take && head.core && head.column_p;

  always_ff @(posedge clk) begin
    capture_row   <= head.row[1:0];
    capture_shift <= head.shift;
    if (capture_valid)
      case (capture_row)
        2'd0:    shift_row0 <= capture_shift;
        2'd1:    begin shift_middle <= capture_shift; middle_row1 <= 1'b1; end
        2'd2:    begin shift_middle <= capture_shift; middle_row1 <= 1'b0; end
        default: shift_row3 <= capture_shift;
      endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      core_busy <= 1'b0;
      core_done <= 1'b0;
      core_prep <= '0;
      core_step <= '0;
    end else if (handoff) begin
      core_busy <= 1'b0;
      core_done <= 1'b0;
      core_prep <= '0;
      core_step <= '0;
    end else begin
      if (run_active && head_valid && head_wait_core && !core_busy) begin
        core_busy <= 1'b1;
        core_prep <= 2'd2;
      end
      if (core_prep != 2'd0)
        core_prep <= core_prep - 2'd1;
      if (pick_core)
        core_step <= core_step + 4'd1;
      if (core_step == 4'd12 && writes_done) begin
        core_busy <= 1'b0;
        core_done <= 1'b1;
      end
    end

  // x is the shift left over when the two equal shifts cancel
  always_ff @(posedge clk) begin
    if (core_prep == 2'd2)
      core_x <= shift_row0 == shift_middle ? shift_row3
              : shift_row0 == shift_row3   ? shift_middle
              :                              shift_row0;
    if (core_prep == 2'd1)
      core_negx <= core_x == 9'd0 ? 9'd0 : zc - core_x;
  end

  // p0 = P^-x (l0 + l1 + l2 + l3), p1 = P^s0 p0 + l0,
  // p2 = P^s0 p0 + P^s1 p0 + l0 + l1, p3 = P^s3 p0 + l3. Each row that reads
  // p0 starts with it, so the wait for its write falls between rows.
  always_comb begin
    case (core_step)
      4'd5:    core_index = 2'd1;
      4'd9:    core_index = 2'd2;
      4'd11:   core_index = 2'd3;
      default: core_index = 2'd0;
    endcase

    core_term               = '0;
    core_term.zero          = core_step == 4'd7 && !middle_row1;
    core_term.first         = core_step == 4'd0 || core_step == 4'd4 || core_step == 4'd6 || core_step == 4'd10;
    core_term.last          = core_step == 4'd3 || core_step == 4'd5 || core_step == 4'd9 || core_step == 4'd11;
    core_term.target.write  = 1'b1;
    core_term.target.slot   = {run_bank, parity + {3'd0, core_index}};
    core_term.target.emit   = 1'b1;
    core_term.target.column = {2'd0, parity} + {5'd0, core_index};

    core_term.source[5] = run_bank;
    case (core_step)
      4'd0, 4'd5, 4'd8: core_term.source[4:0] = LAMBDA_SLOT;
      4'd1, 4'd9:       core_term.source[4:0] = LAMBDA_SLOT + 5'd1;
      4'd2:             core_term.source[4:0] = LAMBDA_SLOT + 5'd2;
      4'd3, 4'd11:      core_term.source[4:0] = LAMBDA_SLOT + 5'd3;
      default:          core_term.source[4:0] = parity;
    endcase

    case (core_step)
      4'd0, 4'd1, 4'd2, 4'd3: core_term.shift = core_negx;
      4'd4, 4'd6:             core_term.shift = shift_row0;
      4'd7:                   core_term.shift = shift_middle;
      4'd10:                  core_term.shift = shift_row3;
      default:                core_term.shift = 9'd0;
    endcase
  end

  //============================================================================
  // Systematic columns
  //============================================================================

  // Columns 2 to p - 1 pass the rotator unshifted from the store.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      copy_column  <= '0;
      copy_pending <= 1'b0;
    end else if (handoff) begin
      copy_column  <= 5'd2;
      copy_pending <= 1'b1;
    end else if (pick_copy) begin
      copy_column  <= copy_column + 5'd1;
      copy_pending <= copy_column + 5'd1 != parity;
    end

  always_comb begin
    copy_term               = '0;
    copy_term.source        = {run_bank, copy_column};
    copy_term.first         = 1'b1;
    copy_term.last          = 1'b1;
    copy_term.target.emit   = 1'b1;
    copy_term.target.column = {2'd0, copy_column};
  end

  //============================================================================
  // Issue, one source every two cycles
  //============================================================================

  // A row that emits closes only while an output word is free. An information
  // slot never directly follows a row written to the store, and terms wait
  // for a cycle while a slot is wanted. The store could take the two columns
  // in consecutive cycles, and the gap is kept for the encoder's cycle timing.
  assign issue_free   = !issued_lower;
  assign close_writes = issued_upper && issued.last && issued.target.write;

  // The pick is decided a cycle ahead, so the issue register and the core,
  // copy and queue state take their enables from flip-flops. No pick follows
  // a pick, so the decision sees the state that the last pick left. Until the
  // pick a source can only become ready, except through an information column
  // taken or a final entry passed over, which are checked here.
  assign info_next = info_room && info_valid && !info_take && (info_flight == 3'd0 || !walk_ready)
                  && !row_open && !info_issue;
  assign head_skip = head_ready && !head_needs_term;
  assign walk_end  = head_skip && head.final_entry;
  assign core_ok   = core_busy && !core_prep[1] && core_step != 4'd12
                  && (writes_clear || (core_step != 4'd0 && core_step != 4'd4))
                  && !(core_term.last && !room_next);
  assign copy_ok   = run_walking && !walk_end && copy_pending && room_next && !row_open;

  // An entry that needs no term is taken without a pick, so the decision
  // looks at the entry behind it, or at the tail where it enters the queue.
  assign second_valid = head_skip ? queue_valid[1] : head_valid;
  assign after        = queue[!queue_read];
  assign coming_valid = second_valid || queue_push;

  assign coming_core  = !second_valid ? tail.core       : head_skip ? after.core       : head.core;
  assign coming_term  = !second_valid ? tail.needs_term : head_skip ? after.needs_term : head.needs_term;
  assign coming_emit  = !second_valid ? tail.emit_last  : head_skip ? after.emit_last  : head.emit_last;

  assign head_ok      = run_walking && !walk_end && coming_valid && (coming_core || core_done)
                     && coming_term && !(coming_emit && !room_next);
  assign head_next    = !core_busy && !copy_ok && head_ok;
  assign pick_next    = !pick && !info_next && (core_ok || copy_ok || head_next);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pick      <= 1'b0;
      pick_core <= 1'b0;
      pick_copy <= 1'b0;
      pick_head <= 1'b0;
    end else begin
      pick      <= pick_next;
      pick_core <= pick_next && core_ok;
      pick_copy <= pick_next && !core_ok && copy_ok;
      pick_head <= pick_next && !core_ok && !copy_ok;
    end

  assign head_take = head_ready && (head_needs_term ? pick_head : 1'b1);

  always_comb begin
    if (pick_core)      picked = core_term;
    else if (pick_copy) picked = copy_term;
    else                picked = head_term;
    picked.target.block_end = emit_final;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      issued_lower <= 1'b0;
      issued_upper <= 1'b0;
      row_open     <= 1'b0;
    end else begin
      issued_lower <= pick;
      issued_upper <= issued_lower;
      if (pick)
        row_open <= !picked.last;
    end

  always_ff @(posedge clk)
    if (pick)
      issued <= picked;

  //============================================================================
  // Block store, information, core parity and row sums of rows 0 to 3
  //============================================================================

  // One bank serves the block that runs and the other the block that loads.
  // A column is read in the cycles of both passes and taken with the second,
  // which gives the rotator a source for two cycles.
  always_ff @(posedge clk)
    if (close_write)
      store[sum_slot] <= sum_next;

  always_ff @(posedge clk)
    store_read <= store[issued.source];

  always_ff @(posedge clk) begin
    read_upper <= issued_upper;
    if (read_upper)
      source <= store_read;
  end

  // A closing row is written straight from the row sum, in the cycle that
  // clears the sum for the next row. A write is counted as landed two cycles
  // later. The data does not need the two cycles, but the reads that wait for
  // it are timed by them.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_valid <= 1'b0;
      write_land  <= 1'b0;
    end else begin
      write_valid <= close_write;
      write_land  <= write_valid;
    end

  //============================================================================
  // Passes
  //============================================================================

  // The lower pass rotates source bits s and up by s. The upper pass rotates
  // bits below s by s + 384 - Zc, which lands them at Zc - s and up, so the
  // two passes give the cyclic shift of a Zc-bit block for every Zc.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pass_valid        <= '0;
      pass_information  <= '0;
      tag_valid         <= '0;
      tag_information   <= '0;
    end else begin
      pass_valid        <= {pass_valid[2:1], issued_lower || issued_upper};
      pass_information  <= {pass_information[2:1], info_issued};
      tag_valid         <= {tag_valid[TAG_STAGES-2:0], pass_valid[3]};
      tag_information   <= {tag_information[TAG_STAGES-2:0], pass_information[3]};
    end

  always_ff @(posedge clk) begin
    pass1.upper      <= issued_upper;
    pass1.zero       <= issued.zero;
    pass_shift       <= issued.shift;
    pass1.rotation   <= issued_upper ? issued.shift + wrap_shift
                      : issued_lower ? issued.shift
                      :                9'd0;
    pass_tag1.last   <= issued.last && issued_upper;
    pass_tag1.target <= issued.target;
    pass2            <= pass1;
    limit            <= {1'b0, pass_shift} - {7'd0, pass1.rotation[2:0]};
    pass_tag2        <= pass_tag1;
    rotation         <= pass2.rotation;
    pass_tag3        <= pass_tag2;
    tags[0]          <= pass_tag3;
    for (int stage = 1; stage < TAG_STAGES; stage++)
      tags[stage] <= tags[stage - 1];
    pass_first       <= {pass_first[TAG_STAGES:0], issued.first && issued_lower};
  end

  // The mask is applied after the rotation by the shift's three low bits, so
  // bit k keeps source bit k + r and its limit moves to d = s - r. Bits below
  // 64 are compared with d by their group of 16 and their place in it, and
  // blocks of 8 above them by their group of 64 and their place in it. A
  // negative d keeps every bit of a lower pass and none of an upper pass.
  assign pass_enable    = pass_valid[2] && !pass2.zero;
  assign pass_upper     = pass2.upper;
  assign limit_negative = limit[9];
  assign limit_small    = limit[8:6] == 3'd0;

  // Comparisons with constants are decoded from shifted masks, which map to
  // LUTs rather than carry chains.
  assign group_above  = 4'b1110 << limit[5:4];
  assign low_above    = 16'hffff << limit[3:0];
  assign high_above   = 8'b1111_1110 << limit[8:6];
  assign eighth_above = 8'hff << limit[5:3];

  // Bit 384 - i of the top 8 holds source bit r - i when i <= r, which lies
  // at or above s only if d <= -i.
  assign wrapped = ~(9'b1_1111_1110 << pass2.rotation[2:0]);

  always_ff @(posedge clk) begin
    for (int group = 0; group < 4; group++) begin
      bit_group[group] <= pass_enable
                       && (pass_upper ? !limit_negative && (!limit_small || !group_above[group] && 2'(group) != limit[5:4])
                                      : limit_negative || limit_small && group_above[group]);
      bit_edge[group]  <= pass_enable && !limit_negative && limit_small && 2'(group) == limit[5:4];
    end
    for (int low = 0; low < 16; low++)
      bit_low[low] <= pass_upper ? !low_above[low] : low_above[low];

    for (int group = 1; group < 6; group++) begin
      block_group[group] <= pass_enable && (pass_upper ? !limit_negative && !high_above[group] && 3'(group) != limit[8:6]
                                                       : limit_negative || high_above[group]);
      block_edge[group]  <= pass_enable && !limit_negative && 3'(group) == limit[8:6];
    end
    for (int eighth = 0; eighth < 8; eighth++)
      block_low[eighth] <= pass_upper ? !eighth_above[eighth] : eighth_above[eighth];

    for (int top = 376; top < 384; top++) begin
      logic above;
      if (wrapped[384 - top])
        above = limit_negative && low_above[top - 368];
      else
        above = limit_negative || limit[8:4] != 5'd23 || low_above[top - 368];
      keep_top[top] <= pass_enable && (pass_upper ? !above : above);
    end
  end

  ldpc_rotator rotator (
    .clk         (clk),
    .source      (source),
    .shift       (rotation),
    .bit_group   (bit_group),
    .bit_edge    (bit_edge),
    .bit_low     (bit_low),
    .block_group (block_group),
    .block_edge  (block_edge),
    .block_low   (block_low),
    .keep_top    (keep_top),
    .inject      (inject),
    .clear       (sum_clear),
    .sum_next    (sum_next)
  );

  //============================================================================
  // Row sum
  //============================================================================

  // An information column joins the rotator's fourth stage, which carries no
  // pass in its cycle, and the input is zero at every other time.
  always_ff @(posedge clk)
    if (info_take) inject <= info_data;
    else           inject <= '0;

  always_ff @(posedge clk)
    if (info_take)
      info_target_held <= info_target;

  // The closing flags enable the write and output registers, so each is a
  // flip-flop of its own.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      info_taken  <= 1'b0;
      close_emit  <= 1'b0;
      close_write <= 1'b0;
      sum_clear   <= 1'b0;
    end else begin
      info_taken  <= info_take;
      close_emit  <= info_taken ? info_target_held.emit
                   : tag_valid[TAG_STAGES-1] && tag_out.last && tag_out.target.emit;
      close_write <= info_taken ? info_target_held.write
                   : tag_valid[TAG_STAGES-1] && tag_out.last && tag_out.target.write;
      sum_clear   <= info_take || tag_valid[TAG_STAGES-2] && pass_first[TAG_STAGES+1];
    end

  // The target is read only with the last pass of a row.
  always_ff @(posedge clk) begin
    sum_slot   <= info_taken ? info_target_held.slot      : tag_out.target.slot;
    sum_column <= info_taken ? info_target_held.column    : tag_out.target.column;
    sum_end    <= info_taken ? info_target_held.block_end : tag_out.target.block_end;
  end

  assign tag_out = tags[TAG_STAGES-1];

  //============================================================================
  // Output
  //============================================================================

  // Words move on whenever the next stage is empty or emptying. The promises
  // above keep the first stage free for every closing row.
  assign output_leave[OUTPUT_STAGES-1]   = coded_ready;
  assign output_leave[OUTPUT_STAGES-2:0] = output_free[OUTPUT_STAGES-1:1];
  assign output_free                     = ~output_valid | output_leave;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      output_valid <= '0;
    else begin
      output_valid[0] <= close_emit || output_valid[0] && !output_leave[0];
      for (int stage = 1; stage < OUTPUT_STAGES; stage++)
        output_valid[stage] <= output_valid[stage - 1] && output_free[stage]
                            || output_valid[stage] && !output_leave[stage];
    end

  always_ff @(posedge clk) begin
    if (close_emit)
      output_word[0] <= {sum_end, sum_column, sum_next};
    for (int stage = 1; stage < OUTPUT_STAGES; stage++)
      if (output_valid[stage - 1] && output_free[stage])
        output_word[stage] <= output_word[stage - 1];
  end

  assign coded_valid                            = output_valid[OUTPUT_STAGES-1];
  assign {coded_last, coded_column, coded_data} = output_word[OUTPUT_STAGES-1];

endmodule
