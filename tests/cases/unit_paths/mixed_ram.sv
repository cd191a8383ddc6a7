//------------------------------------------------------------------------------
// mixed_ram.sv : one memory read with and without a register
//------------------------------------------------------------------------------

module mixed_ram (
  input  logic       clk,
  input  logic       rst,
  input  logic       write_enable,
  input  logic [3:0] write_address,
  input  logic [7:0] write_data,
  input  logic [3:0] fast_address,
  input  logic [3:0] slow_address,
  output logic [7:0] fast_data,
  output logic [7:0] slow_data
);

  logic [7:0] memory [16];

  always_ff @(posedge clk) begin
    if (write_enable) memory[write_address] <= write_data;
    slow_data <= memory[slow_address];
  end

  assign fast_data = memory[fast_address];

endmodule
