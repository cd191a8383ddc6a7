//------------------------------------------------------------------------------
// DCCA.v : behavioural model of the global clock buffer with enable
//------------------------------------------------------------------------------

`timescale 1ps / 1ps

// The output follows the input while CE is high and is held low otherwise.
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  assign CLKO = CLKI & CE;

endmodule
