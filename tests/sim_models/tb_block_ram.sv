//------------------------------------------------------------------------------
// tb_block_ram.sv : synthesized memory styles against their source
//------------------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_block_ram;

  localparam integer CYCLES = 40000;

  //============================================================================
  // Clocks and stimulus
  //============================================================================

  // The read clock edges fall 2.5 ns away from every edge of clk, so no
  // input changes at a read edge.
  reg clk = 1'b0, read_clk = 1'b0;

  always #5000 clk = !clk;

  initial begin
    #2500;
    forever #6000 read_clk = !read_clk;
  end

  reg        write_enable = 1'b0, read_enable = 1'b0;
  reg [10:0] write_address = 11'd0, read_address = 11'd0;
  reg [35:0] write_data = 36'd0;

  wire [31:0] ring_data [2], chunk_data [2], crossing_data [2];
  wire [15:0] storage_data [2];
  wire [35:0] program_data [2];
  wire [11:0] window_data [2], window_other_data [2];
  wire [17:0] single_data [2];

  ram_shapes source (
    .clk, .read_clk, .write_enable, .write_address, .write_data, .read_enable, .read_address,
    .ring_data (ring_data[0]), .chunk_data (chunk_data[0]), .storage_data (storage_data[0]),
    .crossing_data (crossing_data[0]), .program_data (program_data[0]),
    .window_data (window_data[0]), .window_other_data (window_other_data[0]), .single_data (single_data[0])
  );

  ram_shapes_gate gate (
    .clk, .read_clk, .write_enable, .write_address, .write_data, .read_enable, .read_address,
    .ring_data (ring_data[1]), .chunk_data (chunk_data[1]), .storage_data (storage_data[1]),
    .crossing_data (crossing_data[1]), .program_data (program_data[1]),
    .window_data (window_data[1]), .window_other_data (window_other_data[1]), .single_data (single_data[1])
  );

  //============================================================================
  // Comparison
  //============================================================================

  localparam integer OUTPUTS = 8;

  integer mismatches [OUTPUTS];
  integer busy [OUTPUTS];
  string  names [OUTPUTS];
  integer cycle, index;

  // A source bit that is still unknown (a word never written, in a
  // four-state run) is not compared, because the device starts with zeros.
  function automatic bit differs(input [35:0] expected, input [35:0] seen);
    for (int i = 0; i < 36; i++)
      if (expected[i] !== 1'bx && seen[i] !== expected[i]) return 1'b1;
    return 1'b0;
  endfunction

  task automatic compare(input integer output_index, input [35:0] expected, input [35:0] seen, input string name);
    names[output_index] = name;
    if (differs(expected, seen)) begin
      if (mismatches[output_index] == 0)
        $display("cycle %0d: %s is %h on the netlist, %h in the source", cycle, name, seen, expected);
      mismatches[output_index]++;
    end
    if (expected != 36'd0) busy[output_index]++;
  endtask

  // Half of the run keeps both addresses within 16 words, so reads and
  // writes of one word meet often.
  initial begin
    for (index = 0; index < OUTPUTS; index++) begin
      mismatches[index] = 0;
      busy[index]       = 0;
    end

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      compare(0, 36'(ring_data[0]),         36'(ring_data[1]),         "ring");
      compare(1, 36'(chunk_data[0]),        36'(chunk_data[1]),        "chunk");
      compare(2, 36'(storage_data[0]),      36'(storage_data[1]),      "storage");
      compare(3, 36'(crossing_data[0]),     36'(crossing_data[1]),     "crossing");
      compare(4, program_data[0],           program_data[1],           "program");
      compare(5, 36'(window_data[0]),       36'(window_data[1]),       "window");
      compare(6, 36'(window_other_data[0]), 36'(window_other_data[1]), "window, second port");
      compare(7, 36'(single_data[0]),       36'(single_data[1]),       "single port");

      write_enable  = $urandom_range(0, 2) != 0;
      read_enable   = $urandom_range(0, 3) != 0;
      write_data    = {$urandom, $urandom};
      write_address = $urandom;
      read_address  = $urandom;
      if ((cycle / 1000) % 2 == 1) begin
        write_address[10:4] = 7'd0;
        read_address[10:4]  = 7'd0;
      end
    end

    check_all();
    $finish;
  end

  //============================================================================
  // Results
  //============================================================================

  integer passed = 0, failed = 0;

  // An output that stays zero in the source proves nothing, so it fails.
  task automatic check_all;
    for (index = 0; index < OUTPUTS; index++) begin
      if (mismatches[index] != 0) begin
        $display("FAIL %s differs in %0d of %0d cycles", names[index], mismatches[index], CYCLES);
        failed++;
      end else if (busy[index] < CYCLES / 10) begin
        $display("FAIL %s is zero in %0d of %0d cycles", names[index], CYCLES - busy[index], CYCLES);
        failed++;
      end else
        passed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
  endtask

endmodule
