//------------------------------------------------------------------------------
// tb_shared_placement.sv : self-checking testbench of the shared placement
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_shared_placement;
  import ulsch_pkg::*;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic [15:0]      current_slot = '0;
  logic             setup_valid = 1'b0;
  slot_setup_t      setup = '0;
  logic             slots_running = 1'b0;
  logic             passed_any = 1'b0;
  logic [15:0]      passed_slot = '0;
  logic             pass_waiting;
  logic [15:0]      pass_slot;
  logic             frame_valid = 1'b0;
  frame_t           frame = '0;
  logic             class_due = 1'b0;
  logic [2:0]       class_due_handset = '0;
  logic             class_valid = 1'b0;
  logic [35:0]      class_word = '0;
  logic [3:0]       class_count = '0;
  logic             class_last = 1'b0;
  logic             class_ready;
  logic [7:0]       ring_valid = '0;
  logic [7:0][31:0] ring_data = '0;
  logic [7:0][5:0]  ring_count = '0;
  logic [7:0]       ring_ready;
  logic             message_valid = 1'b0;
  logic             message_first = 1'b0;
  message_header_t  message_header = '0;
  logic [15:0]      message_data = '0;
  logic             message_last = 1'b0;
  logic             message_crc_ok = 1'b0;
  logic             message_ready;
  logic [3:0]       payload_valid;
  logic [47:0]      payload_data;
  logic [5:0]       payload_count;
  logic             payload_last;
  logic [3:0]       payload_ready = '1;
  logic [7:0]       flags_valid;
  frame_flags_t     flags;
  logic [7:0]       stats_valid;
  slot_stats_t      stats;
  logic [15:0]      dropped_messages;
  logic [15:0]      stored_messages;

  // The scheduler shows whether the grants of the slot after the current one
  // have passed
  assign pass_slot    = current_slot + 16'd1;
  assign pass_waiting = slots_running && !(passed_any && passed_slot == pass_slot);

  shared_placement dut (.*);

  always #4 clk = !clk;

  string  folder;
  int     passed = 0, failed = 0;
  longint cycle = 0;
  bit     stalls = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  //============================================================================
  // Stimulus files
  //============================================================================

  typedef struct {
    bit          header;
    logic [2:0]  handset;
    logic [1:0]  part;
    logic [3:0]  harq;
    logic [15:0] slot;
    logic [12:0] count;
    logic [19:0] stamp;
    logic [15:0] data;
    bit          last;
    bit          crc_ok;
  } message_word_t;

  typedef struct {
    logic [2:0]  handset;
    logic [35:0] word;
    logic [3:0]  count;
    bit          last;
  } class_entry_t;

  message_word_t message_words [$];
  int            message_start [$];
  class_entry_t  class_entries [$];
  int            stream_start [$];
  logic [31:0]   ring_words [8][$];
  logic [5:0]    ring_counts [8][$];
  int            stop_frames [8][$];
  longint        stop_bits [8][$];

  task automatic load_inputs();
    int    fd, code, a, b, c, d, e, f;
    string kind;
    logic [35:0] value;
    fd = $fopen({folder, "/messages.txt"}, "r");
    if (fd == 0) $fatal(1, "no messages.txt");
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%s", kind);
      if (code != 1) break;
      if (kind == "H") begin
        message_word_t w;
        code = $fscanf(fd, "%d %d %d %d %d %d", a, b, c, d, e, f);
        w = '{header: 1, handset: 3'(a), part: 2'(b), harq: 4'(c), slot: 16'(d), count: 13'(e),
              stamp: 20'(f), data: '0, last: 0, crc_ok: 0};
        message_start.push_back(message_words.size());
        message_words.push_back(w);
      end else begin
        message_word_t w;
        code = $fscanf(fd, "%h %d %d", value, a, b);
        w = '{header: 0, handset: '0, part: '0, harq: '0, slot: '0, count: '0, stamp: '0,
              data: 16'(value), last: a != 0, crc_ok: b != 0};
        message_words.push_back(w);
      end
    end
    $fclose(fd);

    fd = $fopen({folder, "/streams.txt"}, "r");
    if (fd == 0) $fatal(1, "no streams.txt");
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%s", kind);
      if (code != 1) break;
      code = $fscanf(fd, "%d %d", a, b);
      stream_start.push_back(class_entries.size());
      for (int i = 0; i < b; i++) begin
        class_entry_t entry;
        code = $fscanf(fd, "%s %h %d %d", kind, value, c, d);
        entry = '{handset: 3'(a), word: value, count: 4'(c), last: d != 0};
        class_entries.push_back(entry);
      end
    end
    $fclose(fd);

    for (int h = 0; h < 8; h++) begin
      fd = $fopen($sformatf("%s/ring%0d.txt", folder, h), "r");
      if (fd == 0) $fatal(1, "no ring file");
      forever begin
        code = $fscanf(fd, "%s", kind);
        if (code != 1 || kind == "Z") break;
        code = $sscanf(kind, "%h", value);
        code = $fscanf(fd, "%d", a);
        ring_words[h].push_back(32'(value));
        ring_counts[h].push_back(6'(a));
      end
      $fclose(fd);
      fd = $fopen($sformatf("%s/stops%0d.txt", folder, h), "r");
      if (fd == 0) $fatal(1, "no stops file");
      forever begin
        longint bits;
        code = $fscanf(fd, "%s", kind);
        if (code != 1 || kind == "Z") break;
        code = $sscanf(kind, "%d", a);
        code = $fscanf(fd, "%d", bits);
        stop_frames[h].push_back(a);
        stop_bits[h].push_back(bits);
      end
      $fclose(fd);
    end
  endtask

  //============================================================================
  // Drivers
  //============================================================================

  int message_queue [$];
  int stream_queue [$];

  initial begin : message_driver
    @(negedge rst);
    forever begin
      @(posedge clk);
      if (message_queue.size() != 0) begin
        int index, position;
        index = message_queue.pop_front();
        position = message_start[index];
        forever begin
          message_word_t w;
          w = message_words[position];
          #1;
          message_valid  = 1'b1;
          message_first  = w.header;
          message_header = '{handset: w.handset, part: w.part, dl_harq: w.harq, slot: w.slot,
                             count: w.count, stamp: w.stamp};
          message_data   = w.data;
          message_last   = w.last;
          message_crc_ok = w.crc_ok;
          do @(posedge clk); while (!message_ready);
          position++;
          if (w.last) break;
        end
        #1;
        message_valid = 1'b0;
        message_first = 1'b0;
        message_last  = 1'b0;
      end
    end
  end

  // Frames are streamed one after the other, as the scheduler does: a
  // queued frame's first word follows the last word of the frame before
  initial begin : class_driver
    @(negedge rst);
    @(posedge clk);
    forever begin
      if (stream_queue.size() == 0) begin
        #1 class_valid = 1'b0;
        @(posedge clk);
      end else begin
        int index, position;
        index = stream_queue.pop_front();
        position = stream_start[index];
        forever begin
          class_entry_t entry;
          entry = class_entries[position];
          #1;
          class_valid   = 1'b1;
          class_word    = entry.word;
          class_count   = entry.count;
          class_last    = entry.last;
          do @(posedge clk); while (!class_ready);
          position++;
          if (entry.last) break;
        end
      end
    end
  end

  // Each lane holds back an underrun frame's bits until that frame's merge
  // has started, which the handset's header flags show
  int     flags_count [8];
  longint ring_fed [8];
  int     ring_position [8];

  initial
    for (int h = 0; h < 8; h++) begin
      flags_count[h]   = 0;
      ring_fed[h]      = 0;
      ring_position[h] = 0;
    end

  always @(posedge clk)
    for (int h = 0; h < 8; h++)
      if (flags_valid[h]) flags_count[h] <= flags_count[h] + 1;

  initial begin : ring_driver
    @(negedge rst);
    forever begin
      @(posedge clk);
      for (int h = 0; h < 8; h++)
        if (ring_valid[h] && ring_ready[h]) begin
          ring_fed[h] = ring_fed[h] + ring_count[h];
          ring_position[h]++;
        end
      #1;
      for (int h = 0; h < 8; h++) begin
        longint limit;
        while (stop_frames[h].size() != 0 && flags_count[h] > stop_frames[h][0]) begin
          void'(stop_frames[h].pop_front());
          void'(stop_bits[h].pop_front());
        end
        limit = stop_frames[h].size() != 0 ? stop_bits[h][0] : -1;
        // A word may cross the stop, so the frame before it is complete
        ring_valid[h] = ring_position[h] < ring_words[h].size() && (limit < 0 || ring_fed[h] < limit) &&
                        (!stalls || $urandom_range(3) != 0);
        if (ring_position[h] < ring_words[h].size()) begin
          ring_data[h]  = ring_words[h][ring_position[h]];
          ring_count[h] = ring_counts[h][ring_position[h]];
        end
      end
    end
  end

  always @(posedge clk) begin
    #1;
    payload_ready = stalls ? 4'($urandom_range(15)) : 4'hF;
  end

  //============================================================================
  // Expected frames
  //============================================================================

  typedef struct {
    int          handset;
    int          slot;
    int          symbol;
    longint      header;
    int          beats;
    int          flag_word;
    int          first;
    string       symbols;
    logic [47:0] data [$];
    int          count [$];
    int          last [$];
    int          class_words;
  } frame_expect_t;

  frame_expect_t expected [$];

  task automatic load_expected();
    int fd, code, words;
    string kind;
    fd = $fopen({folder, "/expect_frames.txt"}, "r");
    if (fd == 0) $fatal(1, "no expect_frames.txt");
    forever begin
      frame_expect_t entry;
      code = $fscanf(fd, "%s", kind);
      if (code != 1 || kind == "Z") break;
      code = $sscanf(kind, "%d", entry.handset);
      code = $fscanf(fd, "%d %d %d %d %d %d %d %d %s", entry.slot, entry.symbol, entry.header, entry.beats,
                     entry.flag_word, entry.first, entry.class_words, words, entry.symbols);
      if (code != 9) $fatal(1, "unparsed frame line");
      for (int w = 0; w < words; w++) begin
        logic [47:0] value;
        int          count, last;
        code = $fscanf(fd, "%h %d %d", value, count, last);
        if (code != 3) $fatal(1, "unparsed payload line");
        entry.data.push_back(value);
        entry.count.push_back(count);
        entry.last.push_back(last);
      end
      expected.push_back(entry);
    end
    $fclose(fd);
  endtask

  //============================================================================
  // Checks: merged symbols, payload, timing
  //============================================================================

  // The window flags are formed a cycle ahead; each must equal the compare
  // of the group's units with the units left in the line, and ready must
  // equal two lines held or one line that the group fits in
  int flag_errors = 0;

  task automatic window_flags(input string name, input bit fits, input bit leaves, input int need, input int left,
                              input bit ready, input bit [1:0] held);
    if (fits != (need <= left) || leaves != (need >= left) || ready != (held[0] && (held[1] || fits))) begin
      flag_errors++;
      if (flag_errors <= 5)
        $display("FAIL at cycle %0d: %s window flags %0d/%0d/%0d for %0d units, %0d left, lines %b", cycle, name,
                 fits, leaves, ready, need, left, held);
    end
  endtask

  always @(posedge clk) if (!rst) begin
    window_flags("data", dut.fetch.data_source.fits, dut.fetch.data_source.leaves,
                 int'(dut.fetch.data_source.need), int'(dut.fetch.data_source.left_in_line),
                 dut.fetch.data_source.ready, dut.fetch.data_source.held[1:0]);
    window_flags("ACK", dut.fetch.parts[0].part_source.fits, dut.fetch.parts[0].part_source.leaves,
                 int'(dut.fetch.parts[0].part_source.need), int'(dut.fetch.parts[0].part_source.left_in_line),
                 dut.fetch.parts[0].part_source.ready, dut.fetch.parts[0].part_source.held[1:0]);
    window_flags("CSI part 1", dut.fetch.parts[1].part_source.fits, dut.fetch.parts[1].part_source.leaves,
                 int'(dut.fetch.parts[1].part_source.need), int'(dut.fetch.parts[1].part_source.left_in_line),
                 dut.fetch.parts[1].part_source.ready, dut.fetch.parts[1].part_source.held[1:0]);
    window_flags("CSI part 2", dut.fetch.parts[2].part_source.fits, dut.fetch.parts[2].part_source.leaves,
                 int'(dut.fetch.parts[2].part_source.need), int'(dut.fetch.parts[2].part_source.left_in_line),
                 dut.fetch.parts[2].part_source.ready, dut.fetch.parts[2].part_source.held[1:0]);
  end

  // No ring line is read in the cycle it is written, where the block RAM
  // would return undefined data
  int ring_clashes = 0;

  task automatic ring_clash(input int pair, input bit [1:0] read_enable, input bit [9:0] read_address,
                            input bit write_lane, input bit write_even, input bit [9:0] even_address,
                            input bit write_odd, input bit [9:0] odd_address);
    for (int l = 0; l < 2; l++)
      if (read_enable[l] && write_lane == 1'(l) &&
          ((write_even && even_address == read_address) || (write_odd && odd_address == read_address))) begin
        ring_clashes++;
        if (ring_clashes <= 5)
          $display("FAIL at cycle %0d: ring pair %0d lane %0d line %0d read while written", cycle, pair, l,
                   read_address);
      end
  endtask

  always @(posedge clk) if (!rst) begin
    ring_clash(0, dut.rings[0].ring.read_enable, dut.rings[0].ring.read_address, dut.rings[0].ring.write_lane,
               dut.rings[0].ring.write_even, dut.rings[0].ring.write_even_address, dut.rings[0].ring.write_odd,
               dut.rings[0].ring.write_odd_address);
    ring_clash(1, dut.rings[1].ring.read_enable, dut.rings[1].ring.read_address, dut.rings[1].ring.write_lane,
               dut.rings[1].ring.write_even, dut.rings[1].ring.write_even_address, dut.rings[1].ring.write_odd,
               dut.rings[1].ring.write_odd_address);
  end

  // No UCI store reads a line on its write port in a cycle that writes a line
  int port_clashes = 0;

  task automatic port_clash(input int lane, input bit second_enable, input bit write_valid);
    if (second_enable && write_valid) begin
      port_clashes++;
      if (port_clashes <= 5)
        $display("FAIL at cycle %0d: UCI store %0d read on its write port while written", cycle, lane);
    end
  endtask

  always @(posedge clk) if (!rst) begin
    port_clash(0, dut.stores[0].store.second_enable, dut.stores[0].store.write_valid);
    port_clash(1, dut.stores[1].store.second_enable, dut.stores[1].store.write_valid);
    port_clash(2, dut.stores[2].store.second_enable, dut.stores[2].store.write_valid);
    port_clash(3, dut.stores[3].store.second_enable, dut.stores[3].store.write_valid);
  end

  // The merge steps a UCI window by one symbol only at Qm = 1, so every UCI
  // offset of a group that takes from the part must be a multiple of Qm
  int uci_steps = 0;

  always @(posedge clk)
    if (!rst && dut.assemble.take)
      for (int p = 0; p < 3; p++) begin
        int qm;
        qm = dut.assemble.group_merge.qm_code == 3'd0 ? 1 : dut.assemble.group_merge.qm_code == 3'd1 ? 2 :
             dut.assemble.group_merge.qm_code == 3'd2 ? 4 : dut.assemble.group_merge.qm_code == 3'd3 ? 6 : 8;
        if (dut.assemble.group.take[p + 1] != '0 && int'(dut.assemble.uci_offset[p]) % qm != 0) begin
          uci_steps++;
          if (uci_steps <= 5)
            $display("FAIL at cycle %0d: UCI part %0d offset %0d at Qm %0d", cycle, p, dut.assemble.uci_offset[p], qm);
        end
      end

  // Symbol words of the merge engine, before packing and scrambling
  int     symbol_frame = 0;
  string  got_symbols = "";
  longint first_word = -1;
  int     late_spans = 0, worst_span = 0;
  int     span_margin = 1 << 30;

  always @(posedge clk)
    if (dut.assemble.word_valid) begin
      if (got_symbols.len() == 0) first_word = cycle;
      for (int i = 0; i < int'(dut.assemble.word_count); i++)
        got_symbols = {got_symbols, $sformatf("%0d", dut.assemble.word_data[95 - 2 * i -: 2])};
      if (dut.assemble.word_last) begin
        if (symbol_frame >= expected.size()) check(0, "merged symbols of a frame more than expected");
        else begin
          frame_expect_t want;
          want = expected[symbol_frame];
          check(got_symbols == want.symbols,
                $sformatf("symbols of handset %0d slot %0d symbol %0d: %0d symbols, want %0d", want.handset,
                          want.slot, want.symbol, got_symbols.len(), want.symbols.len()));
          if (got_symbols != want.symbols)
            for (int i = 0; i < want.symbols.len() && i < got_symbols.len(); i++)
              if (got_symbols[i] != want.symbols[i]) begin
                $display("  first difference at symbol %0d", i);
                break;
              end
          check(int'(dut.assemble.word_handset) == want.handset, "handset of merged symbols");
          check(want.class_words <= want.beats - 1,
                $sformatf("handset %0d slot %0d symbol %0d: %0d class words against D = %0d", want.handset,
                          want.slot, want.symbol, want.class_words, want.beats));
          if (want.beats - 2 - int'(cycle - first_word) < span_margin)
            span_margin = want.beats - 2 - int'(cycle - first_word);
          if (!stalls && cycle - first_word > longint'(want.beats - 2)) begin
            late_spans++;
            if (int'(cycle - first_word) - (want.beats - 2) > worst_span)
              worst_span = int'(cycle - first_word) - (want.beats - 2);
            $display("LATE handset %0d slot %0d symbol %0d: words span %0d cycles, D - 1 = %0d",
                     want.handset, want.slot, want.symbol, cycle - first_word + 1, want.beats - 1);
          end
        end
        symbol_frame++;
        got_symbols = "";
      end
    end

  // Payload words in frame order; each word's deadline is its framer read
  // three cycles before its beat, less two cycles to commit it
  int frame_now = 0, word_now = 0;
  int late_words = 0;
  int    payload_margin = 1 << 30;
  string payload_where  = "";

  always @(posedge clk) begin
    int lanes;
    lanes = 0;
    for (int l = 0; l < 4; l++) lanes += payload_valid[l];
    check(lanes <= 1, "payload valid on more than one lane");
    for (int l = 0; l < 4; l++)
      if (payload_valid[l] && payload_ready[l]) begin
        if (frame_now >= expected.size()) check(0, "a payload word more than expected");
        else begin
          frame_expect_t want;
          longint        deadline;
          int            words;
          want = expected[frame_now];
          words = want.data.size();
          check(l == want.handset % 4, $sformatf("payload lane %0d for handset %0d", l, want.handset));
          check(payload_data == want.data[word_now] && int'(payload_count) == want.count[word_now] &&
                int'(payload_last) == want.last[word_now],
                $sformatf("payload of handset %0d slot %0d symbol %0d word %0d: got %h/%0d/%0d want %h/%0d/%0d",
                          want.handset, want.slot, want.symbol, word_now, payload_data, payload_count,
                          payload_last, want.data[word_now], want.count[word_now], want.last[word_now]));
          deadline = want.header + want.beats - 6 - (words - 1 - word_now);
          if (int'(deadline - cycle) < payload_margin) begin
            payload_margin = int'(deadline - cycle);
            payload_where  = $sformatf("handset %0d slot %0d symbol %0d word %0d of %0d", want.handset, want.slot,
                                       want.symbol, word_now, words);
          end
          if (!stalls && cycle > deadline) begin
            late_words++;
            if (late_words <= 10)
              $display("LATE payload handset %0d slot %0d symbol %0d word %0d: cycle %0d, deadline %0d",
                       want.handset, want.slot, want.symbol, word_now, cycle, deadline);
          end
          word_now++;
          if (word_now == words) begin
            word_now = 0;
            frame_now++;
          end
        end
      end
  end

  // The class bus is held only for want of queue room, never while a
  // frame's decisions are formed
  int held_words = 0;

  always @(posedge clk)
    if (!rst && class_valid && !class_ready && dut.classes.class_room) begin
      held_words++;
      if (held_words <= 5) $display("FAIL at cycle %0d: class word held with room in the queue", cycle);
    end

  // Flags in frame order
  int flags_seen = 0;

  always @(posedge clk)
    if (flags_valid != '0) begin
      if (flags_seen >= expected.size()) check(0, "flags of a frame more than expected");
      else begin
        frame_expect_t want;
        want = expected[flags_seen];
        check(flags_valid == 8'(1) << want.handset, $sformatf("flags valid %b for handset %0d", flags_valid,
                                                             want.handset));
        check(flags == 5'(want.flag_word), $sformatf("flags of handset %0d slot %0d symbol %0d: got %b want %b",
                                                   want.handset, want.slot, want.symbol, flags,
                                                   5'(want.flag_word)));
      end
      flags_seen++;
    end

  int stats_fd, stats_seen = 0;

  always @(posedge clk)
    if (stats_valid != '0) begin
      int code, handset, slot, underrun, ack_missing, ack_late, csi_missing, csi_late, late_symbols,
          missing_symbols, underrun_frames, frames_count;
      code = $fscanf(stats_fd, "%d %d %d %d %d %d %d %d %d %d %d", handset, slot, underrun, ack_missing, ack_late,
                     csi_missing, csi_late, late_symbols, missing_symbols, underrun_frames, frames_count);
      if (code != 11) check(0, "slot counts more than expected");
      else begin
        slot_stats_t want;
        want = '{handset: 3'(handset), slot: 16'(slot), underrun: underrun != 0, ack_missing: ack_missing != 0,
                 ack_late: ack_late != 0, csi_missing: csi_missing != 0, csi_late: csi_late != 0,
                 late_symbols: 16'(late_symbols), missing_symbols: 16'(missing_symbols),
                 underrun_frames: 16'(underrun_frames), frames: 16'(frames_count)};
        check(stats_valid == 8'(1) << handset, "slot counts valid on the handset's bit");
        check(stats == want, $sformatf("slot counts of handset %0d slot %0d: got %h want %h", handset, slot,
                                       stats, want));
      end
      stats_seen++;
    end

  //============================================================================
  // Events
  //============================================================================

  initial begin
    int     fd, code, a, b, c, d, e, f, g, h, i, j, k, l, m;
    longint when, c_init;
    string  kind;
    if (!$value$plusargs("vectors=%s", folder)) $fatal(1, "no +vectors=");
    stalls = $test$plusargs("stalls");
    load_inputs();
    load_expected();
    stats_fd = $fopen({folder, "/expect_stats.txt"}, "r");
    fd       = $fopen({folder, "/events.txt"}, "r");
    if (fd == 0 || stats_fd == 0) $fatal(1, "missing vector files");

    repeat (4) @(posedge clk);
    #1 rst = 1'b0;

    forever begin
      code = $fscanf(fd, "%d %s", when, kind);
      if (code != 2) begin
        check(0, "events end without E");
        break;
      end
      while (cycle < when) @(posedge clk);
      if (kind == "E") break;
      case (kind)
        "S": begin
          code = $fscanf(fd, "%d", a);
          #1 current_slot = 16'(a);
          slots_running = 1'b1;
        end
        "P": begin
          code = $fscanf(fd, "%d", a);
          #1;
          passed_any  = 1'b1;
          passed_slot = 16'(a);
        end
        "U": begin
          code = $fscanf(fd, "%d %d %d %d %d %d %d %d %d", a, b, d, e, f, g, h, i, c_init);
          #1;
          setup_valid = 1'b1;
          setup = '{handset: 3'(a), slot: 16'(b), qm_code: 3'(d), ack_mode: 2'(e),
                    g_ack: 13'(f), g_reserved: 13'(g), g_csi1: 13'(h), g_csi2: 13'(i), c_init: 31'(c_init)};
          @(posedge clk);
          #1 setup_valid = 1'b0;
        end
        "F": begin
          code = $fscanf(fd, "%d %d %d %d %d %d %d %d %d %d %d %d %d", a, b, c, d, e, f, g, h, i, j, k, l, m);
          #1;
          frame_valid = 1'b1;
          frame = '{handset: 3'(a), slot: 16'(b), symbol: 4'(c), qm_code: 3'(d), res: 12'(e), bits: 15'(f),
                    data_bits: 15'(g), ack_symbols: 13'(h), csi1_symbols: 13'(i), csi2_symbols: 13'(j),
                    header_cycle: '0, cutoff_tick: 20'(k), first_of_slot: l != 0, last_of_slot: m != 0};
          @(posedge clk);
          #1 frame_valid = 1'b0;
        end
        "M": begin
          code = $fscanf(fd, "%d", a);
          message_queue.push_back(a);
        end
        "C": begin
          code = $fscanf(fd, "%d", a);
          stream_queue.push_back(a);
        end
        "D": begin
          code = $fscanf(fd, "%d", a);
          #1;
          class_due         = 1'b1;
          class_due_handset = 3'(a);
          @(posedge clk);
          #1 class_due = 1'b0;
        end
        default: begin
          check(0, {"unparsed event ", kind});
          break;
        end
      endcase
    end

    begin
      int    rest, dfd;
      string word;
      check(frame_now == expected.size() && word_now == 0,
            $sformatf("payload of %0d frames, want %0d", frame_now, expected.size()));
      check(symbol_frame == expected.size(), $sformatf("merged symbols of %0d frames, want %0d", symbol_frame,
                                                       expected.size()));
      check(flags_seen == expected.size(), $sformatf("flags of %0d frames, want %0d", flags_seen,
                                                     expected.size()));
      code = $fscanf(stats_fd, "%s", word);
      check(code == 1 && word == "Z", $sformatf("slot counts missing after %0d", stats_seen));
      dfd = $fopen({folder, "/expect_dropped.txt"}, "r");
      code = $fscanf(dfd, "%d", rest);
      check(code == 1 && dropped_messages == 16'(rest),
            $sformatf("dropped messages %0d, want %0d", dropped_messages, rest));
      dfd = $fopen({folder, "/expect_stored.txt"}, "r");
      code = $fscanf(dfd, "%d", rest);
      check(code == 1 && stored_messages == 16'(rest),
            $sformatf("stored messages %0d, want %0d", stored_messages, rest));
    end
    if (!stalls) begin
      check(late_spans == 0, $sformatf("%0d frames spread over more than D - 1 cycles (worst by %0d)",
                                       late_spans, worst_span));
      check(late_words == 0, $sformatf("%0d payload words after their framer deadline", late_words));
    end
    check(held_words == 0, $sformatf("%0d cycles with a class word held while the queue had room", held_words));
    check(flag_errors == 0, $sformatf("%0d cycles with window flags unequal to their compare", flag_errors));
    check(ring_clashes == 0, $sformatf("%0d ring lines read while written", ring_clashes));
    check(port_clashes == 0, $sformatf("%0d UCI store reads on a write port while written", port_clashes));
    check(uci_steps == 0, $sformatf("%0d UCI offsets off the Qm grid", uci_steps));
    $display("%0d frames, %0d slot counts", frame_now, stats_seen);
    if (!stalls) $display("least margin: %0d cycles on a frame's word span, %0d cycles on a payload deadline (%s)",
                          span_margin, payload_margin, payload_where);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "shared placement testbench failed");
    $finish;
  end

  initial begin
    #2000ms;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "shared placement testbench timed out");
  end

endmodule
