//------------------------------------------------------------------------------
// tb_scheduler_x.sv : four-state check of the scheduler outputs after reset
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_scheduler_x;
  import ulsch_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4 clk = !clk;

  //============================================================================
  // Device under test
  //============================================================================

  logic           table_valid, table_last, tables_loading, slots_coding;
  logic [3:0]     table_id;
  logic [11:0]    table_addr;
  logic [31:0]    table_data;
  logic           grant_valid, grant_ready;
  grant_item_t    grant_item;
  logic [15:0]    read_budget, resume_slot;
  logic [3:0]     epoch, ctl_trained;
  logic           ctl_crc_error;
  logic           slot_start;
  logic [15:0]    current_slot, slot_cycle;
  logic [19:0]    frame_tick, frame_tick_gray;
  logic [3:0]     job_valid, job_ready;
  lane_job_t      job;
  logic           setup_valid, pass_waiting;
  slot_setup_t    setup;
  logic [15:0]    pass_slot;
  logic           frame_valid;
  frame_t         frame;
  logic           class_valid, class_last, class_ready;
  logic           class_due;
  logic [2:0]     class_due_handset;
  logic [35:0]    class_word;
  logic [3:0]     class_count;
  logic [7:0]     stats_valid;
  slot_stats_t    stats [8];
  logic           record_valid, record_ready;
  status_record_t record;

  scheduler dut (.*);

  //============================================================================
  // Control outputs must be known from the first cycle after reset
  //============================================================================

  int passed = 0, failed = 0;
  logic checking = 1'b0;

  always @(posedge clk)
    if (checking) begin
      if ((^{grant_ready, slot_start, current_slot, slot_cycle, frame_tick, frame_tick_gray,
             job_valid, setup_valid, pass_waiting, frame_valid, class_valid, record_valid, slots_coding}) === 1'bx) begin
        failed++;
        if (failed < 10) $display("%0t: unknown control output", $time);
      end else
        passed++;
    end

  initial begin
    table_valid    = 1'b0;
    table_last     = 1'b0;
    tables_loading = 1'b0;
    table_id       = '0;
    table_addr     = '0;
    table_data     = '0;
    grant_valid    = 1'b0;
    grant_item     = '0;
    read_budget    = 16'd20937;
    resume_slot    = 16'd100;
    if ($test$plusargs("unknown_resume")) resume_slot = 16'bx;
    epoch          = 4'd1;
    ctl_trained    = 4'hF;
    ctl_crc_error  = 1'b0;
    job_ready      = 4'hF;
    class_ready    = 1'b1;
    record_ready   = 1'b1;
    stats_valid    = '0;
    for (int h = 0; h < 8; h++) stats[h] = '0;

    repeat (5) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    checking <= 1'b1;
    repeat (20) @(posedge clk);

    // symbol lengths only, the last word ends the load
    tables_loading <= 1'b1;
    for (int s = 0; s < 14; s++) begin
      @(posedge clk);
      table_valid <= 1'b1;
      table_id    <= TABLE_SYMBOL_TIME;
      table_addr  <= 12'(s);
      table_data  <= s == 0 ? 32'd4344 : (s == 4 || s == 8 || s == 12) ? 32'd4282 : 32'd4281;
      table_last  <= s == 13;
    end
    @(posedge clk);
    table_valid    <= 1'b0;
    table_last     <= 1'b0;
    tables_loading <= 1'b0;

    // the end mark of an empty slot passes through admission
    wait (slot_start);
    @(posedge clk);
    grant_valid <= 1'b1;
    grant_item  <= {1'b1, current_slot + 16'd1, 256'd0};
    do @(posedge clk); while (!grant_ready);
    grant_valid <= 1'b0;
    repeat (2000) @(posedge clk);

    if (passed == 0) failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
