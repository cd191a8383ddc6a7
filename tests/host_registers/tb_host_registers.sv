//------------------------------------------------------------------------------
// tb_host_registers.sv : register file and counters across a reset
//------------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_host_registers;
  import ulsch_pkg::*;
  import host_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic                write;
  logic [15:0]         write_address, read_address;
  logic [31:0]         write_data, read_data;
  logic [COUNTERS-1:0] count_event;
  logic [4:0]          records_sent;
  logic [5:0]          dropped_step, stored_step;
  logic [3:0]          fault_set;
  logic                output_enable, ctl_reset, dp_reset, system_reset;
  logic [15:0]         read_budget;
  logic [47:0]         mac_address;
  logic [3:0]          lane_hold;

  host_registers dut (
    .clk, .rst,
    .write, .write_address, .write_data, .read_address, .read_data,
    .ref_present (1'b0), .ref_locked (1'b0), .dp_running (1'b0), .ctl_locked (1'b0), .ctl_trained (4'd0),
    .ctl_aligned (1'b0), .tables_valid (1'b0), .table_busy (1'b0), .host_slot (16'd0), .resume_slot (16'd0),
    .epoch (4'd0), .ctl_lane_state ('0), .table_result (1'b0), .table_failed (4'd0),
    .fault_set, .count_event, .records_sent, .dropped_step, .stored_step,
    .output_enable, .ctl_reset, .dp_reset, .system_reset, .read_budget, .mac_address, .lane_hold
  );

  //============================================================================
  // Checks
  //============================================================================

  int passed = 0;
  int failed = 0;

  task automatic check(input bit good, input string text);
    if (good) passed++;
    else begin
      failed++;
      $display("FAIL %s", text);
    end
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] value);
    @(negedge clk);
    write         = 1'b1;
    write_address = address;
    write_data    = value;
    @(negedge clk);
    write = 1'b0;
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] value);
    @(negedge clk);
    read_address = address;
    repeat (3) @(negedge clk);
    value = read_data;
  endtask

  task automatic events(input int count);
    repeat (count) begin
      @(negedge clk);
      count_event  = '1;
      records_sent = 5'd3;
      dropped_step = 6'd2;
      stored_step  = 6'd1;
      fault_set    = 4'b1000;
      @(negedge clk);
      count_event  = '0;
      records_sent = '0;
      dropped_step = '0;
      stored_step  = '0;
      fault_set    = '0;
      repeat (4) @(negedge clk);
    end
  endtask

  //============================================================================
  // Sequence
  //============================================================================

  logic [31:0] value;

  initial begin
    write = 1'b0; write_address = '0; write_data = '0; read_address = '0;
    count_event = '0; records_sent = '0; dropped_step = '0; stored_step = '0; fault_set = '0;

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (40) @(negedge clk);

    // Counts and settings away from their defaults
    events(5);
    register_write(REG_READ_BUDGET, 32'd1000);
    register_write(REG_MAC_LO, 32'hCDEF0123);
    register_write(REG_LANE_HOLD, 32'h5);
    register_write(REG_CONTROL, 32'h1);
    repeat (40) @(negedge clk);
    for (int c = 0; c < COUNTERS; c++) begin
      register_read(REG_COUNTER_FIRST + 16'(c), value);
      check(value != 0, $sformatf("counter %0d did not count before the reset", c));
    end

    // Reset of the register file alone
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    repeat (64) @(negedge clk);

    for (int c = 0; c < COUNTERS; c++) begin
      register_read(REG_COUNTER_FIRST + 16'(c), value);
      check(value == 0, $sformatf("counter at %04x reads %0d after the reset, expected 0",
                                  REG_COUNTER_FIRST + 16'(c), value));
    end
    register_read(REG_READ_BUDGET, value);
    check(value == READ_BUDGET_INIT, $sformatf("READ_BUDGET reads %0d after the reset", value));
    register_read(REG_MAC_LO, value);
    check(value == DEFAULT_MAC[31:0], $sformatf("MAC_LO reads %08x after the reset", value));
    register_read(REG_LANE_HOLD, value);
    check(value == 0, $sformatf("LANE_HOLD reads %0d after the reset", value));
    register_read(REG_CONTROL, value);
    check(value == 0, $sformatf("CONTROL reads %0d after the reset", value));
    register_read(REG_FAULT, value);
    check(value == 0, $sformatf("FAULT reads %0d after the reset", value));

    // Counting resumes from zero
    events(2);
    repeat (40) @(negedge clk);
    register_read(REG_COUNTER_FIRST, value);
    check(value == 2, $sformatf("RX_FRAMES reads %0d after two events, expected 2", value));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
