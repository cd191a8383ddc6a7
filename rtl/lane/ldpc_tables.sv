//------------------------------------------------------------------------------
// ldpc_tables.sv : base-graph position and shift tables
//------------------------------------------------------------------------------

module ldpc_tables
  import ulsch_pkg::*;
(
  input  logic        clk,

  // table stream
  input  logic        table_valid,
  input  logic [3:0]  table_id,
  input  logic [11:0] table_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] table_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // entry read, data two advances after read_enable
  input  logic        read_advance,
  input  logic        read_enable,
  input  logic        read_bg2,
  input  logic [8:0]  read_entry,
  input  logic [12:0] read_shift_addr,
  output logic [5:0]  entry_row,
  output logic [6:0]  entry_column,
  output logic [8:0]  entry_shift,

  // last entry of a row, unregistered
  input  logic        row_bg2,
  input  logic [5:0]  row_index,
  output logic [8:0]  row_end
);

  // Tables are loaded only while no block is in flight.
  (* no_rw_check *) logic [12:0] positions   [1024];
  (* no_rw_check *) logic [8:0]  shifts_low  [2048];
  (* no_rw_check *) logic [8:0]  shifts_high [2048];
  logic [8:0]  shifts_extra [8];

  logic        shift_valid;
  logic [12:0] shift_addr;
  logic [8:0]  shift_value;
  logic [12:0] position_word;
  logic [8:0]  low_word;
  logic [8:0]  high_word;
  logic [8:0]  extra_word;
  logic [1:0]  word_select;
  logic [8:0]  low_shift;
  logic [8:0]  high_shift;
  logic [8:0]  extra_shift;
  logic [1:0]  shift_select;

  //============================================================================
  // Positions
  //============================================================================

  always_ff @(posedge clk) begin
    if (table_valid && (table_id == TABLE_BG1_POS || table_id == TABLE_BG2_POS) && table_addr < 12'd512)
      positions[{table_id == TABLE_BG2_POS, table_addr[8:0]}] <= {table_data[13:8], table_data[6:0]};
    if (read_enable)
      position_word <= positions[{read_bg2, read_entry}];
  end

  // Entries arrive sorted by row, so the last write of a row holds its last
  // entry.
  // Written only by a table load, which waits until no slot is coded
  (* ram_style = "block", no_rw_check *)
  logic [8:0] row_ends [128];

  always_ff @(posedge clk)
    if (table_valid && (table_id == TABLE_BG1_POS || table_id == TABLE_BG2_POS) && table_addr < 12'd512)
      row_ends[{table_id == TABLE_BG2_POS, table_data[13:8]}] <= table_addr[8:0];

  assign row_end = row_ends[{row_bg2, row_index}];

  //============================================================================
  // Shifts
  //============================================================================

  // Graph 1 is stored at its own addresses and graph 2 from 2,528. Both fill
  // 4,104 words, so the last eight words of graph 2 set 7 are kept apart.
  always_ff @(posedge clk) begin
    shift_valid <= table_valid && (table_id == TABLE_BG1_SHIFT && table_addr < 12'd2528
                                || table_id == TABLE_BG2_SHIFT && table_addr < 12'd1576);
    shift_addr  <= (table_id == TABLE_BG2_SHIFT ? 13'd2528 : 13'd0) + {1'b0, table_addr};
    shift_value <= table_data[8:0];
  end

  // Each half is read only when addressed, which also keeps the two RAMs from
  // sharing every net and lets the static placer pull them apart.
  always_ff @(posedge clk) begin
    if (shift_valid && shift_addr[12:11] == 2'd0)
      shifts_low[shift_addr[10:0]] <= shift_value;
    if (shift_valid && shift_addr[12:11] == 2'd1)
      shifts_high[shift_addr[10:0]] <= shift_value;
    if (read_enable && read_shift_addr[12:11] == 2'd0)
      low_word <= shifts_low[read_shift_addr[10:0]];
    if (read_enable && read_shift_addr[12:11] == 2'd1)
      high_word <= shifts_high[read_shift_addr[10:0]];
  end

  always_ff @(posedge clk) begin
    if (shift_valid && shift_addr[12])
      shifts_extra[shift_addr[2:0]] <= shift_value;
    if (read_enable) begin
      extra_word  <= shifts_extra[read_shift_addr[2:0]];
      word_select <= read_shift_addr[12:11];
    end
  end

  //============================================================================
  // Output register
  //============================================================================

  // The words are registered as they leave the RAMs, which are slow to clock
  // out, and selected after the register.
  always_ff @(posedge clk)
    if (read_advance) begin
      entry_row    <= position_word[12:7];
      entry_column <= position_word[6:0];
      low_shift    <= low_word;
      high_shift   <= high_word;
      extra_shift  <= extra_word;
      shift_select <= word_select;
    end

  assign entry_shift = shift_select == 2'd0 ? low_shift
                     : shift_select == 2'd1 ? high_shift
                     :                        extra_shift;

endmodule
