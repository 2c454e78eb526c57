// Update response port: in-order update responses merged with release messages.
module sce_upd_rsp (
  input  logic        clk,
  input  logic        rst,

  // UPDATE RESPONSES
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [27:0] rsp_page,
  input  logic [13:0] rsp_count,
  input  logic [1:0]  rsp_status,

  // RELEASE MESSAGES
  input  logic        rel_valid,
  output logic        rel_ready,
  input  logic [27:0] rel_page,

  // RESPONSE PORT
  output logic        upd_rsp_valid,
  input  logic        upd_rsp_ready,
  output logic        upd_rsp_release,
  output logic [27:0] upd_rsp_page,
  output logic [13:0] upd_rsp_count,
  output logic [1:0]  upd_rsp_status,

  // ZERO EVENTS OF UPDATES
  output logic        zero_valid,
  input  logic        zero_ready,
  output logic [27:0] zero_page
);

  localparam logic [1:0] STATUS_ZERO = 2'd1;

  // MERGE
  // Responses and releases alternate when both wait. A response with status zero enters the port register only
  // while the zero-event queue has room for it, so its event can be raised when the response transfers.
  logic        out_in_valid;
  logic        out_in_ready;
  logic [44:0] out_in_data;
  logic        last_release;
  logic        take_release;
  logic        rsp_is_zero;
  logic        rsp_sendable;
  logic        zero_room;
  logic [2:0]  zero_count;
  logic [1:0]  zeros_in_port;

  assign rsp_is_zero  = rsp_status == STATUS_ZERO;
  assign zero_room    = (3'(zeros_in_port) + zero_count) < 3'd4;
  assign rsp_sendable = rsp_valid & (~rsp_is_zero | zero_room);
  assign take_release = rel_valid & (~rsp_sendable | ~last_release);

  assign out_in_valid = take_release | rsp_sendable;
  assign out_in_data  = take_release ? {1'b1, rel_page, 14'd0, 2'd0} : {1'b0, rsp_page, rsp_count, rsp_status};
  assign rel_ready    = out_in_ready & take_release;
  assign rsp_ready    = out_in_ready & ~take_release & rsp_sendable;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_release <= 1'b0;
    end else if (out_in_valid & out_in_ready) begin
      last_release <= take_release;
    end
  end

  // PORT REGISTER
  sce_skid #(
    .WIDTH (45)
  ) u_port (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (out_in_valid),
    .in_ready  (out_in_ready),
    .in_data   (out_in_data),
    .out_valid (upd_rsp_valid),
    .out_ready (upd_rsp_ready),
    .out_data  ({upd_rsp_release, upd_rsp_page, upd_rsp_count, upd_rsp_status})
  );

  // ZERO EVENT QUEUE
  logic        zero_enter;
  logic        zero_leave;
  logic        port_zero_out;
  logic [1:0]  zero_head;
  logic [1:0]  zero_tail;
  logic [27:0] zero_entry [4];

  assign zero_enter    = rsp_valid & rsp_ready & rsp_is_zero;
  assign port_zero_out = upd_rsp_valid & upd_rsp_ready & ~upd_rsp_release & (upd_rsp_status == STATUS_ZERO);
  assign zero_leave    = zero_valid & zero_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      zeros_in_port <= 2'd0;
      zero_count    <= 3'd0;
      zero_head     <= 2'd0;
      zero_tail     <= 2'd0;
    end else begin
      zeros_in_port <= zeros_in_port + 2'(zero_enter) - 2'(port_zero_out);
      zero_count    <= zero_count + 3'(port_zero_out) - 3'(zero_leave);
      if (port_zero_out) begin
        zero_tail <= zero_tail + 2'd1;
      end
      if (zero_leave) begin
        zero_head <= zero_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_zero_out) begin
      zero_entry[zero_tail] <= upd_rsp_page;
    end
  end

  assign zero_valid = (zero_count != 3'd0);
  assign zero_page  = zero_entry[zero_head];

endmodule
