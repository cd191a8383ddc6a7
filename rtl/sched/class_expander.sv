//------------------------------------------------------------------------------
// class_expander.sv : class-bus stream of queued frames
//------------------------------------------------------------------------------

module class_expander
  import ulsch_pkg::*;
  import sched_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  input  logic          push,
  input  stream_job_t   pushed,
  input  logic [21:0]   cycle_count,

  output logic          entry_request,
  output logic [7:0]    entry_address,
  input  logic          entry_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  input  symbol_entry_t entry_data,     // frame counts are not needed here
  /* verilator lint_on UNUSEDSIGNAL */

  output logic          class_due,
  output logic [2:0]    class_due_handset,

  output logic          class_valid,
  output logic [35:0]   class_word,
  output logic [3:0]    class_count,
  output logic          class_last,
  input  logic          class_ready
);

  //============================================================================
  // Stream queue, read ahead by the fetch and behind by the output
  //============================================================================

  logic [9:0]  fetch_queue [16];
  logic [21:0] output_queue [16];
  logic [4:0]  queue_write, fetch_read, output_read;

  always_ff @(posedge clk)
    if (push) begin
      fetch_queue[queue_write[3:0]]  <= {pushed.parity, pushed.handset, pushed.symbol, pushed.ack_mode};
      output_queue[queue_write[3:0]] <= pushed.merge_cycle;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)       queue_write <= '0;
    else if (push) queue_write <= queue_write + 1'b1;

  //============================================================================
  // Entry fetch, one frame ahead of the engine
  //============================================================================

  typedef enum logic [1:0] {IDLE, REQUEST, READ, TAKE} fetch_t;

  fetch_t           fetch;
  logic [9:0]       job;
  logic             next_valid, load_ready;
  logic [11:0]      next_n;
  logic [5:0]       next_period, next_offset;
  logic [2:0][11:0] next_step, next_reach;
  logic             next_reserved, next_rate;

  assign entry_request = fetch == REQUEST;
  assign entry_address = job[9:2];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fetch      <= IDLE;
      fetch_read <= '0;
      next_valid <= 1'b0;
    end else begin
      if (next_valid && load_ready) next_valid <= 1'b0;
      case (fetch)
        IDLE:
          if (fetch_read != queue_write && !next_valid) begin
            fetch_read <= fetch_read + 1'b1;
            fetch      <= REQUEST;
          end
        REQUEST: if (entry_grant) fetch <= READ;
        READ:    fetch <= TAKE;
        default: begin
          next_valid <= 1'b1;
          fetch      <= IDLE;
        end
      endcase
    end

  always_ff @(posedge clk) begin
    if (fetch == IDLE) job <= fetch_queue[fetch_read[3:0]];
    if (fetch == TAKE) begin
      next_n        <= entry_data.n;
      next_period   <= entry_data.ptrs_period;
      next_offset   <= entry_data.ptrs_offset;
      next_step     <= entry_data.step;
      next_reach    <= entry_data.reach;
      next_reserved <= job[1:0] == ACK_RESERVED;
      next_rate     <= job[1:0] == ACK_RATE;
    end
  end

  //============================================================================
  // Engine
  //============================================================================

  logic        allow, issue;
  logic        word_valid, word_last;
  logic [35:0] word;
  logic [3:0]  word_count;

  class_engine engine (
    .clk, .rst,
    .load          (next_valid),
    .load_ready,
    .n             (next_n),
    .ptrs_period   (next_period),
    .ptrs_offset   (next_offset),
    .step          (next_step),
    .reach         (next_reach),
    .reserved_mode (next_reserved),
    .rate_mode     (next_rate),
    .allow, .issue,
    .word_valid, .word, .word_count, .word_last
  );

  //============================================================================
  // Word queue
  //============================================================================

  // A word issues only with a place kept for it, so the queue never
  // overflows; a place is returned when its word leaves for the class bus.
  // The queue's fill and the room for another word are held as flags that
  // change by one step, so that the bus handshake reaches no compare.
  // The queue holds 32 words where the pipeline needs 14, because a short
  // frame costs the engine about five cycles. During a long frame the engine
  // then gets far enough ahead for the short frames behind it.
  logic [40:0] words [32];
  logic [40:0] head_word;
  logic [4:0]  word_write, word_read;
  logic [5:0]  credits, level;
  logic        filled, several;           // at least one word, at least two
  logic        pop;

  assign head_word = words[word_read];

  always_ff @(posedge clk)
    if (word_valid) words[word_write] <= {word_last, word_count, word};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word_write <= '0;
      word_read  <= '0;
      credits    <= 6'd32;
      allow      <= 1'b1;
      level      <= '0;
      filled     <= 1'b0;
      several    <= 1'b0;
    end else begin
      if (word_valid) word_write <= word_write + 1'b1;
      if (pop)        word_read  <= word_read + 1'b1;

      // one adder each, stepping down on an issue and up on a word
      if (issue != pop) begin
        credits <= credits + {{5{issue}}, 1'b1};
        allow   <= !issue || credits[5:1] != '0;
      end

      if (word_valid != pop) begin
        level <= level + {{5{!word_valid}}, 1'b1};
        if (word_valid) begin
          filled  <= 1'b1;
          several <= filled;
        end else begin
          filled  <= several;
          several <= level[5:2] != '0 || &level[1:0];
        end
      end
    end

  //============================================================================
  // Merge starts, announced in frame order
  //============================================================================

  // The queue is read one entry ahead into the RAM's read register, so the
  // compared entry is a plain register. It takes the entry read ahead in the
  // cycle after a pulse, when the pointer has moved on to it, and the last
  // write where that write fills it, which also covers a read that meets
  // the write of its entry. The queue's fill is taken a cycle late, so a
  // pulse never compares a stale entry; pulses are therefore two cycles
  // apart at least, which no frame of two beats or more outruns.
  (* ram_style = "block", no_rw_check *)
  logic [24:0] due_queue [16];
  logic [24:0] due_value, due_after, due_frame, written_value;
  logic [3:0]  written_address;
  logic        written_now;
  logic [4:0]  due_read, written;
  logic        announce;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] due_left;                // only the sign is read
  /* verilator lint_on UNUSEDSIGNAL */

  assign due_value = {pushed.handset, pushed.merge_cycle - 22'(DECISION_LEAD)};

  always_ff @(posedge clk)
    if (push) due_queue[queue_write[3:0]] <= due_value;

  assign due_left = cycle_count - due_frame[21:0];
  assign announce = !class_due && due_read != written && !due_left[21];

  always_ff @(posedge clk or posedge rst)
    if (rst) written_now <= 1'b0;
    else     written_now <= push;

  always_ff @(posedge clk) begin
    written_address <= queue_write[3:0];
    written_value   <= due_value;
    due_after       <= due_queue[due_read[3:0] + 4'd1];
    if (written_now && written_address == due_read[3:0]) due_frame <= written_value;
    else if (class_due)                                 due_frame <= due_after;
    if (!class_due) class_due_handset <= due_frame[24:22];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      written   <= '0;
      due_read  <= '0;
      class_due <= 1'b0;
    end else begin
      written   <= queue_write;
      class_due <= announce;
      if (announce) due_read <= due_read + 1'b1;
    end

  //============================================================================
  // Class bus, each frame from its merge start
  //============================================================================

  // The frame after the head is read from its queue and its start compared
  // in every cycle, so the head passes to it with the last word and its
  // first word can follow at once. Either frame's register may be stale for
  // a cycle after a push, but a word of that frame is then still in the
  // engine, so no word is released on it.
  logic [21:0] head_frame, next_frame;
  logic [4:0]  next_read;
  logic        reached, next_reached, open, ready_word, pass;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] wait_left, next_wait_left;   // only the signs are read
  /* verilator lint_on UNUSEDSIGNAL */

  assign wait_left      = cycle_count - head_frame;
  assign next_wait_left = cycle_count - next_frame;
  assign ready_word     = filled && (open || reached);
  assign pop            = ready_word && (!class_valid || class_ready);
  assign pass           = pop && head_word[40];

  always_ff @(posedge clk) begin
    next_frame   <= output_queue[next_read[3:0]];
    next_reached <= !next_wait_left[21];
    if (pass) begin
      head_frame <= next_frame;
      reached    <= next_reached;
    end else begin
      head_frame <= output_queue[output_read[3:0]];
      reached    <= !wait_left[21];
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      output_read <= '0;
      next_read   <= 5'd1;
      open        <= 1'b0;
      class_valid <= 1'b0;
    end else begin
      if (class_valid && class_ready) class_valid <= 1'b0;
      if (pop) begin
        class_valid <= 1'b1;
        open        <= !head_word[40];
      end
      if (pass) begin
        output_read <= output_read + 1'b1;
        next_read   <= next_read + 1'b1;
      end
    end

  always_ff @(posedge clk)
    if (pop) begin
      class_word    <= head_word[35:0];
      class_count   <= head_word[39:36];
      class_last    <= head_word[40];
    end

endmodule
