// Reset synchronizer: asynchronous-assert gate output followed by a fully synchronous reset.
module sce_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_gate_n,
  output logic rst
);

  logic gate_first;
  logic gate_second;
  logic hold_first;
  logic hold_second;

  // ASYNCHRONOUS STAGES
  // Cleared at once by the port and released on the second clock edge; these flops are kept out of scan.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_first <= 1'b0;
    end else begin
      gate_first <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_second <= 1'b0;
    end else begin
      gate_second <= gate_first;
    end
  end

  // SYNCHRONOUS STAGES
  // Two ordinary flops, so the reset reaches the logic's D inputs only on clock edges.
  always_ff @(posedge clk) begin
    hold_first <= ~gate_second;
  end

  always_ff @(posedge clk) begin
    hold_second <= hold_first;
  end

  // TEST BYPASS
  assign rst_gate_n = test_mode ? rst_n : gate_second;
  assign rst        = test_mode ? ~rst_n : hold_second;

endmodule
