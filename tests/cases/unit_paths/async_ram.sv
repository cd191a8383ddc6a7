//------------------------------------------------------------------------------
// async_ram.sv : distributed RAM read without a register
//------------------------------------------------------------------------------

module async_ram (
  input  logic       clk,
  input  logic       rst,
  input  logic       write_enable,
  input  logic [3:0] write_address,
  input  logic [7:0] write_data,
  input  logic [3:0] read_address,
  output logic [7:0] read_data
);

  logic [7:0] memory [16];

  always_ff @(posedge clk)
    if (write_enable) memory[write_address] <= write_data;

  assign read_data = memory[read_address];

endmodule
