//------------------------------------------------------------------------------
// table_store.sv : scheduler copies of the host-loaded tables
//------------------------------------------------------------------------------

module table_store
  import ulsch_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        table_valid,
  input  logic [3:0]  table_id,
  input  logic [11:0] table_addr,
  input  logic [31:0] table_data,
  input  logic        table_last,
  output logic        tables_seen,

  input  logic [10:0] table_address,
  output logic [23:0] table_word,

  input  logic [3:0]  timer_index,
  output logic [12:0] timer_length,
  input  logic [3:0]  admission_index,
  output logic [12:0] admission_room      // length less the two 32-cycle margins
);

  //============================================================================
  // Load flag
  //============================================================================

  always_ff @(posedge clk or posedge rst)
    if (rst)                            tables_seen <= 1'b0;
    else if (table_valid && table_last) tables_seen <= 1'b1;

  //============================================================================
  // Maps, lifting sizes and small tables in one RAM
  //============================================================================

  // Maps fill words 0 to 1,023 and lifting sizes start at 1,024. The
  // selection thresholds, start fractions and the two transport-block CRC
  // lengths follow from 1,088, each stored from bit 0 with the bits above
  // it cleared. A threshold at or above 2^19 is stored as all ones in 19
  // bits, which compares the same, because A and B stay below 2^19.
  // A grant checked while a table loads is refused with its slot, so a read
  // that meets a write needs no defined result.
  (* no_rw_check *)
  logic [23:0] words [2048];
  logic [23:0] table_read;
  logic        write;
  logic [10:0] write_address;
  logic [23:0] write_word;

  always_comb begin
    write         = table_valid;
    write_address = {1'b0, table_addr[9:0]};
    write_word    = table_data[23:0];
    case (table_id)
      TABLE_MAPS:      write = table_valid && table_addr[11:10] == '0;
      TABLE_LIFTING: begin
        write         = table_valid && table_addr[11:6] == '0;
        write_address = {5'b10000, table_addr[5:0]};
      end
      TABLE_BG_SELECT: begin
        write         = table_valid && table_addr[11:3] == '0;
        write_address = {8'b10001000, table_addr[2:0]};
        write_word    = {5'd0, table_data[31:19] != '0 ? 19'h7FFFF : table_data[18:0]};
      end
      TABLE_RV_START: begin
        write         = table_valid && table_addr[11:3] == '0;
        write_address = {8'b10001001, table_addr[2:0]};
        write_word    = {17'd0, table_data[6:0]};
      end
      TABLE_CRC: begin
        write         = table_valid && table_addr[11:1] == '0;
        write_address = {10'b1000101000, table_addr[0]};
        write_word    = {19'd0, table_data[28:24]};
      end
      default: write = 1'b0;
    endcase
  end

  // The RAM's read passes a plain register before any logic.
  always_ff @(posedge clk) begin
    if (write) words[write_address] <= write_word;
    table_read <= words[table_address];
    table_word <= table_read;
  end

  //============================================================================
  // Symbol lengths
  //============================================================================

  // one copy for the slot timer and one for the link check
  logic [12:0] lengths [16];
  logic [12:0] rooms [16];

  always_ff @(posedge clk) begin
    if (table_valid && table_id == TABLE_SYMBOL_TIME && table_addr[11:4] == '0 && !(&table_addr[3:1])) begin
      lengths[table_addr[3:0]] <= table_data[12:0];
      rooms[table_addr[3:0]]   <= table_data[12:0] - 13'd64;
    end
    timer_length   <= lengths[timer_index];
    admission_room <= rooms[admission_index];
  end

endmodule
