// Snapshot clone engine: reference counts, copy-on-write breaks, background page copies and read redirection.
module revelry_sce #(
  parameter int NUM_COPIERS = 8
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
  // scan_en and scan_in reach the scan flops and clock gates only once the chains are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // RESETS
  logic core_gate_n;
  logic core_rst;
  logic cfg_gate_n;
  logic cfg_rst;

  sce_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_gate_n (core_gate_n),
    .rst        (core_rst)
  );

  sce_reset_sync u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_gate_n (cfg_gate_n),
    .rst        (cfg_rst)
  );

  // CLEARING SWEEPS AND PORT GATES
  logic count_sweep_done;
  logic copy_sweep_done;
  logic sweeps_done;
  logic core_open;
  logic intake_ready;
  logic upd_intake_ready;
  logic upd_req_gated_valid;
  logic remap_ack_gated_valid;
  logic awready;
  logic wready;
  logic arready;

  // The asynchronous reset gates only the ready outputs; inside, requests are held off by the sweeps, which
  // restart with the synchronous reset, so no D input sees the asynchronous assertion. Until the sweeps end,
  // copy_done and meta_rsp are dropped at their input registers and remap_ack before the pending-remap table.
  assign sweeps_done           = count_sweep_done & copy_sweep_done;
  assign core_open             = core_gate_n & sweeps_done;
  assign host_req_ready        = intake_ready & core_open;
  assign upd_req_gated_valid   = upd_req_valid & sweeps_done;
  assign upd_req_ready         = upd_intake_ready & core_open;
  assign remap_ack_gated_valid = remap_ack_valid & sweeps_done;
  assign s_axi_awready         = awready & cfg_gate_n;
  assign s_axi_wready          = wready & cfg_gate_n;
  assign s_axi_arready         = arready & cfg_gate_n;

  // HOST SIDE NETS
  logic [23:0]       match_map;
  logic [27:0]       match_page;
  logic              match_hit;
  logic [27:0]       match_new_page;
  logic [3:0]        hold_valid;
  logic [3:0][23:0]  hold_map;
  logic              break_busy;
  logic              break_remap_pending;
  logic [23:0]       break_busy_map;
  logic              um_valid;
  logic              um_spare_valid;
  logic [23:0]       um_spare_map;
  logic [23:0]       um_map;
  logic [27:0]       um_page;
  logic              um_hit;
  logic [27:0]       um_new_page;
  logic              um_wait;
  logic [23:0]       um_match_map;
  logic [27:0]       um_match_page;
  logic              um_match_hit;
  logic [27:0]       um_match_new_page;
  logic              s1_advance;
  logic              s1_op;
  logic [27:0]       s1_page;
  logic [27:0]       s1_orig_page;
  logic [5:0]        s1_line;
  logic [11:0]       s1_tag;
  logic [23:0]       s1_map;
  logic              s1_bank;
  logic [5:0]        s1_set;
  logic [1:0]        bank_busy;
  logic              s2_free;
  logic              s2_valid;
  logic              s2_write;
  logic [23:0]       s2_map;
  logic [27:0]       s2_page;
  logic [27:0]       s2_orig_page;
  logic              s3_valid;
  logic              s3_write;
  logic [23:0]       s3_map;
  logic [27:0]       s3_page;
  logic [27:0]       s3_orig_page;
  logic [5:0]        s3_line;
  logic              s4_free;
  logic              s4_write;
  logic [27:0]       s4_page;
  logic [5:0]        s4_line;
  logic              chk_req;
  logic [27:0]       chk_page;
  logic              chk_grant;
  logic              chk_rsp_valid;
  logic              chk_rsp_hit;
  logic [13:0]       chk_rsp_count;
  logic              retry_req;
  logic [27:0]       retry_page;
  logic              check_fire;
  logic              retry_fire;
  logic              host_accept;
  logic [8:0]        owner_index;
  logic [5:0]        owner_line;
  logic              owner_hit;
  logic              owner_copied;
  logic              owner_line_busy;
  logic              copier_mark_valid;
  logic [8:0]        copier_mark_index;
  logic [5:0]        copier_mark_line;
  logic              urgent_valid;
  logic [8:0]        urgent_index;
  logic              break_ready;
  logic [27:0]       break_page;
  logic              break_fire;
  logic [23:0]       break_map;
  logic [27:0]       break_src;
  logic [5:0]        break_line;
  logic              dec_valid;
  logic              dec_op;
  logic [27:0]       dec_page;
  logic [27:0]       dec_alt_page;
  logic              dec_use_alt;
  logic [5:0]        dec_line;
  logic [11:0]       dec_tag;
  logic              dec_break;
  logic              install_req;
  logic [27:0]       install_dst;
  logic [27:0]       install_src;
  logic [5:0]        install_line;
  logic              install_done;
  logic [8:0]        install_index;
  logic              retire_req;
  logic [8:0]        retire_index;
  logic              retire_done;
  logic              load_req;
  logic [8:0]        load_index;
  logic              load_done;
  logic [27:0]       load_src;
  logic [27:0]       load_dst;
  logic [63:0]       load_bitmap;
  logic              load_cancel;
  logic              precheck_req;
  logic [27:0]       precheck_page;
  logic              precheck_done;
  logic              precheck_present;
  logic              precheck_free;
  logic              zcheck_req;
  logic [27:0]       zcheck_page;
  logic              zcheck_done;
  logic              zcheck_hit;
  logic [8:0]        zcheck_index;
  logic              break_transferred;
  logic              pending_set_valid;
  logic [8:0]        pending_set_index;
  logic              deci_req;
  logic [27:0]       deci_page;
  logic              deci_taken;
  logic              copy_finished;
  logic              copy_line_done;

  // COUNT SIDE NETS
  logic              int_valid;
  logic              int_ready;
  logic              int_op;
  logic [27:0]       int_page;
  logic              int_set1_done;
  logic              zero_valid;
  logic              zero_ready;
  logic [27:0]       zero_page;
  logic              rel_valid;
  logic              rel_ready;
  logic [27:0]       rel_page;

  // REGISTER SIDE NETS
  logic              push_valid;
  logic              push_ready;
  logic [27:0]       push_page;
  logic              copy_pause;
  logic              urgent_exempt;
  logic              tries_spent;
  logic [3:0]        copy_interval;
  logic [8:0]        free_count;
  logic              count_err_valid;
  logic [2:0]        count_err_code;
  logic [27:0]       count_err_page;
  logic              host_err_valid;
  logic [2:0]        host_err_code;
  logic [27:0]       host_err_page;
  logic              cfg_push_request;
  logic [27:0]       cfg_push_page;
  logic              cfg_counters_clear;
  logic              cfg_error_clear;
  logic              cfg_copy_pause;
  logic              cfg_urgent_exempt;
  logic [3:0]        cfg_copy_interval;
  logic              core_push_ack;
  logic              core_sweep_busy;
  logic              core_in_reset;
  logic [8:0]        core_free_entries;
  logic              core_error_valid;
  logic [2:0]        core_error_code;
  logic [27:0]       core_error_page;
  logic [6:0][31:0]  core_counters;

  // HOST INTAKE
  sce_intake u_intake (
    .clk             (core_clk),
    .rst             (core_rst),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (intake_ready),
    .host_req_enable (sweeps_done),
    .*
  );

  // COPY TABLE
  sce_copy_table u_copy_table (
    .clk (core_clk),
    .rst (core_rst),
    .*
  );

  // BREAK UNIT, FREE-PAGE LIST AND PENDING REMAPS
  sce_break u_break (
    .clk             (core_clk),
    .rst             (core_rst),
    .remap_ack_valid (remap_ack_gated_valid),
    .err_valid       (host_err_valid),
    .err_code        (host_err_code),
    .err_page        (host_err_page),
    .*
  );

  // COPY SEQUENCER
  sce_copy_seq #(
    .NUM_COPIERS (NUM_COPIERS)
  ) u_copy_seq (
    .clk        (core_clk),
    .rst        (core_rst),
    .mark_valid (copier_mark_valid),
    .mark_index (copier_mark_index),
    .mark_line  (copier_mark_line),
    .*
  );

  // FORWARD PORT
  sce_fwd u_fwd (
    .clk (core_clk),
    .rst (core_rst),
    .*
  );

  // COUNT SIDE
  sce_count_side u_count_side (
    .clk            (core_clk),
    .rst            (core_rst),
    .upd_req_valid  (upd_req_gated_valid),
    .upd_req_ready  (upd_intake_ready),
    .err_valid      (count_err_valid),
    .err_code       (count_err_code),
    .err_page       (count_err_page),
    .*
  );

  // REGISTER BRIDGE (CORE_CLK)
  sce_cfg_bridge u_cfg_bridge (
    .clk              (core_clk),
    .rst              (core_rst),
    .sweep_busy       (~sweeps_done),
    .free_entries     (free_count),
    .event_host_op    (host_accept),
    .event_update_op  (upd_req_gated_valid & upd_intake_ready),
    .event_break      (break_fire),
    .event_copy_done  (copy_finished),
    .event_copy_line  (copy_line_done),
    .event_release    (upd_rsp_valid & upd_rsp_ready & upd_rsp_release),
    .event_host_stall (host_req_valid & ~(intake_ready & sweeps_done)),
    .list_err_valid   (1'b0),
    .list_err_code    (3'd0),
    .list_err_page    (28'd0),
    .*
  );

  // REGISTER FILE (CFG_CLK)
  sce_regs #(
    .NUM_COPIERS (NUM_COPIERS)
  ) u_regs (
    .clk           (cfg_clk),
    .rst           (cfg_rst),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (awready),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (wready),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (arready),
    .*
  );

  // SCAN OUTPUTS
  // The chains are stitched after placement; until then the outputs are held low.
  assign scan_out = '0;

endmodule
