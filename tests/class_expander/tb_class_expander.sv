//------------------------------------------------------------------------------
// tb_class_expander.sv : class stream against reference classes
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_class_expander;
  import ulsch_pkg::*;
  import sched_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4 clk = !clk;

  //============================================================================
  // Device under test and its entry memory
  //============================================================================

  logic          push = 1'b0;
  stream_job_t   pushed = '0;
  logic [21:0]   cycle_count = '0;
  logic          entry_request, entry_grant;
  logic [7:0]    entry_address;
  symbol_entry_t entry_data;
  logic          class_due, class_valid, class_last, class_ready = 1'b0;
  logic [2:0]    class_due_handset;
  logic [35:0]   class_word;
  logic [3:0]    class_count;

  class_expander dut (
    .clk, .rst, .push, .pushed, .cycle_count,
    .entry_request, .entry_address, .entry_grant, .entry_data,
    .class_due, .class_due_handset,
    .class_valid, .class_word, .class_count, .class_last, .class_ready
  );

  symbol_entry_t entries [256];
  symbol_entry_t entry_read;
  logic          stall_grants = 1'b0;
  logic          stall_ready = 1'b0;

  // Entries arrive two cycles after their grant, as from the scheduler's
  // registered RAM, and grants are withheld at random to model the shared port.
  always_ff @(posedge clk) begin
    entry_read  <= entries[entry_address];
    entry_data  <= entry_read;
    cycle_count <= cycle_count + 1'b1;
    class_ready <= !stall_ready || $urandom_range(0, 3) != 0;
  end
  assign entry_grant = entry_request && !(stall_grants && $urandom_range(0, 2) == 0);

  //============================================================================
  // Expected words
  //============================================================================

  localparam int WORDS = 273;

  logic [35:0] want [2 * 14 * 8 * WORDS];
  int          want_count [2 * 14 * 8];
  int          want_n [2 * 14 * 8];
  int          passed = 0, failed = 0;

  typedef struct {
    int          key;
    logic [2:0]  handset;
    longint      merge;
    logic        timed;                 // queued ahead of its merge
  } frame_check_t;

  frame_check_t frames [$];
  frame_check_t to_announce [$];

  task automatic fail(input string message);
    failed++;
    if (failed <= 20) $display("%0t: %s", $time, message);
  endtask

  //============================================================================
  // Class-bus checker
  //============================================================================

  // The self-check moves the merge starts the checker expects, or tightens
  // the allowed rate, to see each timing check fail.
  int     merge_shift = 0;
  int     rate_slack = 4;

  int     word_index = 0;
  longint head_since;
  longint last_end = -1;
  logic   head_seen = 1'b0;
  logic   next_waiting = 1'b0;             // the next frame's first word was queued

  always @(posedge clk)
    if (!rst && class_valid && !head_seen) begin
      head_seen  = 1'b1;
      head_since = longint'(cycle_count);
    end

  // Merge starts are announced in frame order, four cycles ahead, and
  // before the frame's first word
  always @(posedge clk)
    if (!rst && class_due) begin
      if (to_announce.size() == 0)
        fail("merge start announced without a frame");
      else begin
        frame_check_t f;
        f = to_announce.pop_front();
        if (class_due_handset !== f.handset)
          fail($sformatf("frame %0d announced for handset %0d", f.key, class_due_handset));
        else if (longint'(cycle_count) < f.merge - 4)
          fail($sformatf("frame %0d announced %0d cycles before its merge", f.key, f.merge - longint'(cycle_count)));
        else if (f.timed && longint'(cycle_count) > f.merge - 2)
          fail($sformatf("frame %0d announced %0d cycles before its merge", f.key, f.merge - longint'(cycle_count)));
        else
          passed++;
      end
    end

  always @(posedge clk)
    if (!rst && class_valid && class_ready) begin
      if (frames.size() == 0)
        fail("class word without a frame");
      else begin
        frame_check_t f;
        int           remaining;
        f = frames[0];
        if (word_index == 0) begin
          if (head_since < f.merge)
            fail($sformatf("frame %0d starts %0d cycles before its merge", f.key, f.merge - head_since));
          // a frame whose stream had the bus to itself starts at most 4 cycles late
          else if (f.timed && last_end < f.merge && head_since > f.merge + 4)
            fail($sformatf("frame %0d starts %0d cycles after its merge", f.key, head_since - f.merge));
          // a frame due and queued as the frame ahead of it ends follows that frame at once
          else if (f.timed && last_end >= f.merge && next_waiting && head_since > last_end + 1)
            fail($sformatf("frame %0d starts %0d cycles after the frame before", f.key, head_since - last_end));
          else
            passed++;
        end
        remaining = want_n[f.key] - 12 * word_index;
        if (class_word !== want[f.key * WORDS + word_index] ||
            class_count !== 4'(remaining > 12 ? 12 : remaining) ||
            class_last !== (word_index == want_count[f.key] - 1))
          fail($sformatf("frame %0d word %0d: count %0d last %0d %h, want %h",
                         f.key, word_index, class_count, class_last, class_word,
                         want[f.key * WORDS + word_index]));
        else
          passed++;
        word_index++;
        head_seen = 1'b0;
        if (class_last) begin
          void'(frames.pop_front());
          word_index   = 0;
          last_end     = longint'(cycle_count);
          next_waiting = dut.filled;
        end
      end
    end

  //============================================================================
  // Stimulus
  //============================================================================

  task automatic send(input int slot_index, input int handset, input int symbol, input int mode,
                      input longint merge, input logic timed);
    frame_check_t f;
    f.key     = (slot_index % 2 * 14 + symbol) * 8 + handset;
    f.handset = 3'(handset);
    f.merge   = merge + merge_shift;
    f.timed   = timed;
    frames.push_back(f);
    to_announce.push_back(f);
    @(posedge clk);
    push                <= 1'b1;
    pushed.handset      <= 3'(handset);
    pushed.parity       <= slot_index[0];
    pushed.symbol       <= 4'(symbol);
    pushed.ack_mode     <= 2'(mode);
    pushed.merge_cycle  <= 22'(merge);
    @(posedge clk);
    push <= 1'b0;
  endtask

  task automatic drain_to(input int level, input int limit);
    int cycles;
    cycles = 0;
    while (frames.size() > level) begin
      @(posedge clk);
      cycles++;
      if (cycles > limit) $fatal(1, "the stream stopped with %0d frames queued", frames.size());
    end
  endtask

  task automatic drain(input int limit, input string what);
    int cycles;
    cycles = 0;
    while (frames.size() != 0) begin
      @(posedge clk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("%s: %0d frames left after %0d cycles", what, frames.size(), limit));
        frames.delete();
        to_announce.delete();
        word_index = 0;
        break;
      end
    end
  endtask

  initial begin
    string       directory;
    int          file, lines, handset, l, count, slot_index, words_total, frames_total;
    int          modes [8];
    logic [7:0]  want_active, want_reserved, want_rate;
    logic [165:0] value;
    logic [35:0] expected;
    longint      started, spent;
    symbol_entry_t e;

    if (!$value$plusargs("vectors=%s", directory)) $fatal(1, "no +vectors= directory");
    void'($value$plusargs("merge_shift=%d", merge_shift));
    void'($value$plusargs("rate_slack=%d", rate_slack));
    file = $fopen({directory, "/slots.txt"}, "r");
    if (file == 0) $fatal(1, "no slots file");

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    slot_index = 0;
    while ($fscanf(file, "%h %h %h %h\n", want_active, want_reserved, want_rate, lines) == 4) begin
      for (int i = 0; i < 14 * 8; i++) want_count[(slot_index % 2 * 14) * 8 + i] = 0;
      for (int i = 0; i < lines; i++) begin
        if ($fscanf(file, "%h %h %h %h\n", handset, l, value, count) != 4) $fatal(1, "short file");
        e = symbol_entry_t'(value);
        entries[{slot_index[0], 3'(handset), 4'(l)}] = e;
        want_count[(slot_index % 2 * 14 + l) * 8 + handset] = e.res == 0 ? 0 : count;
        want_n[(slot_index % 2 * 14 + l) * 8 + handset]     = int'(e.n);
        for (int w = 0; w < count; w++) begin
          if ($fscanf(file, "%h\n", expected) != 1) $fatal(1, "short file");
          want[((slot_index % 2 * 14 + l) * 8 + handset) * WORDS + w] = expected;
        end
      end
      for (int h = 0; h < 8; h++)
        modes[h] = want_reserved[h] ? 1 : want_rate[h] ? 2 : 0;
      stall_grants = slot_index[0];
      stall_ready  = slot_index % 3 == 2;

      // every frame of the slot at once, merges already past: full rate
      words_total  = 0;
      frames_total = 0;
      started      = longint'(cycle_count);
      for (int s = 0; s < 14; s++)
        for (int h = 0; h < 8; h++)
          if (want_active[h] && want_count[(slot_index % 2 * 14 + s) * 8 + h] != 0) begin
            send(slot_index, h, s, modes[h], longint'(cycle_count) - 4, 1'b0);
            words_total  += want_count[(slot_index % 2 * 14 + s) * 8 + h];
            frames_total += 1;
            // keep the stream queue within its 16 frames
            if (frames.size() > 12) drain_to(12, 40000);
          end
      drain(40000, "full-rate slot");
      spent = longint'(cycle_count) - started;
      $display("slot %0d: %0d frames, %0d words in %0d cycles", slot_index, frames_total, words_total, spent);
      if (!stall_ready && !stall_grants && spent > words_total + rate_slack * frames_total + 10 * rate_slack)
        fail($sformatf("slot %0d: %0d words took %0d cycles", slot_index, words_total, spent));
      else
        passed++;

      // each symbol's frames queued ahead of merges spaced by two cycles
      for (int s = 0; s < 14; s += 5) begin
        longint base;
        int     k;
        base = longint'(cycle_count) + 300;
        k    = 0;
        for (int h = 0; h < 8; h++)
          if (want_active[h] && want_count[(slot_index % 2 * 14 + s) * 8 + h] != 0) begin
            send(slot_index, h, s, modes[h], base + 2 * k, 1'b1);
            k++;
          end
        drain(20000, "spaced frames");
      end
      slot_index++;
    end
    $fclose(file);

    if (slot_index == 0) $fatal(1, "no slots read");
    $display("%0d slots", slot_index);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
