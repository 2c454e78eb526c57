// Host-side event counters read by the register file.
module sce_host_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        counters_clear,

  // EVENTS
  input  logic        host_accept,
  input  logic        break_fire,
  input  logic        copy_finished,
  input  logic        copy_line_done,
  input  logic        host_stall,

  // COUNTER VALUES
  output logic [31:0] host_ops,
  output logic [31:0] breaks,
  output logic [31:0] copies_done,
  output logic [31:0] copy_lines,
  output logic [31:0] host_stalls
);

  always_ff @(posedge clk) begin
    if (rst | counters_clear) begin
      host_ops    <= '0;
      breaks      <= '0;
      copies_done <= '0;
      copy_lines  <= '0;
      host_stalls <= '0;
    end else begin
      host_ops    <= host_ops + 32'(host_accept);
      breaks      <= breaks + 32'(break_fire);
      copies_done <= copies_done + 32'(copy_finished);
      copy_lines  <= copy_lines + 32'(copy_line_done);
      host_stalls <= host_stalls + 32'(host_stall);
    end
  end

endmodule
