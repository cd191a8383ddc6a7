//------------------------------------------------------------------------------
// shared_setup.sv : slot set-ups of every handset and their store layout
//------------------------------------------------------------------------------

module shared_setup
  import ulsch_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             setup_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  slot_setup_t      setup,
  /* verilator lint_on UNUSEDSIGNAL */

  // A new set-up of {handset, slot parity}
  output logic             area_reset,
  output logic [3:0]       area_reset_index,

  // Message checks; the divider waits while they read
  input  logic             check_read,
  input  logic [3:0]       check_index,
  output logic [15:0]      valid,
  output logic [15:0]      ready,
  output logic [15:0]      check_slot,
  output logic [2:0][12:0] check_symbols,
  output logic [2:0][7:0]  check_lines,

  input  logic [3:0]       frame_index,
  output logic [15:0]      frame_slot,

  input  logic [3:0]       lines_index,
  output logic [2:0][7:0]  lines,
  input  logic [3:0]       carriers_index,
  output logic [12:0]      carriers
);

  localparam logic [12:0] LINE_SYMBOLS = 13'd48;

  //============================================================================
  // Table, indexed by {handset, slot parity}
  //============================================================================

  typedef struct packed {
    logic [1:0]       ack_mode;
    logic [2:0]       qm_code;
    logic [2:0][12:0] symbols;
  } sizes_t;

  logic [3:0] index;
  sizes_t     written_sizes;

  assign index         = {setup.handset, setup.slot[0]};
  assign written_sizes = '{ack_mode: setup.ack_mode, qm_code: setup.qm_code,
                           symbols: {setup.g_csi2, setup.g_csi1, setup.g_ack}};

  logic [15:0] slot_for_checks [16];
  logic [15:0] slot_for_frames [16];
  sizes_t      sizes [16];

  always_ff @(posedge clk)
    if (setup_valid) begin
      slot_for_checks[index] <= setup.slot;
      slot_for_frames[index] <= setup.slot;
      sizes[index]           <= written_sizes;
    end

  assign check_slot = slot_for_checks[check_index];
  assign frame_slot = slot_for_frames[frame_index];

  // One read port for the checks and the divider, the checks first
  logic [3:0] divide_index;
  sizes_t     read_sizes;

  assign read_sizes    = sizes[check_read ? check_index : divide_index];
  assign check_symbols = read_sizes.symbols;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid            <= '0;
      area_reset       <= 1'b0;
      area_reset_index <= '0;
    end else begin
      area_reset       <= setup_valid;
      area_reset_index <= index;
      if (setup_valid) valid[index] <= 1'b1;
    end

  //============================================================================
  // Divider: lines of each part, then the ACK carriers
  //============================================================================

  // Jobs 0 to 2 give ceil(G / 48) store lines, job 3 gives g_ack / Qm
  logic        busy, loading;
  logic [15:0] waiting;
  logic [1:0]  job;
  logic [3:0]  step;
  logic [12:0] dividend;
  logic [11:0] quotient;
  logic [5:0]  remainder;
  logic [6:0]  divisor;
  logic [6:0]  trial;
  logic [2:0][7:0] job_lines;
  sizes_t      job_sizes;

  // Bit 6 of the difference is clear whenever the subtraction does not borrow
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  difference;
  /* verilator lint_on UNUSEDSIGNAL */

  assign trial      = {remainder, dividend[12]};
  assign difference = {1'b0, trial} - {1'b0, divisor};

  logic       finish;
  logic [3:0] first_waiting, chosen;
  logic       any_waiting;
  logic [12:0] job_carriers;

  always_comb begin
    first_waiting = '0;
    for (int i = 15; i >= 0; i--)
      if (waiting[i]) first_waiting = 4'(i);
  end

  // The entry to divide next is chosen a cycle ahead
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      chosen      <= '0;
      any_waiting <= 1'b0;
    end else begin
      chosen      <= first_waiting;
      any_waiting <= waiting != '0;
    end

  assign finish   = busy && job == 2'd3 && step == 4'd12;
  assign job_carriers = job_sizes.ack_mode == ACK_RESERVED ? {quotient, !difference[7]} : '0;

  // A set-up for the entry being divided restarts it
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy         <= 1'b0;
      loading      <= 1'b0;
      waiting      <= '0;
      ready        <= '0;
      divide_index <= '0;
      job          <= '0;
      step         <= '0;
      dividend     <= '0;
      quotient     <= '0;
      remainder    <= '0;
      divisor      <= '0;
      job_lines    <= '0;
      job_sizes    <= '0;
    end else begin
      if (setup_valid) begin
        waiting[index] <= 1'b1;
        ready[index]   <= 1'b0;
      end
      if (setup_valid && (busy || loading) && index == divide_index) begin
        busy    <= 1'b0;
        loading <= 1'b0;
      end else if (!busy && !loading && any_waiting) begin
        loading      <= 1'b1;
        divide_index <= chosen;
        waiting[chosen] <= 1'b0;
      end else if (loading && !check_read) begin
        loading   <= 1'b0;
        busy      <= 1'b1;
        job_sizes <= read_sizes;
        job       <= '0;
        step      <= '0;
        dividend  <= read_sizes.symbols[0] + LINE_SYMBOLS - 13'd1;
        divisor   <= 7'(LINE_SYMBOLS);
        remainder <= '0;
      end else if (busy) begin
        remainder <= difference[7] ? trial[5:0] : difference[5:0];
        quotient  <= {quotient[10:0], !difference[7]};
        dividend  <= {dividend[11:0], 1'b0};
        step      <= step + 4'd1;
        if (step == 4'd12) begin
          step      <= '0;
          remainder <= '0;
          job       <= job + 2'd1;
          case (job)
            2'd0: begin
              job_lines[0] <= 8'({quotient, !difference[7]});
              dividend <= job_sizes.symbols[1] + LINE_SYMBOLS - 13'd1;
            end
            2'd1: begin
              job_lines[1] <= 8'({quotient, !difference[7]});
              dividend <= job_sizes.symbols[2] + LINE_SYMBOLS - 13'd1;
            end
            2'd2: begin
              job_lines[2] <= 8'({quotient, !difference[7]});
              dividend <= job_sizes.symbols[0];
              divisor  <= 7'(qm_of(job_sizes.qm_code));
            end
            default: begin
              busy                 <= 1'b0;
              ready[divide_index]  <= 1'b1;
            end
          endcase
        end
      end
    end

  //============================================================================
  // Layout
  //============================================================================

  logic [2:0][7:0] lines_for_checks [16];
  logic [2:0][7:0] lines_for_merges [16];
  logic [12:0]     carriers_for_merges [16];

  always_ff @(posedge clk)
    if (finish) begin
      lines_for_checks[divide_index]    <= job_lines;
      lines_for_merges[divide_index]    <= job_lines;
      carriers_for_merges[divide_index] <= job_carriers;
    end

  assign check_lines = lines_for_checks[check_index];
  assign lines       = lines_for_merges[lines_index];
  assign carriers    = carriers_for_merges[carriers_index];

endmodule
