//------------------------------------------------------------------------------
// tb_host_port_script.svh : command interpreter of the host port testbench
//------------------------------------------------------------------------------

  int          base_slot = 0;
  logic [31:0] words [$];

  // Status flag bits of the record word 1 that a case names
  localparam logic [11:0] STATUS_FLAGS = 12'h00F;

  task automatic read_words(input int file, input int n);
    logic [31:0] w;
    words.delete();
    for (int i = 0; i < n; i++) begin
      void'($fscanf(file, "%h", w));
      words.push_back(w);
    end
  endtask

  task automatic expect_reply(input int code, input int count, input logic [31:0] payload [$]);
    reply_t r;
    next_reply(r, 400000);
    if (r.opcode == '0) return;
    check(r.opcode == last_opcode + OP_REPLY, $sformatf("reply opcode %h to %h", r.opcode, last_opcode));
    check(r.sequence_number == last_sequence, $sformatf("reply sequence %0d, sent %0d", r.sequence_number,
                                                        last_sequence));
    check(r.destination == HOST_MAC, "reply to the sender");
    check(int'(r.argument) == code, $sformatf("result %0d, expected %0d", r.argument, code));
    check(int'(r.count) == count, $sformatf("count %0d, expected %0d", r.count, count));
    foreach (payload[i])
      check(i < r.payload.size() && r.payload[i] == payload[i],
            $sformatf("payload word %0d %h, expected %h", i, i < r.payload.size() ? r.payload[i] : 0,
                      payload[i]));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] pair [$];
    pair = '{32'(address), value};
    send_message(OP_REG_WRITE, 16'd1, 16'd0, pair, 1'b0);
    expect_reply(0, 0, '{});
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    reply_t      r;
    logic [31:0] one [$];
    one = '{32'(address)};
    send_message(OP_REG_READ, 16'd1, 16'd0, one, 1'b0);
    next_reply(r, 400000);
    value = r.payload.size() >= 2 ? r.payload[1] : 32'hDEAD_BEEF;
  endtask

  task automatic wait_slot(input int slot, input int limit);
    int waited;
    waited = 0;
    while (!(datapath.slot_start && int'(datapath.current_slot) == (slot & 16'hFFFF)) && waited < limit) begin
      @(posedge clk_dp);
      waited++;
    end
    check(waited < limit, $sformatf("datapath slot %0d starts", slot));
  endtask

  task automatic next_record(output logic [31:0] r [4], input int limit);
    record_words_t w;
    int waited;
    waited = 0;
    while (records.size() == 0 && waited < limit) begin
      @(posedge clk_sys);
      waited++;
    end
    if (records.size() == 0) begin
      check(1'b0, "status record arrives");
      r = '{default: '0};
    end else begin
      w = records.pop_front();
      r = w.word;
    end
  endtask

  //============================================================================
  // Commands
  //============================================================================

  initial begin
    string       path, command;
    int          file, n, a, b, c, d, e;
    logic [31:0] value;
    logic [31:0] r [4];

    if (!$value$plusargs("script=%s", path)) begin
      $display("FAIL no +script");
      $display("0 passed, 1 failed");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $display("0 passed, 1 failed");
      $finish;
    end

    wait (rst_sys);
    wait (!rst_sys);
    wait (phy_reset_n);
    repeat (20) @(posedge clk_sys);

    while ($fscanf(file, "%s", command) == 1) begin
      case (command)
        "section": begin
          void'($fscanf(file, "%s", section));
        end
        "send", "lose": begin
          void'($fscanf(file, "%h %d %d %d", a, b, c, n));
          read_words(file, n);
          if (verbose) $display("%s %h sequence %0d count %0d at %0t", command, a, sequence_number, b, $time);
          send_message(8'(a), 16'(b), 16'(c), words, command == "lose");
        end
        "raw": begin
          // flags: 1 bad FCS, 2 receive error on the last byte, 4 no FCS
          bytes_t      frame;
          logic [31:0] fcs;
          frame.delete();
          void'($fscanf(file, "%d %d", a, n));
          for (int i = 0; i < n; i++) begin
            void'($fscanf(file, "%h", b));
            frame.push_back(8'(b));
          end
          if (frame.size() >= 18) begin
            last_opcode   = frame[15];
            last_sequence = {frame[16], frame[17]};
          end
          if (!a[2]) begin
            fcs = crc32(frame) ^ (a[0] ? 32'h1 : 32'h0);
            for (int i = 0; i < 4; i++) frame.push_back(fcs[8*i +: 8]);
          end
          send_raw(frame, a[1]);
        end
        "reply": begin
          void'($fscanf(file, "%d %d %d", a, b, n));
          read_words(file, n);
          expect_reply(a, b, words);
        end
        "reply_for": begin
          // a reply to the frame sent this many frames before the last one:
          // frames back, opcode, result, count, payload
          reply_t got;
          int     frame_sequence, opcode;
          void'($fscanf(file, "%d %h %d %d %d", frame_sequence, opcode, a, b, n));
          frame_sequence = int'(sequence_number) - 1 - frame_sequence;
          read_words(file, n);
          next_reply(got, 400000);
          if (got.opcode != '0) begin
            check(got.opcode == 8'(opcode) + OP_REPLY && got.sequence_number == 16'(frame_sequence),
                  $sformatf("reply %h to sequence %0d, expected %h to %0d", got.opcode, got.sequence_number,
                            8'(opcode) + OP_REPLY, frame_sequence));
            check(int'(got.argument) == a && int'(got.count) == b,
                  $sformatf("reply to %0d: result %0d count %0d, expected %0d %0d", frame_sequence, got.argument,
                            got.count, a, b));
            foreach (words[i])
              check(i < got.payload.size() && got.payload[i] == words[i],
                    $sformatf("reply to %0d: payload word %0d %h, expected %h", frame_sequence, i,
                              i < got.payload.size() ? got.payload[i] : 0, words[i]));
          end
        end
        "wait_grid": begin
          // this many clk_sys cycles after the next host slot boundary
          realtime target;
          void'($fscanf(file, "%d", a));
          target = next_grid() + a * 10ns;
          #(target - $realtime);
        end
        "loading": begin
          void'($fscanf(file, "%d", a));
          check(tables_loading == 1'(a), $sformatf("tables_loading %0d, expected %0d", tables_loading, a));
        end
        "run_starts": begin
          void'($fscanf(file, "%d", a));
          check(run_starts == a, $sformatf("%0d datapath runs started, expected %0d", run_starts, a));
        end
        "reply_bytes": begin
          reply_t got;
          bytes_t expected;
          expected.delete();
          void'($fscanf(file, "%d", n));
          for (int i = 0; i < n; i++) begin
            void'($fscanf(file, "%h", b));
            expected.push_back(8'(b));
          end
          next_reply(got, 400000);
          begin
            int first;
            first = -1;
            for (int i = 0; i < n && first < 0; i++)
              if (i >= got.raw.size() || got.raw[i] != expected[i]) first = i;
            check(first < 0 && got.raw.size() == n,
                  $sformatf("reply of %0d bytes as the model gives (%0d bytes), first difference at byte %0d",
                            got.raw.size(), n, first));
            if (first >= 0 && verbose)
              for (int i = (first > 20 ? first - 8 : 14); i < first + 8 && i < n && i < got.raw.size(); i++)
                $display("  byte %0d got %h model %h", i, got.raw[i], expected[i]);
          end
        end
        "record_abs": begin
          logic [31:0] expected [4];
          void'($fscanf(file, "%h %h %h %h", expected[0], expected[1], expected[2], expected[3]));
          next_record(r, 40 * SLOT_SYS);
          for (int k = 0; k < 4; k++)
            check(r[k] == expected[k], $sformatf("record word %0d %h, expected %h", k, r[k], expected[k]));
        end
        "reply_skip": begin
          reply_t skipped;
          next_reply(skipped, 400000);
        end
        "no_reply": begin
          void'($fscanf(file, "%d", a));
          repeat (a) @(posedge clk_sys);
          check(replies.size() == 0, "no reply");
        end
        "grant": begin
          logic [31:0] g [$];
          void'($fscanf(file, "%d %d %d %d", a, b, c, d));
          g = '{
            {16'(base_slot + b), 3'(a), 5'(a), 1'b0, 2'd0, 3'd1, 2'd0},
            {8'(c), 5'd0, 19'(d)},
            {10'd512, 3'd0, 19'd0},
            32'h0000_1234,
            32'd0, 32'd0, 32'd0, 32'd0
          };
          send_message(OP_GRANT, 16'd1, 16'd0, g, 1'b0);
        end
        "base": begin
          if (dp_running && datapath.running) begin
            wait_slot(int'(datapath.current_slot) + 1, 4 * SLOT_DP);
            base_slot = int'(datapath.current_slot);
            repeat (20) @(posedge clk_sys);
          end else
            base_slot = int'(dut.host_slot);
        end
        "boundary": begin
          void'($fscanf(file, "%d", a));
          wait_slot(base_slot + a, 6 * SLOT_DP);
        end
        "hold_writes": begin
          force dut.sdram.write_valid = 1'b0;
        end
        "issue_write": begin
          release dut.sdram.write_valid;
          do @(posedge clk_sys); while (!dut.head_pop);
          #0.1 force dut.sdram.write_valid = 1'b0;
        end
        "release_writes": begin
          release dut.sdram.write_valid;
        end
        "hold_records": begin
          datapath.hold_records = 1'b1;
        end
        "release_records": begin
          datapath.hold_records = 1'b0;
        end
        "reset": begin
          write_register(REG_CONTROL, 32'h4);
          while (dp_running) @(posedge clk_sys);
        end
        "resume": begin
          write_register(REG_CONTROL, 32'h0);
          while (!dp_running) @(posedge clk_sys);
        end
        "ref_loss": begin
          ref_good = 1'b0;
        end
        "ref_back": begin
          ref_good = 1'b1;
        end
        "wait_running": begin
          void'($fscanf(file, "%d", a));
          begin
            int waited;
            waited = 0;
            while (!datapath.running && waited < a) begin
              @(posedge clk_sys);
              waited++;
            end
            check(datapath.running, "datapath slot timer runs");
          end
        end
        "record", "record_lost": begin
          void'($fscanf(file, "%d %d %h %d", a, b, c, d));
          next_record(r, 40 * SLOT_SYS);
          if (command == "record_lost") c = c | 32'h200;
          check(r[0][31:16] == 16'(base_slot + b) && r[0][15:13] == 3'(a),
                $sformatf("record of slot %0d handset %0d, expected %0d %0d", r[0][31:16], r[0][15:13],
                          16'(base_slot + b), a));
          check((r[1][11:0] & (command == "record_lost" ? STATUS_FLAGS | 12'h200 : STATUS_FLAGS)) == 12'(c),
                $sformatf("record flags %h, expected %h", r[1][11:0], c));
          check(int'(r[1][23:16]) == d, $sformatf("record reason %0d, expected %0d", r[1][23:16], d));
          check(r[0][3:0] == dut.epoch_host, "record of the current epoch");
        end
        "record_full": begin
          // all four words, slot relative to the base
          logic [31:0] expected [4];
          void'($fscanf(file, "%d %h %h %h %h", a, expected[0], expected[1], expected[2], expected[3]));
          expected[0][31:16] = 16'(base_slot + a);
          next_record(r, 40 * SLOT_SYS);
          for (int k = 0; k < 4; k++)
            check(r[k] == expected[k], $sformatf("record word %0d %h, expected %h", k, r[k], expected[k]));
        end
        "status_frame": begin
          // the next status frame holds this many records and leaves within
          // the given cycles of the last reply
          void'($fscanf(file, "%d %d %d", a, b, c));
          begin
            int waited;
            waited = 0;
            while (status_counts.size() == 0 && waited < 100000) begin
              @(posedge clk_sys);
              waited++;
            end
          end
          if (status_counts.size() == 0) check(1'b0, "status frame arrives");
          else begin
            realtime delay;
            delay = (status_times.pop_front() - last_reply_time) / 10ns;
            check(status_counts.pop_front() == a, $sformatf("status frame of %0d records", a));
            check(delay >= b && delay <= c, $sformatf("status frame %0.0f cycles after the reply, expected %0d to %0d",
                                                       delay, b, c));
          end
        end
        "drop_records": begin
          void'($fscanf(file, "%d", a));
          check(records.size() >= a, $sformatf("%0d records waiting, %0d expected", records.size(), a));
          repeat (a) if (records.size() != 0) void'(records.pop_front());
        end
        "no_record": begin
          void'($fscanf(file, "%d", a));
          repeat (a) @(posedge clk_sys);
          check(records.size() == 0, $sformatf("no further record (%0d waiting)", records.size()));
        end
        "frames": begin
          void'($fscanf(file, "%d %d %h", a, b, c));
          begin
            int key;
            key = (base_slot + b) * 8 + a;
            if (!datapath.results.exists(key)) check(1'b0, $sformatf("slot %0d handset %0d read", base_slot + b, a));
            else
              check(datapath.results[key].uniform && datapath.results[key].first_word == 32'(c)
                    && datapath.results[key].received >= datapath.results[key].words,
                    $sformatf("block read by slot %0d handset %0d holds %h", base_slot + b, a, c));
          end
        end
        "register": begin
          void'($fscanf(file, "%h %h %h", a, b, c));
          read_register(16'(a), value);
          check((value & c) == (b & c), $sformatf("register %h reads %h, expected %h under %h", a, value, b, c));
        end
        "write_register": begin
          void'($fscanf(file, "%h %h", a, b));
          write_register(16'(a), b);
        end
        "wait": begin
          void'($fscanf(file, "%d", a));
          repeat (a) @(posedge clk_sys);
        end
        "wait_port": begin
          // A read of ID every 20 us until the port answers. Each try goes
          // out with the sequence number before the next, so the frames
          // that follow show no gap.
          int tries;
          tries = 0;
          do begin
            sequence_number--;
            send_message(OP_REG_READ, 16'd1, 16'd0, '{32'(REG_ID)}, 1'b0);
            for (int k = 0; k < 2000 && replies.size() == 0; k++) @(posedge clk_sys);
            tries++;
          end while (replies.size() == 0 && tries < 100);
          if (verbose) $display("port answers after %0d tries at %0t", tries, $time);
          expect_reply(0, 1, '{32'(REG_ID), ID_VALUE});
        end
        "idle": begin
          // line idle for this many bytes ahead of the next frame
          void'($fscanf(file, "%d", a));
          repeat (a) @(posedge clk_rx);
        end
        "device": begin
          logic [47:0] address;
          void'($fscanf(file, "%h", address));
          device_mac = address;
        end
        "cut": begin
          // a REG_READ padded to 1,000 bytes, cut after this many bytes by a
          // receive clock stop of this many ns
          bytes_t frame;
          void'($fscanf(file, "%d %d", a, b));
          frame = ethernet(device_mac, message(OP_REG_READ, 16'd1, 16'd0, '{32'(REG_ID)}));
          while (frame.size() < 1000) frame.push_back(8'h00);
          sequence_number++;
          send_cut(frame, a, b * 1ns);
        end
        "stop": begin
          // a receive clock stop of this many ns between frames
          void'($fscanf(file, "%d", a));
          stop_receive_clock(a * 1ns);
        end
        "system_reset": begin
          // CONTROL.reset, whose reply the reset may cut off
          int resets;
          resets = system_resets;
          send_message(OP_REG_WRITE, 16'd1, 16'd0, '{32'(REG_CONTROL), 32'h8}, 1'b0);
          while (system_resets == resets) @(posedge clk_sys);
          repeat (200) @(posedge clk_sys);
          replies.delete();
        end
        "idle_writes": begin
          while (dut.head_valid || dut.queue_pushed != dut.queue_popped) @(posedge clk_sys);
        end
        default: begin
          check(1'b0, {"unknown command ", command});
          break;
        end
      endcase
    end

    // Nothing may be left over.
    repeat (200) @(posedge clk_sys);
    section = "end";
    check(replies.size() == 0, $sformatf("%0d replies not expected", replies.size()));
    check(part.violations == 0, $sformatf("%0d SDRAM rule violations", part.violations));
    check(part.restarts == system_resets, $sformatf("%0d SDRAM restarts for %0d system resets", part.restarts,
                                                    system_resets));
    check(datapath.old_epoch_words == 0, "no read data without a request");
    $display("status frames %0d, table loads %0d, grants %0d, marks %0d", status_frames, datapath.table_loads,
             datapath.grants_taken, datapath.marks_taken);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    int limit;
    if (!$value$plusargs("limit_us=%d", limit)) limit = 100000;
    #(limit * 1us);
    $display("FAIL watchdog at %0d us in section %s", limit, section);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
