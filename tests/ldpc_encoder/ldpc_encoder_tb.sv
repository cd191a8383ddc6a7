//------------------------------------------------------------------------------
// ldpc_encoder_tb.sv : encoder against model vectors and parity checks
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module ldpc_encoder_tb;

  localparam int BLOCKS       = 512;
  localparam int FAST_LIMIT   = 800;
  localparam int STALL_LIMIT  = 200000;

  //============================================================================
  // Device under test
  //============================================================================

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         table_valid = 1'b0;
  logic [3:0]   table_id = '0;
  logic [11:0]  table_addr = '0;
  logic [31:0]  table_data = '0;
  logic         start_valid = 1'b0;
  logic         start_ready;
  logic         start_bg2 = 1'b0;
  logic [8:0]   start_zc = '0;
  logic [2:0]   start_set = '0;
  logic         plan_valid = 1'b0;
  logic         plan_ready;
  logic         plan_bg2 = 1'b0;
  logic [5:0]   plan_split_row = '0;
  logic [5:0]   plan_gap_row = '0;
  logic [5:0]   plan_last_row = '0;
  logic [6:0]   plan_emits = '0;
  logic         info_valid = 1'b0;
  logic         info_ready;
  logic [383:0] info_data = '0;
  logic         coded_valid;
  logic         coded_ready = 1'b0;
  logic [6:0]   coded_column;
  logic         coded_last;
  logic [383:0] coded_data;

  always #4 clk = !clk;

  ldpc_encoder dut (.*);

  //============================================================================
  // Vectors and results
  //============================================================================

  logic         block_bg2      [BLOCKS];
  int           block_zc       [BLOCKS];
  int           block_set      [BLOCKS];
  bit           block_fast     [BLOCKS];
  int           block_plan     [BLOCKS][4];   // split, gap and last row, columns sent
  bit           block_wanted   [BLOCKS][68];
  logic [383:0] block_info     [BLOCKS][22];
  logic [383:0] block_expected [BLOCKS][68];
  int           block_first    [BLOCKS];
  logic [383:0] received       [68];
  bit           seen           [68];

  logic [15:0]  reference_pos   [2][316];
  logic [8:0]   reference_shift [2][2528];

  int           cycle;
  int           started;
  int           checked;
  int           last_progress;
  int           passed;
  int           failed;
  int           column_mismatches;
  int           parity_failures;
  int           high_bit_failures;
  int           order_failures;
  int           invariant_failures;
  int           last_failures;
  int           plans_given;
  bit           vectors_done;
  bit           flip;
  string        vector_path;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic int columns_of(input logic graph2);
    return graph2 ? 52 : 68;
  endfunction

  function automatic int parity_of(input logic graph2);
    return graph2 ? 10 : 22;
  endfunction

  function automatic int entries_of(input logic graph2);
    return graph2 ? 197 : 316;
  endfunction

  // Bit k of the result is bit (k + shift) mod zc of the block.
  function automatic logic [383:0] lift(input logic [383:0] block, input int shift, input int zc);
    logic [383:0] lifted = '0;
    for (int k = 0; k < zc; k++)
      lifted[k] = block[(k + shift) % zc];
    return lifted;
  endfunction

  //============================================================================
  // Driver
  //============================================================================

  task automatic send_table(input int id, input int address, input logic [31:0] data);
    table_valid = 1'b1;
    table_id    = 4'(id);
    table_addr  = 12'(address);
    table_data  = data;
    @(negedge clk);
    table_valid = 1'b0;
    if ($urandom_range(0, 7) == 0)
      @(negedge clk);
  endtask

  task automatic send_block(input int index);
    if (block_fast[index])
      wait_drained();

    start_valid = 1'b1;
    start_bg2   = block_bg2[index];
    start_zc    = 9'(block_zc[index]);
    start_set   = 3'(block_set[index]);
    while (!start_ready) @(negedge clk);
    @(negedge clk);
    start_valid = 1'b0;
    started     = started + 1;

    for (int column = 0; column < parity_of(block_bg2[index]); column++) begin
      while (!block_fast[index] && $urandom_range(0, 3) == 0) @(negedge clk);
      info_valid = 1'b1;
      info_data  = block_info[index][column];
      while (!info_ready) @(negedge clk);
      if (column == 0)
        block_first[index] = cycle;
      @(negedge clk);
      info_valid = 1'b0;
    end
  endtask

  // Plans are offered in block order, each as soon as its block is read.
  // With +emits_off each plan counts one column too many.
  bit emits_off;

  initial emits_off = $test$plusargs("emits_off");

  initial begin : plan_driver
    forever begin
      @(negedge clk);
      if (plans_given < started + 1 && block_plan[plans_given][3] != 0) begin
        plan_valid      = 1'b1;
        plan_bg2        = block_bg2[plans_given];
        plan_split_row  = 6'(block_plan[plans_given][0]);
        plan_gap_row    = 6'(block_plan[plans_given][1]);
        plan_last_row   = 6'(block_plan[plans_given][2]);
        plan_emits      = 7'(block_plan[plans_given][3] + int'(emits_off));
        do @(posedge clk); while (!plan_ready);
        @(negedge clk);
        plan_valid = 1'b0;
        plans_given++;
      end
    end
  end

  task automatic wait_drained();
    while (checked != started) @(negedge clk);
    repeat (4) @(negedge clk);
  endtask

  task automatic read_vectors();
    int    file, count, index, graph2, zc, set_index, fast, id, address, column;
    int    split_row, gap_row, last_row;
    logic [31:0]  word;
    logic [383:0] data;
    string tag;

    file = $fopen(vector_path, "r");
    if (file == 0) begin
      $display("ldpc_encoder_tb: cannot open %s", vector_path);
      failed = failed + 1;
      vectors_done = 1'b1;
      return;
    end

    forever begin
      count = $fscanf(file, " %s", tag);
      if (count != 1) begin
        $display("ldpc_encoder_tb: vector file ends without X");
        failed = failed + 1;
        break;
      end
      if (tag == "X")
        break;
      else if (tag == "D")
        wait_drained();
      else if (tag == "T") begin
        count = $fscanf(file, " %h %h %h", id, address, word);
        send_table(id, address, word);
      end else if (tag == "Q") begin
        count = $fscanf(file, " %h %h %h", id, address, word);
        case (id)
          1:       reference_pos[0][address]   = word[15:0];
          2:       reference_shift[0][address] = word[8:0];
          3:       reference_pos[1][address]   = word[15:0];
          default: reference_shift[1][address] = word[8:0];
        endcase
      end else if (tag == "B") begin
        count = $fscanf(file, " %d %d %d %d %d", index, graph2, zc, set_index, fast);
        block_bg2[index]  = graph2[0];
        block_zc[index]   = zc;
        block_set[index]  = set_index;
        block_fast[index] = fast[0];
        count = $fscanf(file, " P %d %d %d", split_row, gap_row, last_row);
        if (count != 3) begin
          $display("ldpc_encoder_tb: block %0d plan line unparsed", index);
          failed = failed + 1;
        end
        block_plan[index][0] = split_row;
        block_plan[index][1] = gap_row;
        block_plan[index][2] = last_row;
        block_plan[index][3] = 0;
        for (int column = 2; column < columns_of(graph2[0]); column++) begin
          int row = column - parity_of(graph2[0]);
          block_wanted[index][column] = row < 0 || row <= split_row || row > gap_row && row <= last_row;
          block_plan[index][3] += int'(block_wanted[index][column]);
        end
        for (int number = 0; number < parity_of(graph2[0]); number++) begin
          count = $fscanf(file, " I %h", data);
          block_info[index][number] = data;
        end
        for (int number = 2; number < columns_of(graph2[0]); number++) begin
          count = $fscanf(file, " E %d %h", column, data);
          if (count != 2 || column != number) begin
            $display("ldpc_encoder_tb: block %0d column %0d line unparsed", index, number);
            failed = failed + 1;
          end
          block_expected[index][number] = data;
        end
        send_block(index);
      end else begin
        $display("ldpc_encoder_tb: unknown line %s", tag);
        failed = failed + 1;
        break;
      end
    end
    $fclose(file);
    wait_drained();
    vectors_done = 1'b1;
  endtask

  //============================================================================
  // Checker
  //============================================================================

  task automatic check_block(input int index);
    logic [383:0] codeword [68];
    logic [383:0] syndrome [46];
    logic [383:0] high;
    int  zc, columns, entries, errors;
    logic graph2;

    graph2  = block_bg2[index];
    zc      = block_zc[index];
    columns = columns_of(graph2);
    entries = entries_of(graph2);
    high    = zc == 384 ? '0 : ~((384'd1 << zc) - 384'd1);
    errors  = 0;

    // Against the model
    for (int column = 2; column < columns; column++) begin
      if (!block_wanted[index][column])
        continue;
      if (!seen[column]) begin
        $display("ldpc_encoder_tb: block %0d column %0d missing", index, column);
        order_failures = order_failures + 1;
        errors = errors + 1;
      end else if (received[column] !== block_expected[index][column]) begin
        if (column_mismatches < 10)
          $display("ldpc_encoder_tb: block %0d (bg%0d zc %0d set %0d) column %0d differs",
                   index, graph2 ? 2 : 1, zc, block_set[index], column);
        column_mismatches = column_mismatches + 1;
        errors = errors + 1;
      end
      if ((received[column] & high) != '0) begin
        high_bit_failures = high_bit_failures + 1;
        errors = errors + 1;
      end
    end

    // Every planned row of the lifted parity-check matrix
    codeword[0] = block_info[index][0];
    codeword[1] = block_info[index][1];
    for (int column = 2; column < columns; column++)
      codeword[column] = received[column];
    for (int row = 0; row < 46; row++)
      syndrome[row] = '0;
    for (int entry = 0; entry < entries; entry++) begin
      int row    = int'(reference_pos[graph2][entry][15:8]);
      int column = int'(reference_pos[graph2][entry][7:0]);
      int shift  = int'(reference_shift[graph2][block_set[index] * entries + entry]) % zc;
      syndrome[row] = syndrome[row] ^ lift(codeword[column], shift, zc);
    end
    for (int row = 0; row < (graph2 ? 42 : 46); row++)
      if (block_wanted[index][parity_of(graph2) + row] && syndrome[row] != '0) begin
        if (parity_failures < 10)
          $display("ldpc_encoder_tb: block %0d (bg%0d zc %0d set %0d) row %0d check fails",
                   index, graph2 ? 2 : 1, zc, block_set[index], row);
        parity_failures = parity_failures + 1;
        errors = errors + 1;
      end

    if (errors == 0) passed = passed + 1;
    else             failed = failed + 1;
  endtask

  // Back-pressure is random per cycle, with occasional long stalls that fill
  // the encoder's output buffer.
  initial begin : monitor
    int           count;
    int           index;
    int           stall;

    index = 0;
    count = 0;
    stall = 0;
    for (int column = 0; column < 68; column++) seen[column] = 1'b0;
    forever begin
      @(negedge clk);
      if (stall == 0 && $urandom_range(0, 299) == 0)
        stall = $urandom_range(20, 300);
      if (stall != 0)
        stall = stall - 1;
      coded_ready = (index < started && block_fast[index]) || (stall == 0 && $urandom_range(0, 9) < 7);
      if (coded_valid && coded_ready) begin
        last_progress = cycle;
        if (index >= started || int'(coded_column) < 2 || int'(coded_column) >= columns_of(block_bg2[index])
            || seen[coded_column] || !block_wanted[index][coded_column]) begin
          $display("ldpc_encoder_tb: column %0d unexpected for block %0d", coded_column, index);
          order_failures = order_failures + 1;
          failed = failed + 1;
        end else begin
          received[coded_column] = coded_data;
          seen[coded_column]     = 1'b1;
          count = count + 1;
          if (flip && index == 0 && count == 1)
            received[coded_column][0] = !received[coded_column][0];
        end
        if (index < started && coded_last != (count == block_plan[index][3])) begin
          if (last_failures < 10)
            $display("ldpc_encoder_tb: block %0d column %0d of %0d has the last flag %0d",
                     index, count, block_plan[index][3], coded_last);
          last_failures = last_failures + 1;
        end
        if (index < started && count == block_plan[index][3]) begin
          if (block_fast[index]) begin
            $display("ldpc_encoder_tb: bg%0d zc %0d rows %0d block in %0d cycles, first column to last",
                     block_bg2[index] ? 2 : 1, block_zc[index],
                     block_plan[index][0] + 1 + block_plan[index][2] - block_plan[index][1],
                     cycle - block_first[index] + 1);
            if (cycle - block_first[index] + 1 <= FAST_LIMIT) passed = passed + 1;
            else                                               failed = failed + 1;
          end
          check_block(index);
          for (int column = 0; column < 68; column++) seen[column] = 1'b0;
          count   = 0;
          index   = index + 1;
          checked = index;
        end
      end
    end
  end

  //============================================================================
  // Encoder invariants
  //============================================================================

  // An information column enters the rotator's fourth stage through its own
  // input, so that input must be zero at every other time, and the pass
  // arriving at that stage must be zero when a column enters. A row written
  // to the block store must not close in the cycle after the previous one.
  // The output stages must never hold more words than were promised, and a
  // closing row must always find the first stage free. A column p shift of
  // the core rows is stored a cycle after its entry is taken and must not be
  // stored while the core parity reads it.
  bit info_taken;

  always @(posedge clk) info_taken <= info_valid && info_ready;

  always @(negedge clk)
    if (!rst) begin
      if (info_taken && dut.rotator.passing !== '0 || !info_taken && dut.inject !== '0) begin
        if (invariant_failures < 10)
          $display("ldpc_encoder_tb: information column meets a pass at cycle %0d", cycle);
        invariant_failures = invariant_failures + 1;
      end
      if (dut.close_write && dut.write_valid) begin
        if (invariant_failures < 10)
          $display("ldpc_encoder_tb: stored rows close in consecutive cycles at cycle %0d", cycle);
        invariant_failures = invariant_failures + 1;
      end
      if (dut.output_held > 2'(dut.OUTPUT_STAGES)
          || dut.close_emit && dut.output_valid[0] && !dut.output_leave[0]) begin
        if (invariant_failures < 10)
          $display("ldpc_encoder_tb: output overflow at cycle %0d", cycle);
        invariant_failures = invariant_failures + 1;
      end
      if (dut.capture_valid && dut.core_prep == 2'd2) begin
        if (invariant_failures < 10)
          $display("ldpc_encoder_tb: column p shift stored as it is read at cycle %0d", cycle);
        invariant_failures = invariant_failures + 1;
      end
    end

  //============================================================================
  // Run
  //============================================================================

  initial begin : run
    if (!$value$plusargs("vectors=%s", vector_path))
      vector_path = "vectors.txt";
    flip = $test$plusargs("flip");
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);
    read_vectors();

    $display("ldpc_encoder_tb: %0d blocks, %0d column mismatches, %0d parity failures, %0d high-bit failures, %0d order failures",
             checked, column_mismatches, parity_failures, high_bit_failures, order_failures);
    $display("ldpc_encoder_tb: %0d invariant failures, %0d last-flag failures", invariant_failures,
             last_failures);
    if (invariant_failures == 0) passed = passed + 1;
    else                         failed = failed + 1;
    if (last_failures == 0) passed = passed + 1;
    else                    failed = failed + 1;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin : watchdog
    forever begin
      @(negedge clk);
      if (!vectors_done && cycle - last_progress > STALL_LIMIT) begin
        $display("ldpc_encoder_tb: no output for %0d cycles, %0d of %0d blocks checked", STALL_LIMIT, checked, started);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
      end
    end
  end

endmodule
