//------------------------------------------------------------------------------
// write_queue.sv : SDRAM write queue, descriptors and data words
//------------------------------------------------------------------------------

module write_queue
  import host_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // Producer: the words of an entry first, then its descriptor
  output logic              room,
  input  logic              push_data,
  input  logic [31:0]       push_word,
  input  logic              push_descriptor,
  /* verilator lint_off UNUSEDSIGNAL */
  input  write_descriptor_t push_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  // Controller
  output logic              head_valid,
  output write_descriptor_t head,
  input  logic              head_pop,
  // The controller keeps its own index into the four data slots and
  // reports each word it takes a cycle later.
  output logic              data_valid,
  input  logic [1:0]        data_index,
  output logic [31:0]       data_word,
  input  logic              data_pop,

  // Entry counts, for waiting until earlier entries have issued
  output logic [7:0]        pushed,
  output logic [7:0]        popped
);

  localparam int SKID = 4;

  //============================================================================
  // Descriptors
  //============================================================================

  // A buffer write's buffer and offset are bits 21:14 and 13:0 of its
  // address, so only the address is stored and the head takes both from it.
  // The controller reads them only for buffer writes.
  typedef struct packed {
    logic [23:0] address;
    logic [8:0]  count;
    logic        buffer_write;
    logic        restart;
  } stored_descriptor_t;

  stored_descriptor_t descriptors [16];
  stored_descriptor_t head_stored;
  logic [3:0]         descriptor_tail, descriptor_head;
  logic [4:0]         descriptor_count;

  always_ff @(posedge clk)
    if (push_descriptor)
      descriptors[descriptor_tail] <= '{address: push_entry.address, count: push_entry.count,
                                        buffer_write: push_entry.buffer_write,
                                        restart: push_entry.restart};

  // The head flag is registered from the next count, so the controller's
  // choice of burst sees no compare of the pointers. Both next counts are
  // formed ahead of the pop, which only selects one.
  logic [4:0] count_up, count_down;

  assign count_up   = descriptor_count + 5'd1;
  assign count_down = descriptor_count - 5'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      descriptor_tail  <= '0;
      descriptor_head  <= '0;
      descriptor_count <= '0;
      head_valid       <= 1'b0;
      pushed           <= '0;
      popped           <= '0;
    end else begin
      if (push_descriptor && !head_pop)      descriptor_count <= count_up;
      else if (!push_descriptor && head_pop) descriptor_count <= count_down;
      head_valid       <= push_descriptor || (head_pop ? descriptor_count > 5'd1 : descriptor_count != '0);
      if (push_descriptor) begin
        descriptor_tail <= descriptor_tail + 4'd1;
        pushed          <= pushed + 8'd1;
      end
      if (head_pop) begin
        descriptor_head <= descriptor_head + 4'd1;
        popped          <= popped + 8'd1;
      end
    end

  assign head_stored = descriptors[descriptor_head];
  assign head        = '{address: head_stored.address, count: head_stored.count,
                         buffer_write: head_stored.buffer_write, buffer: head_stored.address[21:14],
                         restart: head_stored.restart, offset: head_stored.address[13:0]};

  //============================================================================
  // Data words
  //============================================================================

  // A word is fetched only after it is written, so no read meets a write
  // of its word and the memory needs no collision logic.
  (* no_rw_check *)
  logic [31:0] words [1024];
  logic [9:0]  word_tail, word_fetch, word_head;
  logic [31:0] fetched, staged;
  logic        fetch, fetch_valid, staged_valid;
  logic [2:0]  skid_count, in_flight;
  logic [31:0] skid [SKID];
  logic [1:0]  skid_write;
  logic [9:0]  used;

  // Room for the longest entry and a free descriptor. At most 1,022 words
  // are held, so the pointers need no wrap bit.
  assign used = word_tail - word_head;

  always_ff @(posedge clk or posedge rst)
    if (rst) room <= 1'b0;
    else     room <= !above(32'(used), 1024 - MAX_BLOCK_WORDS - 2)
                     && !above(32'(descriptor_count), 32'd14);

  // A word taken is reported a cycle late, so the report this cycle already
  // counts as a free slot.
  assign in_flight = skid_count + 3'(fetch_valid) + 3'(staged_valid);
  assign fetch     = word_fetch != word_tail && (in_flight < 3'(SKID) || (data_pop && in_flight == 3'(SKID)));

  always_ff @(posedge clk) begin
    if (push_data) words[word_tail] <= push_word;
    fetched <= words[word_fetch];
    staged  <= fetched;
    if (staged_valid) skid[skid_write] <= staged;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word_tail    <= '0;
      word_fetch   <= '0;
      word_head    <= '0;
      fetch_valid  <= 1'b0;
      staged_valid <= 1'b0;
      skid_count   <= '0;
      skid_write   <= '0;
    end else begin
      if (push_data) word_tail  <= word_tail + 10'd1;
      if (fetch)     word_fetch <= word_fetch + 10'd1;
      if (data_pop)  word_head  <= word_head + 10'd1;
      fetch_valid  <= fetch;
      staged_valid <= fetch_valid;
      if (staged_valid) skid_write <= skid_write + 2'd1;
      if (staged_valid && !data_pop)      skid_count <= skid_count + 3'd1;
      else if (!staged_valid && data_pop) skid_count <= skid_count - 3'd1;
    end

  // A word taken is counted a cycle late, so the count of held words is at
  // most one high and no slot is refilled before it is taken.
  assign data_valid = skid_count != '0;

  // The slots are distributed RAM, read by the controller's index.
  assign data_word = skid[data_index];

endmodule
