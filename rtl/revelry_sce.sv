// Snapshot clone engine: reference counts, copy-on-write breaks, background page copies and read redirection.
module revelry_sce #(
  parameter int NUM_COPIERS = 16
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  // HOST REQUESTS (WEST)
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic         host_req_op,
  input  logic [27:0]  host_req_page,
  input  logic [5:0]   host_req_line,
  input  logic [11:0]  host_req_tag,
  input  logic [23:0]  host_req_map,

  // FORWARD PORT (EAST)
  output logic         fwd_valid,
  input  logic         fwd_ready,
  output logic         fwd_op,
  output logic [27:0]  fwd_page,
  output logic [5:0]   fwd_line,
  output logic [11:0]  fwd_tag,

  // COPY PORT (EAST)
  output logic         copy_req_valid,
  input  logic         copy_req_ready,
  output logic [27:0]  copy_req_src_page,
  output logic [27:0]  copy_req_dst_page,
  output logic [5:0]   copy_req_line,
  output logic [4:0]   copy_req_id,
  input  logic         copy_done_valid,
  input  logic [4:0]   copy_done_id,

  // COUNT UPDATES (NORTH)
  input  logic         upd_req_valid,
  output logic         upd_req_ready,
  input  logic         upd_req_op,
  input  logic [27:0]  upd_req_page,
  input  logic [23:0]  upd_req_map,
  output logic         upd_rsp_valid,
  input  logic         upd_rsp_ready,
  output logic         upd_rsp_release,
  output logic [27:0]  upd_rsp_page,
  output logic [13:0]  upd_rsp_count,
  output logic [1:0]   upd_rsp_status,

  // METADATA PORT (NORTH)
  output logic         meta_req_valid,
  input  logic         meta_req_ready,
  output logic         meta_req_write,
  output logic [24:0]  meta_req_addr,
  output logic [127:0] meta_req_wdata,
  input  logic         meta_rsp_valid,
  input  logic [127:0] meta_rsp_rdata,

  // REMAP PORT (NORTH)
  output logic         remap_valid,
  input  logic         remap_ready,
  output logic [23:0]  remap_map,
  output logic [27:0]  remap_old_page,
  output logic [27:0]  remap_new_page,
  input  logic         remap_ack_valid,
  input  logic [23:0]  remap_ack_map,

  // AXI4-LITE REGISTERS (SOUTH, CFG_CLK)
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // TEST (SOUTH)
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
