// Two-entry skid buffer with registered valid, ready and data.
module sce_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             give;

  assign in_ready = ~spare_valid;
  assign take     = in_valid & in_ready;
  assign give     = out_valid & out_ready;

  // OUTPUT ENTRY
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (~out_valid | give) begin
      out_valid <= spare_valid | take;
    end
  end

  always_ff @(posedge clk) begin
    if (~out_valid | give) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  // SPARE ENTRY
  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
    end else if (give) begin
      spare_valid <= 1'b0;
    end else if (take & out_valid) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take & out_valid & ~give) begin
      spare_data <= in_data;
    end
  end

endmodule
