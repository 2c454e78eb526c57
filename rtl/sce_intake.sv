// Host request input register with the remap match, the E1 interlock and the count-check issue.
module sce_intake (
  input  logic        clk,
  input  logic        rst,

  // HOST REQUEST PORT
  input  logic        host_req_valid,
  output logic        host_req_ready,
  input  logic        host_req_enable,     // both clearing sweeps done
  input  logic        host_req_op,
  input  logic [27:0] host_req_page,
  input  logic [5:0]  host_req_line,
  input  logic [11:0] host_req_tag,
  input  logic [23:0] host_req_map,

  // PENDING-REMAP MATCH (HOST PORT OF THE TABLE)
  output logic [23:0] match_map,
  output logic [27:0] match_page,
  input  logic        match_hit,
  input  logic [27:0] match_new_page,
  output logic [3:0]        hold_valid,  // input registers holding a request or update not yet matched
  output logic [3:0][23:0]  hold_map,
  input  logic        break_busy,
  input  logic        break_remap_pending,
  input  logic [23:0] break_busy_map,

  // UPDATE REMAP MATCH (CHANNEL E)
  input  logic        um_valid,
  input  logic        um_spare_valid,
  input  logic [23:0] um_spare_map,
  input  logic [23:0] um_map,
  input  logic [27:0] um_page,
  output logic        um_hit,
  output logic [27:0] um_new_page,
  output logic        um_wait,
  output logic [23:0] um_match_map,
  output logic [27:0] um_match_page,
  input  logic        um_match_hit,
  input  logic [27:0] um_match_new_page,

  // UNDECIDED REQUESTS IN E2 AND E3
  input  logic        s2_valid,
  input  logic        s2_write,
  input  logic [23:0] s2_map,
  input  logic [27:0] s2_page,
  input  logic [27:0] s2_orig_page,
  input  logic        s3_valid,
  input  logic        s3_write,
  input  logic [23:0] s3_map,
  input  logic [27:0] s3_page,
  input  logic [27:0] s3_orig_page,

  // E1 REGISTER TOWARD THE COPY TABLE
  input  logic [1:0]  bank_busy,           // copy-table bank taken by an internal operation at the next edge
  input  logic        s2_free,
  output logic        s1_advance,
  output logic        s1_op,
  output logic [27:0] s1_page,
  output logic [27:0] s1_orig_page,
  output logic [5:0]  s1_line,
  output logic [11:0] s1_tag,
  output logic [23:0] s1_map,
  output logic        s1_bank,
  output logic [5:0]  s1_set,

  // COUNT CHECK (CHANNEL A)
  output logic        chk_req,
  output logic [27:0] chk_page,
  input  logic        chk_grant,
  input  logic        retry_req,
  input  logic [27:0] retry_page,
  output logic        check_fire,
  output logic        retry_fire,

  // COUNTER EVENTS
  output logic        host_accept
);

  localparam int REQ_W = 1 + 28 + 6 + 12 + 24;

  logic             in_valid;
  logic             in_ready;
  logic [REQ_W-1:0] in_data;
  logic             e0_valid;
  logic             e0_ready;
  logic [REQ_W-1:0] e0_data;
  logic             e0_op;
  logic [27:0]      e0_page;
  logic [5:0]       e0_line;
  logic [11:0]      e0_tag;
  logic [23:0]      e0_map;

  logic             spare_full;
  logic             match_pop;
  logic             s1_valid;
  logic             rematch;
  logic [27:0]      match_result;
  logic             stall;
  logic             lookup_ready;
  logic             s1_free;
  logic             spare_op;
  logic [27:0]      spare_page;
  logic [23:0]      spare_map;
  logic             um_same_map;
  logic             um_same_page;
  logic [27:0]      um_result;

  // E0 INPUT REGISTER
  assign in_valid = host_req_valid & host_req_enable;
  assign in_data  = {host_req_op, host_req_page, host_req_line, host_req_tag, host_req_map};

  sce_skid #(
    .WIDTH (REQ_W)
  ) u_host_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (e0_valid),
    .out_ready (e0_ready),
    .out_data  (e0_data)
  );

  assign host_req_ready = in_ready;
  assign host_accept    = in_valid & in_ready;

  assign {e0_op, e0_page, e0_line, e0_tag, e0_map} = e0_data;

  // Copy of the skid's second entry, which the update interlock and the acknowledge must see.
  assign spare_full = ~in_ready;
  assign match_pop  = e0_valid & e0_ready;

  always_ff @(posedge clk) begin
    if (host_accept & e0_valid & ~match_pop) begin
      spare_op   <= host_req_op;
      spare_page <= host_req_page;
      spare_map  <= host_req_map;
    end
  end

  // HELD MAPS FOR THE ACKNOWLEDGE
  assign hold_valid = {um_spare_valid, um_valid, spare_full, e0_valid};
  assign hold_map   = {um_spare_map, um_map, spare_map, e0_map};

  // PENDING-REMAP MATCH
  // A request held at E1 re-matches only while a break of its map is in progress, because the table
  // gains entries only at a break decision, and that decision raises break_busy for the same map. It
  // re-matches its translated page, which the new entry names as the old page.
  assign rematch      = s1_valid & break_busy & (s1_map == break_busy_map);
  assign match_map    = rematch ? s1_map : e0_map;
  assign match_page   = rematch ? s1_page : e0_page;
  assign match_result = match_hit ? match_new_page : match_page;

  // E1 INTERLOCK
  always_comb begin
    stall = rematch;
    if (s2_write & (s2_map == s1_map) & (s2_page == s1_page)) begin
      stall = 1'b1;
    end
    if (s3_write & (s3_map == s1_map) & (s3_page == s1_page)) begin
      stall = 1'b1;
    end
  end

  assign lookup_ready = ~bank_busy[s1_bank];

  // COUNT CHECK ISSUE
  // The retry of a stalled E4 write is older than the E1 request, so it takes the check slot first.
  assign chk_req    = retry_req | (s1_valid & s1_op & ~stall & lookup_ready & s2_free);
  assign chk_page   = retry_req ? retry_page : s1_page;
  assign retry_fire = retry_req & chk_grant;

  assign s1_advance = s1_valid & ~stall & lookup_ready & s2_free & (~s1_op | (chk_grant & ~retry_req));
  assign check_fire = s1_advance & s1_op;
  assign s1_free    = ~s1_valid | s1_advance;
  assign e0_ready   = s1_free;

  // E1 REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (s1_free) begin
      s1_valid <= e0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_free | rematch) begin
      s1_page <= match_result;
      s1_bank <= match_result[0] ^ match_result[6] ^ match_result[12] ^ match_result[18] ^ match_result[24];
      s1_set  <= match_result[6:1] ^ match_result[12:7] ^ match_result[18:13] ^ match_result[24:19];
    end
  end

  always_ff @(posedge clk) begin
    if (s1_free) begin
      s1_op        <= e0_op;
      s1_orig_page <= e0_page;
      s1_line      <= e0_line;
      s1_tag       <= e0_tag;
      s1_map       <= e0_map;
    end
  end

  // UPDATE REMAP MATCH
  assign um_match_map  = um_map;
  assign um_match_page = um_page;
  assign um_hit        = um_match_hit;
  assign um_new_page   = um_match_new_page;
  assign um_result     = um_match_hit ? um_match_new_page : um_page;

  // An update waits while any undecided host request of its map, or any undecided host write of its
  // page from any map, is in the input register or E1 to E3. Pages are compared before and after
  // both remap matches. It also waits until a break of its map has sent its remap.
  function automatic logic same_page(input logic [27:0] page);
    return (page == um_page) | (page == um_result);
  endfunction

  always_comb begin
    um_same_map = (e0_valid & (e0_map == um_map)) |
                  (spare_full & (spare_map == um_map)) |
                  (s1_valid & (s1_map == um_map)) |
                  (s2_valid & (s2_map == um_map)) |
                  (s3_valid & (s3_map == um_map));
    um_same_page = (e0_valid & e0_op & same_page(e0_page)) |
                   (spare_full & spare_op & same_page(spare_page)) |
                   (s1_valid & s1_op & (same_page(s1_page) | same_page(s1_orig_page))) |
                   (s2_write & (same_page(s2_page) | same_page(s2_orig_page))) |
                   (s3_write & (same_page(s3_page) | same_page(s3_orig_page)));
  end

  assign um_wait = (break_remap_pending & (break_busy_map == um_map)) | um_same_map | um_same_page;

endmodule
