//------------------------------------------------------------------------------
// domain_reset.v : flip-flop kinds for domain_reset.py
//------------------------------------------------------------------------------
// Inside the instance datapath, domain clk holds datapath flip-flops without
// reset, with and without an enable, and one synchronous-reset flip-flop, and
// domain clk_n (falling edge) holds the same with the control pair cn on the
// reset rst_n, active low. The top holds the control pair c on the reset rst
// (one of them set), flip-flops without reset on clk outside the instance,
// and domain clk_free, which has no asynchronous reset.

module unit(input clk, input clk_n, input rst_n, input e, input s, input [3:0] d, input [1:0] c,
            output reg [3:0] q, output reg [3:0] p, output reg [1:0] cn, output reg g);
  always @(posedge clk) begin
    q[1:0] <= d[1:0] ^ q[3:2];
    if (e) q[3:2] <= d[3:2] ^ {q[0], c[0]};
    if (s) g <= 1'b0; else g <= d[1];
  end

  always @(negedge clk_n or negedge rst_n)
    if (!rst_n) cn <= 2'b00; else cn <= d[3:2];

  always @(negedge clk_n) begin
    p[1:0] <= d[1:0] & cn;
    if (!e) p[3:2] <= p[1:0];
  end
endmodule

module ulsch_top(input clk, input clk_n, input clk_free, input rst, input rst_n, input e, input s,
                 input [3:0] d, output [3:0] q, output [3:0] p, output reg [3:0] f,
                 output reg [1:0] c, output [1:0] cn, output g, output reg [1:0] t);
  unit datapath (.clk, .clk_n, .rst_n, .e, .s, .d, .c, .q, .p, .cn, .g);

  always @(posedge clk or posedge rst)
    if (rst) c <= 2'b10; else c <= {c[0], d[0] ^ c[1]};

  always @(posedge clk)
    t <= d[2:1] ^ q[1:0];

  always @(posedge clk_free) begin
    f[1:0] <= d[1:0];
    if (e) f[3:2] <= f[1:0];
  end
endmodule
