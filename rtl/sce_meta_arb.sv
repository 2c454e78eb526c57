// Metadata port arbiter: write-backs and fills of the eight count banks, read data returned in request order.
module sce_meta_arb (
  input  logic             clk,
  input  logic             rst,

  // BANK REQUESTS
  input  logic [7:0]       bank_valid,
  output logic [7:0]       bank_ready,
  input  logic [7:0]       bank_write,
  input  logic [7:0][24:0] bank_addr,
  input  logic [7:0][111:0] bank_wdata,

  // FILL DATA
  output logic [7:0]       fill_valid,
  output logic [111:0]     fill_data,

  // METADATA PORT
  output logic             meta_req_valid,
  input  logic             meta_req_ready,
  output logic             meta_req_write,
  output logic [24:0]      meta_req_addr,
  output logic [127:0]     meta_req_wdata,
  input  logic             meta_rsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]     meta_rsp_rdata,      // bits 127:112 are zero in every count line
  /* verilator lint_on UNUSEDSIGNAL */

  // SWEEP
  input  logic             sweep_done           // count banks' clearing sweep done
);

  // ROUND-ROBIN GRANT
  logic [2:0]   pointer;
  logic         grant_valid;
  logic [2:0]   grant;
  logic         req_in_ready;
  logic         req_take;

  always_comb begin
    grant_valid = 1'b0;
    grant       = pointer;
    for (int k = 0; k < 8; k++) begin
      if (~grant_valid & bank_valid[3'(pointer + 3'(k))]) begin
        grant_valid = 1'b1;
        grant       = 3'(pointer + 3'(k));
      end
    end
  end

  assign req_take = grant_valid & req_in_ready;

  always_comb begin
    bank_ready = 8'd0;
    bank_ready[grant] = req_take;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= 3'd0;
    end else if (req_take) begin
      pointer <= grant + 3'd1;
    end
  end

  // REQUEST PORT REGISTER
  logic [24:0]  meta_req_addr_out;
  logic [111:0] meta_req_counts;

  sce_skid #(
    .WIDTH (138)
  ) u_request (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (grant_valid),
    .in_ready  (req_in_ready),
    .in_data   ({bank_write[grant], bank_addr[grant], bank_wdata[grant]}),
    .out_valid (meta_req_valid),
    .out_ready (meta_req_ready),
    .out_data  ({meta_req_write, meta_req_addr_out, meta_req_counts})
  );

  assign meta_req_addr  = meta_req_addr_out;
  assign meta_req_wdata = {16'd0, meta_req_counts};

  // READ ORDER
  // Each bank has at most one fill outstanding, so eight entries always suffice.
  logic [2:0] order_bank [8];
  logic [2:0] order_head;
  logic [2:0] order_tail;
  logic       read_take;

  assign read_take = req_take & ~bank_write[grant];

  always_ff @(posedge clk) begin
    if (read_take) begin
      order_bank[order_tail] <= grant;
    end
  end

  // RESPONSE REGISTER
  // A response is taken only when the count banks' sweep, the longer of the two clearing sweeps, is done, so one
  // that arrives during the sweep, for a fill lost with the reset, is dropped.
  logic         rsp_valid;
  logic [111:0] rsp_counts;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= meta_rsp_valid & sweep_done;
    end
  end

  always_ff @(posedge clk) begin
    if (meta_rsp_valid) begin
      rsp_counts <= meta_rsp_rdata[111:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_head <= 3'd0;
      order_tail <= 3'd0;
    end else begin
      if (read_take) begin
        order_tail <= order_tail + 3'd1;
      end
      if (rsp_valid) begin
        order_head <= order_head + 3'd1;
      end
    end
  end

  always_comb begin
    fill_valid = 8'd0;
    fill_valid[order_bank[order_head]] = rsp_valid;
  end

  assign fill_data = rsp_counts;

endmodule
