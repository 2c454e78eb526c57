// Forward output stage with the redirect multiplexer and the port register.
module sce_fwd (
  input  logic        clk,
  input  logic        rst,

  // DECISION FROM THE COPY TABLE
  input  logic        dec_valid,
  input  logic        dec_op,
  input  logic [27:0] dec_page,
  input  logic [27:0] dec_alt_page,
  input  logic        dec_use_alt,
  input  logic [5:0]  dec_line,
  input  logic [11:0] dec_tag,
  input  logic        dec_break,
  output logic        s4_free,

  // WRITE IN E4 (COPY EXCLUSION)
  output logic        s4_write,
  output logic [27:0] s4_page,
  output logic [5:0]  s4_line,

  // FORWARD PORT
  output logic        fwd_valid,
  input  logic        fwd_ready,
  output logic        fwd_op,
  output logic [27:0] fwd_page,
  output logic [5:0]  fwd_line,
  output logic [11:0] fwd_tag,

  // BREAKING WRITE TRANSFERRED
  output logic        break_transferred
);

  localparam int OUT_W = 1 + 1 + 28 + 6 + 12;

  logic             s4_valid;
  logic             s4_op;
  logic [27:0]      s4_base_page;
  logic [27:0]      s4_alt_page;
  logic             s4_use_alt;
  logic [11:0]      s4_tag;
  logic             s4_break;
  logic             out_ready;
  logic [OUT_W-1:0] out_in_data;
  logic [OUT_W-1:0] out_data;
  logic             out_break;

  // E4 REGISTER
  assign s4_free = ~s4_valid | out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else if (s4_free) begin
      s4_valid <= dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_free) begin
      s4_op        <= dec_op;
      s4_base_page <= dec_page;
      s4_alt_page  <= dec_alt_page;
      s4_use_alt   <= dec_use_alt;
      s4_line      <= dec_line;
      s4_tag       <= dec_tag;
      s4_break     <= dec_break;
    end
  end

  // REDIRECT
  assign s4_page     = s4_use_alt ? s4_alt_page : s4_base_page;
  assign s4_write    = s4_valid & s4_op;
  assign out_in_data = {s4_break, s4_op, s4_page, s4_line, s4_tag};

  // E5 OUTPUT REGISTER
  sce_skid #(
    .WIDTH (OUT_W)
  ) u_fwd_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (s4_valid),
    .in_ready  (out_ready),
    .in_data   (out_in_data),
    .out_valid (fwd_valid),
    .out_ready (fwd_ready),
    .out_data  (out_data)
  );

  assign {out_break, fwd_op, fwd_page, fwd_line, fwd_tag} = out_data;
  assign break_transferred = fwd_valid & fwd_ready & out_break;

endmodule
