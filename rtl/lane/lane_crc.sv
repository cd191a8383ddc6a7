//------------------------------------------------------------------------------
// lane_crc.sv : programmable CRC, 16 or 1 bits per cycle
//------------------------------------------------------------------------------

module lane_crc (
  input  logic        clk,
  input  logic        rst,

  input  logic        build,
  input  logic [23:0] poly,
  output logic        busy,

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

  //============================================================================
  // Table build
  //============================================================================

  // The generator runs 16 single steps from each nibble and writes a table
  // every four. A build takes 257 cycles. Its first cycle writes an unknown
  // value to entry 15 of table 3, which its last cycle overwrites.
  logic [8:0]  count;
  logic [23:0] poly_held, generator, source;
  logic        reload;
  logic [3:0]  nibble_next;
  logic [3:0]  write;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy  <= 1'b0;
      count <= '0;
    end else if (build) begin
      busy  <= 1'b1;
      count <= '1;
    end else if (busy) begin
      busy  <= count != 9'h0FF;
      count <= count + 9'd1;
    end

  always_comb begin
    reload      = &count[3:0];
    nibble_next = count[7:4] + 4'd1;
    source      = reload ? {nibble_next, 20'd0} : generator;
    for (int k = 0; k < 4; k++)
      write[k] = busy && count[3:0] == 4'(4 * k + 3);
  end

  always_ff @(posedge clk) begin
    if (build)
      poly_held <= poly;
    generator <= {source[22:0], 1'b0} ^ (source[23] ? poly_held : 24'd0);
  end

  for (genvar k = 0; k < 4; k++) begin : nibble
    logic [23:0] entries [16];

    always_ff @(posedge clk)
      if (write[k])
        entries[count[7:4]] <= generator;

    assign term[k] = entries[address[k]];
  end

  //============================================================================
  // Register
  //============================================================================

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
