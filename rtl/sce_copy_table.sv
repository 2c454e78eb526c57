// Two-bank copy table with the host lookup, the redirect decision and internal read-modify-writes.
module sce_copy_table (
  input  logic         clk,
  input  logic         rst,
  output logic         copy_sweep_done,

  // E1 REGISTER FROM THE INTAKE
  input  logic         s1_advance,
  input  logic         s1_op,
  input  logic [27:0]  s1_page,
  input  logic [27:0]  s1_orig_page,
  input  logic [5:0]   s1_line,
  input  logic [11:0]  s1_tag,
  input  logic [23:0]  s1_map,
  input  logic         s1_bank,
  input  logic [5:0]   s1_set,
  output logic [1:0]   bank_busy,
  output logic         s2_free,

  // UNDECIDED REQUESTS (INTERLOCKS AND COPY EXCLUSION)
  output logic         s2_valid,
  output logic         s2_write,
  output logic [23:0]  s2_map,
  output logic [27:0]  s2_page,
  output logic [27:0]  s2_orig_page,
  output logic         s3_valid,
  output logic         s3_write,
  output logic [23:0]  s3_map,
  output logic [27:0]  s3_page,
  output logic [27:0]  s3_orig_page,
  output logic [5:0]   s3_line,

  // COUNT CHECK (CHANNEL A)
  input  logic         check_fire,
  input  logic         retry_fire,
  output logic         retry_req,
  output logic [27:0]  retry_page,
  input  logic         chk_rsp_valid,
  input  logic         chk_rsp_hit,
  input  logic [13:0]  chk_rsp_count,

  // OWNER QUERY AND MARKS TO THE COPIERS
  output logic [8:0]   owner_index,
  output logic [5:0]   owner_line,
  input  logic         owner_hit,
  input  logic         owner_copied,
  input  logic         owner_line_busy,
  output logic         copier_mark_valid,
  output logic [8:0]   copier_mark_index,
  output logic [5:0]   copier_mark_line,
  output logic         urgent_valid,
  output logic [8:0]   urgent_index,

  // BREAK
  input  logic         break_ready,
  input  logic [27:0]  break_page,
  output logic         break_fire,
  output logic [23:0]  break_map,
  output logic [27:0]  break_src,
  output logic [5:0]   break_line,

  // DECISION TOWARD THE OUTPUT REGISTER
  input  logic         s4_free,
  output logic         dec_valid,
  output logic         dec_op,
  output logic [27:0]  dec_page,
  output logic [27:0]  dec_alt_page,
  output logic         dec_use_alt,
  output logic [5:0]   dec_line,
  output logic [11:0]  dec_tag,
  output logic         dec_break,

  // INTERNAL OPERATIONS (EACH DONE SIGNAL MEANS THE OPERATION COMPLETES AT THE NEXT EDGE)
  input  logic         install_req,
  input  logic [27:0]  install_dst,
  input  logic [27:0]  install_src,
  input  logic [5:0]   install_line,
  output logic         install_done,
  output logic [8:0]   install_index,
  input  logic         retire_req,
  input  logic [8:0]   retire_index,
  output logic         retire_done,
  input  logic         load_req,
  input  logic [8:0]   load_index,
  output logic         load_done,
  output logic [27:0]  load_src,
  output logic [27:0]  load_dst,
  output logic [63:0]  load_bitmap,
  output logic         load_cancel,
  input  logic         precheck_req,
  input  logic [27:0]  precheck_page,
  output logic         precheck_done,
  output logic         precheck_present,
  output logic         precheck_free,
  input  logic         zcheck_req,
  input  logic [27:0]  zcheck_page,
  output logic         zcheck_done,
  output logic         zcheck_hit,
  output logic [8:0]   zcheck_index
);

  // Way slot: [0] valid, [28:1] destination, [56:29] source, [120:57] copied bitmap, [121] cancelled.
  localparam int DST_LSB    = 1;
  localparam int SRC_LSB    = 29;
  localparam int MAP_LSB    = 57;
  localparam int CANCEL_BIT = 121;

  typedef enum logic [2:0] {
    OP_MARK,
    OP_INSTALL,
    OP_RETIRE,
    OP_LOAD,
    OP_PRECHECK,
    OP_ZCHECK
  } op_kind_t;

  // MEMORIES
  logic         ram_ce    [2][2];
  logic         ram_we    [2][2];
  logic [5:0]   ram_addr  [2];
  logic [255:0] ram_wdata [2];
  logic [255:0] ram_rdata [2][2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar m = 0; m < 2; m++) begin : g_macro
      sce_sram_64x256 u_ram (
        .clk   (clk),
        .ce    (ram_ce[b][m]),
        .we    (ram_we[b][m]),
        .addr  (ram_addr[b]),
        .wdata (ram_wdata[b]),
        .rdata (ram_rdata[b][m])
      );
    end
  end

  // CLEARING SWEEP
  logic       sweep_busy;
  logic [5:0] sweep_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_busy <= 1'b1;
      sweep_set  <= 6'd0;
    end else if (sweep_busy) begin
      sweep_set  <= sweep_set + 6'd1;
      sweep_busy <= (sweep_set != 6'd63);
    end
  end

  assign copy_sweep_done = ~sweep_busy;

  // OPERATION UNIT STATE
  logic [1:0]  op_phase;                 // 0 idle, 1 read at next edge, 2 data and write at next edge
  op_kind_t    op_kind;
  logic        op_bank;
  logic [5:0]  op_set;
  logic [1:0]  op_way;
  logic [27:0] op_page;
  logic [27:0] op_src;
  logic [5:0]  op_line;
  logic        op_rmw;

  // Mark queue of host marks on entries that no copier owns.
  logic [8:0]  markq_index [2];
  logic [5:0]  markq_line  [2];
  logic [27:0] markq_page  [2];
  logic [1:0]  markq_count;
  logic        markq_push;
  logic        markq_pop;
  logic        markq_full;

  // PAGE HASH
  function automatic logic [6:0] hash_index(input logic [24:0] page);
    return {page[0] ^ page[6] ^ page[12] ^ page[18] ^ page[24],
            page[6:1] ^ page[12:7] ^ page[18:13] ^ page[24:19]};
  endfunction

  // OPERATION SELECT
  // Marks go first so that a copier load always sees every mark decided before its entry was taken.
  // Retirements go ahead of installs, since only a retirement frees a way.
  logic       op_start;
  op_kind_t   start_kind;
  logic       start_bank;
  logic [5:0] start_set;
  logic [1:0] start_way;
  logic [27:0] start_page;

  always_comb begin
    op_start   = ~sweep_busy & (op_phase == 2'd0);
    start_kind = OP_MARK;
    start_bank = markq_index[0][8];
    start_set  = markq_index[0][7:2];
    start_way  = markq_index[0][1:0];
    start_page = markq_page[0];
    if (markq_count != 2'd0) begin
      start_kind = OP_MARK;
    end else if (retire_req) begin
      start_kind = OP_RETIRE;
      start_bank = retire_index[8];
      start_set  = retire_index[7:2];
      start_way  = retire_index[1:0];
    end else if (install_req) begin
      start_kind = OP_INSTALL;
      {start_bank, start_set} = hash_index(install_dst[24:0]);
      start_page = install_dst;
    end else if (load_req) begin
      start_kind = OP_LOAD;
      start_bank = load_index[8];
      start_set  = load_index[7:2];
      start_way  = load_index[1:0];
    end else if (precheck_req) begin
      start_kind = OP_PRECHECK;
      {start_bank, start_set} = hash_index(precheck_page[24:0]);
      start_page = precheck_page;
    end else if (zcheck_req) begin
      start_kind = OP_ZCHECK;
      {start_bank, start_set} = hash_index(zcheck_page[24:0]);
      start_page = zcheck_page;
    end else begin
      op_start = 1'b0;
    end
  end

  assign markq_pop = op_start & (start_kind == OP_MARK);

  always_ff @(posedge clk) begin
    if (rst) begin
      op_phase <= 2'd0;
    end else if (op_start) begin
      op_phase <= 2'd1;
    end else if (op_phase == 2'd1) begin
      op_phase <= 2'd2;
    end else if (op_phase == 2'd2) begin
      op_phase <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (op_start) begin
      op_kind <= start_kind;
      op_bank <= start_bank;
      op_set  <= start_set;
      op_way  <= start_way;
      op_page <= start_page;
      op_src  <= install_src;
      op_line <= (start_kind == OP_MARK) ? markq_line[0] : install_line;
      op_rmw  <= (start_kind == OP_MARK) | (start_kind == OP_INSTALL) | (start_kind == OP_RETIRE) |
                 (start_kind == OP_ZCHECK);
    end
  end

  // OPERATION DATA
  logic [127:0] op_slot [4];
  logic [3:0]   op_valid;
  logic [3:0]   op_match;
  logic [1:0]   free_way;
  logic         free_any;
  logic [1:0]   match_way;
  logic [127:0] new_slot;
  logic [1:0]   write_way;
  logic         write_en;
  logic [255:0] write_word;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      op_slot[w]  = ram_rdata[op_bank][w / 2][128 * (w % 2) +: 128];
      op_valid[w] = op_slot[w][0];
      op_match[w] = op_slot[w][0] & (op_slot[w][DST_LSB +: 28] == op_page);
    end
  end

  always_comb begin
    free_way = 2'd0;
    free_any = 1'b0;
    for (int w = 3; w >= 0; w--) begin
      if (~op_valid[w]) begin
        free_way = 2'(w);
        free_any = 1'b1;
      end
    end
  end

  always_comb begin
    match_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (op_match[w]) begin
        match_way = 2'(w);
      end
    end
  end

  always_comb begin
    write_way = op_way;
    new_slot  = op_slot[op_way];
    write_en  = 1'b0;
    case (op_kind)
      OP_INSTALL: begin
        write_way                   = free_way;
        new_slot                = '0;
        new_slot[0]             = 1'b1;
        new_slot[DST_LSB +: 28] = op_page;
        new_slot[SRC_LSB +: 28] = op_src;
        new_slot[MAP_LSB +: 64] = 64'd1 << op_line;
        write_en                = free_any;
      end
      OP_RETIRE: begin
        new_slot[0] = 1'b0;
        write_en    = 1'b1;
      end
      OP_MARK: begin
        new_slot[MAP_LSB +: 64] = new_slot[MAP_LSB +: 64] | (64'd1 << op_line);
        write_en                = op_match[op_way];
      end
      // The zero of a destination marks its entry cancelled, for the copier that loads it later.
      OP_ZCHECK: begin
        write_way            = match_way;
        new_slot             = op_slot[match_way];
        new_slot[CANCEL_BIT] = 1'b1;
        write_en             = |op_match;
      end
      default: begin
        write_en = 1'b0;
      end
    endcase
  end

  // Constant halves: a variable part-select write becomes a shift by a negative offset in synthesis.
  always_comb begin
    write_word = ram_rdata[op_bank][write_way[1]];
    if (write_way[0]) begin
      write_word[255:128] = new_slot;
    end else begin
      write_word[127:0] = new_slot;
    end
  end

  logic op_data;
  logic op_write;

  assign op_data  = (op_phase == 2'd2);
  assign op_write = op_data & op_rmw & write_en;

  // OPERATION RESULTS
  assign install_done     = op_data & (op_kind == OP_INSTALL) & free_any;
  assign install_index    = {op_bank, op_set, free_way};
  assign retire_done      = op_data & (op_kind == OP_RETIRE);
  assign load_done        = op_data & (op_kind == OP_LOAD);
  assign load_src         = op_slot[op_way][SRC_LSB +: 28];
  assign load_dst         = op_slot[op_way][DST_LSB +: 28];
  assign load_bitmap      = op_slot[op_way][MAP_LSB +: 64];
  assign load_cancel      = op_slot[op_way][CANCEL_BIT];
  assign precheck_done    = op_data & (op_kind == OP_PRECHECK);
  assign precheck_present = |op_match;
  assign precheck_free    = free_any;
  assign zcheck_done      = op_data & (op_kind == OP_ZCHECK);
  assign zcheck_hit       = |op_match;
  assign zcheck_index     = {op_bank, op_set, match_way};

  // Writes that change an entry a host request in E2 or E3 has already read.
  logic       patch_mark;
  logic       patch_retire;
  logic [8:0] patch_index;

  assign patch_mark   = op_write & (op_kind == OP_MARK);
  assign patch_retire = op_write & (op_kind == OP_RETIRE);
  assign patch_index  = {op_bank, op_set, op_way};

  // MEMORY PORTS
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ram_addr[b]  = s1_set;
      ram_wdata[b] = write_word;
      for (int m = 0; m < 2; m++) begin
        ram_ce[b][m] = s1_advance & (s1_bank == 1'(b));
        ram_we[b][m] = 1'b0;
      end
      if (sweep_busy) begin
        ram_addr[b]  = sweep_set;
        ram_wdata[b] = '0;
        for (int m = 0; m < 2; m++) begin
          ram_ce[b][m] = 1'b1;
          ram_we[b][m] = 1'b1;
        end
      end else if ((op_phase == 2'd1) & (op_bank == 1'(b))) begin
        ram_addr[b] = op_set;
        for (int m = 0; m < 2; m++) begin
          ram_ce[b][m] = 1'b1;
        end
      end else if (op_data & op_rmw & (op_bank == 1'(b))) begin
        ram_addr[b] = op_set;
        for (int m = 0; m < 2; m++) begin
          ram_ce[b][m] = op_write & (write_way[1] == 1'(m));
          ram_we[b][m] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_busy[b] = sweep_busy | ((op_bank == 1'(b)) & ((op_phase == 2'd1) | (op_data & op_rmw)));
    end
  end

  // MARK QUEUE
  assign markq_full = (markq_count == 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      markq_count <= 2'd0;
    end else begin
      markq_count <= markq_count + 2'(markq_push) - 2'(markq_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (markq_pop) begin
      markq_index[0] <= markq_index[1];
      markq_line[0]  <= markq_line[1];
      markq_page[0]  <= markq_page[1];
    end
    if (markq_push) begin
      if (markq_count == (markq_pop ? 2'd1 : 2'd0)) begin
        markq_index[0] <= copier_mark_index;
        markq_line[0]  <= copier_mark_line;
        markq_page[0]  <= s3_page;
      end else begin
        markq_index[1] <= copier_mark_index;
        markq_line[1]  <= copier_mark_line;
        markq_page[1]  <= s3_page;
      end
    end
  end

  // E2 STAGE
  logic        s2_op;
  logic [5:0]  s2_line;
  logic [11:0] s2_tag;
  logic        s2_bank;
  logic        s2_fresh;             // first cycle: compare from the memory data
  logic        s2_hit_reg;
  logic [8:0]  s2_index_reg;
  logic [27:0] s2_src_reg;
  logic        s2_bit_reg;
  logic        s2_chk_wait;
  logic        s2_count_have;
  logic [13:0] s2_count;
  logic        s2_advance;

  // E2 compare
  logic [127:0] cmp_slot [4];
  logic [3:0]   cmp_match;
  logic [1:0]   cmp_way;
  logic         res_hit;
  logic [8:0]   res_index;
  logic [27:0]  res_src;
  logic         res_bit;
  logic [63:0]  cmp_map;

  assign cmp_map = cmp_slot[cmp_way][MAP_LSB +: 64];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      cmp_slot[w]  = ram_rdata[s2_bank][w / 2][128 * (w % 2) +: 128];
      cmp_match[w] = cmp_slot[w][0] & (cmp_slot[w][DST_LSB +: 28] == s2_page);
    end
    cmp_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (cmp_match[w]) begin
        cmp_way = 2'(w);
      end
    end
  end

  always_comb begin
    if (s2_fresh) begin
      res_hit   = |cmp_match;
      res_index = {s2_bank, s2_index_reg[7:2], cmp_way};
      res_src   = cmp_slot[cmp_way][SRC_LSB +: 28];
      res_bit   = cmp_map[s2_line];
    end else begin
      res_hit   = s2_hit_reg;
      res_index = s2_index_reg;
      res_src   = s2_src_reg;
      res_bit   = s2_bit_reg;
    end
    if (patch_retire & (patch_index == res_index)) begin
      res_hit = 1'b0;
    end
    if (patch_mark & (patch_index == res_index) & (op_line == s2_line)) begin
      res_bit = 1'b1;
    end
  end

  // E3 STAGE
  logic        s3_op;
  logic [11:0] s3_tag;
  logic        s3_hit;
  logic [8:0]  s3_index;
  logic [27:0] s3_src;
  logic        s3_bit;
  logic        s3_chk_wait;
  logic        s3_retry_wait;
  logic        s3_count_have;
  logic [13:0] s3_count;
  logic        s3_advance;
  logic        s3_free;

  // COUNT RESPONSE ROUTING
  // A response appears two edges after its grant; the owner is the oldest stage still waiting.
  logic grant_d1;
  logic grant_d1_retry;
  logic grant_d2;
  logic grant_d2_retry;
  logic rsp_to_s3;
  logic rsp_to_s2;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_d1       <= 1'b0;
      grant_d1_retry <= 1'b0;
      grant_d2       <= 1'b0;
      grant_d2_retry <= 1'b0;
    end else begin
      grant_d1       <= check_fire | retry_fire;
      grant_d1_retry <= retry_fire;
      grant_d2       <= grant_d1;
      grant_d2_retry <= grant_d1_retry;
    end
  end

  assign rsp_to_s3 = chk_rsp_valid & grant_d2 & (grant_d2_retry | s3_chk_wait);
  assign rsp_to_s2 = chk_rsp_valid & grant_d2 & ~grant_d2_retry & ~s3_chk_wait;

  // E4 DECISION
  logic        count_known;
  logic [13:0] count_now;
  logic        shared;
  logic        cam_hit;
  logic        copied;
  logic        wait_now;
  logic        go_break;
  logic        go_mark_copier;
  logic        go_mark_table;

  always_comb begin
    cam_hit = 1'b0;
    for (int e = 0; e < 2; e++) begin
      if ((2'(e) < markq_count) & (markq_index[e] == s3_index) & (markq_line[e] == s3_line)) begin
        cam_hit = 1'b1;
      end
    end
    if ((op_phase != 2'd0) & (op_kind == OP_MARK) & ({op_bank, op_set, op_way} == s3_index) &
        (op_line == s3_line)) begin
      cam_hit = 1'b1;
    end
  end

  assign owner_index = s3_index;
  assign owner_line  = s3_line;

  assign count_known = s3_count_have | (rsp_to_s3 & chk_rsp_hit);
  assign count_now   = s3_count_have ? s3_count : chk_rsp_count;
  assign shared      = count_now > 14'd1;
  assign copied      = s3_bit | cam_hit | (owner_hit & owner_copied);

  always_comb begin
    wait_now       = 1'b0;
    go_break       = 1'b0;
    go_mark_copier = 1'b0;
    go_mark_table  = 1'b0;
    if (s3_op) begin
      if (~count_known) begin
        wait_now = 1'b1;
      end else if (s3_hit) begin
        if (shared) begin
          wait_now = 1'b1;
        end else if (~copied & owner_hit) begin
          wait_now       = owner_line_busy;
          go_mark_copier = ~owner_line_busy;
        end else if (~copied) begin
          wait_now      = markq_full;
          go_mark_table = ~markq_full;
        end
      end else if (shared) begin
        wait_now = ~break_ready;
        go_break = break_ready;
      end
    end
  end

  assign s3_advance = s3_valid & ~wait_now & s4_free;
  assign s3_free    = ~s3_valid | s3_advance;
  assign s2_advance = s2_valid & s3_free;
  assign s2_free    = ~s2_valid | s2_advance;

  assign urgent_valid = s3_valid & s3_op & s3_hit & count_known & shared;
  assign urgent_index = s3_index;

  assign retry_req  = s3_valid & s3_op & ~s3_count_have & ~s3_chk_wait & ~s3_retry_wait;
  assign retry_page = s3_page;

  assign copier_mark_valid = s3_advance & go_mark_copier;
  assign copier_mark_index = s3_index;
  assign copier_mark_line  = s3_line;
  assign markq_push        = s3_advance & go_mark_table;

  assign break_fire = s3_advance & go_break;
  assign break_map  = s3_map;
  assign break_src  = s3_page;
  assign break_line = s3_line;

  assign dec_valid    = s3_advance;
  assign dec_op       = s3_op;
  assign dec_page     = s3_page;
  assign dec_alt_page = go_break ? break_page : s3_src;
  assign dec_use_alt  = go_break | (~s3_op & s3_hit & ~copied);
  assign dec_line     = s3_line;
  assign dec_tag      = s3_tag;
  assign dec_break    = go_break;

  assign s2_write = s2_valid & s2_op;
  assign s3_write = s3_valid & s3_op;

  // E2 REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else if (s2_free) begin
      s2_valid <= s1_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_free) begin
      s2_op               <= s1_op;
      s2_page             <= s1_page;
      s2_orig_page        <= s1_orig_page;
      s2_line             <= s1_line;
      s2_tag              <= s1_tag;
      s2_map              <= s1_map;
      s2_bank             <= s1_bank;
      s2_index_reg[7:2]   <= s1_set;
      s2_fresh            <= 1'b1;
    end else begin
      s2_fresh     <= 1'b0;
      s2_hit_reg   <= res_hit;
      s2_index_reg <= res_index;
      s2_src_reg   <= res_src;
      s2_bit_reg   <= res_bit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_chk_wait   <= 1'b0;
      s2_count_have <= 1'b0;
    end else if (s2_free) begin
      s2_chk_wait   <= check_fire;
      s2_count_have <= 1'b0;
    end else if (rsp_to_s2) begin
      s2_chk_wait   <= 1'b0;
      s2_count_have <= chk_rsp_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (~s2_free & rsp_to_s2) begin
      s2_count <= chk_rsp_count;
    end
  end

  // E3 REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else if (s3_free) begin
      s3_valid <= s2_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_free) begin
      s3_op    <= s2_op;
      s3_page  <= s2_page;
      s3_orig_page <= s2_orig_page;
      s3_line  <= s2_line;
      s3_tag   <= s2_tag;
      s3_map   <= s2_map;
      s3_index <= res_index;
      s3_src   <= res_src;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_free) begin
      s3_hit <= res_hit;
      s3_bit <= res_bit;
    end else begin
      if (patch_retire & (patch_index == s3_index)) begin
        s3_hit <= 1'b0;
      end
      if (patch_mark & (patch_index == s3_index) & (op_line == s3_line)) begin
        s3_bit <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_chk_wait   <= 1'b0;
      s3_retry_wait <= 1'b0;
      s3_count_have <= 1'b0;
    end else if (s3_free) begin
      s3_chk_wait   <= s2_chk_wait & ~rsp_to_s2;
      s3_retry_wait <= 1'b0;
      s3_count_have <= s2_count_have | (rsp_to_s2 & chk_rsp_hit);
    end else begin
      if (retry_fire) begin
        s3_retry_wait <= 1'b1;
      end
      if (rsp_to_s3) begin
        s3_chk_wait   <= 1'b0;
        s3_retry_wait <= 1'b0;
        s3_count_have <= chk_rsp_hit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s3_free) begin
      s3_count <= s2_count_have ? s2_count : chk_rsp_count;
    end else if (rsp_to_s3) begin
      s3_count <= chk_rsp_count;
    end
  end

endmodule
