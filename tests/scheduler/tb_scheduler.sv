//------------------------------------------------------------------------------
// tb_scheduler.sv : scheduler slots against the model's expectations
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_scheduler;
  import ulsch_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4 clk = !clk;

  //============================================================================
  // Device under test
  //============================================================================

  logic           table_valid = 1'b0, table_last = 1'b0, tables_loading = 1'b0, slots_coding;
  logic [3:0]     table_id = '0;
  logic [11:0]    table_addr = '0;
  logic [31:0]    table_data = '0;
  logic           grant_valid = 1'b0, grant_ready;
  grant_item_t    grant_item = '0;
  logic [15:0]    read_budget = '0, resume_slot = '0;
  logic [3:0]     epoch = '0, ctl_trained = '0;
  logic           ctl_crc_error = 1'b0;
  logic           slot_start;
  logic [15:0]    current_slot, slot_cycle;
  logic [19:0]    frame_tick, frame_tick_gray;
  logic [3:0]     job_valid, job_ready = '0;
  lane_job_t      job;
  logic           setup_valid, pass_waiting;
  slot_setup_t    setup;
  logic [15:0]    pass_slot;
  logic           frame_valid;
  frame_t         frame;
  logic           class_valid, class_last, class_ready = 1'b0;
  logic           class_due;
  logic [2:0]     class_due_handset;
  logic [35:0]    class_word;
  logic [3:0]     class_count;
  logic [7:0]     stats_valid = '0;
  slot_stats_t    stats [8];
  logic           record_valid, record_ready = 1'b0;
  status_record_t record;

  scheduler dut (.*);

  //============================================================================
  // Expected values
  //============================================================================

  string        directory;
  int           passed = 0, failed = 0;
  int           batches;
  logic         crc_slot [64];
  logic         load_slot [64];

  logic [255:0] grant_words [$];
  logic         grant_end [$];
  logic [1:0]   job_lane [$];
  logic [199:0] job_want [$];
  logic [106:0] setup_want [$];
  logic [191:0] frame_want [$];
  int           frame_header [$];
  logic [2:0]   due_want [$];
  int           due_merge [$];
  logic [3:0]   class_count_want [$];
  logic         class_last_want [$];
  logic [35:0]  class_word_want [$];
  logic [127:0] record_want [$];

  task automatic fail(input string message);
    failed++;
    if (failed <= 25) $display("%0t: %s", $time, message);
  endtask

  task automatic load_expectations();
    int           file, lane, handset, count, last, header, flag;
    logic [255:0] value;
    int           resume, budget, epoch_value, trained;

    grant_words.delete();
    grant_end.delete();
    job_lane.delete();
    job_want.delete();
    setup_want.delete();
    frame_want.delete();
    frame_header.delete();
    due_want.delete();
    due_merge.delete();
    class_count_want.delete();
    class_last_want.delete();
    class_word_want.delete();
    record_want.delete();

    file = $fopen({directory, "/config.txt"}, "r");
    if (file == 0) $fatal(1, "no config file");
    if ($fscanf(file, "%h %h %h %h %h\n", resume, budget, epoch_value, trained, batches) != 5)
      $fatal(1, "bad config file");
    for (int k = 0; k < batches; k++)
      if ($fscanf(file, "%d", flag) != 1) $fatal(1, "bad config file");
      else crc_slot[k] = flag[0];
    for (int k = 0; k < batches; k++)
      if ($fscanf(file, "%d", flag) != 1) $fatal(1, "bad config file");
      else load_slot[k] = flag[0];
    $fclose(file);
    resume_slot = 16'(resume);
    read_budget = 16'(budget);
    epoch       = 4'(epoch_value);
    ctl_trained = 4'(trained);

    file = $fopen({directory, "/grants.txt"}, "r");
    if (file == 0) $fatal(1, "no grants file");
    while ($fscanf(file, "%d %h\n", flag, value) == 2) begin
      grant_end.push_back(flag[0]);
      grant_words.push_back(value);
    end
    $fclose(file);

    file = $fopen({directory, "/jobs.txt"}, "r");
    if (file == 0) $fatal(1, "no jobs file");
    while ($fscanf(file, "%h %h\n", lane, value) == 2) begin
      job_lane.push_back(2'(lane));
      job_want.push_back(value[199:0]);
    end
    $fclose(file);

    file = $fopen({directory, "/setups.txt"}, "r");
    if (file == 0) $fatal(1, "no setups file");
    while ($fscanf(file, "%h\n", value) == 1) setup_want.push_back(value[106:0]);
    $fclose(file);

    file = $fopen({directory, "/frames.txt"}, "r");
    if (file == 0) $fatal(1, "no frames file");
    while ($fscanf(file, "%h %h\n", value, header) == 2) begin
      frame_want.push_back(value[191:0]);
      frame_header.push_back(header);
    end
    $fclose(file);

    file = $fopen({directory, "/classes.txt"}, "r");
    if (file == 0) $fatal(1, "no classes file");
    while ($fscanf(file, "%h %h %h %h\n", handset, count, last, value) == 4) begin
      class_count_want.push_back(4'(count));
      class_last_want.push_back(last[0]);
      class_word_want.push_back(value[35:0]);
    end
    $fclose(file);

    file = $fopen({directory, "/records.txt"}, "r");
    if (file == 0) $fatal(1, "no records file");
    while ($fscanf(file, "%h\n", value) == 1) record_want.push_back(value[127:0]);
    $fclose(file);

    if (grant_end.size() == 0 || frame_want.size() == 0 || record_want.size() == 0)
      $fatal(1, "empty expectation files");
  endtask

  //============================================================================
  // Time base, the same count as the scheduler's own
  //============================================================================

  logic [21:0] cycle = '0;
  longint      first_base = -1;
  logic [15:0] first_slot;

  always_ff @(posedge clk)
    if (rst) cycle <= '0;
    else     cycle <= cycle + 1'b1;

  function automatic logic [21:0] slot_base(input logic [15:0] slot);
    return 22'(first_base + 64'(16'(slot - first_slot)) * 60000);
  endfunction

  always @(posedge clk)
    if (!rst) begin
      if (frame_tick !== cycle[21:2])
        fail($sformatf("frame_tick %0d at cycle %0d", frame_tick, cycle));
      if (frame_tick_gray !== (frame_tick ^ (frame_tick >> 1)))
        fail("frame_tick_gray is not the Gray code of frame_tick");
      if (slot_start) begin
        if (first_base < 0) begin
          first_base = longint'(cycle);
          first_slot = current_slot;
          if (current_slot !== resume_slot - 16'd1)
            fail($sformatf("first slot %h, want %h", current_slot, resume_slot - 16'd1));
        end else if (cycle !== slot_base(current_slot))
          fail($sformatf("slot %h starts at cycle %0d", current_slot, cycle));
        if (slot_cycle !== 16'd0) fail("slot_cycle not zero at the boundary");
      end
    end

  //============================================================================
  // Grants, CRC errors and placement counts
  //============================================================================

  int frames_of [int];

  function automatic slot_stats_t stats_pattern(input logic [15:0] slot, input int handset, input int frames);
    slot_stats_t result;
    int          key;
    key    = (int'(slot) * 3 + handset * 5) & 'hFF;
    result = '0;
    result.handset         = 3'(handset);
    result.slot            = slot;
    result.underrun        = key % 5 == 0;
    result.ack_missing     = key % 3 == 0;
    result.ack_late        = key % 4 == 0;
    result.csi_missing     = key % 7 == 0;
    result.csi_late        = key % 2 == 0;
    result.late_symbols    = 16'((key * 13) & 'h3FF);
    result.missing_symbols = 16'((key * 7) & 'h1FF);
    result.underrun_frames = 16'(key % 5 == 0);
    result.frames          = 16'(frames);
    return result;
  endfunction

  int phase = 0;
  int item  = 0;

  // A reset ends the phase, and with it any slot whose items are being sent.
  initial begin : grant_driver
    forever begin
      @(posedge clk);
      if (slot_start && item < grant_words.size()) begin
        logic [15:0] next_slot;
        next_slot = current_slot + 16'd1;
        // the items of one slot, up to its end mark
        if (grant_end[item] ? grant_words[item][15:0] == next_slot
                            : grant_words[item][255:240] == next_slot) begin
          int batch_phase;
          batch_phase = phase;
          // a table load runs while the grants of a marked slot pass
          if (load_slot[int'(16'(next_slot - resume_slot))]) tables_loading <= 1'b1;
          repeat (3) @(posedge clk);
          forever begin
            grant_valid <= 1'b1;
            if (grant_end[item]) grant_item <= '{end_of_slot: 1'b1, slot: grant_words[item][15:0], grant: '0};
            else                 grant_item <= '{end_of_slot: 1'b0, slot: next_slot, grant: grant_t'(grant_words[item])};
            do @(posedge clk); while (!grant_ready && phase == batch_phase);
            grant_valid <= 1'b0;
            if (phase != batch_phase || grant_end[item]) tables_loading <= 1'b0;
            if (phase != batch_phase) break;
            item++;
            if (grant_end[item - 1]) break;
            repeat ($urandom_range(0, 3)) @(posedge clk);
          end
        end
      end
    end
  end

  initial begin : crc_driver
    forever begin
      @(posedge clk);
      if (first_base >= 0 && slot_cycle == 16'd30000) begin
        int index;
        index = int'(16'(current_slot - resume_slot));
        if (index >= 0 && index < batches && crc_slot[index]) begin
          ctl_crc_error <= 1'b1;
          @(posedge clk);
          ctl_crc_error <= 1'b0;
        end
      end
    end
  end

  initial begin : stats_driver
    forever begin
      @(posedge clk);
      if (slot_start && first_base >= 0) begin
        logic [15:0] finished;
        finished = current_slot - 16'd1;
        for (int h = 0; h < 8; h++) begin
          if (frames_of.exists(int'(finished) * 8 + h)) begin
            stats[h] = stats_pattern(finished, h, frames_of[int'(finished) * 8 + h]);
            stats_valid[h] <= 1'b1;
          end
        end
        @(posedge clk);
        stats_valid <= '0;
      end
    end
  end

  //============================================================================
  // Random back-pressure
  //============================================================================

  always @(posedge clk) begin
    job_ready    <= 4'($urandom) | 4'($urandom);
    class_ready  <= $urandom_range(0, 9) != 0;
    record_ready <= $urandom_range(0, 3) != 0;
  end

  //============================================================================
  // Checkers
  //============================================================================

  int          job_index = 0, setup_index = 0, frame_index = 0, word_index = 0, record_index = 0;
  longint      head_since = 0;
  logic        head_seen = 1'b0;
  logic        frame_open = 1'b0;
  longint      last_word_cycle = 0;
  int          merge_of [$];
  int          early_frames = 0;
  logic        pass_was_waiting = 1'b0;
  logic [15:0] pass_slot_before = '0;

  always @(posedge clk)
    if (!rst) begin
      // jobs
      if ((job_valid & job_ready) != 0) begin
        if ($countones(job_valid) != 1) fail("more than one job_valid");
        else if (job_index >= job_want.size()) fail("unexpected job");
        else begin
          if (!job_valid[job_lane[job_index]] || job !== job_want[job_index])
            fail($sformatf("job %0d: lane %b %h, want lane %0d %h", job_index, job_valid, job,
                           job_lane[job_index], job_want[job_index]));
          else passed++;
          job_index++;
        end
      end

      // set-ups
      if (setup_valid) begin
        if (setup_index >= setup_want.size()) fail("unexpected setup");
        else begin
          if (setup !== setup_want[setup_index])
            fail($sformatf("setup %0d: %h, want %h", setup_index, setup, setup_want[setup_index]));
          else passed++;
          setup_index++;
        end
      end

      // pass: every set-up of the next slot is out before its pass is shown
      if (pass_was_waiting && !pass_waiting && pass_slot == pass_slot_before) begin
        int sent, wanted;
        sent   = 0;
        wanted = 0;
        foreach (setup_want[i]) begin
          slot_setup_t entry;
          entry = slot_setup_t'(setup_want[i]);
          if (entry.slot == pass_slot) begin
            wanted++;
            if (i < setup_index) sent++;
          end
        end
        if (sent != wanted) fail($sformatf("pass of slot %0d after %0d of its %0d set-ups", pass_slot, sent, wanted));
        else passed++;
      end
      pass_was_waiting = pass_waiting;
      pass_slot_before = pass_slot;

      // frame descriptors, cut-off ticks and lead time
      if (frame_valid) begin
        if (frame_index >= frame_want.size()) fail("unexpected frame");
        else begin
          logic [21:0] header_cycle, merge_cycle;
          frame_t      want;
          want              = frame_t'(frame_want[frame_index]);
          header_cycle      = slot_base(frame.slot) + 22'(frame_header[frame_index]);
          merge_cycle       = header_cycle - 22'd48;
          want.cutoff_tick  = 20'((header_cycle - 22'd960) >> 2);
          if (frame !== want)
            fail($sformatf("frame %0d: %h, want %h", frame_index, frame, want));
          else passed++;
          if ($signed(merge_cycle - cycle) < 64) begin
            early_frames++;
            fail($sformatf("frame %0d sent %0d cycles before its merge", frame_index,
                           $signed(merge_cycle - cycle)));
          end
          merge_of.push_back(int'(merge_cycle));
          due_want.push_back(frame.handset);
          due_merge.push_back(int'(merge_cycle));
          frames_of[int'(frame.slot) * 8 + int'(frame.handset)] =
            frames_of.exists(int'(frame.slot) * 8 + int'(frame.handset))
            ? frames_of[int'(frame.slot) * 8 + int'(frame.handset)] + 1 : 1;
          frame_index++;
        end
      end

      // merge starts announced in frame order, four cycles ahead
      if (class_due) begin
        if (due_want.size() == 0) fail("merge start announced without a frame");
        else begin
          logic [2:0] handset;
          int         merge;
          handset = due_want.pop_front();
          merge   = due_merge.pop_front();
          if (class_due_handset !== handset)
            fail($sformatf("merge start announced for handset %0d, want %0d", class_due_handset, handset));
          else if ($signed(22'(cycle) - 22'(merge)) < -4 || $signed(22'(cycle) - 22'(merge)) > 0)
            fail($sformatf("merge start announced %0d cycles from the merge", $signed(22'(cycle) - 22'(merge))));
          else passed++;
        end
      end

      // class bus
      if (class_valid && !head_seen) begin
        head_seen  = 1'b1;
        head_since = longint'(cycle);
      end
      if (class_valid && class_ready) begin
        if (word_index >= class_word_want.size()) fail("unexpected class word");
        else begin
          if (class_count !== class_count_want[word_index] || class_last !== class_last_want[word_index] ||
              class_word !== class_word_want[word_index])
            fail($sformatf("class word %0d: count %0d last %0d %h, want %0d %0d %h",
                           word_index, class_count, class_last, class_word, class_count_want[word_index],
                           class_last_want[word_index], class_word_want[word_index]));
          else passed++;

          // the first word of a frame never leaves before its merge start
          if (!frame_open) begin
            if (merge_of.size() == 0) fail("class words ahead of their frame descriptor");
            else begin
              int merge;
              merge = merge_of.pop_front();
              if ($signed(22'(head_since) - 22'(merge)) < 0)
                fail($sformatf("class stream %0d cycles before merge start", $signed(22'(merge) - 22'(head_since))));
              else if ($signed(22'(last_word_cycle) - 22'(merge)) < 0 && $signed(22'(head_since) - 22'(merge)) > 8)
                fail($sformatf("class stream %0d cycles after merge start", $signed(22'(head_since) - 22'(merge))));
              else passed++;
            end
          end
          frame_open = !class_last;
          if (class_last) last_word_cycle = longint'(cycle);
          word_index++;
        end
        head_seen = 1'b0;
      end

      // status records
      if (record_valid && record_ready) begin
        if (record_index >= record_want.size()) fail($sformatf("unexpected record %h", record));
        else begin
          if (record !== record_want[record_index])
            fail($sformatf("record %0d: %h, want %h", record_index, record, record_want[record_index]));
          else passed++;
          record_index++;
        end
      end
    end

  //============================================================================
  // Table hold
  //============================================================================

  // A slot with a job must hold table words from its first job to its end,
  // and the hold must drop in a slot that is not coded and whose next slot
  // is not admitted.
  bit          job_slot [logic [15:0]];
  int          hold_faults = 0, hold_drops = 0;
  logic [15:0] hold_fault_slot;

  always @(posedge clk)
    if (!rst && first_base >= 0) begin
      if ((job_valid & job_ready) != 0) job_slot[dut.next_slot] = 1'b1;
      if (!slot_start && !slots_coding) begin
        if (job_slot.exists(current_slot) || job_slot.exists(current_slot + 16'd1)) begin
          if (hold_faults == 0) hold_fault_slot = current_slot;
          hold_faults++;
        end else
          hold_drops++;
      end
    end

  task automatic check_hold();
    if (hold_faults == 0) passed++;
    else fail($sformatf("table words free in %0d cycles of coded slots, the first in slot %h",
                        hold_faults, hold_fault_slot));
    if (hold_drops > 0) passed++;
    else fail("table words held through every slot");
  endtask

  //============================================================================
  // Run
  //============================================================================

  task automatic load_tables();
    int          file, id, address, last;
    logic [31:0] data;

    file = $fopen({directory, "/tables.txt"}, "r");
    if (file == 0) $fatal(1, "no tables file");
    tables_loading <= 1'b1;
    while ($fscanf(file, "%h %h %h %h\n", id, address, data, last) == 4) begin
      @(posedge clk);
      table_valid <= 1'b1;
      table_id    <= 4'(id);
      table_addr  <= 12'(address);
      table_data  <= data;
      table_last  <= last[0];
    end
    $fclose(file);
    @(posedge clk);
    table_valid    <= 1'b0;
    table_last     <= 1'b0;
    repeat (20) @(posedge clk);
    tables_loading <= 1'b0;
  endtask

  initial begin
    string after_reset;

    if (!$value$plusargs("scenario=%s", directory)) $fatal(1, "no +scenario= directory");
    load_expectations();

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (10) @(posedge clk);
    load_tables();

    // A reset in the middle of the third slot ends the first scenario, whose
    // outputs so far must match a prefix of its expectations, and the second
    // scenario must then match in full.
    if ($value$plusargs("after_reset=%s", after_reset)) begin
      wait (first_base >= 0);
      repeat (3) @(posedge slot_start);
      repeat (30000) @(posedge clk);
      rst <= 1'b1;
      $display("reset after jobs %0d, setups %0d, frames %0d, class words %0d, records %0d",
               job_index, setup_index, frame_index, word_index, record_index);
      if (job_index == 0 || frame_index == 0 || record_index == 0)
        fail("the reset came before the first scenario had any outputs");
      repeat (8) @(posedge clk);

      phase           = phase + 1;
      item            = 0;
      job_index       = 0;
      setup_index     = 0;
      frame_index     = 0;
      word_index      = 0;
      record_index    = 0;
      head_seen       = 1'b0;
      frame_open      = 1'b0;
      last_word_cycle = 0;
      first_base      = -1;
      frames_of.delete();
      merge_of.delete();
      directory = after_reset;
      load_expectations();

      // the first cycle after the reset already offers an item, which must wait
      grant_valid <= 1'b1;
      grant_item  <= '{end_of_slot: 1'b1, slot: 16'd0, grant: '0};
      rst         <= 1'b0;
      @(posedge clk);
      if (grant_ready) fail("grant taken before the tables were loaded");
      grant_valid <= 1'b0;
      repeat (10) @(posedge clk);
      load_tables();
    end

    // until the records of the last slot are out
    wait (first_base >= 0);
    repeat (batches + 1) @(posedge slot_start);
    repeat (20000) @(posedge clk);

    check_hold();
    if (job_index != job_want.size()) fail($sformatf("%0d of %0d jobs", job_index, job_want.size()));
    if (setup_index != setup_want.size()) fail($sformatf("%0d of %0d setups", setup_index, setup_want.size()));
    if (frame_index != frame_want.size()) fail($sformatf("%0d of %0d frames", frame_index, frame_want.size()));
    if (word_index != class_word_want.size())
      fail($sformatf("%0d of %0d class words", word_index, class_word_want.size()));
    if (record_index != record_want.size())
      fail($sformatf("%0d of %0d records", record_index, record_want.size()));
    $display("jobs %0d, setups %0d, frames %0d, class words %0d, records %0d",
             job_index, setup_index, frame_index, word_index, record_index);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
