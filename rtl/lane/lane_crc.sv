//------------------------------------------------------------------------------
// lane_crc.sv : programmable CRC, 16 or 1 bits per cycle
//------------------------------------------------------------------------------

module lane_crc (
  input  logic        clk,

  input  logic [3:0]  entry_write,
  input  logic [3:0]  entry_address,
  input  logic [23:0] entry,

  input  logic        clear,
  input  logic        load,
  input  logic [23:0] value,
  input  logic        step,
  input  logic        wide,
  input  logic [15:0] data,
  output logic [23:0] state
);

  // A 16-bit CRC sits in bits 23:8 with its polynomial shifted up by 8, so
  // one 24-bit register serves both lengths. A wide step is the register
  // shifted by 16 plus one term from each of four tables, addressed by four
  // nibbles of the top 16 register bits added to the data. Table k holds at
  // entry n the register after 4 k + 4 zero steps from n in bits 23:20.
  logic [3:0]  address [4];
  logic [23:0] term    [4];

  for (genvar k = 0; k < 4; k++) begin : nibble
    logic [23:0] entries [16];

    always_ff @(posedge clk)
      if (entry_write[k])
        entries[entry_address] <= entry;

    assign term[k] = entries[address[k]];
  end

  // A single step addresses table 0 with its one select bit, since entry 1
  // of table 0 is the polynomial, and the other tables with zero. The
  // shifted register and three terms are summed apart from the last term,
  // so every path from the register is three LUTs and one table read.
  logic [15:0] select;
  (* keep *) logic [23:0] shifted, partial;
  logic [23:0] next;

  always_comb begin
    for (int j = 0; j < 16; j++)
      select[j] = wide && (state[8 + j] ^ data[j]);
    if (!wide)
      select[0] = state[23] ^ data[15];
    for (int k = 0; k < 4; k++)
      address[k] = select[4 * k +: 4];

    shifted = wide ? {state[7:0], 16'd0} : {state[22:0], 1'b0};
    partial = shifted ^ term[1] ^ term[2] ^ term[3];
    next    = load ? value : partial ^ term[0];
  end

  always_ff @(posedge clk)
    if (clear)
      state <= '0;
    else if (load || step)
      state <= next;

endmodule
