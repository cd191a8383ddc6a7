//------------------------------------------------------------------------------
// grant_intake.sv : grant pass, placement set-ups and admission queue
//------------------------------------------------------------------------------

module grant_intake
  import ulsch_pkg::*;
#(
  parameter int PROCESSES = 16
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        running,
  input  logic [15:0] next_slot,

  input  logic        grant_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  grant_item_t grant_item,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        grant_ready,

  output logic        item_valid,
  output grant_item_t item,
  input  logic        item_ready,

  output logic        setup_valid,
  output slot_setup_t setup,
  output logic        pass_waiting,
  output logic [15:0] pass_slot
);

  //============================================================================
  // Compact item
  //============================================================================

  // The zero fields are refused by the host, so they are not queued. An
  // end-of-slot item keeps its slot in the grant's slot field, which
  // admission reads for a grant item from the grant alone.
  typedef struct packed {
    logic        end_of_slot;
    logic [15:0] slot;
    logic [2:0]  handset;
    logic [4:0]  harq;
    logic        ndi;
    logic [1:0]  rv;
    logic [2:0]  qm_code;
    logic [7:0]  buffer;
    logic [18:0] tbs;
    logic [9:0]  rate;
    logic [18:0] tbs_lbrm;
    logic [30:0] c_init;
    logic [5:0]  map;
    logic [1:0]  ack_mode;
    logic [12:0] g_ack;
    logic [12:0] g_reserved;
    logic [12:0] g_csi1;
    logic [12:0] g_csi2;
  } compact_t;

  compact_t arriving;

  always_comb begin
    arriving.end_of_slot = grant_item.end_of_slot;
    arriving.slot        = grant_item.end_of_slot ? grant_item.slot : grant_item.grant.slot;
    arriving.handset     = grant_item.grant.handset;
    arriving.harq        = grant_item.grant.harq;
    arriving.ndi         = grant_item.grant.ndi;
    arriving.rv          = grant_item.grant.rv;
    arriving.qm_code     = grant_item.grant.qm_code;
    arriving.buffer      = grant_item.grant.buffer;
    arriving.tbs         = grant_item.grant.tbs;
    arriving.rate        = grant_item.grant.rate;
    arriving.tbs_lbrm    = grant_item.grant.tbs_lbrm;
    arriving.c_init      = grant_item.grant.c_init;
    arriving.map         = grant_item.grant.map;
    arriving.ack_mode    = grant_item.grant.ack_mode;
    arriving.g_ack       = grant_item.grant.g_ack;
    arriving.g_reserved  = grant_item.grant.g_reserved;
    arriving.g_csi1      = grant_item.grant.g_csi1;
    arriving.g_csi2      = grant_item.grant.g_csi2;
  end

  //============================================================================
  // Take
  //============================================================================

  // An item is taken at most every second cycle, so the set-up register
  // still holds a grant in the cycle after its checks. An end-of-slot item
  // holds the intake for three more cycles, so that the next batch sees the
  // pass of this one in next_passed.
  logic       take, room, settling, taken_valid;
  logic [1:0] settle_count;
  logic [4:0] queued;
  logic       pop;

  assign grant_ready = running && room && !settling && !taken_valid;
  assign take        = grant_valid && grant_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queued       <= '0;
      room         <= 1'b1;
      item_valid   <= 1'b0;
      settling     <= 1'b0;
      settle_count <= '0;
      taken_valid  <= 1'b0;
    end else begin
      queued      <= queued + 5'(take) - 5'(pop);
      room        <= queued + 5'(take) - 5'(pop) < 5'd16;
      item_valid  <= queued + 5'(take) - 5'(pop) != '0;
      taken_valid <= take;
      if (take && grant_item.end_of_slot) begin
        settling     <= 1'b1;
        settle_count <= 2'd2;
      end else if (settling) begin
        settle_count <= settle_count - 2'd1;
        if (settle_count == 2'd0) settling <= 1'b0;
      end
    end

  // Checks of the taken item, registered with its set-up fields
  logic taken_end, taken_in_slot, taken_end_in_slot, taken_bad;

  always_ff @(posedge clk)
    if (take) begin
      setup             <= {arriving.handset, arriving.slot, arriving.qm_code, arriving.ack_mode,
                            arriving.g_ack, arriving.g_reserved, arriving.g_csi1, arriving.g_csi2,
                            arriving.c_init};
      taken_end         <= grant_item.end_of_slot;
      taken_in_slot     <= grant_item.grant.slot == next_slot;
      taken_end_in_slot <= grant_item.slot == next_slot;
      taken_bad         <= grant_item.grant.qm_code > 3'd4 || grant_item.grant.ack_mode == 2'd3 ||
                           32'(grant_item.grant.harq) >= PROCESSES;
    end

  //============================================================================
  // Batch and pass
  //============================================================================

  // A batch is stray when the slot it opens in has already passed, as
  // admission refuses it whole. A handset's first good grant of the slot is
  // the one admission takes into the parameter engine.
  logic        batch_open, batch_stray;
  logic [7:0]  present;
  logic        passed_valid, next_passed;
  logic [15:0] passed_slot;
  logic        stray_now, setup_now;
  logic [7:0]  present_now;

  assign stray_now   = batch_open ? batch_stray : next_passed;
  assign present_now = batch_open ? present : '0;
  assign setup_now   = taken_valid && !taken_end && taken_in_slot && !taken_bad && !stray_now &&
                       !present_now[setup.handset];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      batch_open   <= 1'b0;
      batch_stray  <= 1'b0;
      present      <= '0;
      passed_valid <= 1'b0;
      passed_slot  <= '0;
      setup_valid  <= 1'b0;
    end else begin
      setup_valid <= setup_now;
      if (taken_valid) begin
        batch_open  <= !taken_end;
        batch_stray <= stray_now;
        present     <= present_now;
        if (setup_now) present[setup.handset] <= 1'b1;
        if (taken_end && taken_end_in_slot && !stray_now) begin
          passed_valid <= 1'b1;
          passed_slot  <= setup.slot;
        end
      end
    end

  // The slot and its flag come from one register stage, so a message check
  // never pairs a new slot with the old flag
  logic running_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      next_passed  <= 1'b0;
      pass_slot    <= '0;
      running_seen <= 1'b0;
    end else begin
      next_passed  <= passed_valid && passed_slot == next_slot;
      pass_slot    <= next_slot;
      running_seen <= running;
    end

  assign pass_waiting = running_seen && !next_passed;

  //============================================================================
  // Queue to admission
  //============================================================================

  // Distributed RAM, read without a register because admission registers
  // the item it takes
  compact_t   queue [16];
  compact_t   head;
  logic [3:0] write_pointer, read_pointer;

  assign pop  = item_valid && item_ready;
  assign head = queue[read_pointer];

  always_ff @(posedge clk)
    if (take) queue[write_pointer] <= arriving;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (take) write_pointer <= write_pointer + 4'd1;
      if (pop)  read_pointer  <= read_pointer + 4'd1;
    end

  always_comb begin
    item                  = '0;
    item.end_of_slot      = head.end_of_slot;
    item.slot             = head.slot;
    item.grant.slot       = head.slot;
    item.grant.handset    = head.handset;
    item.grant.harq       = head.harq;
    item.grant.ndi        = head.ndi;
    item.grant.rv         = head.rv;
    item.grant.qm_code    = head.qm_code;
    item.grant.buffer     = head.buffer;
    item.grant.tbs        = head.tbs;
    item.grant.rate       = head.rate;
    item.grant.tbs_lbrm   = head.tbs_lbrm;
    item.grant.c_init     = head.c_init;
    item.grant.map        = head.map;
    item.grant.ack_mode   = head.ack_mode;
    item.grant.g_ack      = head.g_ack;
    item.grant.g_reserved = head.g_reserved;
    item.grant.g_csi1     = head.g_csi1;
    item.grant.g_csi2     = head.g_csi2;
  end

endmodule
