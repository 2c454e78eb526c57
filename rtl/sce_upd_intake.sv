// Count-update intake: input register, pending-remap match, per-bank queues and in-order completion.
module sce_upd_intake (
  input  logic            clk,
  input  logic            rst,

  // UPDATE PORT
  input  logic            upd_req_valid,
  output logic            upd_req_ready,
  input  logic            upd_req_op,
  input  logic [27:0]     upd_req_page,
  input  logic [23:0]     upd_req_map,

  // PENDING-REMAP MATCH
  output logic            um_valid,
  output logic [23:0]     um_map,
  output logic [27:0]     um_page,
  input  logic            um_hit,
  input  logic [27:0]     um_new_page,
  input  logic            um_wait,
  output logic            um_spare_valid,
  output logic [23:0]     um_spare_map,

  // BANK QUEUES
  output logic [7:0]      bank_valid,
  input  logic [7:0]      bank_ready,
  output logic [7:0]      bank_op,
  output logic [7:0][27:0] bank_page,
  output logic [7:0][3:0] bank_seq,

  // COMPLETIONS
  input  logic [7:0]      done_valid,
  input  logic [7:0][3:0] done_seq,
  input  logic [7:0][13:0] done_count,
  input  logic [7:0][1:0] done_status,

  // RESPONSES IN UPDATE ORDER
  output logic            rsp_valid,
  input  logic            rsp_ready,
  output logic [27:0]     rsp_page,
  output logic [13:0]     rsp_count,
  output logic [1:0]      rsp_status,
  output logic [4:0]      rsp_waiting
);

  // INPUT REGISTER
  logic        in_valid;
  logic        in_ready;
  logic [52:0] in_data;

  sce_skid #(
    .WIDTH (53)
  ) u_input (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (upd_req_valid),
    .in_ready  (upd_req_ready),
    .in_data   ({upd_req_op, upd_req_map, upd_req_page}),
    .out_valid (in_valid),
    .out_ready (in_ready),
    .out_data  (in_data)
  );

  assign um_valid = in_valid;
  assign um_map   = in_data[51:28];
  assign um_page  = in_data[27:0];

  // SECOND INPUT ENTRY
  // The host side frees an acknowledged pending remap only while no update inside holds that map, so the map of
  // the input register's second entry is mirrored here.
  always_ff @(posedge clk) begin
    if (rst) begin
      um_spare_valid <= 1'b0;
    end else if (in_valid & in_ready) begin
      um_spare_valid <= 1'b0;
    end else if (upd_req_valid & upd_req_ready & in_valid) begin
      um_spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (upd_req_valid & upd_req_ready & in_valid & ~(in_valid & in_ready)) begin
      um_spare_map <= upd_req_map;
    end
  end

  // REMAP AND BANK SELECT
  logic        in_op;
  logic [27:0] in_page;
  logic [2:0]  in_bank;
  logic [1:0]  queue_count [8];
  logic [4:0]  order_count;
  logic [3:0]  order_head;
  logic [3:0]  order_tail;
  logic        accept;

  assign in_op   = in_data[52];
  assign in_page = um_hit ? um_new_page : in_data[27:0];
  assign in_bank = in_page[5:3];

  assign accept   = in_valid & ~um_wait & ~queue_count[in_bank][1] & ~order_count[4];
  assign in_ready = accept;

  // BANK QUEUES
  // Two entries here and the two-entry input register of each bank make the four-deep bank queue.
  logic        queue_head [8];
  logic        queue_tail [8];
  logic [32:0] queue_entry [8][2];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (rst) begin
        queue_head[b]  <= 1'b0;
        queue_tail[b]  <= 1'b0;
        queue_count[b] <= 2'd0;
      end else begin
        if (accept & (in_bank == 3'(b))) begin
          queue_tail[b] <= ~queue_tail[b];
        end
        if (bank_valid[b] & bank_ready[b]) begin
          queue_head[b] <= ~queue_head[b];
        end
        queue_count[b] <= queue_count[b] + 2'(accept & (in_bank == 3'(b))) - 2'(bank_valid[b] & bank_ready[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      queue_entry[in_bank][queue_tail[in_bank]] <= {in_op, order_tail, in_page};
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_valid[b] = (queue_count[b] != 2'd0);
      bank_op[b]    = queue_entry[b][queue_head[b]][32];
      bank_seq[b]   = queue_entry[b][queue_head[b]][31:28];
      bank_page[b]  = queue_entry[b][queue_head[b]][27:0];
    end
  end

  // COMPLETION QUEUE
  // Each accepted update takes the next sequence number; banks write their results by sequence number and the
  // head leaves only when its own result is present, so responses keep update order.
  logic [15:0] order_done;
  logic [27:0] order_page [16];
  logic [13:0] order_count_value [16];
  logic [1:0]  order_status [16];
  logic        release_head;

  assign release_head = rsp_valid & rsp_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      order_head  <= 4'd0;
      order_tail  <= 4'd0;
      order_count <= 5'd0;
    end else begin
      if (accept) begin
        order_tail <= order_tail + 4'd1;
      end
      if (release_head) begin
        order_head <= order_head + 4'd1;
      end
      order_count <= order_count + 5'(accept) - 5'(release_head);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      order_page[order_tail] <= in_page;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (rst) begin
        order_done[e] <= 1'b0;
      end else begin
        for (int b = 0; b < 8; b++) begin
          if (done_valid[b] & (done_seq[b] == 4'(e))) begin
            order_done[e] <= 1'b1;
          end
        end
        if (release_head & (order_head == 4'(e))) begin
          order_done[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      for (int b = 0; b < 8; b++) begin
        if (done_valid[b] & (done_seq[b] == 4'(e))) begin
          order_count_value[e] <= done_count[b];
          order_status[e]      <= done_status[b];
        end
      end
    end
  end

  assign rsp_valid  = order_done[order_head];
  assign rsp_page   = order_page[order_head];
  assign rsp_count  = order_count_value[order_head];
  assign rsp_status = order_status[order_head];
  assign rsp_waiting = order_count;

endmodule
