//------------------------------------------------------------------------------
// grant_check.sv : field rules of a grant, three cycles
//------------------------------------------------------------------------------

module grant_check
  import ulsch_pkg::*;
  import host_pkg::*;
(
  input  logic             clk,
  input  logic [7:0][31:0] words,
  output logic             field_ok
);

  // A multiple of three has a base-4 digit sum that is a multiple of three.
  // Digits and residues are summed modulo 3 in pairs, by a table of the
  // residues of 0 to 15, so no adder is needed.
  localparam logic [31:0] RESIDUES = 32'b00_10_01_00_10_01_00_10_01_00_10_01_00_10_01_00;

  function automatic logic [1:0] sum_mod3(input logic [1:0] a, input logic [1:0] b);
    return RESIDUES[{a, b, 1'b0} +: 2];
  endfunction

  // Residues of the low eight bits and of the high five bits
  function automatic logic [3:0] residues(input logic [12:0] value);
    return {sum_mod3(sum_mod3(value[9:8], value[11:10]), {1'b0, value[12]}),
            sum_mod3(sum_mod3(value[1:0], value[3:2]), sum_mod3(value[5:4], value[7:6]))};
  endfunction

  function automatic logic multiple_of_three(input logic [3:0] halves);
    return sum_mod3(halves[3:2], halves[1:0]) == 2'd0;
  endfunction

  function automatic logic multiple_of_qm(input logic [2:0] value, input logic [2:0] qm_code,
                                          input logic three);
    case (qm_code)
      3'd0:    return 1'b1;
      3'd1:    return !value[0];
      3'd2:    return value[1:0] == '0;
      3'd3:    return !value[0] && three;
      default: return value[2:0] == '0;
    endcase
  endfunction

  // Word 0 of a grant is its top word. Slot, handset, buffer and the coding
  // fields other than those below have no rule here.
  /* verilator lint_off UNUSEDSIGNAL */
  grant_t grant;
  /* verilator lint_on UNUSEDSIGNAL */

  assign grant = {words[0], words[1], words[2], words[3], words[4], words[5], words[6], words[7]};

  //============================================================================
  // First stage: field ranges, residues and a partial UCI sum
  //============================================================================

  logic        unused_zero, ranges_ok, mode_ok;
  logic [3:0][3:0] residue;
  logic [13:0] uci_partial;
  logic [12:0] csi2;
  logic [2:0]  qm_code;
  logic [3:0][2:0] low_bits;

  always_ff @(posedge clk) begin
    unused_zero <= grant.zero0 == '0 && grant.zero1 == '0 && grant.zero2 == '0 && grant.zero3 == '0
                && grant.zero4 == '0 && grant.zero5 == '0 && grant.zero6 == '0 && grant.zero7 == '0
                && grant.zero8 == '0 && grant.zero9 == '0;
    ranges_ok   <= !grant.harq[4] && !above(32'(grant.qm_code), 32'd4) && grant.rate != '0
                && grant.tbs[18:3] != '0 && !above(32'(grant.tbs), MAX_TBS) && grant.tbs[2:0] == '0;
    case (grant.ack_mode)
      ACK_NONE:     mode_ok <= grant.g_ack == '0 && grant.g_reserved == '0;
      ACK_RESERVED: mode_ok <= grant.g_ack != '0 && grant.g_ack <= grant.g_reserved;
      ACK_RATE:     mode_ok <= grant.g_reserved == '0;
      default:      mode_ok <= 1'b0;
    endcase
    uci_partial <= 14'(grant.g_ack) + 14'(grant.g_csi1);
    csi2        <= grant.g_csi2;
    residue     <= {residues(grant.g_csi2), residues(grant.g_csi1), residues(grant.g_reserved),
                    residues(grant.g_ack)};
    qm_code     <= grant.qm_code;
    low_bits    <= {grant.g_csi2[2:0], grant.g_csi1[2:0], grant.g_reserved[2:0], grant.g_ack[2:0]};
  end

  //============================================================================
  // Second stage: multiples of three, the whole UCI sum
  //============================================================================

  logic        first_ok;
  logic [3:0]  three;
  logic [14:0] uci_sum;
  logic [2:0]  qm_held;
  logic [3:0][2:0] low_held;

  always_ff @(posedge clk) begin
    first_ok <= unused_zero && ranges_ok && mode_ok;
    three    <= {multiple_of_three(residue[3]), multiple_of_three(residue[2]), multiple_of_three(residue[1]),
                 multiple_of_three(residue[0])};
    uci_sum  <= 15'(uci_partial) + 15'(csi2);
    qm_held  <= qm_code;
    low_held <= low_bits;
  end

  //============================================================================
  // Third stage: every G a multiple of Qm, UCI within the store
  //============================================================================

  logic multiples;

  always_comb begin
    multiples = 1'b1;
    for (int g = 0; g < 4; g++)
      if (!multiple_of_qm(low_held[g], qm_held, three[g])) multiples = 1'b0;
  end

  always_ff @(posedge clk)
    field_ok <= first_ok && multiples && !above(32'(uci_sum), UCI_LIMIT);

endmodule
