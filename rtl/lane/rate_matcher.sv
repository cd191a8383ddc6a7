//------------------------------------------------------------------------------
// rate_matcher.sv : circular buffers, bit selection and bit interleaver
//------------------------------------------------------------------------------

module rate_matcher (
  input  logic             clk,
  input  logic             rst,

  input  logic             area_valid,
  input  logic [2:0]       area_index,
  input  logic             area_bg2,
  input  logic [8:0]       area_zc,
  input  logic [13:0]      area_k_prime,
  input  logic [14:0]      area_ncb,
  input  logic [14:0]      area_k0,
  input  logic [3:0]       area_qm,
  input  logic [18:0]      area_e,
  output logic [7:0]       area_busy,

  input  logic             coded_valid,
  output logic             coded_ready,
  input  logic [6:0]       coded_column,
  input  logic             coded_last,
  input  logic [383:0]     coded_data,

  output logic             reading_handset,

  output logic [1:0]       ring_valid,
  output logic [1:0][31:0] ring_data,
  output logic [1:0][5:0]  ring_count,
  input  logic [1:0]       ring_ready
);

  // Areas 4h to 4h + 2 belong to handset h and are filled and read in turn.
  // Interleaver row i of a code block is the run of e bits from i E / Qm on.
  // Every row reads 32-bit chunks of the buffer, packs them into whole
  // words and gives 4 bits a cycle, so a cycle carries 4 REs of Qm bits.

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    RUN,
    DRAIN
  } phase_t;

  phase_t      phase;
  logic        handset;
  logic [2:0]  area;
  logic [8:0]  area_start;
  logic [3:0]  qm;
  logic        complete, draining, reading;
  logic        activate;
  logic        fire;
  logic        res_few, res_end;
  logic [18:0] res_left;
  logic [1:0]       spare_valid;
  logic             spare_full;
  logic [1:0][31:0] spare_data;
  logic [1:0][5:0]  spare_count;
  logic [1:0]       out_free;

  //============================================================================
  // Area parameters
  //============================================================================

  // An area's parameters are written while it is free and read while it is
  // taken, so a read never meets a write to its entry
  (* ram_style = "block", no_rw_check *)
  logic [76:0] area_params [8];
  logic [7:0]  area_ready;

  // The six areas lie 66 columns apart in the chunk RAMs, which leaves 116
  // of their 512 columns unused. Every column that the row states and the
  // block constants hold is a RAM address. Both tables are written out as
  // constants, which keeps them to one LUT a bit.
  function automatic logic [8:0] first_column(input logic [2:0] index);
    case (index)
      3'd1:    first_column = 9'd66;
      3'd2:    first_column = 9'd132;
      3'd4:    first_column = 9'd198;
      3'd5:    first_column = 9'd264;
      3'd6:    first_column = 9'd330;
      default: first_column = 9'd0;
    endcase
  endfunction

  // First column less 2, modulo 512, since the encoder numbers its columns
  // from 2
  function automatic logic [8:0] write_offset(input logic [2:0] index);
    case (index)
      3'd1:    write_offset = 9'd64;
      3'd2:    write_offset = 9'd130;
      3'd4:    write_offset = 9'd196;
      3'd5:    write_offset = 9'd262;
      3'd6:    write_offset = 9'd328;
      default: write_offset = 9'd510;
    endcase
  endfunction

  function automatic logic [1:0] following(input logic [1:0] place);
    following = place == 2'd2 ? 2'd0 : place + 2'd1;
  endfunction

  always_ff @(posedge clk)
    if (area_valid)
      area_params[area_index] <= {area_bg2, area_zc, area_k_prime, area_ncb, area_k0, area_qm, area_e};

  //============================================================================
  // Encoder columns
  //============================================================================

  // Blocks leave the encoder in the order of their areas' set-up, each
  // with only the columns that its readout needs, the last one marked. The
  // area at the head of that order is held in registers.
  logic [2:0]  tag_entry [8];
  logic [2:0]  tag_head, tag_tail;
  logic [3:0]  tag_count;
  logic        write, pop;
  logic [2:0]  head_area;
  logic [8:0]  head_offset;
  logic [2:0]  next_entry;
  logic        head_load;
  logic [8:0]  write_address;

  assign write         = coded_valid && coded_ready;
  assign pop           = write && coded_last;
  assign write_address = head_offset + 9'(coded_column);

  // The next head is the area being set up when the order is empty or holds
  // only the block that ends now, and otherwise the entry after the head.
  always_comb
    if (tag_count == 4'd0 || (tag_count == 4'd1 && pop)) begin
      next_entry = area_index;
      head_load  = area_valid;
    end else begin
      next_entry = tag_entry[tag_head + 3'd1];
      head_load  = pop;
    end

  always_ff @(posedge clk)
    if (area_valid)
      tag_entry[tag_tail] <= area_index;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tag_head     <= '0;
      tag_tail     <= '0;
      tag_count    <= '0;
      head_area    <= '0;
      head_offset  <= '0;
      coded_ready  <= 1'b0;
      area_busy    <= '0;
      area_ready   <= '0;
    end else begin
      if (area_valid) begin
        tag_tail              <= tag_tail + 3'd1;
        area_busy[area_index] <= 1'b1;
      end
      if (pop) begin
        tag_head              <= tag_head + 3'd1;
        area_ready[head_area] <= 1'b1;
      end
      tag_count <= tag_count + 4'(area_valid) - 4'(pop);

      // The encoder's ready comes straight from a register.
      coded_ready <= tag_count + 4'(area_valid) - 4'(pop) != 4'd0;

      if (head_load) begin
        head_area   <= next_entry;
        head_offset <= write_offset(next_entry);
      end

      if (phase == DRAIN && complete && !draining) begin
        area_busy[area]  <= 1'b0;
        area_ready[area] <= 1'b0;
      end
    end

  //============================================================================
  // Set-up requests
  //============================================================================

  // One set-up engine writes a block's row starts into the spare bank of row
  // states: the block chosen to be read next, or, while a block is read, the
  // same handset's next block as soon as its area is taken, long before it
  // is encoded. A set-up that a change of handset has made useless is
  // dropped when it completes, and a prepared block that is not yet encoded
  // gives way to the other handset.
  logic        prepare_go, prepare_busy, prepare_valid, prepare_stale;
  logic [2:0]  prepare_area;
  logic [8:0]  prepare_start;
  logic        prepare_resume;
  logic [18:0] prepare_remaining;
  logic        params_load, setup_start, setup_done;
  logic [76:0] params_read, params_held;

  logic        setup_bg2;
  logic [8:0]  setup_zc;
  logic [13:0] setup_k_prime;
  logic [14:0] setup_ncb, setup_k0;
  logic [3:0]  setup_qm;
  logic [18:0] setup_e;

  // The block RAM's output is registered once more before the set-up reads
  // it, as its clock-to-output delay leaves too little of the cycle.
  always_ff @(posedge clk)
    if (prepare_go)
      params_read <= area_params[prepare_area];

  always_ff @(posedge clk)
    if (params_load) begin
      params_held   <= params_read;
      prepare_start <= first_column(prepare_area);
    end

  assign {setup_bg2, setup_zc, setup_k_prime, setup_ncb, setup_k0, setup_qm, setup_e} = params_held;

  //============================================================================
  // Readout order
  //============================================================================

  logic [1:0]  place [2];
  logic [1:0]  resumed;
  logic [18:0] remaining [2];
  logic [1:0]  eligible;
  logic [5:0]  stuck;
  logic        choice;
  logic        next_taken, prepared_ready;

  always_comb
    for (int h = 0; h < 2; h++)
      eligible[h] = area_ready[{h[0], place[h]}] && !spare_valid[h];

  // The encoded flag of the prepared area is registered. That delays an
  // activation by a cycle at most, because an area stays encoded until it
  // has been read.
  always_ff @(posedge clk)
    prepared_ready <= area_ready[prepare_area];

  // A handset that is left inside a block keeps its count of REs still to
  // send, from which the set-up finds where the block resumes.
  always_ff @(posedge clk) begin
    if (phase == DRAIN && !draining && !complete)
      remaining[handset] <= res_left;
    if (phase == IDLE)
      prepare_remaining <= remaining[choice];
  end

  assign choice          = eligible[handset] ? handset : !handset;
  assign next_taken      = area_busy[{handset, following(place[handset])}];
  assign reading_handset = handset;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase          <= IDLE;
      handset        <= 1'b0;
      complete       <= 1'b0;
      reading        <= 1'b0;
      stuck          <= '0;
      prepare_go     <= 1'b0;
      prepare_busy   <= 1'b0;
      prepare_valid  <= 1'b0;
      prepare_stale  <= 1'b0;
      prepare_area   <= '0;
      prepare_resume <= 1'b0;
      params_load    <= 1'b0;
      setup_start    <= 1'b0;
      activate       <= 1'b0;
      resumed        <= '0;
      for (int h = 0; h < 2; h++)
        place[h] <= '0;
    end else begin
      prepare_go  <= 1'b0;
      params_load <= prepare_go;
      setup_start <= params_load;
      activate    <= 1'b0;

      // A ring that is full, or that takes a word only now and then, raises
      // the score, and a ring that keeps up brings it back down.
      if (phase != RUN)
        stuck <= '0;
      else if (spare_valid[handset])
        stuck <= &stuck ? stuck : stuck + 6'd1;
      else if (ring_valid[handset])
        stuck <= stuck < 6'd2 ? '0 : stuck - 6'd2;

      if (prepare_go)
        prepare_busy <= 1'b1;
      if (setup_done) begin
        prepare_busy  <= 1'b0;
        prepare_valid <= !prepare_stale;
        prepare_stale <= 1'b0;
      end
      if (activate) begin
        prepare_valid <= 1'b0;
        reading       <= 1'b1;
      end

      case (phase)
        IDLE:
          if (!prepare_busy && !prepare_go && eligible != 2'b00) begin
            phase          <= SETUP;
            handset        <= choice;
            prepare_go     <= 1'b1;
            prepare_area   <= {choice, place[choice]};
            prepare_resume <= resumed[choice];
          end

        SETUP:
          if (prepare_valid && !activate && prepared_ready) begin
            phase    <= RUN;
            activate <= 1'b1;
            complete <= 1'b0;
          end else if (prepare_valid && !activate && eligible[!handset]) begin
            phase         <= IDLE;
            prepare_valid <= 1'b0;
          end

        RUN: begin
          if (!prepare_busy && !prepare_valid && !prepare_go && next_taken) begin
            prepare_go     <= 1'b1;
            prepare_area   <= {handset, following(place[handset])};
            prepare_resume <= 1'b0;
          end
          if (fire && res_end) begin
            phase    <= DRAIN;
            complete <= 1'b1;
            reading  <= 1'b0;
          end else if (stuck >= 6'd48 && eligible[!handset]) begin
            phase    <= DRAIN;
            reading  <= 1'b0;
          end
        end

        DRAIN:
          if (!draining) begin
            if (complete) begin
              place[handset]   <= following(place[handset]);
              resumed[handset] <= 1'b0;
              if (prepare_busy || prepare_valid || prepare_go)
                phase <= SETUP;
              else
                phase <= IDLE;
            end else begin
              phase            <= IDLE;
              resumed[handset] <= 1'b1;
              if ((prepare_busy && !setup_done) || prepare_go)
                prepare_stale <= 1'b1;
              prepare_valid <= 1'b0;
            end
          end

        default:
          phase <= IDLE;
      endcase
    end

  //============================================================================
  // Set-up engine and the active block
  //============================================================================

  logic [3:0]  setup_last_chunk;
  logic [5:0]  setup_tail_length;
  logic        setup_fs_enable;
  logic [6:0]  setup_fs_column, setup_ncb_column, setup_jump_column;
  logic [3:0]  setup_fs_chunk, setup_ncb_chunk;
  logic [4:0]  setup_fs_offset, setup_ncb_offset;
  logic [31:0] setup_ncb_mask;
  logic [18:0] setup_res_left;
  logic        setup_row_write;
  logic [2:0]  setup_row_index;
  logic [16:0] setup_row_state;

  rm_setup setup (
    .clk, .rst,
    .start             (setup_start),
    .bg2               (setup_bg2),
    .zc                (setup_zc),
    .k_prime           (setup_k_prime),
    .ncb               (setup_ncb),
    .k0                (setup_k0),
    .qm                (setup_qm),
    .e                 (setup_e),
    .resume            (prepare_resume),
    .remaining         (prepare_remaining),
    .done              (setup_done),
    .res_left          (setup_res_left),
    .last_chunk        (setup_last_chunk),
    .tail_length       (setup_tail_length),
    .fs_enable         (setup_fs_enable),
    .fs_column         (setup_fs_column),
    .fs_chunk          (setup_fs_chunk),
    .fs_offset         (setup_fs_offset),
    .ncb_column        (setup_ncb_column),
    .ncb_chunk         (setup_ncb_chunk),
    .ncb_offset        (setup_ncb_offset),
    .ncb_mask          (setup_ncb_mask),
    .jump_column       (setup_jump_column),
    .row_write         (setup_row_write),
    .row_index         (setup_row_index),
    .row_state         (setup_row_state)
  );

  // The active block's constants are copied from the set-up on activation.
  logic [3:0]  last_chunk;
  logic [5:0]  tail_length;
  logic        fs_enable;
  logic [6:0]  fs_column, ncb_column, jump_column;
  logic [3:0]  fs_chunk, ncb_chunk;
  logic [4:0]  fs_offset, ncb_offset;
  logic [31:0] ncb_mask;
  logic [7:0]  active_rows;
  logic [2:0]  last_row;
  logic        qm_1, qm_2, qm_4, qm_6, qm_8;
  logic        bank;

  always_ff @(posedge clk)
    if (activate) begin
      area              <= prepare_area;
      area_start        <= prepare_start;
      qm                <= setup_qm;
      last_chunk        <= setup_last_chunk;
      tail_length       <= setup_tail_length;
      fs_enable         <= setup_fs_enable;
      fs_column         <= setup_fs_column;
      fs_chunk          <= setup_fs_chunk;
      fs_offset         <= setup_fs_offset;
      ncb_column        <= setup_ncb_column;
      ncb_chunk         <= setup_ncb_chunk;
      ncb_offset        <= setup_ncb_offset;
      ncb_mask          <= setup_ncb_mask;
      jump_column       <= setup_jump_column;
      case (setup_qm)
        4'd1:    active_rows <= 8'h01;
        4'd2:    active_rows <= 8'h03;
        4'd4:    active_rows <= 8'h0F;
        4'd6:    active_rows <= 8'h3F;
        default: active_rows <= 8'hFF;
      endcase
      last_row <= 3'(setup_qm - 4'd1);
      qm_1     <= setup_qm == 4'd1;
      qm_2     <= setup_qm == 4'd2;
      qm_4     <= setup_qm == 4'd4;
      qm_6     <= setup_qm == 4'd6;
      qm_8     <= setup_qm == 4'd8;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      bank <= 1'b0;
    else if (activate)
      bank <= !bank;

  //============================================================================
  // Row reads
  //============================================================================

  // A row state is {column, chunk, offset, fresh}, where fresh marks a row
  // whose first chunk is still to come. Columns count from the block's
  // first, and the area's first column is added as the state is read. Flags that mark the chunk that
  // holds the filler start, the one that holds Ncb and the last chunk of a
  // column are formed as the state is read, so a chunk's length and the
  // next place are picked by registered flags.
  logic [16:0] row_state [16];
  logic        setup_pending;
  logic [2:0]  pending_index;
  logic        in_flight;
  logic [1:0]  queued [8];
  logic [2:0]  row_pointer;
  logic [7:0]  row_select, row_open;
  logic        issue;

  logic [16:0] state;

  // Chunks are issued and words read out only while reading, which is the
  // run phase after its activation cycle.
  // The row pointer has a one-hot copy, so the issue decision is an AND-OR
  // of per-row flags rather than a multiplexer.
  always_comb
    for (int r = 0; r < 8; r++)
      row_open[r] = row_select[r] && queued[r] != 2'd2;

  assign issue = reading && |row_open && !in_flight && !setup_pending;
  assign state = row_state[{bank, row_pointer}];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      row_pointer <= '0;
      row_select  <= 8'd1;
    end else if (phase != RUN || activate || row_pointer == last_row) begin
      row_pointer <= '0;
      row_select  <= 8'd1;
    end else begin
      row_pointer <= row_pointer + 3'd1;
      row_select  <= {row_select[6:0], 1'b0};
    end

  //============================================================================
  // Chunk select
  //============================================================================

  logic        select_valid, land_valid;
  logic [2:0]  select_row, land_row;
  logic [8:0]  column;
  logic [6:0]  block_column;
  logic [3:0]  chunk;
  logic [4:0]  chunk_offset;
  logic        at_fillers, at_ncb, at_last;
  logic [5:0]  chunk_end;
  logic [16:0] state_next;
  logic        select_fresh;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      select_valid <= 1'b0;
    else
      select_valid <= issue;

  always_ff @(posedge clk) begin
    select_row <= row_pointer;
    {block_column, chunk, chunk_offset, select_fresh} <= state;
    column      <= area_start + 9'(state[16:10]);
    at_fillers  <= fs_enable && state[16:10] == fs_column && state[9:6] == fs_chunk;
    at_ncb      <= state[16:10] == ncb_column && state[9:6] == ncb_chunk;
    at_last     <= state[9:6] == last_chunk;
  end

  always_comb
    if (at_fillers)
      chunk_end = 6'(fs_offset);
    else if (at_ncb)
      chunk_end = 6'(ncb_offset);
    else if (at_last)
      chunk_end = tail_length;
    else
      chunk_end = 6'd32;

  logic [6:0]  next_column;
  logic [3:0]  next_chunk;

  always_comb
    if (at_fillers) begin
      next_column = jump_column;
      next_chunk  = 4'd0;
    end else if (at_ncb) begin
      next_column = '0;
      next_chunk  = 4'd0;
    end else if (at_last) begin
      next_column = block_column + 7'd1;
      next_chunk  = 4'd0;
    end else begin
      next_column = block_column;
      next_chunk  = chunk + 4'd1;
    end

  assign state_next = {next_column, next_chunk, 5'd0, 1'b0};

  // The next state is written back a cycle after the read, which is safe
  // because a row has only one chunk in flight. The set-up fills the spare
  // bank through the same write port. A set-up write that meets a write-back
  // is held, and issue stops until it is done, which takes at most three
  // cycles, well before the set-up's block can be activated.
  logic [16:0] land_state;

  always_ff @(posedge clk)
    land_state <= state_next;

  always_ff @(posedge clk)
    if (land_valid)
      row_state[{bank, land_row}] <= land_state;
    else if (setup_row_write)
      row_state[{!bank, setup_row_index}] <= setup_row_state;
    else if (setup_pending)
      row_state[{!bank, pending_index}] <= setup_row_state;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      setup_pending <= 1'b0;
    else
      setup_pending <= (setup_row_write || setup_pending) && land_valid;

  always_ff @(posedge clk)
    if (setup_row_write)
      pending_index <= setup_row_index;

  //============================================================================
  // Circular-buffer RAMs
  //============================================================================

  logic [31:0] chunk_data [12];

  for (genvar m = 0; m < 12; m++) begin : rams
    rm_ram ram (
      .clk,
      .write_enable  (write),
      .write_address (write_address),
      .write_data    (coded_data[32 * m +: 32]),
      .read_select   (select_valid && chunk == 4'(m)),
      .read_address  (column),
      .read_data     (chunk_data[m])
    );
  end

  //============================================================================
  // Packing
  //============================================================================

  // Every row's residue and words are kept rotated left by 4 bits per row
  // index, which places nibble n of row r at nibble (r + n) mod 8 and lets
  // the word banks below take a whole word in one write. The chunk rotation
  // adds the row's turn to the fill count, so it costs no extra stage.
  logic        merge_valid, rotate_valid, shift_valid, store_valid;
  logic [2:0]  merge_row, rotate_row, shift_row, store_row;
  logic        land_ncb;
  logic [31:0] merge_mask;
  logic [4:0]  land_offset;
  logic [5:0]  land_length;
  logic [4:0]  merge_amount;
  logic        merge_cut, merge_emit, merge_fresh;
  logic [4:0]  rotate_amount;
  logic        rotate_carry, rotate_split, rotate_emit, rotate_fresh;
  logic [1:0]  shift_amount;
  logic        shift_split, shift_emit, shift_fresh;
  logic        store_split, store_emit, store_fresh;
  logic        land_fresh;
  logic [4:0]  fill_count [8];
  logic [4:0]  fill_old;
  logic [5:0]  fill_sum;
  logic [31:0] chunk_held [12];
  logic [31:0] merged_chunk, rotate_data, rotated_input, coarse, rotated;
  logic [31:0] upper_mask, shift_mask, store_mask;
  logic [31:0] combined, stored_residue, word, residue_next;
  logic [31:0] residue [8];
  logic        store_slot;
  logic [7:0]  stored;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      land_valid   <= 1'b0;
      merge_valid  <= 1'b0;
      rotate_valid <= 1'b0;
      shift_valid  <= 1'b0;
      store_valid  <= 1'b0;
    end else begin
      land_valid   <= select_valid;
      merge_valid  <= land_valid;
      rotate_valid <= merge_valid;
      shift_valid  <= rotate_valid;
      store_valid  <= shift_valid;
    end

  // A row has at most one chunk in flight. The pointer steps every cycle,
  // so the pointer's row has a chunk in flight when the packer holds a chunk
  // issued a multiple of Qm cycles ago.
  assign in_flight = (qm_1 && (select_valid || land_valid || merge_valid || rotate_valid ||
                               shift_valid || store_valid)) ||
                     (qm_2 && (land_valid || rotate_valid || store_valid)) ||
                     (qm_4 && rotate_valid) ||
                     (qm_6 && store_valid);

  // The RAM outputs go straight to registers, because the RAM's own
  // clock-to-output leaves no time for the merge in the same cycle.
  // A chunk that starts inside itself only comes first after activation,
  // when the fill count is zero. It is rotated right by its offset, which is
  // the fill count less the offset, and the bits that wrap to the top are
  // cut from the residue.
  always_ff @(posedge clk) begin
    land_row      <= select_row;
    land_ncb      <= at_ncb && !at_fillers;
    land_offset   <= chunk_offset;
    land_length   <= chunk_end - 6'(chunk_offset);
    merge_row     <= land_row;
    merge_amount  <= fill_old - land_offset;
    merge_cut     <= land_offset != 5'd0;
    merge_emit    <= fill_sum[5];
    merge_fresh   <= land_fresh;
    rotate_row    <= merge_row;
    {rotate_carry, rotate_amount} <= 6'(merge_amount) + 6'({merge_row, 2'd0});
    rotate_split  <= merge_emit || merge_cut;
    rotate_emit   <= merge_emit;
    rotate_fresh  <= merge_fresh;
    shift_row     <= rotate_row;
    shift_amount  <= rotate_amount[1:0];
    shift_mask    <= upper_mask;
    shift_split   <= rotate_split;
    shift_emit    <= rotate_emit;
    shift_fresh   <= rotate_fresh;
    store_row     <= shift_row;
    store_mask    <= shift_mask;
    store_split   <= shift_split;
    store_emit    <= shift_emit;
    store_fresh   <= shift_fresh;
    for (int m = 0; m < 12; m++)
      chunk_held[m] <= chunk_data[m];
  end

  // Fill count of the row's residue, known before the data is merged and
  // read a stage early, since a row has only one chunk in flight. A row's
  // first chunk after activation finds a fill count and a residue of zero.
  always_ff @(posedge clk) begin
    land_fresh <= select_fresh;
    fill_old   <= select_fresh ? 5'd0 : fill_count[select_row];
  end

  assign fill_sum = 6'(fill_old) + land_length;

  always_ff @(posedge clk)
    if (land_valid)
      fill_count[land_row] <= fill_sum[4:0];

  // Chunk select and Ncb mask. The mask is registered as all ones for every
  // other chunk, which a register's set does without logic, so the AND joins
  // the last level of the OR.
  always_ff @(posedge clk)
    merge_mask <= land_ncb ? ncb_mask : '1;

  always_comb begin
    merged_chunk = '0;
    for (int m = 0; m < 12; m++)
      merged_chunk = merged_chunk | chunk_held[m];
  end

  always_ff @(posedge clk)
    rotate_data <= merged_chunk & merge_mask;

  // Rotation in two stages, by a multiple of 4 and then by the rest
  function automatic logic [31:0] rotate_left(input logic [31:0] data, input logic [4:0] amount);
    rotate_left = data;
    for (int s = 4; s >= 0; s--)
      if (amount[s])
        rotate_left = (rotate_left << (1 << s)) | (rotate_left >> (32 - (1 << s)));
  endfunction

  assign coarse  = rotate_left(rotate_data, {rotate_amount[4:2], 2'd0});
  assign rotated = rotate_left(rotated_input, {3'd0, shift_amount});

  always_ff @(posedge clk) begin
    rotated_input <= coarse;
    combined      <= rotated;
  end

  // The bits at and above the fill count, which complete the row's word,
  // lie from the rotation amount up to the row's turn, around the word. A
  // fill count of zero gives the whole word. Both ends are compared by
  // nibble, and the nibble that holds the amount keeps its bits from the
  // amount's low two bits on.
  logic [7:0] nibble_whole, nibble_edge;
  logic [3:0] from_low;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      logic above, at, turn;
      above           = 3'(n) > rotate_amount[4:2];
      at              = 3'(n) == rotate_amount[4:2];
      turn            = 3'(n) < rotate_row;
      nibble_whole[n] = rotate_carry ? above && turn : above || turn;
      nibble_edge[n]  = at && (turn || !rotate_carry);
    end
    for (int m = 0; m < 4; m++)
      from_low[m] = 2'(m) >= rotate_amount[1:0];
    for (int j = 0; j < 32; j++)
      upper_mask[j] = nibble_whole[j / 4] || nibble_edge[j / 4] && from_low[j % 4];
  end

  // Merge with the residue. A word that completes keeps only the bits below
  // the fill count as the next residue, and so does a first chunk that is
  // cut. Otherwise the merged word is the next residue, since a chunk that
  // does not complete the word has no bits below the fill count.
  assign stored_residue = residue[store_row];
  assign word           = (store_fresh ? 32'd0 : stored_residue) | (combined & store_mask);
  assign residue_next   = store_split ? combined & ~store_mask : word;

  always_ff @(posedge clk)
    if (store_valid)
      residue[store_row] <= residue_next;

  //============================================================================
  // Word banks
  //============================================================================

  // Each row queues up to two words, and the word being read keeps its slot
  // until its last nibble is fetched. All rows are read in step, so a fetch
  // takes nibble k of every row, row r from bank (r + k) mod 8. Every bank
  // keeps row r at address r of the slot, so a word is written to one
  // address of all banks. Bank b reads row (b - k) mod 8, and as k steps
  // each bank takes the row address of the bank below it.
  logic        fetch_slot;
  logic [2:0]  fetch_nibble;
  logic        fetch_last;
  logic [2:0]  bank_row [8];
  logic        fetch, release_words, nibbles_valid, all_queued;
  logic [31:0] bank_data, nibbles;
  logic [1:0]  queued_next [8];
  logic [7:0]  kept_idle, kept_release;
  logic [31:0] interleaved;
  logic [5:0]  out_count;

  // A row's words fill the slots from the one being read on, so a new word
  // goes to the slot after the row's queued words.
  assign store_slot = fetch_slot ^ queued[store_row][0];

  for (genvar b = 0; b < 8; b++) begin : banks
    logic [3:0] memory [16];

    always_ff @(posedge clk)
      if (store_valid && store_emit)
        memory[{store_slot, store_row}] <= word[4 * b +: 4];

    assign bank_data[4 * b +: 4] = memory[{fetch_slot, bank_row[b]}];

    always_ff @(posedge clk)
      if (activate)
        bank_row[b] <= 3'(b);
      else if (fetch)
        bank_row[b] <= bank_row[(b + 7) % 8];
  end

  // A row's store flag is registered per row, which keeps the row decode
  // out of the queue counts.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      stored <= '0;
    else
      for (int r = 0; r < 8; r++)
        stored[r] <= shift_valid && shift_emit && shift_row == 3'(r);

  // Whether every row has a word queued after this cycle is registered, and
  // formed for both outcomes of the release of the words being read.
  assign release_words = fetch_last && (!nibbles_valid || fire);

  always_comb
    for (int r = 0; r < 8; r++) begin
      queued_next[r]  = queued[r] + 2'(stored[r]) - 2'(release_words && active_rows[r]);
      kept_idle[r]    = !active_rows[r] || queued[r] != 2'd0 || stored[r];
      kept_release[r] = !active_rows[r] || queued[r] == 2'd2 || (queued[r] == 2'd1 && stored[r]);
    end

  // The drain waits until the packer is empty, and the registered flag also
  // covers a chunk issued in the cycle before the drain.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      draining <= 1'b0;
    else
      draining <= issue || select_valid || land_valid || merge_valid || rotate_valid ||
                  shift_valid || store_valid;

  assign fetch    = (fetch_nibble != 3'd0 || all_queued) && (!nibbles_valid || fire);
  assign fire     = reading && nibbles_valid && !spare_full;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fetch_slot    <= '0;
      fetch_nibble  <= '0;
      fetch_last    <= 1'b0;
      nibbles_valid <= 1'b0;
      all_queued    <= 1'b0;
      res_left      <= '0;
      res_few       <= 1'b1;
      res_end       <= 1'b1;
      for (int r = 0; r < 8; r++)
        queued[r] <= '0;
    end else if (activate) begin
      fetch_slot    <= '0;
      fetch_nibble  <= '0;
      fetch_last    <= 1'b0;
      nibbles_valid <= 1'b0;
      all_queued    <= 1'b0;
      res_left      <= setup_res_left;
      res_few       <= setup_res_left[18:2] == '0;
      res_end       <= setup_res_left[18:2] == '0 || setup_res_left == 19'd4;
      for (int r = 0; r < 8; r++)
        queued[r] <= '0;
    end else begin
      all_queued <= release_words ? &kept_release : &kept_idle;
      for (int r = 0; r < 8; r++)
        queued[r] <= queued_next[r];

      if (fetch) begin
        nibbles_valid <= 1'b1;
        fetch_nibble  <= fetch_nibble + 3'd1;
        fetch_last    <= fetch_nibble == 3'd6;
        if (fetch_nibble == 3'd7)
          fetch_slot <= !fetch_slot;
      end else if (fire)
        nibbles_valid <= 1'b0;

      // The RE count falls by four a step, so its flags after a step come
      // from compares of the present count. Its last step ends the block,
      // so the count after it is never used.
      if (fire) begin
        res_left <= {res_left[18:2] - 17'd1, res_left[1:0]};
        res_few  <= res_few || res_left[18:3] == '0;
        res_end  <= res_few || res_left[18:3] == '0 || res_left == 19'd8;
      end
    end

  always_ff @(posedge clk)
    if (fetch)
      nibbles <= rotate_left(bank_data, 5'd0 - {fetch_nibble, 2'd0});

  //============================================================================
  // Interleaver output
  //============================================================================

  // RE q of the cycle carries bit q of every row, row i at bit q Qm + i in
  // time order, and bit 31 of the ring word goes first.
  always_comb begin
    interleaved = '0;
    for (int q = 0; q < 4; q++)
      for (int i = 0; i < 8; i++) begin
        if (i < 1) interleaved[31 - (q + i)]     = interleaved[31 - (q + i)]     | (qm_1 & nibbles[4 * i + q]);
        if (i < 2) interleaved[31 - (2 * q + i)] = interleaved[31 - (2 * q + i)] | (qm_2 & nibbles[4 * i + q]);
        if (i < 4) interleaved[31 - (4 * q + i)] = interleaved[31 - (4 * q + i)] | (qm_4 & nibbles[4 * i + q]);
        if (i < 6) interleaved[31 - (6 * q + i)] = interleaved[31 - (6 * q + i)] | (qm_6 & nibbles[4 * i + q]);
        interleaved[31 - (8 * q + i)] = interleaved[31 - (8 * q + i)] | (qm_8 & nibbles[4 * i + q]);
      end
  end

  // The count of the last output word is formed ahead from the low bits of
  // the RE count, which a step of four REs leaves unchanged.
  logic [5:0] count_full, count_last;

  always_ff @(posedge clk) begin
    count_full <= 6'({qm, 2'b0});
    case (res_left[1:0])
      2'd0:    count_last <= '0;
      2'd1:    count_last <= 6'(qm);
      2'd2:    count_last <= 6'({qm, 1'b0});
      default: count_last <= 6'({qm, 1'b0}) + 6'(qm);
    endcase
  end

  assign out_count = res_few ? count_last : count_full;

  // Each ring has an output word and a spare. The readout stops only on a
  // full spare, so the ring's ready does not reach the readout decision.
  assign out_free = ~ring_valid | ring_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ring_valid  <= '0;
      spare_valid <= '0;
    end else
      for (int h = 0; h < 2; h++)
        if (fire && handset == h[0]) begin
          ring_valid[h]  <= 1'b1;
          spare_valid[h] <= !out_free[h];
        end else if (out_free[h]) begin
          ring_valid[h]  <= spare_valid[h];
          spare_valid[h] <= 1'b0;
        end

  // The reading handset's spare is also kept in a register of its own, so
  // the readout decision takes no select by handset. The handset changes
  // only while no words are read.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      spare_full <= 1'b0;
    else if (fire)
      spare_full <= !out_free[handset];
    else if (out_free[handset])
      spare_full <= 1'b0;
    else
      spare_full <= spare_valid[handset];

  always_ff @(posedge clk)
    for (int h = 0; h < 2; h++)
      if (fire && handset == h[0]) begin
        if (out_free[h]) begin
          ring_data[h]  <= interleaved;
          ring_count[h] <= out_count;
        end else begin
          spare_data[h]  <= interleaved;
          spare_count[h] <= out_count;
        end
      end else if (out_free[h] && spare_valid[h]) begin
        ring_data[h]  <= spare_data[h];
        ring_count[h] <= spare_count[h];
      end

endmodule
