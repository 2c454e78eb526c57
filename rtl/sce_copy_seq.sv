// Copy sequencer that copies, retires and cancels the copy-table entries.
module sce_copy_seq #(
  parameter int NUM_COPIERS = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        copy_pause,
  input  logic        urgent_exempt,
  input  logic        tries_spent,
  input  logic [3:0]  copy_interval,

  // ENTRIES BECOMING ELIGIBLE
  input  logic        pending_set_valid,
  input  logic [8:0]  pending_set_index,

  // OWNER QUERY AND HOST MARKS
  input  logic [8:0]  owner_index,
  input  logic [5:0]  owner_line,
  output logic        owner_hit,
  output logic        owner_copied,
  output logic        owner_line_busy,
  input  logic        mark_valid,
  input  logic [8:0]  mark_index,
  input  logic [5:0]  mark_line,
  input  logic        urgent_valid,
  input  logic [8:0]  urgent_index,

  // COPY TABLE OPERATIONS
  output logic        load_req,
  output logic [8:0]  load_index,
  input  logic        load_done,
  input  logic [27:0] load_src,
  input  logic [27:0] load_dst,
  input  logic [63:0] load_bitmap,
  input  logic        load_cancel,
  output logic        retire_req,
  output logic [8:0]  retire_index,
  input  logic        retire_done,
  output logic        zcheck_req,
  output logic [27:0] zcheck_page,
  input  logic        zcheck_done,
  input  logic        zcheck_hit,
  input  logic [8:0]  zcheck_index,

  // HOST WRITES IN E3 AND E4
  input  logic        s3_write,
  input  logic [27:0] s3_page,
  input  logic [5:0]  s3_line,
  input  logic        s4_write,
  input  logic [27:0] s4_page,
  input  logic [5:0]  s4_line,

  // COPY PORT
  output logic        copy_req_valid,
  input  logic        copy_req_ready,
  output logic [27:0] copy_req_src_page,
  output logic [27:0] copy_req_dst_page,
  output logic [5:0]  copy_req_line,
  output logic [4:0]  copy_req_id,
  input  logic        copy_done_valid,
  input  logic [4:0]  copy_done_id,
  input  logic        sweeps_done,         // both clearing sweeps done

  // DEFERRED SOURCE DECREMENT
  output logic        deci_req,
  output logic [27:0] deci_page,
  input  logic        deci_taken,

  // ZERO EVENTS (CHANNEL C) AND RELEASES (CHANNEL D)
  input  logic        zero_valid,
  output logic        zero_ready,
  input  logic [27:0] zero_page,
  output logic        rel_valid,
  input  logic        rel_ready,
  output logic [27:0] rel_page,

  // COUNTER EVENTS
  output logic        copy_finished,
  output logic        copy_line_done
);

  localparam int ENTRIES = 512;
  localparam int ID_W    = 5;
  localparam int REQ_W   = 28 + 28 + 6 + ID_W;

  typedef enum logic [2:0] {
    COPIER_FREE,
    COPIER_LOAD,
    COPIER_COPY,
    COPIER_RETIRE,
    COPIER_DECREMENT,
    COPIER_RELEASE
  } copier_state_t;

  typedef enum logic [1:0] {
    ZERO_IDLE,
    ZERO_CHECK,
    ZERO_CANCEL,
    ZERO_RELEASE
  } zero_state_t;

  // COPIER STATE
  copier_state_t state        [NUM_COPIERS];
  logic [8:0]    entry        [NUM_COPIERS];
  logic [27:0]   src          [NUM_COPIERS];
  logic [27:0]   dst          [NUM_COPIERS];
  logic [63:0]   bitmap       [NUM_COPIERS];
  logic          outstanding  [NUM_COPIERS];
  logic [5:0]    out_line     [NUM_COPIERS];
  logic [5:0]    next_line    [NUM_COPIERS];
  logic          cancel       [NUM_COPIERS];

  logic [ENTRIES-1:0] pending;
  zero_state_t        zero_state;
  logic [27:0]        zero_held;
  logic [8:0]         cancel_index;
  logic               cancel_valid;

  logic [NUM_COPIERS-1:0] owns;
  logic [NUM_COPIERS-1:0] is_free;
  logic [NUM_COPIERS-1:0] wants_retire;
  logic [NUM_COPIERS-1:0] wants_decrement;
  logic [NUM_COPIERS-1:0] can_issue;

  always_comb begin
    for (int c = 0; c < NUM_COPIERS; c++) begin
      owns[c]            = (state[c] == COPIER_LOAD) | (state[c] == COPIER_COPY) | (state[c] == COPIER_RETIRE);
      is_free[c]         = (state[c] == COPIER_FREE);
      wants_retire[c]    = (state[c] == COPIER_RETIRE);
      wants_decrement[c] = (state[c] == COPIER_DECREMENT);
    end
  end

  // OWNER QUERY
  always_comb begin
    owner_hit       = 1'b0;
    owner_copied    = 1'b0;
    owner_line_busy = 1'b0;
    for (int c = 0; c < NUM_COPIERS; c++) begin
      if (owns[c] & (entry[c] == owner_index)) begin
        owner_hit       = 1'b1;
        owner_copied    = bitmap[c][owner_line];
        owner_line_busy = outstanding[c] & (out_line[c] == owner_line);
      end
    end
  end

  // COPY DONE INPUT REGISTER
  // A copy_done is taken only when both clearing sweeps are done, so one that arrives during the sweep, for a line
  // lost with the reset, is neither applied nor counted.
  logic          done_valid;
  logic [ID_W-1:0] done_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= copy_done_valid & sweeps_done;
    end
  end

  always_ff @(posedge clk) begin
    done_id <= copy_done_id;
  end

  assign copy_line_done = done_valid;

  // ASSIGNMENT
  // The entry a waiting host write needs goes first, then the scan.
  logic [3:0]             scan_group;
  logic [31:0]            group_bits;
  logic                   scan_hit;
  logic [4:0]             scan_bit;
  logic                   cand_ok;
  logic [8:0]             cand_entry;
  logic                   free_any;
  logic [ID_W-1:0]        free_id;
  logic                   load_active;
  logic [ID_W-1:0]        load_owner;
  logic                   assign_now;

  assign group_bits = pending[32 * scan_group +: 32];

  always_comb begin
    scan_hit = 1'b0;
    scan_bit = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (group_bits[i]) begin
        scan_hit = 1'b1;
        scan_bit = 5'(i);
      end
    end
  end

  always_comb begin
    cand_ok    = 1'b0;
    cand_entry = {scan_group, scan_bit};
    if (urgent_valid & pending[urgent_index]) begin
      cand_ok    = 1'b1;
      cand_entry = urgent_index;
    end else if (scan_hit) begin
      cand_ok = 1'b1;
    end
  end

  always_comb begin
    free_any = 1'b0;
    free_id  = '0;
    for (int c = NUM_COPIERS - 1; c >= 0; c--) begin
      if (is_free[c]) begin
        free_any = 1'b1;
        free_id  = ID_W'(c);
      end
    end
  end

  assign assign_now = cand_ok & free_any & ~load_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_group <= 4'd0;
    end else begin
      scan_group <= scan_group + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      if (pending_set_valid) begin
        pending[pending_set_index] <= 1'b1;
      end
      if (assign_now) begin
        pending[cand_entry] <= 1'b0;
      end
    end
  end

  // LOAD
  always_ff @(posedge clk) begin
    if (rst) begin
      load_active <= 1'b0;
    end else if (assign_now) begin
      load_active <= 1'b1;
    end else if (load_done) begin
      load_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (assign_now) begin
      load_owner <= free_id;
      load_index <= cand_entry;
    end
  end

  assign load_req = load_active;

  // RETIREMENT
  logic            retire_active;
  logic [ID_W-1:0] retire_owner;
  logic            retire_pick;
  logic [ID_W-1:0] retire_pick_id;
  logic [8:0]      retire_pick_entry;

  always_comb begin
    retire_pick       = 1'b0;
    retire_pick_id    = '0;
    retire_pick_entry = '0;
    for (int c = NUM_COPIERS - 1; c >= 0; c--) begin
      if (wants_retire[c]) begin
        retire_pick       = 1'b1;
        retire_pick_id    = ID_W'(c);
        retire_pick_entry = entry[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_active <= 1'b0;
    end else if (retire_active) begin
      retire_active <= ~retire_done;
    end else begin
      retire_active <= retire_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (~retire_active) begin
      retire_owner <= retire_pick_id;
      retire_index <= retire_pick_entry;
    end
  end

  assign retire_req = retire_active;

  // DEFERRED SOURCE DECREMENT
  logic            decrement_pick;
  logic [ID_W-1:0] decrement_id;

  always_comb begin
    decrement_pick   = 1'b0;
    decrement_id     = '0;
    deci_page        = '0;
    for (int c = NUM_COPIERS - 1; c >= 0; c--) begin
      if (wants_decrement[c]) begin
        decrement_pick   = 1'b1;
        decrement_id     = ID_W'(c);
        deci_page        = src[c];
      end
    end
  end

  assign deci_req      = decrement_pick;
  assign copy_finished = deci_taken;

  // LINE ISSUE
  // A candidate is picked in one cycle and checked again in the next against the copier and the
  // host writes in E3 and E4. It enters the port register only when that register is empty, so
  // requests leave the port at least two cycles apart even after back-pressure.
  logic            cand_valid;
  logic [ID_W-1:0] cand_id;
  logic [5:0]      cand_line;
  logic [27:0]     cand_src;
  logic [27:0]     cand_dst;
  logic            pick_any;
  logic [ID_W-1:0] pick_id;
  logic [ID_W-1:0] rr_next;
  logic [5:0]      pick_line;
  logic [27:0]     pick_src;
  logic [27:0]     pick_dst;
  logic            cand_copier_ok;
  logic            cand_copy_live;
  logic            cand_left;
  logic            excluded;
  logic            issue_ok;
  logic            issue_now;
  logic            req_ready;
  logic            interval_hold;

  always_comb begin
    for (int c = 0; c < NUM_COPIERS; c++) begin
      can_issue[c] = (state[c] == COPIER_COPY) & ~outstanding[c] & ~cancel[c] & ~bitmap[c][next_line[c]];
    end
  end

  // The copier of an entry that a waiting host write needs issues ahead of the round robin, so the write's
  // wait lasts one line round trip per line instead of a share of the copy port. The hint is registered.
  logic                   urgent_held;
  logic [8:0]             urgent_held_index;
  logic [NUM_COPIERS-1:0] urgent_owner;

  always_ff @(posedge clk) begin
    if (rst) begin
      urgent_held <= 1'b0;
    end else begin
      urgent_held <= urgent_valid;
    end
  end

  always_ff @(posedge clk) begin
    urgent_held_index <= urgent_index;
  end

  always_comb begin
    for (int c = 0; c < NUM_COPIERS; c++) begin
      urgent_owner[c] = urgent_held & owns[c] & (entry[c] == urgent_held_index);
    end
  end

  always_comb begin
    pick_any = 1'b0;
    pick_id  = '0;
    for (int c = NUM_COPIERS - 1; c >= 0; c--) begin
      if (can_issue[c]) begin
        pick_any = 1'b1;
        pick_id  = ID_W'(c);
      end
    end
    for (int c = NUM_COPIERS - 1; c >= 0; c--) begin
      if (can_issue[c] & (ID_W'(c) >= rr_next)) begin
        pick_id = ID_W'(c);
      end
    end
    for (int c = NUM_COPIERS - 1; c >= 0; c--) begin
      if (can_issue[c] & urgent_owner[c]) begin
        pick_id = ID_W'(c);
      end
    end
  end

  always_comb begin
    pick_line = '0;
    pick_src  = '0;
    pick_dst  = '0;
    for (int c = 0; c < NUM_COPIERS; c++) begin
      if (pick_id == ID_W'(c)) begin
        pick_line = next_line[c];
        pick_src  = src[c];
        pick_dst  = dst[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= (~cand_valid | interval_hold) & pick_any & ~copy_pause;
    end
  end

  always_ff @(posedge clk) begin
    if (~cand_valid) begin
      cand_id   <= pick_id;
      cand_line <= pick_line;
      cand_src  <= pick_src;
      cand_dst  <= pick_dst;
    end
  end

  // A write in E3 marks its line at the edge it leaves, so its line is not issued. A write that
  // waits there for this copy to retire never marks, and a write still in E2 takes its decision
  // later against the copier's outstanding line; excluding either would stop the copy for good.
  assign excluded = (s3_write & ~urgent_valid & (s3_page == cand_dst) & (s3_line == cand_line)) |
                    (s4_write & (s4_page == cand_dst) & (s4_line == cand_line));

  always_comb begin
    cand_copier_ok = 1'b0;
    cand_copy_live = 1'b0;
    for (int c = 0; c < NUM_COPIERS; c++) begin
      if (cand_id == ID_W'(c)) begin
        cand_copier_ok = (state[c] == COPIER_COPY) & ~outstanding[c] & ~cancel[c] & ~bitmap[c][cand_line];
        cand_copy_live = (state[c] == COPIER_COPY) & ~cancel[c];
      end
    end
  end

  // COPY INTERVAL
  // since_transfer counts the cycles since the last copy_req transfer, that transfer's cycle counting as 0, and
  // saturates at 31, its value from reset until the first transfer. A request stays in the port register until
  // it transfers, and no line issues while one is there, so restarting the count at 1 in every cycle in which
  // copy_req_valid is high gives that count wherever it is read. With an interval N above 0 a line issues only
  // once 2N + 1 cycles have passed, and so transfers at least 2 x (N + 1) cycles after the last one, since a
  // line transfers at the earliest in the cycle after its issue. With N = 0 nothing is gated.
  logic [4:0] since_transfer;
  logic       interval_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      since_transfer <= 5'd31;
    end else if (copy_req_valid) begin
      since_transfer <= 5'd1;
    end else begin
      since_transfer <= (since_transfer == 5'd31) ? 5'd31 : since_transfer + 5'd1;
    end
  end

  // URGENT EXEMPT WINDOW
  // With CONTROL[2] set, N is taken as 0 in every cycle in which a host write waits for a retirement: the
  // registered urgent hint (the write would break an active destination), or the free list's tries spent on
  // heads in full copy-table sets (a breaking write waits for a way). Both are registered, so the window
  // opens and closes one cycle after its cause.
  logic       exempt_window;
  logic [3:0] interval_taken;

  assign exempt_window  = urgent_exempt & (urgent_held | tries_spent);
  assign interval_taken = exempt_window ? 4'd0 : copy_interval;

  assign interval_open = (interval_taken == 4'd0) | (since_transfer >= {interval_taken, 1'b1});

  // Candidates are picked every other cycle, and the interval may end in either cycle of the two. A candidate
  // picked while the interval is shut is kept, and checked in every cycle as every candidate is, so that it
  // issues in the cycle the interval ends: with a line waiting and the port ready, transfers are then exactly
  // 2 x (N + 1) cycles apart. A kept candidate that can no longer issue when the interval ends (its copy
  // cancelled or ended, its line written, or excluded by a host write) is dropped then, and the next one is
  // picked.
  assign interval_hold = cand_valid & ~interval_open;

  // A kept candidate is also checked against the copy it was picked from: cand_left is set at the end of a
  // cycle of the hold in which the candidate's copier is out of COPY or cancelled, and stays set while the
  // candidate is kept. A candidate with cand_left set does not issue, even if its copier has loaded another
  // copy by then. cand_left is set only in a cycle of the hold, so it is low in the first cycle of every
  // candidate and needs no reset.
  always_ff @(posedge clk) begin
    cand_left <= interval_hold & (cand_left | ~cand_copy_live);
  end

  assign issue_ok  = cand_copier_ok & ~cand_left & ~copy_pause & interval_open & ~excluded & ~copy_req_valid;
  assign issue_now = cand_valid & issue_ok & req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      rr_next <= '0;
    end else if (issue_now) begin
      rr_next <= (cand_id == ID_W'(NUM_COPIERS - 1)) ? '0 : cand_id + ID_W'(1);
    end
  end

  logic [REQ_W-1:0] req_out;

  sce_skid #(
    .WIDTH (REQ_W)
  ) u_copy_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (cand_valid & issue_ok),
    .in_ready  (req_ready),
    .in_data   ({cand_src, cand_dst, cand_line, cand_id}),
    .out_valid (copy_req_valid),
    .out_ready (copy_req_ready),
    .out_data  (req_out)
  );

  assign {copy_req_src_page, copy_req_dst_page, copy_req_line, copy_req_id} = req_out;

  // RELEASE OF CANCELLED DESTINATIONS
  // A cancelled copier releases its destination once its source decrement is taken; these releases go ahead of
  // the zero-event unit's own.
  logic            copier_release_any;
  logic [ID_W-1:0] copier_release_id;
  logic [27:0]     copier_release_page;
  logic            copier_release_done;

  always_comb begin
    copier_release_any  = 1'b0;
    copier_release_id   = '0;
    copier_release_page = '0;
    for (int c = NUM_COPIERS - 1; c >= 0; c--) begin
      if (state[c] == COPIER_RELEASE) begin
        copier_release_any  = 1'b1;
        copier_release_id   = ID_W'(c);
        copier_release_page = dst[c];
      end
    end
  end

  assign copier_release_done = copier_release_any & rel_ready;

  // COPIERS
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_COPIERS; c++) begin
      if (rst) begin
        state[c] <= COPIER_FREE;
      end else begin
        case (state[c])
          COPIER_FREE: begin
            if (assign_now & (free_id == ID_W'(c))) begin
              state[c] <= COPIER_LOAD;
            end
          end
          COPIER_LOAD: begin
            if (load_done & (load_owner == ID_W'(c))) begin
              state[c] <= COPIER_COPY;
            end
          end
          COPIER_COPY: begin
            if (((&bitmap[c]) | cancel[c]) & ~outstanding[c]) begin
              state[c] <= COPIER_RETIRE;
            end
          end
          COPIER_RETIRE: begin
            if (retire_active & retire_done & (retire_owner == ID_W'(c))) begin
              state[c] <= COPIER_DECREMENT;
            end
          end
          COPIER_DECREMENT: begin
            if (deci_taken & (decrement_id == ID_W'(c))) begin
              state[c] <= cancel[c] ? COPIER_RELEASE : COPIER_FREE;
            end
          end
          default: begin
            if (copier_release_done & (copier_release_id == ID_W'(c))) begin
              state[c] <= COPIER_FREE;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_COPIERS; c++) begin
      if (assign_now & (free_id == ID_W'(c))) begin
        entry[c] <= cand_entry;
      end
      if (load_done & (load_owner == ID_W'(c))) begin
        src[c] <= load_src;
        dst[c] <= load_dst;
      end
    end
  end

  // Marks made by host writes before the load returns are kept and merged with the loaded bitmap.
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_COPIERS; c++) begin
      if (assign_now & (free_id == ID_W'(c))) begin
        bitmap[c] <= '0;
      end else begin
        if (load_done & (load_owner == ID_W'(c))) begin
          bitmap[c] <= bitmap[c] | load_bitmap;
        end
        if (mark_valid & owns[c] & (entry[c] == mark_index)) begin
          bitmap[c][mark_line] <= 1'b1;
        end
        if (done_valid & (done_id == ID_W'(c)) & outstanding[c]) begin
          bitmap[c][out_line[c]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_COPIERS; c++) begin
      if (rst) begin
        outstanding[c] <= 1'b0;
      end else if (issue_now & (cand_id == ID_W'(c))) begin
        outstanding[c] <= 1'b1;
      end else if (done_valid & (done_id == ID_W'(c))) begin
        outstanding[c] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_COPIERS; c++) begin
      if (assign_now & (free_id == ID_W'(c))) begin
        next_line[c] <= 6'd0;
      end else if (issue_now & (cand_id == ID_W'(c))) begin
        out_line[c]  <= cand_line;
        next_line[c] <= cand_line + 6'd1;
      end else if (bitmap[c][next_line[c]]) begin
        next_line[c] <= next_line[c] + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_COPIERS; c++) begin
      if (assign_now & (free_id == ID_W'(c))) begin
        cancel[c] <= 1'b0;
      end else if ((cancel_valid & owns[c] & (entry[c] == cancel_index)) |
                   (load_done & (load_owner == ID_W'(c)) & load_cancel)) begin
        cancel[c] <= 1'b1;
      end
    end
  end

  // ZERO EVENTS
  // A page that reached zero and is the destination of an entry has that entry marked cancelled by the check
  // itself, and its copier, if one owns the entry, is told in the next cycle; the copier then releases the page
  // once the copy is retired and its source decrement taken. The unit goes on with the next event at once, so
  // the zero events never wait for the internal-operation channel, whose count banks wait for the zero events.
  assign zero_ready   = (zero_state == ZERO_IDLE);
  assign zcheck_req   = (zero_state == ZERO_CHECK);
  assign zcheck_page  = zero_held;
  assign cancel_valid = (zero_state == ZERO_CANCEL);
  assign rel_valid    = copier_release_any | (zero_state == ZERO_RELEASE);
  assign rel_page     = copier_release_any ? copier_release_page : zero_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      zero_state <= ZERO_IDLE;
    end else begin
      case (zero_state)
        ZERO_IDLE: begin
          if (zero_valid) begin
            zero_state <= ZERO_CHECK;
          end
        end
        ZERO_CHECK: begin
          if (zcheck_done) begin
            zero_state <= zcheck_hit ? ZERO_CANCEL : ZERO_RELEASE;
          end
        end
        ZERO_CANCEL: begin
          zero_state <= ZERO_IDLE;
        end
        default: begin
          if (rel_ready & ~copier_release_any) begin
            zero_state <= ZERO_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (zero_ready) begin
      zero_held <= zero_page;
    end
    if (zcheck_done) begin
      cancel_index <= zcheck_index;
    end
  end

endmodule
