//------------------------------------------------------------------------------
// shared_store.sv : UCI store of a lane's two handsets, six RAM columns
//------------------------------------------------------------------------------

module shared_store (
  input  logic        clk,

  // One message word (8 symbols) into one column
  input  logic        write_valid,
  input  logic [2:0]  write_column,
  input  logic [9:0]  write_address,
  input  logic [15:0] write_data,

  // A line of 48 symbols, symbol 0 in bits 95:94
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [95:0] read_data
);

  logic [5:0][15:0] read_q;

  for (genvar c = 0; c < 6; c++) begin : columns
    (* no_rw_check *) logic [15:0] column [1024];

    always_ff @(posedge clk)
      if (write_valid && write_column == 3'(c)) column[write_address] <= write_data;

    always_ff @(posedge clk)
      if (read_enable) read_q[5 - c] <= column[read_address];
  end

  always_ff @(posedge clk) read_data <= read_q;

endmodule
