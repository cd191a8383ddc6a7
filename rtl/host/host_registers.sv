//------------------------------------------------------------------------------
// host_registers.sv : register file and saturating event counters
//------------------------------------------------------------------------------

module host_registers
  import ulsch_pkg::*;
  import host_pkg::*;
#(
  parameter logic [31:0] IMAGE_VERSION = 32'h0001_0000
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              write,
  input  logic [15:0]       write_address,
  input  logic [31:0]       write_data,
  // Reads return two cycles after the address
  input  logic [15:0]       read_address,
  output logic [31:0]       read_data,

  // Status inputs, all in clk_sys
  input  logic              ref_present,
  input  logic              ref_locked,
  input  logic              dp_running,
  input  logic              ctl_locked,
  input  logic [3:0]        ctl_trained,
  input  logic              ctl_aligned,
  input  logic              tables_valid,
  input  logic              table_busy,
  input  logic [15:0]       host_slot,
  input  logic [15:0]       resume_slot,
  input  logic [3:0]        epoch,
  input  logic [3:0][17:0]  ctl_lane_state,

  input  logic              table_result,
  input  logic [3:0]        table_failed,
  input  logic [3:0]        fault_set,
  input  logic [COUNTERS-1:0] count_event,
  input  logic [4:0]        records_sent,
  input  logic [5:0]        dropped_step,
  input  logic [5:0]        stored_step,

  output logic              output_enable,
  output logic              ctl_reset,
  output logic              dp_reset,
  output logic              system_reset,
  output logic [15:0]       read_budget,
  output logic [47:0]       mac_address,
  output logic [3:0]        lane_hold
);

  //============================================================================
  // Settings, fault and table status
  //============================================================================

  // Writes are decoded a cycle after they arrive, from the low address bits
  // and a flag for the high ones.
  logic        write_valid;
  logic [5:0]  write_low;
  logic [31:0] write_value;
  logic [3:0]  fault;
  logic [8:0]  table_status;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_valid <= 1'b0;
      write_low   <= '0;
      write_value <= '0;
    end else begin
      write_valid <= write && write_address[15:6] == '0;
      write_low   <= write_address[5:0];
      write_value <= write_data;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      output_enable <= 1'b0;
      ctl_reset     <= 1'b0;
      dp_reset      <= 1'b0;
      system_reset  <= 1'b0;
      read_budget   <= 16'(READ_BUDGET_INIT);
      mac_address   <= DEFAULT_MAC;
      lane_hold     <= '0;
      fault         <= '0;
      table_status  <= '0;
    end else begin
      system_reset <= 1'b0;

      if (write_valid)
        case (write_low)
          REG_CONTROL[5:0]: begin
            output_enable <= write_value[0];
            ctl_reset     <= write_value[1];
            dp_reset      <= write_value[2];
            system_reset  <= write_value[3];
          end
          REG_READ_BUDGET[5:0]: read_budget        <= write_value[15:0];
          REG_MAC_LO[5:0]:      mac_address[31:0]  <= write_value;
          REG_MAC_HI[5:0]:      mac_address[47:32] <= write_value[15:0];
          REG_LANE_HOLD[5:0]:   lane_hold          <= write_value[3:0];
          default: ;
        endcase

      // A fault raised in the cycle of its clearing write stays set.
      fault <= (write_valid && write_low == REG_FAULT[5:0] ? fault & ~write_value[3:0] : fault) | fault_set;

      if (table_result) table_status <= table_failed != '0 ? {1'b1, 4'd0, table_failed} : 9'd0;
    end

  //============================================================================
  // Counters: one update a cycle, visiting each counter in turn
  //============================================================================

  // Events wait in a small count of their own until their counter's turn.
  // A counter is read, summed and written back over three cycles. The turn
  // comes round every 14 cycles, so no two updates of one counter overlap.
  // A clear takes effect at the counter's next turn, at most 16 cycles
  // later, which is less than the wait ahead of the first register read of
  // a frame. A one-bit event comes at most once a cycle, so its count never
  // overflows in a turn, and the record count comes at most once a turn.
  // The counter memory has no reset, so a reset marks every counter for a
  // clear at its first turn.
  logic [31:0]         counters [16];
  logic [5:0]          pending [COUNTERS];
  logic [COUNTERS-1:0] turn_hot, clear_hot, clear_pending;
  logic [3:0]          turn, read_index, sum_index;
  logic [31:0]         current, sum;
  logic [5:0]          taken;
  logic                clearing, started, sum_valid;
  logic [32:0]         total;

  // The count of the counter whose turn it is, from the one-hot turn
  logic [5:0] pending_turn;

  always_comb begin
    pending_turn = '0;
    for (int c = 0; c < COUNTERS; c++)
      if (turn_hot[c]) pending_turn = pending_turn | pending[c];
  end

  assign clearing = write_valid && write_low >= REG_COUNTER_FIRST[5:0] && write_low <= REG_COUNTER_LAST[5:0];
  assign total    = {1'b0, current} + 33'(taken);

  always_ff @(posedge clk or posedge rst)
    if (rst) clear_hot <= '0;
    else
      for (int c = 0; c < COUNTERS; c++) clear_hot[c] <= clearing && write_low[3:0] == 4'(c);

  always_ff @(posedge clk)
    if (sum_valid) counters[sum_index] <= sum;

  // A cleared counter is read as zero, and a sum that overflows is set to
  // all ones, by the synchronous set and reset of the registers. Neither
  // register is reset, so the first sum after reset is not written.
  always_ff @(posedge clk) begin
    if (((clear_pending | clear_hot) & turn_hot) != '0) current <= '0;
    else                                                current <= counters[turn];
    if (total[32]) sum <= '1;
    else           sum <= total[31:0];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      turn          <= '0;
      turn_hot      <= COUNTERS'(1);
      clear_pending <= '1;
      read_index    <= '0;
      taken         <= '0;
      sum_index     <= '0;
      started       <= 1'b0;
      sum_valid     <= 1'b0;
      for (int c = 0; c < COUNTERS; c++) pending[c] <= '0;
    end else begin
      turn       <= turn == 4'(COUNTERS - 1) ? 4'd0 : turn + 4'd1;
      turn_hot   <= {turn_hot[COUNTERS-2:0], turn_hot[COUNTERS-1]};
      read_index <= turn;
      taken      <= (clear_hot & turn_hot) != '0 ? 6'd0 : pending_turn;
      sum_index  <= read_index;
      started    <= 1'b1;
      sum_valid  <= started;
      clear_pending <= (clear_pending & ~turn_hot) | (clear_hot & ~turn_hot);
      for (int c = 0; c < COUNTERS; c++) begin
        if (c == CNT_CTL_DROPPED || c == CNT_CTL_MESSAGES) begin
          logic [5:0] step;
          step = c == CNT_CTL_DROPPED ? dropped_step : stored_step;
          if (turn_hot[c] || clear_hot[c]) pending[c] <= step;
          else if ({1'b0, pending[c]} + 7'(step) < 7'd64)
            pending[c] <= pending[c] + step;
        end else if (c == CNT_RECORDS) begin
          if (turn_hot[c] || clear_hot[c]) pending[c] <= 6'(records_sent);
          else                             pending[c] <= pending[c] + 6'(records_sent);
        end else begin
          // A one-bit event comes at most 14 times from one turn to the
          // next, so four bits hold its count.
          if (turn_hot[c] || clear_hot[c]) pending[c] <= 6'(count_event[c]);
          else                             pending[c] <= 6'(pending[c][3:0] + 4'(count_event[c]));
        end
      end
    end

  //============================================================================
  // Reads, in two steps
  //============================================================================

  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    if (read_address[15:6] != '0 || (read_address[5] && read_address[3:2] != '0)
        || (read_address[5:4] == 2'b01 && read_address[3:0] > REG_COUNTER_LAST[3:0]) || read_address[5:4] == 2'b11)
      read_value <= '0;
    else if (read_address[4])
      read_value <= counters[read_address[3:0]];
    else if (read_address[5])
      read_value <= {14'd0, ctl_lane_state[read_address[1:0]]};
    else
      case (read_address[3:0])
        REG_ID[3:0]:           read_value <= ID_VALUE;
        REG_VERSION[3:0]:      read_value <= IMAGE_VERSION;
        REG_CONTROL[3:0]:      read_value <= {29'd0, dp_reset, ctl_reset, output_enable};
        REG_STATUS[3:0]:       read_value <= {21'd0, table_busy, tables_valid, ctl_aligned, ctl_trained,
                                              ctl_locked, dp_running, ref_locked, ref_present};
        REG_FAULT[3:0]:        read_value <= {28'd0, fault};
        REG_SLOT[3:0]:         read_value <= {resume_slot, host_slot};
        REG_EPOCH[3:0]:        read_value <= {28'd0, epoch};
        REG_TABLE_STATUS[3:0]: read_value <= {23'd0, table_status};
        REG_READ_BUDGET[3:0]:  read_value <= {16'd0, read_budget};
        REG_MAC_LO[3:0]:       read_value <= mac_address[31:0];
        REG_MAC_HI[3:0]:       read_value <= {16'd0, mac_address[47:32]};
        REG_LANE_HOLD[3:0]:    read_value <= {28'd0, lane_hold};
        default:               read_value <= '0;
      endcase
    read_data <= read_value;
  end

endmodule
