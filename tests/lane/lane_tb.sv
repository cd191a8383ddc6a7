//------------------------------------------------------------------------------
// lane_tb.sv : lane against the reference model's codewords
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module lane_tb
  import ulsch_pkg::*;
;

  localparam int RING_BITS = 36864;
  localparam int TIMEOUT   = 3000000;
  localparam int STALL     = 100000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4 clk = ~clk;

  logic             table_valid = 1'b0;
  logic [3:0]       table_id;
  logic [11:0]      table_addr;
  logic [31:0]      table_data;
  logic             job_valid = 1'b0;
  lane_job_t        job;
  logic             job_ready;
  logic             read_request_valid;
  logic [23:0]      read_request_address;
  logic             read_request_ready = 1'b0;
  logic             read_data_valid = 1'b0;
  logic [31:0]      read_data;
  logic             read_data_last = 1'b0;
  logic             lane_hold = 1'b0;
  logic             read_urgent;
  logic [1:0]       ring_valid;
  logic [1:0][31:0] ring_data;
  logic [1:0][5:0]  ring_count;
  logic [1:0]       ring_ready = '0;

  lane dut (.*);

  //============================================================================
  // Vectors
  //============================================================================

  int          table_words [$];
  int          table_first [11];
  int          table_count [11];
  lane_job_t   jobs [2][$];
  logic [31:0] sdram [int];
  bit          expected [2][$];
  int          drain [2];
  int          order_check [4];
  bit          have_order;
  real         least_rate;
  bit          plant_protocol;
  bit          gapless;

  // Frames of a slot, one a symbol per handset
  bit          have_frames;
  int          frame_bits [2];
  int          frame_rate [2];
  int          frame_first [2];
  int          frame_count [2];
  int          frame_period;
  int          block_bits [2];

  int passed = 0;
  int failed = 0;
  int file;

  task automatic check(input bit condition, input string what);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Reads the tables, then one scenario up to its run line
  function automatic bit read_scenario();
    string       token;
    int          first, count, words, handset;
    logic [31:0] word;
    logic [255:0] packed_job;

    for (int h = 0; h < 2; h++) begin
      jobs[h].delete();
      expected[h].delete();
    end
    sdram.delete();
    have_order     = 1'b0;
    least_rate     = 0.0;
    plant_protocol = 1'b0;
    have_frames    = 1'b0;
    gapless        = 1'b0;

    forever begin
      if ($fscanf(file, "%s", token) != 1)
        return 1'b0;
      case (token)
        "#":
          void'($fgets(token, file));
        "table": begin
          void'($fscanf(file, "%d %d", handset, count));
          table_first[handset] = table_words.size();
          table_count[handset] = count;
          for (int w = 0; w < count; w++) begin
            void'($fscanf(file, "%h", word));
            table_words.push_back(int'(word));
          end
        end
        "job": begin
          void'($fscanf(file, "%d %h", handset, packed_job));
          jobs[handset].push_back(lane_job_t'(packed_job[$bits(lane_job_t)-1:0]));
        end
        "memory": begin
          void'($fscanf(file, "%d %d", first, count));
          for (int w = 0; w < count; w++) begin
            void'($fscanf(file, "%h", word));
            sdram[first + w] = word;
          end
        end
        "drain": begin
          void'($fscanf(file, "%d %d", handset, count));
          drain[handset] = count;
        end
        "expect": begin
          void'($fscanf(file, "%d", handset));
          void'($fscanf(file, "%d", words));
          for (int b = 0; b < words; b++) begin
            if (b % 32 == 0)
              void'($fscanf(file, "%h", word));
            expected[handset].push_back(word[31 - b % 32]);
          end
        end
        "before": begin
          void'($fscanf(file, "%d %d %d %d", order_check[0], order_check[1], order_check[2],
                        order_check[3]));
          have_order = 1'b1;
        end
        "rate":
          void'($fscanf(file, "%f", least_rate));
        "frames": begin
          void'($fscanf(file, "%d", handset));
          void'($fscanf(file, "%d %d %d %d %d %d", frame_bits[handset], frame_rate[handset],
                        frame_first[handset], frame_period, frame_count[handset],
                        block_bits[handset]));
          have_frames = 1'b1;
        end
        "plant_protocol":
          plant_protocol = 1'b1;
        "gapless":
          gapless = 1'b1;
        "run":
          return 1'b1;
        default: begin
          $display("unparsed token '%s'", token);
          failed++;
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
  bit running = 1'b0;
  int cycle;

  always @(posedge clk)
    cycle++;

  // SDRAM with a random latency and gaps between completion words, or with
  // the words of a completion back to back as the top level delivers them
  int request_queue [$];
  int completion_base;
  int completion_word = -1;
  int completion_wait;

  // A planted protocol fault shows the first request raised during a hold.
  int requests_seen;

  // The lane registers the hold, so a request is checked against the hold
  // of the edge before.
  logic hold_before = 1'b0;

  // The word queue's pop is formed from a flag registered ahead; it must
  // match the fired piece that crosses out of the data segment's first word.
  int pop_mismatches = 0;

  always @(posedge clk)
    if (dut.seg_crc.pop != (dut.seg_crc.fire && dut.seg_crc.data_segment && dut.seg_crc.crossing)) begin
      if (pop_mismatches == 0) begin
        failed++;
        $display("FAIL word queue pop differs from the fired piece at %0t", $time);
      end
      pop_mismatches++;
    end

  always @(posedge clk) begin
    if (read_request_valid && (hold_before || (plant_protocol && requests_seen == 0 &&
                                               read_request_ready))) begin
      failed++;
      $display("FAIL read request raised during lane hold");
    end
    if (read_request_valid && read_request_ready) begin
      request_queue.push_back(int'(read_request_address));
      requests_seen++;
    end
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
      completion_wait = $urandom_range(60);
    end
    if (completion_word >= 0) begin
      if (completion_wait != 0)
        completion_wait--;
      else if (gapless || $urandom_range(3) != 0) begin
        read_data_valid = 1'b1;
        read_data       = sdram.exists(completion_base + completion_word)
                        ? sdram[completion_base + completion_word] : 32'hDEADBEEF;
        read_data_last  = completion_word == 31;
        completion_word = completion_word == 31 ? -1 : completion_word + 1;
      end
    end
  end

  // Jobs in slot order per handset, handsets in random turn
  int job_pointer [2];
  bit job_taken;

  always @(posedge clk)
    job_taken = job_valid && job_ready;

  always @(negedge clk) begin
    if (job_taken) begin
      job_taken = 1'b0;
      job_valid = 1'b0;
      job_pointer[job.handset_high]++;
    end
    if (running && !job_valid && $urandom_range(7) == 0) begin
      automatic int h = $urandom_range(1);
      if (job_pointer[h] >= jobs[h].size())
        h = 1 - h;
      if (job_pointer[h] < jobs[h].size()) begin
        job_valid = 1'b1;
        job       = jobs[h][job_pointer[h]];
      end
    end
  end

  // Rings with a steady drain and random back-pressure, or drained by the
  // merge of each frame from its merge start. A frame whose bits are not all
  // in the ring at its merge start is padded, and its bits are passed over
  // as they arrive.
  int level [2];
  int run_start;
  int consumed [2];
  int frames_due [2];
  int underruns [2];
  int blocks_seen [2];
  int symbol_blocks [$];
  int first_activity;
  int last_activity;
  int received [2];
  int reach_cycle [2];
  int first_bad [2][$];

  always @(posedge clk)
    if (running)
      for (int h = 0; h < 2; h++) begin
        if (ring_valid[h] && ring_ready[h]) begin
          if (first_activity < 0)
            first_activity = cycle;
          last_activity = cycle;
          for (int b = 0; b < int'(ring_count[h]); b++) begin
            if (received[h] >= expected[h].size() ||
                ring_data[h][31 - b] !== expected[h][received[h]])
              first_bad[h].push_back(received[h]);
            received[h]++;
            if (have_order && h == order_check[2] && received[h] == order_check[3])
              reach_cycle[1] = cycle;
            if (have_order && h == order_check[0] && received[h] == order_check[1])
              reach_cycle[0] = cycle;
          end
          level[h] += int'(ring_count[h]);
        end
        if (have_frames) begin
          automatic int due = frames_due[h];
          automatic int take;
          if (due < frame_count[h] && cycle - run_start == frame_first[h] + due * frame_period) begin
            if (received[h] < (due + 1) * frame_bits[h]) begin
              underruns[h]++;
              $display("scenario frame %0d of handset %0d padded, %0d of %0d bits in the ring",
                       due, h, received[h] > due * frame_bits[h] ? received[h] - due * frame_bits[h] : 0,
                       frame_bits[h]);
            end
            if (h == 0) begin
              symbol_blocks.push_back(received[0] / block_bits[0] - blocks_seen[0]);
              $display("scenario frame %0d: %0d blocks of handset 0 and %0d of handset 1 since the frame before",
                       due, received[0] / block_bits[0] - blocks_seen[0],
                       received[1] / block_bits[1] - blocks_seen[1]);
              blocks_seen[0] = received[0] / block_bits[0];
              blocks_seen[1] = received[1] / block_bits[1];
            end
            frames_due[h]++;
          end
          take = (received[h] < frames_due[h] * frame_bits[h] ? received[h]
                                                            : frames_due[h] * frame_bits[h]) -
                 consumed[h];
          take = take > frame_rate[h] ? frame_rate[h] : take;
          consumed[h] += take;
          level[h]    -= take;
        end else
          level[h] = level[h] > drain[h] ? level[h] - drain[h] : 0;
      end

  always @(negedge clk)
    for (int h = 0; h < 2; h++)
      ring_ready[h] = running && level[h] + 64 <= RING_BITS && $urandom_range(7) != 0;

  // Every chunk the rate matcher reads must lie in a column that the encoder
  // wrote for the block in that area. An area's columns are forgotten when
  // it is taken for its next block. The chunk at Ncb carries no bits when
  // Ncb ends a column, and it is not counted. With +short_window every
  // readout window is worked out for a 64-bit block, so the check must fail.
  bit written [512];
  int unwritten_reads;

  function automatic int area_column(input logic [2:0] index);
    return int'(index[2]) * 198 + int'(index[1:0]) * 66;
  endfunction

  initial
    if ($test$plusargs("short_window"))
      force dut.window.e = 19'd64;

  always @(posedge clk)
    if (!rst) begin
      if (dut.rate_matcher.area_valid)
        for (int c = 0; c < 66; c++)
          written[area_column(dut.rate_matcher.area_index) + c] = 1'b0;
      if (dut.rate_matcher.write)
        written[dut.rate_matcher.write_address] = 1'b1;
      if (dut.rate_matcher.select_valid && !written[dut.rate_matcher.column] &&
          dut.rate_matcher.chunk_end != 6'(dut.rate_matcher.chunk_offset))
        unwritten_reads++;
    end

  //============================================================================
  // Scenarios
  //============================================================================

  task automatic send_tables();
    for (int id = 1; id <= 10; id++)
      for (int a = 0; a < table_count[id]; a++) begin
        @(negedge clk);
        table_valid = 1'b1;
        table_id    = 4'(id);
        table_addr  = 12'(a);
        table_data  = table_words[table_first[id] + a];
      end
    @(negedge clk);
    table_valid = 1'b0;
  endtask

  task automatic run_scenario(input int number);
    int start;
    rst = 1'b1;
    repeat (4) @(negedge clk);
    for (int h = 0; h < 2; h++) begin
      job_pointer[h] = 0;
      level[h]       = 0;
      received[h]    = 0;
      reach_cycle[h] = -1;
      first_bad[h].delete();
      consumed[h]    = 0;
      frames_due[h]  = 0;
      underruns[h]   = 0;
      blocks_seen[h] = 0;
    end
    symbol_blocks.delete();
    unwritten_reads = 0;
    request_queue.delete();
    requests_seen   = 0;
    completion_word = -1;
    first_activity  = -1;
    job_valid = 1'b0;
    rst = 1'b0;
    send_tables();
    running = 1'b1;
    start = cycle;
    run_start = cycle;
    last_activity = cycle;
    while ((received[0] < expected[0].size() || received[1] < expected[1].size() ||
            (have_frames && (frames_due[0] < frame_count[0] || frames_due[1] < frame_count[1]))) &&
           cycle - start < TIMEOUT && cycle - last_activity < STALL)
      @(negedge clk);
    repeat (300) @(negedge clk);
    running = 1'b0;

    for (int h = 0; h < 2; h++) begin
      check(first_bad[h].size() == 0,
            $sformatf("scenario %0d handset %0d: %0d bits wrong, first at %0d", number, h,
                      first_bad[h].size(), first_bad[h].size() != 0 ? first_bad[h][0] : -1));
      check(received[h] == expected[h].size(),
            $sformatf("scenario %0d handset %0d: %0d bits received, %0d expected",
                      number, h, received[h], expected[h].size()));
    end
    check(unwritten_reads == 0,
          $sformatf("scenario %0d: %0d chunks read from columns not written for their block",
                    number, unwritten_reads));
    if (have_order)
      check(reach_cycle[0] >= 0 && reach_cycle[1] >= 0 && reach_cycle[0] < reach_cycle[1],
            $sformatf("scenario %0d: handset %0d bit %0d at cycle %0d, handset %0d bit %0d at cycle %0d",
                      number, order_check[0], order_check[1], reach_cycle[0], order_check[2],
                      order_check[3], reach_cycle[1]));
    if (have_frames) begin
      int least = 1 << 30;
      int total = 0;
      foreach (symbol_blocks[k])
        if (k != 0 && k != symbol_blocks.size() - 1) begin
          least = symbol_blocks[k] < least ? symbol_blocks[k] : least;
          total += symbol_blocks[k];
        end
      for (int h = 0; h < 2; h++)
        check(frames_due[h] == frame_count[h] && underruns[h] == 0,
              $sformatf("scenario %0d handset %0d: %0d of %0d frames padded, %0d frames due",
                        number, h, underruns[h], frame_count[h], frames_due[h]));
      $display("scenario %0d blocks of handset 0 a symbol between the first and last frames: least %0d, mean %.2f",
               number, least, real'(total) / real'(symbol_blocks.size() - 2));
    end
    if (least_rate > 0.0) begin
      real rate = real'(received[0] + received[1]) / real'(last_activity - first_activity + 1);
      check(first_activity >= 0 && rate >= least_rate,
            $sformatf("scenario %0d: %.2f bits a cycle over both handsets, at least %.2f needed",
                      number, rate, least_rate));
      $display("scenario %0d rate %.2f bits a cycle over both handsets", number, rate);
    end
    $display("scenario %0d done in %0d cycles", number, cycle - start);
  endtask

  initial begin
    string path;
    int    number = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("no +vectors file given");
      $display("0 passed, 1 failed");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      $display("0 passed, 1 failed");
      $fatal(1);
    end
    while (read_scenario())
      run_scenario(number++);
    if (number == 0)
      failed++;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

endmodule
