//------------------------------------------------------------------------------
// lane.sv : two-handset coding lane and its block order
//------------------------------------------------------------------------------

module lane
  import ulsch_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             table_valid,
  input  logic [3:0]       table_id,
  input  logic [11:0]      table_addr,
  input  logic [31:0]      table_data,

  input  logic             job_valid,
  input  lane_job_t        job,
  output logic             job_ready,

  output logic             read_request_valid,
  output logic [23:0]      read_request_address,
  input  logic             read_request_ready,
  input  logic             read_data_valid,
  input  logic [31:0]      read_data,
  input  logic             read_data_last,
  input  logic             lane_hold,
  output logic             read_urgent,

  output logic [1:0]       ring_valid,
  output logic [1:0][31:0] ring_data,
  output logic [1:0][5:0]  ring_count,
  input  logic [1:0]       ring_ready
);

  //============================================================================
  // Job queues
  //============================================================================

  // Each handset keeps its running job and the next one, in slot order.
  lane_job_t   jobs [4];
  logic [1:0]  job_count [2];
  logic [1:0]  job_head;
  logic        job_taken;
  logic [1:0]  job_popped;

  // The take is decided a cycle ahead from the scheduler's held job, so the
  // hand-off never needs a path from the scheduler through the lane and back.
  // A handset's next job comes a slot later, long after its count settles.
  always_ff @(posedge clk or posedge rst)
    if (rst) job_taken <= 1'b0;
    else     job_taken <= job_valid && !job_taken && job_count[job.handset_high] != 2'd2;

  assign job_ready = job_taken;

  always_ff @(posedge clk)
    if (job_taken)
      jobs[{job.handset_high, job_head[job.handset_high] ^ job_count[job.handset_high][0]}] <= job;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      job_head <= '0;
      for (int h = 0; h < 2; h++)
        job_count[h] <= '0;
    end else
      for (int h = 0; h < 2; h++) begin
        job_count[h] <= job_count[h] + 2'(job_taken && job.handset_high == h[0]) - 2'(job_popped[h]);
        if (job_popped[h])
          job_head[h] <= !job_head[h];
      end

  //============================================================================
  // Block order
  //============================================================================

  // A job is started once its segmentation context is set, and its blocks go
  // to the encoder one by one into the handset's next free area. The handset
  // with fewer areas in use goes first, because its ring runs dry first, and
  // on a tie the one being read out.
  typedef enum logic [1:0] {
    ORDER_IDLE,
    ORDER_LOAD,
    ORDER_START,
    ORDER_BLOCK
  } order_t;

  order_t      order;
  logic        chosen, start_next;
  /* verilator lint_off UNUSEDSIGNAL */
  lane_job_t   head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  started, last_sent;
  logic [1:0]  fill_place [2];
  logic [6:0]  next_block [2];
  logic [6:0]  blocks_left [2];
  logic [1:0]  wants_start, wants_block;
  logic [1:0]  areas_used [2];
  logic        pick_block;

  logic        block_ready, block_done, block_done_handset;
  logic        window_idle;
  logic [7:0]  area_busy;
  logic        reading_handset;

  // The head job is read into a register before it is used, and so is the
  // choice of the block's E.
  lane_job_t   read_job;
  logic        e_high;

  assign read_job = jobs[{chosen, job_head[chosen]}];

  always_ff @(posedge clk)
    if (order == ORDER_LOAD) begin
      head   <= read_job;
      e_high <= next_block[chosen] >= read_job.e_split;
    end

  always_comb
    for (int h = 0; h < 2; h++) begin
      wants_start[h] = job_count[h] != 2'd0 && !started[h];
      wants_block[h] = started[h] && blocks_left[h] != 7'd0 && !area_busy[{h[0], fill_place[h]}];
      areas_used[h]  = 2'(area_busy[{h[0], 2'd0}]) + 2'(area_busy[{h[0], 2'd1}]) +
                       2'(area_busy[{h[0], 2'd2}]);
    end

  // A job leaves its queue when its last block has left segmentation.
  always_comb
    for (int h = 0; h < 2; h++)
      job_popped[h] = block_done && block_done_handset == h[0] && last_sent[h];

  always_comb
    if (wants_block != 2'b11)
      pick_block = wants_block[1];
    else if (areas_used[0] != areas_used[1])
      pick_block = areas_used[1] < areas_used[0];
    else
      pick_block = reading_handset;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      order       <= ORDER_IDLE;
      chosen      <= 1'b0;
      start_next  <= 1'b0;
      started     <= '0;
      last_sent   <= '0;
      for (int h = 0; h < 2; h++) begin
        next_block[h]  <= '0;
        blocks_left[h] <= '0;
        fill_place[h]  <= '0;
      end
    end else begin
      case (order)
        ORDER_IDLE:
          if (wants_start != 2'b00) begin
            order      <= ORDER_LOAD;
            chosen     <= !wants_start[0];
            start_next <= 1'b1;
          end else if (wants_block != 2'b00 && block_ready && window_idle) begin
            order      <= ORDER_LOAD;
            chosen     <= pick_block;
            start_next <= 1'b0;
          end

        ORDER_LOAD:
          if (start_next)
            order <= ORDER_START;
          else
            order <= ORDER_BLOCK;

        ORDER_START: begin
          order               <= ORDER_IDLE;
          started[chosen]     <= 1'b1;
          next_block[chosen]  <= '0;
          blocks_left[chosen] <= head.blocks;
        end

        ORDER_BLOCK: begin
          order                <= ORDER_IDLE;
          fill_place[chosen]   <= fill_place[chosen] == 2'd2 ? 2'd0 : fill_place[chosen] + 2'd1;
          next_block[chosen]   <= next_block[chosen] + 7'd1;
          blocks_left[chosen]  <= blocks_left[chosen] - 7'd1;
          if (blocks_left[chosen] == 7'd1)
            last_sent[chosen] <= 1'b1;
        end
      endcase

      if (block_done && last_sent[block_done_handset]) begin
        last_sent[block_done_handset] <= 1'b0;
        started[block_done_handset]   <= 1'b0;
      end
    end

  //============================================================================
  // Segmentation and CRC
  //============================================================================

  logic         start_valid, start_ready, start_bg2;
  logic [8:0]   start_zc;
  logic [2:0]   start_set;
  logic         info_valid, info_ready;
  logic [383:0] info_data;

  seg_crc seg_crc (
    .clk, .rst,
    .table_valid, .table_id, .table_addr, .table_data,
    .job_start          (order == ORDER_START),
    .job_handset        (chosen),
    .job_address        (head.address),
    .job_tbs            (head.tbs),
    .block_valid        (order == ORDER_BLOCK),
    .block_ready,
    .block_handset      (chosen),
    .block_bg2          (head.bg2),
    .block_zc           (head.zc),
    .block_set          (head.set_index),
    .block_crc_large    (head.crc_large),
    .block_segmented    (head.blocks != 7'd1),
    .block_last         (blocks_left[chosen] == 7'd1),
    .block_k_prime      (head.k_prime),
    .block_done,
    .block_done_handset,
    .read_request_valid, .read_request_address, .read_request_ready,
    .read_data_valid, .read_data, .read_data_last, .lane_hold, .read_urgent,
    .start_valid, .start_ready, .start_bg2, .start_zc, .start_set,
    .info_valid, .info_ready, .info_data
  );

  //============================================================================
  // Readout window
  //============================================================================

  // Each block's window is worked out while segmentation reads it, and the
  // encoder computes only the parity rows that the window holds.
  logic         plan_valid, plan_ready, plan_bg2;
  logic [5:0]   plan_split_row, plan_gap_row, plan_last_row;
  logic [6:0]   plan_emits;

  rm_window window (
    .clk, .rst,
    .start     (order == ORDER_BLOCK),
    .bg2       (head.bg2),
    .zc        (head.zc),
    .k_prime   (head.k_prime),
    .ncb       (head.ncb),
    .k0        (head.k0),
    .e         (e_high ? head.e_high : head.e_low),
    .idle      (window_idle),
    .plan_valid, .plan_ready, .plan_bg2, .plan_split_row, .plan_gap_row, .plan_last_row,
    .plan_emits
  );

  //============================================================================
  // Encoder
  //============================================================================

  logic         coded_valid, coded_ready, coded_last;
  logic [6:0]   coded_column;
  logic [383:0] coded_data;

  ldpc_encoder encoder (
    .clk, .rst,
    .table_valid, .table_id, .table_addr, .table_data,
    .start_valid, .start_ready, .start_bg2, .start_zc, .start_set,
    .plan_valid, .plan_ready, .plan_bg2, .plan_split_row, .plan_gap_row, .plan_last_row,
    .plan_emits,
    .info_valid, .info_ready, .info_data,
    .coded_valid, .coded_ready, .coded_column, .coded_last, .coded_data
  );

  //============================================================================
  // Rate matcher
  //============================================================================

  rate_matcher rate_matcher (
    .clk, .rst,
    .area_valid         (order == ORDER_BLOCK),
    .area_index         ({chosen, fill_place[chosen]}),
    .area_bg2           (head.bg2),
    .area_zc            (head.zc),
    .area_k_prime       (head.k_prime),
    .area_ncb           (head.ncb),
    .area_k0            (head.k0),
    .area_qm            (head.qm),
    .area_e             (e_high ? head.e_high : head.e_low),
    .area_busy,
    .coded_valid, .coded_ready, .coded_column, .coded_last, .coded_data,
    .reading_handset,
    .ring_valid, .ring_data, .ring_count, .ring_ready
  );

endmodule
