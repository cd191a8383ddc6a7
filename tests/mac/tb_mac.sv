//------------------------------------------------------------------------------
// tb_mac.sv : RGMII receive and transmit MAC, frame checks and filter
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_mac
  import host_pkg::*;
;

  //============================================================================
  // Clocks, resets, design
  //============================================================================

  logic clk_rx = 1'b0, clk_sys = 1'b0, clk_gtx = 1'b0;
  logic rst_rx = 1'b0, rst_sys = 1'b0, rst_gtx = 1'b0;
  logic rx_clock_on = 1'b1;

  always #4.000 clk_rx  = rx_clock_on ? ~clk_rx : 1'b0;
  always #5.000 clk_sys = ~clk_sys;
  always #4.010 clk_gtx = ~clk_gtx;

  initial begin
    #1 rst_rx = 1'b1; rst_sys = 1'b1; rst_gtx = 1'b1;
    #100 rst_rx = 1'b0; rst_sys = 1'b0; rst_gtx = 1'b0;
  end

  logic [3:0]  rx_data_rise = '0, rx_data_fall = '0;
  logic        rx_ctl_rise = 1'b0, rx_ctl_fall = 1'b0;
  logic        word_valid, word_end, word_ready;
  logic [31:0] word_data;
  logic        fifo_valid, fifo_ready, fifo_running;
  logic [32:0] fifo_data;
  logic [47:0] mac_address = DEFAULT_MAC;
  logic        port_open = 1'b1;
  logic        frame_valid, frame_take, frame_done;
  logic [8:0]  frame_words, read_index;
  logic [31:0] read_data;
  logic        rx_accepted, rx_fcs_error, rx_dropped, rx_overflow;

  rgmii_rx receiver (
    .clk (clk_rx), .rst (rst_rx), .rx_data_rise, .rx_data_fall, .rx_ctl_rise, .rx_ctl_fall,
    .word_valid, .word_end, .word_data, .word_ready
  );

  async_fifo #(.WIDTH(33), .DEPTH_LOG2(4)) fifo (
    .write_clk (clk_rx), .write_rst (rst_rx), .write_clear (1'b0),
    .write_valid (word_valid), .write_data ({word_end, word_data}), .write_ready (word_ready),
    .write_running (),
    .read_clk (clk_sys), .read_rst (rst_sys), .read_clear (1'b0),
    .read_valid (fifo_valid), .read_data (fifo_data), .read_ready (fifo_ready), .read_running (fifo_running)
  );

  host_receive receive (
    .clk (clk_sys), .rst (rst_sys),
    .word_valid (fifo_valid), .word_end (fifo_data[32]), .word_data (fifo_data[31:0]), .word_ready (fifo_ready),
    .link_up (fifo_running), .mac_address, .port_open,
    .frame_valid, .frame_take, .frame_done, .frame_words,
    .read_index, .read_data,
    .rx_accepted, .rx_fcs_error, .rx_dropped, .rx_overflow
  );

  logic        tx_valid = 1'b0, tx_last = 1'b0, tx_ready;
  logic [31:0] tx_word = '0;
  logic [3:0]  tx_data_rise, tx_data_fall;
  logic        tx_ctl_rise, tx_ctl_fall, underrun;
  logic        tx_hold = 1'b0, tx_held;

  rgmii_tx transmitter (
    .clk (clk_gtx), .rst (rst_gtx),
    .word_valid (tx_valid), .word_last (tx_last), .word_data (tx_word), .word_ready (tx_ready),
    .tx_data_rise, .tx_data_fall, .tx_ctl_rise, .tx_ctl_fall,
    .hold (tx_hold), .held (tx_held), .underrun
  );

  //============================================================================
  // Checks
  //============================================================================

  int unsigned passed = 0, failed = 0;

  task automatic check(input bit condition, input string text);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 30) $display("FAIL %s (%0t)", text, $time);
    end
  endtask

  typedef byte unsigned bytes_t [$];

  //============================================================================
  // Receive: verdict events and frame content
  //============================================================================

  int     accepted = 0, fcs_errors = 0, dropped = 0, overflows = 0;
  bytes_t expected_frames [$];
  bit     hold_frames = 1'b0;

  always @(posedge clk_sys) begin
    if (rx_accepted)  accepted++;
    if (rx_fcs_error) fcs_errors++;
    if (rx_dropped)   dropped++;
    if (rx_overflow)  overflows++;
  end

  // Frame reader: takes each accepted frame, compares it and frees its
  // words. Word 0 holds the byte count ahead of the destination address.
  initial begin
    frame_take  = 1'b0;
    frame_done  = 1'b0;
    frame_words = '0;
    read_index  = '0;
    forever begin
      @(posedge clk_sys);
      #0.1;
      if (frame_valid && !hold_frames) begin
        bytes_t expected;
        int     words, length;
        frame_take = 1'b1;
        @(posedge clk_sys);
        #0.1 frame_take = 1'b0;
        length = -1;
        if (expected_frames.size() == 0) check(1'b0, "accepted frame was expected");
        else begin
          expected = expected_frames.pop_front();
          // one index a cycle, its data two clock edges later
          words = (expected.size() + 2 + 3) / 4;
          for (int w = 0; w < words + 1; w++) begin
            if (w < words) read_index = 9'(w);
            @(posedge clk_sys);
            #0.1;
            if (w >= 1) begin
              logic [31:0] want;
              for (int b = 0; b < 4; b++) begin
                int index;
                index = 4 * (w - 1) + b - 2;
                want = {want[23:0], (index >= 0 && index < expected.size()) ? expected[index] : 8'h00};
              end
              if (w == 1) begin
                length = int'(read_data[26:16]);
                want[26:16] = 11'(expected.size());
              end
              check(read_data == want, $sformatf("frame word %0d %h, sent %h", w - 1, read_data, want));
            end
          end
          check(length == expected.size(), $sformatf("frame length %0d, sent %0d", length, expected.size()));
          if ($test$plusargs("verbose")) $display("read frame of %0d bytes at %0t", length, $time);
        end
        frame_done  = 1'b1;
        frame_words = 9'((length + 5) / 4);
        @(posedge clk_sys);
        #0.1 frame_done = 1'b0;
      end
    end
  end

  // The first bytes of a frame, or all of it when bytes is negative
  task automatic send_part(input bytes_t frame, input bit error_at_end, input int preamble, input int bytes);
    @(posedge clk_rx);
    for (int i = 0; i < preamble; i++) begin
      {rx_data_fall, rx_data_rise} <= i == preamble - 1 ? 8'hD5 : 8'h55;
      rx_ctl_rise <= 1'b1;
      rx_ctl_fall <= 1'b1;
      @(posedge clk_rx);
    end
    foreach (frame[i]) begin
      if (bytes >= 0 && i >= bytes) break;
      {rx_data_fall, rx_data_rise} <= frame[i];
      rx_ctl_rise <= 1'b1;
      rx_ctl_fall <= !(error_at_end && i == frame.size() - 1);
      @(posedge clk_rx);
    end
    rx_ctl_rise <= 1'b0;
    rx_ctl_fall <= 1'b0;
    {rx_data_fall, rx_data_rise} <= 8'h00;
    if (bytes < 0) repeat (12) @(posedge clk_rx);
  endtask

  task automatic send_frame(input bytes_t frame, input bit error_at_end, input int preamble);
    send_part(frame, error_at_end, preamble, -1);
  endtask

  // Receive clock stopped for 3 us, with the receive reset from 1 us on, as
  // the clock monitor asserts it
  task automatic stop_receive_clock();
    @(negedge clk_rx) rx_clock_on = 1'b0;
    #1050ns rst_rx = 1'b1;
    #1950ns rx_clock_on = 1'b1;
    #100ns;
    @(posedge clk_rx) rst_rx <= 1'b0;
    repeat (12) @(posedge clk_rx);
  endtask

  //============================================================================
  // Transmit: preamble, content, padding, FCS and gap at the pins
  //============================================================================

  bytes_t wire_expected [$];
  bytes_t seen;
  bit     sending = 1'b0;
  int     gap = 100, frames_out = 0, held_on_wire = 0;

  always @(posedge clk_gtx) begin
    check(!underrun, "no transmit underrun");
    if (tx_held && (sending || tx_ctl_rise)) held_on_wire++;
    if (tx_ctl_rise) begin
      if (!sending) check(gap >= 12, $sformatf("gap of %0d bytes", gap));
      check(tx_ctl_fall == 1'b1, "no transmit error");
      sending = 1'b1;
      seen.push_back({tx_data_fall, tx_data_rise});
    end else begin
      if (sending) begin
        bytes_t want;
        bit     preamble_ok;
        frames_out++;
        preamble_ok = seen.size() > 8;
        for (int i = 0; i < 7 && preamble_ok; i++) preamble_ok = seen[i] == 8'h55;
        check(preamble_ok && seen[7] == 8'hD5, "preamble and start of frame");
        if (wire_expected.size() == 0) check(1'b0, "transmitted frame was expected");
        else begin
          want = wire_expected.pop_front();
          check(seen.size() == want.size() + 8, $sformatf("frame of %0d bytes, expected %0d", seen.size() - 8,
                                                          want.size()));
          for (int i = 0; i < want.size() && i + 8 < seen.size(); i++)
            check(seen[i + 8] == want[i], $sformatf("byte %0d %h, expected %h", i, seen[i + 8], want[i]));
        end
        seen.delete();
        gap = 0;
      end
      gap++;
      sending = 1'b0;
    end
  end

  task automatic transmit(input logic [31:0] words [$]);
    foreach (words[i]) begin
      @(negedge clk_gtx);
      tx_valid = 1'b1;
      tx_word  = words[i];
      tx_last  = i == words.size() - 1;
      do @(posedge clk_gtx); while (!tx_ready);
      #0.1 tx_valid = 1'b0;
    end
  endtask

  //============================================================================
  // Vectors
  //============================================================================

  initial begin
    string path, kind;
    int    file, code, error_flag, n, value;
    int    expect_accepted, expect_fcs, expect_dropped;
    bytes_t frame, good_frame, longest_frame;
    logic [31:0] hold_words [$];
    bytes_t      hold_bytes;

    if (!$value$plusargs("vectors=%s", path) || (file = $fopen(path, "r")) == 0) begin
      $display("FAIL no vectors");
      $display("0 passed, 1 failed");
      $finish;
    end
    expect_accepted = 0;
    expect_fcs      = 0;
    expect_dropped  = 0;
    wait (rst_sys);
    wait (!rst_sys);
    repeat (20) @(posedge clk_sys);

    while ($fscanf(file, "%s", kind) == 1) begin
      case (kind)
        "rx": begin
          void'($fscanf(file, "%d %d %d", code, error_flag, n));
          frame.delete();
          for (int i = 0; i < n; i++) begin
            void'($fscanf(file, "%h", value));
            frame.push_back(8'(value));
          end
          if (error_flag) code = 1;
          case (code)
            0: begin
              expect_accepted++;
              expected_frames.push_back(frame);
              good_frame = frame;
            end
            1: expect_fcs++;
            default: expect_dropped++;
          endcase
          send_frame(frame, error_flag != 0, 8);
        end
        "mac": begin
          logic [47:0] address;
          void'($fscanf(file, "%h", address));
          repeat (200) @(posedge clk_sys);
          mac_address = address;
        end
        "tx": begin
          logic [31:0] words [$];
          bytes_t      line_bytes;
          words.delete();
          line_bytes.delete();
          void'($fscanf(file, "%d", n));
          for (int i = 0; i < n; i++) begin
            void'($fscanf(file, "%h", value));
            words.push_back(value);
          end
          void'($fscanf(file, "%d", n));
          for (int i = 0; i < n; i++) begin
            void'($fscanf(file, "%h", value));
            line_bytes.push_back(8'(value));
          end
          wire_expected.push_back(line_bytes);
          transmit(words);
          if (words.size() > hold_words.size()) begin
            hold_words = words;
            hold_bytes = line_bytes;
          end
        end
        default: check(1'b0, {"unknown vector ", kind});
      endcase
    end

    // Frames that start while the port is closed leave no trace, even when
    // it opens during one of them.
    repeat (3000) @(posedge clk_sys);
    begin
      int seen_before;
      seen_before = accepted + fcs_errors + dropped + overflows;
      port_open = 1'b0;
      send_frame(good_frame, 1'b0, 8);
      send_frame(good_frame, 1'b1, 8);
      send_part(good_frame, 1'b0, 8, 40);
      fork
        send_frame(good_frame, 1'b0, 8);
        begin
          repeat (30) @(posedge clk_rx);
          port_open = 1'b1;
        end
      join
      repeat (500) @(posedge clk_sys);
      check(accepted + fcs_errors + dropped + overflows == seen_before,
            $sformatf("%0d verdicts on frames started while the port was closed", accepted + fcs_errors + dropped
                      + overflows - seen_before));
    end
    expect_accepted++;
    expected_frames.push_back(good_frame);
    send_frame(good_frame, 1'b0, 8);

    // A frame cut by a receive clock stop is lost, and the next ones are
    // taken whole, also after a stop between frames.
    send_part(good_frame, 1'b0, 8, 50);
    stop_receive_clock();
    repeat (2) begin
      expect_accepted++;
      expected_frames.push_back(good_frame);
      send_frame(good_frame, 1'b0, 8);
    end
    stop_receive_clock();
    expect_accepted++;
    expected_frames.push_back(good_frame);
    send_frame(good_frame, 1'b0, 8);

    // A hold raised inside a frame lets that frame finish whole, and the
    // transmitter reports itself held only after it. No frame starts until
    // the hold falls.
    begin
      int frames_before;
      while (sending || wire_expected.size() != 0) @(posedge clk_gtx);
      frames_before = frames_out;
      wire_expected.push_back(hold_bytes);
      fork
        transmit(hold_words);
        begin
          wait (sending);
          repeat (20) @(posedge clk_gtx);
          @(negedge clk_gtx) tx_hold = 1'b1;
        end
      join
      repeat (2000) @(posedge clk_gtx) if (tx_held) break;
      check(tx_held && frames_out == frames_before + 1, "transmitter held after the frame on the wire left whole");
      wire_expected.push_back(hold_bytes);
      fork
        transmit(hold_words);
      join_none
      repeat (3000) @(posedge clk_gtx);
      check(frames_out == frames_before + 1 && !sending && tx_held, "no frame starts while the hold is high");
      @(negedge clk_gtx) tx_hold = 1'b0;
      wait fork;
      repeat (2000) @(posedge clk_gtx);
      check(frames_out == frames_before + 2 && !tx_held, "the waiting frame leaves once the hold falls");
      check(held_on_wire == 0, $sformatf("held reported on %0d cycles with a frame on the wire", held_on_wire));
    end

    // A shorter preamble is accepted.
    expect_accepted++;
    expected_frames.push_back(good_frame);
    send_frame(good_frame, 1'b0, 3);

    // With the reader held, two frames of the largest size leave no room
    // for a third.
    begin
      logic [31:0] crc;
      longest_frame.delete();
      for (int i = 0; i < MAX_FRAME - 4; i++) longest_frame.push_back(i < 14 ? good_frame[i] : 8'(i));
      crc = '1;
      foreach (longest_frame[i]) crc = crc32_byte(crc, longest_frame[i]);
      crc = ~crc;
      for (int i = 0; i < 4; i++) longest_frame.push_back(crc[8*i +: 8]);
    end
    repeat (3000) @(posedge clk_sys);
    hold_frames = 1'b1;
    for (int k = 0; k < 3; k++) send_frame(longest_frame, 1'b0, 8);
    repeat (500) @(posedge clk_sys);
    check(overflows == 1, $sformatf("%0d overflow with the ring full, expected 1", overflows));
    overflows = 0;
    expect_accepted += 2;
    expected_frames.push_back(longest_frame);
    expected_frames.push_back(longest_frame);
    hold_frames = 1'b0;
    repeat (3000) @(posedge clk_sys);

    // Short frames at the shortest gap while the reader is held for a while
    hold_frames = 1'b1;
    for (int k = 0; k < 20; k++) begin
      expect_accepted++;
      expected_frames.push_back(good_frame);
      send_frame(good_frame, 1'b0, 8);
    end
    hold_frames = 1'b0;
    repeat (6000) @(posedge clk_sys);
    check(accepted == expect_accepted, $sformatf("%0d frames accepted, expected %0d", accepted, expect_accepted));
    check(fcs_errors == expect_fcs, $sformatf("%0d FCS errors, expected %0d", fcs_errors, expect_fcs));
    check(dropped == expect_dropped, $sformatf("%0d frames dropped, expected %0d", dropped, expect_dropped));
    check(expected_frames.size() == 0, "every accepted frame was read");
    check(wire_expected.size() == 0, "every transmitted frame was seen");
    check(overflows == 0, "no overflow while the reader keeps up");
    $display("receive: %0d accepted, %0d FCS errors, %0d dropped; transmit: %0d frames", accepted, fcs_errors,
             dropped, frames_out);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
