//------------------------------------------------------------------------------
// rate_matcher_tb.sv : rate matcher against the reference model
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module rate_matcher_tb;

  localparam int RING_BITS = 36864;
  localparam int TIMEOUT   = 4000000;
  localparam int STALL     = 100000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4 clk = ~clk;

  logic             area_valid = 1'b0;
  logic [2:0]       area_index;
  logic             area_bg2;
  logic [8:0]       area_zc;
  logic [13:0]      area_k_prime;
  logic [14:0]      area_ncb, area_k0;
  logic [3:0]       area_qm;
  logic [18:0]      area_e;
  logic [7:0]       area_busy;
  logic             coded_valid = 1'b0;
  logic             coded_ready;
  logic [6:0]       coded_column;
  logic             coded_last;
  logic [383:0]     coded_data;
  logic             reading_handset;
  logic [1:0]       ring_valid;
  logic [1:0][31:0] ring_data;
  logic [1:0][5:0]  ring_count;
  logic [1:0]       ring_ready = '0;

  rate_matcher dut (.*);

  //============================================================================
  // Vectors
  //============================================================================

  typedef struct {
    int handset;
    int bg2, zc, k_prime, ncb, k0, qm, e, columns;
    int first_column;
  } block_t;

  block_t       blocks [$];
  logic [383:0] column_store [$];
  bit           expected [2][$];
  int           block_end [2][$];
  int           drain [2];
  int           order_check [4];
  bit           have_order;

  int passed = 0;
  int failed = 0;
  int file;

  function automatic string next_token();
    string token;
    if ($fscanf(file, "%s", token) != 1)
      return "";
    return token;
  endfunction

  // Reads one scenario up to its run line, returns 0 at the end of the file
  function automatic bit read_scenario();
    string   token;
    int      count, words;
    logic [31:0]  word;
    logic [383:0] column;
    block_t  block;

    blocks.delete();
    column_store.delete();
    have_order = 1'b0;
    for (int h = 0; h < 2; h++) begin
      expected[h].delete();
      block_end[h].delete();
    end

    forever begin
      token = next_token();
      if (token == "")
        return 1'b0;
      if (token == "#") begin
        void'($fgets(token, file));
        continue;
      end
      case (token)
        "block": begin
          void'($fscanf(file, "%d %d %d %d %d %d %d %d %d", block.handset, block.bg2, block.zc,
                        block.k_prime, block.ncb, block.k0, block.qm, block.e, block.columns));
          block.first_column = column_store.size();
          for (int c = 0; c < block.columns; c++) begin
            void'($fscanf(file, "%h", column));
            column_store.push_back(column);
          end
          blocks.push_back(block);
          block_end[block.handset].push_back(
            (block_end[block.handset].size() == 0 ? 0 : block_end[block.handset][$]) + block.e);
        end
        "drain": begin
          void'($fscanf(file, "%d %d", count, words));
          drain[count] = words;
        end
        "expect": begin
          void'($fscanf(file, "%d", count));
          void'($fscanf(file, "%d", words));
          for (int b = 0; b < words; b++) begin
            if (b % 32 == 0)
              void'($fscanf(file, "%h", word));
            expected[count].push_back(word[31 - b % 32]);
          end
        end
        "before": begin
          void'($fscanf(file, "%d %d %d %d", order_check[0], order_check[1], order_check[2], order_check[3]));
          have_order = 1'b1;
        end
        "run":
          return 1'b1;
        default: begin
          $display("unparsed token '%s'", token);
          failed++;
          return 1'b0;
        end
      endcase
    end
  endfunction

  //============================================================================
  // Lane side: area set-up and encoder columns
  //============================================================================

  // Inputs change on the falling edge, and transfers are taken on the rising
  // edge from the values that both sides show just before it.
  bit running = 1'b0;
  int next_block [2];
  bit [1:0] place [2];
  int handset_blocks [2][$];
  int encoder_queue [$];
  int column_order [$];
  int column_position;
  int cycle;
  bit column_taken;

  always @(posedge clk) begin
    cycle++;
    column_taken = coded_valid && coded_ready;
  end

  always @(negedge clk) begin
    area_valid = 1'b0;

    if (running) begin
      // area set-up, one per cycle, handsets in turn
      for (int turn = 0; turn < 2; turn++) begin
        automatic int h = (cycle + turn) % 2;
        automatic int index;
        if (!area_valid && next_block[h] < handset_blocks[h].size() &&
            !area_busy[{h[0], place[h]}]) begin
          index = handset_blocks[h][next_block[h]];
          area_valid   = 1'b1;
          area_index   = {h[0], place[h]};
          area_bg2     = blocks[index].bg2[0];
          area_zc      = 9'(blocks[index].zc);
          area_k_prime = 14'(blocks[index].k_prime);
          area_ncb     = 15'(blocks[index].ncb);
          area_k0      = 15'(blocks[index].k0);
          area_qm      = 4'(blocks[index].qm);
          area_e       = 19'(blocks[index].e);
          place[h]     = place[h] == 2'd2 ? 2'd0 : place[h] + 2'd1;
          next_block[h]++;
          encoder_queue.push_back(index);
        end
      end

      // encoder columns in a random order with gaps
      if (column_taken) begin
        column_taken = 1'b0;
        coded_valid  = 1'b0;
        column_position++;
        if (column_position == column_order.size()) begin
          void'(encoder_queue.pop_front());
          column_order.delete();
        end
      end
      if (encoder_queue.size() != 0 && column_order.size() == 0) begin
        for (int c = 0; c < blocks[encoder_queue[0]].columns; c++)
          column_order.push_back(c);
        column_order.shuffle();
        column_position = 0;
      end
      if (!coded_valid && column_position < column_order.size() && $urandom_range(3) != 0) begin
        coded_valid  = 1'b1;
        coded_column = 7'(column_order[column_position] + 2);
        coded_last   = column_position == column_order.size() - 1;
        coded_data   = column_store[blocks[encoder_queue[0]].first_column +
                                    column_order[column_position]];
      end
    end
  end

  //============================================================================
  // Rings
  //============================================================================

  int level [2];
  int last_activity;
  int received [2];
  int bad_bits [2];
  int reach_cycle [2];
  int first_bad [2][$];

  always @(posedge clk)
    if (running)
      for (int h = 0; h < 2; h++) begin
        if (ring_valid[h] && ring_ready[h]) begin
          last_activity = cycle;
          for (int b = 0; b < int'(ring_count[h]); b++) begin
            if (received[h] >= expected[h].size() ||
                ring_data[h][31 - b] !== expected[h][received[h]]) begin
              bad_bits[h]++;
              first_bad[h].push_back(received[h]);
            end
            received[h]++;
            if (have_order && h == order_check[2] && received[h] == order_check[3])
              reach_cycle[1] = cycle;
            if (have_order && h == order_check[0] && received[h] == order_check[1])
              reach_cycle[0] = cycle;
          end
          level[h] += int'(ring_count[h]);
        end
        level[h] = level[h] > drain[h] ? level[h] - drain[h] : 0;
      end

  always @(negedge clk)
    for (int h = 0; h < 2; h++)
      ring_ready[h] = running && level[h] + 64 <= RING_BITS && $urandom_range(7) != 0;

  //============================================================================
  // Checks
  //============================================================================

  // A set-up row write that meets a row write-back is held for a few
  // cycles. It must be done before the set-up's block is activated.
  int held_at_activation = 0;

  always @(posedge clk)
    if (dut.activate && dut.setup_pending)
      held_at_activation++;

  // A row has at most one chunk in the packer, from its issue to its store.
  bit [7:0] in_packer = '0;
  int       second_chunk = 0;

  always @(posedge clk) begin
    if (dut.store_valid)
      in_packer[dut.store_row] = 1'b0;
    if (dut.issue) begin
      if (in_packer[dut.row_pointer])
        second_chunk++;
      in_packer[dut.row_pointer] = 1'b1;
    end
  end

  // The reading handset's spare has a register of its own, which must match
  // that handset's flag whenever words are read.
  int spare_mismatch = 0;

  always @(negedge clk)
    if (dut.reading && dut.spare_full != dut.spare_valid[dut.handset])
      spare_mismatch++;

  task automatic check(input bit condition, input string what);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic run_scenario(input int number);
    int start;
    rst = 1'b1;
    repeat (4) @(negedge clk);
    for (int h = 0; h < 2; h++) begin
      handset_blocks[h].delete();
      next_block[h]  = 0;
      place[h]       = 2'd0;
      level[h]       = 0;
      received[h]    = 0;
      bad_bits[h]    = 0;
      reach_cycle[h] = -1;
      first_bad[h].delete();
    end
    foreach (blocks[index])
      handset_blocks[blocks[index].handset].push_back(index);
    encoder_queue.delete();
    column_order.delete();
    coded_valid = 1'b0;
    rst = 1'b0;
    @(negedge clk);
    running = 1'b1;
    start = cycle;
    last_activity = cycle;
    while ((received[0] < expected[0].size() || received[1] < expected[1].size()) &&
           cycle - start < TIMEOUT && cycle - last_activity < STALL)
      @(negedge clk);
    repeat (200) @(negedge clk);
    running = 1'b0;

    for (int h = 0; h < 2; h++) begin
      int block_start = 0;
      foreach (block_end[h][r]) begin
        int wrong = 0;
        foreach (first_bad[h][i])
          if (first_bad[h][i] >= block_start && first_bad[h][i] < block_end[h][r])
            wrong++;
        check(wrong == 0 && received[h] >= block_end[h][r],
              $sformatf("scenario %0d handset %0d block %0d: %0d bits wrong, %0d of %0d received",
                        number, h, r, wrong, received[h], block_end[h][r]));
        block_start = block_end[h][r];
      end
      check(received[h] == expected[h].size(),
            $sformatf("scenario %0d handset %0d: %0d bits received, %0d expected",
                      number, h, received[h], expected[h].size()));
    end
    if (have_order)
      check(reach_cycle[0] >= 0 && reach_cycle[1] >= 0 && reach_cycle[0] < reach_cycle[1],
            $sformatf("scenario %0d: handset %0d bit %0d at cycle %0d, handset %0d bit %0d at cycle %0d",
                      number, order_check[0], order_check[1], reach_cycle[0], order_check[2], order_check[3],
                      reach_cycle[1]));
    $display("scenario %0d done in %0d cycles", number, cycle - start);
  endtask

  initial begin
    string path;
    int    number = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("no +vectors file given");
      $display("0 passed, 1 failed");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      $display("0 passed, 1 failed");
      $fatal(1);
    end
    while (read_scenario())
      run_scenario(number++);
    check(held_at_activation == 0,
          $sformatf("set-up row write still held at %0d activations", held_at_activation));
    check(second_chunk == 0,
          $sformatf("%0d chunks issued to a row with a chunk in the packer", second_chunk));
    check(spare_mismatch == 0,
          $sformatf("spare flag of the reading handset wrong in %0d cycles", spare_mismatch));
    if (number == 0)
      failed++;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

endmodule
