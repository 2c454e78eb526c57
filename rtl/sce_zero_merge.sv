// Zero-event merge: decrements of the update port and internal decrements that reached zero.
module sce_zero_merge (
  input  logic             clk,
  input  logic             rst,

  // SOURCES
  input  logic             update_valid,
  output logic             update_ready,
  input  logic [27:0]      update_page,
  input  logic [7:0]       bank_valid,
  output logic [7:0]       bank_ready,
  input  logic [7:0][27:0] bank_page,

  // UPDATE RESPONSES STILL IN THE COMPLETION QUEUE
  input  logic [4:0]       rsp_waiting,
  input  logic             rsp_leave,

  // ZERO EVENTS
  output logic             zero_valid,
  input  logic             zero_ready,
  output logic [27:0]      zero_page
);

  // BANK ROUND-ROBIN GRANT
  logic [2:0]  pointer;
  logic        grant_valid;
  logic [2:0]  grant;
  logic [2:0]  candidate;

  always_comb begin
    grant_valid = 1'b0;
    grant       = 3'd0;
    for (int k = 0; k < 8; k++) begin
      candidate = pointer + 3'(k);
      if (~grant_valid & bank_valid[candidate]) begin
        grant_valid = 1'b1;
        grant       = candidate;
      end
    end
  end

  // BANK EVENT HOLD
  // An internal decrement can reach zero after an update of the same page was applied and before that update's
  // response has left the completion queue. Its event waits here until every response queued when it arrived
  // has left, so the release message never overtakes the response of an earlier update.
  logic        hold_valid;
  logic [27:0] hold_page;
  logic [4:0]  hold_ahead;
  logic        hold_due;
  logic        hold_load;
  logic        hold_take;

  assign hold_due  = hold_valid & (hold_ahead == 5'd0);
  assign hold_load = grant_valid & (~hold_valid | hold_take);

  always_comb begin
    bank_ready        = 8'd0;
    bank_ready[grant] = hold_load;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= 3'd0;
    end else if (hold_load) begin
      pointer <= grant + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (hold_load) begin
      hold_valid <= 1'b1;
    end else if (hold_take) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_page  <= bank_page[grant];
      hold_ahead <= rsp_waiting - 5'(rsp_leave);
    end else if (rsp_leave & (hold_ahead != 5'd0)) begin
      hold_ahead <= hold_ahead - 5'd1;
    end
  end

  // MERGE
  // The update port and the held bank event alternate when both wait.
  logic        merged_ready;
  logic        last_update;
  logic        select_update;

  assign select_update = update_valid & (~hold_due | ~last_update);
  assign update_ready  = merged_ready & select_update;
  assign hold_take     = merged_ready & hold_due & ~select_update;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_update <= 1'b0;
    end else if (update_ready | hold_take) begin
      last_update <= update_ready;
    end
  end

  // OUTPUT REGISTER
  sce_skid #(
    .WIDTH (28)
  ) u_output (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (update_valid | hold_due),
    .in_ready  (merged_ready),
    .in_data   (select_update ? update_page : hold_page),
    .out_valid (zero_valid),
    .out_ready (zero_ready),
    .out_data  (zero_page)
  );

endmodule
