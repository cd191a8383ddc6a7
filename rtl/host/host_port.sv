//------------------------------------------------------------------------------
// host_port.sv : Ethernet host port, SDRAM and datapath feed
//------------------------------------------------------------------------------

// Unused flags of the crossing cells are left open.
/* verilator lint_off PINCONNECTEMPTY */
module host_port
  import ulsch_pkg::*;
  import host_pkg::*;
#(
  parameter int          READ_LATENCY     = 4,
  parameter int          SDRAM_INIT       = 10100,
  parameter int          PHY_RESET_CYCLES = 1000,
  parameter int          SLOT_SYS_CYCLES  = 50000,
  parameter int          STATUS_HOLD      = 5000,
  parameter logic [31:0] IMAGE_VERSION    = 32'h0001_0000
) (
  input  logic clk_sys, rst_sys, clk_rx, rst_rx, clk_gtx, rst_gtx, clk_dp, rst_dp, clk_ctl, rst_ctl,
  input  logic rst_power,
  input  logic [3:0] rx_data_rise, rx_data_fall, input logic rx_ctl_rise, rx_ctl_fall,
  output logic [3:0] tx_data_rise, tx_data_fall, output logic tx_ctl_rise, tx_ctl_fall,
  input  logic tx_hold, output logic tx_held,
  output logic phy_mdc, mdio_out, mdio_oe, input logic mdio_in, output logic phy_reset_n,
  output logic sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
  output logic [1:0] sdram_ba, output logic [12:0] sdram_a, output logic [3:0] sdram_dqm,
  output logic [31:0] sdram_dq_out, output logic sdram_dq_oe, input logic [31:0] sdram_dq_in,
  input  logic ref_present, ref_locked, ref_good, ctl_locked,
  output logic dp_reset_request, ctl_reset_request, sys_reset_request,
  input  logic dp_running,
  output logic grant_valid, output grant_item_t grant_item, input logic grant_ready,
  output logic table_valid, output logic [3:0] table_id, output logic [11:0] table_addr,
  output logic [31:0] table_data, output logic table_last, input logic table_ready, output logic tables_loading,
  input  logic record_valid, input status_record_t record, output logic record_ready,
  input  logic [3:0] read_request_valid, input logic [3:0][23:0] read_request_address,
  output logic [3:0] read_request_ready,
  output logic [3:0] read_data_valid, output logic [3:0][31:0] read_data, output logic [3:0] read_data_last,
  input  logic [3:0] read_urgent,
  input  logic slot_start, input logic [15:0] current_slot,
  output logic [15:0] read_budget, output logic [3:0] lane_hold, output logic output_enable,
  output logic [3:0] epoch, output logic [15:0] resume_slot,
  input  logic underrun_event, input logic [15:0] dropped_messages, input logic [15:0] stored_messages,
  input  logic [3:0] ctl_trained, input logic ctl_aligned, input logic [3:0][17:0] ctl_lane_state,
  input  logic ctl_crc_error_event
);

  //============================================================================
  // Receive: RGMII MAC in clk_rx, frame buffer in clk_sys
  //============================================================================

  logic        rx_word_valid, rx_word_end, rx_word_ready;
  logic [31:0] rx_word;
  logic        rx_fifo_valid, rx_fifo_ready, rx_fifo_running;
  logic [32:0] rx_fifo_data;

  rgmii_rx receiver (
    .clk (clk_rx), .rst (rst_rx),
    .rx_data_rise, .rx_data_fall, .rx_ctl_rise, .rx_ctl_fall,
    .word_valid (rx_word_valid), .word_end (rx_word_end), .word_data (rx_word), .word_ready (rx_word_ready)
  );

  // The frame buffer takes a word every cycle and the MAC writes one every
  // four, so eight places never fill.
  async_fifo #(.WIDTH(33), .DEPTH_LOG2(3)) rx_fifo (
    .write_clk (clk_rx), .write_rst (rst_rx), .write_clear (1'b0),
    .write_valid (rx_word_valid), .write_data ({rx_word_end, rx_word}),
    .write_ready (rx_word_ready), .write_running (),
    .read_clk (clk_sys), .read_rst (rst_sys), .read_clear (1'b0),
    .read_valid (rx_fifo_valid), .read_data (rx_fifo_data), .read_ready (rx_fifo_ready),
    .read_running (rx_fifo_running)
  );

  logic        frame_valid, frame_take, frame_done;
  logic [8:0]  frame_words, frame_index;
  logic [31:0] frame_data;
  logic        rx_accepted, rx_fcs_error, rx_dropped, rx_overflow;
  logic [47:0] mac_address;
  logic        port_open;

  host_receive receive (
    .clk (clk_sys), .rst (rst_sys),
    .word_valid (rx_fifo_valid), .word_end (rx_fifo_data[32]), .word_data (rx_fifo_data[31:0]),
    .word_ready (rx_fifo_ready), .link_up (rx_fifo_running),
    .mac_address, .port_open,
    .frame_valid, .frame_take, .frame_done, .frame_words,
    .read_index (frame_index), .read_data (frame_data),
    .rx_accepted, .rx_fcs_error, .rx_dropped, .rx_overflow
  );

  //============================================================================
  // Transmit: replies and status frames in clk_sys, RGMII MAC in clk_gtx
  //============================================================================

  logic [47:0] source_address;
  logic [1:0]  reply_free;
  logic        reply_write, reply_send, reply_slot;
  logic [9:0]  reply_address;
  logic [31:0] reply_data;
  logic [8:0]  reply_words;
  logic        status_valid, status_ready, status_take, record_turn;
  logic [1:0]  status_index;
  logic [31:0] status_word;
  logic        tx_word_valid, tx_word_last, tx_word_ready, tx_running, tx_drop;
  logic [31:0] tx_word;
  logic        frame_sent;
  logic [4:0]  records_sent;

  host_transmit #(.HOLD_CYCLES (STATUS_HOLD)) transmit (
    .clk (clk_sys), .rst (rst_sys),
    .mac_address, .source_address,
    .reply_free, .reply_write, .reply_address, .reply_data, .reply_send, .reply_slot, .reply_words,
    .record_valid (status_valid), .record_data (status_word), .record_index (status_index),
    .record_take (status_take), .record_ready (status_ready),
    .word_valid (tx_word_valid), .word_last (tx_word_last), .word_data (tx_word),
    .word_ready (tx_word_ready), .word_drop (tx_drop),
    .frame_sent, .records_sent
  );

  logic        tx_fifo_valid, tx_fifo_ready;
  logic [32:0] tx_fifo_data;

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) tx_drop <= 1'b1;
    else         tx_drop <= !tx_running;

  async_fifo #(.WIDTH(33), .DEPTH_LOG2(4)) tx_fifo (
    .write_clk (clk_sys), .write_rst (rst_sys), .write_clear (1'b0),
    .write_valid (tx_word_valid), .write_data ({tx_word_last, tx_word}),
    .write_ready (tx_word_ready), .write_running (tx_running),
    .read_clk (clk_gtx), .read_rst (rst_gtx), .read_clear (1'b0),
    .read_valid (tx_fifo_valid), .read_data (tx_fifo_data), .read_ready (tx_fifo_ready),
    .read_running ()
  );

  rgmii_tx transmitter (
    .clk (clk_gtx), .rst (rst_gtx),
    .word_valid (tx_fifo_valid), .word_last (tx_fifo_data[32]), .word_data (tx_fifo_data[31:0]),
    .word_ready (tx_fifo_ready),
    .tx_data_rise, .tx_data_fall, .tx_ctl_rise, .tx_ctl_fall,
    .hold (tx_hold), .held (tx_held),
    .underrun ()
  );

  //============================================================================
  // PHY management
  //============================================================================

  mdio_master #(.RESET_CYCLES (PHY_RESET_CYCLES)) management (
    .clk (clk_sys), .rst (rst_sys),
    .phy_reset_n, .mdc (phy_mdc), .mdio_out, .mdio_oe, .mdio_in
  );

  //============================================================================
  // Control-link status into clk_sys
  //============================================================================

  logic [3:0]       training;
  logic             aligned;
  logic [71:0]      lane_state;
  logic             ctl_crc_pulse;

  sync_bit #(.WIDTH(5)) ctl_status_cell (
    .clk (clk_sys), .rst (rst_sys), .in ({ctl_aligned, ctl_trained}), .out ({aligned, training})
  );

  // The handshake holds the last sampled lane state until the next one.
  handshake_sync #(.WIDTH(72)) lane_state_cell (
    .source_clk (clk_ctl), .source_rst (rst_ctl), .source_valid (1'b1), .source_data (ctl_lane_state),
    .source_ready (),
    .dest_clk (clk_sys), .dest_rst (rst_sys), .dest_valid (), .dest_data (lane_state)
  );

  pulse_sync crc_cell (
    .source_clk (clk_ctl), .source_pulse (ctl_crc_error_event),
    .dest_clk (clk_sys), .dest_rst (rst_sys), .dest_pulse (ctl_crc_pulse)
  );

  //============================================================================
  // Datapath control: reset sequencing, epochs, host slot timer, resume
  //============================================================================

  logic        control_dp_reset, control_ctl_reset, system_reset;
  logic        crossing_clear, dp_exit, dp_fall;
  logic [3:0]  epoch_datapath, epoch_host;
  logic [15:0] host_slot, resume_target;
  logic        slot_event;
  logic [15:0] slot_event_slot;
  logic        load_busy, load_done, load_aborted, reload_start, table_written, loading;
  logic [3:0]  load_failed;
  logic        tables_valid, resume_event, datapath_up, datapath_released;

  // The loading level falls RELEASE_LEAD cycles ahead of the host boundary,
  // the time it takes through the synchronizer into the datapath's slot
  // timer. A reload that ends less than EXIT_MARGIN cycles before that point
  // counts as ending in the next slot, so its stream has crossed in time.
  localparam int RELEASE_LEAD  = 2;
  localparam int REALIGN_CYCLE = 4;
  localparam int RELEASE_CYCLE = SLOT_SYS_CYCLES - 1 - RELEASE_LEAD;
  localparam int EXIT_MARGIN   = 16;
  localparam int PULSE_CYCLES  = 8;

  logic [3:0] stop_count;
  logic       running_last;

  // Host halves of the crossings stop and clear before the reset request.
  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) crossing_clear <= 1'b1;
    else         crossing_clear <= control_dp_reset || !dp_running;

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      stop_count       <= '0;
      dp_reset_request <= 1'b0;
    end else if (!control_dp_reset) begin
      stop_count       <= '0;
      dp_reset_request <= 1'b0;
    end else if (stop_count != 4'd8)
      stop_count <= stop_count + 4'd1;
    else
      dp_reset_request <= 1'b1;

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) running_last <= 1'b0;
    else         running_last <= dp_running;

  assign dp_exit = dp_running && !running_last;
  assign dp_fall = !dp_running && running_last;

  // The host slot timer is set to the datapath's slot at each of its
  // boundaries, less the latency of the boundary into clk_sys, and runs free
  // while the datapath is down.
  logic [15:0] slot_cycle, release_slot;
  logic        release_tick, exit_late, release_now, slot_release;

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      host_slot  <= '0;
      slot_cycle <= '0;
    end else if (slot_event && dp_running) begin
      host_slot  <= slot_event_slot;
      slot_cycle <= 16'(REALIGN_CYCLE);
    end else if (slot_cycle == 16'(SLOT_SYS_CYCLES - 1)) begin
      host_slot  <= host_slot + 16'd1;
      slot_cycle <= '0;
    end else
      slot_cycle <= slot_cycle + 16'd1;

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      release_tick <= 1'b0;
      slot_release <= 1'b0;
      exit_late    <= 1'b0;
    end else begin
      release_tick <= slot_cycle == 16'(RELEASE_CYCLE - 1);
      slot_release <= host_slot == release_slot;
      exit_late    <= above(32'(slot_cycle), RELEASE_CYCLE - EXIT_MARGIN - 1);
    end

  typedef enum logic [1:0] {DOWN, RELOAD, WAIT, RUN} phase_t;

  phase_t      phase;
  logic        reload_running, reload_again, tables_missing;
  logic [3:0]  tail, pulse;

  assign tables_valid      = !tables_missing;
  assign datapath_up       = phase == WAIT || phase == RUN;
  assign datapath_released = phase == RUN;
  assign release_now       = phase == WAIT && release_tick && slot_release;

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      phase          <= DOWN;
      reload_start   <= 1'b0;
      reload_running <= 1'b0;
      reload_again   <= 1'b0;
      tables_missing <= 1'b1;
      epoch_datapath <= 4'd1;
      epoch_host     <= 4'd0;
      resume_target  <= '0;
      release_slot   <= '0;
      resume_event   <= 1'b0;
      tail           <= '0;
      pulse          <= '0;
      loading        <= 1'b1;
    end else begin
      reload_start <= 1'b0;
      resume_event <= 1'b0;

      if (load_busy)        tail <= 4'd8;
      else if (tail != '0)  tail <= tail - 4'd1;
      if (pulse != '0)      pulse <= pulse - 4'd1;

      // A good load replaces the datapath's copies, a failed one leaves them.
      if (load_done && !load_aborted && load_failed == '0) tables_missing <= 1'b0;

      case (phase)
        DOWN:
          if (dp_exit) phase <= RELOAD;

        // A table write during the reload is taken, and the reload runs again.
        RELOAD: begin
          if (table_written) reload_again <= 1'b1;
          if (!reload_running && !load_busy && !reload_start) begin
            reload_start   <= 1'b1;
            reload_running <= 1'b1;
            reload_again   <= 1'b0;
          end else if (reload_running && load_done) begin
            reload_running <= 1'b0;
            if (!reload_again) begin
              epoch_host    <= epoch_datapath;
              resume_target <= host_slot + (exit_late ? 16'd3 : 16'd2);
              release_slot  <= host_slot + (exit_late ? 16'd1 : 16'd0);
              resume_event  <= 1'b1;
              phase         <= WAIT;
            end
          end
        end

        WAIT:
          if (release_now) begin
            pulse <= 4'(PULSE_CYCLES - 1);
            phase <= RUN;
          end

        default: ;
      endcase

      // A datapath without good tables starts its slot timer on a short fall
      // of the loading level, and then refuses every slot.
      case (phase)
        WAIT:    loading <= !release_now;
        RUN:     loading <= load_busy || tail != '0 || (tables_missing && pulse == '0);
        default: loading <= 1'b1;
      endcase

      if (dp_fall) begin
        phase          <= DOWN;
        reload_running <= 1'b0;
        reload_again   <= 1'b0;
        tables_missing <= 1'b1;
        epoch_datapath <= epoch_datapath + 4'd1;
      end
    end

  assign ctl_reset_request = control_ctl_reset;
  assign sys_reset_request = system_reset;

  // The epoch and resume slot change only while the datapath is in reset or
  // before its slot timer starts, so clk_dp takes them as static values.
  assign epoch       = epoch_datapath;
  assign resume_slot = resume_target;

  //============================================================================
  // SDRAM: write queue, controller and buffer table
  //============================================================================

  logic              queue_room, push_data, push_descriptor;
  logic [31:0]       push_word;
  write_descriptor_t push_entry;
  logic              head_valid, head_pop, write_data_pop;
  write_descriptor_t head;
  logic [1:0]        write_index;
  logic [31:0]       write_word;
  logic [7:0]        queue_pushed, queue_popped;

  write_queue queue (
    .clk (clk_sys), .rst (rst_sys),
    .room (queue_room), .push_data, .push_word, .push_descriptor, .push_entry,
    .head_valid, .head, .head_pop,
    .data_valid (), .data_index (write_index), .data_word (write_word), .data_pop (write_data_pop),
    .pushed (queue_pushed), .popped (queue_popped)
  );

  logic             commit_valid, commit_ready;
  commit_t          commit;
  logic [3:0]       port_valid, port_urgent, port_pop;
  logic [3:0][23:0] port_address;
  logic             host_read_valid, host_read_ready, host_read_tag, host_ready_tag;
  logic [23:0]      host_read_address;
  logic [5:0]       host_read_count;
  logic             lane_data_valid, lane_data_last, host_data_valid, host_data_tag;
  logic [1:0]       lane_data_lane;
  logic [31:0]      lane_data, host_data;

  logic sdram_ready, buffers_ready;

  sdram_ctrl #(.READ_LATENCY (READ_LATENCY), .INIT_CYCLES (SDRAM_INIT)) sdram (
    .clk (clk_sys), .rst (rst_sys), .power_rst (rst_power), .epoch (epoch_datapath), .ready (sdram_ready),
    .write_valid (head_valid), .write_descriptor (head), .write_pop (head_pop),
    .write_index, .write_word, .write_data_pop,
    .commit_valid, .commit, .commit_ready,
    .port_valid, .port_urgent, .port_address, .port_pop,
    .host_valid (host_read_valid), .host_address (host_read_address), .host_count (host_read_count),
    .host_tag (host_read_tag), .host_ready (host_read_ready), .host_ready_tag,
    .lane_data_valid, .lane_data_lane, .lane_data_last, .lane_data,
    .host_data_valid, .host_data_tag, .host_data,
    .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a, .sdram_dqm,
    .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in
  );

  logic        accept_request, accept_restart, accept_peek, accept_done, accept_queue;
  logic [7:0]  accept_buffer, accept_tag;
  logic [13:0] accept_offset;
  logic [8:0]  accept_count;
  logic [3:0]  accept_result;
  logic [14:0] accept_length;
  logic        buffer_request, buffer_done, buffer_passed, buffer_lost;
  logic [1:0]  buffer_op;
  logic [7:0]  buffer_index;
  logic [14:0] buffer_need;

  buffer_table buffers (
    .clk (clk_sys), .rst (rst_sys), .ready (buffers_ready),
    .commit_valid, .commit, .commit_ready,
    .accept_request, .accept_buffer, .accept_offset, .accept_count, .accept_restart, .accept_tag,
    .accept_peek, .accept_done, .accept_result, .accept_length, .accept_queue,
    .grant_request (buffer_request), .grant_op (buffer_op), .grant_buffer (buffer_index),
    .grant_need (buffer_need), .grant_done (buffer_done), .grant_passed (buffer_passed),
    .grant_lost (buffer_lost)
  );

  // Host frames are taken only once the SDRAM is set up, as block writes
  // arriving earlier would wait in the receive ring until it overflows.
  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) port_open <= 1'b0;
    else         port_open <= sdram_ready && buffers_ready;

  //============================================================================
  // Datapath crossings
  //============================================================================

  logic           sys_grant_valid, sys_grant_mark, sys_grant_ready, sys_grant_drop;
  logic [31:0]    sys_grant_word;
  logic           sys_table_valid, sys_table_last, sys_table_ready, sys_table_drop;
  logic [3:0]     sys_table_id;
  logic [11:0]    sys_table_addr;
  logic [31:0]    sys_table_data;
  logic           data_overflow;
  logic           sys_record_valid, sys_record_ready;
  status_record_t sys_record;
  logic [15:0]    sys_read_budget;
  logic [3:0]     sys_lane_hold;
  logic           sys_output_enable;
  logic           underrun_pulse;
  logic [5:0]     dropped_step, stored_step;

  host_crossing crossing (
    .clk_sys, .rst_sys, .clear (crossing_clear), .clk_dp, .rst_dp,
    .sys_grant_valid, .sys_grant_mark, .sys_grant_word, .sys_grant_ready, .sys_grant_drop,
    .sys_table_valid, .sys_table_id, .sys_table_addr, .sys_table_data, .sys_table_last,
    .sys_table_ready, .sys_table_drop, .sys_loading (loading),
    .sys_data_valid (lane_data_valid), .sys_data_lane (lane_data_lane), .sys_data_last (lane_data_last),
    .sys_data (lane_data), .sys_data_overflow (data_overflow),
    .sys_record_valid, .sys_record, .sys_record_turn (record_turn), .sys_record_ready,
    .sys_port_valid (port_valid), .sys_port_urgent (port_urgent), .sys_port_address (port_address),
    .sys_port_pop (port_pop),
    .sys_slot_event (slot_event), .sys_slot (slot_event_slot),
    .sys_read_budget, .sys_lane_hold, .sys_output_enable, .sys_settings_refresh (dp_exit),
    .sys_underrun (underrun_pulse), .sys_dropped (dropped_step), .sys_stored (stored_step),
    .grant_valid, .grant_item, .grant_ready,
    .table_valid, .table_id, .table_addr, .table_data, .table_last, .table_ready, .tables_loading,
    .record_valid, .record, .record_ready,
    .read_request_valid, .read_request_address, .read_request_ready, .read_urgent,
    .read_data_valid, .read_data, .read_data_last,
    .slot_start, .current_slot,
    .read_budget, .lane_hold, .output_enable,
    .underrun_event, .dropped_messages, .stored_messages
  );

  //============================================================================
  // Grant queues
  //============================================================================

  logic             insert_request, insert_field_ok, insert_rotate, insert_done;
  logic [31:0]      insert_word;
  logic [3:0]       insert_result;
  logic             grant_refused, grant_expired;

  grant_manager grants (
    .clk (clk_sys), .rst (rst_sys),
    .host_slot, .host_epoch (epoch_host), .datapath_epoch (epoch_datapath), .training,
    .insert_request, .insert_word, .insert_field_ok, .insert_rotate, .insert_done,
    .insert_result, .slot_event (slot_event && dp_running), .slot_event_slot,
    .resume_event, .resume_slot (resume_target),
    .record_valid (sys_record_valid), .record (sys_record), .record_ready (sys_record_ready),
    .table_request (buffer_request), .table_op (buffer_op), .table_buffer (buffer_index),
    .table_need (buffer_need), .table_done (buffer_done), .table_passed (buffer_passed),
    .table_lost (buffer_lost),
    .grant_valid (sys_grant_valid), .grant_mark (sys_grant_mark), .grant_word (sys_grant_word),
    .grant_ready (sys_grant_ready), .grant_drop (sys_grant_drop),
    .record_turn, .status_valid, .status_word, .status_index, .status_step (status_take), .status_ready,
    .grant_refused, .grant_expired
  );

  //============================================================================
  // Table loads: on command, and after every datapath reset
  //============================================================================

  logic        load_start, command_load, command_loading;
  logic        loader_read_valid, loader_read_ready, loader_data_valid;
  logic [23:0] loader_read_address;
  logic [5:0]  loader_read_count;

  assign load_start = command_load || reload_start;

  table_loader loader (
    .clk (clk_sys), .rst (rst_sys),
    .start (load_start), .cancel (dp_fall), .busy (load_busy), .done (load_done),
    .aborted (load_aborted), .failed_table (load_failed),
    .queue_pushed, .queue_popped,
    .read_valid (loader_read_valid), .read_address (loader_read_address), .read_count (loader_read_count),
    .read_ready (loader_read_ready), .read_data_valid (loader_data_valid), .read_data (host_data),
    .table_valid (sys_table_valid), .table_id (sys_table_id), .table_addr (sys_table_addr),
    .table_data (sys_table_data), .table_last (sys_table_last),
    .table_ready (sys_table_ready), .table_drop (sys_table_drop)
  );

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys)           command_loading <= 1'b0;
    else if (command_load) command_loading <= 1'b1;
    else if (load_done)    command_loading <= 1'b0;

  //============================================================================
  // Host SDRAM reads: memory reads of the engine and table loads
  //============================================================================

  logic        engine_read_valid, engine_read_ready;
  logic [23:0] engine_read_address;
  logic [5:0]  engine_read_count;

  // The two requests are merged into a register. A request stays valid until
  // its ready, which the controller returns with the tag it took, at least
  // three cycles before its next choice.
  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      host_read_valid   <= 1'b0;
      host_read_tag     <= 1'b0;
      host_read_address <= '0;
      host_read_count   <= '0;
    end else begin
      host_read_valid   <= (engine_read_valid || loader_read_valid) && !host_read_ready;
      host_read_tag     <= !engine_read_valid;
      host_read_address <= engine_read_valid ? engine_read_address : loader_read_address;
      host_read_count   <= engine_read_valid ? engine_read_count : loader_read_count;
    end

  assign engine_read_ready = host_read_ready && !host_ready_tag;
  assign loader_read_ready = host_read_ready && host_ready_tag;
  assign loader_data_valid = host_data_valid && host_data_tag;

  //============================================================================
  // Protocol engine and registers
  //============================================================================

  logic        reg_write;
  logic [15:0] reg_write_address, reg_read_address;
  logic [31:0] reg_write_data, reg_read_data;
  logic        sequence_gap, writes_owned, writes_gap;

  host_protocol engine (
    .clk (clk_sys), .rst (rst_sys),
    .frame_valid, .frame_take, .frame_done, .frame_words, .frame_index, .frame_data,
    .source_address,
    .reg_write, .reg_write_address, .reg_write_data, .reg_read_address, .reg_read_data,
    .accept_request, .accept_buffer, .accept_offset, .accept_count, .accept_restart, .accept_tag,
    .accept_peek, .accept_done, .accept_result, .accept_length, .accept_queue,
    .queue_room, .push_data, .push_word, .push_descriptor, .push_entry, .queue_pushed, .queue_popped,
    .insert_request, .insert_word, .insert_field_ok, .insert_rotate, .insert_done, .insert_result,
    .table_write_busy (command_loading), .table_load_busy (load_busy || !datapath_released),
    .loader_done (load_done), .loader_aborted (load_aborted), .loader_failed (load_failed),
    .loader_start (command_load), .table_written,
    .read_valid (engine_read_valid), .read_address (engine_read_address), .read_count (engine_read_count),
    .read_ready (engine_read_ready), .data_valid (host_data_valid && !host_data_tag), .data (host_data),
    .reply_free, .reply_write, .reply_address, .reply_data, .reply_send, .reply_slot,
    .reply_words,
    .sequence_gap, .writes_owned, .writes_gap
  );

  logic                ref_good_last, ctl_locked_last;
  logic [3:0]          fault_set;
  logic [COUNTERS-1:0] count_event;

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      ref_good_last   <= 1'b0;
      ctl_locked_last <= 1'b0;
    end else begin
      ref_good_last   <= ref_good;
      ctl_locked_last <= ctl_locked;
    end

  assign fault_set = {rx_overflow || data_overflow, load_done && !load_aborted && load_failed != '0,
                      ctl_locked_last && !ctl_locked, ref_good_last && !ref_good};

  always_comb begin
    count_event                     = '0;
    count_event[CNT_RX_FRAMES]      = rx_accepted;
    count_event[CNT_RX_FCS_ERRORS]  = rx_fcs_error;
    count_event[CNT_RX_SEQ_GAPS]    = sequence_gap;
    count_event[CNT_RX_DROPPED]     = rx_dropped;
    count_event[CNT_WRITES_OWNED]   = writes_owned;
    count_event[CNT_WRITES_GAP]     = writes_gap;
    count_event[CNT_GRANTS_REFUSED] = grant_refused;
    count_event[CNT_GRANTS_EXPIRED] = grant_expired;
    count_event[CNT_TX_FRAMES]      = frame_sent;
    count_event[CNT_CTL_CRC_ERRORS] = ctl_crc_pulse;
    count_event[CNT_UNDERRUNS]      = underrun_pulse;
  end

  host_registers #(.IMAGE_VERSION (IMAGE_VERSION)) registers (
    .clk (clk_sys), .rst (rst_sys),
    .write (reg_write), .write_address (reg_write_address), .write_data (reg_write_data),
    .read_address (reg_read_address), .read_data (reg_read_data),
    .ref_present, .ref_locked (ref_locked && datapath_up), .dp_running (datapath_up), .ctl_locked, .ctl_trained (training), .ctl_aligned (aligned),
    .tables_valid, .table_busy (command_loading), .host_slot, .resume_slot (resume_target),
    .epoch (epoch_host), .ctl_lane_state (lane_state),
    .table_result (load_done && !load_aborted), .table_failed (load_failed),
    .fault_set, .count_event, .records_sent, .dropped_step, .stored_step,
    .output_enable (sys_output_enable), .ctl_reset (control_ctl_reset), .dp_reset (control_dp_reset),
    .system_reset, .read_budget (sys_read_budget), .mac_address, .lane_hold (sys_lane_hold)
  );

endmodule
/* verilator lint_on PINCONNECTEMPTY */
