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

  // ZERO EVENTS
  output logic             zero_valid,
  input  logic             zero_ready,
  output logic [27:0]      zero_page
);

  // ROUND-ROBIN GRANT
  // Source 8 is the update port; sources 0-7 are the banks.
  logic [8:0]        source_valid;
  logic [8:0][27:0]  source_page;
  logic [3:0]        pointer;
  logic              grant_valid;
  logic [3:0]        grant;
  logic [4:0]        candidate;
  logic              merged_ready;
  logic              take;

  assign source_valid = {update_valid, bank_valid};
  assign source_page  = {update_page, bank_page};

  always_comb begin
    grant_valid = 1'b0;
    grant       = 4'd0;
    for (int k = 0; k < 9; k++) begin
      candidate = 5'(pointer) + 5'(k);
      if (candidate > 5'd8) begin
        candidate = candidate - 5'd9;
      end
      if (~grant_valid & source_valid[candidate[3:0]]) begin
        grant_valid = 1'b1;
        grant       = candidate[3:0];
      end
    end
  end

  assign take = grant_valid & merged_ready;

  always_comb begin
    bank_ready   = 8'd0;
    update_ready = 1'b0;
    if (grant == 4'd8) begin
      update_ready = take;
    end else begin
      bank_ready[grant[2:0]] = take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= 4'd0;
    end else if (take) begin
      pointer <= (grant == 4'd8) ? 4'd0 : grant + 4'd1;
    end
  end

  // OUTPUT REGISTER
  sce_skid #(
    .WIDTH (28)
  ) u_output (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (grant_valid),
    .in_ready  (merged_ready),
    .in_data   (source_page[grant]),
    .out_valid (zero_valid),
    .out_ready (zero_ready),
    .out_data  (zero_page)
  );

endmodule
