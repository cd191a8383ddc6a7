//------------------------------------------------------------------------------
// tb_sdram_reset.sv : SDRAM controller resets under traffic
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_sdram_reset
  import host_pkg::*;
#(
  parameter int RESETS = 24
);

  //============================================================================
  // Clock, reset, design
  //============================================================================

  // The power-up reset comes once. Every later reset is a system reset.
  logic clk = 1'b0;
  logic rst = 1'b0, power_rst = 1'b0;

  initial begin
    #1 rst = 1'b1; power_rst = 1'b1;
  end

  always #5 clk = ~clk;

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
  logic [3:0]        port_valid, port_pop;
  logic [3:0][23:0]  port_address;
  logic              host_valid, host_ready, host_tag, host_ready_tag;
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

  assign commit_ready = 1'b1;

  write_queue queue (
    .clk, .rst, .room, .push_data, .push_word, .push_descriptor, .push_entry,
    .head_valid, .head, .head_pop, .data_valid, .data_index, .data_word, .data_pop, .pushed, .popped
  );

  sdram_ctrl dut (
    .clk, .rst, .power_rst, .epoch (4'd1), .ready,
    .write_valid (head_valid), .write_descriptor (head), .write_pop (head_pop),
    .write_index (data_index), .write_word (data_word), .write_data_pop (data_pop),
    .commit_valid, .commit, .commit_ready,
    .port_valid, .port_urgent (4'h0), .port_address, .port_pop,
    .host_valid, .host_address, .host_count, .host_tag, .host_ready, .host_ready_tag,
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

  initial void'($value$plusargs("fault=%s", fault));

  task automatic check(input bit condition, input string text);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("FAIL %s (cycle %0d)", text, cycle);
    end
  endtask

  always @(posedge clk) cycle++;

  int unsigned random_state = 7;

  initial void'($value$plusargs("seed=%d", random_state));

  function automatic int unsigned next_random();
    random_state = random_state * 1103515245 + 12345;
    return random_state >> 8;
  endfunction

  //============================================================================
  // Pin watch: CKE and the refresh spacing
  //============================================================================

  // The bound is the refresh schedule of 750 cycles, a burst that delays
  // the refresh, the longest reset of this testbench and the warm start.
  localparam int REFRESH_GAP_BOUND = 750 + 50 + 80 + 20;

  bit     set_up = 1'b0;
  longint last_refresh = -1, longest_gap = 0, cke_low = 0;

  always @(posedge clk)
    if (set_up) begin
      if (!cke) cke_low++;
      if (!cs_n && !ras_n && !cas_n && we_n) begin
        if (last_refresh >= 0 && cycle - last_refresh > longest_gap) longest_gap = cycle - last_refresh;
        last_refresh = cycle;
      end
    end

  //============================================================================
  // Region contents
  //============================================================================

  // The checked region is written before the resets only. The scratch
  // region takes writes throughout, so resets meet write bursts.
  localparam int unsigned CHECKED_BASE = 24'h01_0000;
  localparam int unsigned CHECKED_SPAN = 24'h00_2000;
  localparam int unsigned SCRATCH_BASE = 24'h40_0000;

  logic [31:0] reference [int unsigned];
  bit          writer_busy = 1'b0;

  task automatic push_entry_words(input int unsigned address, input int count, input bit track);
    for (int i = 0; i < count; i++) begin
      logic [31:0] value;
      value = {next_random()} ^ (address + i);
      @(negedge clk);
      push_data = 1'b1;
      push_word = value;
      if (track) reference[address + i] = value;
      @(posedge clk);
      #0.1 push_data = 1'b0;
    end
    @(negedge clk);
    push_descriptor         = 1'b1;
    push_entry              = '0;
    push_entry.address      = 24'(address);
    push_entry.count        = 9'(count);
    @(posedge clk);
    #0.1 push_descriptor = 1'b0;
  endtask

  task automatic drain();
    while (head_valid || data_valid || queue.pushed != queue.popped) @(posedge clk);
    repeat (20) @(posedge clk);
  endtask

  //============================================================================
  // Traffic during the resets
  //============================================================================

  bit traffic_on = 1'b0;

  // Entries of the scratch region, never begun during a reset, so the queue
  // never holds part of an entry when a reset empties it
  always begin
    @(negedge clk);
    if (traffic_on && !rst && room && (next_random() & 7) == 0) begin
      writer_busy = 1'b1;
      push_entry_words(SCRATCH_BASE + (next_random() % 24'h1_0000), 1 + int'(next_random() % 64), 1'b0);
      writer_busy = 1'b0;
    end
  end

  // Lane reads of the checked region, checked word by word. A reset drops
  // the requests in flight.
  int unsigned lane_queue [4][$];
  int unsigned lane_pending [4][$];
  int          lane_received [4];
  longint      lane_words = 0;

  always @(negedge clk)
    for (int l = 0; l < 4; l++) begin
      port_valid[l]   = lane_queue[l].size() != 0;
      port_address[l] = port_valid[l] ? 24'(lane_queue[l][0]) : 24'h0;
    end

  always @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (port_pop[l]) lane_pending[l].push_back(lane_queue[l].pop_front());
      if (traffic_on && !rst && lane_queue[l].size() + lane_pending[l].size() < 3 && (next_random() & 15) == 0)
        lane_queue[l].push_back(CHECKED_BASE + (next_random() % (CHECKED_SPAN / 32)) * 32);
    end
    if (lane_data_valid) begin
      int l;
      l = int'(lane_data_lane);
      if (lane_pending[l].size() == 0) check(1'b0, $sformatf("lane %0d data without a request", l));
      else begin
        int unsigned address;
        address = lane_pending[l][0] + lane_received[l];
        check(lane_data == reference[address], $sformatf("lane %0d word at %h", l, address));
        lane_words++;
        lane_received[l]++;
        if (lane_received[l] == 32) begin
          void'(lane_pending[l].pop_front());
          lane_received[l] = 0;
        end
      end
    end
  end

  task automatic drop_lane_requests();
    for (int l = 0; l < 4; l++) begin
      lane_queue[l].delete();
      lane_pending[l].delete();
      lane_received[l] = 0;
    end
  endtask

  //============================================================================
  // Resets
  //============================================================================

  // Each reset follows a chosen command on the pins: any, WRITE, READ,
  // ACTIVE, REFRESH, and a command of the start after the previous reset.
  // The reset is taken a little after a rising edge, as the registered
  // reset source gives it.
  localparam int KINDS = 6;

  function automatic bit moment(input int kind);
    case (kind)
      0:       return 1'b1;
      1:       return !cs_n && ras_n && !cas_n && !we_n;
      2:       return !cs_n && ras_n && !cas_n && we_n;
      3:       return !cs_n && !ras_n && cas_n && we_n;
      4:       return !cs_n && !ras_n && !cas_n && we_n;
      default: return !ready && !cs_n;
    endcase
  endfunction

  longint slowest_start = 0;
  int     resets_done = 0, moments_missed = 0;

  task automatic reset_once(input int kind, input int hold);
    longint released;
    int     waited;

    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while ((!moment(kind) || writer_busy) && waited < 20000);
    if (waited >= 20000) moments_missed++;

    #0.1 rst = 1'b1;
    drop_lane_requests();
    repeat (hold) @(posedge clk);
    #0.1 rst = 1'b0;
    released = cycle;
    resets_done++;

    // The next reset meets this start.
    if (kind != KINDS - 2) begin
      while (!ready && cycle - released < 20000) @(posedge clk);
      if (cycle - released > slowest_start) slowest_start = cycle - released;
    end
  endtask

  //============================================================================
  // Sequence
  //============================================================================

  initial begin
    int hold;

    push_data       = 1'b0;
    push_word       = '0;
    push_descriptor = 1'b0;
    push_entry      = '0;
    host_valid      = 1'b0;
    host_address    = '0;
    host_count      = '0;
    host_tag        = 1'b0;
    for (int l = 0; l < 4; l++) lane_received[l] = 0;

    repeat (5) @(posedge clk);
    #0.1 rst = 1'b0; power_rst = 1'b0;

    // Power-up and the checked region
    while (!ready) @(posedge clk);
    check(cycle >= 10000, "first start only after the 100 us power-up wait");
    set_up = 1'b1;
    for (int unsigned address = CHECKED_BASE; address < CHECKED_BASE + CHECKED_SPAN; address += 256) begin
      while (!room) @(posedge clk);
      push_entry_words(address, 256, 1'b1);
    end
    drain();

    // Resets of 1 to 80 cycles while lanes read and the queue writes. A
    // fault run holds the first reset for 12,000 cycles.
    traffic_on = 1'b1;
    for (int n = 0; n < RESETS; n++) begin
      if (n % KINDS != KINDS - 1) repeat (200 + next_random() % 2000) @(posedge clk);
      hold = n % 3 == 0 ? 1 + int'(next_random() % 8) : 64 + int'(next_random() % 17);
      if (fault == "hold" && n == 0) hold = 12000;
      reset_once(n % KINDS, hold);
    end
    repeat (3000) @(posedge clk);
    traffic_on = 1'b0;
    repeat (2000) @(posedge clk);

    check(moments_missed == 0, $sformatf("%0d resets found no moment of their kind", moments_missed));
    check(resets_done == RESETS, "every reset taken");
    check(slowest_start <= 40, $sformatf("ready %0d cycles after a reset, 40 at most", slowest_start));
    check(cke_low == 0, $sformatf("CKE low on %0d cycles after the first start", cke_low));
    check(longest_gap <= REFRESH_GAP_BOUND,
          $sformatf("longest gap between refreshes %0d cycles, %0d at most", longest_gap, REFRESH_GAP_BOUND));
    check(lane_words > 0, "lane reads served between resets");

    // The checked region read back through host reads
    for (int unsigned address = CHECKED_BASE; address < CHECKED_BASE + CHECKED_SPAN; address += 32) begin
      int unsigned expect_address;
      @(negedge clk);
      host_valid   = 1'b1;
      host_address = 24'(address);
      host_count   = 6'd32;
      do @(posedge clk); while (!host_ready);
      #0.1 host_valid = 1'b0;
      expect_address = address;
      while (expect_address < address + 32) begin
        @(posedge clk);
        if (host_data_valid) begin
          check(host_data == reference[expect_address], $sformatf("host word at %h", expect_address));
          expect_address++;
        end
      end
    end

    check(part.violations == 0, $sformatf("%0d SDRAM rule violations", part.violations));

    $display("resets %0d, slowest start %0d cycles, longest refresh gap %0d cycles, CKE low %0d cycles",
             resets_done, slowest_start, longest_gap, cke_low);
    $display("SDRAM: %0d commands, %0d reads, %0d writes, %0d refreshes, lane words %0d",
             part.commands, part.reads, part.writes, part.refreshes, lane_words);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL watchdog, controller state %0d, ready %0d", dut.state, ready);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
