//------------------------------------------------------------------------------
// tb_sdram_ctrl.sv : SDRAM controller and arbiter against the part model
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_sdram_ctrl
  import host_pkg::*;
#(
  parameter int LOAD_CYCLES = 200000,
  parameter int SEED        = 1
);

  //============================================================================
  // Clock, reset, design
  //============================================================================

  logic clk = 1'b0;
  logic rst = 1'b0;

  initial #1 rst = 1'b1;

  always #5 clk = ~clk;

  logic [3:0]        epoch;
  logic              ready;
  logic              room, push_data, push_descriptor;
  logic [31:0]       push_word;
  write_descriptor_t push_entry;
  logic              head_valid, head_pop, data_valid, data_pop;
  write_descriptor_t head;
  logic [1:0]        data_index;
  logic [31:0]       data_word;
  logic [7:0]        pushed, popped;
  logic              commit_valid, commit_ready;
  commit_t           commit;
  logic [3:0]        port_valid, port_urgent, port_pop;
  logic [3:0][23:0]  port_address;
  logic              host_valid, host_ready, host_tag;
  logic [23:0]       host_address;
  logic [5:0]        host_count;
  logic              lane_data_valid, lane_data_last, host_data_valid, host_data_tag;
  logic [1:0]        lane_data_lane;
  logic [31:0]       lane_data, host_data;
  logic              cke, cs_n, ras_n, cas_n, we_n, dq_oe;
  logic [1:0]        ba;
  logic [12:0]       a;
  logic [3:0]        dqm;
  logic [31:0]       dq_out, dq_in;

  write_queue queue (
    .clk, .rst, .room, .push_data, .push_word, .push_descriptor, .push_entry,
    .head_valid, .head, .head_pop, .data_valid, .data_index, .data_word, .data_pop, .pushed, .popped
  );

  sdram_ctrl dut (
    .clk, .rst, .power_rst (rst), .epoch (design_epoch), .ready,
    .write_valid (head_valid), .write_descriptor (head), .write_pop (head_pop),
    .write_index (data_index), .write_word (data_word), .write_data_pop (data_pop),
    .commit_valid, .commit, .commit_ready,
    .port_valid, .port_urgent, .port_address, .port_pop,
    .host_valid, .host_address, .host_count, .host_tag, .host_ready,
    .lane_data_valid, .lane_data_lane, .lane_data_last, .lane_data,
    .host_data_valid, .host_data_tag, .host_data,
    .sdram_cke (cke), .sdram_cs_n (cs_n), .sdram_ras_n (ras_n), .sdram_cas_n (cas_n),
    .sdram_we_n (we_n), .sdram_ba (ba), .sdram_a (a), .sdram_dqm (dqm),
    .sdram_dq_out (dq_out), .sdram_dq_oe (dq_oe), .sdram_dq_in (dq_in)
  );

  sdram_model part (
    .clk, .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .a, .dqm, .dq_out, .dq_oe, .dq_in
  );

  //============================================================================
  // Checks
  //============================================================================

  int unsigned passed = 0, failed = 0;
  longint      cycle = 0;
  string       fault = "";

  bit light;

  initial begin
    void'($value$plusargs("fault=%s", fault));
    light = fault == "light";
  end

  task automatic check(input bit condition, input string text);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("FAIL %s (cycle %0d)", text, cycle);
    end
  endtask

  always @(posedge clk) cycle++;

  // Reference contents of every address the test writes
  logic [31:0] reference [int unsigned];

  function automatic logic [31:0] expected_word(input int unsigned address);
    return reference.exists(address) ? reference[address] : 32'h0;
  endfunction

  //============================================================================
  // Write producer
  //============================================================================

  typedef struct {
    int unsigned address;
    int          count;
    bit          buffer_write;
    int          buffer;
    bit          restart;
    int          offset;
    longint      words_before;
  } entry_t;

  entry_t      commits_due [$];
  longint      words_pushed = 0;
  int unsigned write_base   = 0;
  int unsigned write_span   = 0;
  bit          writer_on    = 1'b0;
  int unsigned random_state = SEED;

  initial void'($value$plusargs("seed=%d", random_state));

  function automatic int unsigned next_random();
    random_state = random_state * 1103515245 + 12345;
    return random_state >> 8;
  endfunction

  task automatic push_entry_words(input int unsigned address, input int count, input bit buffer_write);
    entry_t e;
    for (int i = 0; i < count; i++) begin
      logic [31:0] value;
      value = {next_random()} ^ (address + i);
      @(negedge clk);
      push_data = 1'b1;
      push_word = value;
      reference[(address + i) & 24'hFF_FFFF] = value;
      @(posedge clk);
      #0.1 push_data = 1'b0;
    end
    @(negedge clk);
    push_descriptor            = 1'b1;
    push_entry                 = '0;
    push_entry.address         = 24'(address);
    push_entry.count           = 9'(count);
    push_entry.buffer_write    = buffer_write;
    push_entry.buffer          = 8'(address >> 14);
    push_entry.restart         = count == 0 || (next_random() & 7) == 0;
    push_entry.offset          = 14'(address);
    words_pushed += count;
    e.address      = address;
    e.count        = count;
    e.buffer_write = buffer_write;
    e.buffer       = int'(push_entry.buffer);
    e.restart      = push_entry.restart;
    e.offset       = int'(push_entry.offset);
    e.words_before = words_pushed;
    if (buffer_write) commits_due.push_back(e);
    @(posedge clk);
    #0.1 push_descriptor = 1'b0;
  endtask

  // Every word of a region, in entries of 366 words
  task automatic fill_region(input int unsigned base, input int unsigned span);
    for (int unsigned address = base; address < base + span; address += MAX_BLOCK_WORDS) begin
      while (!room) @(posedge clk);
      push_entry_words(address, address + MAX_BLOCK_WORDS <= base + span ? MAX_BLOCK_WORDS : int'(base + span - address),
                       1'b0);
    end
  endtask

  task automatic write_region(input int unsigned base, input int unsigned span, input int entries);
    for (int n = 0; n < entries; n++) begin
      int          count;
      int unsigned address;
      count   = (next_random() % 6 == 0) ? int'(next_random() % 3) : 1 + int'(next_random() % MAX_BLOCK_WORDS);
      address = base + (next_random() % (span - 400));
      while (!room) @(posedge clk);
      if (fault == "light") repeat (400) @(posedge clk);
      push_entry_words(address, count, (next_random() & 1) == 1);
    end
  endtask

  //============================================================================
  // Commit order and timing
  //============================================================================

  longint writes_seen = 0;
  bit     commit_hold = 1'b0;
  bit     commit_seen = 1'b0;

  assign commit_ready = !commit_hold;

  // A commit is raised with the last WRITE command of its entry and is
  // taken only after it.
  always @(posedge clk) begin
    bit write_now;
    write_now = !cs_n && ras_n && !cas_n && !we_n;
    if (commit_valid && !commit_seen && commits_due.size() != 0)
      check(commits_due[0].count == 0 || (write_now && writes_seen + 1 == commits_due[0].words_before),
            "commit raised in the cycle of the last WRITE command");
    if (write_now) writes_seen++;
    if (commit_valid && commit_ready) begin
      entry_t e;
      if (commits_due.size() == 0) check(1'b0, "commit without a buffer write");
      else begin
        e = commits_due.pop_front();
        check(int'(commit.buffer) == e.buffer && commit.restart == e.restart && int'(commit.offset) == e.offset
              && int'(commit.count) == e.count, "commit fields follow the entry");
        check(writes_seen >= e.words_before, "commit only after the last WRITE command of its entry");
      end
    end
    commit_seen = commit_valid && !commit_ready;
  end

  // Each entry takes exactly its own words, each in its slot before its
  // WRITE issues.
  int entry_words = 0, words_staged = 0, words_taken = 0;

  always @(posedge clk) begin
    if (dut.data_take) begin
      check(words_staged > words_taken, $sformatf("write data ready at its WRITE command (%0d staged, %0d taken)", words_staged, words_taken));
      words_taken++;
    end
    if (queue.staged_valid) words_staged++;
    if (data_pop) entry_words++;
    if (head_pop) begin
      check(entry_words == int'(head.count), $sformatf("entry of %0d words took %0d", head.count, entry_words));
      entry_words = 0;
    end
  end

  //============================================================================
  // Lane ports
  //============================================================================

  typedef struct {
    int unsigned address;
    int          epoch;
    int          received;
    longint      head;
  } request_t;

  int unsigned lane_queue [4][$];
  request_t    lane_pending [4][$];
  int          lane_limit = 4;
  bit          lanes_on = 1'b0;
  int unsigned read_base = 0, read_span = 0;
  longint      head_since [4];
  longint      longest_wait = 0;
  longint      lane_words = 0, lane_words_dropped = 0;
  int          purge_epoch = -1;
  bit          order_fault_done = 1'b0;
  bit          urgent_phase = 1'b0;
  longint      urgent_wait = 0;

  // Lane 0 is marked urgent in its own phase, except in the fault run.
  always @(negedge clk)
    for (int l = 0; l < 4; l++) begin
      port_valid[l]   = lane_queue[l].size() != 0;
      port_urgent[l]  = urgent_phase && l == 0 && fault != "urgent";
      port_address[l] = port_valid[l] ? 24'(lane_queue[l][0]) : 24'h0;
    end

  always @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (port_pop[l]) begin
        request_t r;
        check(port_valid[l], "pop of an empty lane port");
        r.address  = lane_queue[l].pop_front();
        r.epoch    = int'(epoch);
        r.received = 0;
        r.head     = head_since[l];
        lane_pending[l].push_back(r);
        head_since[l] = cycle + 1;
      end else if (!port_valid[l])
        head_since[l] = cycle + 1;
      if (lanes_on && lane_queue[l].size() + lane_pending[l].size() < (light ? 1 : lane_limit)
          && (next_random() & 3) != 0 && (!light || (next_random() & 8191) == 0))
        lane_queue[l].push_back(read_base + ((next_random() % (read_span / 32)) * 32));
    end
  end

  // Completions arrive in request order per lane, and none of an old epoch.
  always @(posedge clk) begin
    if (lane_data_valid) begin
      int l;
      l = int'(lane_data_lane);
      if (lane_pending[l].size() == 0) check(1'b0, $sformatf("lane %0d data without a request", l));
      else begin
        request_t r;
        // a fault run expects a later request of the lane first, once
        r = lane_pending[l][0];
        if (fault == "order" && !order_fault_done && r.received == 0 && lane_queue[l].size() != 0) begin
          order_fault_done = 1'b1;
          r.address = lane_queue[l][0];
          lane_pending[l][0].address = r.address;
        end
        check(r.epoch == int'(epoch) || r.epoch == purge_epoch, $sformatf("lane %0d data of the current epoch", l));
        check(lane_data == expected_word(r.address + r.received),
              $sformatf("lane %0d word %0d of %h", l, r.received, r.address));
        check(lane_data_last == (r.received == 31), $sformatf("lane %0d last flag", l));
        lane_words++;
        lane_pending[l][0].received = r.received + 1;
        if (r.received == 31) begin
          if (urgent_phase) begin
            if (l == 0 && cycle - r.head > urgent_wait) urgent_wait = cycle - r.head;
          end else if (r.epoch == int'(epoch) && cycle - r.head > longest_wait)
            longest_wait = cycle - r.head;
          void'(lane_pending[l].pop_front());
        end
      end
    end
    if (purge_epoch >= 0) begin
      for (int l = 0; l < 4; l++) begin
        request_t kept [$];
        foreach (lane_pending[l][i])
          if (lane_pending[l][i].epoch != purge_epoch) kept.push_back(lane_pending[l][i]);
          else lane_words_dropped += 32 - lane_pending[l][i].received;
        lane_pending[l] = kept;
      end
      purge_epoch = -1;
    end
  end

  // The epoch moves on like a datapath reset, which also empties the ports.
  // A fault run moves the testbench's epoch only, so the design keeps old
  // completions.
  logic [3:0] design_epoch;

  function automatic bit burst_returning();
    for (int l = 0; l < 4; l++)
      if (lane_pending[l].size() != 0 && lane_pending[l][0].received inside {[1:16]}) return 1'b1;
    return 1'b0;
  endfunction

  // The change waits for a lane burst that has returned part of its words,
  // so some completions are in flight and must be dropped. At a fixed time
  // it can fall between lane bursts, when there is nothing to drop.
  task automatic new_epoch();
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!burst_returning() && waited < 20000);
    check(burst_returning(), "a lane burst returning at the epoch change");
    @(posedge clk);
    #0.1;
    purge_epoch = int'(epoch);
    epoch       = epoch + 4'd1;
    if (fault != "epoch") design_epoch = epoch;
    for (int l = 0; l < 4; l++) lane_queue[l].delete();
  endtask

  //============================================================================
  // Host reads
  //============================================================================

  int unsigned host_expect [$];
  int          host_tag_expect [$];
  longint      host_words = 0;

  always @(posedge clk)
    if (host_data_valid) begin
      if (host_expect.size() == 0) check(1'b0, "host data without a request");
      else begin
        int unsigned address;
        address = host_expect.pop_front();
        check(host_data == expected_word(address), $sformatf("host word at %h", address));
        check(int'(host_data_tag) == host_tag_expect.pop_front(), "host tag");
        host_words++;
      end
    end

  task automatic host_read(input int unsigned address, input int count, input bit tag_value);
    @(negedge clk);
    host_valid   = 1'b1;
    host_address = 24'(address);
    host_count   = 6'(count);
    host_tag     = tag_value;
    do @(posedge clk); while (!host_ready);
    for (int i = 0; i < count; i++) begin
      host_expect.push_back(address + i);
      host_tag_expect.push_back(int'(tag_value));
    end
    #0.1 host_valid = 1'b0;
  endtask

  //============================================================================
  // Load measurement
  //============================================================================

  longint busy_cycles = 0, busy_words = 0;
  bit     measuring = 1'b0;

  longint busy_reads = 0;
  longint urgent_writes = 0, urgent_lane_words [4] = '{0, 0, 0, 0};

  always @(posedge clk)
    if (measuring) begin
      busy_cycles++;
      if (!cs_n && !cas_n && ras_n) busy_words++;
      if (!cs_n && !cas_n && ras_n && we_n) busy_reads++;
    end

  always @(posedge clk)
    if (urgent_phase) begin
      if (!cs_n && !cas_n && ras_n && !we_n) urgent_writes++;
      if (lane_data_valid) urgent_lane_words[lane_data_lane]++;
    end

  //============================================================================
  // Sequence
  //============================================================================

  task automatic drain();
    while (head_valid || data_valid || queue.pushed != queue.popped) @(posedge clk);
    repeat (20) @(posedge clk);
  endtask

  initial begin
    int unsigned fill_base;
    longint      bound;

    epoch           = 4'd1;
    design_epoch    = 4'd1;
    push_data       = 1'b0;
    push_word       = '0;
    push_descriptor = 1'b0;
    push_entry      = '0;
    host_valid      = 1'b0;
    host_address    = '0;
    host_count      = '0;
    host_tag        = 1'b0;
    for (int l = 0; l < 4; l++) head_since[l] = 0;

    repeat (5) @(posedge clk);
    #0.1 rst = 1'b0;

    // Initialization
    while (!ready) @(posedge clk);
    check(cycle >= 10000, "controller ready only after the 100 us power-up wait");
    check(part.initialized, "part initialized");

    // Fill a read region across all four banks and several rows
    fill_base = 24'h01_0000;
    fill_region(fill_base, 24'h00_8000);
    write_region(fill_base, 24'h00_8000, 40);
    drain();

    // Host reads of the filled region
    for (int n = 0; n < 20; n++) begin
      int unsigned address;
      int          count;
      address = fill_base + (next_random() % 24'h7F00);
      count   = 1 + int'(next_random() % (32 - (address % 32)));
      host_read(address, count, (n & 1) == 1);
    end
    repeat (200) @(posedge clk);
    check(host_expect.size() == 0, "every host read completed");

    // Full load: four lanes read while the write queue writes elsewhere
    read_base  = fill_base;
    read_span  = 24'h8000;
    lanes_on   = 1'b1;
    measuring  = 1'b1;
    fork
      write_region(24'h20_0000, 24'h4_0000, LOAD_CYCLES / 500);
      begin
        repeat (LOAD_CYCLES / 4) @(posedge clk);
        new_epoch();
        repeat (LOAD_CYCLES / 4) @(posedge clk);
        new_epoch();
        for (int n = 0; n < 10; n++) begin
          repeat (LOAD_CYCLES / 40) @(posedge clk);
          host_read(fill_base + 32 * (next_random() % 1000), 32, 1'b0);
        end
      end
      begin
        commit_hold = 1'b0;
        repeat (LOAD_CYCLES / 8) begin
          repeat (7) @(posedge clk);
          #0.1 commit_hold = (next_random() & 3) == 0;
        end
        commit_hold = 1'b0;
      end
    join
    measuring = 1'b0;
    lanes_on  = 1'b0;
    repeat (2000) @(posedge clk);
    drain();

    // Read back the written region through the lane ports
    read_base = 24'h20_0000;
    read_span = 24'h4_0000;
    lanes_on  = 1'b1;
    repeat (LOAD_CYCLES / 4) @(posedge clk);
    lanes_on = 1'b0;
    repeat (2000) @(posedge clk);

    // Lane 0 urgent while the write queue and the other three lanes keep
    // requests waiting
    read_base    = fill_base;
    read_span    = 24'h8000;
    urgent_phase = 1'b1;
    lanes_on     = 1'b1;
    write_region(24'h30_0000, 24'h4_0000, LOAD_CYCLES / 2000);
    lanes_on = 1'b0;
    repeat (2000) @(posedge clk);
    urgent_phase = 1'b0;
    drain();

    for (int l = 0; l < 4; l++)
      check(lane_pending[l].size() == 0 && lane_queue[l].size() == 0, $sformatf("lane %0d served every request", l));
    check(commits_due.size() == 0, "every buffer write committed");

    // From reaching the head of its port to its last word: the burst in
    // progress, four write-side bursts, three other lanes and its own burst,
    // each at most 38 cycles with a row miss, and one refresh with the read
    // return, 16 cycles.
    bound = fault == "bound" ? 100 : 9 * 38 + 16;
    check(longest_wait <= bound, $sformatf("longest lane wait %0d cycles within %0d", longest_wait, bound));

    // An urgent port waits for the burst in progress, one write-side burst
    // and its own burst, and one refresh with the read return.
    check(urgent_wait > 0 && urgent_wait <= 3 * 38 + 16,
          $sformatf("longest urgent lane wait %0d cycles within %0d", urgent_wait, 3 * 38 + 16));
    check(urgent_writes * 4 >= urgent_lane_words[0],
          $sformatf("write side kept its turns beside the urgent lane (%0d WRITE commands, %0d lane 0 words)",
                    urgent_writes, urgent_lane_words[0]));
    check(busy_words * 100 >= busy_cycles * 70,
          $sformatf("data on %0d of %0d cycles at full load, 70 %% or more", busy_words, busy_cycles));
    check(lane_words_dropped > 0, "completions of an old epoch were dropped");
    check(part.violations == 0, $sformatf("%0d SDRAM rule violations", part.violations));
    check(part.refreshes > 0, "refreshes issued");

    $display("SDRAM: %0d commands, %0d reads, %0d writes, %0d refreshes, %0d activates",
             part.commands, part.reads, part.writes, part.refreshes, part.activates);
    $display("urgent phase: lane words %0d %0d %0d %0d, WRITE commands %0d, longest urgent wait %0d cycles",
             urgent_lane_words[0], urgent_lane_words[1], urgent_lane_words[2], urgent_lane_words[3],
             urgent_writes, urgent_wait);
    $display("lane words %0d, dropped %0d, host words %0d, longest lane wait %0d cycles, load %0d of %0d cycles (%0d reads), fault %s",
             lane_words, lane_words_dropped, host_words, longest_wait, busy_words, busy_cycles, busy_reads, fault);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL watchdog, controller state %0d kind %0d, write queue %0d, ports %b",
             dut.state, dut.kind, head_valid, port_valid);
    $display("data valid %0d skid %0d tail %0d fetch %0d head %0d, left %0d remaining %0d wait %0d turn %0d", data_valid, queue.skid_count, queue.word_tail, queue.word_fetch, queue.word_head, dut.write_left, dut.remaining, dut.command_wait, dut.read_turn);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
