//------------------------------------------------------------------------------
// tb_sdram_model.sv : every rule of the SDRAM model broken once
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_sdram_model;

  logic        clk = 1'b0;
  logic        cke = 1'b0, cs_n = 1'b1, ras_n = 1'b1, cas_n = 1'b1, we_n = 1'b1, dq_oe = 1'b0;
  logic [1:0]  ba = '0;
  logic [12:0] a = '0;
  logic [3:0]  dqm = '0;
  logic [31:0] dq_out = '0, dq_in;

  always #5 clk = ~clk;

  sdram_model part (.clk, .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .a, .dqm, .dq_out, .dq_oe, .dq_in);

  typedef enum {NOP, ACT, RD, WR, PRE, PALL, REF, MODE} command_t;

  // The command stands for one cycle from the current falling edge, and the
  // next command follows after the given number of cycles.
  task automatic issue(input command_t kind, input int bank = 0, input int address = 0, input int after = 1);
    {cs_n, ras_n, cas_n, we_n} = 4'b0111;
    dq_oe = 1'b0;
    ba    = 2'(bank);
    a     = 13'(address);
    case (kind)
      ACT:  {ras_n, cas_n, we_n} = 3'b011;
      RD:   {ras_n, cas_n, we_n} = 3'b101;
      WR:   begin {ras_n, cas_n, we_n} = 3'b100; dq_oe = 1'b1; dq_out = 32'(address); end
      PRE:  {ras_n, cas_n, we_n} = 3'b010;
      PALL: begin {ras_n, cas_n, we_n} = 3'b010; a = 13'h400; end
      REF:  {ras_n, cas_n, we_n} = 3'b001;
      MODE: {ras_n, cas_n, we_n} = 3'b000;
      default: ;
    endcase
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = 4'b0111;
    dq_oe = 1'b0;
    repeat (after - 1) @(negedge clk);
  endtask

  task automatic initialize();
    repeat (5) @(negedge clk);
    cke = 1'b1;
    {cs_n, ras_n, cas_n, we_n} = 4'b0111;
    repeat (10010) @(negedge clk);
    issue(PALL, 0, 0, 2);
    issue(REF, 0, 0, 7);
    issue(REF, 0, 0, 7);
    issue(MODE, 0, 13'h020, 2);
  endtask

  initial begin
    string rule, word;
    bit    found;

    if (!$value$plusargs("rule=%s", rule)) rule = "none";
    @(negedge clk);
    case (rule)
      "power-up": begin
        repeat (5) @(negedge clk);
        cke = 1'b1;
        repeat (100) @(negedge clk);
        issue(PALL, 0, 0, 2);
      end
      "initialization": begin
        repeat (5) @(negedge clk);
        cke = 1'b1;
        repeat (10010) @(negedge clk);
        issue(ACT, 0, 5, 3);
      end
      default: initialize();
    endcase

    case (rule)
      "none": begin
        issue(ACT, 0, 5, 2); issue(WR, 0, 3, 1); issue(WR, 0, 4, 2); issue(RD, 0, 3, 4);
        issue(PRE, 0, 0, 2); issue(ACT, 1, 6, 2); issue(RD, 1, 0, 5); issue(PALL, 0, 0, 2);
        repeat (10) begin issue(REF, 0, 0, 700); end
        issue(ACT, 0, 5, 2); issue(RD, 0, 3, 2);
        word = "";
      end
      "tRCD":        begin issue(ACT, 0, 5, 1); issue(RD, 0, 3, 4); word = "tRCD"; end
      "tRP":         begin issue(ACT, 0, 5, 5); issue(PRE, 0, 0, 1); issue(ACT, 0, 6, 3); word = "tRP"; end
      "tRAS":        begin issue(ACT, 0, 5, 3); issue(PRE, 0, 0, 3); word = "tRAS"; end
      "tRC":         begin issue(ACT, 0, 5, 4); issue(PRE, 0, 0, 2); issue(ACT, 0, 6, 3); word = "tRC"; end
      "tWR":         begin issue(ACT, 0, 5, 5); issue(WR, 0, 3, 1); issue(PRE, 0, 0, 3); word = "tWR"; end
      "tRFC":        begin issue(REF, 0, 0, 3); issue(ACT, 0, 5, 3); word = "tRFC"; end
      "tRRD":        begin issue(ACT, 0, 5, 1); issue(ACT, 1, 5, 3); word = "tRRD"; end
      "tMRD":        begin issue(MODE, 0, 13'h020, 1); issue(ACT, 0, 5, 3); word = "tMRD"; end
      "refresh":     begin repeat (1700) @(negedge clk); word = "refresh overdue"; end
      "open bank":   begin issue(ACT, 0, 5, 3); issue(ACT, 0, 6, 3); word = "open bank"; end
      "closed bank": begin issue(RD, 2, 3, 3); word = "closed bank"; end
      "turnaround":  begin issue(ACT, 0, 5, 3); issue(RD, 0, 3, 3); issue(WR, 0, 4, 3); word = "read data"; end
      "clock enable": begin
        @(negedge clk) cke = 1'b0;
        issue(ACT, 0, 5, 3);
        word = "CKE";
      end
      "mode":        begin issue(MODE, 0, 13'h030, 3); word = "CAS latency"; end
      "restart": begin
        @(negedge clk) cke = 1'b0;
        repeat (20) @(negedge clk);
        cke = 1'b1;
        repeat (5) @(negedge clk);
        issue(ACT, 0, 5, 3);
        word = "before initialization";
      end
      "power-up":    word = "power-up";
      "initialization": word = "before initialization";
      default: word = "no such rule";
    endcase
    repeat (10) @(negedge clk);

    found = word == "";
    foreach (part.seen[i])
      for (int k = 0; k + word.len() <= part.seen[i].len() && word != ""; k++)
        if (part.seen[i].substr(k, k + word.len() - 1) == word) found = 1'b1;
    // The clean sequence ends with a restart, initialization and a refresh
    // rate kept after it.
    if (rule == "none") begin
      @(negedge clk) cke = 1'b0;
      repeat (20) @(negedge clk);
      initialize();
      repeat (3) begin issue(REF, 0, 0, 700); end
      issue(ACT, 0, 5, 2); issue(RD, 0, 3, 2);
      repeat (10) @(negedge clk);
    end
    if (rule == "none") begin
      if (part.violations == 0 && part.restarts == 1) $display("1 passed, 0 failed");
      else $display("FAIL clean sequence gave %0d violations and %0d restarts\n0 passed, 1 failed",
                    part.violations, part.restarts);
    end else if (found && part.violations > 0) $display("%s: caught\n1 passed, 0 failed", rule);
    else begin
      $display("FAIL %s: not caught (%0d violations)", rule, part.violations);
      foreach (part.seen[i]) $display("  seen: %s", part.seen[i]);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
