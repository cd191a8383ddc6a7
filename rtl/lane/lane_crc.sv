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

  // A single step adds the polynomial, entry 1 of table 0, kept here as a
  // register. The table addresses then depend on the register and the data
  // alone, and the step width, which fans out widely in the lane, selects
  // only between the two finished sums in front of the register.
  logic [23:0] polynomial;

  always_ff @(posedge clk)
    if (entry_write[0] && entry_address == 4'd1)
      polynomial <= entry;

  (* keep *) logic [23:0] partial;
  logic [23:0] wide_next, single_next, next;

  always_comb begin
    for (int k = 0; k < 4; k++)
      for (int j = 0; j < 4; j++)
        address[k][j] = state[8 + 4 * k + j] ^ data[4 * k + j];

    partial     = {state[7:0], 16'd0} ^ term[1] ^ term[2] ^ term[3];
    wide_next   = partial ^ term[0];
    single_next = {state[22:0], 1'b0} ^ (state[23] ^ data[15] ? polynomial : 24'd0);
    next        = load ? value : wide ? wide_next : single_next;
  end

  always_ff @(posedge clk)
    if (clear)
      state <= '0;
    else if (load || step)
      state <= next;

endmodule
