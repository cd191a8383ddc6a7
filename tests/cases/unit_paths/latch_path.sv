//------------------------------------------------------------------------------
// latch_path.sv : data held in a latch on its way out
//------------------------------------------------------------------------------

module latch_path (
  input  logic       clk,
  input  logic       rst,
  input  logic       open,
  input  logic [7:0] data,
  output logic [7:0] held
);

  always_latch
    if (open) held = data;

endmodule
