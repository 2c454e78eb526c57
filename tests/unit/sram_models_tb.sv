// Runs the model check of each memory macro shape and reports the result.
module sram_models_tb;

  logic clk;
  logic done_256x64;
  logic done_64x256;
  logic done_256x32;
  int   errors_256x64;
  int   errors_64x256;
  int   errors_256x32;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  sram_model_bench #(.ADDR_WIDTH(8), .DATA_WIDTH(64)) u_256x64 (
    .clk    (clk),
    .done   (done_256x64),
    .errors (errors_256x64)
  );

  sram_model_bench #(.ADDR_WIDTH(6), .DATA_WIDTH(256)) u_64x256 (
    .clk    (clk),
    .done   (done_64x256),
    .errors (errors_64x256)
  );

  sram_model_bench #(.ADDR_WIDTH(8), .DATA_WIDTH(32)) u_256x32 (
    .clk    (clk),
    .done   (done_256x32),
    .errors (errors_256x32)
  );

  initial begin
    wait (done_256x64 & done_64x256 & done_256x32);
    if (errors_256x64 + errors_64x256 + errors_256x32 != 0) begin
      $fatal(1, "FAIL: %0d, %0d and %0d errors in fakeram_256x64, fakeram7_64x256 and fakeram7_256x32",
             errors_256x64, errors_64x256, errors_256x32);
    end
    $display("PASS: memory macro models");
    $finish;
  end

  initial begin
    #1000000;
    $fatal(1, "FAIL: time-out");
  end

endmodule
