//------------------------------------------------------------------------------
// tb_arbiter_cases.sv : arbiter cases of the model checking, replayed
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

// A word of a case is a request of 32 words, and buffer b lies in its own
// row of bank 0. Writes and requests of a case fall between two clock
// cycles, so the arbiter is held while the testbench enters them and runs
// again at the next wait. A pass expected to expire is made while a write of
// its block is still queued, one expected to pass after its last WRITE.
module tb_arbiter_cases
  import host_pkg::*;
#(
  parameter int BURST  = 38,
  parameter int EXTRA  = 16
);

  logic clk = 1'b0;
  logic rst = 1'b0;

  always #5 clk = ~clk;
  initial begin
    #1 rst = 1'b1;
    #50 rst = 1'b0;
  end

  //============================================================================
  // Design
  //============================================================================

  logic [3:0]        epoch = 4'd1;
  logic              ready, room, push_data = 1'b0, push_descriptor = 1'b0;
  logic [31:0]       push_word = '0;
  write_descriptor_t push_entry = '0;
  logic              head_valid, head_pop, data_valid, data_pop;
  write_descriptor_t head;
  logic [1:0]        data_index;
  logic [31:0]       data_word;
  logic [7:0]        pushed, popped;
  logic              commit_valid, commit_ready;
  commit_t           commit;
  logic [3:0]        port_valid, port_pop;
  logic [3:0][23:0]  port_address;
  logic              lane_data_valid, lane_data_last, host_data_valid, host_data_tag, host_ready;
  logic [1:0]        lane_data_lane;
  logic [31:0]       lane_data, host_data;
  bit                held = 1'b0;
  logic              cke, cs_n, ras_n, cas_n, we_n, dq_oe;
  logic [1:0]        ba;
  logic [12:0]       a;
  logic [3:0]        dqm;
  logic [31:0]       dq_out, dq_in;
  logic              accept_request = 1'b0, accept_done, accept_queue;
  logic [7:0]        accept_buffer = '0;
  logic [13:0]       accept_offset = '0;
  logic [3:0]        accept_result;
  logic [14:0]       accept_length;
  logic              grant_request = 1'b0, grant_done, grant_passed, grant_lost;
  logic [1:0]        grant_op = '0;
  logic [7:0]        grant_buffer = '0;

  write_queue queue (
    .clk, .rst, .room, .push_data, .push_word, .push_descriptor, .push_entry,
    .head_valid, .head, .head_pop, .data_valid, .data_index, .data_word, .data_pop, .pushed, .popped
  );

  sdram_ctrl dut (
    .clk, .rst, .power_rst (rst), .epoch, .ready,
    .write_valid (head_valid && !held), .write_descriptor (head), .write_pop (head_pop),
    .write_index (data_index), .write_word (data_word), .write_data_pop (data_pop),
    .commit_valid, .commit, .commit_ready,
    .port_valid, .port_urgent (4'h0), .port_address, .port_pop,
    .host_valid (1'b0), .host_address ('0), .host_count ('0), .host_tag (1'b0), .host_ready,
    .lane_data_valid, .lane_data_lane, .lane_data_last, .lane_data,
    .host_data_valid, .host_data_tag, .host_data,
    .sdram_cke (cke), .sdram_cs_n (cs_n), .sdram_ras_n (ras_n), .sdram_cas_n (cas_n), .sdram_we_n (we_n),
    .sdram_ba (ba), .sdram_a (a), .sdram_dqm (dqm), .sdram_dq_out (dq_out), .sdram_dq_oe (dq_oe),
    .sdram_dq_in (dq_in)
  );

  buffer_table buffers (
    .clk, .rst, .ready (),
    .commit_valid, .commit, .commit_ready,
    .accept_request, .accept_buffer, .accept_offset, .accept_count (9'd32), .accept_restart (accept_offset == '0),
    .accept_tag (8'd0), .accept_peek (1'b0), .accept_done, .accept_result, .accept_length, .accept_queue,
    .grant_request, .grant_op, .grant_buffer, .grant_need (15'd64), .grant_done, .grant_passed, .grant_lost
  );

  sdram_model part (.clk, .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .a, .dqm, .dq_out, .dq_oe, .dq_in);

  //============================================================================
  // Checks and observation
  //============================================================================

  int unsigned passed = 0, failed = 0;
  longint      cycle = 0, last_read = -100;

  task automatic check(input bit condition, input string text);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s (cycle %0d)", text, cycle);
    end
  endtask

  int dropped_words = 0;

  always @(posedge clk)
    if ($test$plusargs("verbose") && dut.state == dut.SELECT && (dut.take_write || dut.take_lane || dut.refresh_due))
      $display("cycle %0d select write %0d (valid %0d commit %0d active %0d) lane %0d (%0d) refresh %0d side %0d", cycle, dut.take_write, dut.write_valid, dut.commit_valid, dut.write_active,
               dut.take_lane, dut.lane_pick, dut.refresh_due, dut.write_side);

  always @(posedge clk) begin
    cycle++;
    if (!cs_n && ras_n && !cas_n && we_n) last_read = cycle;
    if (dut.tag_pipe[dut.STAGES-1].valid && dut.tag_pipe[dut.STAGES-1].epoch != epoch) dropped_words++;
  end

  // Lane ports and the blocks that their jobs read
  int unsigned port_queue [4][$];
  int          job_buffer [4];
  bit          job_active [4];

  function automatic void show_ports();
    for (int l = 0; l < 4; l++) begin
      port_valid[l]   = port_queue[l].size() != 0 && !held;
      port_address[l] = port_valid[l] ? 24'(port_queue[l][0]) : '0;
    end
  endfunction

  // Holding and releasing take effect from a falling edge.
  task automatic hold(input bit on);
    if (held == on) return;
    @(negedge clk);
    held = on;
    show_ports();
  endtask

  always @(negedge clk) show_ports();

  always @(posedge clk)
    for (int l = 0; l < 4; l++)
      if (port_pop[l]) void'(port_queue[l].pop_front());

  // Completions per lane, 32 words each
  logic [31:0] completion [4][$];
  int          completions [4][$];
  int          arrived [4];

  initial for (int k = 0; k < 4; k++) arrived[k] = 0;

  always @(posedge clk)
    if (lane_data_valid) begin
      completion[lane_data_lane].push_back(lane_data);
      if (lane_data_last) begin
        arrived[lane_data_lane]++;
        completions[lane_data_lane].push_back(cycle);
        check(completion[lane_data_lane].size() % 32 == 0, "completion of 32 words ends with its last flag");
      end
    end

  //============================================================================
  // Operations
  //============================================================================

  task automatic table_op(input logic [1:0] op, input int buffer, output bit passed_out);
    @(negedge clk);
    grant_op      = op;
    grant_buffer  = 8'(buffer);
    grant_request = 1'b1;
    do @(posedge clk); while (!grant_done);
    passed_out = grant_passed;
    #0.1 grant_request = 1'b0;
  endtask

  task automatic host_write(input int buffer, input int word, input logic [31:0] value);
    while (!room) @(posedge clk);
    @(negedge clk);
    accept_buffer  = 8'(buffer);
    accept_offset  = 14'(32 * word);
    accept_request = 1'b1;
    do @(posedge clk); while (!accept_done);
    #0.1 accept_request = 1'b0;
    check(accept_result == RESULT_OK, $sformatf("write of buffer %0d word %0d accepted", buffer, word));
    for (int i = 0; i < 32; i++) begin
      @(negedge clk);
      push_data = 1'b1;
      push_word = value;
    end
    @(negedge clk);
    push_data                = 1'b0;
    push_descriptor          = 1'b1;
    push_entry               = '0;
    push_entry.address       = 24'(buffer * 16384 + 32 * word);
    push_entry.count         = 9'd32;
    push_entry.buffer_write  = 1'b1;
    push_entry.buffer        = 8'(buffer);
    push_entry.restart       = word == 0;
    push_entry.offset        = 14'(32 * word);
    @(negedge clk);
    push_descriptor = 1'b0;
  endtask

  //============================================================================
  // Case events
  //============================================================================

  initial begin
    string  path, event_name;
    int     file, l, b, w, d, n;
    bit     result;

    if (!$value$plusargs("case=%s", path) || (file = $fopen(path, "r")) == 0) begin
      $display("FAIL no case");
      $display("0 passed, 1 failed");
      $finish;
    end
    wait (rst);
    wait (!rst);
    while (!ready) @(posedge clk);
    repeat (10) @(posedge clk);

    while ($fscanf(file, "%s", event_name) == 1) begin
      if ($test$plusargs("verbose")) $display("cycle %0d event %s arrived %0d %0d held %0d", cycle, event_name, arrived[0], arrived[1], held);
      case (event_name)
        "write": begin
          void'($fscanf(file, "%d %d %d", b, w, d));
          hold(1'b1);
          host_write(b, w, 32'(d));
        end
        "pass": begin
          void'($fscanf(file, "%d %d %d", l, b, d));
          if (d == 1 && (head_valid || pushed != popped)) hold(1'b0);
          if (d == 1)
            while (head_valid || pushed != popped || commit_valid || buffers.commit_held || buffers.state != buffers.IDLE)
              @(posedge clk);
          else
            check(head_valid || pushed != popped, "a write of the block is still queued for the expired pass");
          table_op(2'd0, b, result);
          check(result == (d == 1), $sformatf("lane %0d pass of buffer %0d %s", l, b, result ? "passed" : "expired"));
          if (result) begin
            job_active[l] = 1'b1;
            job_buffer[l] = b;
          end
        end
        "request": begin
          void'($fscanf(file, "%d %d", l, w));
          hold(1'b1);
          port_queue[l].push_back(job_buffer[l] * 16384 + 32 * w);
        end
        "data": begin
          int waited;
          hold(1'b0);
          void'($fscanf(file, "%d %d %d", l, w, d));
          waited = 0;
          while (completions[l].size() == 0 && waited < 5000) begin
            @(posedge clk);
            waited++;
          end
          if (completions[l].size() == 0) check(1'b0, $sformatf("lane %0d data of word %0d arrives", l, w));
          else begin
            bit same;
            void'(completions[l].pop_front());
            same = 1'b1;
            for (int i = 0; i < 32; i++) same &= completion[l].pop_front() == 32'(d);
            check(same, $sformatf("lane %0d word %0d holds %0d", l, w, d));
          end
        end
        "reset": begin
          // A datapath reset, with the read of an open request in flight: new
          // epoch, empty ports, lane jobs retired.
          hold(1'b0);
          begin
            int open_requests;
            open_requests = 0;
            for (int k = 0; k < 4; k++) open_requests += port_queue[k].size();
            if (open_requests != 0) begin
              longint mark;
              mark = last_read;
              while (last_read == mark) @(posedge clk);
            end
          end
          @(negedge clk);
          epoch = epoch + 4'd1;
          for (int k = 0; k < 4; k++) begin
            port_queue[k].delete();
            if (job_active[k]) begin
              table_op(2'd1, job_buffer[k], result);
              job_active[k] = 1'b0;
            end
          end
        end
        "refresh": begin
          hold(1'b0);
          force dut.refresh_due = 1'b1;
          while (dut.state != dut.REFRESH) @(posedge clk);
          release dut.refresh_due;
        end
        "cycle": begin
          void'($fscanf(file, "%d", n));
          hold(1'b0);
          repeat (n) @(posedge clk);
        end
        "deadline": begin
          longint start;
          int     bound;
          void'($fscanf(file, "%d %d %d", l, w, n));
          hold(1'b0);
          // the same sum as the model's bound, over the design's bursts
          bound = 9 * BURST + EXTRA;
          start = cycle;
          fork
            begin
              while (arrived[l] < w + 1 && cycle - start <= bound + 200) @(posedge clk);
              $display("lane %0d word %0d took %0d cycles, bound %0d", l, w, cycle - start, bound);
              check(cycle - start <= bound, $sformatf("lane %0d word %0d within %0d cycles, took %0d", l, w, bound,
                                                      cycle - start));
            end
          join_none
        end
        "command": begin
          string  name;
          longint read_at;
          void'($fscanf(file, "%s %d", name, n));
          hold(1'b0);
          while (!(!cs_n && ras_n && !cas_n && !we_n)) @(posedge clk);
          check(cycle - last_read >= 4, $sformatf("WRITE %0d cycles after the last READ, at least CAS + 2",
                                                  cycle - last_read));
        end
        default: check(1'b0, {"unknown event ", event_name});
      endcase
    end

    hold(1'b0);
    repeat (500) @(posedge clk);
    for (int k = 0; k < 4; k++)
      check(completions[k].size() == 0 && completion[k].size() == 0, $sformatf("lane %0d has no data left over", k));
    check(part.violations == 0, "no SDRAM rule violations");
    $display("old-epoch words dropped %0d", dropped_words);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
