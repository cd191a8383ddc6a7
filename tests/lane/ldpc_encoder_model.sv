//------------------------------------------------------------------------------
// ldpc_encoder_model.sv : behavioural LDPC encoder for the lane testbench
//------------------------------------------------------------------------------

// Encodes by the dual-diagonal method from the loaded base graphs, with the
// encoder's ports, a fixed latency and the planned columns in a scrambled
// order.
module ldpc_encoder (
  input  logic         clk,
  input  logic         rst,

  input  logic         table_valid,
  input  logic [3:0]   table_id,
  input  logic [11:0]  table_addr,
  input  logic [31:0]  table_data,

  input  logic         start_valid,
  output logic         start_ready,
  input  logic         start_bg2,
  input  logic [8:0]   start_zc,
  input  logic [2:0]   start_set,

  input  logic         plan_valid,
  output logic         plan_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         plan_bg2,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]   plan_split_row,
  input  logic [5:0]   plan_gap_row,
  input  logic [5:0]   plan_last_row,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]   plan_emits,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         info_valid,
  output logic         info_ready,
  input  logic [383:0] info_data,

  output logic         coded_valid,
  input  logic         coded_ready,
  output logic [6:0]   coded_column,
  output logic         coded_last,
  output logic [383:0] coded_data
);

  localparam int LATENCY = 300;

  int position [2][316];
  int shift    [2][2528];
  int entries  [2] = '{316, 197};
  int parity   [2] = '{22, 10};
  int columns  [2] = '{68, 52};

  always @(posedge clk)
    if (table_valid)
      case (table_id)
        4'd1: position[0][table_addr] = int'(table_data[15:0]);
        4'd2: shift[0][table_addr]    = int'(table_data[8:0]);
        4'd3: position[1][table_addr] = int'(table_data[15:0]);
        4'd4: shift[1][table_addr]    = int'(table_data[8:0]);
        default: ;
      endcase

  function automatic logic [383:0] rotate(input logic [383:0] block, input int amount, input int zc);
    logic [383:0] mask = (384'd1 << zc) - 384'd1;
    if (amount == 0)
      return block;
    return ((block >> amount) | (block << (zc - amount))) & mask;
  endfunction

  logic [383:0] block [68];
  int           order [$];
  int           graph, zc, set_index;

  task automatic encode();
    int           p = parity[graph];
    int           core [4];
    int           middle, remaining;
    logic [383:0] sums [4];
    logic [383:0] p0;

    for (int c = p; c < columns[graph]; c++)
      block[c] = '0;
    for (int r = 0; r < 4; r++)
      sums[r] = '0;
    middle = 2;
    for (int e = 0; e < entries[graph]; e++) begin
      int row    = position[graph][e] >> 8;
      int column = position[graph][e] & 255;
      int value  = shift[graph][set_index * entries[graph] + e];
      if (row < 4 && column < p)
        sums[row] ^= rotate(block[column], value % zc, zc);
      if (row < 4 && column == p) begin
        core[row] = value;
        if (row == 1)
          middle = 1;
      end
    end

    if (core[0] == core[middle])
      remaining = core[3];
    else if (core[0] == core[3])
      remaining = core[middle];
    else
      remaining = core[0];

    p0 = rotate(sums[0] ^ sums[1] ^ sums[2] ^ sums[3], (zc - remaining % zc) % zc, zc);
    block[p]     = p0;
    block[p + 1] = sums[0] ^ rotate(p0, core[0] % zc, zc);
    block[p + 2] = sums[1] ^ block[p + 1] ^ (middle == 1 ? rotate(p0, core[1] % zc, zc) : '0);
    block[p + 3] = sums[3] ^ rotate(p0, core[3] % zc, zc);

    for (int e = 0; e < entries[graph]; e++) begin
      int row    = position[graph][e] >> 8;
      int column = position[graph][e] & 255;
      int value  = shift[graph][set_index * entries[graph] + e];
      if (row >= 4 && column != p + row)
        block[p + row] ^= rotate(block[column], value % zc, zc);
    end
  endtask

  initial begin
    start_ready = 1'b0;
    plan_ready  = 1'b0;
    info_ready  = 1'b0;
    coded_valid = 1'b0;
    coded_last  = 1'b0;
    forever begin
      @(negedge clk);
      if (rst)
        continue;

      start_ready = 1'b1;
      do @(posedge clk); while (!start_valid);
      graph     = start_bg2 ? 1 : 0;
      zc        = int'(start_zc);
      set_index = int'(start_set);
      @(negedge clk);
      start_ready = 1'b0;

      for (int c = 0; c < parity[graph]; c++) begin
        info_ready = $urandom_range(3) != 0;
        @(posedge clk);
        if (info_valid && info_ready)
          block[c] = info_data;
        else
          c--;
        @(negedge clk);
      end
      info_ready = 1'b0;

      plan_ready = 1'b1;
      do @(posedge clk); while (!plan_valid);
      order.delete();
      for (int c = 2; c < parity[graph]; c++)
        order.push_back(c);
      for (int r = 0; r < columns[graph] - parity[graph]; r++)
        if (r <= int'(plan_split_row) || r > int'(plan_gap_row) && r <= int'(plan_last_row))
          order.push_back(parity[graph] + r);
      @(negedge clk);
      plan_ready = 1'b0;

      encode();
      repeat (LATENCY) @(negedge clk);

      order.shuffle();
      foreach (order[i]) begin
        while ($urandom_range(3) == 0)
          @(negedge clk);
        coded_valid  = 1'b1;
        coded_column = 7'(order[i]);
        coded_last   = i == order.size() - 1;
        coded_data   = block[order[i]];
        do @(posedge clk); while (!coded_ready);
        @(negedge clk);
        coded_valid = 1'b0;
      end
    end
  end

endmodule
