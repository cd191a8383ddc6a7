//------------------------------------------------------------------------------
// registered_path.sv : round-robin grant from a register
//------------------------------------------------------------------------------

module registered_path (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] request,
  input  logic [7:0] data,
  output logic [3:0] grant,
  output logic [7:0] taken
);

  logic [1:0] last;
  logic [3:0] next_grant;

  always_comb begin
    next_grant = '0;
    for (int step = 1; step <= 4; step++)
      if (next_grant == '0 && request[2'(last + step)]) next_grant[2'(last + step)] = 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      last  <= '0;
      grant <= '0;
    end else begin
      grant <= next_grant;
      for (int l = 0; l < 4; l++)
        if (next_grant[l]) last <= 2'(l);
    end

  always_ff @(posedge clk)
    if (grant != '0) taken <= data;

endmodule
