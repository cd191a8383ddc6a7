//------------------------------------------------------------------------------
// shared_window.sv : read window of one source over the frames in turn
//------------------------------------------------------------------------------

module shared_window #(
  parameter int WIDTH  = 96,
  parameter int LENGTH = 48,
  parameter int LINE   = 8,
  parameter int UNITS  = 14
) (
  input  logic                      clk,
  input  logic                      rst,

  // Lines of the next frame: first line and units from its line start
  input  logic                      load,
  input  logic [LINE-1:0]           load_line,
  input  logic [UNITS-1:0]          load_units,
  output logic                      idle,

  // Requests in line order; the parent grants at most one source per cycle
  output logic                      wants,
  output logic [LINE-1:0]           request_line,
  output logic [4:0]                stock,
  input  logic                      granted,

  // With the last line granted, the position after the frame. Ending: the
  // last line is asked for, so a grant now finishes the frame.
  output logic                      ending,
  output logic                      finished,
  output logic [LINE-1:0]           end_line,
  output logic [$clog2(LENGTH)-1:0] end_offset,

  input  logic                      returned,
  input  logic [WIDTH-1:0]          returned_data,

  // First group of a frame that uses the source: the last line of the
  // previous frame is dropped unless it was used up
  input  logic                      switch_frame,
  input  logic [$clog2(LENGTH)-1:0] switch_offset,
  // LENGTH less the offset, formed where the offset is stored
  input  logic [6:0]                switch_left,
  input  logic [LINE-1:0]           switch_line,

  // Units of the group in hand and of the group after it, whether the
  // group in hand uses the source, and whether a group is in hand
  input  logic [6:0]                need,
  input  logic [6:0]                need_next,
  input  logic                      used,
  input  logic                      group_valid,
  input  logic                      take,
  // Lines to hold before a frame's first group, four when set and two
  // otherwise, for the frame switched to and for the frame in the window
  input  logic                      prime_switch,
  input  logic                      prime_stay,
  output logic                      primed_next,
  output logic                      ready,
  output logic [2*WIDTH-1:0]        window,
  output logic [$clog2(LENGTH)-1:0] offset,
  output logic [LINE-1:0]           line
);

  localparam int OFFSET = $clog2(LENGTH);

  //============================================================================
  // Requests of the frame being fetched
  //============================================================================

  logic                 active, last, room;
  logic                 valid0;
  logic [LINE-1:0]      next_line;
  logic [UNITS-1:0]     left;
  logic [3:0]           in_flight;

  assign wants        = active && room;
  assign idle         = !active;
  assign request_line = next_line;

  // The last line holds at most LENGTH units; the frame ends at its end or
  // inside it
  assign last       = left <= UNITS'(LENGTH);
  assign ending     = wants && last;
  assign finished   = granted && last;
  assign end_line   = left == UNITS'(LENGTH) ? next_line + LINE'(1) : next_line;
  assign end_offset = left == UNITS'(LENGTH) ? '0 : OFFSET'(left);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      active    <= 1'b0;
      next_line <= '0;
      left      <= '0;
    end else if (load) begin
      active    <= load_units != '0;
      next_line <= load_line;
      left      <= load_units;
    end else if (granted) begin
      next_line <= next_line + LINE'(1);
      left      <= left - UNITS'(LENGTH);
      if (last) active <= 1'b0;
    end

  //============================================================================
  // Lines in distributed RAM, the window is the first two
  //============================================================================

  // The window reads its two lines straight from two copies of the queue,
  // so a take moves only the read pointers and no wide register
  logic [WIDTH-1:0] queue_first  [16];
  logic [WIDTH-1:0] queue_second [16];
  logic [3:0]       queue_write, first, second;
  logic             drop, shift, leaves, fits, stay_ready;
  (* keep *) logic  pop_ready;
  logic [6:0]       left_in_line;

  always_ff @(posedge clk)
    if (returned) begin
      queue_first[queue_write]  <= returned_data;
      queue_second[queue_write] <= returned_data;
    end

  assign window = {queue_first[first], queue_second[second]};

  // Whether the group in hand ends in the first line (fits) or leaves it
  // (leaves), and whether it is ready, are registered flags formed below for
  // every outcome of the cycle. A take is known late, so it only selects.
  assign drop       = switch_frame && offset != '0;
  assign stay_ready = drop && valid0;
  assign pop_ready  = used && leaves && valid0;
  assign shift      = take ? pop_ready : stay_ready;

  // Lines held as a thermometer, bit i set while more than i lines are held,
  // so the flags need no count. Both outcomes of a take are kept as nets.
  logic [15:0]            held;
  (* keep *) logic [15:0] held_take, held_stay;

  function automatic logic [15:0] held_after(input logic [15:0] lines, input logic in, input logic out);
    case ({in, out})
      2'b10:   return {lines[14:0], 1'b1};
      2'b01:   return {1'b0, lines[15:1]};
      default: return lines;
    endcase
  endfunction

  assign held_take = held_after(held, returned, pop_ready);
  assign held_stay = held_after(held, returned, stay_ready);

  assign valid0 = held[0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_write <= '0;
      first       <= '0;
      second      <= 4'd1;
      held        <= '0;
    end else begin
      if (returned) queue_write <= queue_write + 4'd1;
      if (shift) begin
        first  <= first + 4'd1;
        second <= second + 4'd1;
      end
      held <= take ? held_take : held_stay;
    end

  // The count of lines held follows a cycle later. Lines held and on their
  // way stay within the queue: the room flag is two cycles late and a line
  // grows at most by one a cycle, so it stops at 12.
  logic [4:0] held_count;
  logic       returned_late, shift_late;
  (* keep *) logic [3:0] flight_more, flight_less;

  assign flight_more = in_flight + 4'd1;
  assign flight_less = in_flight - 4'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      returned_late <= 1'b0;
      shift_late    <= 1'b0;
      held_count    <= '0;
      in_flight     <= '0;
      room          <= 1'b0;
      stock         <= '0;
    end else begin
      returned_late <= returned;
      shift_late    <= shift;
      held_count    <= held_count + 5'(returned_late) - 5'(shift_late);
      if (granted && !returned)      in_flight <= flight_more;
      else if (!granted && returned) in_flight <= flight_less;
      room  <= 5'(in_flight) + held_count < 5'd12;
      stock <= 5'(in_flight) + held_count;
    end

  // A frame is primed when the window holds prime lines, or every line of
  // the frame has come back; the flag is formed for the next cycle and
  // registered by the parent. Each frame's end is the running count of lines
  // asked for when its last line is asked for, and the frame switched to is
  // numbered by the switches so far. Both outcomes of a switch are formed,
  // and the switch picks one. Whether every line has come back is
  // registered, so it is seen a cycle late, which only delays a frame.
  logic [4:0]      asked, back;
  logic [2:0]      finishes, switches;
  logic [4:0]      ends [8];
  // Only the signs of the differences are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]      beyond_switch, beyond_stay;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]      finished_switch, finished_stay;
  logic            primed_switch, primed_stay, back_switch, back_stay;
  logic            complete_switch, complete_stay, finished_late;

  always_ff @(posedge clk or posedge rst)
    if (rst) finished_late <= 1'b0;
    else     finished_late <= finished;

  assign beyond_switch   = back - ends[switches];
  assign beyond_stay     = back - ends[switches - 3'd1];
  assign finished_switch = finishes - switches;
  assign finished_stay   = finishes - switches + 3'd1;
  assign back_switch     = finished_switch != '0 && finished_switch < 3'd5 && !beyond_switch[4];
  assign back_stay       = finished_stay != '0 && finished_stay < 3'd5 && !beyond_stay[4];
  assign primed_switch   = (prime_switch ? held[3] : held[1]) || complete_switch;
  assign primed_stay     = (prime_stay ? held[3] : held[1]) || complete_stay;
  assign primed_next     = switch_frame ? primed_switch : primed_stay;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      complete_switch <= 1'b0;
      complete_stay   <= 1'b0;
    end else begin
      complete_switch <= back_switch;
      complete_stay   <= switch_frame ? back_switch : back_stay;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      asked    <= '0;
      back     <= '0;
      finishes <= '0;
      switches <= '0;
    end else begin
      if (granted)      asked <= asked + 5'd1;
      if (returned)     back  <= back + 5'd1;
      if (switch_frame) switches <= switches + 3'd1;
      if (finished_late) finishes <= finishes + 3'd1;
    end

  // A frame's end is entered a cycle after its last grant, when the count
  // holds that grant and no other. The ends are kept in distributed RAM
  // without a reset. An entry is read only once its frame has finished, but
  // for the stay entry before the window's first switch, and the parent
  // reads no priming of a window before its first switch.
  always_ff @(posedge clk)
    if (finished_late) ends[finishes] <= asked;

  // Offset loop: each value is formed from registers, the units left
  // after a pop from a second register that runs one line ahead, and the
  // take and pop only select. The values are kept as nets, so synthesis
  // does not share one subtractor behind the select.
  (* keep *) logic [OFFSET-1:0] stay_offset, leave_offset;
  (* keep *) logic [6:0]        stay_left, leave_left;
  (* keep *) logic [7:0]        stay_ahead, leave_ahead;
  logic [7:0] left_ahead;

  // The fit and leave flags of the next cycle for each outcome: a switch
  // keeps the group, a take or a refill brings the next one
  logic [1:0] after_switch, after_stay, after_leave, after_refill;

  function automatic logic [1:0] fit_flags(input logic [6:0] units, input logic [6:0] remaining);
    return {units <= remaining, units >= remaining};
  endfunction

  // Sign of x + y + z + carry through a carry-save stage, so three operands
  // take one carry chain; only the sign of the sum is used
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic negative(input logic [9:0] x, input logic [9:0] y, input logic [9:0] z,
                                    input logic carry);
    logic [9:0] sum, carries, total;
    sum     = x ^ y ^ z;
    carries = (x & y) | (x & z) | (y & z);
    total   = sum + {carries[8:0], carry};
    return total[9];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // After a take the next group's units follow the group's own: it fits
  // when need + need_next <= left (need + need_next + ~left < 0) and leaves
  // when need + need_next >= left (left + ~need + ~need_next + 1 < 0)
  function automatic logic [1:0] next_flags(input logic [7:0] remaining);
    return {negative(10'(need), 10'(need_next), ~10'(remaining), 1'b0),
            negative(10'(remaining), ~10'(need), ~10'(need_next), 1'b1)};
  endfunction

  assign after_switch = fit_flags(need, switch_left);
  assign after_stay   = next_flags(8'(left_in_line));
  assign after_leave  = next_flags(left_ahead);
  assign after_refill = fit_flags(need_next, left_in_line);

  (* keep *) logic [1:0] after_take;

  assign after_take = !used ? after_refill : leaves ? after_leave : after_stay;

  always_ff @(posedge clk or posedge rst)
    if (rst) {fits, leaves} <= 2'b10;
    else if (switch_frame) {fits, leaves} <= after_switch;
    else if (take)         {fits, leaves} <= after_take;
    else if (!group_valid) {fits, leaves} <= after_refill;

  // Ready is registered from the next lines held and fit flag, formed for
  // both outcomes of the take: the group in hand is ready when two lines are
  // held, or one line that it fits in
  // A switch never comes with a take, so its outcome is formed apart.
  (* keep *) logic ready_take, ready_stay, ready_switch;
  logic [1:0]      held_switch;
  logic            fits_kept;

  always_comb
    case ({returned, offset != '0 && valid0})
      2'b10:   held_switch = {held[0], 1'b1};
      2'b01:   held_switch = held[2:1];
      default: held_switch = held[1:0];
    endcase
  assign fits_kept    = !group_valid ? after_refill[1] : fits;
  assign ready_take   = held_take[0] && (held_take[1] || after_take[1]);
  assign ready_stay   = returned ? held[0] || fits_kept : held[0] && (held[1] || fits_kept);
  assign ready_switch = held_switch[0] && (held_switch[1] || after_switch[1]);

  always_ff @(posedge clk or posedge rst)
    if (rst) ready <= 1'b0;
    else     ready <= take ? ready_take : switch_frame ? ready_switch : ready_stay;

  assign stay_offset  = OFFSET'(7'(offset) + need);
  assign stay_left    = left_in_line - need;
  assign stay_ahead   = left_ahead - 8'(need);
  assign leave_offset = OFFSET'(need - left_in_line);
  assign leave_left   = 7'(left_ahead - 8'(need));
  assign leave_ahead  = 8'(leave_left) + 8'(LENGTH);

  // Values after a take, kept as nets so the take is the last select
  (* keep *) logic [OFFSET-1:0] offset_take;
  (* keep *) logic [6:0]        left_take;
  (* keep *) logic [7:0]        ahead_take;
  (* keep *) logic [LINE-1:0]   line_take;

  assign offset_take = !used ? offset : leaves ? leave_offset : stay_offset;
  assign left_take   = !used ? left_in_line : leaves ? leave_left : stay_left;
  assign ahead_take  = !used ? left_ahead : leaves ? leave_ahead : stay_ahead;
  assign line_take   = used && leaves ? line + LINE'(1) : line;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      offset       <= '0;
      left_in_line <= 7'(LENGTH);
      left_ahead   <= 8'(2 * LENGTH);
      line         <= '0;
    end else if (switch_frame) begin
      offset       <= switch_offset;
      left_in_line <= switch_left;
      left_ahead   <= 8'(switch_left) + 8'(LENGTH);
      line         <= switch_line;
    end else if (take) begin
      offset       <= offset_take;
      left_in_line <= left_take;
      left_ahead   <= ahead_take;
      line         <= line_take;
    end

endmodule
