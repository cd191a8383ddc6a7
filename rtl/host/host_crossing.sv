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
  input  logic                   sys_record_turn,
  input  logic                   sys_record_ready,

  output logic [3:0]             sys_port_valid,
  output logic [3:0]             sys_port_urgent,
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
  input  logic [3:0]             read_urgent,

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

  logic        grant_fifo_valid, grant_fifo_ready, grant_running;
  logic [32:0] grant_fifo_data;

  // Eight places hold a whole grant.
  async_fifo #(.WIDTH(33), .DEPTH_LOG2(3)) grant_fifo (
    .write_clk (clk_sys), .write_rst (rst_sys), .write_clear (clear_copy[0]),
    .write_valid (sys_grant_valid), .write_data ({sys_grant_mark, sys_grant_word}),
    .write_ready (sys_grant_ready), .write_running (grant_running),
    .read_clk (clk_dp), .read_rst (rst_dp), .read_clear (1'b0),
    .read_valid (grant_fifo_valid), .read_data (grant_fifo_data), .read_ready (grant_fifo_ready),
    .read_running ()
  );

  // A queue that stops drops what is offered; the flag may come a cycle
  // late, as nothing offered then reaches the datapath either way.
  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) sys_grant_drop <= 1'b1;
    else         sys_grant_drop <= !grant_running;

  logic [2:0] grant_count;

  assign grant_fifo_ready = !grant_valid;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      grant_valid <= 1'b0;
      grant_count <= '0;
    end else begin
      if (grant_valid && grant_ready) grant_valid <= 1'b0;
      if (grant_fifo_valid && grant_fifo_ready) begin
        if (grant_fifo_data[32]) begin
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
    if (grant_fifo_valid && grant_fifo_ready) begin
      if (grant_fifo_data[32]) begin
        grant_item.end_of_slot <= 1'b1;
        grant_item.slot        <= grant_fifo_data[15:0];
      end else begin
        grant_item.end_of_slot <= 1'b0;
        grant_item.grant       <= {grant_item.grant[223:0], grant_fifo_data[31:0]};
        if (grant_count == 3'd0) grant_item.slot <= grant_fifo_data[31:16];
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
  // Records, four words each
  //============================================================================

  // A record is sent as four words straight from the port, which holds it
  // until the last word is taken.
  logic        record_fifo_valid, record_fifo_ready, record_accept;
  logic [31:0] record_fifo_data, record_word;
  logic [1:0]  serial_word, assembled_words;

  assign record_word  = record[127 - 32 * serial_word -: 32];
  assign record_ready = record_valid && record_accept && serial_word == 2'd3;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp)                             serial_word <= '0;
    else if (record_valid && record_accept) serial_word <= serial_word + 2'd1;

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(3)) record_fifo (
    .write_clk (clk_dp), .write_rst (rst_dp), .write_clear (1'b0),
    .write_valid (record_valid), .write_data (record_word),
    .write_ready (record_accept), .write_running (),
    .read_clk (clk_sys), .read_rst (rst_sys), .read_clear (clear_copy[2]),
    .read_valid (record_fifo_valid), .read_data (record_fifo_data), .read_ready (record_fifo_ready),
    .read_running ()
  );

  // Each word read is registered before it joins the record, so the FIFO's
  // flags reach only the take register. No word is read while the last word
  // of a record is still on its way in.
  logic        record_take;
  logic [31:0] record_word_held;

  assign record_fifo_ready = !sys_record_valid && !(record_take && assembled_words == 2'd3);

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      sys_record_valid <= 1'b0;
      assembled_words  <= '0;
      record_take      <= 1'b0;
    end else begin
      record_take <= record_fifo_valid && record_fifo_ready;
      if (sys_record_valid && sys_record_ready) sys_record_valid <= 1'b0;
      if (clear_copy[2]) assembled_words <= '0;
      else if (record_take) begin
        assembled_words <= assembled_words + 2'd1;
        if (assembled_words == 2'd3) sys_record_valid <= 1'b1;
      end
    end

  // A held record is turned a word at a time as it is sent on, and four
  // turns restore it. No word is taken while a record is held.
  always_ff @(posedge clk_sys) begin
    record_word_held <= record_fifo_data;
    if (record_take || sys_record_turn)
      sys_record <= {sys_record[95:0], sys_record_turn ? sys_record[127:96] : record_word_held};
  end

  //============================================================================
  // Lane read requests
  //============================================================================

  // The head request of each port waits in a register for the arbiter. A
  // lane asks for a burst of 32 words far less often than the arbiter comes
  // back to its port, so four places per port keep its requests flowing.
  for (genvar l = 0; l < 4; l++) begin : request_port
    logic        fifo_valid, fifo_ready;
    logic [23:0] fifo_address;

    async_fifo #(.WIDTH(24), .DEPTH_LOG2(2)) request_fifo (
      .write_clk (clk_dp), .write_rst (rst_dp), .write_clear (1'b0),
      .write_valid (read_request_valid[l]), .write_data (read_request_address[l]),
      .write_ready (read_request_ready[l]), .write_running (),
      .read_clk (clk_sys), .read_rst (rst_sys), .read_clear (clear_copy[3]),
      .read_valid (fifo_valid), .read_data (fifo_address), .read_ready (fifo_ready),
      .read_running ()
    );

    // A popped head is refilled a cycle later, so the pop reaches no
    // pointer of the FIFO.
    assign fifo_ready = !sys_port_valid[l];

    always_ff @(posedge clk_sys or posedge rst_sys)
      if (rst_sys)                 sys_port_valid[l] <= 1'b0;
      else if (clear_copy[3])      sys_port_valid[l] <= 1'b0;
      else if (sys_port_pop[l])    sys_port_valid[l] <= 1'b0;
      else if (!sys_port_valid[l]) sys_port_valid[l] <= fifo_valid;

    always_ff @(posedge clk_sys)
      if (fifo_ready) sys_port_address[l] <= fifo_address;
  end

  // The urgent levels change slowly against a burst, so a level that is
  // seen a few cycles late costs at most one burst of the wrong lane.
  sync_bit #(.WIDTH(4)) urgent_cell (.clk (clk_sys), .rst (rst_sys), .in (read_urgent), .out (sys_port_urgent));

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

  // The dropped-message count is sampled continuously and its increase
  // counted; the count restarts from zero after a datapath reset.
  logic        dropped_arrive;
  logic [15:0] dropped_sample, dropped_last, dropped_step;
  logic [16:0] dropped_difference;

  handshake_sync #(.WIDTH(16)) dropped_cell (
    .source_clk (clk_dp), .source_rst (rst_dp), .source_valid (1'b1), .source_data (dropped_messages),
    .source_ready (),
    .dest_clk (clk_sys), .dest_rst (rst_sys), .dest_valid (dropped_arrive), .dest_data (dropped_sample)
  );

  // The difference is registered before it is turned into a step.
  logic        dropped_counted;
  logic [15:0] dropped_held;

  assign dropped_step = dropped_difference[16] ? dropped_held : dropped_difference[15:0];

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      dropped_last       <= '0;
      dropped_held       <= '0;
      dropped_difference <= '0;
      dropped_counted    <= 1'b0;
      sys_dropped        <= '0;
    end else begin
      dropped_counted <= dropped_arrive;
      sys_dropped     <= '0;
      if (dropped_arrive) begin
        dropped_last       <= dropped_sample;
        dropped_held       <= dropped_sample;
        dropped_difference <= {1'b0, dropped_sample} - {1'b0, dropped_last};
      end
      if (dropped_counted) sys_dropped <= dropped_step[15:6] != '0 ? 6'd63 : dropped_step[5:0];
    end


  // The stored-message count is sampled continuously and its increase
  // counted; the count restarts from zero after a datapath reset.
  logic        stored_arrive;
  logic [15:0] stored_sample, stored_last, stored_step;
  logic [16:0] stored_difference;

  handshake_sync #(.WIDTH(16)) stored_cell (
    .source_clk (clk_dp), .source_rst (rst_dp), .source_valid (1'b1), .source_data (stored_messages),
    .source_ready (),
    .dest_clk (clk_sys), .dest_rst (rst_sys), .dest_valid (stored_arrive), .dest_data (stored_sample)
  );

  // The difference is registered before it is turned into a step.
  logic        stored_counted;
  logic [15:0] stored_held;

  assign stored_step = stored_difference[16] ? stored_held : stored_difference[15:0];

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      stored_last       <= '0;
      stored_held       <= '0;
      stored_difference <= '0;
      stored_counted    <= 1'b0;
      sys_stored        <= '0;
    end else begin
      stored_counted <= stored_arrive;
      sys_stored     <= '0;
      if (stored_arrive) begin
        stored_last       <= stored_sample;
        stored_held       <= stored_sample;
        stored_difference <= {1'b0, stored_sample} - {1'b0, stored_last};
      end
      if (stored_counted) sys_stored <= stored_step[15:6] != '0 ? 6'd63 : stored_step[5:0];
    end

endmodule
/* verilator lint_on PINCONNECTEMPTY */
