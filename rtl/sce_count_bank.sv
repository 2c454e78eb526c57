// Count-cache bank: 256 direct-mapped count lines with atomic read-modify-write and a blocking miss.
module sce_count_bank #(
  parameter logic [2:0] BANK = 3'd0
) (
  input  logic         clk,
  input  logic         rst,

  // SWEEP
  output logic         sweep_done,

  // UPDATE QUEUE
  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic         upd_op,
  input  logic [27:0]  upd_page,
  input  logic [3:0]   upd_seq,

  // INTERNAL OPERATIONS
  input  logic         int_valid,
  output logic         int_ready,
  input  logic         int_op,
  input  logic [27:0]  int_page,
  output logic         set1_done,

  // HOST CHECK
  output logic         chk_grant,
  input  logic         chk_req,
  input  logic [27:0]  chk_page,
  output logic         chk_rsp_valid,
  output logic         chk_rsp_hit,
  output logic [13:0]  chk_rsp_count,

  // COMPLETION
  output logic         done_valid,
  output logic [3:0]   done_seq,
  output logic [13:0]  done_count,
  output logic [1:0]   done_status,

  // ZERO EVENTS
  output logic         zero_valid,
  input  logic         zero_ready,
  output logic [27:0]  zero_page,

  // ERRORS
  output logic         err_valid,
  output logic [2:0]   err_code,
  output logic [27:0]  err_page,

  // METADATA
  output logic         meta_valid,
  input  logic         meta_ready,
  output logic         meta_write,
  output logic [24:0]  meta_addr,
  output logic [111:0] meta_wdata,
  input  logic         fill_valid,
  input  logic [111:0] fill_data
);

  localparam logic [1:0] OP_INC  = 2'd0;
  localparam logic [1:0] OP_DEC  = 2'd1;
  localparam logic [1:0] OP_SET1 = 2'd2;
  localparam logic [1:0] OP_DECI = 2'd3;

  localparam logic [1:0] STATUS_OK        = 2'd0;
  localparam logic [1:0] STATUS_ZERO      = 2'd1;
  localparam logic [1:0] STATUS_SATURATED = 2'd2;
  localparam logic [1:0] STATUS_UNDERFLOW = 2'd3;

  localparam logic [2:0] ERROR_SATURATION = 3'd1;
  localparam logic [2:0] ERROR_UNDERFLOW  = 3'd2;

  localparam logic [13:0] COUNT_MAX = 14'h3fff;

  typedef enum logic [2:0] {
    MISS_IDLE,
    MISS_SQUASH,
    MISS_VICTIM,
    MISS_WRITEBACK,
    MISS_FILL_REQUEST,
    MISS_FILL_WAIT
  } miss_state_t;

  // LINE FORMAT
  // Bits 63:0 go to macro 0 and bits 127:64 to macro 1.
  typedef struct packed {
    logic            dirty;
    logic            valid;
    logic [5:0]      tag_high;
    logic [3:0][13:0] counts_high;
    logic [7:0]      tag_low;
    logic [3:0][13:0] counts_low;
  } count_line_t;

  // STATE
  logic         sweep_busy;
  logic [7:0]   sweep_index;

  logic         head_valid;
  logic         head_ready;
  logic [32:0]  head_data;

  logic         int_slot_valid;
  logic [1:0]   int_slot_op;
  logic [27:0]  int_slot_page;

  logic [2:0]   replay_valid;
  logic [1:0]   replay_op [3];
  logic [27:0]  replay_page [3];
  logic [3:0]   replay_seq [3];

  logic         s_valid;
  logic         s_check;
  logic [1:0]   s_op;
  logic [27:0]  s_page;
  logic [3:0]   s_seq;
  logic         s_read;
  logic         s_replay;

  logic         r_valid;
  logic [1:0]   r_op;
  logic [27:0]  r_page;
  logic [3:0]   r_seq;
  logic         r_replay;
  logic         r_in_c;                           // line held by the modify register
  logic         r_in_w;                           // line held by the write buffer
  count_line_t  r_data;                           // SRAM output registered before the modify stage

  logic         c_valid;                          // modify-stage register
  logic [7:0]   c_index;
  count_line_t  c_line;
  logic         c_pending;

  logic         w_valid;                          // one-line write buffer
  logic [7:0]   w_index;
  count_line_t  w_line;
  logic         w_pending;

  miss_state_t  miss_state;
  logic [27:0]  miss_page;
  logic         miss_has_op;
  logic [1:0]   miss_op;
  logic [3:0]   miss_seq;

  logic         chk_filled;                       // the last fill was a check's, and no check has hit since
  logic         chk_lost;                         // an operation's miss replaced a check's fill before a hit
  logic         chk_first;                        // checks go first on the index of the last fill

  // MEMORIES
  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  count_line_t  sram_wdata;
  count_line_t  sram_rdata;

  sce_sram_256x64 u_sram_low (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata[63:0]),
    .rdata (sram_rdata[63:0])
  );

  sce_sram_256x64 u_sram_high (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata[127:64]),
    .rdata (sram_rdata[127:64])
  );

  // UPDATE QUEUE HEAD
  sce_skid #(
    .WIDTH (33)
  ) u_head (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (upd_valid),
    .in_ready  (upd_ready),
    .in_data   ({upd_op, upd_seq, upd_page}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head_data)
  );

  // MODIFY STAGE
  logic         squash;
  logic         r_fire;
  logic [7:0]   r_index;
  count_line_t  mod_source;
  logic [7:0][13:0] mod_counts;
  logic [7:0][13:0] mod_new_counts;
  logic         mod_hit;
  logic [13:0]  mod_old_count;
  logic [13:0]  mod_new_count;
  logic [1:0]   mod_status;
  logic         mod_error;
  logic [2:0]   mod_error_code;
  logic         mod_changed;
  count_line_t  mod_line;
  logic         mod_apply;
  logic         mod_moves;
  logic         op_miss;

  assign squash  = (miss_state == MISS_SQUASH);
  assign r_fire  = r_valid & ~squash;
  assign r_index = r_page[13:6];

  always_comb begin
    if (r_in_c) begin
      mod_source = c_line;
    end else if (r_in_w) begin
      mod_source = w_line;
    end else begin
      mod_source = r_data;
    end
  end

  assign mod_counts    = {mod_source.counts_high, mod_source.counts_low};
  assign mod_hit       = mod_source.valid & ({mod_source.tag_high, mod_source.tag_low} == r_page[27:14]);
  assign mod_old_count = mod_counts[r_page[2:0]];

  always_comb begin
    mod_new_count  = mod_old_count;
    mod_status     = STATUS_OK;
    mod_error      = 1'b0;
    mod_error_code = ERROR_SATURATION;
    case (r_op)
      OP_INC: begin
        if (mod_old_count == COUNT_MAX) begin
          mod_status = STATUS_SATURATED;
          mod_error  = 1'b1;
        end else begin
          mod_new_count = mod_old_count + 14'd1;
        end
      end
      OP_SET1: begin
        mod_new_count = 14'd1;
      end
      OP_DEC, OP_DECI: begin
        if (mod_old_count == 14'd0) begin
          mod_status     = STATUS_UNDERFLOW;
          mod_error      = 1'b1;
          mod_error_code = ERROR_UNDERFLOW;
        end else begin
          mod_new_count = mod_old_count - 14'd1;
          if (mod_old_count == 14'd1) begin
            mod_status = STATUS_ZERO;
          end
        end
      end
    endcase
  end

  assign mod_changed = ~mod_error;
  assign mod_apply   = r_fire & mod_hit;
  assign mod_moves   = mod_apply & ~r_in_c;
  assign op_miss     = r_fire & ~mod_hit;

  always_comb begin
    mod_new_counts                 = mod_counts;
    mod_new_counts[r_page[2:0]]    = mod_new_count;
    mod_line                       = mod_source;
    mod_line.counts_high           = mod_new_counts[7:4];
    mod_line.counts_low            = mod_new_counts[3:0];
    mod_line.dirty                 = mod_source.dirty | mod_changed;
  end

  // LINE LOOKUP
  // A check reads the SRAM in its grant cycle and is answered from the SRAM output of the next cycle, after the
  // operation in the modify stage of that cycle, so it sees every operation issued before it. During a miss the
  // same multiplexer selects the victim line.
  logic         s_check_eval;
  logic [7:0]   s_index;
  logic [7:0]   lookup_index;
  logic         lookup_valid;
  logic         lookup_dirty;
  logic [13:0]  lookup_tag;
  logic [7:0][13:0] lookup_counts;
  logic         check_hit;
  logic [13:0]  check_count;
  logic         check_miss;

  assign s_check_eval = s_valid & s_check;
  assign s_index      = s_page[13:6];
  assign lookup_index = (miss_state == MISS_IDLE) ? s_index : miss_page[13:6];

  always_comb begin
    if (r_fire & (r_index == lookup_index)) begin
      lookup_valid  = mod_source.valid;
      lookup_dirty  = mod_source.dirty;
      lookup_tag    = {mod_source.tag_high, mod_source.tag_low};
      lookup_counts = mod_counts;
    end else if (c_valid & (c_index == lookup_index)) begin
      lookup_valid  = c_line.valid;
      lookup_dirty  = c_line.dirty;
      lookup_tag    = {c_line.tag_high, c_line.tag_low};
      lookup_counts = {c_line.counts_high, c_line.counts_low};
    end else if (w_valid & (w_index == lookup_index)) begin
      lookup_valid  = w_line.valid;
      lookup_dirty  = w_line.dirty;
      lookup_tag    = {w_line.tag_high, w_line.tag_low};
      lookup_counts = {w_line.counts_high, w_line.counts_low};
    end else begin
      lookup_valid  = sram_rdata.valid;
      lookup_dirty  = sram_rdata.dirty;
      lookup_tag    = {sram_rdata.tag_high, sram_rdata.tag_low};
      lookup_counts = {sram_rdata.counts_high, sram_rdata.counts_low};
    end
  end

  assign check_hit = lookup_valid & (lookup_tag == s_page[27:14]);

  always_comb begin
    if (mod_apply & (r_page == s_page)) begin
      check_count = mod_new_count;
    end else begin
      check_count = lookup_counts[s_page[2:0]];
    end
  end

  assign check_miss = s_check_eval & ~check_hit & ~squash & ~op_miss & (miss_state == MISS_IDLE);

  // ISSUE PREDICTION
  // Lines held by the modify register and the write buffer when a new operation reaches the modify stage, after
  // the operations now in the modify and read stages have moved them.
  logic         s_op_valid;
  logic         after_r_c_valid;
  logic [7:0]   after_r_c_index;
  logic         after_r_w_valid;
  logic [7:0]   after_r_w_index;
  logic         s_in_c;
  logic         s_in_w;
  logic         s_moves_buffer;
  logic         s_evicts;
  logic         after_s_c_valid;
  logic [7:0]   after_s_c_index;
  logic         after_s_w_valid;
  logic [7:0]   after_s_w_index;
  logic         evict_now;

  assign s_op_valid = s_valid & ~s_check & ~squash;

  always_comb begin
    after_r_c_valid = c_valid;
    after_r_c_index = c_index;
    after_r_w_valid = w_valid;
    after_r_w_index = w_index;
    if (r_fire & ~r_in_c) begin
      after_r_c_valid = 1'b1;
      after_r_c_index = r_index;
      after_r_w_valid = c_valid;
      after_r_w_index = c_index;
    end
  end

  // The buffer selects of the modify stage are registered from this prediction to keep the index compare out of
  // the count update loop.
  assign s_in_c         = after_r_c_valid & (s_index == after_r_c_index);
  assign s_in_w         = ~s_in_c & after_r_w_valid & (s_index == after_r_w_index);
  assign s_moves_buffer = s_op_valid & ~s_in_c;
  assign s_evicts       = s_moves_buffer & ~s_in_w & after_r_w_valid;

  always_comb begin
    after_s_c_valid = after_r_c_valid;
    after_s_c_index = after_r_c_index;
    after_s_w_valid = after_r_w_valid;
    after_s_w_index = after_r_w_index;
    if (s_moves_buffer) begin
      after_s_c_valid = 1'b1;
      after_s_c_index = s_index;
      after_s_w_valid = after_r_c_valid;
      after_s_w_index = after_r_c_index;
    end
  end

  // The buffer writes its line in the cycle the modify stage replaces it, so no read may take the port then.
  assign evict_now = r_fire & ~r_in_c & ~r_in_w & w_valid & w_pending;

  // ISSUE SELECTION
  // Order: replayed operations, internal operation, host check, update. While chk_first holds, a check goes ahead
  // of a replayed operation on the index of the last fill.
  logic         blocked;
  logic         replay_any;
  logic         replay_busy;
  logic [1:0]   replay_select;
  logic         deci_busy;
  logic         int_issuable;
  logic         chk_take;
  logic         cand_first;
  logic         cand_valid;
  logic         cand_replay;
  logic         cand_int;
  logic [1:0]   cand_op;
  logic [27:0]  cand_page;
  logic [3:0]   cand_seq;
  logic [7:0]   cand_index;
  logic         cand_resident;
  logic         cand_hazard;
  logic         op_issue;
  logic         op_read;
  logic         idle_write;

  assign blocked    = sweep_busy | (miss_state != MISS_IDLE);
  assign replay_any  = |replay_valid;
  assign replay_busy = (s_valid & s_replay) | (r_valid & r_replay);

  always_comb begin
    if (replay_valid[0]) begin
      replay_select = 2'd0;
    end else if (replay_valid[1]) begin
      replay_select = 2'd1;
    end else begin
      replay_select = 2'd2;
    end
  end

  assign deci_busy = (s_valid & ~s_check & (s_op == OP_DECI)) | (r_valid & (r_op == OP_DECI));

  assign int_issuable = int_slot_valid & ~((int_slot_op == OP_DECI) & (zero_valid | deci_busy));
  assign chk_grant    = ~blocked & ~evict_now & ~int_issuable & (~replay_any | (chk_first & cand_first));
  assign chk_take     = chk_req & chk_grant;

  always_comb begin
    cand_valid  = 1'b0;
    cand_replay = 1'b0;
    cand_int    = 1'b0;
    cand_op     = {1'b0, head_data[32]};
    cand_page   = head_data[27:0];
    cand_seq    = head_data[31:28];
    if (replay_any) begin
      cand_valid  = ~replay_busy & ~chk_take;
      cand_replay = 1'b1;
      cand_op     = replay_op[replay_select];
      cand_page   = replay_page[replay_select];
      cand_seq    = replay_seq[replay_select];
    end else if (int_issuable) begin
      cand_valid = 1'b1;
      cand_int   = 1'b1;
      cand_op    = int_slot_op;
      cand_page  = int_slot_page;
    end else if (~chk_take) begin
      cand_valid = head_valid;
    end
  end

  assign cand_index    = cand_page[13:6];
  assign cand_first    = (cand_index == miss_page[13:6]);
  assign cand_resident = (after_s_c_valid & (cand_index == after_s_c_index))
                       | (after_s_w_valid & (cand_index == after_s_w_index));
  assign cand_hazard   = evict_now | (s_evicts & (cand_index == after_r_w_index));

  assign op_issue   = ~blocked & cand_valid & (cand_resident | ~cand_hazard);
  assign op_read    = op_issue & ~cand_resident;
  assign head_ready = op_issue & ~cand_replay & ~cand_int;
  assign idle_write = ~blocked & ~chk_take & ~op_read & ~evict_now & w_valid & w_pending;

  // SRAM PORT
  always_comb begin
    sram_ce    = 1'b0;
    sram_we    = 1'b0;
    sram_addr  = cand_index;
    sram_wdata = w_line;
    if (sweep_busy) begin
      sram_ce    = 1'b1;
      sram_we    = 1'b1;
      sram_addr  = sweep_index;
      sram_wdata = '0;
    end else if (miss_state == MISS_SQUASH) begin
      sram_ce   = 1'b1;
      sram_addr = miss_page[13:6];
    end else if ((miss_state == MISS_FILL_WAIT) & fill_valid) begin
      sram_ce    = 1'b1;
      sram_we    = 1'b1;
      sram_addr  = miss_page[13:6];
      sram_wdata             = '0;
      sram_wdata.valid       = 1'b1;
      sram_wdata.tag_high    = miss_page[27:22];
      sram_wdata.tag_low     = miss_page[21:14];
      sram_wdata.counts_high = fill_data[111:56];
      sram_wdata.counts_low  = fill_data[55:0];
    end else if (evict_now | idle_write) begin
      sram_ce   = 1'b1;
      sram_we   = 1'b1;
      sram_addr = w_index;
    end else if (chk_take) begin
      sram_ce   = 1'b1;
      sram_addr = chk_page[13:6];
    end else if (op_read) begin
      sram_ce = 1'b1;
    end
  end

  // SWEEP
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_busy  <= 1'b1;
      sweep_index <= 8'd0;
    end else if (sweep_busy) begin
      sweep_index <= sweep_index + 8'd1;
      if (sweep_index == 8'd255) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  assign sweep_done = ~sweep_busy;

  // INTERNAL OPERATION SLOT
  assign int_ready = ~int_slot_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      int_slot_valid <= 1'b0;
    end else if (int_valid & int_ready) begin
      int_slot_valid <= 1'b1;
    end else if (op_issue & cand_int) begin
      int_slot_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (int_valid & int_ready) begin
      int_slot_op   <= {1'b1, int_op};
      int_slot_page <= int_page;
    end
  end

  // READ STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= op_issue | chk_take;
    end
  end

  always_ff @(posedge clk) begin
    s_check <= chk_take;
    s_op    <= cand_op;
    s_page  <= chk_take ? chk_page : cand_page;
    s_seq   <= cand_seq;
    s_read   <= chk_take | op_read;
    s_replay <= cand_replay;
  end

  // MODIFY STAGE REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= s_op_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s_op_valid) begin
      r_op     <= s_op;
      r_page   <= s_page;
      r_seq    <= s_seq;
      r_replay <= s_replay;
      r_in_c   <= s_in_c;
      r_in_w   <= s_in_w;
    end
    if (s_op_valid & s_read) begin
      r_data <= sram_rdata;
    end
  end

  // MODIFY REGISTER AND WRITE BUFFER
  logic install;
  logic buffer_written;

  assign install        = (miss_state == MISS_FILL_WAIT) & fill_valid;
  assign buffer_written = evict_now | idle_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid   <= 1'b0;
      c_pending <= 1'b0;
      w_valid   <= 1'b0;
      w_pending <= 1'b0;
    end else if (install) begin
      if (c_index == miss_page[13:6]) begin
        c_valid <= 1'b0;
      end
      if (w_index == miss_page[13:6]) begin
        w_valid <= 1'b0;
      end
    end else if (mod_apply) begin
      c_valid <= 1'b1;
      if (r_in_c) begin
        c_pending <= c_pending | mod_changed;
        if (buffer_written) begin
          w_pending <= 1'b0;
        end
      end else begin
        c_pending <= mod_changed | (r_in_w & w_pending);
        w_valid   <= c_valid;
        w_pending <= c_pending;
      end
    end else if (buffer_written) begin
      w_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mod_apply) begin
      c_index <= r_index;
      c_line  <= mod_line;
    end
    if (mod_moves) begin
      w_index <= c_index;
      w_line  <= c_line;
    end
  end

  // REPLAY
  // A miss squashes the operations behind it. They are kept in issue order, the missing one first, and replayed
  // one at a time after the fill; a slot is freed when its operation commits, so a replayed operation that misses
  // again keeps its place.
  always_ff @(posedge clk) begin
    if (rst) begin
      replay_valid <= 3'b000;
    end else if (squash & ~replay_any) begin
      replay_valid <= {s_valid & ~s_check, r_valid, miss_has_op};
    end else if (mod_apply & r_replay) begin
      replay_valid[replay_select] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (squash & ~replay_any) begin
      replay_op[0]   <= miss_op;
      replay_page[0] <= miss_page;
      replay_seq[0]  <= miss_seq;
      replay_op[1]   <= r_op;
      replay_page[1] <= r_page;
      replay_seq[1]  <= r_seq;
      replay_op[2]   <= s_op;
      replay_page[2] <= s_page;
      replay_seq[2]  <= s_seq;
    end
  end

  // MISS HANDLING
  // The victim is the lookup result for the miss index: the modify register, the write buffer, or the SRAM word
  // read in the squash cycle, which no later read replaces before the write-back is taken.
  logic victim_dirty;

  assign victim_dirty = lookup_valid & lookup_dirty;
  assign meta_wdata   = lookup_counts;

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_state <= MISS_IDLE;
      meta_valid <= 1'b0;
    end else begin
      case (miss_state)
        MISS_IDLE: begin
          if (op_miss | check_miss) begin
            miss_state <= MISS_SQUASH;
          end
        end
        MISS_SQUASH: begin
          miss_state <= MISS_VICTIM;
        end
        MISS_VICTIM: begin
          meta_valid <= 1'b1;
          if (victim_dirty) begin
            miss_state <= MISS_WRITEBACK;
          end else begin
            miss_state <= MISS_FILL_REQUEST;
          end
        end
        MISS_WRITEBACK: begin
          if (meta_ready) begin
            miss_state <= MISS_FILL_REQUEST;
          end
        end
        MISS_FILL_REQUEST: begin
          if (meta_ready) begin
            meta_valid <= 1'b0;
            miss_state <= MISS_FILL_WAIT;
          end
        end
        default: begin
          if (fill_valid) begin
            miss_state <= MISS_IDLE;
          end
        end
      endcase
    end
  end

  // LOST FILLS OF CHECKS
  // A check that misses is answered as a miss and retried from E3; it is not replayed here. When an operation's
  // miss replaces the line filled for a check before any check hits, the next check that misses sets chk_first:
  // after its fill, until a check is granted, checks go ahead of replayed operations on the fill's index, so that
  // the retried check reads its own line. A miss of an operation clears chk_first, and that operation's replay
  // goes first.
  logic chk_served;

  assign chk_served = s_check_eval & check_hit & ~squash;

  always_ff @(posedge clk) begin
    if (rst) begin
      chk_filled <= 1'b0;
      chk_lost   <= 1'b0;
      chk_first  <= 1'b0;
    end else if ((miss_state == MISS_IDLE) & op_miss) begin
      chk_filled <= 1'b0;
      chk_lost   <= (chk_lost | chk_filled) & ~chk_served;
      chk_first  <= 1'b0;
    end else if ((miss_state == MISS_IDLE) & check_miss) begin
      chk_filled <= 1'b1;
      chk_lost   <= 1'b0;
      chk_first  <= chk_lost;
    end else begin
      if (chk_served) begin
        chk_filled <= 1'b0;
        chk_lost   <= 1'b0;
      end
      if (chk_take) begin
        chk_first <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_has_op <= 1'b0;
    end else if (miss_state == MISS_IDLE) begin
      miss_has_op <= op_miss;
    end
  end

  always_ff @(posedge clk) begin
    if ((miss_state == MISS_IDLE) & (op_miss | check_miss)) begin
      miss_page <= op_miss ? r_page : s_page;
      miss_op   <= r_op;
      miss_seq  <= r_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_state == MISS_VICTIM) begin
      if (victim_dirty) begin
        meta_write <= 1'b1;
        meta_addr  <= {lookup_tag, miss_page[13:6], BANK};
      end else begin
        meta_write <= 1'b0;
        meta_addr  <= {miss_page[27:6], BANK};
      end
    end else if ((miss_state == MISS_WRITEBACK) & meta_ready) begin
      meta_write <= 1'b0;
      meta_addr  <= {miss_page[27:6], BANK};
    end
  end

  // RESULTS
  always_ff @(posedge clk) begin
    if (rst) begin
      chk_rsp_valid <= 1'b0;
      chk_rsp_hit   <= 1'b0;
    end else begin
      chk_rsp_valid <= s_check_eval;
      chk_rsp_hit   <= s_check_eval & check_hit & ~squash;
    end
  end

  always_ff @(posedge clk) begin
    if (s_check_eval) begin
      chk_rsp_count <= check_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
      set1_done  <= 1'b0;
      err_valid  <= 1'b0;
    end else begin
      done_valid <= mod_apply & ~r_op[1];
      set1_done  <= mod_apply & (r_op == OP_SET1);
      err_valid  <= mod_apply & mod_error;
    end
  end

  always_ff @(posedge clk) begin
    if (mod_apply) begin
      done_seq    <= r_seq;
      done_count  <= mod_new_count;
      done_status <= mod_status;
      err_code    <= mod_error_code;
      err_page    <= r_page;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      zero_valid <= 1'b0;
    end else if (mod_apply & (r_op == OP_DECI) & (mod_status == STATUS_ZERO)) begin
      zero_valid <= 1'b1;
    end else if (zero_ready) begin
      zero_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mod_apply & (r_op == OP_DECI) & (mod_status == STATUS_ZERO)) begin
      zero_page <= r_page;
    end
  end

endmodule
