//------------------------------------------------------------------------------
// x_watch.sv : unknown-value watch of one port
//------------------------------------------------------------------------------

`timescale 1ps / 1fs

module x_watch #(
  parameter string NAME  = "",
  parameter int    WIDTH = 1
) (
  input logic             clock,
  input logic             armed,
  input logic [WIDTH-1:0] value
);

  localparam int  MIN_EDGES    = 1000;
  localparam real SAMPLE_DELAY = 100.0;

  integer     edges   = 0;
  integer     unknown = 0;
  realtime    first_time;
  logic [WIDTH-1:0] first_value;

  // Both edges, sampled just after each edge
  always @(clock)
    if (armed) begin
      #(SAMPLE_DELAY);
      edges = edges + 1;
      if ((^value) === 1'bx) begin
        if (unknown == 0) begin
          first_time  = $realtime;
          first_value = value;
        end
        unknown = unknown + 1;
      end
    end

  always @(tb_four_state.report)
    if (unknown != 0) begin
      $display("FAIL %s unknown from %0.3f us (value %b), at %0d of %0d edges",
               NAME, first_time / 1.0e6, first_value, unknown, edges);
      tb_four_state.failed = tb_four_state.failed + 1;
    end else if (edges < MIN_EDGES) begin
      $display("FAIL %s checked at only %0d edges", NAME, edges);
      tb_four_state.failed = tb_four_state.failed + 1;
    end else begin
      tb_four_state.passed = tb_four_state.passed + 1;
    end

endmodule
