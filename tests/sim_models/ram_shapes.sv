//------------------------------------------------------------------------------
// ram_shapes.sv : memory styles for the block RAM model check
//------------------------------------------------------------------------------

module ram_shapes (
  input  logic        clk,
  input  logic        read_clk,
  input  logic        write_enable,
  input  logic [10:0] write_address,
  input  logic [35:0] write_data,
  input  logic        read_enable,
  input  logic [10:0] read_address,
  output logic [31:0] ring_data,
  output logic [31:0] chunk_data,
  output logic [15:0] storage_data,
  output logic [31:0] crossing_data,
  output logic [35:0] program_data,
  output logic [11:0] window_data,
  output logic [11:0] window_other_data,
  output logic [17:0] single_data
);

  // Ring, one clock, old word on a write
  logic [31:0] ring [1024];

  always_ff @(posedge clk) begin
    if (write_enable) ring[write_address[9:0]] <= write_data[31:0];
    ring_data <= ring[read_address[9:0]];
  end

  // Chunk, output cleared when not read
  (* no_rw_check *)
  logic [31:0] chunk [512];

  always_ff @(posedge clk)
    if (write_enable) chunk[write_address[8:0]] <= write_data[35:4];

  always_ff @(posedge clk)
    if (!read_enable) chunk_data <= '0;
    else              chunk_data <= chunk[read_address[8:0]];

  // Storage, 16 bits with a read enable
  logic [15:0] storage [2048];

  always_ff @(posedge clk) begin
    if (write_enable) storage[write_address] <= write_data[15:0];
    if (read_enable)  storage_data <= storage[read_address];
  end

  // Crossing, written and read on two clocks
  logic [31:0] crossing [512];

  always_ff @(posedge clk)
    if (write_enable) crossing[write_address[8:0]] <= write_data[33:2];

  always_ff @(posedge read_clk)
    if (read_enable) crossing_data <= crossing[read_address[8:0]];

  // Program, 36-bit table
  logic [35:0] program_table [512];

  initial
    for (int i = 0; i < 512; i++) program_table[i] = 36'(i * 36'h9E3779B1) ^ 36'(i << 20);

  always_ff @(posedge clk)
    program_data <= program_table[read_address[8:0]];

  // Windows, 12-bit table read at two addresses
  logic [11:0] windows [512];

  initial
    for (int i = 0; i < 512; i++) windows[i] = 12'(i * 37 + (i >> 3));

  always_ff @(posedge clk) begin
    window_data       <= windows[read_address[8:0]];
    window_other_data <= windows[write_address[8:0]];
  end

  // Single port, read and write at one address
  logic [17:0] single [1024];

  always_ff @(posedge clk) begin
    if (write_enable) single[write_address[9:0]] <= write_data[17:0];
    single_data <= single[write_address[9:0]];
  end

endmodule
