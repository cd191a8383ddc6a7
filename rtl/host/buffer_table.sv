//------------------------------------------------------------------------------
// buffer_table.sv : per-buffer lengths, tags, pending writes and owners
//------------------------------------------------------------------------------

module buffer_table
  import host_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  output logic        ready,

  // Commits from the SDRAM controller, in write queue order
  input  logic        commit_valid,
  input  commit_t     commit,
  output logic        commit_ready,

  // Block write acceptance
  input  logic        accept_request,
  input  logic [7:0]  accept_buffer,
  input  logic [13:0] accept_offset,
  input  logic [8:0]  accept_count,
  input  logic        accept_restart,
  input  logic [7:0]  accept_tag,
  input  logic        accept_peek,
  output logic        accept_done,
  output logic [3:0]  accept_result,
  output logic [14:0] accept_length,
  output logic        accept_queue,

  // Grant pass and retirement
  input  logic        grant_request,
  input  logic [1:0]  grant_op,
  input  logic [7:0]  grant_buffer,
  input  logic [14:0] grant_need,
  output logic        grant_done,
  output logic        grant_passed,
  output logic        grant_lost
);

  typedef struct packed {
    logic [14:0] written;
    logic [14:0] committed;
    logic [4:0]  accepted;
    logic [4:0]  issued;
    logic [4:0]  passes;
    logic        lost;
    logic [7:0]  tag;
  } buffer_entry_t;

  //============================================================================
  // Table, one read-modify-write at a time
  //============================================================================

  // The entry read in the cycle of a write is never used, so the table
  // needs no collision logic.
  (* no_rw_check *)
  buffer_entry_t entries [256];
  buffer_entry_t read_entry, entry, updated, write_entry;
  logic          table_write;
  logic [7:0]    buffer;

  always_ff @(posedge clk) begin
    if (table_write) entries[buffer] <= write_entry;
    read_entry <= entries[buffer];
    entry      <= read_entry;
  end

  typedef enum logic [2:0] {CLEAR, IDLE, FETCH, READ, HOLD, APPLY, STORE, DONE} table_state_t;
  typedef enum logic [2:0] {OP_COMMIT, OP_ACCEPT, OP_LENGTH, OP_PASS, OP_RETIRE, OP_PEEK} table_op_t;

  table_state_t state;
  table_op_t    op;
  logic         length_gap;
  logic         commit_held;
  commit_t      held_commit;

  // Commits are taken into a holding register at once and served first.
  assign commit_ready = !commit_held;

  // The new entry is registered in APPLY and written in STORE. The sweep
  // after reset writes the reset value of the register, which is zero.
  always_ff @(posedge clk or posedge rst)
    if (rst)                 write_entry <= '0;
    else if (state == APPLY) write_entry <= updated;

  assign table_write = state == CLEAR || state == STORE;

  //============================================================================
  // Operations: comparisons in HOLD, the new entry in APPLY
  //============================================================================

  logic [14:0] start, finish, length, commit_base, commit_finish;
  logic        tag_match, owned, gap, grows, commit_inside, commit_extends, pass_ok;


  always_ff @(posedge clk) begin
    owned          <= entry.passes != '0;
    tag_match      <= accept_restart || accept_tag == entry.tag;
    length         <= accept_restart || accept_tag != entry.tag ? 15'd0 : entry.written;
    start          <= {1'b0, accept_offset};
    finish         <= {1'b0, accept_offset} + 15'(accept_count);
    commit_base    <= held_commit.restart ? 15'd0 : entry.committed;
    commit_finish  <= {1'b0, held_commit.offset} + 15'(held_commit.count);
    commit_inside  <= {1'b0, held_commit.offset} <= (held_commit.restart ? 15'd0 : entry.committed);
    pass_ok        <= entry.committed >= grant_need && entry.accepted == entry.issued;
  end

  assign gap            = !tag_match || start > length;
  assign grows        = finish > length;
  assign commit_extends = commit_finish > commit_base;

  always_comb begin
    updated = entry;
    case (op)
      OP_COMMIT: begin
        updated.issued = entry.issued + 5'd1;
        if (commit_inside && commit_extends) updated.committed = commit_finish;
        else                                 updated.committed = commit_base;
      end
      OP_ACCEPT:
        if (!owned) begin
          if (accept_restart) begin
            updated.written = '0;
            updated.tag     = accept_tag;
            updated.lost    = 1'b0;
          end
          if (gap) begin
            updated.lost = 1'b1;
            // A refused restart still restarts the buffer, in queue order.
            if (accept_restart) updated.accepted = entry.accepted + 5'd1;
          end else begin
            updated.written  = grows ? finish : length;
            updated.accepted = entry.accepted + 5'd1;
          end
        end else
          updated.lost = 1'b1;
      OP_PASS:
        if (pass_ok) updated.passes = entry.passes + 5'd1;
      OP_RETIRE:
        if (owned) updated.passes = entry.passes - 5'd1;
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= CLEAR;
      op            <= OP_COMMIT;
      buffer        <= '0;
      ready         <= 1'b0;
      commit_held   <= 1'b0;
      held_commit   <= '0;
      accept_done   <= 1'b0;
      accept_result <= RESULT_OK;
      accept_length <= '0;
      accept_queue  <= 1'b0;
      length_gap    <= 1'b0;
      grant_done    <= 1'b0;
      grant_passed  <= 1'b0;
      grant_lost    <= 1'b0;
    end else begin
      accept_done <= 1'b0;
      grant_done  <= 1'b0;

      if (commit_valid && !commit_held) begin
        commit_held <= 1'b1;
        held_commit <= commit;
      end

      case (state)
        CLEAR: begin
          buffer <= buffer + 8'd1;
          if (buffer == 8'd255) begin
            state <= IDLE;
            ready <= 1'b1;
          end
        end

        IDLE:
          if (commit_held) begin
            op     <= OP_COMMIT;
            buffer <= held_commit.buffer;
            state  <= FETCH;
          end else if (accept_request) begin
            op     <= accept_peek ? OP_LENGTH : OP_ACCEPT;
            buffer <= accept_buffer;
            state  <= FETCH;
          end else if (grant_request) begin
            case (grant_op)
              2'd0:    op <= OP_PASS;
              2'd1:    op <= OP_RETIRE;
              default: op <= OP_PEEK;
            endcase
            buffer <= grant_buffer;
            state  <= FETCH;
          end

        // The entry is read from the registered buffer number.
        FETCH: state <= READ;
        READ:  state <= HOLD;
        HOLD: state <= APPLY;

        // The client drops its request as it sees the answer.
        DONE: state <= IDLE;

        // An answer's length is the new entry's, except for a gap.
        STORE: begin
          state <= DONE;
          if (op == OP_LENGTH || op == OP_ACCEPT) begin
            accept_done   <= 1'b1;
            accept_length <= length_gap ? length : write_entry.written;
          end
        end

        APPLY: begin
          state      <= STORE;
          length_gap <= 1'b0;
          case (op)
            OP_COMMIT: commit_held <= 1'b0;
            OP_LENGTH: begin
              accept_result <= RESULT_FIELD;
              accept_queue  <= 1'b0;
            end
            OP_ACCEPT:
              if (owned) begin
                accept_result <= RESULT_OWNED;
                accept_queue  <= 1'b0;
              end else if (gap) begin
                accept_result <= RESULT_GAP;
                accept_queue  <= accept_restart;
                length_gap    <= 1'b1;
              end else begin
                accept_result <= RESULT_OK;
                accept_queue  <= 1'b1;
              end
            default: begin
              grant_done   <= 1'b1;
              grant_passed <= op == OP_PASS && updated.passes != entry.passes;
              grant_lost   <= entry.lost;
            end
          endcase
        end

        default: state <= IDLE;
      endcase
    end

endmodule
