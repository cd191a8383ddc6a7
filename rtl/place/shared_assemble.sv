//------------------------------------------------------------------------------
// shared_assemble.sv : data and three UCI windows merged into symbol words
//------------------------------------------------------------------------------

module shared_assemble
  import shared_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  // Group taken and its windows, in the take cycle
  input  logic                     take,
  input  group_t                   group,
  /* verilator lint_off UNUSEDSIGNAL */
  input  merge_t                   group_merge,
  /* verilator lint_on UNUSEDSIGNAL */
  // The data offset stays below 72, so the lowest window bits are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [143:0]             data_window,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [6:0]               data_offset,
  input  logic [2:0][191:0]        uci_window,
  input  logic [2:0][5:0]          uci_offset,

  output logic                     word_valid,
  output logic [95:0]              word_data,
  output logic [5:0]               word_count,
  output logic                     word_first,
  output logic                     word_last,
  output logic [2:0]               word_handset,
  output logic [2:0]               word_qm_code,
  output logic                     word_first_of_slot,
  output logic                     word_area,
  output logic [3:0]               groups_in_flight
);

  // Node n holds the Qm symbols of RE n, or for Qm = 8 half of RE n / 2, in
  // slots of six symbols
  localparam int STAGES = 5;

  typedef struct packed {
    logic [2:0] qm_code;
    logic [3:0] count;
    logic       first;
    logic       last;
    logic [2:0] handset;
    logic       first_of_slot;
    logic       area;
  } side_t;

  logic [STAGES-1:0] valid;
  side_t             side [STAGES];

  always_ff @(posedge clk or posedge rst)
    if (rst) valid <= '0;
    else     valid <= {valid[STAGES-2:0], take};

  always_ff @(posedge clk) begin
    side[0] <= '{qm_code: group_merge.qm_code, count: group.count, first: group.first, last: group.last,
                 handset: group_merge.handset, first_of_slot: group_merge.first_of_slot,
                 area: group_merge.slot[0]};
    for (int stage = 1; stage < STAGES; stage++) side[stage] <= side[stage - 1];
  end

  //============================================================================
  // Stage 1: coarse shifts by 16 units, network shifts
  //============================================================================

  logic [62:0]            data_coarse;
  logic [3:0]             data_fine;
  logic [2:0][125:0]      uci_coarse;
  logic [2:0][3:0]        uci_fine;
  logic [SOURCES-1:0][11:0] send_1;
  logic [SOURCES-1:0][11:0][3:0] shift;

  // Window bits are numbered from the top, so a shift by the offset is a
  // left shift. The selects are written out, as a shift by a difference
  // would become a full barrel shifter.
  always_ff @(posedge clk) begin
    case (data_offset[6:4])
      3'd0:    data_coarse <= data_window[143:81];
      3'd1:    data_coarse <= data_window[127:65];
      3'd2:    data_coarse <= data_window[111:49];
      3'd3:    data_coarse <= data_window[95:33];
      default: data_coarse <= data_window[79:17];
    endcase
    data_fine <= data_offset[3:0];
    for (int p = 0; p < 3; p++) begin
      case (uci_offset[p][5:4])
        2'd0:    uci_coarse[p] <= uci_window[p][191:66];
        2'd1:    uci_coarse[p] <= uci_window[p][159:34];
        default: uci_coarse[p] <= uci_window[p][127:2];
      endcase
      uci_fine[p] <= uci_offset[p][3:0];
    end
    send_1 <= group.send;
    for (int s = 0; s < SOURCES; s++) shift[s] <= network_shift(group.take[s]);
  end

  //============================================================================
  // Stage 2: fine shifts, network controls
  //============================================================================

  logic [47:0]            data_fine_window;
  logic [2:0][95:0]       uci_fine_window;
  logic [SOURCES-1:0][3:0][11:0] control;
  logic [SOURCES-1:0][11:0] send_2, send_3;

  // A UCI part advances by Qm symbols per RE from the start of its line, so
  // its offset is odd only at Qm = 1, where a group takes 12 symbols. The
  // one-symbol step is therefore applied to the first 12 symbols alone.
  always_ff @(posedge clk) begin
    logic [62:0]  data_step;
    logic [125:0] uci_step;
    data_step = data_coarse;
    if (data_fine[3]) data_step = data_step << 8;
    if (data_fine[2]) data_step = data_step << 4;
    if (data_fine[1]) data_step = data_step << 2;
    if (data_fine[0]) data_step = data_step << 1;
    data_fine_window <= data_step[62:15];
    for (int p = 0; p < 3; p++) begin
      uci_step = uci_coarse[p];
      if (uci_fine[p][3]) uci_step = uci_step << 16;
      if (uci_fine[p][2]) uci_step = uci_step << 8;
      if (uci_fine[p][1]) uci_step = uci_step << 4;
      uci_fine_window[p] <= {uci_fine[p][0] ? uci_step[123:100] : uci_step[125:102], uci_step[101:30]};
    end
    for (int s = 0; s < SOURCES; s++) control[s] <= network_control(shift[s]);
    send_2 <= send_1;
    send_3 <= send_2;
  end

  //============================================================================
  // Stage 3: spread into nodes, network levels 3 and 2
  //============================================================================

  // Window symbol of node n and slot o for each Qm
  // Qm = 1, 2 and 6 as separate flags, zero for Qm = 4 and 8
  typedef struct packed {
    logic one;
    logic two;
    logic six;
  } spacing_t;

  function automatic spacing_t spacing(input logic [2:0] qm_code);
    return '{one: qm_code == 3'd0, two: qm_code == 3'd1, six: qm_code == 3'd3};
  endfunction

  function automatic logic [11:0][5:0][1:0] spread(input spacing_t qm, input logic [47:0][1:0] symbols);
    logic [11:0][5:0][1:0] nodes;
    nodes = '0;
    for (int n = 0; n < 12; n++)
      for (int o = 0; o < 6; o++)
        if (qm.one)      begin if (o == 0) nodes[n][o] = symbols[47 - n];           end
        else if (qm.two) begin if (o < 2)  nodes[n][o] = symbols[47 - (2 * n + o)]; end
        else if (qm.six) begin if (n < 8)  nodes[n][o] = symbols[47 - (6 * n + o)]; end
        else             begin if (o < 4)  nodes[n][o] = symbols[47 - (4 * n + o)]; end
    return nodes;
  endfunction

  // One copy of the spacing per source, so the spread does not wait for the
  // fanout of one register
  (* keep *) spacing_t [SOURCES-1:0] source_spacing;
  (* keep *) spacing_t               word_spacing;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SOURCES; s++) source_spacing[s] <= spacing(side[0].qm_code);
    word_spacing <= spacing(side[2].qm_code);
  end

  function automatic logic [11:0][5:0][1:0] upper_levels(input logic [11:0][5:0][1:0] nodes,
                                                         input logic [3:0][11:0] controls);
    logic [11:0][5:0][1:0] level;
    level = nodes;
    for (int t = 3; t >= 2; t--)
      for (int j = 11; j >= 0; j--)
        if (j >= (1 << t) && controls[t][j]) level[j] = level[j - (1 << t)];
    return level;
  endfunction

  function automatic logic [11:0][5:0][1:0] lower_levels(input logic [11:0][5:0][1:0] nodes,
                                                         input logic [1:0][11:0] controls,
                                                         input logic [11:0] send);
    logic [11:0][5:0][1:0] level;
    level = nodes;
    for (int t = 1; t >= 0; t--)
      for (int j = 11; j >= 0; j--)
        if (j >= (1 << t) && controls[t][j]) level[j] = level[j - (1 << t)];
    for (int j = 0; j < 12; j++)
      if (!send[j]) level[j] = '0;
    return level;
  endfunction

  logic [SOURCES-1:0][11:0][5:0][1:0] upper;
  logic [SOURCES-1:0][1:0][11:0]      lower_control;

  always_ff @(posedge clk) begin
    logic [47:0][1:0] data_symbols;
    for (int i = 0; i < 48; i++) data_symbols[i] = {1'b0, data_fine_window[i]};
    upper[DATA] <= upper_levels(spread(source_spacing[DATA], data_symbols), control[DATA]);
    for (int p = 0; p < 3; p++)
      upper[p + 1] <= upper_levels(spread(source_spacing[p + 1], uci_fine_window[p]), control[p + 1]);
    for (int s = 0; s < SOURCES; s++) lower_control[s] <= control[s][1:0];
  end

  //============================================================================
  // Stage 4: network levels 1 and 0, sources that are not sent cleared and
  // merged
  //============================================================================

  logic [11:0][5:0][1:0] merged;

  always_ff @(posedge clk) begin
    logic [11:0][5:0][1:0] any;
    any = '0;
    for (int s = 0; s < SOURCES; s++) any |= lower_levels(upper[s], lower_control[s], send_3[s]);
    merged <= any;
  end

  //============================================================================
  // Stage 5: back to one symbol after the other
  //============================================================================

  always_ff @(posedge clk) begin
    word_data <= '0;
    for (int j = 0; j < 48; j++)
      if (word_spacing.one)      begin if (j < 12) word_data[95 - 2 * j -: 2] <= merged[j][0];         end
      else if (word_spacing.two) begin if (j < 24) word_data[95 - 2 * j -: 2] <= merged[j / 2][j % 2]; end
      else if (word_spacing.six) word_data[95 - 2 * j -: 2] <= merged[j / 6][j % 6];
      else                       word_data[95 - 2 * j -: 2] <= merged[j / 4][j % 4];
    word_count         <= 6'(times_qm(side[3].qm_code, side[3].count));
    word_first         <= side[3].first;
    word_last          <= side[3].last;
    word_handset       <= side[3].handset;
    word_qm_code       <= side[3].qm_code;
    word_first_of_slot <= side[3].first_of_slot;
    word_area          <= side[3].area;
  end

  assign word_valid       = valid[4];
  assign groups_in_flight = 4'($countones(valid));

endmodule
