// Checks one memory macro model against its stated write, read and hold behaviour.
module sram_model_bench #(
  parameter int ADDR_WIDTH = 8,
  parameter int DATA_WIDTH = 64
) (
  input  logic clk,
  output logic done,
  output int   errors
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic                  ce;
  logic                  we;
  logic [ADDR_WIDTH-1:0] addr;
  logic [DATA_WIDTH-1:0] wdata;
  logic [DATA_WIDTH-1:0] rdata;
  logic [DATA_WIDTH-1:0] expected [DEPTH];
  logic [DATA_WIDTH-1:0] last_read;

  // MACRO UNDER TEST
  if (DATA_WIDTH == 64) begin : g_256x64
    fakeram_256x64 u_ram (
      .rd_out  (rdata),
      .addr_in (addr),
      .we_in   (we),
      .wd_in   (wdata),
      .clk     (clk),
      .ce_in   (ce)
    );
  end else if (DATA_WIDTH == 256) begin : g_64x256
    fakeram7_64x256 u_ram (
      .rd_out  (rdata),
      .addr_in (addr),
      .we_in   (we),
      .wd_in   (wdata),
      .clk     (clk),
      .ce_in   (ce)
    );
  end else begin : g_256x32
    fakeram7_256x32 u_ram (
      .rd_out  (rdata),
      .addr_in (addr),
      .we_in   (we),
      .wd_in   (wdata),
      .clk     (clk),
      .ce_in   (ce)
    );
  end

  function automatic logic [DATA_WIDTH-1:0] random_word();
    logic [DATA_WIDTH-1:0] word;
    for (int i = 0; i < DATA_WIDTH; i += 32) begin
      word[i +: 32] = $urandom();
    end
    return word;
  endfunction

  // One access: inputs change at the falling edge, rd_out is sampled at the next falling edge.
  task automatic access(input logic enable, input logic write, input int address, input logic [DATA_WIDTH-1:0] data);
    @(negedge clk);
    ce = enable;
    we = write;
    addr = ADDR_WIDTH'(address);
    wdata = data;
    @(negedge clk);
    ce = 1'b0;
    if (enable & write) begin
      expected[address] = data;
    end
    if (enable & ~write) begin
      last_read = expected[address];
    end
    if ($isunknown(rdata) && !$isunknown(last_read)) begin
      $error("rd_out unknown after access to %0d", address);
      errors++;
    end else if (rdata !== last_read) begin
      $error("rd_out %h, expected %h after %s of %0d", rdata, last_read,
             enable ? (write ? "write" : "read") : "idle cycle", address);
      errors++;
    end
  endtask

  initial begin
    done = 1'b0;
    errors = 0;
    ce = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    last_read = 'x;

    // Overwrite: all ones first, then random words, which an OR of old and new would change
    for (int i = 0; i < DEPTH; i++) begin
      access(1'b1, 1'b1, i, '1);
    end
    for (int i = 0; i < DEPTH; i++) begin
      access(1'b1, 1'b1, i, random_word());
    end
    for (int i = 0; i < DEPTH; i++) begin
      access(1'b1, 1'b0, i, random_word());
    end

    // Hold through idle cycles, and no write while ce_in is low
    access(1'b1, 1'b0, 3, random_word());
    for (int i = 0; i < 8; i++) begin
      access(1'b0, 1'(i), $urandom_range(DEPTH - 1), random_word());
    end
    for (int i = 0; i < DEPTH; i++) begin
      access(1'b1, 1'b0, i, random_word());
    end

    // Write cycles leave rd_out unchanged, also on the address just read
    access(1'b1, 1'b0, 5, random_word());
    access(1'b1, 1'b1, 6, random_word());
    access(1'b1, 1'b1, 5, random_word());
    access(1'b1, 1'b0, 5, random_word());
    access(1'b1, 1'b0, 6, random_word());

    // Random mix
    for (int i = 0; i < 4 * DEPTH; i++) begin
      access(1'($urandom_range(1)), 1'($urandom_range(1)), $urandom_range(DEPTH - 1), random_word());
    end

    $display("%m: %0d errors at %0t", errors, $time);
    done = 1'b1;
  end

endmodule
