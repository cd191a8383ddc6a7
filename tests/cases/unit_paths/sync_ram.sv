//------------------------------------------------------------------------------
// sync_ram.sv : block RAM with a registered read
//------------------------------------------------------------------------------

module sync_ram (
  input  logic       clk,
  input  logic       rst,
  input  logic       write_enable,
  input  logic [9:0] write_address,
  input  logic [7:0] write_data,
  input  logic [9:0] read_address,
  output logic [7:0] read_data
);

  logic [7:0] memory [1024];

  always_ff @(posedge clk) begin
    if (write_enable) memory[write_address] <= write_data;
    read_data <= memory[read_address];
  end

endmodule
