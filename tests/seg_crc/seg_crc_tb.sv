//------------------------------------------------------------------------------
// seg_crc_tb.sv : segmentation and CRC attach against the reference model
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module seg_crc_tb;

  localparam int TIMEOUT = 2000000;
  localparam int STALL   = 100000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4 clk = ~clk;

  int cycle = 0;

  always @(posedge clk)
    cycle++;

  logic         table_valid = 1'b0;
  logic [3:0]   table_id;
  logic [11:0]  table_addr;
  logic [31:0]  table_data;
  logic         job_start = 1'b0;
  logic         job_handset;
  logic [23:0]  job_address;
  logic [18:0]  job_tbs;
  logic         block_valid = 1'b0;
  logic         block_ready;
  logic         block_handset;
  logic         block_bg2;
  logic [8:0]   block_zc;
  logic [2:0]   block_set;
  logic         block_crc_large;
  logic         block_segmented;
  logic         block_last;
  logic [13:0]  block_k_prime;
  logic         block_done;
  logic         block_done_handset;
  logic         read_request_valid;
  logic [23:0]  read_request_address;
  logic         read_request_ready = 1'b0;
  logic         read_data_valid = 1'b0;
  logic [31:0]  read_data;
  logic         read_data_last = 1'b0;
  logic         lane_hold = 1'b0;
  logic         read_urgent;
  logic         start_valid;
  logic         start_ready = 1'b0;
  logic         start_bg2;
  logic [8:0]   start_zc;
  logic [2:0]   start_set;
  logic         info_valid;
  logic         info_ready = 1'b0;
  logic [383:0] info_data;

  seg_crc dut (.*);

  //============================================================================
  // Vectors
  //============================================================================

  typedef struct {
    int handset, address, tbs, crc_large, bg2, zc, set_index, blocks, k_prime, columns;
    int first_column, start_set;
  } job_t;

  job_t         jobs [$];
  logic [383:0] expected_columns [$];
  logic [31:0]  sdram [int];
  logic [31:0]  crc_words [3];

  int passed = 0;
  int failed = 0;
  int extra_blocks = 0;
  bit plant_protocol = 1'b0;

  task automatic check(input bit condition, input string what);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  function automatic bit read_vectors(input string path);
    int     file, first, count;
    string  token;
    job_t   job;
    logic [31:0]  word;
    logic [383:0] column;

    file = $fopen(path, "r");
    if (file == 0)
      return 1'b0;
    forever begin
      if ($fscanf(file, "%s", token) != 1)
        return 1'b0;
      case (token)
        "#":
          void'($fgets(token, file));
        "crc":
          void'($fscanf(file, "%h %h %h", crc_words[0], crc_words[1], crc_words[2]));
        "job": begin
          void'($fscanf(file, "%d %d %d %d %d %d %d %d %d %d", job.handset, job.address, job.tbs,
                        job.crc_large, job.bg2, job.zc, job.set_index, job.blocks, job.k_prime,
                        job.columns));
          job.first_column = expected_columns.size();
          job.start_set    = job.set_index;
          for (int c = 0; c < job.blocks * job.columns; c++) begin
            void'($fscanf(file, "%h", column));
            expected_columns.push_back(column);
          end
          jobs.push_back(job);
        end
        "memory": begin
          void'($fscanf(file, "%d %d", first, count));
          for (int w = 0; w < count; w++) begin
            void'($fscanf(file, "%h", word));
            sdram[first + w] = word;
          end
        end
        "start_set": begin
          void'($fscanf(file, "%d %d", first, count));
          jobs[first].start_set = count;
        end
        "extra_blocks":
          void'($fscanf(file, "%d", extra_blocks));
        "plant_protocol":
          plant_protocol = 1'b1;
        "run":
          return 1'b1;
        default: begin
          $display("unparsed token '%s'", token);
          return 1'b0;
        end
      endcase
    end
  endfunction

  //============================================================================
  // Testbench processes
  //============================================================================

  // Inputs change on the falling edge, and transfers are taken on the rising
  // edge from the values that both sides show just before it.

  //============================================================================
  // SDRAM with a random latency and gaps between completion words
  //============================================================================

  int request_queue [$];
  int completion_base;
  int completion_word = -1;
  int completion_wait;

  // A planted protocol fault shows the first request misaligned and raised
  // during a hold.
  int requests_seen = 0;

  // The unit registers the hold, so a request is checked against the hold
  // of the edge before.
  logic hold_before = 1'b0;

  // The word queue's pop is formed from a flag registered ahead; it must
  // match the fired piece that crosses out of the data segment's first word.
  int pop_mismatches = 0;

  always @(posedge clk)
    if (dut.pop != (dut.fire && dut.data_segment && dut.crossing)) begin
      if (pop_mismatches == 0) begin
        failed++;
        $display("FAIL word queue pop differs from the fired piece at %0t", $time);
      end
      pop_mismatches++;
    end

  always @(posedge clk) begin
    if (read_request_valid && read_request_ready) begin
      if ((int'(read_request_address) + int'(plant_protocol && requests_seen == 0)) % 32 != 0) begin
        failed++;
        $display("FAIL read request at %0d is not aligned", read_request_address);
      end
      request_queue.push_back(int'(read_request_address));
    end
    if (read_request_valid && (hold_before || (plant_protocol && requests_seen == 0 &&
                                               read_request_ready))) begin
      failed++;
      $display("FAIL read request raised during lane hold");
    end
    if (read_request_valid && read_request_ready)
      requests_seen++;
    hold_before = lane_hold;
  end

  always @(negedge clk) begin
    read_request_ready = $urandom_range(3) != 0;
    lane_hold          = $urandom_range(63) == 0 ? !lane_hold : lane_hold;

    read_data_valid = 1'b0;
    read_data_last  = 1'b0;
    if (completion_word < 0 && request_queue.size() != 0) begin
      completion_base = request_queue.pop_front();
      completion_word = 0;
      completion_wait = $urandom_range(40);
    end
    if (completion_word >= 0) begin
      if (completion_wait != 0)
        completion_wait--;
      else if ($urandom_range(3) != 0) begin
        read_data_valid = 1'b1;
        read_data       = sdram.exists(completion_base + completion_word)
                        ? sdram[completion_base + completion_word] : 32'hDEADBEEF;
        read_data_last  = completion_word == 31;
        completion_word = completion_word == 31 ? -1 : completion_word + 1;
      end
    end
  end

  //============================================================================
  // Lagged pick and consume pointer
  //============================================================================

  // The registered pick must equal the pick from the present wanted flags
  // and turn whenever a request is issued. A late pop must find its handset
  // unchanged, and none may be left when a block start reloads the fetch
  // pointer.
  int   lag_errors = 0;
  logic pop_handset;

  always @(posedge clk) begin
    pop_handset <= dut.handset;
    if (!rst) begin
      if (dut.request_issue &&
          dut.request_pick != (dut.request_wanted[1] && (!dut.request_wanted[0] || dut.request_turn)))
        lag_errors++;
      if (dut.popped && (dut.handset != pop_handset || dut.phase == dut.PREPARE))
        lag_errors++;
    end
  end

  //============================================================================
  // Encoder side
  //============================================================================

  typedef struct { int job; int block; } issued_t;

  issued_t issued [$];
  bit      waiting_last [2];
  int      column_index;
  int      wrong_columns;
  bit      start_seen;
  int      blocks_checked;

  always @(negedge clk) begin
    start_ready = $urandom_range(3) == 0;
    info_ready  = $urandom_range(3) != 0;
  end

  int last_done;

  always @(posedge clk) begin
    if (start_valid && start_ready) begin
      automatic job_t job = jobs[issued[0].job];
      check(issued.size() != 0 && !start_seen && start_bg2 == job.bg2[0] &&
            start_zc == 9'(job.zc) && start_set == 3'(job.start_set),
            $sformatf("job %0d block %0d start", issued[0].job, issued[0].block));
      start_seen = 1'b1;
    end

    if (info_valid && info_ready) begin
      automatic job_t job = jobs[issued[0].job];
      automatic int slot = job.first_column + issued[0].block * job.columns + column_index;
      if (issued.size() == 0 || !start_seen || info_data !== expected_columns[slot]) begin
        wrong_columns++;
        if (wrong_columns < 4)
          $display("job %0d block %0d column %0d differs\n  got      %h\n  expected %h",
                   issued[0].job, issued[0].block, column_index, info_data,
                   expected_columns[slot]);
      end
      column_index++;
    end

    if (block_done) begin
      automatic job_t job = jobs[issued[0].job];
      check(issued.size() != 0 && wrong_columns == 0 && column_index == job.columns &&
            block_done_handset == job.handset[0],
            $sformatf("job %0d block %0d: %0d of %0d columns wrong, %0d taken", issued[0].job,
                      issued[0].block, wrong_columns, job.columns, column_index));
      void'(issued.pop_front());
      column_index  = 0;
      wrong_columns = 0;
      start_seen    = 1'b0;
      blocks_checked++;
      last_done = cycle;
      waiting_last[block_done_handset] = 1'b0;
    end
  end

  //============================================================================
  // Lane side: job starts and block requests, handsets in random turn
  //============================================================================

  int handset_jobs [2][$];
  int job_pointer [2];
  int block_pointer [2];

  task automatic send_tables();
    // Words of other tables must be ignored
    for (int id = 1; id <= 10; id++)
      for (int a = 0; a < 3; a++) begin
        @(negedge clk);
        table_valid = 1'b1;
        table_id    = 4'(id);
        table_addr  = 12'(a);
        table_data  = id == 6 ? crc_words[a] : $urandom;
      end
    @(negedge clk);
    table_valid = 1'b0;
  endtask

  task automatic drive();
    int total = 0;
    foreach (jobs[j]) begin
      handset_jobs[jobs[j].handset].push_back(j);
      total += jobs[j].blocks;
    end

    while (total != 0) begin
      int h = $urandom_range(1);
      @(negedge clk);
      if (job_pointer[h] >= handset_jobs[h].size() || waiting_last[h])
        h = 1 - h;
      if (job_pointer[h] >= handset_jobs[h].size() || waiting_last[h])
        continue;

      begin
        job_t job = jobs[handset_jobs[h][job_pointer[h]]];
        if (block_pointer[h] == 0) begin
          job_start   = 1'b1;
          job_handset = h[0];
          job_address = 24'(job.address);
          job_tbs     = 19'(job.tbs);
          @(negedge clk);
          job_start = 1'b0;
        end
        block_valid     = 1'b1;
        block_handset   = h[0];
        block_bg2       = job.bg2[0];
        block_zc        = 9'(job.zc);
        block_set       = 3'(job.set_index);
        block_crc_large = job.crc_large[0];
        block_segmented = job.blocks > 1;
        block_last      = block_pointer[h] == job.blocks - 1;
        block_k_prime   = 14'(job.k_prime);
        issued.push_back('{handset_jobs[h][job_pointer[h]], block_pointer[h]});
        do
          @(posedge clk);
        while (!block_ready);
        @(negedge clk);
        block_valid = 1'b0;
        total--;
        block_pointer[h]++;
        if (block_pointer[h] == job.blocks) begin
          block_pointer[h] = 0;
          job_pointer[h]++;
          waiting_last[h] = 1'b1;
        end
      end
    end
  endtask

  initial begin
    string path;
    int    total_blocks = 0;
    if (!$value$plusargs("vectors=%s", path) || !read_vectors(path)) begin
      $display("cannot read the vectors");
      $display("0 passed, 1 failed");
      $fatal(1);
    end
    foreach (jobs[j])
      total_blocks += jobs[j].blocks;
    total_blocks += extra_blocks;

    repeat (4) @(negedge clk);
    rst = 1'b0;
    send_tables();
    fork
      drive();
    join_none
    last_done = cycle;
    while (cycle < TIMEOUT && cycle - last_done < STALL && blocks_checked < total_blocks)
      @(negedge clk);
    check(blocks_checked == total_blocks,
          $sformatf("%0d of %0d blocks done", blocks_checked, total_blocks));
    repeat (100) @(negedge clk);
    if (plant_protocol)
      request_queue.push_back(0);
    check(!info_valid && !start_valid && request_queue.size() == 0, "idle at the end");
    check(lag_errors == 0, $sformatf("%0d lagged pick or pop errors", lag_errors));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

endmodule
