//------------------------------------------------------------------------------
// loop_top.sv : loop-back stand-in for ulsch_top
//------------------------------------------------------------------------------

module ulsch_top (
  input  logic        osc_clk,
  input  logic        ref_clk,
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,
  output logic [11:0] olink_data,
  output logic        olink_clk,
  output logic        olink_frame,
  input  logic        ctl_clk,
  input  logic [3:0]  ctl_data
);

  localparam int HOST_SLOT_CYCLES = 50000;
  localparam int DP_SLOT_CYCLES   = 60000;
  localparam int INIT_CYCLES      = 10010;
  localparam int REFRESH_CYCLES   = 760;

  //============================================================================
  // Clocks and resets
  //============================================================================

  logic clk_sys, sys_lock;
  logic eclk_pll, eclk, clk_dp, ref_lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(4), .CLKOP_DIV(5)
  ) system_pll (
    .CLKI(osc_clk), .CLKFB(clk_sys), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_sys), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(sys_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(2), .CLKOP_DIV(2)
  ) reference_pll (
    .CLKI(ref_clk), .CLKFB(eclk_pll), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eclk_pll), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(ref_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  logic divider_reset;

  ECLKSYNCB edge_gate (.ECLKI(eclk_pll), .STOP(1'b0), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(clk_dp));

  logic [2:0] sys_chain;
  logic       rst_sys;

  always_ff @(posedge clk_sys or negedge sys_lock)
    if (!sys_lock) sys_chain <= '0;
    else           sys_chain <= {sys_chain[1:0], 1'b1};

  assign rst_sys = !sys_chain[2];

  always_ff @(posedge clk_sys)
    divider_reset <= !ref_lock;

  logic [2:0] dp_chain;
  logic       rst_dp;

  always_ff @(posedge clk_dp or negedge ref_lock)
    if (!ref_lock) dp_chain <= '0;
    else           dp_chain <= {dp_chain[1:0], 1'b1};

  assign rst_dp = !dp_chain[2];

  //============================================================================
  // Host slot timer
  //============================================================================

  logic [15:0] host_cycle, host_slot;
  logic        host_toggle;

  always_ff @(posedge clk_sys)
    if (rst_sys) begin
      host_cycle  <= '0;
      host_slot   <= '0;
      host_toggle <= 1'b0;
    end else if (host_cycle == HOST_SLOT_CYCLES - 1) begin
      host_cycle  <= '0;
      host_slot   <= host_slot + 16'd1;
      host_toggle <= !host_toggle;
    end else begin
      host_cycle  <= host_cycle + 16'd1;
    end

  //============================================================================
  // Datapath slot timer
  //============================================================================

  logic [2:0]  toggle_sync;
  logic [9:0]  settle;
  logic        running;
  logic [15:0] slot_cycle, current_slot;
  logic        slot_start;

  always_ff @(posedge clk_dp)
    if (rst_dp) begin
      toggle_sync  <= '0;
      settle       <= '0;
      running      <= 1'b0;
      slot_cycle   <= '0;
      current_slot <= '0;
      slot_start   <= 1'b0;
    end else begin
      toggle_sync <= {toggle_sync[1:0], host_toggle};
      if (settle != 10'h3FF) settle <= settle + 10'd1;
      slot_start <= 1'b0;

      if (!running) begin
        if (settle == 10'h3FF && toggle_sync[2] != toggle_sync[1]) begin
          running      <= 1'b1;
          slot_cycle   <= '0;
          current_slot <= host_slot;
          slot_start   <= 1'b1;
        end
      end else if (slot_cycle == DP_SLOT_CYCLES - 1) begin
        slot_cycle   <= '0;
        current_slot <= current_slot + 16'd1;
        slot_start   <= 1'b1;
      end else begin
        slot_cycle <= slot_cycle + 16'd1;
      end
    end

  //============================================================================
  // Output beats
  //============================================================================

  function automatic logic [7:0] crc8(input logic [39:0] value);
    logic [7:0] register;
    register = '0;
    for (int position = 39; position >= 0; position--)
      register = {register[6:0], 1'b0} ^ ((value[position] ^ register[7]) ? 8'h07 : 8'h00);
    return register;
  endfunction

  function automatic logic [47:0] header(input logic [3:0] symbol, input logic [2:0] handset,
                                         input logic [7:0] slot, input logic [14:0] bits,
                                         input logic [4:0] flags, input logic [2:0] qm_code);
    logic [39:0] upper;
    upper = {symbol, handset, slot, bits, flags, qm_code, 2'b00};
    return {upper, crc8(upper)};
  endfunction

  // Plusarg olink_bad_crc flips one header CRC bit in slot 2.
  logic bad_crc;

  initial bad_crc = $test$plusargs("olink_bad_crc");

  // Plusarg olink_cut sends the second header of slot 2 in place of the
  // first frame's last payload beat.
  logic early_header;

  initial early_header = $test$plusargs("olink_cut");

  logic [3:0][31:0] read_words;
  logic [47:0]      beat_data;
  logic [3:0]       beat_code;

  // The beat register leads the pins by two cycles (beat register, then the
  // gearbox), so each beat is formed two slot cycles ahead of its pin cycle.
  always_ff @(posedge clk_dp)
    if (rst_dp || !running) begin
      beat_data <= '0;
      beat_code <= 4'h0;
    end else begin
      beat_data <= '0;
      beat_code <= 4'h0;
      case (slot_cycle)
        16'd29: begin
          beat_code <= 4'hE;
          beat_data <= header(4'd0, 3'd0, current_slot[7:0], 15'd96, 5'b00000, 3'd1);
        end
        16'd30: begin
          beat_code <= 4'h5;
          beat_data <= {read_words[0], read_words[1][31:16]};
        end
        16'd32:
          if (early_header && current_slot == 16'd2) begin
            beat_code <= 4'hE;
            beat_data <= header(4'd0, 3'd5, current_slot[7:0], 15'd144, 5'b00100, 3'd2);
          end else begin
            beat_code <= 4'hA;
            beat_data <= {read_words[1][15:0], read_words[2]};
          end
        16'd34: begin
          beat_code <= 4'hE;
          beat_data <= header(4'd0, 3'd5, current_slot[7:0], 15'd144, 5'b00100, 3'd2)
                       ^ {47'd0, bad_crc && current_slot == 16'd2};
        end
        16'd35, 16'd36, 16'd37: begin
          beat_code <= (slot_cycle == 16'd37) ? 4'hA : 4'h5;
          beat_data <= {8'hB0 | 8'(slot_cycle - 16'd35), current_slot, 24'h5A5A00 | 24'(slot_cycle)};
        end
        16'd4373: begin
          beat_code <= 4'hE;
          beat_data <= header(4'd1, 3'd1, current_slot[7:0], 15'd192, 5'b00000, 3'd3);
        end
        16'd4374: begin
          beat_code <= 4'h5;
          beat_data <= {messages_received, 15'd0, message_crc_ok, last_message[0]};
        end
        16'd4375: begin
          beat_code <= 4'h5;
          beat_data <= {last_message[1], last_message[2], last_message[3]};
        end
        16'd4376: begin
          beat_code <= 4'h5;
          beat_data <= {last_message[4], last_message[5], last_message[6]};
        end
        16'd4377: begin
          beat_code <= 4'hA;
          beat_data <= {16'hC7C7, last_length, 16'h0000};
        end
        default: ;
      endcase
    end

  logic [3:0] clock_word;

  assign clock_word = (rst_dp || !running) ? 4'b0000 : 4'b1010;

  ODDRX2F clock_gearbox (
    .SCLK(clk_dp), .ECLK(eclk), .RST(1'b0),
    .D0(clock_word[3]), .D1(clock_word[2]), .D2(clock_word[1]), .D3(clock_word[0]),
    .Q(olink_clk)
  );

  ODDRX2F frame_gearbox (
    .SCLK(clk_dp), .ECLK(eclk), .RST(1'b0),
    .D0(beat_code[3]), .D1(beat_code[2]), .D2(beat_code[1]), .D3(beat_code[0]),
    .Q(olink_frame)
  );

  for (genvar pair = 0; pair < 12; pair++) begin : pairs
    ODDRX2F data_gearbox (
      .SCLK(clk_dp), .ECLK(eclk), .RST(1'b0),
      .D0(beat_data[4 * pair + 3]), .D1(beat_data[4 * pair + 2]),
      .D2(beat_data[4 * pair + 1]), .D3(beat_data[4 * pair]),
      .Q(olink_data[pair])
    );
  end

  //============================================================================
  // RGMII echo
  //============================================================================

  logic [3:0] rx_rise, rx_fall;
  logic       ctl_rise, ctl_fall;
  logic [7:0] tx_byte;
  logic       tx_enable;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : rgmii_bits
    IDDRX1F rx_cell (
      .D(rgmii_rxd[bit_index]), .SCLK(rgmii_rxc), .RST(1'b0),
      .Q0(rx_rise[bit_index]), .Q1(rx_fall[bit_index])
    );
    ODDRX1F tx_cell (
      .SCLK(rgmii_rxc), .RST(1'b0), .D0(tx_byte[bit_index]), .D1(tx_byte[bit_index + 4]),
      .Q(rgmii_txd[bit_index])
    );
  end

  IDDRX1F rx_ctl_cell (.D(rgmii_rx_ctl), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(ctl_rise), .Q1(ctl_fall));

  ODDRX1F tx_ctl_cell (.SCLK(rgmii_rxc), .RST(1'b0), .D0(tx_enable), .D1(tx_enable), .Q(rgmii_tx_ctl));
  ODDRX1F tx_clock_cell (.SCLK(rgmii_rxc), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

  // Plusarg rgmii_cut drops TX_EN for byte 30 of the second frame, which
  // splits it into two frames one byte apart.
  logic split_second;

  initial split_second = $test$plusargs("rgmii_cut");

  // Plusarg rgmii_serve_cut echoes a frame cut by a receive clock stop,
  // closed by a fresh FCS.
  logic serve_cut;

  initial serve_cut = $test$plusargs("rgmii_serve_cut");

  // Plusarg reply_source flips the last source address bit of the first
  // REG_WRITE echo and renews its FCS.
  logic wrong_source;

  initial wrong_source = $test$plusargs("reply_source");

  localparam int      PREAMBLE_BYTES = 8;
  localparam int      GAP_BYTES      = 12;
  localparam realtime RECEIVE_STOP   = 100_000;

  logic [7:0] receiving [$];
  logic [7:0] waiting [$];
  int         waiting_lengths [$];
  logic       receive_cut;
  realtime    last_receive_edge;
  int         send_left, send_position, sent_frames, idle_bytes;

  initial begin
    receive_cut       = 1'b0;
    last_receive_edge = 0;
    send_left         = 0;
    send_position     = 0;
    sent_frames       = 0;
    idle_bytes        = GAP_BYTES;
    tx_byte           = '0;
    tx_enable         = 1'b0;
  end

  function automatic void renew_fcs();
    logic [31:0] crc;
    crc = '1;
    for (int index = PREAMBLE_BYTES; index < receiving.size() - 4; index++) begin
      crc = crc ^ {24'd0, receiving[index]};
      for (int position = 0; position < 8; position++)
        crc = (crc >> 1) ^ (crc[0] ? 32'hEDB88320 : 32'h0);
    end
    for (int index = 0; index < 4; index++)
      receiving[receiving.size() - 4 + index] = ~crc[8 * index +: 8];
  endfunction

  // Each frame is echoed once it has ended, so a frame that a receive clock
  // stop cuts can be dropped whole. The stop shows as a receive clock period
  // far above 8 ns.
  always @(posedge rgmii_rxc) begin
    if ($realtime - last_receive_edge > RECEIVE_STOP && receiving.size() != 0) receive_cut = 1'b1;
    last_receive_edge = $realtime;

    // Receive
    if (ctl_rise) begin
      receiving.push_back({rx_fall, rx_rise});
    end else if (receiving.size() != 0) begin
      if (receive_cut && serve_cut) begin
        for (int index = 0; index < 4; index++) receiving.push_back('0);
        renew_fcs();
      end

      if (wrong_source && receiving.size() > PREAMBLE_BYTES + 15 && receiving[PREAMBLE_BYTES + 15] == 8'h01) begin
        wrong_source = 1'b0;
        receiving[PREAMBLE_BYTES + 11] ^= 8'h01;
        renew_fcs();
      end

      if (!receive_cut || serve_cut) begin
        foreach (receiving[index]) waiting.push_back(receiving[index]);
        waiting_lengths.push_back(receiving.size());
      end
      receiving.delete();
      receive_cut = 1'b0;
    end

    // Transmit
    if (send_left == 0 && idle_bytes >= GAP_BYTES && waiting_lengths.size() != 0) begin
      send_left     = waiting_lengths.pop_front();
      send_position = 0;
      sent_frames++;
    end
    if (send_left != 0) begin
      tx_byte   <= waiting.pop_front();
      tx_enable <= !(split_second && sent_frames == 2 && send_position == 30);
      send_left--;
      send_position++;
      idle_bytes = 0;
    end else begin
      tx_byte   <= '0;
      tx_enable <= 1'b0;
      idle_bytes++;
    end
  end

  assign phy_mdc     = 1'b0;
  assign phy_reset_n = 1'b1;
  assign phy_mdio    = 1'bz;

  //============================================================================
  // SDRAM write, read-back and refresh
  //============================================================================

  typedef enum logic [3:0] {
    POWER_UP, PRECHARGE_ALL, REFRESH_FIRST, REFRESH_SECOND, MODE, OPEN_WRITE, WRITE,
    CLOSE_WRITE, OPEN_READ, READ, CLOSE_READ, IDLE, REFRESH
  } step_t;

  localparam logic [3:0] COMMAND_NOP       = 4'b0111;
  localparam logic [3:0] COMMAND_ACTIVE    = 4'b0011;
  localparam logic [3:0] COMMAND_READ      = 4'b0101;
  localparam logic [3:0] COMMAND_WRITE     = 4'b0100;
  localparam logic [3:0] COMMAND_PRECHARGE = 4'b0010;
  localparam logic [3:0] COMMAND_REFRESH   = 4'b0001;
  localparam logic [3:0] COMMAND_MODE      = 4'b0000;

  localparam logic [1:0]  TEST_BANK   = 2'd1;
  localparam logic [12:0] TEST_ROW    = 13'h0123;
  localparam logic [12:0] TEST_COLUMN = 13'h0010;

  // Plusarg sdram_violate issues the read one cycle after its ACTIVE.
  logic violate;

  initial violate = $test$plusargs("sdram_violate");

  step_t            step;
  logic [15:0]      wait_count;
  logic [3:0]       command;
  logic [1:0]       bank;
  logic [12:0]      address;
  logic             cke;
  logic [31:0]      write_data, dq_in;
  logic             write_enable;
  logic [3:0]       read_step;
  logic [3:0][31:0] pattern;

  assign pattern = {32'h4B5A6978, 32'h0F1E2D3C, 32'h9ABCDEF0, 32'h12345678};

  always_ff @(posedge clk_sys)
    if (rst_sys) begin
      step         <= POWER_UP;
      wait_count   <= '0;
      command      <= COMMAND_NOP;
      bank         <= '0;
      address      <= '0;
      cke          <= 1'b0;
      write_enable <= 1'b0;
      write_data   <= '0;
      read_step    <= '0;
      read_words   <= '0;
    end else begin
      command      <= COMMAND_NOP;
      write_enable <= 1'b0;
      wait_count   <= wait_count + 16'd1;
      if (wait_count == 16'd8) cke <= 1'b1;
      if (read_step != 4'd0) read_step <= read_step + 4'd1;
      if (read_step >= 4'd4 && read_step <= 4'd6) read_words[read_step - 4'd4] <= dq_in;

      case (step)
        POWER_UP:
          if (wait_count == 16'(INIT_CYCLES)) begin
            command    <= COMMAND_PRECHARGE;
            address    <= 13'h0400;
            step       <= PRECHARGE_ALL;
            wait_count <= '0;
          end
        PRECHARGE_ALL, REFRESH_FIRST:
          if (wait_count == (step == PRECHARGE_ALL ? 16'd1 : 16'd6)) begin
            command    <= COMMAND_REFRESH;
            step       <= step == PRECHARGE_ALL ? REFRESH_FIRST : REFRESH_SECOND;
            wait_count <= '0;
          end
        REFRESH_SECOND:
          if (wait_count == 16'd6) begin
            command    <= COMMAND_MODE;
            bank       <= 2'd0;
            address    <= 13'b000_0_00_010_0_010;
            step       <= MODE;
            wait_count <= '0;
          end
        MODE, CLOSE_WRITE:
          if (wait_count == 16'd1) begin
            command    <= COMMAND_ACTIVE;
            bank       <= TEST_BANK;
            address    <= TEST_ROW;
            step       <= step == MODE ? OPEN_WRITE : OPEN_READ;
            wait_count <= '0;
          end
        OPEN_WRITE:
          if (wait_count == 16'd1) begin
            command      <= COMMAND_WRITE;
            address      <= TEST_COLUMN;
            write_enable <= 1'b1;
            write_data   <= pattern[0];
            step         <= WRITE;
            wait_count   <= '0;
          end
        WRITE: begin
          if (wait_count <= 16'd2) begin
            write_enable <= 1'b1;
            write_data   <= pattern[wait_count[1:0] + 2'd1];
          end
          if (wait_count == 16'd4) begin
            command    <= COMMAND_PRECHARGE;
            address    <= 13'h0000;
            step       <= CLOSE_WRITE;
            wait_count <= '0;
          end
        end
        OPEN_READ:
          if (wait_count == (violate ? 16'd0 : 16'd1)) begin
            command    <= COMMAND_READ;
            address    <= TEST_COLUMN;
            read_step  <= 4'd1;
            step       <= READ;
            wait_count <= '0;
          end
        READ:
          if (wait_count == 16'd4) begin
            command    <= COMMAND_PRECHARGE;
            address    <= 13'h0000;
            step       <= IDLE;
            wait_count <= '0;
          end
        IDLE:
          if (wait_count == 16'(REFRESH_CYCLES)) begin
            command    <= COMMAND_REFRESH;
            wait_count <= '0;
          end
        default: step <= IDLE;
      endcase
    end

  assign sdram_cke = cke;
  assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = command;
  assign sdram_ba  = bank;
  assign sdram_a   = address;
  assign sdram_dqm = 4'b0000;

  // The SDRAM clock is inverted, as in the design, so read data reaches the
  // capture register inside the window that the testbench's SDRAM model drives.
  ODDRX1F sdram_clock_cell (.SCLK(clk_sys), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sdram_clk));

  logic [31:0] dq_pad;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : dq_cells
    BB dq_buffer (.I(write_data[bit_index]), .T(!write_enable), .O(dq_pad[bit_index]), .B(sdram_dq[bit_index]));
  end

  always_ff @(posedge clk_sys)
    dq_in <= dq_pad;

  // Plusarg stand_in_hang stops simulated time at 1 ms with a loop that never waits.
  logic hang;

  initial begin
    hang = 1'b0;
    if ($test$plusargs("stand_in_hang")) begin
      #1_000_000_000;
      forever hang = !hang;
    end
  end

  //============================================================================
  // Control-link receiver
  //============================================================================

  // The lanes are delayed to the latest lane's skew, as set in the downlink
  // card model, and sampled in the middle of each bit by a delayed clock. The
  // stand-in has no training, so it only checks the card's bit and word order.
  localparam int      LANE_DELAY [4] = '{5460, 2620, 0, 4370};
  localparam int      SAMPLE_DELAY   = 2080;
  localparam realtime CONTROL_STOP   = 10_000;

  // Plusarg ctl_keep_lock keeps the word lock across a control clock stop.
  logic keep_lock;

  initial keep_lock = $test$plusargs("ctl_keep_lock");

  logic [3:0] lane_aligned;
  logic       sample_clock;

  for (genvar lane = 0; lane < 4; lane++) begin : ctl_lanes
    loop_delay #(.DELAY(LANE_DELAY[lane])) lane_delay (.a(ctl_data[lane]), .z(lane_aligned[lane]));
  end

  loop_delay #(.DELAY(SAMPLE_DELAY)) clock_delay (.a(ctl_clk), .z(sample_clock));

  function automatic logic [15:0] crc16(input logic [15:0] register, input logic [15:0] word);
    for (int position = 15; position >= 0; position--)
      register = {register[14:0], 1'b0} ^ ((word[position] ^ register[15]) ? 16'h1021 : 16'h0000);
    return register;
  endfunction

  logic [3:0][7:0] lane_history;
  logic            word_locked;
  logic [1:0]      bit_count;
  logic [15:0]     word;
  logic [12:0]     message_index, message_length;
  logic [15:0]     message_crc;
  logic [8:0][15:0] message_words;
  logic [15:0]     messages_received;
  logic            message_crc_ok;
  logic [8:0][15:0] last_message;
  logic [15:0]     last_length;
  realtime         last_sample;

  initial begin
    last_sample       = 0;
    word_locked       = 1'b0;
    message_index     = '0;
    messages_received = '0;
    message_crc_ok    = 1'b0;
    last_message      = '0;
    last_length       = '0;
  end

  // A stop of the forwarded clock loses a number of bits, so the word lock
  // is taken again from the idle words and a message in progress is lost.
  always @(sample_clock) begin
    if ($realtime - last_sample > CONTROL_STOP && !keep_lock) begin
      lane_history  = '0;
      word_locked   = 1'b0;
      message_index = '0;
    end
    last_sample = $realtime;

    for (int lane = 0; lane < 4; lane++) lane_history[lane] = {lane_history[lane][6:0], lane_aligned[lane]};
    if (!word_locked) begin
      if (lane_history[0] == 8'b11100100) begin
        word_locked = 1'b1;
        bit_count   = 2'd0;
      end
    end else begin
      bit_count = bit_count + 2'd1;
      if (bit_count == 2'd0) begin
        word = {lane_history[3][3:0], lane_history[2][3:0], lane_history[1][3:0], lane_history[0][3:0]};
        if (message_index == 0) begin
          if (word == 16'h5A5A) begin
            message_index = 13'd1;
            message_crc   = 16'hFFFF;
            message_words = '0;
          end
        end else begin
          if (message_index == 13'd3) message_length = 13'd5 + 13'((word[12:0] + 13'd7) >> 3);
          if (message_index < 13'd7) message_words[message_index - 13'd1] = word;
          if (message_index + 13'd1 == message_length) begin
            message_words[6]  = word;
            message_crc_ok    = message_crc == word;
            messages_received = messages_received + 16'd1;
            last_message      = message_words;
            last_length       = 16'(message_length);
            message_index     = '0;
          end else begin
            message_crc   = crc16(message_crc, word);
            message_index = message_index + 13'd1;
          end
        end
      end
    end
  end

endmodule

// An intra-assignment delay (z <= #d a) loses input changes under Verilator
// when the delay is longer than their spacing, so changes are queued instead.
module loop_delay #(
  parameter int DELAY = 0
) (
  input  logic a,
  output logic z
);

  realtime due [$];
  logic    held [$];

  initial z = 1'b0;

  always @(a) begin
    due.push_back($realtime + DELAY);
    held.push_back(a);
  end

  always begin
    wait (due.size() != 0);
    #(due[0] - $realtime);
    z = held.pop_front();
    void'(due.pop_front());
  end

endmodule
