//------------------------------------------------------------------------------
// comb_path.sv : round-robin grant straight from the requests
//------------------------------------------------------------------------------

module comb_path (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] request,
  input  logic [7:0] data,
  output logic [3:0] grant,
  output logic [7:0] taken
);

  logic [1:0] last;

  always_comb begin
    grant = '0;
    for (int step = 1; step <= 4; step++)
      if (grant == '0 && request[2'(last + step)]) grant[2'(last + step)] = 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      last <= '0;
    else
      for (int l = 0; l < 4; l++)
        if (grant[l]) last <= 2'(l);

  always_ff @(posedge clk)
    if (grant != '0) taken <= data;

endmodule
