// Count side: update intake, eight count banks, metadata arbiter, zero events and the update response port.
module sce_count_side (
  input  logic         clk,
  input  logic         rst,

  // UPDATE PORT
  input  logic         upd_req_valid,
  output logic         upd_req_ready,
  input  logic         upd_req_op,
  input  logic [27:0]  upd_req_page,
  input  logic [23:0]  upd_req_map,
  output logic         upd_rsp_valid,
  input  logic         upd_rsp_ready,
  output logic         upd_rsp_release,
  output logic [27:0]  upd_rsp_page,
  output logic [13:0]  upd_rsp_count,
  output logic [1:0]   upd_rsp_status,

  // METADATA PORT
  output logic         meta_req_valid,
  input  logic         meta_req_ready,
  output logic         meta_req_write,
  output logic [24:0]  meta_req_addr,
  output logic [127:0] meta_req_wdata,
  input  logic         meta_rsp_valid,
  input  logic [127:0] meta_rsp_rdata,

  // HOST WRITE COUNT CHECK
  input  logic         chk_req,
  input  logic [27:0]  chk_page,
  output logic         chk_grant,
  output logic         chk_rsp_valid,
  output logic         chk_rsp_hit,
  output logic [13:0]  chk_rsp_count,

  // INTERNAL COUNT OPERATIONS
  input  logic         int_valid,
  output logic         int_ready,
  input  logic         int_op,
  input  logic [27:0]  int_page,
  output logic         int_set1_done,

  // ZERO EVENTS
  output logic         zero_valid,
  input  logic         zero_ready,
  output logic [27:0]  zero_page,

  // RELEASE MESSAGES
  input  logic         rel_valid,
  output logic         rel_ready,
  input  logic [27:0]  rel_page,

  // UPDATE REMAP MATCH
  output logic         um_valid,
  output logic [23:0]  um_map,
  output logic [27:0]  um_page,
  input  logic         um_hit,
  input  logic [27:0]  um_new_page,
  input  logic         um_wait,
  output logic         um_spare_valid,
  output logic [23:0]  um_spare_map,

  // SWEEP
  output logic         count_sweep_done,

  // REGISTER SIDE
  output logic         err_valid,
  output logic [2:0]   err_code,
  output logic [27:0]  err_page
);

  // BANK SIGNALS
  logic [7:0]        queue_valid;
  logic [7:0]        queue_ready;
  logic [7:0]        queue_op;
  logic [7:0][27:0]  queue_page;
  logic [7:0][3:0]   queue_seq;

  logic [7:0]        done_valid;
  logic [7:0][3:0]   done_seq;
  logic [7:0][13:0]  done_count;
  logic [7:0][1:0]   done_status;

  logic [7:0]        bank_sweep_done;
  logic [7:0]        bank_int_valid;
  logic [7:0]        bank_int_ready;
  logic [7:0]        bank_set1_done;
  logic [7:0]        bank_chk_grant;
  logic [7:0]        bank_chk_req;
  logic [7:0]        bank_chk_rsp_valid;
  logic [7:0]        bank_chk_rsp_hit;
  logic [7:0][13:0]  bank_chk_rsp_count;
  logic [7:0]        bank_zero_valid;
  logic [7:0]        bank_zero_ready;
  logic [7:0][27:0]  bank_zero_page;
  logic [7:0]        bank_err_valid;
  logic [7:0][2:0]   bank_err_code;
  logic [7:0][27:0]  bank_err_page;
  logic [7:0]        bank_meta_valid;
  logic [7:0]        bank_meta_ready;
  logic [7:0]        bank_meta_write;
  logic [7:0][24:0]  bank_meta_addr;
  logic [7:0][111:0] bank_meta_wdata;
  logic [7:0]        fill_valid;
  logic [111:0]      fill_data;

  // UPDATE INTAKE
  logic        rsp_valid;
  logic        rsp_ready;
  logic [27:0] rsp_page;
  logic [13:0] rsp_count;
  logic [1:0]  rsp_status;
  logic [4:0]  rsp_waiting;

  sce_upd_intake u_intake (
    .clk            (clk),
    .rst            (rst),
    .upd_req_valid  (upd_req_valid),
    .upd_req_ready  (upd_req_ready),
    .upd_req_op     (upd_req_op),
    .upd_req_page   (upd_req_page),
    .upd_req_map    (upd_req_map),
    .um_valid       (um_valid),
    .um_map         (um_map),
    .um_page        (um_page),
    .um_hit         (um_hit),
    .um_new_page    (um_new_page),
    .um_wait        (um_wait),
    .um_spare_valid (um_spare_valid),
    .um_spare_map   (um_spare_map),
    .bank_valid     (queue_valid),
    .bank_ready     (queue_ready),
    .bank_op        (queue_op),
    .bank_page      (queue_page),
    .bank_seq       (queue_seq),
    .done_valid     (done_valid),
    .done_seq       (done_seq),
    .done_count     (done_count),
    .done_status    (done_status),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_page       (rsp_page),
    .rsp_count      (rsp_count),
    .rsp_status     (rsp_status),
    .rsp_waiting    (rsp_waiting)
  );

  // COUNT BANKS
  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign bank_int_valid[b] = int_valid & (int_page[5:3] == 3'(b));
    assign bank_chk_req[b]   = chk_req & (chk_page[5:3] == 3'(b));

    sce_count_bank #(
      .BANK (3'(b))
    ) u_bank (
      .clk           (clk),
      .rst           (rst),
      .sweep_done    (bank_sweep_done[b]),
      .upd_valid     (queue_valid[b]),
      .upd_ready     (queue_ready[b]),
      .upd_op        (queue_op[b]),
      .upd_page      (queue_page[b]),
      .upd_seq       (queue_seq[b]),
      .int_valid     (bank_int_valid[b]),
      .int_ready     (bank_int_ready[b]),
      .int_op        (int_op),
      .int_page      (int_page),
      .set1_done     (bank_set1_done[b]),
      .chk_grant     (bank_chk_grant[b]),
      .chk_req       (bank_chk_req[b]),
      .chk_page      (chk_page),
      .chk_rsp_valid (bank_chk_rsp_valid[b]),
      .chk_rsp_hit   (bank_chk_rsp_hit[b]),
      .chk_rsp_count (bank_chk_rsp_count[b]),
      .done_valid    (done_valid[b]),
      .done_seq      (done_seq[b]),
      .done_count    (done_count[b]),
      .done_status   (done_status[b]),
      .zero_valid    (bank_zero_valid[b]),
      .zero_ready    (bank_zero_ready[b]),
      .zero_page     (bank_zero_page[b]),
      .err_valid     (bank_err_valid[b]),
      .err_code      (bank_err_code[b]),
      .err_page      (bank_err_page[b]),
      .meta_valid    (bank_meta_valid[b]),
      .meta_ready    (bank_meta_ready[b]),
      .meta_write    (bank_meta_write[b]),
      .meta_addr     (bank_meta_addr[b]),
      .meta_wdata    (bank_meta_wdata[b]),
      .fill_valid    (fill_valid[b]),
      .fill_data     (fill_data)
    );
  end

  assign count_sweep_done = &bank_sweep_done;
  assign int_ready        = bank_int_ready[int_page[5:3]];
  assign int_set1_done    = |bank_set1_done;
  assign chk_grant        = bank_chk_grant[chk_page[5:3]];

  // CHECK RESPONSE
  // At most one bank answers in a cycle because the host requests at most one check per cycle.
  always_comb begin
    chk_rsp_valid = 1'b0;
    chk_rsp_hit   = 1'b0;
    chk_rsp_count = 14'd0;
    for (int b = 0; b < 8; b++) begin
      if (bank_chk_rsp_valid[b]) begin
        chk_rsp_valid = 1'b1;
        chk_rsp_hit   = bank_chk_rsp_hit[b];
        chk_rsp_count = bank_chk_rsp_count[b];
      end
    end
  end

  // ERROR EVENTS
  // Errors of several banks in one cycle report the lowest bank; only the first error is captured.
  always_ff @(posedge clk) begin
    if (rst) begin
      err_valid <= 1'b0;
    end else begin
      err_valid <= |bank_err_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 7; b >= 0; b--) begin
      if (bank_err_valid[b]) begin
        err_code <= bank_err_code[b];
        err_page <= bank_err_page[b];
      end
    end
  end

  // METADATA ARBITER
  sce_meta_arb u_meta_arb (
    .clk            (clk),
    .rst            (rst),
    .bank_valid     (bank_meta_valid),
    .bank_ready     (bank_meta_ready),
    .bank_write     (bank_meta_write),
    .bank_addr      (bank_meta_addr),
    .bank_wdata     (bank_meta_wdata),
    .fill_valid     (fill_valid),
    .fill_data      (fill_data),
    .meta_req_valid (meta_req_valid),
    .meta_req_ready (meta_req_ready),
    .meta_req_write (meta_req_write),
    .meta_req_addr  (meta_req_addr),
    .meta_req_wdata (meta_req_wdata),
    .meta_rsp_valid (meta_rsp_valid),
    .meta_rsp_rdata (meta_rsp_rdata),
    .sweep_done     (count_sweep_done)
  );

  // RESPONSE PORT AND ZERO EVENTS
  logic        update_zero_valid;
  logic        update_zero_ready;
  logic [27:0] update_zero_page;

  sce_upd_rsp u_upd_rsp (
    .clk             (clk),
    .rst             (rst),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_page        (rsp_page),
    .rsp_count       (rsp_count),
    .rsp_status      (rsp_status),
    .rel_valid       (rel_valid),
    .rel_ready       (rel_ready),
    .rel_page        (rel_page),
    .upd_rsp_valid   (upd_rsp_valid),
    .upd_rsp_ready   (upd_rsp_ready),
    .upd_rsp_release (upd_rsp_release),
    .upd_rsp_page    (upd_rsp_page),
    .upd_rsp_count   (upd_rsp_count),
    .upd_rsp_status  (upd_rsp_status),
    .zero_valid      (update_zero_valid),
    .zero_ready      (update_zero_ready),
    .zero_page       (update_zero_page)
  );

  sce_zero_merge u_zero_merge (
    .clk          (clk),
    .rst          (rst),
    .update_valid (update_zero_valid),
    .update_ready (update_zero_ready),
    .update_page  (update_zero_page),
    .bank_valid   (bank_zero_valid),
    .bank_ready   (bank_zero_ready),
    .bank_page    (bank_zero_page),
    .rsp_waiting  (rsp_waiting),
    .rsp_leave    (rsp_valid & rsp_ready),
    .zero_valid   (zero_valid),
    .zero_ready   (zero_ready),
    .zero_page    (zero_page)
  );

endmodule
