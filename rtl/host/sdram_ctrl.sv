//------------------------------------------------------------------------------
// sdram_ctrl.sv : SDR SDRAM controller and burst arbiter
//------------------------------------------------------------------------------

module sdram_ctrl
  import host_pkg::*;
#(
  parameter int READ_LATENCY   = 4,
  parameter int INIT_CYCLES    = 10100,
  parameter int REFRESH_CYCLES = 750
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   power_rst,

  input  logic [3:0]             epoch,
  output logic                   ready,

  // Write queue head
  input  logic                   write_valid,
  input  write_descriptor_t      write_descriptor,
  output logic                   write_pop,
  output logic [1:0]             write_index,
  input  logic [31:0]            write_word,
  output logic                   write_data_pop,

  output logic                   commit_valid,
  output commit_t                commit,
  input  logic                   commit_ready,

  // Lane ports, 32 aligned words a request
  input  logic [3:0]             port_valid,
  input  logic [3:0]             port_urgent,
  input  logic [3:0][23:0]       port_address,
  output logic [3:0]             port_pop,

  // Host reads of 1 to 32 words inside one aligned run of 32
  input  logic                   host_valid,
  input  logic [23:0]            host_address,
  input  logic [5:0]             host_count,
  input  logic                   host_tag,
  output logic                   host_ready,
  output logic                   host_ready_tag,

  output logic                   lane_data_valid,
  output logic [1:0]             lane_data_lane,
  output logic                   lane_data_last,
  output logic [31:0]            lane_data,
  output logic                   host_data_valid,
  output logic                   host_data_tag,
  output logic [31:0]            host_data,

  output logic                   sdram_cke,
  output logic                   sdram_cs_n,
  output logic                   sdram_ras_n,
  output logic                   sdram_cas_n,
  output logic                   sdram_we_n,
  output logic [1:0]             sdram_ba,
  output logic [12:0]            sdram_a,
  output logic [3:0]             sdram_dqm,
  output logic [31:0]            sdram_dq_out,
  output logic                   sdram_dq_oe,
  input  logic [31:0]            sdram_dq_in
);

  // Timer values are the command spacing in cycles less one.
  localparam int T_RCD       = 1;
  localparam int T_RP        = 1;
  localparam int T_RAS       = 4;
  localparam int T_WR        = 1;
  localparam int T_RFC       = 6;
  localparam int T_MRD       = 1;
  localparam int T_READ_TURN = 3;

  localparam logic [12:0] MODE_WORD = 13'b000_0_00_010_0_000;

  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  //============================================================================
  // Refresh interval
  //============================================================================

  logic [9:0] refresh_count;
  logic       refresh_due, refresh_issue;

  // The request clears with its REFRESH command, so it is never seen twice.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      refresh_count <= '0;
      refresh_due   <= 1'b0;
    end else begin
      if (!ready || refresh_count == 10'(REFRESH_CYCLES - 1)) refresh_count <= '0;
      else                                                    refresh_count <= refresh_count + 10'd1;
      if (ready && refresh_count == 10'(REFRESH_CYCLES - 1)) refresh_due <= 1'b1;
      else if (refresh_issue)                               refresh_due <= 1'b0;
    end

  //============================================================================
  // Burst state
  //============================================================================

  typedef enum logic [3:0] {
    INIT_WAIT, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE, SELECT, PREPARE, OPEN, ISSUE, REFRESH
  } ctrl_state_t;

  typedef enum logic [1:0] {KIND_WRITE, KIND_READ, KIND_HOST} burst_kind_t;

  ctrl_state_t       state;
  burst_kind_t       kind;
  logic [13:0]       init_count;
  logic              init_second;
  logic [1:0]        bank;
  logic [12:0]       row;
  logic [8:0]        column;
  logic [5:0]        remaining;
  logic [1:0]        lane;
  logic [3:0]        burst_epoch;
  logic              tag;
  logic              write_side, host_turn;
  logic [1:0]        next_lane;

  logic [3:0]        bank_open;
  logic [3:0][12:0]  bank_row;
  logic [3:0][2:0]   ras_wait;
  logic [2:0]        command_wait;
  logic [1:0]        read_turn;
  logic              all_closed, all_ras_done;

  // Each wait has a registered flag that it has run out, set from the count
  // a cycle ahead and cleared wherever the count is loaded.
  logic [3:0]        ras_idle;
  logic              command_idle, turn_idle;

  // Write descriptor in progress
  logic              write_active;
  logic [23:0]       write_address;
  logic [8:0]        write_left;
  logic              write_last, write_empty, burst_last;

  logic [3:0]        command;
  logic [1:0]        command_bank;
  logic [12:0]       command_address;
  logic              command_oe;

  assign all_closed    = bank_open == '0;
  assign refresh_issue = state == REFRESH && all_closed && command_idle;
  assign all_ras_done  = &ras_idle;

  //============================================================================
  // Part set-up, kept across resets
  //============================================================================

  // Only the power-up reset clears the set-up flag and CKE, so a system
  // reset alone leaves CKE high and goes on to precharge-all, two refreshes
  // and the mode set after a short wait, well within the refresh interval.
  localparam int WARM_CYCLES = 8;

  logic part_ready, init_done;

  always_ff @(posedge clk or posedge power_rst)
    if (power_rst) begin
      sdram_cke  <= 1'b0;
      part_ready <= 1'b0;
    end else begin
      if (state == INIT_WAIT && init_count == 14'd100) sdram_cke  <= 1'b1;
      if (state == INIT_MODE && command_idle)          part_ready <= 1'b1;
    end

  // The short wait covers tRAS, tWR and tRFC of a command issued just
  // before the reset, however short the reset was.
  assign init_done = part_ready ? init_count == 14'(WARM_CYCLES) : init_count == 14'(INIT_CYCLES);

  //============================================================================
  // Selection
  //============================================================================

  // Refresh first, then the write side and the lane ports in turn. The
  // write side alternates between the write queue and host reads, and the
  // lane side serves an urgent port ahead of the others.
  logic [3:0] urgent, candidates, order;
  logic       lane_found;
  logic [1:0] lane_pick;
  logic       take_write, take_host, take_lane;
  logic       write_ready_side;

  // The next lane is picked a cycle ahead from registered ports, among the
  // urgent ones if there are any. A taken port drops three cycles later,
  // and the next lane changes at a take, both long before the next
  // selection.
  assign urgent     = port_valid & port_urgent;
  assign candidates = urgent != '0 ? urgent : port_valid;

  always_comb
    case (next_lane)
      2'd0:    order = candidates;
      2'd1:    order = {candidates[0],   candidates[3:1]};
      2'd2:    order = {candidates[1:0], candidates[3:2]};
      default: order = {candidates[2:0], candidates[3]};
    endcase

  logic       lane_seen;
  logic [1:0] lane_first;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lane_seen  <= 1'b0;
      lane_first <= '0;
      lane_found <= 1'b0;
      lane_pick  <= '0;
    end else begin
      lane_seen <= order != '0;
      if      (order[0]) lane_first <= next_lane;
      else if (order[1]) lane_first <= next_lane + 2'd1;
      else if (order[2]) lane_first <= next_lane + 2'd2;
      else               lane_first <= next_lane + 2'd3;
      lane_found <= lane_seen;
      lane_pick  <= lane_first;
    end

  // The picked port's address and the write side's next address are
  // registered too, so a choice loads every source from a register. The
  // write side's address after a burst is formed in the burst's last cycle
  // and then held, as it changes in no other state while a descriptor is in
  // progress.
  logic [23:5]       lane_address;
  logic [23:0]       write_target;
  logic [8:0]        head_count;
  logic              pop_settle, head_settled;

  always_ff @(posedge clk) begin
    lane_address <= port_address[lane_first][23:5];
    head_count   <= write_descriptor.count;
    if (state == ISSUE && kind == KIND_WRITE) write_target <= write_address + 24'd1;
    else if (!write_active)                   write_target <= write_descriptor.address;
  end

  // A new buffer descriptor waits until the commit of the last one is taken.


  always_comb begin
    take_write = 1'b0;
    take_host  = 1'b0;
    take_lane  = 1'b0;
    if (!refresh_due) begin
      if ((write_side || !lane_found) && (write_ready_side || host_valid)) begin
        if (write_ready_side && (!host_valid || !host_turn)) take_write = 1'b1;
        else                                                take_host  = 1'b1;
      end else if (lane_found)
        take_lane = 1'b1;
    end
  end

  assign host_ready_tag = tag;

  // Host ready and port pops are registered pulses a cycle after the take,
  // host ready with the tag of the request taken.
  // A request stays valid until then, and the next selection is at least
  // three cycles after a take, so no request is taken twice.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      host_ready <= 1'b0;
      port_pop   <= '0;
    end else begin
      host_ready <= state == SELECT && take_host;
      port_pop   <= '0;
      if (state == SELECT && take_lane) port_pop[lane_pick] <= 1'b1;
    end

  //============================================================================
  // Commands
  //============================================================================

  logic        row_hit, burst_end, issue_now, target_open, target_hit;
  logic [8:0]  write_run;

  // The row state of the target bank is looked up in PREPARE and followed
  // through the commands of OPEN.
  assign row_hit   = bank_open[bank] && bank_row[bank] == row;
  // Counts reaching their end are flagged a cycle ahead, from the value
  // being written.
  assign burst_end = burst_last;
  // The words of a write entry are all queued before its descriptor, and the
  // queue's prefetch keeps a word ready on every cycle of a burst, so a
  // WRITE waits for nothing but its timing.
  assign issue_now = command_idle && (kind != KIND_WRITE || turn_idle);

  assign write_run = 9'(6'd32 - {1'b0, write_address[4:0]});

  // The write side's readiness is registered too. The pop of this cycle
  // keeps it clear, as does the commit that the same write raises.
  logic pop_now;

  assign pop_now = state == ISSUE && kind == KIND_WRITE && (write_empty || (issue_now && write_last));

  // The descriptor pop is registered. The queue's head moves a cycle later
  // and its registered copy a cycle after that, so the write side is not
  // chosen in the two cycles after a pop, nor in the first cycle of a head.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_pop        <= 1'b0;
      pop_settle       <= 1'b0;
      head_settled     <= 1'b0;
      write_ready_side <= 1'b0;
    end else begin
      write_pop        <= pop_now;
      pop_settle       <= write_pop;
      head_settled     <= write_valid;
      write_ready_side <= write_valid && head_settled && !pop_now && !write_pop && !pop_settle
                          && (write_active || !commit_valid);
    end

  // The word of each WRITE comes from the queue's slots by an index of the
  // controller's own, and the take reaches the queue a cycle later.
  logic       data_take;
  logic [1:0] data_index;

  assign write_index = data_index;

  assign data_take = state == ISSUE && kind == KIND_WRITE && !write_empty && issue_now;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      data_index     <= '0;
      write_data_pop <= 1'b0;
    end else begin
      if (data_take) data_index <= data_index + 2'd1;
      write_data_pop <= data_take;
    end

  // The command of the next cycle, decided once for every state
  logic [3:0]  next_command;
  logic [1:0]  next_bank;
  logic [12:0] next_address;

  always_comb begin
    next_command = CMD_NOP;
    next_bank    = bank;
    next_address = '0;
    case (state)
      INIT_WAIT:
        if (init_done) begin
          next_command = CMD_PRECHARGE;
          next_address = 13'h0400;
        end
      INIT_PRECHARGE, INIT_REFRESH:
        if (command_idle) begin
          if (state == INIT_REFRESH && init_second) begin
            next_command = CMD_MODE;
            next_bank    = '0;
            next_address = MODE_WORD;
          end else
            next_command = CMD_REFRESH;
        end
      OPEN:
        if (!(kind == KIND_WRITE && write_empty) && !target_hit) begin
          if (target_open) begin
            if (ras_idle[bank] && command_idle) next_command = CMD_PRECHARGE;
          end else if (command_idle) begin
            next_command = CMD_ACTIVE;
            next_address = row;
          end
        end
      ISSUE:
        if (!(kind == KIND_WRITE && write_empty) && issue_now) begin
          next_command = kind == KIND_WRITE ? CMD_WRITE : CMD_READ;
          next_address = {4'd0, column};
        end
      REFRESH:
        if (!all_closed) begin
          if (all_ras_done && command_idle) begin
            next_command = CMD_PRECHARGE;
            next_address = 13'h0400;
          end
        end else if (command_idle)
          next_command = CMD_REFRESH;
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= INIT_WAIT;
      kind          <= KIND_WRITE;
      init_count    <= '0;
      init_second   <= 1'b0;
      ready         <= 1'b0;
      bank          <= '0;
      row           <= '0;
      column        <= '0;
      remaining     <= '0;
      lane          <= '0;
      burst_epoch   <= '0;
      tag           <= 1'b0;
      write_side    <= 1'b1;
      host_turn     <= 1'b0;
      next_lane     <= '0;
      bank_open     <= '0;
      bank_row      <= '0;
      ras_wait      <= '0;
      command_wait  <= '0;
      read_turn     <= '0;
      ras_idle      <= '1;
      command_idle  <= 1'b1;
      turn_idle     <= 1'b1;
      write_active  <= 1'b0;
      write_address <= '0;
      write_left    <= '0;
      write_last    <= 1'b0;
      write_empty   <= 1'b1;
      burst_last    <= 1'b0;
      target_open   <= 1'b0;
      target_hit    <= 1'b0;
      commit_valid  <= 1'b0;
      commit        <= '0;
      command       <= CMD_NOP;
      command_bank  <= '0;
      command_address <= '0;
      command_oe    <= 1'b0;
      sdram_dq_out  <= '0;
    end else begin
      command         <= next_command;
      command_bank    <= next_bank;
      command_address <= next_address;
      command_oe      <= next_command == CMD_WRITE;
      sdram_dq_out    <= write_word;
      if (commit_valid && commit_ready) commit_valid <= 1'b0;

      if (command_wait != '0) command_wait <= command_wait - 3'd1;
      if (read_turn != '0)    read_turn    <= read_turn - 2'd1;
      command_idle <= command_wait <= 3'd1;
      turn_idle    <= read_turn <= 2'd1;
      for (int b = 0; b < 4; b++) ras_idle[b] <= ras_wait[b] <= 3'd1;
      for (int b = 0; b < 4; b++)
        if (ras_wait[b] != '0) ras_wait[b] <= ras_wait[b] - 3'd1;

      case (state)

        //----------------------------------------------------------------------
        // Initialization
        //----------------------------------------------------------------------

        INIT_WAIT: begin
          init_count <= init_count + 14'd1;
          if (init_done) begin
            command_wait <= 3'(T_RP);
            command_idle <= 1'b0;
            state        <= INIT_PRECHARGE;
          end
        end

        INIT_PRECHARGE, INIT_REFRESH:
          if (command_idle) begin
            command_wait <= 3'(T_RFC);
            command_idle <= 1'b0;
            init_second  <= state == INIT_REFRESH;
            if (state == INIT_REFRESH && init_second) begin
              command_wait <= 3'(T_MRD);
              command_idle <= 1'b0;
              state        <= INIT_MODE;
            end else
              state <= INIT_REFRESH;
          end

        INIT_MODE:
          if (command_idle) begin
            ready <= 1'b1;
            state <= SELECT;
          end

        //----------------------------------------------------------------------
        // Burst selection
        //----------------------------------------------------------------------

        SELECT:
          if (refresh_due)
            state <= REFRESH;
          else if (take_write) begin
            kind   <= KIND_WRITE;
            state  <= PREPARE;
            bank   <= write_target[10:9];
            row    <= write_target[23:11];
            column <= write_target[8:0];
            if (!write_active) begin
              write_active  <= 1'b1;
              write_address <= write_target;
              write_left    <= head_count;
              write_last    <= head_count == 9'd1;
              write_empty   <= head_count == 9'd0;
            end
            host_turn <= 1'b1;
          end else if (take_host) begin
            kind      <= KIND_HOST;
            state     <= PREPARE;
            bank      <= host_address[10:9];
            row       <= host_address[23:11];
            column    <= host_address[8:0];
            remaining  <= host_count;
            burst_last <= host_count == 6'd1;
            tag       <= host_tag;
            host_turn <= 1'b0;
          end else if (take_lane) begin
            kind      <= KIND_READ;
            state     <= PREPARE;
            lane      <= lane_pick;
            next_lane <= lane_pick + 2'd1;
            burst_epoch <= epoch;
            bank      <= lane_address[10:9];
            row       <= lane_address[23:11];
            column    <= {lane_address[8:5], 5'd0};
            remaining  <= 6'd32;
            burst_last <= 1'b0;
          end

        //----------------------------------------------------------------------
        // Row management
        //----------------------------------------------------------------------

        // A write burst runs to the end of its descriptor or of the aligned
        // 32 words, whichever comes first.
        PREPARE: begin
          if (kind == KIND_WRITE) begin
            remaining  <= write_left <= write_run ? 6'(write_left) : 6'(write_run);
            burst_last <= write_last || write_run == 9'd1;
          end
          target_open <= bank_open[bank];
          target_hit  <= row_hit;
          state       <= OPEN;
        end

        OPEN: begin
          if (kind == KIND_WRITE && write_empty)
            state <= ISSUE;
          else if (target_hit)
            state <= ISSUE;
          else if (target_open) begin
            if (ras_idle[bank] && command_idle) begin
              command_wait    <= 3'(T_RP);
              command_idle    <= 1'b0;
              bank_open[bank] <= 1'b0;
              target_open     <= 1'b0;
            end
          end else if (command_idle) begin
            command_wait    <= 3'(T_RCD);
            command_idle    <= 1'b0;
            ras_wait[bank]  <= 3'(T_RAS);
            ras_idle[bank]  <= 1'b0;
            bank_open[bank] <= 1'b1;
            bank_row[bank]  <= row;
            state           <= ISSUE;
          end
        end

        ISSUE:
          if (kind == KIND_WRITE && write_empty) begin
            // A descriptor without words commits its restart alone.
            write_active <= 1'b0;
            commit_valid <= write_descriptor.buffer_write;
            commit       <= '{buffer: write_descriptor.buffer, restart: write_descriptor.restart,
                              offset: write_descriptor.offset, count: '0};
            write_side   <= 1'b0;
            state        <= SELECT;
          end else if (issue_now) begin
            column          <= column + 9'd1;
            remaining       <= remaining - 6'd1;
            burst_last      <= remaining == 6'd2;
            if (kind == KIND_WRITE) begin
              write_address <= write_address + 24'd1;
              write_left    <= write_left - 9'd1;
              write_last    <= write_left == 9'd2;
              write_empty   <= write_last;
              if (ras_wait[bank] < 3'(T_WR)) begin
                ras_wait[bank] <= 3'(T_WR);
                ras_idle[bank] <= 1'b0;
              end
              if (write_last) begin
                write_active <= 1'b0;
                commit_valid <= write_descriptor.buffer_write;
                commit       <= '{buffer: write_descriptor.buffer, restart: write_descriptor.restart,
                                  offset: write_descriptor.offset, count: write_descriptor.count};
              end
            end else begin
              read_turn <= 2'(T_READ_TURN);
              turn_idle <= 1'b0;
            end
            if (burst_end) begin
              state <= SELECT;
              if (kind == KIND_READ)
                write_side <= 1'b1;
              else if (kind == KIND_WRITE)
                write_side <= 1'b0;
              else
                write_side <= 1'b0;
            end
          end

        //----------------------------------------------------------------------
        // Refresh
        //----------------------------------------------------------------------

        REFRESH:
          if (!all_closed) begin
            if (all_ras_done && command_idle) begin
              command_wait <= 3'(T_RP);
              command_idle <= 1'b0;
              bank_open    <= '0;
            end
          end else if (command_idle) begin
            command_wait <= 3'(T_RFC);
            command_idle <= 1'b0;
            state        <= SELECT;
          end

        default: state <= SELECT;
      endcase
    end

  assign sdram_cs_n  = command[3];
  assign sdram_ras_n = command[2];
  assign sdram_cas_n = command[1];
  assign sdram_we_n  = command[0];
  assign sdram_ba    = command_bank;
  assign sdram_a     = command_address;
  assign sdram_dqm   = '0;
  assign sdram_dq_oe = command_oe;

  //============================================================================
  // Read return
  //============================================================================

  typedef struct packed {
    logic       valid;
    logic       host;
    logic       tag;
    logic [1:0] lane;
    logic       last;
    logic [3:0] epoch;
  } read_tag_t;

  localparam int STAGES = READ_LATENCY + 2;

  read_tag_t   tag_pipe [STAGES];
  read_tag_t   tag_in;
  logic [31:0] captured;

  always_comb begin
    tag_in       = '0;
    tag_in.valid = state == ISSUE && kind != KIND_WRITE && issue_now;
    tag_in.host  = kind == KIND_HOST;
    tag_in.tag   = tag;
    tag_in.lane  = lane;
    tag_in.last  = burst_end;
    tag_in.epoch = burst_epoch;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int s = 0; s < STAGES; s++) tag_pipe[s] <= '0;
    end else begin
      tag_pipe[0] <= tag_in;
      for (int s = 1; s < STAGES; s++) tag_pipe[s] <= tag_pipe[s - 1];
    end

  always_ff @(posedge clk) captured <= sdram_dq_in;

  // Completions of an older epoch are dropped here.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lane_data_valid <= 1'b0;
      lane_data_lane  <= '0;
      lane_data_last  <= 1'b0;
      host_data_valid <= 1'b0;
      host_data_tag   <= 1'b0;
    end else begin
      lane_data_valid <= tag_pipe[STAGES-1].valid && !tag_pipe[STAGES-1].host
                         && tag_pipe[STAGES-1].epoch == epoch;
      lane_data_lane  <= tag_pipe[STAGES-1].lane;
      lane_data_last  <= tag_pipe[STAGES-1].last;
      host_data_valid <= tag_pipe[STAGES-1].valid && tag_pipe[STAGES-1].host;
      host_data_tag   <= tag_pipe[STAGES-1].tag;
    end

  always_ff @(posedge clk) lane_data <= captured;

  assign host_data = lane_data;

endmodule
