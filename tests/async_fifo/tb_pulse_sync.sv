//------------------------------------------------------------------------------
// tb_pulse_sync.sv : event crossing under one-sided resets and clock stops
//------------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_pulse_sync #(
  parameter real SOURCE_HALF = 5.0,
  parameter real DEST_HALF   = 4.17
);

  //============================================================================
  // Clocks and resets
  //============================================================================

  logic source_clk = 1'b0, dest_clk = 1'b0;
  logic source_stop = 1'b0;
  logic source_reset_request = 1'b0, dest_reset_request = 1'b0;
  logic source_rst, dest_rst;

  initial forever #(SOURCE_HALF) source_clk = !source_clk && !source_stop;
  initial forever #(DEST_HALF) dest_clk = !dest_clk;

  reset_sync source_reset (.clk(source_clk), .rst_in(source_reset_request), .rst_out(source_rst));
  reset_sync dest_reset   (.clk(dest_clk),   .rst_in(dest_reset_request),   .rst_out(dest_rst));

  //============================================================================
  // Device
  //============================================================================

  logic source_pulse = 1'b0;
  logic dest_pulse;

  pulse_sync dut (
    .source_clk, .source_pulse,
    .dest_clk, .dest_rst, .dest_pulse
  );

  //============================================================================
  // Counts and checks
  //============================================================================

  int sent = 0, seen = 0, passed = 0, failed = 0;

  always @(posedge dest_clk)
    if (dest_pulse === 1'b1) seen++;
    else if (dest_pulse !== 1'b0) begin
      failed++;
      $display("FAIL  %0t  dest_pulse unknown", $time);
    end

  task automatic check_counts(input string label);
    if (seen == sent) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("FAIL  %0t  %s: %0d events sent, %0d seen", $time, label, sent, seen);
      seen = sent;
    end
  endtask

  //============================================================================
  // Steps
  //============================================================================

  real slow_period;

  task automatic settle();
    #(8 * slow_period);
  endtask

  // Events are sent only while both sides are out of reset, each a single
  // source cycle long and five destination cycles after the one before.
  task automatic send_events(input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge source_clk);
      source_pulse <= 1'b1;
      @(posedge source_clk);
      source_pulse <= 1'b0;
      sent++;
      #(10 * DEST_HALF);
    end
  endtask

  task automatic source_reset_alone(input bit stop_clock);
    source_reset_request = 1'b1;
    #(($urandom % 20 + 2) * SOURCE_HALF);
    if (stop_clock) begin
      source_stop = 1'b1;
      #(($urandom % 100 + 10) * slow_period);
      source_stop = 1'b0;
    end
    #(($urandom % 20 + 2) * SOURCE_HALF);
    source_reset_request = 1'b0;
  endtask

  task automatic dest_reset_alone();
    dest_reset_request = 1'b1;
    #(($urandom % 20 + 4) * 2 * DEST_HALF);
    dest_reset_request = 1'b0;
  endtask

  //============================================================================
  // Sequence
  //============================================================================

  initial begin
    slow_period = 2 * (SOURCE_HALF > DEST_HALF ? SOURCE_HALF : DEST_HALF);
    source_reset_request = 1'b1;
    dest_reset_request   = 1'b1;
    #(10 * slow_period);
    source_reset_request = 1'b0;
    dest_reset_request   = 1'b0;
    settle();
    check_counts("after power-up");

    // Odd and even event counts before each kind of one-sided reset
    for (int round = 0; round < 400; round++) begin
      send_events($urandom % 4 + (round % 2));
      settle();
      check_counts("events");
      case (round % 4)
        0: source_reset_alone(1'b0);
        1: source_reset_alone(1'b1);
        2: dest_reset_alone();
        default: begin
          source_stop = 1'b1;
          #(($urandom % 50 + 5) * slow_period);
          source_stop = 1'b0;
        end
      endcase
      settle();
      settle();
      check_counts(round % 4 == 0 ? "source reset" : round % 4 == 1 ? "source reset with clock stop" :
                   round % 4 == 2 ? "destination reset" : "source clock stop");
    end

    $display("%0d events sent", sent);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
