//------------------------------------------------------------------------------
// shared_store.sv : UCI store of a lane's two handsets, six RAM columns
//------------------------------------------------------------------------------

module shared_store (
  input  logic        clk,

  // One line of 48 symbols, symbol 0 in bits 95:94
  input  logic        write_valid,
  input  logic [9:0]  write_address,
  input  logic [95:0] write_data,

  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [95:0] read_data,

  // Second read, on the write port in a cycle without a write
  input  logic        second_enable,
  input  logic [9:0]  second_address,
  output logic [95:0] second_data
);

  logic [5:0][15:0] read_q, second_q;
  logic [9:0]       shared_address;
  logic             second_held;

  assign shared_address = write_valid ? write_address : second_address;

  for (genvar c = 0; c < 6; c++) begin : columns
    (* no_rw_check *) logic [15:0] column [1024];

    always_ff @(posedge clk)
      if (write_valid) column[shared_address] <= write_data[16 * (5 - c) +: 16];
      else if (second_enable) second_q[5 - c] <= column[shared_address];

    always_ff @(posedge clk)
      if (read_enable) read_q[5 - c] <= column[read_address];
  end

  // The second output is cleared when its port was not read, so the lanes'
  // second outputs can be ORed
  always_ff @(posedge clk) begin
    second_held <= second_enable && !write_valid;
    read_data   <= read_q;
    second_data <= second_held ? second_q : '0;
  end

endmodule
