// Copy-on-write break of a shared page on a host write.
module sce_break (
  input  logic        clk,
  input  logic        rst,

  // PENDING-REMAP MATCH PORTS
  input  logic [23:0] match_map,
  input  logic [27:0] match_page,
  output logic        match_hit,
  output logic [27:0] match_new_page,
  input  logic [23:0] um_match_map,
  input  logic [27:0] um_match_page,
  output logic        um_match_hit,
  output logic [27:0] um_match_new_page,
  input  logic [3:0]        hold_valid,
  input  logic [3:0][23:0]  hold_map,
  output logic        break_busy,
  output logic        break_remap_pending,
  output logic [23:0] break_busy_map,

  // BREAK DECISION
  output logic        break_ready,
  output logic [27:0] break_page,
  input  logic        break_fire,
  input  logic [23:0] break_map,
  input  logic [27:0] break_src,
  input  logic [5:0]  break_line,

  // COPY TABLE OPERATIONS
  output logic        install_req,
  output logic [27:0] install_dst,
  output logic [27:0] install_src,
  output logic [5:0]  install_line,
  input  logic        install_done,
  input  logic [8:0]  install_index,
  output logic        precheck_req,
  output logic [27:0] precheck_page,
  input  logic        precheck_done,
  input  logic        precheck_present,
  input  logic        precheck_free,
  input  logic        retire_done,
  output logic        tries_spent,

  // BREAKING WRITE TRANSFERRED AND ENTRY ELIGIBLE
  input  logic        break_transferred,
  output logic        pending_set_valid,
  output logic [8:0]  pending_set_index,

  // INTERNAL COUNT OPERATIONS (CHANNEL B)
  output logic        int_valid,
  input  logic        int_ready,
  output logic        int_op,
  output logic [27:0] int_page,
  input  logic        int_set1_done,
  input  logic        deci_req,
  input  logic [27:0] deci_page,
  output logic        deci_taken,

  // REMAP PORT
  output logic        remap_valid,
  input  logic        remap_ready,
  output logic [23:0] remap_map,
  output logic [27:0] remap_old_page,
  output logic [27:0] remap_new_page,
  input  logic        remap_ack_valid,
  input  logic [23:0] remap_ack_map,

  // FREE_PUSH AND STATUS
  input  logic        push_valid,
  output logic        push_ready,
  input  logic [27:0] push_page,
  output logic [8:0]  free_count,
  output logic        err_valid,
  output logic [2:0]  err_code,
  output logic [27:0] err_page
);

  localparam logic INT_SET1 = 1'b0;
  localparam logic INT_DECI = 1'b1;
  localparam int   REMAP_W  = 24 + 28 + 28;

  logic        table_full;
  logic        head_ready;

  // BREAK IN PROGRESS
  logic        active;
  logic [23:0] active_map;
  logic [27:0] active_src;
  logic [27:0] active_new;
  logic [5:0]  active_line;
  logic        installed;
  logic [8:0]  entry_index;
  logic        set1_sent;
  logic        set1_done;
  logic        transferred;
  logic        remap_sent;
  logic        remap_left;
  logic        remap_leave;
  logic        pending_sent;

  logic        set1_want;
  logic        int_load;
  logic        remap_push;
  logic        remap_take;
  logic        remap_take_ready;
  logic [REMAP_W-1:0] remap_out;

  // PENDING-REMAP TABLE
  sce_remap_table u_remap_table (
    .clk             (clk),
    .rst             (rst),
    .alloc_valid     (break_fire),
    .alloc_map       (break_map),
    .alloc_old       (break_src),
    .alloc_new       (break_page),
    .full            (table_full),
    .host_map        (match_map),
    .host_page       (match_page),
    .host_hit        (match_hit),
    .host_new_page   (match_new_page),
    .update_map      (um_match_map),
    .update_page     (um_match_page),
    .update_hit      (um_match_hit),
    .update_new_page (um_match_new_page),
    .ack_valid       (remap_ack_valid),
    .ack_map         (remap_ack_map),
    .hold_valid      (hold_valid),
    .hold_map        (hold_map)
  );

  // FREE-PAGE LIST
  sce_free_list u_free_list (
    .clk              (clk),
    .rst              (rst),
    .push_valid       (push_valid),
    .push_ready       (push_ready),
    .push_page        (push_page),
    .head_ready       (head_ready),
    .head_page        (break_page),
    .head_take        (break_fire),
    .precheck_req     (precheck_req),
    .precheck_page    (precheck_page),
    .precheck_done    (precheck_done),
    .precheck_present (precheck_present),
    .precheck_free    (precheck_free),
    .retire_done      (retire_done),
    .tries_spent      (tries_spent),
    .free_count       (free_count),
    .err_valid        (err_valid),
    .err_code         (err_code),
    .err_page         (err_page)
  );

  // One break at a time, so at most one SET1 is outstanding. A break ends only when its remap has
  // left the port, so the port register then holds this break's remap alone, and an update of the
  // map waits until the mapping unit has seen the remap.
  assign break_ready         = ~active & head_ready & ~table_full;
  assign break_busy          = active & ~(installed & set1_done);
  assign break_remap_pending = active & ~remap_left;
  assign break_busy_map      = active_map;
  assign remap_leave         = remap_sent & remap_valid & remap_ready;

  // BREAK STEPS
  assign install_req  = active & ~installed;
  assign install_dst  = active_new;
  assign install_src  = active_src;
  assign install_line = active_line;

  assign set1_want  = active & ~set1_sent;
  assign remap_push = active & installed & set1_done & ~remap_sent;

  assign pending_set_valid = active & installed & transferred & ~pending_sent;
  assign pending_set_index = entry_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (break_fire) begin
      active <= 1'b1;
    end else if ((remap_left | remap_leave) & (pending_sent | pending_set_valid)) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (break_fire) begin
      active_map  <= break_map;
      active_src  <= break_src;
      active_new  <= break_page;
      active_line <= break_line;
    end
  end

  always_ff @(posedge clk) begin
    if (install_done) begin
      entry_index <= install_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | break_fire) begin
      installed    <= 1'b0;
      set1_sent    <= 1'b0;
      set1_done    <= 1'b0;
      transferred  <= 1'b0;
      remap_sent   <= 1'b0;
      remap_left   <= 1'b0;
      pending_sent <= 1'b0;
    end else begin
      if (install_done) begin
        installed <= 1'b1;
      end
      if (int_load & set1_want) begin
        set1_sent <= 1'b1;
      end
      if (int_set1_done) begin
        set1_done <= 1'b1;
      end
      if (break_transferred) begin
        transferred <= 1'b1;
      end
      if (remap_take) begin
        remap_sent <= 1'b1;
      end
      if (remap_leave) begin
        remap_left <= 1'b1;
      end
      if (pending_set_valid) begin
        pending_sent <= 1'b1;
      end
    end
  end

  // INTERNAL COUNT OPERATION REGISTER
  // SET1 goes first because a break holds the host pipeline until it is applied.
  assign int_load   = ~int_valid | int_ready;
  assign deci_taken = int_load & ~set1_want & deci_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      int_valid <= 1'b0;
    end else if (int_load) begin
      int_valid <= set1_want | deci_req;
    end
  end

  always_ff @(posedge clk) begin
    if (int_load) begin
      int_op   <= set1_want ? INT_SET1 : INT_DECI;
      int_page <= set1_want ? active_new : deci_page;
    end
  end

  // REMAP PORT REGISTER
  sce_skid #(
    .WIDTH (REMAP_W)
  ) u_remap_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (remap_push),
    .in_ready  (remap_take_ready),
    .in_data   ({active_map, active_src, active_new}),
    .out_valid (remap_valid),
    .out_ready (remap_ready),
    .out_data  (remap_out)
  );

  assign remap_take = remap_push & remap_take_ready;
  assign {remap_map, remap_old_page, remap_new_page} = remap_out;

endmodule
