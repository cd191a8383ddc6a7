//------------------------------------------------------------------------------
// host_crossing.sv : clk_sys and clk_dp crossings of the host port
//------------------------------------------------------------------------------

// The crossing cells report running and ready flags that not every path
// needs, so their pins are left open.
/* verilator lint_off PINCONNECTEMPTY */
module host_crossing
  import ulsch_pkg::*;
(
  input  logic                   clk_sys,
  input  logic                   rst_sys,
  input  logic                   clear,
  input  logic                   clk_dp,
  input  logic                   rst_dp,

  //============================================================================
  // clk_sys side
  //============================================================================

  input  logic                   sys_grant_valid,
  input  logic                   sys_grant_mark,
  input  logic [31:0]            sys_grant_word,
  output logic                   sys_grant_ready,
  output logic                   sys_grant_drop,

  input  logic                   sys_table_valid,
  input  logic [3:0]             sys_table_id,
  input  logic [11:0]            sys_table_addr,
  input  logic [31:0]            sys_table_data,
  input  logic                   sys_table_last,
  output logic                   sys_table_ready,
  output logic                   sys_table_drop,
  input  logic                   sys_loading,

  input  logic                   sys_data_valid,
  input  logic [1:0]             sys_data_lane,
  input  logic                   sys_data_last,
  input  logic [31:0]            sys_data,
  output logic                   sys_data_overflow,

  output logic                   sys_record_valid,
  output status_record_t         sys_record,
  input  logic                   sys_record_ready,

  output logic [3:0]             sys_port_valid,
  output logic [3:0][23:0]       sys_port_address,
  input  logic [3:0]             sys_port_pop,

  output logic                   sys_slot_event,
  output logic [15:0]            sys_slot,

  input  logic [15:0]            sys_read_budget,
  input  logic [3:0]             sys_lane_hold,
  input  logic                   sys_output_enable,
  input  logic                   sys_settings_refresh,

  output logic                   sys_underrun,
  output logic [5:0]             sys_dropped,
  output logic [5:0]             sys_stored,

  //============================================================================
  // clk_dp side
  //============================================================================

  output logic                   grant_valid,
  output grant_item_t            grant_item,
  input  logic                   grant_ready,

  output logic                   table_valid,
  output logic [3:0]             table_id,
  output logic [11:0]            table_addr,
  output logic [31:0]            table_data,
  output logic                   table_last,
  input  logic                   table_ready,
  output logic                   tables_loading,

  input  logic                   record_valid,
  input  status_record_t         record,
  output logic                   record_ready,

  input  logic [3:0]             read_request_valid,
  input  logic [3:0][23:0]       read_request_address,
  output logic [3:0]             read_request_ready,

  output logic [3:0]             read_data_valid,
  output logic [3:0][31:0]       read_data,
  output logic [3:0]             read_data_last,

  input  logic                   slot_start,
  input  logic [15:0]            current_slot,

  output logic [15:0]            read_budget,
  output logic [3:0]             lane_hold,
  output logic                   output_enable,

  input  logic                   underrun_event,
  input  logic [15:0]            dropped_messages,
  input  logic [15:0]            stored_messages
);

  //============================================================================
  // Clear flag, a copy for each crossing
  //============================================================================

  // The copies follow one another a cycle apart, so each drives a few loads
  // and none is merged with another. The last still comes three cycles
  // ahead of the datapath reset request. The table FIFO takes the last copy,
  // which has no other load, because its write ready reaches the loader's
  // queue in the same cycle.
  logic [4:0] clear_copy;

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) clear_copy <= '1;
    else         clear_copy <= {clear_copy[3:0], clear};

  //============================================================================
  // Grants: eight words, or one end-of-slot mark
  //============================================================================

  // Grant words come at most one every five cycles, so each crosses alone
  // in a toggle handshake and waits in a register until clk_dp takes it.
  // Words are taken only while the grant side is open. Closed, clk_dp
  // follows the toggle, so a word left over from a reset of either side is
  // dropped and never taken. The toggle crosses in three stages and the open
  // flag in two, so a reset that changes both is seen closed first.
  logic        grant_open, grant_toggle, grant_taken, grant_taken_sync;
  logic        grant_open_sync, grant_request_sync, grant_request_late;
  logic        grant_arrive, grant_room;
  logic [32:0] grant_held;

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) grant_open <= 1'b0;
    else         grant_open <= !clear_copy[0];

  sync_bit sync_grant_taken (.clk (clk_sys), .rst (rst_sys), .in (grant_taken), .out (grant_taken_sync));

  assign sys_grant_ready = grant_open && grant_toggle == grant_taken_sync;

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys)                                 grant_toggle <= 1'b0;
    else if (sys_grant_valid && sys_grant_ready) grant_toggle <= !grant_toggle;

  always_ff @(posedge clk_sys)
    if (sys_grant_valid && sys_grant_ready) grant_held <= {sys_grant_mark, sys_grant_word};

  // A side that closes drops what is offered; the flag may come a cycle
  // late, as nothing offered then reaches the datapath either way.
  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) sys_grant_drop <= 1'b1;
    else         sys_grant_drop <= !grant_open;

  sync_bit sync_grant_open (.clk (clk_dp), .rst (rst_dp), .in (grant_open), .out (grant_open_sync));
  sync_bit sync_grant_request (.clk (clk_dp), .rst (1'b0), .in (grant_toggle), .out (grant_request_late));

  always_ff @(posedge clk_dp) grant_request_sync <= grant_request_late;

  assign grant_arrive = grant_open_sync && grant_request_sync != grant_taken && grant_room;

  always_ff @(posedge clk_dp)
    if (!grant_open_sync)  grant_taken <= grant_request_sync;
    else if (grant_arrive) grant_taken <= !grant_taken;

  logic [2:0] grant_count;

  assign grant_room = !grant_valid;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      grant_valid <= 1'b0;
      grant_count <= '0;
    end else begin
      if (grant_valid && grant_ready) grant_valid <= 1'b0;
      if (grant_arrive) begin
        if (grant_held[32]) begin
          grant_valid <= 1'b1;
          grant_count <= '0;
        end else begin
          grant_count <= grant_count + 3'd1;
          if (grant_count == 3'd7) grant_valid <= 1'b1;
        end
      end
    end

  // Grant words shift in, word 0 ending at the top.
  always_ff @(posedge clk_dp)
    if (grant_arrive) begin
      if (grant_held[32]) begin
        grant_item.end_of_slot <= 1'b1;
        grant_item.slot        <= grant_held[15:0];
      end else begin
        grant_item.end_of_slot <= 1'b0;
        grant_item.grant       <= {grant_item.grant[223:0], grant_held[31:0]};
        if (grant_count == 3'd0) grant_item.slot <= grant_held[31:16];
      end
    end

  //============================================================================
  // Table words
  //============================================================================

  logic        table_running;
  logic [48:0] table_fifo_data;

  async_fifo #(.WIDTH(49), .DEPTH_LOG2(4)) table_fifo (
    .write_clk (clk_sys), .write_rst (rst_sys), .write_clear (clear_copy[4]),
    .write_valid (sys_table_valid),
    .write_data ({sys_table_id, sys_table_addr, sys_table_data, sys_table_last}),
    .write_ready (sys_table_ready), .write_running (table_running),
    .read_clk (clk_dp), .read_rst (rst_dp), .read_clear (1'b0),
    .read_valid (table_valid), .read_data (table_fifo_data), .read_ready (table_ready),
    .read_running ()
  );

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) sys_table_drop <= 1'b1;
    else         sys_table_drop <= !table_running;
  assign {table_id, table_addr, table_data, table_last} = table_fifo_data;

  // The loading level falls eight clk_sys cycles after the last word is
  // written, so the word is always seen ahead of the fall.
  logic loading_sync;

  sync_bit loading_cell (.clk (clk_dp), .rst (rst_dp), .in (sys_loading), .out (loading_sync));

  assign tables_loading = loading_sync || table_valid;

  //============================================================================
  // Read data, one word a cycle for the lane named in it
  //============================================================================

  logic        data_fifo_valid, data_fifo_ready;
  logic [34:0] data_fifo_data;

  async_fifo #(.WIDTH(35), .DEPTH_LOG2(4)) data_fifo (
    .write_clk (clk_sys), .write_rst (rst_sys), .write_clear (clear_copy[1]),
    .write_valid (sys_data_valid), .write_data ({sys_data_lane, sys_data_last, sys_data}),
    .write_ready (data_fifo_ready), .write_running (),
    .read_clk (clk_dp), .read_rst (rst_dp), .read_clear (1'b0),
    .read_valid (data_fifo_valid), .read_data (data_fifo_data), .read_ready (1'b1),
    .read_running ()
  );

  // The datapath side drains a word every cycle and clk_dp is the faster
  // clock, so a full queue means a word was lost.
  assign sys_data_overflow = sys_data_valid && !data_fifo_ready && !clear_copy[1];

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) read_data_valid <= '0;
    else begin
      read_data_valid <= '0;
      if (data_fifo_valid) read_data_valid[data_fifo_data[34:33]] <= 1'b1;
    end

  // One data register serves every lane, as only the valid flags differ.
  logic [31:0] data_word;
  logic        data_last;

  always_ff @(posedge clk_dp) begin
    data_word <= data_fifo_data[31:0];
    data_last <= data_fifo_data[32];
  end

  always_comb
    for (int l = 0; l < 4; l++) begin
      read_data[l]      = data_word;
      read_data_last[l] = data_last;
    end

  //============================================================================
  // Status records
  //============================================================================

  // The port holds a record until it is taken, so the whole record crosses
  // in a toggle handshake and is copied into clk_sys at once. Records pass
  // only while the record side is open. Closed, clk_sys follows the toggle,
  // so a toggle that a datapath reset puts back is never taken for a record.
  // The clear flag itself closes the side, as it rises a cycle before that
  // toggle can arrive, and the datapath offers a record only once it sees
  // the side open, so no record is taken and then dropped.
  logic record_closing, record_open, record_open_sync;
  logic record_toggle, record_offered, record_taken_sync;
  logic record_request_sync, record_taken, record_new;

  assign record_closing = clear || clear_copy[2];

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) record_open <= 1'b0;
    else         record_open <= !record_closing;

  // datapath half
  sync_bit sync_record_open (.clk (clk_dp), .rst (rst_dp), .in (record_open), .out (record_open_sync));
  sync_bit sync_record_taken (.clk (clk_dp), .rst (rst_dp), .in (record_taken), .out (record_taken_sync));

  assign record_ready = record_offered && record_toggle == record_taken_sync;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      record_toggle  <= 1'b0;
      record_offered <= 1'b0;
    end else if (record_offered) begin
      if (record_ready) record_offered <= 1'b0;
    end else if (record_valid && record_open_sync) begin
      record_toggle  <= !record_toggle;
      record_offered <= 1'b1;
    end

  // clk_sys half
  sync_bit sync_record_request (.clk (clk_sys), .rst (rst_sys), .in (record_toggle), .out (record_request_sync));

  assign record_new = record_request_sync != record_taken && !sys_record_valid && !record_closing;

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      sys_record_valid <= 1'b0;
      record_taken     <= 1'b0;
    end else begin
      if (sys_record_valid && sys_record_ready) sys_record_valid <= 1'b0;
      if (record_closing)
        record_taken <= record_request_sync;
      else if (record_new) begin
        record_taken     <= !record_taken;
        sys_record_valid <= 1'b1;
      end
    end

  always_ff @(posedge clk_sys)
    if (record_new) sys_record <= record;

  //============================================================================
  // Lane read requests
  //============================================================================

  // The head request of each port waits in a register for the arbiter, and
  // one more request waits in the lane's half of a toggle handshake. A lane
  // asks for a burst of 32 words far less often than the arbiter comes back
  // to its port, so two places per port keep its requests flowing.
  //
  // While the ports clear, each follows its lane's toggle, so the toggle a
  // datapath reset puts back is never taken for a request. The clear flag
  // itself is used, as it rises a cycle before that toggle can arrive. The
  // lanes see the ports open only a cycle after the clear ends, so no
  // request is taken and then dropped.
  logic ports_clearing, ports_open, ports_open_sync;

  assign ports_clearing = clear || clear_copy[3];

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) ports_open <= 1'b0;
    else         ports_open <= !ports_clearing;

  sync_bit sync_ports_open (.clk (clk_dp), .rst (rst_dp), .in (ports_open), .out (ports_open_sync));

  for (genvar l = 0; l < 4; l++) begin : request_port
    logic        request_toggle, taken_sync, request_sync, taken_toggle, request_new;
    logic [23:0] request_held;

    // lane half
    sync_bit sync_taken (.clk (clk_dp), .rst (rst_dp), .in (taken_toggle), .out (taken_sync));

    assign read_request_ready[l] = ports_open_sync && request_toggle == taken_sync;

    always_ff @(posedge clk_dp or posedge rst_dp)
      if (rst_dp)                                              request_toggle <= 1'b0;
      else if (read_request_valid[l] && read_request_ready[l]) request_toggle <= !request_toggle;

    always_ff @(posedge clk_dp)
      if (read_request_valid[l] && read_request_ready[l]) request_held <= read_request_address[l];

    // port half, the held address stable from its toggle until the take is
    // seen back in clk_dp
    sync_bit sync_request (.clk (clk_sys), .rst (rst_sys), .in (request_toggle), .out (request_sync));

    assign request_new = request_sync != taken_toggle;

    always_ff @(posedge clk_sys or posedge rst_sys)
      if (rst_sys) begin
        sys_port_valid[l] <= 1'b0;
        taken_toggle      <= 1'b0;
      end else if (ports_clearing) begin
        sys_port_valid[l] <= 1'b0;
        taken_toggle      <= request_sync;
      end else if (sys_port_pop[l])
        sys_port_valid[l] <= 1'b0;
      else if (!sys_port_valid[l] && request_new) begin
        sys_port_valid[l] <= 1'b1;
        taken_toggle      <= !taken_toggle;
      end

    always_ff @(posedge clk_sys)
      if (!sys_port_valid[l]) sys_port_address[l] <= request_held;
  end

  //============================================================================
  // Slot boundaries
  //============================================================================

  handshake_sync #(.WIDTH(16)) slot_cell (
    .source_clk (clk_dp), .source_rst (rst_dp), .source_valid (slot_start), .source_data (current_slot),
    .source_ready (),
    .dest_clk (clk_sys), .dest_rst (rst_sys), .dest_valid (sys_slot_event), .dest_data (sys_slot)
  );

  //============================================================================
  // Settings, sent again after every datapath reset
  //============================================================================

  logic [20:0] settings, settings_sent;
  logic        settings_send, settings_ready, settings_arrive, refresh_pending, settings_changed;
  logic [20:0] settings_dp;

  // A change is registered before it starts a transfer, so a setting leaves
  // a cycle later. The flag is cleared as a transfer takes the settings.
  assign settings      = {sys_output_enable, sys_lane_hold, sys_read_budget};
  assign settings_send = settings_changed || refresh_pending;

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      settings_sent    <= {1'b0, 4'd0, 16'(READ_BUDGET_INIT)};
      settings_changed <= 1'b0;
      refresh_pending  <= 1'b0;
    end else begin
      settings_changed <= settings != settings_sent;
      if (settings_send && settings_ready) begin
        settings_sent    <= settings;
        settings_changed <= 1'b0;
        refresh_pending  <= 1'b0;
      end
      if (sys_settings_refresh) refresh_pending <= 1'b1;
    end

  handshake_sync #(.WIDTH(21)) settings_cell (
    .source_clk (clk_sys), .source_rst (rst_sys), .source_valid (settings_send), .source_data (settings),
    .source_ready (settings_ready),
    .dest_clk (clk_dp), .dest_rst (rst_dp), .dest_valid (settings_arrive), .dest_data (settings_dp)
  );

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      read_budget   <= 16'(READ_BUDGET_INIT);
      lane_hold     <= '0;
      output_enable <= 1'b0;
    end else if (settings_arrive)
      {output_enable, lane_hold, read_budget} <= settings_dp;

  //============================================================================
  // Datapath counts
  //============================================================================

  pulse_sync underrun_cell (
    .source_clk (clk_dp), .source_pulse (underrun_event),
    .dest_clk (clk_sys), .dest_rst (rst_sys), .dest_pulse (sys_underrun)
  );

  // Each count's increase since the last handshake is taken in clk_dp as
  // the handshake takes it, and limited to 63 in clk_sys. The count and its
  // last value both restart from zero after a datapath reset.
  logic        dropped_ready, dropped_arrive;
  logic [15:0] dropped_last, dropped_increase, dropped_sample;

  assign dropped_increase = dropped_messages - dropped_last;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp)             dropped_last <= '0;
    else if (dropped_ready) dropped_last <= dropped_messages;

  handshake_sync #(.WIDTH(16)) dropped_cell (
    .source_clk (clk_dp), .source_rst (rst_dp), .source_valid (1'b1), .source_data (dropped_increase),
    .source_ready (dropped_ready),
    .dest_clk (clk_sys), .dest_rst (rst_sys), .dest_valid (dropped_arrive), .dest_data (dropped_sample)
  );

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys)             sys_dropped <= '0;
    else if (dropped_arrive) sys_dropped <= dropped_sample[15:6] != '0 ? 6'd63 : dropped_sample[5:0];
    else                     sys_dropped <= '0;

  logic        stored_ready, stored_arrive;
  logic [15:0] stored_last, stored_increase, stored_sample;

  assign stored_increase = stored_messages - stored_last;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp)            stored_last <= '0;
    else if (stored_ready) stored_last <= stored_messages;

  handshake_sync #(.WIDTH(16)) stored_cell (
    .source_clk (clk_dp), .source_rst (rst_dp), .source_valid (1'b1), .source_data (stored_increase),
    .source_ready (stored_ready),
    .dest_clk (clk_sys), .dest_rst (rst_sys), .dest_valid (stored_arrive), .dest_data (stored_sample)
  );

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys)            sys_stored <= '0;
    else if (stored_arrive) sys_stored <= stored_sample[15:6] != '0 ? 6'd63 : stored_sample[5:0];
    else                    sys_stored <= '0;

endmodule
/* verilator lint_on PINCONNECTEMPTY */
