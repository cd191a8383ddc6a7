//------------------------------------------------------------------------------
// tb_ctl_receiver.sv : control-link receiver with a downlink-card model
//------------------------------------------------------------------------------
`timescale 1ps / 1fs

module tb_ctl_receiver;
  import ulsch_pkg::*;

  //============================================================================
  // Card and board figures
  //============================================================================

  // The card clock, and with it eclk_ctl and clk_ctl, runs 100 ppm fast
  // against clk_dp.
  localparam realtime UI       = 2499.75;
  localparam realtime DP_HALF  = 4166.667;
  localparam realtime TAP      = 25.0;
  localparam realtime US       = 1.0e6;

  localparam int LINE_DEPTH = 64;
  localparam int LEAD       = 4;
  localparam int DIRECTED   = 1;
  localparam int TRAFFIC    = 2;

  // Eye centre in taps, eye half width and added whole bits of board skew,
  // per lane. Seed 1 keeps these, other seeds draw their own.
  int      eye_centre [4] = '{55, 36, 90, 70};
  int      bit_skew   [4] = '{0, 1, 2, 1};
  realtime eye_half   [4] = '{875.0, 875.0, 875.0, 875.0};

  function automatic realtime lane_skew(input int lane);
    realtime offset;
    offset = UI / 2 - TAP * eye_centre[lane];
    offset = offset - UI * $floor(offset / UI);
    return offset + UI * bit_skew[lane];
  endfunction

  // A tap samples correctly only while the sampling edge lies within
  // eye_half of the eye centre. Every other tap flips one bit in four.
  function automatic bit in_window(input int lane, input int tap);
    realtime phase;
    phase = lane_skew(lane) + TAP * tap;
    phase = phase - UI * $floor(phase / UI);
    return phase >= UI / 2 - eye_half[lane] && phase <= UI / 2 + eye_half[lane];
  endfunction

  //============================================================================
  // Checks
  //============================================================================

  int    passed, failed;
  string plant;
  bit    quick;

  function automatic void expect_word(input bit condition, input string text);
    if (!condition) begin
      failed++;
      $display("FAIL  %0.3f us  %s", $realtime / US, text);
    end
  endfunction

  function automatic void check(input bit condition, input string text);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL  %0.3f us  %s", $realtime / US, text);
    end
  endfunction

  //============================================================================
  // Clocks, resets and frame timer
  //============================================================================

  logic eclk_ctl = 1'b0;
  logic clk_dp   = 1'b0;
  logic clk_ctl;
  logic divider_reset = 1'b1;
  logic eclk_stop     = 1'b1;

  // The edge clock is held stopped while the divider leaves reset, as the
  // start-up sequence of the clock block does.
  initial forever #(UI) eclk_ctl = !eclk_ctl && !eclk_stop;
  initial forever #(DP_HALF) clk_dp = !clk_dp;

  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk_ctl), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(clk_ctl));

  logic ctl_reset_request = 1'b1;
  logic dp_reset_request  = 1'b1;
  logic rst_ctl, rst_dp;

  reset_sync ctl_reset (.clk(clk_ctl), .rst_in(ctl_reset_request), .rst_out(rst_ctl));
  reset_sync dp_reset  (.clk(clk_dp),  .rst_in(dp_reset_request),  .rst_out(rst_dp));

  logic [21:0] dp_cycle        = '0;
  logic [19:0] tick            = '0;
  logic [19:0] frame_tick_gray = '0;

  always @(posedge clk_dp) begin
    dp_cycle <= dp_cycle + 1'b1;
    if (dp_cycle[1:0] == 2'd3) begin
      tick            <= dp_cycle[21:2] + 1'b1;
      frame_tick_gray <= (dp_cycle[21:2] + 1'b1) ^ ((dp_cycle[21:2] + 1'b1) >> 1);
    end
  end

  //============================================================================
  // Device
  //============================================================================

  logic [3:0]       ctl_data_in;
  logic             message_valid, message_first, message_last, message_crc_ok;
  logic             message_ready = 1'b0;
  message_header_t  message_header;
  logic [15:0]      message_data;
  logic [3:0]       ctl_trained, trained_dp;
  logic             ctl_aligned;
  logic [3:0][17:0] ctl_lane_state;
  logic             ctl_message_event, ctl_crc_error_event, crc_error_dp;

  ctl_receiver dut (
    .clk_ctl, .rst_ctl, .eclk_ctl, .gear_reset (divider_reset), .ctl_data_in,
    .clk_dp, .rst_dp, .frame_tick_gray,
    .message_valid, .message_first, .message_header, .message_data,
    .message_last, .message_crc_ok, .message_ready,
    .ctl_trained, .ctl_aligned, .ctl_lane_state,
    .ctl_message_event, .ctl_crc_error_event,
    .trained_dp, .crc_error_dp
  );

  //============================================================================
  // Messages
  //============================================================================

  class Message;
    int        group, handset, part, harq, slot, count;
    bit        crc_ok, deliver;
    bit [15:0] words [$];
    int        number;
    bit        must_arrive, delivered, reported;
    bit        stamp_known;
    bit [19:0] stamp;
  endclass

  Message catalogue [$];
  Message sent [$];
  int     next_directed, next_traffic;

  task automatic load_messages(input string path);
    int fd, code, word_count;
    bit [15:0] value;
    Message m;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      check(1'b0, $sformatf("message file %s not readable", path));
      $finish;
    end
    while (!$feof(fd)) begin
      m = new();
      code = $fscanf(fd, "%d %d %d %d %d %d %d %d %d", m.group, m.handset, m.part, m.harq,
                     m.slot, m.count, m.crc_ok, m.deliver, word_count);
      if (code != 9) break;
      for (int i = 0; i < word_count; i++) begin
        code = $fscanf(fd, "%h", value);
        m.words.push_back(value);
      end
      catalogue.push_back(m);
    end
    $fclose(fd);
    check(catalogue.size() > 100, $sformatf("%0d messages loaded", catalogue.size()));
  endtask

  function automatic Message take(input int group, inout int index);
    while (index < catalogue.size() && catalogue[index].group != group) index++;
    if (index >= catalogue.size()) return null;
    index++;
    return catalogue[index - 1];
  endfunction

  //============================================================================
  // Card: word sequence
  //============================================================================

  logic [15:0] line_word   [LINE_DEPTH];
  int          line_crc_of [LINE_DEPTH];

  bit     send_directed, saturate, link_up, lossy;
  int     gap_target = 32, idle_count;
  bit     idle_second;
  Message current;
  int     word_index;

  task automatic next_word(output logic [15:0] word, output int crc_of);
    crc_of = -1;
    if (current == null && idle_count >= gap_target) begin
      if (send_directed)  current = take(DIRECTED, next_directed);
      else if (saturate)  current = take(TRAFFIC, next_traffic);
      if (current != null) begin
        current.number      = sent.size();
        current.must_arrive = link_up && !lossy && current.deliver;
        sent.push_back(current);
        word_index = 0;
        if (saturate) begin
          case ($urandom % 10)
            0:       gap_target = 40 + $urandom % 260;
            1:       gap_target = 33;
            default: gap_target = 32;
          endcase
        end else begin
          gap_target = 32 + $urandom % 64;
        end
      end
    end

    if (current != null) begin
      word = current.words[word_index];
      if (word_index == current.words.size() - 1) begin
        crc_of     = current.number;
        current    = null;
        idle_count = 0;
      end else begin
        word_index++;
      end
    end else begin
      word        = idle_second ? 16'h4444 : 16'hEEEE;
      idle_second = !idle_second;
      idle_count++;
    end
  endtask

  initial begin
    logic [15:0] word;
    int          crc_of;
    longint      word_number;
    for (int i = 0; i < LEAD; i++) begin
      next_word(word, crc_of);
      line_word[i]   = word;
      line_crc_of[i] = crc_of;
    end
    word_number = 0;
    forever begin
      next_word(word, crc_of);
      line_word[(word_number + LEAD) % LINE_DEPTH]   = word;
      line_crc_of[(word_number + LEAD) % LINE_DEPTH] = crc_of;
      word_number++;
      #(4 * UI);
    end
  end

  //============================================================================
  // Card: lane drivers and per-tap sampling model
  //============================================================================

  bit configured;
  int latest;
  int delay_tap [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_tap
    assign delay_tap[lane] = dut.g_lane[lane].delay.tap;
  end

  initial begin
    wait (configured);
    latest = 0;
    for (int lane = 1; lane < 4; lane++)
      if (lane_skew(lane) > lane_skew(latest)) latest = lane;
  end

  // The stamp reference is the tick at which the first bit of the CRC word
  // reaches the pin of the latest lane.
  for (genvar lane = 0; lane < 4; lane++) begin : g_card
    logic pin = 1'b0;
    assign ctl_data_in[lane] = pin;

    initial begin
      longint bit_number;
      int     slot_index, position;
      logic   value;
      bit_number = 0;
      wait (configured);
      #(lane_skew(lane));
      forever begin
        slot_index = int'((bit_number / 4) % LINE_DEPTH);
        position   = int'(bit_number % 4);
        value      = line_word[slot_index][4 * lane + 3 - position];
        if (!in_window(lane, delay_tap[lane]) && $urandom % 4 == 0) value = !value;
        pin = value;
        if (lane == latest && position == 0 && line_crc_of[slot_index] >= 0) begin
          sent[line_crc_of[slot_index]].stamp       = tick;
          sent[line_crc_of[slot_index]].stamp_known = 1'b1;
        end
        bit_number++;
        #(UI);
      end
    end
  end

  //============================================================================
  // Message output, clk_dp
  //============================================================================

  bit          stall;
  int          check_index, delivered_count, reset_epoch;
  int          stamp_histogram [3];
  bit          receiving;
  int          receive_epoch, receive_expected;
  message_header_t receive_header;
  bit [15:0]   receive_words [$];
  bit          planted_payload, planted_last;

  function automatic bit same_content(input Message m);
    if (m.handset != receive_header.handset || m.part != receive_header.part ||
        m.harq != receive_header.dl_harq || m.slot != receive_header.slot ||
        m.count != receive_header.count || m.words.size() != receive_words.size() + 5)
      return 1'b0;
    for (int i = 0; i < receive_words.size(); i++)
      if (m.words[4 + i] != receive_words[i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void finish_message(input bit crc_ok);
    int found;
    bit [19:0] expected, difference;
    found = -1;
    if (plant == "payload" && !planted_payload && receive_words.size() > 0) begin
      receive_words[0] ^= 16'h0001;
      planted_payload = 1'b1;
    end
    for (int i = check_index; i < sent.size(); i++)
      if (same_content(sent[i])) begin
        found = i;
        break;
      end
    check(found >= 0, $sformatf("message for handset %0d slot %0d count %0d matches no message sent",
                                receive_header.handset, receive_header.slot, receive_header.count));
    if (found < 0) return;

    for (int i = check_index; i < found; i++)
      if (sent[i].must_arrive && !sent[i].reported) begin
        check(1'b0, $sformatf("message %0d (count %0d) lost", i, sent[i].count));
        sent[i].reported = 1'b1;
      end
    check_index = found + 1;
    sent[found].delivered = 1'b1;
    delivered_count++;

    check(sent[found].deliver && !(plant == "drop" && found == 0),
          $sformatf("message %0d (count %0d, part %0d) should have been dropped",
                    found, sent[found].count, sent[found].part));
    check(crc_ok == (plant == "crc" && !sent[found].crc_ok ? 1'b1 : sent[found].crc_ok),
          $sformatf("message %0d crc_ok %0d", found, crc_ok));
    check(sent[found].stamp_known, $sformatf("message %0d has no reference tick", found));
    expected   = sent[found].stamp + (plant == "stamp" ? 20'd2 : 20'd0);
    difference = receive_header.stamp - expected;
    check(difference <= 20'd1, $sformatf("message %0d stamp %0d, CRC word at the pins at tick %0d",
                                         found, receive_header.stamp, expected));
    stamp_histogram[difference <= 20'd1 ? difference : 2]++;
  endfunction

  always @(posedge clk_dp) begin
    message_ready <= !stall && $urandom % 8 != 0;
    if (message_valid && message_ready) begin
      if (message_first) begin
        expect_word(!receiving || receive_epoch != reset_epoch,
              "header before the last word of the message in delivery");
        receiving        = 1'b1;
        receive_epoch    = reset_epoch;
        receive_header   = message_header;
        receive_expected = (int'(message_header.count) + 7) / 8;
        receive_words.delete();
      end else begin
        expect_word(receiving, "payload word without a header");
        receive_words.push_back(message_data);
      end
      expect_word(message_crc_ok == 1'b0 || message_last, "crc_ok set before the last word");
      if (message_last && plant == "last" && !planted_last) begin
        planted_last = 1'b1;
      end else if (message_last) begin
        check(receive_words.size() == receive_expected,
              $sformatf("last word after %0d of %0d payload words", receive_words.size(), receive_expected));
        if (receiving) finish_message(message_crc_ok);
        receiving = 1'b0;
      end else if (receiving && receive_words.size() >= receive_expected) begin
        check(1'b0, "no last word at the end of the payload");
        receiving = 1'b0;
      end
    end
  end

  //============================================================================
  // Event counts
  //============================================================================

  int message_events, crc_events, crc_events_dp;

  always @(posedge clk_ctl) begin
    if (ctl_message_event)   message_events++;
    if (ctl_crc_error_event) crc_events++;
  end

  always @(posedge clk_dp)
    if (crc_error_dp) crc_events_dp++;

  //============================================================================
  // Gearbox resets
  //============================================================================

  // Every gearbox must leave reset while the edge clock is stopped, so that
  // its word phase is tied to the divided clock.
  int gear_releases, gear_faults;

  for (genvar lane = 0; lane < 4; lane++) begin : g_gear
    always @(negedge dut.g_lane[lane].gearbox.RST) begin
      gear_releases++;
      if (!eclk_stop) gear_faults++;
    end
  end

  task automatic check_gear_resets();
    check(gear_releases == 4 && gear_faults == 0,
          $sformatf("%0d gearbox reset releases, %0d of them with the edge clock running",
                    gear_releases, gear_faults));
  endtask

  //============================================================================
  // Training checks
  //============================================================================

  int expected_centre [4], expected_width [4];

  task automatic expect_windows();
    int run_start, run_length, best_start, best_length;
    for (int lane = 0; lane < 4; lane++) begin
      run_length  = 0;
      best_length = 0;
      best_start  = 0;
      for (int tap = 0; tap < 128; tap++)
        if (in_window(lane, tap)) begin
          if (run_length == 0) run_start = tap;
          run_length++;
          if (run_length > best_length) begin
            best_length = run_length;
            best_start  = run_start;
          end
        end else begin
          run_length = 0;
        end
      expected_centre[lane] = best_start + (best_length - 1) / 2;
      expected_width[lane]  = best_length;
      if (plant == "centre" && lane == 1) expected_centre[lane] += 5;
      $display("lane %0d: skew %0.1f ps, widest window %0d to %0d, centre %0d",
               lane, lane_skew(lane), best_start, best_start + best_length - 1, expected_centre[lane]);
    end
  endtask

  task automatic check_training(input string label);
    int tap, width;
    for (int lane = 0; lane < 4; lane++) begin
      tap   = int'(ctl_lane_state[lane][6:0]);
      width = int'(ctl_lane_state[lane][13:7]);
      $display("%s: lane %0d at tap %0d, window %0d, bit slip %0d", label, lane, tap, width,
               ctl_lane_state[lane][17:16]);
      check(tap >= expected_centre[lane] - 2 && tap <= expected_centre[lane] + 2,
            $sformatf("%s: lane %0d at tap %0d, window centre %0d", label, lane, tap, expected_centre[lane]));
      check(tap == delay_tap[lane] + (plant == "tap" ? 1 : 0),
            $sformatf("%s: lane %0d reports tap %0d, delay holds %0d", label, lane, tap, delay_tap[lane]));
      check(width >= expected_width[lane] - 3 && width <= expected_width[lane] + 3,
            $sformatf("%s: lane %0d window %0d taps, expected %0d", label, lane, width, expected_width[lane]));
      check(ctl_lane_state[lane][14], $sformatf("%s: lane %0d state not trained", label, lane));
    end
  endtask


  //============================================================================
  // Sequence steps
  //============================================================================

  task automatic wait_until_trained(input string label, input int limit_us);
    int waited;
    for (waited = 0; waited < limit_us && !(&ctl_trained); waited++) #(US);
    check(&ctl_trained, $sformatf("%s: lanes %b trained after %0d us", label, ctl_trained, waited));
    if (&ctl_trained) $display("%s: trained after %0d us", label, waited);
  endtask

  task automatic wait_until_aligned(input string label);
    int waited;
    for (waited = 0; waited < 1000 && !ctl_aligned; waited++) #(US);
    check(ctl_aligned, $sformatf("%s: not aligned %0d us after training", label, waited));
    #(US);
    link_up = ctl_aligned;
  endtask

  function automatic bit directed_left();
    for (int i = next_directed; i < catalogue.size(); i++)
      if (catalogue[i].group == DIRECTED) return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_for_card(input int limit_us);
    int waited;
    for (waited = 0; waited < limit_us && (current != null || (send_directed && directed_left())); waited++)
      #(US);
    check(current == null, "card still sending at the end of its time");
    #(50 * US);
  endtask

  function automatic int lost_count();
    int lost;
    lost = 0;
    for (int i = 0; i < sent.size(); i++)
      if (sent[i].must_arrive && !sent[i].delivered && !sent[i].reported) begin
        lost++;
        sent[i].reported = 1'b1;
        $display("message %0d (count %0d) never arrived", i, sent[i].count);
      end
    return lost;
  endfunction

  function automatic void forgive_undelivered();
    foreach (sent[i]) if (!sent[i].delivered) sent[i].must_arrive = 1'b0;
  endfunction

  // A lane whose widest window is under 8 taps sweeps again.
  task automatic narrow_window();
    int  waited;
    bit  swept;
    swept = 1'b0;
    for (waited = 0; waited < 3000 && !ctl_trained[0]; waited++) begin
      if (ctl_lane_state[0][6:0] == 7'd127) swept = 1'b1;
      if (swept && ctl_lane_state[0][6:0] < 7'd8) break;
      #(US);
    end
    check(swept && !ctl_trained[0],
          $sformatf("lane 0 with a %0d-tap window: trained %0d, swept again %0d",
                    expected_width[0], ctl_trained[0], swept && !ctl_trained[0]));
    eye_half[0] = 875.0;
    expect_windows();
  endtask

  task automatic directed_messages();
    int events_before, crc_before, crc_dp_before, expected_good, expected_crc;
    events_before = message_events;
    crc_before    = crc_events;
    crc_dp_before = crc_events_dp;
    send_directed = 1'b1;
    wait_for_card(3000);
    send_directed = 1'b0;

    expected_good = 0;
    expected_crc  = 0;
    foreach (sent[i]) begin
      if (sent[i].deliver && sent[i].crc_ok) expected_good++;
      else                                    expected_crc++;
    end
    if (plant == "events") expected_crc++;
    check(lost_count() == 0, "directed messages lost");
    check(message_events - events_before == expected_good,
          $sformatf("%0d message events for %0d good messages", message_events - events_before, expected_good));
    check(crc_events - crc_before == expected_crc,
          $sformatf("%0d CRC error events for %0d bad or dropped messages", crc_events - crc_before, expected_crc));
    check(crc_events_dp - crc_dp_before == expected_crc,
          $sformatf("%0d clk_dp CRC error pulses for %0d", crc_events_dp - crc_dp_before, expected_crc));
    check(trained_dp == 4'hF, "trained copy in clk_dp");
    $display("directed: %0d messages sent, %0d delivered", sent.size(), delivered_count);
  endtask

  // The output is held off until the ring is full. Messages already taken in
  // must arrive, and each one that finds no room counts as a CRC error.
  task automatic ring_full();
    int first, crc_before, dropped;
    saturate = 1'b1;
    #(50 * US);
    crc_before = crc_events;
    first      = sent.size();
    stall      = 1'b1;
    lossy      = 1'b1;
    #(80 * US);
    stall = 1'b0;
    #(40 * US);
    lossy = 1'b0;
    #(100 * US);
    saturate = 1'b0;
    wait_for_card(1000);

    dropped = 0;
    for (int i = first; i < sent.size(); i++) if (!sent[i].delivered) dropped++;
    check(dropped > 0, "no message dropped while the ring was full");
    check(crc_events - crc_before == dropped + (plant == "room" ? 1 : 0),
          $sformatf("%0d CRC error events for %0d messages dropped for room", crc_events - crc_before, dropped));
    check(lost_count() == 0, "messages lost around the full ring");
    $display("ring full: %0d messages dropped for room", dropped);
  endtask

  task automatic datapath_reset();
    int delivered_before;
    saturate = 1'b1;
    #(30 * US);
    for (int waited = 0; waited < 100000 && !(message_valid && !message_first); waited++) @(posedge clk_dp);
    check(message_valid && !message_first, "no message in delivery at the datapath reset");

    // Step off the clock edge, so the word taken there is seen before the
    // consumer is reset.
    #(1.0);
    lossy = 1'b1;
    forgive_undelivered();
    dp_reset_request = 1'b1;
    receiving        = 1'b0;
    reset_epoch++;
    #(US);
    check(trained_dp == (plant == "dpreset" ? 4'hF : 4'h0), "trained copy kept through the datapath reset");
    dp_reset_request = 1'b0;
    #(30 * US);
    lossy            = 1'b0;
    delivered_before = delivered_count;
    #(100 * US);
    saturate = 1'b0;
    wait_for_card(1000);
    check(lost_count() == 0, "messages lost after the datapath reset");
    check(delivered_count - delivered_before >= 10,
          $sformatf("%0d messages delivered after the datapath reset", delivered_count - delivered_before));
    check(trained_dp == 4'hF, "trained copy after the datapath reset");
  endtask

  // Live traffic with 32-word gaps, a control-link reset in the middle of a
  // message, and training under that traffic
  task automatic link_reset();
    int delivered_before;
    saturate = 1'b1;
    #(100 * US);
    for (int waited = 0; waited < 100000 && !(message_valid && !message_first); waited++) @(posedge clk_dp);
    check(message_valid && !message_first, "no message in delivery at the control-link reset");
    link_up = 1'b0;
    forgive_undelivered();
    reset_epoch++;
    ctl_reset_request = 1'b1;
    if (plant == "resume") saturate = 1'b0;
    #(200000.0);
    ctl_reset_request = 1'b0;
    #(US);
    check(!(|ctl_trained) && !ctl_aligned, "training kept through the control-link reset");

    wait_until_trained("live messages", 8000);
    check_training("live messages");
    wait_until_aligned("live messages");
    delivered_before = delivered_count;
    #(300 * US);
    saturate = 1'b0;
    wait_for_card(1000);
    check(lost_count() == 0, "messages lost after the control-link reset");
    check(delivered_count - delivered_before >= 20,
          $sformatf("%0d messages delivered after the retraining", delivered_count - delivered_before));
    $display("live: %0d messages sent, %0d delivered, %0d after the retraining",
             sent.size(), delivered_count, delivered_count - delivered_before);
  endtask

  //============================================================================
  // Sequence
  //============================================================================

  int    seed;
  string path;
  bit    narrow;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    if (!$value$plusargs("messages=%s", path)) path = "messages.txt";
    quick  = $test$plusargs("quick");
    narrow = $test$plusargs("narrow");
    void'($urandom(seed));
    if (seed != 1)
      for (int lane = 0; lane < 4; lane++) begin
        eye_centre[lane] = 30 + $urandom % 68;
        bit_skew[lane]   = $urandom % 3;
      end
    if (narrow) eye_half[0] = plant == "narrow" ? 105.0 : 80.0;

    load_messages(path);
    expect_windows();
    configured = 1'b1;
    if (plant == "oversize")
      foreach (catalogue[i]) if (catalogue[i].count > UCI_LIMIT) catalogue[i].deliver = 1'b1;

    if (plant == "gear") eclk_stop = 1'b0;
    #(20000.0) divider_reset = 1'b0;
    #(20000.0) eclk_stop     = 1'b0;
    #(200000.0);
    ctl_reset_request = 1'b0;
    dp_reset_request  = 1'b0;

    if (narrow) narrow_window();
    wait_until_trained("idle line", 6000);
    check_training("idle line");
    wait_until_aligned("idle line");
    directed_messages();

    if (!quick) begin
      ring_full();
      datapath_reset();
      link_reset();
    end

    check_gear_resets();
    $display("stamps: %0d on the tick, %0d one tick late, %0d outside",
             stamp_histogram[0], stamp_histogram[1], stamp_histogram[2]);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(US);
    #((plant == "timeout" ? 200.0 : 40000.0) * US);
    check(1'b0, "time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
