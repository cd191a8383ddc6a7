//------------------------------------------------------------------------------
// tb_models.sv : testbench of the primitive models
//------------------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_models;

  integer passed = 0;
  integer failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  //============================================================================
  // PLL, 25 MHz to 100 and 125 MHz
  //============================================================================

  reg  reference = 1'b0;
  reg  reference_on = 1'b1;
  wire pll_op, pll_os, pll_lock;

  always #20000 if (reference_on) reference = !reference;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(4), .CLKOP_DIV(5), .CLKOS_DIV(4), .CLKOS_ENABLE("ENABLED")
  ) pll (
    .CLKI(reference), .CLKFB(pll_op), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_op), .CLKOS(pll_os), .CLKOS2(), .CLKOS3(), .LOCK(pll_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  integer op_edges = 0, os_edges = 0;
  always @(posedge pll_op) op_edges++;
  always @(posedge pll_os) os_edges++;

  task automatic test_pll;
    integer op_start, os_start;
    wait (pll_lock === 1'b1);
    check($realtime < 4_000_000, "pll locks within 100 reference cycles");
    op_start = op_edges;
    os_start = os_edges;
    #1_000_000;
    check(op_edges - op_start >= 99 && op_edges - op_start <= 101, "pll CLKOP 100 MHz");
    check(os_edges - os_start >= 124 && os_edges - os_start <= 126, "pll CLKOS 125 MHz");
    reference_on = 1'b0;
    #200_000;
    check(pll_lock === 1'b0, "pll drops lock without reference");
    op_start = op_edges;
    #100_000;
    check(op_edges - op_start >= 9, "pll output runs on without reference");
    reference_on = 1'b1;
    wait (pll_lock === 1'b1);
    check(1'b1, "pll locks again");
  endtask

  //============================================================================
  // Edge clock, gate and divider
  //============================================================================

  reg  eclk_in = 1'b0;
  reg  stop = 1'b0;
  reg  divider_reset = 1'b1;
  reg  align = 1'b0;
  wire eclk, sclk;

  always #2083 eclk_in = !eclk_in;

  ECLKSYNCB gate (.ECLKI(eclk_in), .STOP(stop), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(sclk));

  realtime last_eclk_rise = 0;
  realtime shortest_high = 1e9;
  always @(posedge eclk) last_eclk_rise = $realtime;
  always @(negedge eclk) if ($realtime - last_eclk_rise < shortest_high) shortest_high = $realtime - last_eclk_rise;

  task automatic test_gate;
    integer edges_before;
    realtime stopped_at;
    #10_000;
    stop = 1'b1;
    #20_000;
    edges_before = 0;
    stopped_at = last_eclk_rise;
    #50_000;
    check(last_eclk_rise == stopped_at, "ECLKSYNCB stops the clock");
    check(eclk === 1'b0, "ECLKSYNCB stops low");
    stop = 1'b0;
    #1000;
    stop = 1'b1;
    #1500;
    stop = 1'b0;
    #50_000;
    check(last_eclk_rise > stopped_at, "ECLKSYNCB restarts");
    check(shortest_high > 2000, "ECLKSYNCB gives no runt pulse");
    divider_reset = 1'b0;
  endtask

  //============================================================================
  // x2 gearbox loopback through an input delay
  //============================================================================

  reg  [3:0]   send_word = 4'h0;
  reg  [255:0] sent_bits = '0;
  reg  [255:0] received_bits = '0;
  reg          gear_reset = 1'b1;
  wire         line, line_delayed;
  wire [3:0]   received;
  reg          delay_load = 1'b1, delay_move = 1'b0, delay_direction = 1'b0;
  wire         delay_limit;

  // Both streams are kept in time order, newest bit at bit 0.
  always @(posedge sclk) begin
    send_word     <= $urandom;
    sent_bits     <= {sent_bits[251:0], send_word[0], send_word[1], send_word[2], send_word[3]};
    received_bits <= {received_bits[251:0], received[0], received[1], received[2], received[3]};
  end

  ODDRX2F transmit (.SCLK(sclk), .ECLK(eclk), .RST(gear_reset),
                    .D3(send_word[3]), .D2(send_word[2]), .D1(send_word[1]), .D0(send_word[0]), .Q(line));

  DELAYF #(.DEL_VALUE(40)) line_delay (.A(line), .LOADN(delay_load), .MOVE(delay_move),
                                       .DIRECTION(delay_direction), .Z(line_delayed), .CFLAG(delay_limit));

  IDDRX2F receive (.D(line_delayed), .SCLK(sclk), .ECLK(eclk), .RST(gear_reset), .ALIGNWD(align),
                   .Q3(received[3]), .Q2(received[2]), .Q1(received[1]), .Q0(received[0]));

  function automatic integer stream_delay;
    integer delay;
    stream_delay = -1;
    for (delay = 0; delay < 32; delay++)
      if (stream_delay < 0 && received_bits[127:0] === sent_bits[delay +: 128]) stream_delay = delay;
  endfunction

  task automatic test_gearbox;
    integer first_delay, slipped_delay;
    gear_reset = 1'b0;
    repeat (100) @(posedge sclk);
    #1;
    first_delay = stream_delay();
    check(first_delay >= 0 && first_delay % 4 == 1, "x2 loopback bit order, one bit held by the delay");
    @(posedge sclk);
    align <= 1'b1;
    @(posedge sclk);
    align <= 1'b0;
    repeat (100) @(posedge sclk);
    #1;
    slipped_delay = stream_delay();
    check(first_delay >= 0 && slipped_delay == first_delay + 1, "IDDRX2F ALIGNWD slips one bit");
  endtask

  //============================================================================
  // Input delay steps
  //============================================================================

  task automatic pulse_move(input bit direction);
    delay_direction = direction;
    #100 delay_move = 1'b1;
    #100 delay_move = 1'b0;
  endtask

  task automatic test_delay;
    realtime rise_in, rise_out;
    repeat (3) pulse_move(1'b0);
    @(posedge line); rise_in = $realtime;
    @(posedge line_delayed); rise_out = $realtime;
    check(rise_out - rise_in == 43 * 25, "DELAYF steps up");
    repeat (200) pulse_move(1'b0);
    check(delay_limit === 1'b1, "DELAYF holds at 127 with CFLAG");
    delay_load = 1'b0;
    #100 delay_load = 1'b1;
    repeat (50) pulse_move(1'b1);
    check(delay_limit === 1'b1 && line_delay.tap == 0, "DELAYF load and hold at 0");
  endtask

  //============================================================================
  // x1 DDR loopback, output and input cell registers, bidirectional buffer
  //============================================================================

  reg  clk125 = 1'b0;
  always #4000 clk125 = !clk125;

  reg  [1:0] pair_out = 2'b00;
  reg  [1:0] pair_sent [0:3];
  wire       ddr_line, forwarded;
  wire       rise_bit, fall_bit;

  always @(posedge clk125) begin
    pair_out     <= $urandom;
    pair_sent[0] <= pair_out;
    pair_sent[1] <= pair_sent[0];
    pair_sent[2] <= pair_sent[1];
    pair_sent[3] <= pair_sent[2];
  end

  ODDRX1F ddr_out (.SCLK(clk125), .RST(1'b0), .D0(pair_out[0]), .D1(pair_out[1]), .Q(ddr_line));
  ODDRX1F clock_out (.SCLK(clk125), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(forwarded));
  wire receive_clock;
  assign #2000 receive_clock = clk125;
  IDDRX1F ddr_in (.D(ddr_line), .SCLK(receive_clock), .RST(1'b0), .Q0(rise_bit), .Q1(fall_bit));

  reg  cell_d = 1'b0, cell_t = 1'b1;
  wire cell_q, cell_t_q, pad_in, input_q;
  wire pad;
  reg  pad_drive = 1'bz;
  assign pad = pad_drive;

  OFS1P3DX out_cell (.D(cell_d), .SP(1'b1), .SCLK(clk125), .CD(1'b0), .Q(cell_q));
  OFS1P3DX enable_cell (.D(cell_t), .SP(1'b1), .SCLK(clk125), .CD(1'b0), .Q(cell_t_q));
  BB pad_buffer (.I(cell_q), .T(cell_t_q), .O(pad_in), .B(pad));
  IFS1P3DX in_cell (.D(pad_in), .SP(1'b1), .SCLK(clk125), .CD(1'b0), .Q(input_q));

  wire preset_q;
  OFS1P3BX preset_cell (.D(cell_d), .SP(1'b1), .SCLK(clk125), .PD(1'b0), .Q(preset_q));
  initial #1 check(preset_q === 1'b1, "OFS1P3BX starts set");

  task automatic test_x1;
    integer hits, misses;
    hits = 0;
    misses = 0;
    repeat (10) @(posedge clk125);
    repeat (50) begin
      @(posedge clk125);
      #2100;
      if ({fall_bit, rise_bit} === pair_sent[2]) hits++;
      else misses++;
    end
    check(misses == 0 && hits == 50, "x1 loopback, two cycles");
    @(posedge clk125);
    #2000 check(forwarded === 1'b1, "forwarded clock high in first half");
    #4000 check(forwarded === 1'b0, "forwarded clock low in second half");
    @(negedge clk125);
    cell_d = 1'b1;
    cell_t = 1'b0;
    @(posedge clk125);
    #100 check(pad === 1'b1, "BB drives when T is low");
    @(posedge clk125);
    #100 check(input_q === 1'b1, "IFS1P3DX samples the pad");
    check(preset_q === 1'b1, "OFS1P3BX follows D");
    @(negedge clk125);
    cell_t = 1'b1;
    pad_drive = 1'b0;
    @(posedge clk125);
    @(posedge clk125);
    #100 check(input_q === 1'b0 && pad_in === 1'b0, "BB releases when T is high");
  endtask

  //============================================================================
  // Sequence
  //============================================================================

  //============================================================================
  // Global buffer
  //============================================================================

  reg  dcca_in = 1'b0, dcca_ce = 1'b1;
  wire dcca_out;

  DCCA dcca (.CLKI(dcca_in), .CE(dcca_ce), .CLKO(dcca_out));

  task automatic test_dcca;
    dcca_in = 1'b1;
    #10;
    check(dcca_out === 1'b1, "DCCA passes a high input");
    dcca_in = 1'b0;
    #10;
    check(dcca_out === 1'b0, "DCCA passes a low input");
    dcca_ce = 1'b0;
    dcca_in = 1'b1;
    #10;
    check(dcca_out === 1'b0, "DCCA holds low without CE");
  endtask

  initial begin
    fork
      test_dcca;
      test_pll;
      begin
        test_gate;
        test_gearbox;
        test_delay;
      end
      test_x1;
    join
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "model checks failed");
    $finish;
  end

  initial begin
    #50_000_000;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
