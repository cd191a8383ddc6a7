//------------------------------------------------------------------------------
// lane_reset_tb.sv : four-state check of the lane's outputs after reset
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module lane_reset_tb
  import ulsch_pkg::*;
;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             table_valid = 1'b0;
  logic [3:0]       table_id = '0;
  logic [11:0]      table_addr = '0;
  logic [31:0]      table_data = '0;
  logic             job_valid = 1'b0;
  lane_job_t        job = '0;
  logic             job_ready;
  logic             read_request_valid;
  logic [23:0]      read_request_address;
  logic             read_request_ready = 1'b0;
  logic             read_data_valid = 1'b0;
  logic [31:0]      read_data = '0;
  logic             read_data_last = 1'b0;
  logic             lane_hold = 1'b0;
  logic             read_urgent;
  logic [1:0]       ring_valid;
  logic [1:0][31:0] ring_data;
  logic [1:0][5:0]  ring_count;
  logic [1:0]       ring_ready = '0;

  lane dut (.*);

  always #4 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int unknown = 0;

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    // A planted fault drives one ring valid unknown.
    if ($test$plusargs("plant"))
      force dut.ring_valid[1] = 1'bx;
    // An unknown bit makes the reduction unknown.
    repeat (200) begin
      @(negedge clk);
      if ((^{job_ready, read_request_valid, ring_valid}) === 1'bx)
        unknown++;
    end
    if (unknown == 0)
      passed++;
    else begin
      failed++;
      $display("FAIL control outputs unknown in %0d of 200 cycles after reset", unknown);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
