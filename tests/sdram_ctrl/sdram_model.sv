//------------------------------------------------------------------------------
// sdram_model.sv : SDR SDRAM 16 M x 32 with timing checks, cycle based
//------------------------------------------------------------------------------

// The model sits behind one register stage each way, as the I/O cells of
// the top level place them, and runs on the controller clock at 100 MHz.
module sdram_model #(
  parameter int CYCLE_PS = 10000
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_out,
  input  logic        dq_oe,
  output logic [31:0] dq_in
);

  //============================================================================
  // Part figures
  //============================================================================

  localparam int T_RCD_PS     = 20000;
  localparam int T_RP_PS      = 20000;
  localparam int T_RAS_PS     = 42000;
  localparam int T_RC_PS      = 63000;
  localparam int T_RFC_PS     = 70000;
  localparam int T_RRD_PS     = 14000;
  localparam int T_WR_CYCLES  = 2;
  localparam int T_MRD_CYCLES = 2;
  localparam int POWER_UP_PS  = 100_000_000;
  localparam int REFRESH_PS   = 7_812_500;

  function automatic int cycles_of(input int picoseconds);
    return (picoseconds + CYCLE_PS - 1) / CYCLE_PS;
  endfunction

  //============================================================================
  // Checks
  //============================================================================

  int unsigned violations;
  int unsigned commands, reads, writes, refreshes, activates, restarts;
  string       seen [$];

  bit quiet;
  int corrupt_read;

  initial begin
    quiet      = $test$plusargs("sdram_quiet");
    if (!$value$plusargs("sdram_corrupt_read=%d", corrupt_read)) corrupt_read = -1;
    violations = 0;
    commands   = 0;
    reads      = 0;
    writes     = 0;
    refreshes  = 0;
    activates  = 0;
    restarts   = 0;
  end

  task automatic violation(input string text);
    violations++;
    seen.push_back(text);
    if (!quiet) $display("FAIL sdram: %s at cycle %0d", text, cycle);
  endtask

  //============================================================================
  // I/O registers
  //============================================================================

  logic        cke_q, cs_n_q, ras_n_q, cas_n_q, we_n_q, oe_q;
  logic [1:0]  ba_q;
  logic [12:0] a_q;
  logic [3:0]  dqm_q;
  logic [31:0] dq_q;
  logic [31:0] bus;
  bit          bus_driven, bus_driven_last;

  initial begin
    cke_q           = 1'b0;
    cs_n_q          = 1'b1;
    ras_n_q         = 1'b1;
    cas_n_q         = 1'b1;
    we_n_q          = 1'b1;
    oe_q            = 1'b0;
    bus_driven_last = 1'b0;
  end

  always_ff @(posedge clk) begin
    cke_q   <= cke;
    cs_n_q  <= cs_n;
    ras_n_q <= ras_n;
    cas_n_q <= cas_n;
    we_n_q  <= we_n;
    ba_q    <= ba;
    a_q     <= a;
    dqm_q   <= dqm;
    dq_q    <= dq_out;
    oe_q    <= dq_oe;
  end

  //============================================================================
  // State
  //============================================================================

  logic [31:0] memory [int unsigned];

  longint cycle;
  longint bank_activated [4];
  longint bank_precharged [4];
  longint bank_written [4];
  bit     bank_open [4];
  int     bank_row [4];
  longint last_activate, last_refresh, last_mode, refresh_before_restart;
  bit     cke_last;
  bit     precharged_all, mode_set, initialized;
  int     init_refreshes;
  longint initialized_at, refresh_baseline;
  int     cas_latency, burst_length;

  // Read data waiting for the bus, by cycle
  logic [31:0] read_word [8];
  bit          read_due [8];

  initial begin
    cycle            = 0;
    last_activate    = -1000;
    last_refresh     = -1000;
    last_mode        = -1000;
    cke_last         = 1'b0;
    precharged_all   = 1'b0;
    mode_set         = 1'b0;
    initialized      = 1'b0;
    init_refreshes   = 0;
    initialized_at   = 0;
    refresh_baseline = 0;
    cas_latency      = 2;
    burst_length     = 1;
    for (int b = 0; b < 4; b++) begin
      bank_activated[b]  = -1000;
      bank_precharged[b] = -1000;
      bank_written[b]    = -1000;
      bank_open[b]       = 1'b0;
      bank_row[b]        = 0;
    end
    for (int s = 0; s < 8; s++) read_due[s] = 1'b0;
  end

  function automatic int unsigned word_index(input int bank, input int row, input int column);
    return unsigned'((row << 11) | (bank << 9) | column);
  endfunction

  function automatic logic [31:0] peek(input int unsigned address);
    return memory.exists(address) ? memory[address] : 32'h0;
  endfunction

  task automatic poke(input int unsigned address, input logic [31:0] value);
    memory[address] = value;
  endtask

  task automatic since(input longint from, input int minimum, input string what);
    if (cycle - from < minimum)
      violation($sformatf("%s: %0d cycles, needs %0d", what, cycle - from, minimum));
  endtask

  //============================================================================
  // Command decode, one edge a cycle
  //============================================================================

  typedef enum int {INHIBIT, NOP, ACTIVE, READ, WRITE, TERMINATE, PRECHARGE, REFRESH, MODE} command_t;

  command_t kind;
  string    name;

  always @(posedge clk) begin
    cycle++;

    // Read data of this edge is driven from the previous edge until just
    // after this one, and the input register takes it here.
    bus_driven = read_due[cycle % 8];
    bus        = bus_driven ? read_word[cycle % 8] : ~read_word[cycle % 8];
    read_due[cycle % 8] = 1'b0;
    dq_in <= bus;
    if (oe_q && (bus_driven || bus_driven_last))
      violation("write data driven while read data of this or the previous edge is on DQ");
    bus_driven_last = bus_driven;

    if (cs_n_q) kind = INHIBIT;
    else case ({ras_n_q, cas_n_q, we_n_q})
      3'b111:  kind = NOP;
      3'b011:  kind = ACTIVE;
      3'b101:  kind = READ;
      3'b100:  kind = WRITE;
      3'b110:  kind = TERMINATE;
      3'b010:  kind = PRECHARGE;
      3'b001:  kind = REFRESH;
      default: kind = MODE;
    endcase
    name = kind.name();

    if (!cke_last && kind != INHIBIT && kind != NOP) violation({name, " while CKE was low"});
    if (cke_last && !cke_q && kind != INHIBIT && kind != NOP) violation({name, " with CKE falling"});

    if (cke_last && kind != INHIBIT && kind != NOP) begin
      commands++;
      if (longint'(cycle) * CYCLE_PS < longint'(POWER_UP_PS))
        violation({name, " before the 100 us power-up wait"});
      if (!initialized && !((kind == PRECHARGE && a_q[10]) || ((kind == REFRESH || kind == MODE) && precharged_all)))
        violation({name, " before initialization"});
      since(last_refresh, cycles_of(T_RFC_PS), {"tRFC, ", name, " after REFRESH"});
      since(last_mode, T_MRD_CYCLES, {"tMRD, ", name, " after LOAD MODE"});

      case (kind)
        ACTIVE: begin
          activates++;
          if (bank_open[ba_q]) violation($sformatf("ACTIVE to open bank %0d", ba_q));
          since(bank_precharged[ba_q], cycles_of(T_RP_PS), "tRP, ACTIVE after PRECHARGE");
          since(bank_activated[ba_q], cycles_of(T_RC_PS), "tRC, ACTIVE to ACTIVE");
          since(last_activate, cycles_of(T_RRD_PS), "tRRD, ACTIVE to ACTIVE of another bank");
          bank_open[ba_q]      = 1'b1;
          bank_row[ba_q]       = int'(a_q);
          bank_activated[ba_q] = cycle;
          last_activate        = cycle;
        end

        READ, WRITE: begin
          if (!bank_open[ba_q])
            violation($sformatf("%s to closed bank %0d", name, ba_q));
          else begin
            since(bank_activated[ba_q], cycles_of(T_RCD_PS), {"tRCD, ", name, " after ACTIVE"});
            if (a_q[10]) violation({name, " with auto precharge"});
            if (kind == READ) begin
              reads++;
              if (dqm_q != '0) violation("read byte mask set");
              read_word[(cycle + cas_latency) % 8] = peek(word_index(ba_q, bank_row[ba_q], a_q[8:0]))
                                                     ^ (reads == corrupt_read ? 32'h1 : 32'h0);
              read_due[(cycle + cas_latency) % 8]  = 1'b1;
            end else begin
              writes++;
              if (!oe_q) violation("WRITE without write data driven");
              if (dqm_q != '0) violation("write byte mask set");
              poke(word_index(ba_q, bank_row[ba_q], a_q[8:0]), dq_q);
              bank_written[ba_q] = cycle;
            end
          end
        end

        PRECHARGE:
          for (int b = 0; b < 4; b++)
            if (a_q[10] || b == int'(ba_q)) begin
              if (bank_open[b]) begin
                since(bank_activated[b], cycles_of(T_RAS_PS), $sformatf("tRAS, PRECHARGE of bank %0d", b));
                since(bank_written[b], T_WR_CYCLES, $sformatf("tWR, PRECHARGE of bank %0d after write data", b));
              end
              bank_open[b]       = 1'b0;
              bank_precharged[b] = cycle;
              if (a_q[10] && !initialized) precharged_all = 1'b1;
            end

        REFRESH: begin
          refreshes++;
          for (int b = 0; b < 4; b++) begin
            if (bank_open[b]) violation($sformatf("REFRESH with bank %0d open", b));
            since(bank_precharged[b], cycles_of(T_RP_PS), "tRP, REFRESH after PRECHARGE");
          end
          last_refresh = cycle;
          if (!initialized && precharged_all) init_refreshes++;
        end

        MODE: begin
          for (int b = 0; b < 4; b++) begin
            if (bank_open[b]) violation($sformatf("LOAD MODE with bank %0d open", b));
            since(bank_precharged[b], cycles_of(T_RP_PS), "tRP, LOAD MODE after PRECHARGE");
          end
          cas_latency  = int'(a_q[6:4]);
          burst_length = a_q[2:0] == 3'd0 ? 1 : 0;
          if (cas_latency != 2) violation($sformatf("CAS latency %0d, the part runs CL 2 at 100 MHz", cas_latency));
          if (burst_length != 1 || a_q[3] || a_q[12:7] != '0 || ba_q != '0)
            violation($sformatf("mode word %h not modelled", a_q));
          last_mode = cycle;
          if (!initialized && precharged_all) mode_set = 1'b1;
        end

        TERMINATE: violation("BURST TERMINATE is not used with single-word bursts");

        default: ;
      endcase

      if (!initialized && precharged_all && init_refreshes >= 2 && mode_set) begin
        initialized      = 1'b1;
        initialized_at   = cycle;
        refresh_baseline = refreshes;
        if (restarts != 0)
          $display("NOTE sdram: restart %0d, no REFRESH for %0d cycles up to the new initialization", restarts,
                   cycle - refresh_before_restart);
      end
    end

    // Refresh rate, one interval of slack
    if (initialized) begin
      longint due;
      due = (cycle - initialized_at) * CYCLE_PS / REFRESH_PS;
      if (due - longint'(refreshes - refresh_baseline) > 1) begin
        violation($sformatf("refresh overdue, %0d in %0d cycles", refreshes - refresh_baseline,
                            cycle - initialized_at));
        refresh_baseline = refreshes - (due - 1);
      end
    end

    // A controller reset drops CKE and initializes the part again. The refresh
    // rate is checked afresh from the new initialization, and the pause is
    // reported, so a testbench must count restarts against its resets.
    if (cke_last && !cke_q) begin
      if (!initialized) violation("CKE low before initialization is not modelled");
      restarts++;
      refresh_before_restart = last_refresh;
      initialized    = 1'b0;
      precharged_all = 1'b0;
      mode_set       = 1'b0;
      init_refreshes = 0;
    end
    cke_last = cke_q;
  end

endmodule
