//------------------------------------------------------------------------------
// reset_groups.v : every synchronous-reset flip-flop kind for reset_to_logic.py
//------------------------------------------------------------------------------

module ulsch_top(input clk, input r, input rn, input e, input en, input [7:0] d, output reg [7:0] q);
  always @(posedge clk) begin
    if (r) q[0] <= 1'b0; else q[0] <= d[0];
    if (!rn) q[1] <= 1'b1; else q[1] <= d[1];
    if (r) q[2] <= 1'b1; else if (e) q[2] <= d[2];
    if (!rn) q[3] <= 1'b0; else if (!en) q[3] <= d[3];
    if (e) begin if (r) q[4] <= 1'b0; else q[4] <= d[4]; end
    if (!en) begin if (!rn) q[5] <= 1'b1; else q[5] <= d[5]; end
    if (r) q[6] <= 1'b0; else if (!en) q[6] <= d[6];
    if (!rn) q[7] <= 1'b1; else if (e) q[7] <= d[7];
  end
endmodule
