//------------------------------------------------------------------------------
// tb_host_port.sv : host port testbench driven by command scripts
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_host_port
  import ulsch_pkg::*;
  import host_pkg::*;
#(
  parameter int SLOT_SYS = 20000,
  parameter int SLOT_DP  = 24000,
  parameter int HOLD     = 5000
);

  //============================================================================
  // Clocks and resets
  //============================================================================

  logic clk_sys = 1'b0, clk_rx = 1'b0, clk_gtx = 1'b0, clk_dp = 1'b0, clk_ctl = 1'b0;
  logic rx_clock_on = 1'b1;

  always #5.000 clk_sys = ~clk_sys;
  always #4.000 clk_rx  = rx_clock_on ? ~clk_rx : 1'b0;
  always #4.010 clk_gtx = ~clk_gtx;
  always #4.167 clk_dp  = ~clk_dp;
  always #5.050 clk_ctl = ~clk_ctl;

  logic rst_sys = 1'b0, rst_rx = 1'b0, rst_gtx = 1'b0, rst_ctl = 1'b0;
  logic rst_dp;
  logic ref_good = 1'b0;

  initial begin
    #1 rst_sys = 1'b1; rst_rx = 1'b1; rst_gtx = 1'b1; rst_ctl = 1'b1;
    #200 rst_sys = 1'b0;
    #50 rst_rx = 1'b0; rst_gtx = 1'b0; rst_ctl = 1'b0;
  end

  // A system reset request resets every domain for as long as the clock and
  // reset block would hold it
  int system_resets = 0;

  always @(posedge clk_sys)
    if (sys_reset_request && !rst_sys) begin
      repeat (2) @(posedge clk_sys);
      rst_sys = 1'b1; rst_rx = 1'b1; rst_gtx = 1'b1; rst_ctl = 1'b1;
      repeat (66) @(posedge clk_sys);
      rst_sys = 1'b0;
      @(posedge clk_rx) rst_rx <= 1'b0;
      @(posedge clk_gtx) rst_gtx <= 1'b0;
      @(posedge clk_ctl) rst_ctl <= 1'b0;
      system_resets++;
    end

  // Datapath reset as the clock and reset block sequences it
  logic       dp_reset_request, ctl_reset_request, sys_reset_request, dp_running;
  logic       dp_source, dp_alive;
  logic [2:0] dp_chain;
  logic [1:0] alive_sync;

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) dp_source <= 1'b1;
    else         dp_source <= dp_reset_request || !ref_good;

  always_ff @(posedge clk_dp or posedge dp_source)
    if (dp_source) dp_chain <= '1;
    else           dp_chain <= {dp_chain[1:0], 1'b0};

  assign rst_dp = dp_chain[2];

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) dp_alive <= 1'b0;
    else        dp_alive <= 1'b1;

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) alive_sync <= '0;
    else         alive_sync <= {alive_sync[0], dp_alive};

  assign dp_running = alive_sync[1] && !dp_source;

  //============================================================================
  // Design
  //============================================================================

  logic [3:0]       rx_data_rise = '0, rx_data_fall = '0;
  logic             rx_ctl_rise = 1'b0, rx_ctl_fall = 1'b0;
  logic [3:0]       tx_data_rise, tx_data_fall;
  logic             tx_ctl_rise, tx_ctl_fall;
  logic             phy_mdc, mdio_out, mdio_oe, phy_reset_n;
  logic             sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dq_oe;
  logic [1:0]       sdram_ba;
  logic [12:0]      sdram_a;
  logic [3:0]       sdram_dqm;
  logic [31:0]      sdram_dq_out, sdram_dq_in;
  logic             grant_valid, grant_ready, table_valid, table_last, table_ready, tables_loading;
  grant_item_t      grant_item;
  logic [3:0]       table_id;
  logic [11:0]      table_addr;
  logic [31:0]      table_data;
  logic             record_valid, record_ready;
  status_record_t   record;
  logic [3:0]       read_request_valid, read_request_ready, read_data_valid, read_data_last;
  logic [3:0][23:0] read_request_address;
  logic [3:0][31:0] read_data;
  logic             slot_start;
  logic [15:0]      current_slot, read_budget, resume_slot;
  logic [3:0]       lane_hold, epoch;
  logic             output_enable;
  logic [3:0][17:0] ctl_lane_state = {18'h0_1234, 18'h1_1111, 18'h2_2222, 18'h3_3333};
  logic             underrun_event = 1'b0, ctl_crc_error_event = 1'b0;
  logic [15:0]      dropped_messages = '0, stored_messages = '0;

  host_port #(
    .SDRAM_INIT (10100), .PHY_RESET_CYCLES (100), .SLOT_SYS_CYCLES (SLOT_SYS), .STATUS_HOLD (HOLD)
  ) dut (
    .clk_sys, .rst_sys, .clk_rx, .rst_rx, .clk_gtx, .rst_gtx, .clk_dp, .rst_dp, .clk_ctl, .rst_ctl,
    .rst_power (rst_sys),
    .rx_data_rise, .rx_data_fall, .rx_ctl_rise, .rx_ctl_fall,
    .tx_data_rise, .tx_data_fall, .tx_ctl_rise, .tx_ctl_fall,
    .tx_hold (1'b0), .tx_held (),
    .phy_mdc, .mdio_out, .mdio_oe, .mdio_in (1'b1), .phy_reset_n,
    .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a, .sdram_dqm,
    .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in,
    .ref_present (ref_good), .ref_locked (ref_good), .ref_good, .ctl_locked (1'b1),
    .dp_reset_request, .ctl_reset_request, .sys_reset_request,
    .dp_running,
    .grant_valid, .grant_item, .grant_ready,
    .table_valid, .table_id, .table_addr, .table_data, .table_last, .table_ready, .tables_loading,
    .record_valid, .record, .record_ready,
    .read_request_valid, .read_request_address, .read_request_ready, .read_urgent (4'h0),
    .read_data_valid, .read_data, .read_data_last,
    .slot_start, .current_slot,
    .read_budget, .lane_hold, .output_enable, .epoch, .resume_slot,
    .underrun_event, .dropped_messages, .stored_messages,
    .ctl_trained (4'hF), .ctl_aligned (1'b1), .ctl_lane_state, .ctl_crc_error_event
  );

  sdram_model part (
    .clk (clk_sys), .cke (sdram_cke), .cs_n (sdram_cs_n), .ras_n (sdram_ras_n), .cas_n (sdram_cas_n),
    .we_n (sdram_we_n), .ba (sdram_ba), .a (sdram_a), .dqm (sdram_dqm), .dq_out (sdram_dq_out),
    .dq_oe (sdram_dq_oe), .dq_in (sdram_dq_in)
  );

  datapath_model #(.SLOT_CYCLES_DP (SLOT_DP)) datapath (
    .clk (clk_dp), .rst (rst_dp),
    .grant_valid, .grant_item, .grant_ready,
    .table_valid, .table_id, .table_addr, .table_data, .table_last, .table_ready, .tables_loading,
    .record_valid, .record, .record_ready,
    .read_request_valid, .read_request_address, .read_request_ready,
    .read_data_valid, .read_data, .read_data_last,
    .slot_start, .current_slot, .epoch, .resume_slot
  );

  //============================================================================
  // Checks
  //============================================================================

  int unsigned passed = 0, failed = 0;
  string       section = "setup";

  task automatic check(input bit condition, input string text);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 40) $display("FAIL %s: %s (%0t)", section, text, $time);
    end
  endtask

  //============================================================================
  // Ethernet frames
  //============================================================================

  localparam logic [47:0] HOST_MAC = 48'h0200_0000_0001;

  // The address the host sends to, and expects every reply from
  logic [47:0] device_mac = DEFAULT_MAC;

  typedef byte unsigned bytes_t [$];

  function automatic logic [31:0] crc32(input bytes_t data);
    logic [31:0] crc;
    crc = '1;
    foreach (data[i]) crc = crc32_byte(crc, data[i]);
    return ~crc;
  endfunction

  function automatic bytes_t ethernet(input logic [47:0] destination, input bytes_t body);
    bytes_t      frame;
    logic [31:0] fcs;
    for (int i = 5; i >= 0; i--) frame.push_back(destination[8*i +: 8]);
    for (int i = 5; i >= 0; i--) frame.push_back(HOST_MAC[8*i +: 8]);
    frame.push_back(8'h88);
    frame.push_back(8'hB5);
    foreach (body[i]) frame.push_back(body[i]);
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = crc32(frame);
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8*i +: 8]);
    return frame;
  endfunction

  // RGMII receive pins, one byte a clk_rx cycle after the preamble
  task automatic send_raw(input bytes_t frame, input bit error_at_end);
    @(posedge clk_rx);
    for (int i = 0; i < 8; i++) begin
      {rx_data_fall, rx_data_rise} <= i == 7 ? 8'hD5 : 8'h55;
      rx_ctl_rise <= 1'b1;
      rx_ctl_fall <= 1'b1;
      @(posedge clk_rx);
    end
    foreach (frame[i]) begin
      {rx_data_fall, rx_data_rise} <= frame[i];
      rx_ctl_rise <= 1'b1;
      rx_ctl_fall <= !(error_at_end && i == frame.size() - 1);
      @(posedge clk_rx);
    end
    rx_ctl_rise <= 1'b0;
    rx_ctl_fall <= 1'b0;
    {rx_data_fall, rx_data_rise} <= 8'h00;
    repeat (12) @(posedge clk_rx);
  endtask

  // The receive clock stops with the line idle, and the receive reset follows
  // after 1 us as the clock monitor asserts it. It is released shortly after
  // the clock returns.
  task automatic stop_receive_clock(input realtime stop);
    rx_ctl_rise <= 1'b0;
    rx_ctl_fall <= 1'b0;
    {rx_data_fall, rx_data_rise} <= 8'h00;
    @(negedge clk_rx) rx_clock_on = 1'b0;
    #1050ns rst_rx = 1'b1;
    #(stop - 1050ns) rx_clock_on = 1'b1;
    #100ns;
    @(posedge clk_rx) rst_rx <= 1'b0;
    repeat (12) @(posedge clk_rx);
  endtask

  // The first bytes of a frame, then the receive clock stops
  task automatic send_cut(input bytes_t frame, input int bytes, input realtime stop);
    @(posedge clk_rx);
    for (int i = 0; i < 8; i++) begin
      {rx_data_fall, rx_data_rise} <= i == 7 ? 8'hD5 : 8'h55;
      rx_ctl_rise <= 1'b1;
      rx_ctl_fall <= 1'b1;
      @(posedge clk_rx);
    end
    for (int i = 0; i < bytes; i++) begin
      {rx_data_fall, rx_data_rise} <= frame[i];
      rx_ctl_rise <= 1'b1;
      rx_ctl_fall <= 1'b1;
      @(posedge clk_rx);
    end
    stop_receive_clock(stop);
  endtask

  logic [15:0] sequence_number = '0;
  logic [7:0]  last_opcode;
  logic [15:0] last_sequence;

  function automatic bytes_t message(input logic [7:0] opcode, input logic [15:0] count,
                                     input logic [15:0] argument, input logic [31:0] payload [$]);
    bytes_t body;
    body = '{8'h01, opcode, sequence_number[15:8], sequence_number[7:0], count[15:8], count[7:0],
             argument[15:8], argument[7:0]};
    foreach (payload[i])
      for (int b = 3; b >= 0; b--) body.push_back(payload[i][8*b +: 8]);
    return body;
  endfunction

  task automatic send_message(input logic [7:0] opcode, input logic [15:0] count, input logic [15:0] argument,
                              input logic [31:0] payload [$], input bit lose);
    bytes_t frame;
    frame = ethernet(device_mac, message(opcode, count, argument, payload));
    last_opcode   = opcode;
    last_sequence = sequence_number;
    sequence_number++;
    if (!lose) send_raw(frame, 1'b0);
  endtask

  //============================================================================
  // Frames from the device
  //============================================================================

  typedef struct {
    logic [47:0] destination;
    logic [47:0] source;
    logic [15:0] ethertype;
    logic [7:0]  version;
    logic [7:0]  opcode;
    logic [15:0] sequence_number;
    logic [15:0] count;
    logic [15:0] argument;
    logic [31:0] payload [$];
    bytes_t      raw;
  } reply_t;

  typedef struct {
    logic [31:0] word [4];
  } record_words_t;

  reply_t        replies [$];
  bit            verbose = $test$plusargs("verbose");
  record_words_t records [$];
  int            status_frames = 0;
  int            status_counts [$];
  realtime       status_times [$];
  realtime       last_reply_time = 0;
  int            status_sequence = 0;
  bytes_t        transmitted;
  bit            transmit_on = 1'b0;
  int          gap_bytes = 100;

  // Transmit pins, checked for preamble, FCS, length and gap
  always @(posedge clk_gtx) begin
    if (tx_ctl_rise) begin
      if (!transmit_on) check(gap_bytes >= 12, "inter-frame gap of 12 bytes");
      check(tx_ctl_fall == tx_ctl_rise, "no transmit error");
      transmit_on = 1'b1;
      transmitted.push_back({tx_data_fall, tx_data_rise});
    end else if (transmit_on) begin
      transmit_on = 1'b0;
      gap_bytes   = 0;
      take_frame(transmitted);
      transmitted.delete();
    end else
      gap_bytes++;
  end

  task automatic take_frame(input bytes_t raw);
    bytes_t frame;
    reply_t r;
    bit     good;
    good = raw.size() >= 72;
    for (int i = 0; i < 7 && good; i++) good = raw[i] == 8'h55;
    good = good && raw[7] == 8'hD5;
    check(good, "preamble and start of frame");
    if (!good) return;
    for (int i = 8; i < raw.size(); i++) frame.push_back(raw[i]);
    check(frame.size() >= 64 && frame.size() <= 1518, $sformatf("frame of %0d bytes", frame.size()));
    begin
      bytes_t      content;
      logic [31:0] fcs;
      for (int i = 0; i < frame.size() - 4; i++) content.push_back(frame[i]);
      fcs = crc32(content);
      check({frame[frame.size()-1], frame[frame.size()-2], frame[frame.size()-3], frame[frame.size()-4]} == fcs,
            "frame check sequence");
    end
    for (int i = 0; i < 6; i++) r.destination = {r.destination[39:0], frame[i]};
    for (int i = 6; i < 12; i++) r.source = {r.source[39:0], frame[i]};
    for (int i = 0; i < frame.size() - 4; i++) r.raw.push_back(frame[i]);
    r.ethertype       = {frame[12], frame[13]};
    r.version         = frame[14];
    r.opcode          = frame[15];
    r.sequence_number = {frame[16], frame[17]};
    r.count           = {frame[18], frame[19]};
    r.argument        = {frame[20], frame[21]};
    for (int i = 22; i + 3 < frame.size() - 4; i += 4)
      r.payload.push_back({frame[i], frame[i+1], frame[i+2], frame[i+3]});
    check(r.ethertype == ETHERTYPE && r.version == 8'd1, "frame header");
    if (r.opcode == OP_STATUS) begin
      check(r.source == dut.mac_address, "status frame from the device address");
      check(int'(r.sequence_number) == status_sequence, "status frame sequence");
      check(r.count >= 1 && r.count <= 16 && r.argument == 0, "status frame count");
      status_sequence++;
      status_frames++;
      status_counts.push_back(int'(r.count));
      status_times.push_back($realtime);
      for (int k = 0; k < int'(r.count); k++) begin
        if (verbose) $display("record %h %h %h %h at %0t", r.payload[4*k], r.payload[4*k+1], r.payload[4*k+2],
                              r.payload[4*k+3], $time);
        begin
          record_words_t w;
          for (int i = 0; i < 4; i++) w.word[i] = r.payload[4*k+i];
          records.push_back(w);
        end
      end
    end else begin
      check(r.source == device_mac, $sformatf("reply from %h, the request went to %h", r.source, device_mac));
      last_reply_time = $realtime;
      if (verbose) $display("reply %h sequence %0d result %0d count %0d at %0t", r.opcode, r.sequence_number,
                            r.argument, r.count, $time);
      replies.push_back(r);
    end
  endtask

  task automatic next_reply(output reply_t r, input int limit);
    int waited;
    waited = 0;
    while (replies.size() == 0 && waited < limit) begin
      @(posedge clk_sys);
      waited++;
    end
    if (replies.size() == 0) begin
      check(1'b0, "reply arrives");
      r.opcode = '0;
      return;
    end
    r = replies.pop_front();
  endtask

  always @(posedge clk_sys)
    if (verbose && dut.buffers.state == dut.buffers.APPLY)
      $display("buffer %0d op %0d written %0d committed %0d accepted %0d issued %0d passes %0d need %0d at %0t",
               dut.buffers.buffer, dut.buffers.op, dut.buffers.entry.written, dut.buffers.entry.committed,
               dut.buffers.entry.accepted, dut.buffers.entry.issued, dut.buffers.entry.passes,
               dut.buffers.grant_need, $time);

  always @(posedge clk_sys)
    if (verbose && (dut.load_start || dut.load_done || dut.dp_exit || dut.dp_fall))
      $display("start %0d done %0d failed %0d aborted %0d exit %0d fall %0d host slot %0d resume %0d at %0t",
               dut.load_start, dut.load_done, dut.load_failed, dut.load_aborted, dut.dp_exit, dut.dp_fall,
               dut.host_slot, dut.resume_target, $time);

  always @(posedge clk_sys)
    if (verbose && dut.engine.state == dut.engine.DECODE)
      $display("decode opcode %h sequence %0d count %0d argument %0d at %0t",
               dut.engine.opcode, dut.engine.sequence_number, dut.engine.count, dut.engine.argument, $time);

  always @(posedge clk_rx)
    if (verbose && dut.receiver.word_valid && dut.receiver.word_ready && dut.receiver.word_end)
      $display("receive end %h state %0d at %0t", dut.receiver.word_data, dut.receiver.state, $time);

  always @(posedge clk_dp)
    if (verbose && slot_start) $display("datapath slot %0d at %0t", current_slot, $time);

  //============================================================================
  // Host slot grid
  //============================================================================

  // Host slot 0 begins at the system reset release, the grid moves to every
  // datapath slot boundary and runs on while the datapath is down. The first
  // boundary of every datapath run must fall on it, with the slot number the
  // grid gives.
  localparam realtime SLOT_TIME = SLOT_SYS * 10ns;
  localparam realtime GRID_LIMIT = 25ns;

  realtime grid_time = 0;
  int      grid_slot = 0;
  bit      run_started = 1'b0;
  int      run_starts = 0;

  initial begin
    wait (rst_sys);
    wait (!rst_sys);
    grid_time = $realtime;
  end

  always @(posedge rst_dp) run_started = 1'b0;

  always @(posedge slot_start) begin
    realtime elapsed, offset;
    int      steps;
    #0.01;
    if (!run_started) begin
      elapsed = $realtime - grid_time;
      steps   = int'(elapsed / SLOT_TIME);
      offset  = elapsed - steps * SLOT_TIME;
      check(offset <= GRID_LIMIT && offset >= -GRID_LIMIT,
            $sformatf("datapath run starts %0.1f ns off the host slot grid", offset / 1ns));
      check(current_slot == 16'(grid_slot + steps),
            $sformatf("datapath run starts in slot %0d, the grid gives %0d", current_slot, 16'(grid_slot + steps)));
      if (verbose) $display("datapath run starts in slot %0d, %0.1f ns from the grid", current_slot, offset / 1ns);
      run_starts++;
      run_started = 1'b1;
    end
    grid_time = $realtime;
    grid_slot = int'(current_slot);
  end

  // Time of the next grid boundary after now
  function automatic realtime next_grid();
    realtime t;
    t = grid_time;
    while (t <= $realtime) t += SLOT_TIME;
    return t;
  endfunction

  `include "tb_host_port_script.svh"

endmodule
