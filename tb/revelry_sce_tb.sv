`timescale 1ns/1ps

module revelry_sce_tb;

  import sce_tb_model_pkg::*;

  // PORTS OF THE BLOCK
  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;

  logic         host_req_valid = 1'b0;
  logic         host_req_ready;
  logic         host_req_op = 1'b0;
  logic [27:0]  host_req_page = '0;
  logic [5:0]   host_req_line = '0;
  logic [11:0]  host_req_tag = '0;
  logic [23:0]  host_req_map = '0;

  logic         fwd_valid;
  logic         fwd_ready = 1'b0;
  logic         fwd_op;
  logic [27:0]  fwd_page;
  logic [5:0]   fwd_line;
  logic [11:0]  fwd_tag;

  logic         copy_req_valid;
  logic         copy_req_ready = 1'b0;
  logic [27:0]  copy_req_src_page;
  logic [27:0]  copy_req_dst_page;
  logic [5:0]   copy_req_line;
  logic [4:0]   copy_req_id;
  logic         copy_done_valid = 1'b0;
  logic [4:0]   copy_done_id = '0;

  logic         upd_req_valid = 1'b0;
  logic         upd_req_ready;
  logic         upd_req_op = 1'b0;
  logic [27:0]  upd_req_page = '0;
  logic [23:0]  upd_req_map = '0;
  logic         upd_rsp_valid;
  logic         upd_rsp_ready = 1'b0;
  logic         upd_rsp_release;
  logic [27:0]  upd_rsp_page;
  logic [13:0]  upd_rsp_count;
  logic [1:0]   upd_rsp_status;

  logic         meta_req_valid;
  logic         meta_req_ready = 1'b0;
  logic         meta_req_write;
  logic [24:0]  meta_req_addr;
  logic [127:0] meta_req_wdata;
  logic         meta_rsp_valid = 1'b0;
  logic [127:0] meta_rsp_rdata = '0;

  logic         remap_valid;
  logic         remap_ready = 1'b0;
  logic [23:0]  remap_map;
  logic [27:0]  remap_old_page;
  logic [27:0]  remap_new_page;
  logic         remap_ack_valid = 1'b0;
  logic [23:0]  remap_ack_map = '0;

  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  revelry_sce dut (.*);

  // REGISTER MAP
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONFIG     = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_FREE_PUSH  = 12'h00C;
  localparam logic [11:0] REG_CONTROL    = 12'h010;
  localparam logic [11:0] REG_ERROR      = 12'h014;
  localparam logic [11:0] REG_ERROR_PAGE = 12'h018;
  localparam logic [11:0] REG_COUNTERS   = 12'h020;

  localparam int COUNTER_HOST_OPS    = 0;
  localparam int COUNTER_UPD_OPS     = 1;
  localparam int COUNTER_BREAKS      = 2;
  localparam int COUNTER_COPIES_DONE = 3;
  localparam int COUNTER_COPY_LINES  = 4;
  localparam int COUNTER_RELEASES    = 5;
  localparam int COUNTER_HOST_STALLS = 6;

  localparam logic [31:0] ID_VALUE      = 32'h5CE0_0100;
  localparam int          COPIERS       = 8;
  localparam int          REMAP_ENTRIES = 16;
  localparam int          FREE_DEPTH    = 256;
  localparam int          SWEEP_CYCLES  = 256;
  localparam int          RESET_CYCLES  = 8;
  localparam int          MU_WINDOW     = 8;

  // Output ports with a ready driven by the bench
  localparam int PORT_FWD    = 0;
  localparam int PORT_COPY   = 1;
  localparam int PORT_UPDRSP = 2;
  localparam int PORT_META   = 3;
  localparam int PORT_REMAP  = 4;
  localparam int PORT_BRESP  = 5;
  localparam int PORT_RRESP  = 6;
  localparam int PORTS       = 7;

  // RUN SETTINGS
  string       test_name = "workload";
  int unsigned seed = 1;
  real         period_ns = 1.25;
  longint      cycle_limit = 200000;

  sce_reference model = new();

  // PSEUDO-RANDOM NUMBERS
  // A generator of the bench's own keeps runs equal across simulators.
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // CLOCKS
  // cfg_clk toggles on every core_clk rising edge, so their rising edges align.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // BENCH STATE
  longint cycle = 0;
  longint cfg_cycle = 0;
  bit     core_in_reset = 1'b1;
  bit     cfg_in_reset = 1'b1;
  longint core_release_cycle = 0;
  bit     core_sweep_check = 1'b0;
  bit     power_on = 1'b1;
  bit     host_stalls_counting = 1'b0;
  int     host_stalls = 0;
  int     host_stalls_sweep = 0;
  bit     xcheck_armed = 1'b0;
  bit     finished = 1'b0;

  int     backpressure[PORTS];
  bit     hold_low[PORTS];
  int     copy_delay_low = 1;
  int     copy_delay_high = 8;
  int     meta_delay_low = 2;
  int     meta_delay_high = 12;
  int     ack_delay_low = 0;
  int     ack_delay_high = 6;
  int     acks_allowed = -1;
  // Map whose remap_ack goes out in the cycle in which its last request with the old page is driven (ack_beside)
  int     ack_beside_map = -1;
  int     release_push_delay = 20;
  bit     push_back_released = 1'b1;
  // Copy completions held back: all of them, except those of the destinations released one by one
  bit     copy_hold_all = 1'b0;
  bit     copy_release[int unsigned];

  // Mapping unit queues: intents wait for translation; at most MU_WINDOW translated requests wait for acceptance
  typedef struct {
    bit          write;
    int          map;
    int          line;
    int          gap;
    int unsigned page;
    int          tag;
  } host_item_t;

  typedef struct {
    bit          decrement;
    bit          break_clone;
    int          map;
    int          new_map;
    int          gap;
    int unsigned page;
  } update_item_t;

  typedef struct {
    int          map;
    int unsigned old_page;
    longint      due;
  } ack_item_t;

  typedef struct {
    int          id;
    longint      due;
  } done_item_t;

  typedef struct {
    logic [127:0] data;
    longint       due;
  } meta_item_t;

  typedef struct {
    int unsigned page;
    longint      due;
  } push_item_t;

  host_item_t   host_intents[$];
  host_item_t   host_window[$];
  update_item_t update_intents[$];
  update_item_t update_window[$];
  ack_item_t    acks[$];
  done_item_t   copies_out[$];
  meta_item_t   meta_out[$];
  push_item_t   push_later[$];
  int unsigned  push_now[$];
  int           host_gap_left = 0;
  int           update_gap_left = 0;
  int           next_tag = 0;
  int           remaps_unacked = 0;
  int           remaps_unacked_peak = 0;
  int           remaps_total = 0;
  longint       last_copy_request_cycle = -10;

  logic [127:0] meta_store[int unsigned];
  bit           meta_filled[int unsigned];

  // traffic generation
  int     generate_mode = 0;
  int     write_percent = 30;
  int     update_percent = 100;
  int     host_percent = 100;
  int     live_low = 16;
  int     live_high = 48;
  int     host_maps[$];
  int     spare_maps[$];
  int     remaps_received[int];
  int     acks_sent[int];
  int     host_hold_until[int];
  int     update_maps[$];
  int     break_interval = 0;
  int     break_targets[$];
  longint last_break_clone = 0;

  // measurement
  longint last_disturb_cycle = 0;
  int     forward_latency_max = 0;
  int     forward_latency_samples = 0;
  longint pending_latency_accept[$];
  longint pending_latency_forward[$];
  longint window_start = 0;
  int     window_host = 0;
  int     window_update = 0;
  int     window_copy_lines = 0;
  int     window_host_offered = 0;
  int     window_update_offered = 0;
  bit     window_open = 1'b0;
  int     window_meta_fills = 0;
  int     window_copy_idle = 0;
  bit     destination_waits_forbidden = 1'b0;
  longint last_progress_cycle = 0;

  // AXI master
  bit     axi_lock = 1'b0;
  bit     axi_abort = 1'b0;
  logic [3:0] write_strobe = 4'hF;

  // ERRORS AND END
  function automatic void fail(string message);
    model.fail(message);
  endfunction

  task automatic finish_run();
    finished = 1'b1;
    $display("%s: %0d core cycles, %0d errors", test_name, cycle, model.errors);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // METADATA STORE HELPERS
  function automatic int store_count(int unsigned page);
    logic [127:0] line;
    line = '0;
    if (meta_store.exists(page >> 3)) begin
      line = meta_store[page >> 3];
    end
    return int'(line[14 * (page & 7) +: 14]);
  endfunction

  function automatic void store_set_count(int unsigned page, int count);
    logic [127:0] line;
    line = '0;
    if (meta_store.exists(page >> 3)) begin
      line = meta_store[page >> 3];
    end
    line[14 * (page & 7) +: 14] = count[13:0];
    meta_store[page >> 3] = line;
  endfunction

  // WORLD SET-UP
  function automatic void world_page(int unsigned page, int count);
    model.add_page(page, count);
    store_set_count(page, count);
  endfunction

  function automatic int world_map(int unsigned page);
    return model.add_map(page);
  endfunction

  int unsigned free_pages[$];

  // Pages of the epoch live above a base that no earlier epoch used
  function automatic int unsigned epoch_base();
    return (model.epoch * 32'h0002_0000) & 32'h0FFF_FFFF;
  endfunction

  function automatic void reset_bench_state();
    host_intents.delete();
    host_window.delete();
    update_intents.delete();
    update_window.delete();
    acks.delete();
    copies_out.delete();
    meta_out.delete();
    push_later.delete();
    push_now.delete();
    host_maps.delete();
    update_maps.delete();
    spare_maps.delete();
    remaps_received.delete();
    acks_sent.delete();
    host_hold_until.delete();
    free_pages.delete();
    meta_store.delete();
    meta_filled.delete();
    remaps_unacked = 0;
    host_gap_left = 0;
    update_gap_left = 0;
  endfunction

  // Random world: count lines that collide in the direct-mapped count cache, pages shared by up to three maps
  function automatic void world_random(int maps, int shared_percent);
    int unsigned base;
    int unsigned page;
    int made;
    base = epoch_base();
    made = 0;
    while (made < maps) begin
      int tag;
      int index;
      int sharers;
      tag = random_range(0, 3);
      index = random_range(0, 1);
      page = base + (tag << 14) + (index << 6) + (random_range(0, 7) << 3) + random_range(0, 7);
      if (model.get_state(page) != PAGE_UNUSED) begin
        continue;
      end
      sharers = random_percent(shared_percent) ? random_range(2, 3) : 1;
      world_page(page, sharers);
      for (int i = 0; i < sharers; i++) begin
        host_maps.push_back(world_map(page));
      end
      made += sharers;
    end
    for (int i = 0; i < 240; i++) begin
      page = base + 32'h0001_0000 + (random_range(0, 3) << 14) + (i << 3) + random_range(0, 7);
      if (model.get_state(page) != PAGE_UNUSED) begin
        continue;
      end
      model.page_state[page] = PAGE_UNUSED;
      free_pages.push_back(page);
    end
  endfunction

  // Workload world: 64 count lines of one tag spread over the eight banks; page 0 of each line for the host,
  // page 1 for clone and delete traffic, pages 2 to 7 free
  function automatic void world_workload();
    int unsigned base;
    base = epoch_base();
    for (int line = 0; line < 64; line++) begin
      world_page(base + line * 8, 1);
      host_maps.push_back(world_map(base + line * 8));
      world_page(base + line * 8 + 1, 1);
      update_maps.push_back(world_map(base + line * 8 + 1));
    end
    for (int slot = 2; slot < 8; slot++) begin
      for (int line = 0; line < 64; line++) begin
        free_pages.push_back(base + line * 8 + slot);
      end
    end
  endfunction

  // MAPPING UNIT: INTENTS
  bit clone_flag[int];

  function automatic bit is_clone(int map);
    return clone_flag.exists(map);
  endfunction

  function automatic void host_op(bit write, int map, int line, int gap = 0);
    host_item_t item;
    item.write = write;
    item.map = map;
    item.line = line;
    item.gap = gap;
    item.page = 0;
    item.tag = 0;
    model.host_translated(write, map);
    host_intents.push_back(item);
  endfunction

  function automatic int clone_op(int map, int gap = 0, bit break_clone = 1'b0);
    update_item_t item;
    int new_map;
    new_map = model.new_map_id();
    model.map_state[new_map] = MAP_CREATING;
    model.map_clones[map]++;
    clone_flag[new_map] = 1'b1;
    item.decrement = 1'b0;
    item.break_clone = break_clone;
    item.map = map;
    item.new_map = new_map;
    item.gap = gap;
    item.page = 0;
    update_intents.push_back(item);
    return new_map;
  endfunction

  function automatic void delete_op(int map, int gap = 0);
    update_item_t item;
    model.map_state[map] = MAP_DELETING;
    item.decrement = 1'b1;
    item.break_clone = 1'b0;
    item.map = map;
    item.new_map = 0;
    item.gap = gap;
    item.page = 0;
    update_intents.push_back(item);
  endfunction

  // Mapping unit rules of the integration notes: a clone through m waits until every host request of m is
  // accepted, and m sends no host request until the clone's response and then the ack of every remap of m
  // received before it.
  function automatic bit map_host_allowed(int map);
    return model.get_map_state(map) == MAP_LIVE && model.map_clones[map] == 0
           && (!host_hold_until.exists(map) || acks_sent[map] >= host_hold_until[map]);
  endfunction

  function automatic bit map_can_read(int map);
    return map_host_allowed(map);
  endfunction

  function automatic bit map_can_write(int map);
    return map_host_allowed(map);
  endfunction

  function automatic bit host_waiting(int map);
    foreach (host_intents[i]) if (host_intents[i].map == map) return 1'b1;
    foreach (host_window[i]) if (host_window[i].map == map) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit map_can_clone(int map);
    return model.get_map_state(map) == MAP_LIVE && model.map_pending_writes[map] == 0 && !host_waiting(map);
  endfunction

  function automatic bit map_can_delete(int map);
    return model.get_map_state(map) == MAP_LIVE && model.map_pending_ops[map] == 0 && model.map_clones[map] == 0;
  endfunction

  function automatic int live_map_count();
    int live;
    live = 0;
    foreach (model.map_state[map]) begin
      if (model.map_state[map] == MAP_LIVE || model.map_state[map] == MAP_CREATING) begin
        live++;
      end
    end
    return live;
  endfunction

  // A clone made for a break must not raise the count of an active copy's destination: the breaking write after it
  // would wait for that copy to retire (ordering rule 4). The clone applies to the page it is translated with, or to
  // the new page of a break of the map whose remap has not arrived yet.
  function automatic bit break_clone_page_ready(int map);
    return !model.has_pending_page(map) && !copy_destination_active(model.map_page[map]);
  endfunction

  // A break clone withdrawn at translation; the next one is chosen in the following cycle
  function automatic void withdraw_break_clone(update_item_t item);
    model.map_clones[item.map]--;
    model.map_state[item.new_map] = MAP_DEAD;
    foreach (break_targets[i]) begin
      if (break_targets[i] == item.map) begin
        break_targets.delete(i);
        break;
      end
    end
    last_break_clone = cycle - break_interval;
  endfunction

  // Translation into the mapping unit's window of requests not yet accepted
  function automatic void translate();
    while (host_window.size() + update_window.size() < MU_WINDOW
           && (host_intents.size() > 0 || update_intents.size() > 0)) begin
      bit take_host;
      take_host = host_intents.size() > 0
                  && (update_intents.size() == 0 || host_window.size() <= update_window.size());
      if (take_host) begin
        host_item_t item;
        item = host_intents.pop_front();
        item.page = model.map_page[item.map];
        item.tag = next_tag;
        next_tag = (next_tag + 1) % 4096;
        host_window.push_back(item);
      end else begin
        update_item_t item;
        item = update_intents.pop_front();
        if (item.break_clone && !break_clone_page_ready(item.map)) begin
          withdraw_break_clone(item);
          continue;
        end
        item.page = model.map_page[item.map];
        update_window.push_back(item);
      end
    end
  endfunction

  function automatic bit window_holds(int map, int unsigned page);
    foreach (host_window[i]) begin
      if (host_window[i].map == map && host_window[i].page == page) begin
        return 1'b1;
      end
    end
    foreach (update_window[i]) begin
      if (update_window[i].map == map && update_window[i].page == page) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // MAPPING UNIT: UPDATE RESPONSES
  function automatic void mapping_update_done(update_record_t record, bit [1:0] status, int unsigned page);
    if (!record.decrement) begin
      model.map_clones[record.map]--;
      host_hold_until[record.map] = 0;
      if (remaps_received.exists(record.map)) begin
        host_hold_until[record.map] = remaps_received[record.map];
      end
      if (!acks_sent.exists(record.map)) begin
        acks_sent[record.map] = 0;
      end
      if (status == STATUS_SATURATED) begin
        model.map_state[record.new_map] = MAP_DEAD;
      end else begin
        model.map_state[record.new_map] = MAP_LIVE;
        model.map_page[record.new_map] = page;
        for (int line = 0; line < LINES; line++) begin
          model.logical[line_key(record.new_map, line)] = model.logical[line_key(record.map, line)];
        end
      end
    end else begin
      model.map_state[record.map] = MAP_DEAD;
    end
  endfunction

  // COPY INTERVAL CHECKER (release 1.2)
  // CONTROL[7:4] = N: a line issues (enters the copy port register) only once 2N + 1 core_clk cycles have passed
  // since the last copy_req transfer, and it transfers at the earliest in the cycle after its issue. The interval
  // run arms this checker; every other run leaves it off. It sees the issue of each request as the rise of
  // copy_req_valid (the issue cycle is the cycle before: a request never follows a transfer in the next cycle),
  // keeps the N that the core side holds from the bench's own CONTROL writes and resets, and judges whether a
  // line waits from the reference model. Each check at the edge of cycle c is about the issue decision of cycle
  // c - 1, so it uses the state that held up to c - 1.
  //
  // For every request it asserts:
  //   - spacing: the issue comes at least 2N + 1 cycles after the last transfer, and the transfer at least
  //     2 x (N + 1) cycles after it, with N the lowest value the core side may hold in the issue cycle;
  //   - no issue while copy pause is surely held;
  //   - steady state (a line waiting in every cycle from the last transfer on, nothing exempt since it, and
  //     either N above 0 or, at N = 0, the last request transferred in the cycle after its issue): the issue
  //     comes exactly 2N + 1 cycles after the transfer. With N above 0 a candidate picked while the interval is
  //     shut is held until it ends, so this holds after back-pressure too; at N = 0 release 1.1's pick parity
  //     stands, and a request after back-pressure may come one cycle later;
  //   - otherwise, once a line has waited without a break from cycle A on, with A no earlier than the cycle before
  //     the interval ends and no earlier than the end of the last exempt cycle: the issue comes by A + 2. A
  //     candidate is picked every other cycle, so the candidate of a waiting line is checked in A + 1 or A + 2;
  //     this is the one cycle of parity after back-pressure at N = 0, after a pause or after a change of N.
  // A cycle is exempt from the last two (the first two always hold, with the lower N) when:
  //   - N or pause may be changing on the core side: from the start of a CONTROL write until one cycle after the
  //     first edge that sees its bvalid (the register file applies a write at the edge where bvalid rises and the
  //     bridge takes it at the next core_clk edge; the one cycle more allows the crossing's edge, which coincides
  //     with a cfg_clk edge in this bench, to be taken one edge either way in zero-delay gate-level simulation),
  //     and for ten cycles from the assertion of cfg_rst_n (the register file's synchronous reset acts at the
  //     third cfg_clk edge, six core_clk cycles at most, then the bridge register);
  //   - copy pause may be held (a paused sequencer picks no candidate);
  //   - a host write that may exclude or unmark the candidate is in the block: a write accepted and not yet
  //     forwarded, and the two cycles after its forward, whose page (or the new page of a break of its map not yet
  //     remapped) is a copy's destination and whose line is the line in flight or one of the next three lines of
  //     that copy not yet done (a host write in E3 or E4 to the candidate's line keeps it from issuing, and a
  //     write's mark between the pick and the check makes the candidate's copier not ready; either costs the
  //     candidate's two cycles);
  //   - the core is in reset, and until the first transfer after it (no transfer to count from).
  // A line waits, in the model, when a copier's copy is active and not possibly finished by accepted writes, the
  // copier has no line outstanding and none in the port register, its last copy_done was driven at least three
  // edges before (registered at the port, then clearing the line's outstanding state), and a line of its copy is
  // neither done, issued, written by the host nor named by an accepted write. A copier that the model has not yet
  // seen issue is not counted, which only makes the checks apply less often.
  bit          ivl_on = 1'b0;
  // N and pause held on the core side: exact values, and the range while they may be changing
  int          ivl_n = 0;
  bit          ivl_pause = 1'b0;
  int          ivl_n_lo = 0;
  bit          ivl_pause_maybe = 1'b0;
  int          ivl_n_next = 0;
  bit          ivl_pause_next = 1'b0;
  bit          ivl_ctl_busy = 1'b0;
  bit          ivl_commit_pending = 1'b0;
  longint      ivl_unsure_until = -1;
  bit          ivl_bvalid_prev = 1'b0;
  // CONTROL as the register file holds it
  int          ivl_cfg_n = 0;
  bit          ivl_cfg_pause = 1'b0;
  // requests
  longint      ivl_t_prev = -1;
  longint      ivl_rise = -1;
  longint      ivl_rise_log[$];
  bit          ivl_aligned = 1'b0;
  bit          ivl_wait_issue = 1'b0;
  int          ivl_issue_n_lo = 0;
  bit          ivl_valid_prev = 1'b0;
  bit          ivl_transfer_prev = 1'b0;
  int          ivl_n_lo_prev = 0;
  bit          ivl_pause_sure_prev = 1'b0;
  longint      ivl_run_start = -1;
  longint      ivl_clear_from = 0;
  longint      ivl_touch_until = -1;
  longint      ivl_done_cycle[COPIERS];
  // tallies
  int          ivl_transfers = 0;
  int          ivl_exact = 0;
  int          ivl_bounded = 0;
  int          ivl_exempt = 0;
  // URGENT EXEMPT WINDOW (release 1.4): the window that the ports allow in the cycle before, the last cycle of its
  // widening, the bit's next value while a write crosses, and the issues that only the window allows
  bit          ivl_win_prev = 1'b0;
  longint      ivl_win_until = -1;
  bit          ivl_x_next = 1'b0;
  int          ivl_win_issues = 0;
  int          ivl_win_cycles = 0;
  int          ivl_open_held = 0;
  int          ivl_close_held = 0;
  longint      ivl_open_check = -1;
  // the figure: transfers in the 1,000 cycles from a transfer
  bit          ivl_count_arm = 1'b0;
  longint      ivl_count_from = -1;
  int          ivl_count = 0;
  bit          ivl_count_done = 1'b0;

  // URGENT EXEMPT (release 1.4): what the directed cases watch
  // The bench observes the block at its ports alone, so it cannot see the window's registered causes; it judges a
  // superset of the window from the port traffic and its model (exempt_window_maybe). +exempt_window=copying gives
  // the checker a window that ends once the copy that a write waits on has no line left to copy, without the
  // retirement that ends the wait and the hint's registered cycle: a definition that the correct RTL fails.
  bit          exempt_bad_copying = 1'b0;
  int          exempt_watch_map = -1;
  int          exempt_watch_line = -1;
  bit          exempt_watch_write = 1'b1;
  bit          exempt_watch_urgent = 1'b0;
  longint      exempt_watch_accept = -1;
  longint      exempt_watch_forward = -1;
  int          exempt_lines_at_accept = -1;
  int unsigned exempt_watch_page = 0;
  longint      exempt_arm_cycle = -1;
  longint      exempt_transfer_cycle[32];
  longint      exempt_last_done = -1;
  int          exempt_watch_bank = -1;
  int          exempt_watch_set = -1;
  int          exempt_k_max = 0;
  // The bit written during a window, at the ports (section Urgent exempt, the bit written during a window): the
  // register file applies the write at the cfg_clk edge where bvalid rises, the bridge registers the bit at the
  // next core_clk edge, and from the cycle after that edge the sequencer's issue decision uses it; the issue enters
  // the port register at the next edge. With B the first cycle whose edge sees bvalid (the apply was at the edge
  // before, so the bridge takes the bit at the edge of B), a line held for the interval at N = 15 with the bit
  // written 1 issues in cycle B + 1 (copy_req_valid seen first at the edge of B + 2), and with the bit written 0
  // an issue in cycle B - 1 is still in the window (seen at the edge of B + 1), one in cycle B is not.
  bit          exempt_toggle_arm = 1'b0;
  longint      exempt_toggle_b = -1;
  bit          exempt_toggle_to = 1'b0;
  bit          exempt_toggle_applies = 1'b0;
  bit          exempt_toggle_checked = 1'b0;

  // The window's causes cannot be seen at the ports. A cycle may be in the window when the core side may hold
  // CONTROL[2] set (the value that the last write or reset gave it once it has crossed, either value while one may
  // be crossing) and a cause may hold: a host write accepted and not yet transferred on the forward port whose page,
  // as named or as redirected by a break of its map, is the destination of an active copy with a count that may be
  // above one (the urgent hint rises 5 cycles after such a write's acceptance at the earliest and falls before its
  // forward transfer), or a free page on the free list in a copy-table set that may hold four copies (the free list
  // can spend its tries only on such heads). The superset is widened by EXEMPT_WIDEN cycles after it ends.
  localparam int EXEMPT_WIDEN = 2;

  function automatic bit exempt_bit_maybe();
    return model.exempt_core || (!model.exempt_sure && ivl_x_next);
  endfunction

  function automatic bit exempt_window_maybe();
    if (!exempt_bit_maybe()) begin
      return 1'b0;
    end
    return model.exempt_window(1'b1, model.destination_wait_possible(exempt_bad_copying), model.set_full_possible());
  endfunction

  function automatic int exempt_lines_left(int unsigned page);
    bit [63:0] gone;
    int left;
    gone = '0;
    if (model.copy_exists.exists(page) && model.copy_exists[page]) begin
      gone = model.copy_done_lines[page] | model.copy_issued_lines[page];
    end
    if (model.host_written.exists(page)) begin
      gone |= model.host_written[page];
    end
    left = 0;
    for (int line = 0; line < LINES; line++) begin
      left += !gone[line];
    end
    return left;
  endfunction

  function automatic void ivl_reset_requests();
    ivl_t_prev = -1;
    ivl_rise = -1;
    ivl_aligned = 1'b0;
    ivl_wait_issue = 1'b0;
    ivl_run_start = -1;
    for (int id = 0; id < COPIERS; id++) begin
      ivl_done_cycle[id] = -100;
    end
  endfunction

  function automatic bit ivl_copy_page(int unsigned page);
    if (copy_destination_active(page)) begin
      return 1'b1;
    end
    // a break's new page: its copy may have started before the remap opens it in the model
    return model.from_break.exists(page) && model.get_state(page) == PAGE_USED && !model.copy_exists.exists(page);
  endfunction

  // The line in flight (or the first line) and the next three lines not yet done of the copy into a page
  function automatic bit [63:0] ivl_next_lines(int unsigned page);
    bit [63:0] done;
    bit [63:0] lines;
    int start;
    int found;
    done = '0;
    if (model.copy_exists.exists(page) && model.copy_exists[page]) begin
      done = model.copy_done_lines[page];
    end
    if (model.host_written.exists(page)) begin
      done |= model.host_written[page];
    end
    start = 0;
    for (int id = 0; id < COPIERS; id++) begin
      if (model.copier_destination[id] == page && copy_destination_active(page)) begin
        start = model.copier_line[id];
      end
    end
    lines = '0;
    lines[start] = 1'b1;
    found = 0;
    for (int i = 0; i < LINES && found < 3; i++) begin
      int line;
      line = (start + i) % LINES;
      if (!done[line]) begin
        lines[line] = 1'b1;
        found++;
      end
    end
    return lines;
  endfunction

  function automatic bit ivl_write_hits(int unsigned page, int line);
    bit [63:0] lines;
    if (!ivl_copy_page(page)) begin
      return 1'b0;
    end
    lines = ivl_next_lines(page);
    return lines[line];
  endfunction

  // A write in the block that may exclude or unmark a copier's candidate
  function automatic bit ivl_touches(host_record_t record);
    if (!record.write) begin
      return 1'b0;
    end
    if (ivl_write_hits(record.page, record.line)) begin
      return 1'b1;
    end
    foreach (model.owner[page]) begin
      if (model.owner[page] == record.map && ivl_write_hits(page, record.line)) begin
        return 1'b1;
      end
    end
    if (model.map_page.exists(record.map) && model.map_page[record.map] != record.page
        && ivl_write_hits(model.map_page[record.map], record.line)) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Lines of a page named by writes accepted and not yet forwarded (marked in the block, not yet in the model)
  function automatic bit [63:0] ivl_pending_lines(int unsigned page);
    bit [63:0] lines;
    lines = '0;
    foreach (model.host_accepted[i]) begin
      if (model.host_accepted[i].write) begin
        if (model.host_accepted[i].page == page
            || (model.owner.exists(page) && model.owner[page] == model.host_accepted[i].map)) begin
          lines[model.host_accepted[i].line] = 1'b1;
        end
      end
    end
    return lines;
  endfunction

  // A line waiting, in the model, on a copier that can issue it in this cycle
  function automatic bit ivl_line_waiting();
    for (int id = 0; id < COPIERS; id++) begin
      int unsigned page;
      bit [63:0] left;
      if (model.copier_busy[id] || cycle - ivl_done_cycle[id] < 3) begin
        continue;
      end
      if (copy_req_valid === 1'b1 && copy_req_id == id) begin
        continue;
      end
      page = model.copier_destination[id];
      if (!copy_destination_active(page) || model.copy_may_be_finished(page)) begin
        continue;
      end
      left = ~(model.copy_done_lines[page] | model.copy_issued_lines[page]);
      if (model.host_written.exists(page)) begin
        left &= ~model.host_written[page];
      end
      left &= ~ivl_pending_lines(page);
      if (left != '0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void interval_step();
    bit unsure;
    int n_lo;
    bit pause_maybe;
    bit exempt;
    bit rise;
    bit transfer;
    bit waiting;
    bit steady;
    bit win;
    longint g;
    longint a;

    // a CONTROL write's response: the register file applied it at the edge where bvalid rose
    if (ivl_ctl_busy && s_axi_bvalid === 1'b1 && !ivl_bvalid_prev && s_axi_awaddr == REG_CONTROL) begin
      ivl_ctl_busy = 1'b0;
      ivl_unsure_until = cycle + 1;
      ivl_commit_pending = 1'b1;
      if (exempt_toggle_arm) begin
        exempt_toggle_arm = 1'b0;
        exempt_toggle_b = cycle;
        exempt_toggle_to = ivl_x_next;
        exempt_toggle_checked = 1'b0;
        // a cause held (the watched write waits with its hint raised), N = 15 before and after, no pause, no
        // host write that may hold the candidate, and a line waiting since at least two cycles before
        exempt_toggle_applies = exempt_watch_urgent && exempt_watch_accept >= 0 && exempt_watch_forward < 0
            && cycle >= exempt_watch_accept + EXEMPT_HINT_CYCLES + 2 && model.exempt_sure == 1'b0
            && model.exempt_core == !ivl_x_next && ivl_n == 15 && ivl_n_next == 15 && !ivl_pause && !ivl_pause_next
            && !core_in_reset && cycle > ivl_touch_until + 1 && ivl_t_prev >= 0 && ivl_run_start >= 0
            && ivl_run_start <= cycle - 3;
        if (ivl_x_next) begin
          // written 1: no request since the last transfer, none in the port register, and the interval of N = 15
          // not ending by itself before the edge of B + 3
          exempt_toggle_applies = exempt_toggle_applies && ivl_wait_issue && copy_req_valid !== 1'b1
              && cycle + 3 - ivl_t_prev < 2 * ivl_n + 2;
        end else begin
          // written 0: the window's steady rate of N = 0, requests seen at B - 3 and B - 1 and transferred at once,
          // so that a candidate is checked in cycle B - 1, two cycles after the transfer
          exempt_toggle_applies = exempt_toggle_applies && ivl_rise == cycle - 1 && ivl_t_prev == cycle - 1
              && ivl_rise_log.size() >= 2 && ivl_rise_log[ivl_rise_log.size() - 2] == cycle - 3;
        end
      end
    end
    ivl_bvalid_prev = s_axi_bvalid === 1'b1;
    if (ivl_commit_pending && !ivl_ctl_busy && cycle > ivl_unsure_until) begin
      ivl_n = ivl_n_next;
      ivl_pause = ivl_pause_next;
      model.exempt_core = ivl_x_next;
      model.exempt_sure = 1'b1;
      ivl_commit_pending = 1'b0;
    end
    unsure = ivl_ctl_busy || ivl_commit_pending;
    n_lo = unsure ? ivl_n_lo : ivl_n;
    pause_maybe = unsure ? ivl_pause_maybe : ivl_pause;

    // copy completions driven at the previous edge
    if (copy_done_valid) begin
      ivl_done_cycle[copy_done_id] = cycle - 1;
    end

    // host writes in the block that may exclude or unmark a candidate
    foreach (model.host_accepted[i]) begin
      if (ivl_touches(model.host_accepted[i])) begin
        ivl_touch_until = cycle + 2;
      end
    end
    exempt = unsure || pause_maybe || cycle <= ivl_touch_until || core_in_reset;

    // the urgent exempt window that the ports allow in the cycle that ends at this edge (a superset of the
    // interface's window, widened); a line issued in a cycle of it may take N as 0. At N = 0 the window gates
    // nothing, so with N = 0 held on the core side it exempts nothing: every check of release 1.3 applies in it.
    if (exempt_window_maybe()) begin
      ivl_win_until = cycle + EXEMPT_WIDEN;
    end
    win = cycle <= ivl_win_until;
    if (win) begin
      ivl_win_cycles++;
    end
    exempt = exempt || ((win || ivl_win_prev) && ivl_n > 0);

    if ($isunknown(copy_req_valid) && !core_in_reset) begin
      fail("copy_req_valid unknown outside core reset");
    end
    rise = copy_req_valid === 1'b1 && (!ivl_valid_prev || ivl_transfer_prev);
    transfer = copy_req_valid === 1'b1 && copy_req_ready;

    // checks on the issue decision of the previous cycle
    if (rise) begin
      if (ivl_pause_sure_prev) begin
        fail($sformatf("copy request issued in cycle %0d with copy pause held on the core side", cycle - 1));
      end
      if (ivl_t_prev >= 0 && ivl_wait_issue && ivl_win_prev && cycle - ivl_t_prev < 2 * ivl_n_lo_prev + 2) begin
        ivl_win_issues++;
      end
      if (ivl_t_prev >= 0 && ivl_wait_issue) begin
        if (!ivl_win_prev && cycle - ivl_t_prev < 2 * ivl_n_lo_prev + 2) begin
          fail($sformatf("copy request issued %0d cycles after the last copy_req transfer (cycle %0d) with N = %0d held on the core side: the issue waits 2N + 1 = %0d cycles",
                         cycle - 1 - ivl_t_prev, ivl_t_prev, ivl_n_lo_prev, 2 * ivl_n_lo_prev + 1));
        end
        steady = (ivl_aligned || ivl_n_lo_prev > 0) && ivl_run_start >= 0 && ivl_run_start <= ivl_t_prev &&
                 ivl_clear_from <= ivl_t_prev;
        if (steady) begin
          ivl_exact++;
        end else if (ivl_run_start >= 0 && ivl_clear_from <= cycle - 1) begin
          ivl_bounded++;
        end else begin
          ivl_exempt++;
        end
      end
      ivl_rise = cycle;
      ivl_rise_log.push_back(cycle);
      if (ivl_rise_log.size() > 256) begin
        void'(ivl_rise_log.pop_front());
      end
      ivl_wait_issue = 1'b0;
      ivl_issue_n_lo = ivl_win_prev ? 0 : ivl_n_lo_prev;
    end else if (ivl_t_prev >= 0 && ivl_wait_issue && copy_req_valid !== 1'b1 && ivl_run_start >= 0
                 && ivl_clear_from <= cycle - 1) begin
      // no issue in cycle - 1 although a line waits and nothing is exempt
      g = ivl_t_prev + 2 * ivl_n + 1;
      steady = (ivl_aligned || ivl_n > 0) && ivl_run_start <= ivl_t_prev && ivl_clear_from <= ivl_t_prev;
      a = ivl_run_start;
      if (g - 1 > a) begin
        a = g - 1;
      end
      if (ivl_clear_from > a) begin
        a = ivl_clear_from;
      end
      if (steady && cycle >= g + 1) begin
        fail($sformatf("steady state, N = %0d: the last copy_req transferred in cycle %0d, the cycle after its issue, and a line has waited since, but no request issued in cycle %0d (2N + 1 after it)",
                       ivl_n, ivl_t_prev, g));
        ivl_wait_issue = 1'b0;
      end else if (cycle >= a + 3) begin
        fail($sformatf("N = %0d: the last copy_req transferred in cycle %0d and a line has waited from cycle %0d with nothing exempt from cycle %0d, but no request issued by cycle %0d",
                       ivl_n, ivl_t_prev, ivl_run_start, ivl_clear_from, a + 2));
        ivl_wait_issue = 1'b0;
      end
    end
    if (transfer) begin
      if (ivl_t_prev >= 0 && cycle - ivl_t_prev < 2 * ivl_issue_n_lo + 2) begin
        fail($sformatf("copy_req transfers in cycles %0d and %0d, %0d apart, with N = %0d held on the core side in the issue cycle: at least 2 x (N + 1) = %0d",
                       ivl_t_prev, cycle, cycle - ivl_t_prev, ivl_issue_n_lo, 2 * ivl_issue_n_lo + 2));
      end
      ivl_aligned = ivl_rise == cycle;
      ivl_t_prev = cycle;
      ivl_wait_issue = 1'b1;
      ivl_transfers++;
      if (ivl_count_arm && ivl_count_from < 0) begin
        ivl_count_from = cycle;
      end
      if (ivl_count_from >= 0 && !ivl_count_done && cycle < ivl_count_from + 1000) begin
        ivl_count++;
      end
    end
    if (ivl_count_from >= 0 && cycle >= ivl_count_from + 999) begin
      ivl_count_done = 1'b1;
    end

    // the window opening with a line held for the interval: a watched host write to an active destination,
    // accepted in cycle a with the bit surely set, raises the urgent hint in cycle a + EXEMPT_HINT_CYCLES (no other
    // request ahead of it, its count check granted and hit at once), the window's first cycle. If a line has waited
    // since before the cycle before and the interval was still shut in it, the held line issues in that first
    // cycle, or, if it can no longer issue, the line of the next offer two cycles later.
    if (ivl_open_check >= 0 && !rise && cycle >= ivl_open_check + 3) begin
      fail($sformatf("urgent exempt window opened in cycle %0d (the cycle %0d after the acceptance of the write to an active destination) with a line held for the interval, and no copy request issued by cycle %0d",
                     ivl_open_check, EXEMPT_HINT_CYCLES, ivl_open_check + 2));
      ivl_open_check = -1;
    end
    if (rise) begin
      ivl_open_check = -1;
    end
    if (exempt_toggle_applies && !exempt_toggle_checked && cycle == exempt_toggle_b + 1) begin
      if (exempt_toggle_to && rise) begin
        fail($sformatf("urgent exempt: CONTROL[2] written 1 with a line held for the interval at N = 15, bvalid seen first at cycle %0d: copy_req_valid rose at cycle %0d, one core_clk edge before the bit can act (expected cycle %0d)",
                       exempt_toggle_b, cycle, exempt_toggle_b + 2));
        exempt_toggle_checked = 1'b1;
      end
      if (!exempt_toggle_to) begin
        if (!rise) begin
          fail($sformatf("urgent exempt: CONTROL[2] written 0 in the window at the rate of N = 0, bvalid seen first at cycle %0d: no copy request seen at cycle %0d, the issue of the cycle before the bridge takes the bit (the last request seen at cycle %0d)",
                         exempt_toggle_b, cycle, exempt_toggle_b - 1));
        end
        exempt_toggle_checked = 1'b1;
      end
    end
    if (exempt_toggle_applies && !exempt_toggle_checked && cycle == exempt_toggle_b + 2) begin
      if (!rise) begin
        fail($sformatf("urgent exempt: CONTROL[2] written 1 with a line held for the interval at N = 15, bvalid seen first at cycle %0d: no copy request seen at cycle %0d, the issue of the first cycle in which the core side holds the bit",
                       exempt_toggle_b, cycle));
      end
      exempt_toggle_checked = 1'b1;
    end
    if (exempt_watch_urgent && exempt_watch_accept >= 0 && exempt_watch_forward < 0
        && cycle == exempt_watch_accept + EXEMPT_HINT_CYCLES && !unsure && model.exempt_core && ivl_n > 0
        && !pause_maybe && !core_in_reset && copy_req_valid !== 1'b1 && ivl_t_prev >= 0
        && cycle - 1 - ivl_t_prev < 2 * ivl_n + 1 && ivl_run_start >= 0 && ivl_run_start <= cycle - 3) begin
      ivl_open_held++;
      ivl_open_check = cycle;
    end
    // the window closing with a line waiting and the interval shut: the next issue is judged against N
    if (!win && ivl_win_prev && !unsure && ivl_n > 0 && ivl_run_start >= 0 && ivl_t_prev >= 0
        && cycle - ivl_t_prev < 2 * ivl_n + 1) begin
      ivl_close_held++;
    end

    // state for the checks at the next edge
    waiting = ivl_line_waiting();
    if (!waiting) begin
      ivl_run_start = -1;
    end else if (ivl_run_start < 0) begin
      ivl_run_start = cycle;
    end
    if (exempt || ivl_t_prev < 0) begin
      ivl_clear_from = cycle + 1;
    end
    ivl_valid_prev = copy_req_valid === 1'b1;
    ivl_transfer_prev = transfer;
    ivl_n_lo_prev = n_lo;
    ivl_pause_sure_prev = !unsure && ivl_pause;
    ivl_win_prev = win;
  endfunction

  // PORT PROCESS
  // Every port of the data path is sampled and driven here, in a fixed order, at each rising edge of core_clk.
  bit           drive_host_valid;
  bit           drive_update_valid;
  longint       core_reset_edge_cycle = -1;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    model.cycle = cycle;
    if (!finished) begin
      port_step();
    end
  end

  task automatic port_step();
    bit progress;
    progress = 1'b0;

    // reset rules on the request ports
    if (core_in_reset) begin
      if (host_req_ready === 1'b1 || upd_req_ready === 1'b1) begin
        fail($sformatf("request ready high while core_rst_n is asserted (host %b, update %b)", host_req_ready, upd_req_ready));
      end
    end
    // both readies rise together, 260 to 264 edges after the release of core_rst_n
    if (core_sweep_check && !core_in_reset) begin
      if (host_req_ready !== upd_req_ready) begin
        fail($sformatf("host_req_ready %b and upd_req_ready %b differ %0d edges after core reset release",
                       host_req_ready, upd_req_ready, cycle - core_release_cycle));
      end
      if (host_req_ready === 1'b1) begin
        // sampled high first at the edge after the one behind which they rose
        if (cycle - core_release_cycle - 1 < 260 || cycle - core_release_cycle - 1 > 264) begin
          fail($sformatf("request readies rose %0d edges after core reset release, expected 260 to 264",
                         cycle - core_release_cycle - 1));
        end
        core_sweep_check = 1'b0;
        host_stalls_counting = 1'b1;
      end else if (cycle - core_release_cycle - 1 > 264) begin
        fail($sformatf("request readies still low %0d edges after core reset release", cycle - core_release_cycle));
        core_sweep_check = 1'b0;
      end
    end
    if (host_stalls_counting && host_req_valid && !host_req_ready) begin
      host_stalls++;
    end
    if (core_sweep_check && !core_in_reset && host_req_valid && !host_req_ready) begin
      host_stalls_sweep++;
    end

    // disturbances seen at the ports, for the latency figure
    if ((host_req_valid && !host_req_ready) || (fwd_valid && !fwd_ready) || meta_req_valid) begin
      last_disturb_cycle = cycle;
    end
    while (pending_latency_forward.size() > 0 && pending_latency_forward[0] < cycle - 1) begin
      longint accept_cycle;
      longint forward_cycle;
      accept_cycle = pending_latency_accept.pop_front();
      forward_cycle = pending_latency_forward.pop_front();
      if (last_disturb_cycle < accept_cycle && window_open) begin
        forward_latency_samples++;
        if (forward_cycle - accept_cycle > forward_latency_max) begin
          forward_latency_max = int'(forward_cycle - accept_cycle);
        end
      end
    end

    // copy interval checker of the interval run: it reads the ports and the model before this edge's transfers
    if (ivl_on) begin
      interval_step();
    end

    // FORWARD PORT
    // Outputs are judged only once the power-on reset has acted; the bench holds every ready low until then.
    if (power_on) begin
      // nothing is taken from the block
    end else if (fwd_valid && fwd_ready) begin
      host_record_t record;
      bit broke;
      broke = model.forward(fwd_op, fwd_page, fwd_line, fwd_tag, record);
      if (record.map == exempt_watch_map && record.line == exempt_watch_line && record.write == exempt_watch_write
          && exempt_watch_accept >= 0 && exempt_watch_forward < 0) begin
        exempt_watch_forward = cycle;
      end
      progress = 1'b1;
      if (!broke && !(record.write && fwd_page != record.page)) begin
        pending_latency_accept.push_back(record.accept_cycle);
        pending_latency_forward.push_back(cycle);
      end else begin
        last_disturb_cycle = cycle;
      end
    end

    // COPY PORT
    if (!power_on && copy_req_valid && copy_req_ready) begin
      done_item_t item;
      model.copy_request(copy_req_src_page, copy_req_dst_page, copy_req_line, copy_req_id);
      exempt_transfer_cycle[copy_req_id] = cycle;
      if (cycle - last_copy_request_cycle < 2) begin
        fail($sformatf("copy requests transferred in consecutive cycles (%0d and %0d)", last_copy_request_cycle, cycle));
      end
      if (copy_req_id >= COPIERS) begin
        fail($sformatf("copy request id %0d with %0d copiers", copy_req_id, COPIERS));
      end
      item.id = copy_req_id;
      item.due = cycle + random_range(copy_delay_low, copy_delay_high);
      copies_out.push_back(item);
      last_copy_request_cycle = cycle;
      progress = 1'b1;
    end

    // UPDATE RESPONSES AND RELEASE MESSAGES
    if (!power_on && upd_rsp_valid && upd_rsp_ready) begin
      progress = 1'b1;
      if (upd_rsp_release) begin
        model.release_message(upd_rsp_page, upd_rsp_count, upd_rsp_status);
        if (push_back_released) begin
          push_item_t item;
          item.page = upd_rsp_page;
          item.due = cycle + random_range(1, release_push_delay);
          push_later.push_back(item);
        end
      end else begin
        update_record_t record;
        if (model.update_response(upd_rsp_page, upd_rsp_count, upd_rsp_status, record)) begin
          mapping_update_done(record, upd_rsp_status, upd_rsp_page);
        end
      end
    end

    // REMAP PORT
    if (!power_on && remap_valid && remap_ready) begin
      ack_item_t item;
      model.remap(remap_map, remap_old_page, remap_new_page);
      item.map = remap_map;
      item.old_page = remap_old_page;
      item.due = cycle + random_range(ack_delay_low, ack_delay_high);
      acks.push_back(item);
      remaps_unacked++;
      remaps_total++;
      if (remaps_received.exists(remap_map)) begin
        remaps_received[remap_map] = remaps_received[remap_map] + 1;
      end else begin
        remaps_received[remap_map] = 1;
      end
      if (remaps_unacked > remaps_unacked_peak) begin
        remaps_unacked_peak = remaps_unacked;
      end
      if (remaps_unacked > REMAP_ENTRIES) begin
        fail($sformatf("%0d remaps outstanding without acknowledgement, the pending-remap table holds %0d",
                       remaps_unacked, REMAP_ENTRIES));
      end
      progress = 1'b1;
    end

    // METADATA PORT
    if (!power_on && meta_req_valid && meta_req_ready) begin
      progress = 1'b1;
      if (meta_req_write) begin
        if (meta_req_wdata[127:112] != '0) begin
          fail($sformatf("metadata write to line 0x%07h with bits 127:112 = 0x%04h", meta_req_addr, meta_req_wdata[127:112]));
        end
        // the sweep empties the count cache, so every write-back is of a line filled since the core reset
        if (!meta_filled.exists(meta_req_addr)) begin
          fail($sformatf("metadata write-back of line 0x%07h, which was not filled since the core reset", meta_req_addr));
        end
        meta_store[meta_req_addr] = meta_req_wdata;
      end else begin
        meta_item_t item;
        longint earliest;
        meta_filled[meta_req_addr] = 1'b1;
        if (window_open) begin
          window_meta_fills++;
        end
        // A missing key is not read through a conditional: Verilator would add it with a start-state value.
        item.data = '0;
        if (meta_store.exists(meta_req_addr)) begin
          item.data = meta_store[meta_req_addr];
        end
        earliest = meta_out.size() > 0 ? meta_out[$].due + 1 : 0;
        item.due = cycle + random_range(meta_delay_low, meta_delay_high);
        if (item.due < earliest) begin
          item.due = earliest;
        end
        meta_out.push_back(item);
      end
    end

    // REQUEST PORTS: acceptance
    if (host_req_valid && host_req_ready) begin
      host_item_t item;
      progress = 1'b1;
      if (core_in_reset) begin
        fail("host request accepted while core_rst_n is asserted");
      end
      item = host_window.pop_front();
      if (destination_waits_forbidden && item.write && copy_destination_active(item.page)
          && model.count_low(item.page) >= 2) begin
        fail($sformatf("write of map %0d to page 0x%07h, an active copy's destination with count %0d: it waits for the copy (ordering rule 4), outside the workload's conditions",
                       item.map, item.page, model.count_low(item.page)));
      end
      model.host_accept(item.write, item.map, item.line, item.page, item.tag, model.map_page[item.map] != item.page);
      if (item.map == exempt_watch_map && item.line == exempt_watch_line && item.write == exempt_watch_write
          && exempt_watch_accept < 0) begin
        exempt_watch_accept = cycle;
        exempt_lines_at_accept = exempt_lines_left(exempt_watch_page);
      end
      if (window_open) begin
        window_host++;
      end
    end
    if (upd_req_valid && upd_req_ready) begin
      update_item_t item;
      progress = 1'b1;
      if (core_in_reset) begin
        fail("count update accepted while core_rst_n is asserted");
      end
      item = update_window.pop_front();
      model.update_accept(item.decrement, item.map, item.new_map, item.page);
      if (window_open) begin
        window_update++;
      end
    end

    if (progress) begin
      last_progress_cycle = cycle;
    end
    if (window_open) begin
      window_host_offered += host_req_valid;
      window_update_offered += upd_req_valid;
      window_copy_idle += copies_out.size() == 0 && !copy_req_valid;
    end

    // TRAFFIC
    generate_traffic();
    translate();

    // DRIVE: request ports hold a request until it is accepted
    if (host_req_valid && !host_req_ready && host_window.size() > 0) begin
      drive_host_valid = 1'b1;
    end else if (host_window.size() > 0 && host_gap_left == 0 && host_window[0].gap > 0) begin
      host_gap_left = host_window[0].gap;
      host_window[0].gap = 0;
      drive_host_valid = 1'b0;
    end else if (host_gap_left > 0) begin
      host_gap_left--;
      drive_host_valid = 1'b0;
    end else begin
      drive_host_valid = host_window.size() > 0;
    end
    host_req_valid <= drive_host_valid;
    if (drive_host_valid) begin
      host_req_op <= host_window[0].write;
      host_req_page <= host_window[0].page[27:0];
      host_req_line <= host_window[0].line[5:0];
      host_req_tag <= host_window[0].tag[11:0];
      host_req_map <= host_window[0].map[23:0];
    end else begin
      host_req_op <= random_word() % 2;
      host_req_page <= random_word();
      host_req_line <= random_word();
      host_req_tag <= random_word();
      host_req_map <= random_word();
    end

    if (upd_req_valid && !upd_req_ready && update_window.size() > 0) begin
      drive_update_valid = 1'b1;
    end else if (update_window.size() > 0 && update_gap_left == 0 && update_window[0].gap > 0) begin
      update_gap_left = update_window[0].gap;
      update_window[0].gap = 0;
      drive_update_valid = 1'b0;
    end else if (update_gap_left > 0) begin
      update_gap_left--;
      drive_update_valid = 1'b0;
    end else begin
      drive_update_valid = update_window.size() > 0;
    end
    upd_req_valid <= drive_update_valid;
    if (drive_update_valid) begin
      upd_req_op <= update_window[0].decrement;
      upd_req_page <= update_window[0].page[27:0];
      upd_req_map <= update_window[0].map[23:0];
    end else begin
      upd_req_op <= random_word() % 2;
      upd_req_page <= random_word();
      upd_req_map <= random_word();
    end

    // remap acknowledgements: only when no request of the window still carries the old page, or in the cycle in
    // which the last such request is driven (ack_beside), and while acks_allowed (acknowledgements still to send,
    // or -1 for no limit) permits; the model learns the edge that samples the ack
    remap_ack_valid <= 1'b0;
    foreach (acks[i]) begin
      if (acks_allowed != 0 && acks[i].due <= cycle
          && (!window_holds(acks[i].map, acks[i].old_page) || ack_beside(acks[i].map, acks[i].old_page))) begin
        if (acks_allowed > 0) begin
          acks_allowed--;
        end
        remap_ack_valid <= 1'b1;
        remap_ack_map <= acks[i].map[23:0];
        model.remap_acked(acks[i].map, cycle + 1);
        if (acks_sent.exists(acks[i].map)) begin
          acks_sent[acks[i].map] = acks_sent[acks[i].map] + 1;
        end else begin
          acks_sent[acks[i].map] = 1;
        end
        acks.delete(i);
        remaps_unacked--;
        break;
      end
    end

    // copy completions, one per cycle
    copy_done_valid <= 1'b0;
    begin
      int best;
      best = -1;
      foreach (copies_out[i]) begin
        if (copies_out[i].due <= cycle && (best < 0 || copies_out[i].due < copies_out[best].due)
            && (!copy_hold_all || copy_release.exists(model.copier_destination[copies_out[i].id]))) begin
          best = i;
        end
      end
      if (best >= 0) begin
        copy_done_valid <= 1'b1;
        copy_done_id <= copies_out[best].id[4:0];
        model.copy_done(copies_out[best].id);
        // the last line done of the watched copy, or of a copy into the watched set
        if (exempt_watch_map >= 0 && exempt_watch_forward < 0
            && (model.copier_destination[copies_out[best].id] == exempt_watch_page
                || (copy_bank(model.copier_destination[copies_out[best].id]) == exempt_watch_bank
                    && copy_set(model.copier_destination[copies_out[best].id]) == exempt_watch_set))) begin
          exempt_last_done = cycle + 1;
        end
        // the DRAM cache's latency as the block sees it: edges from the transfer to the edge that samples copy_done
        if (cycle + 1 - exempt_transfer_cycle[copies_out[best].id] > exempt_k_max) begin
          exempt_k_max = int'(cycle + 1 - exempt_transfer_cycle[copies_out[best].id]);
        end
        if (window_open) begin
          window_copy_lines++;
        end
        copies_out.delete(best);
      end
    end

    // metadata read data in request order
    meta_rsp_valid <= 1'b0;
    meta_rsp_rdata <= {4{random_word()}};
    if (meta_out.size() > 0 && meta_out[0].due <= cycle) begin
      meta_item_t item;
      item = meta_out.pop_front();
      meta_rsp_valid <= 1'b1;
      meta_rsp_rdata <= item.data;
    end

    // released pages go back to the free list
    while (push_later.size() > 0 && push_later[0].due <= cycle) begin
      push_item_t item;
      item = push_later.pop_front();
      push_now.push_back(item.page);
    end

    // back-pressure
    fwd_ready <= !hold_low[PORT_FWD] && !random_percent(backpressure[PORT_FWD]);
    copy_req_ready <= !hold_low[PORT_COPY] && !random_percent(backpressure[PORT_COPY]);
    upd_rsp_ready <= !hold_low[PORT_UPDRSP] && !random_percent(backpressure[PORT_UPDRSP]);
    meta_req_ready <= !hold_low[PORT_META] && !random_percent(backpressure[PORT_META]);
    remap_ready <= !hold_low[PORT_REMAP] && !random_percent(backpressure[PORT_REMAP]);
  endtask

  // TRAFFIC GENERATORS
  function automatic bit copy_destination_active(int unsigned page);
    return model.copy_exists.exists(page) && model.copy_exists[page] && !model.copy_complete[page];
  endfunction

  // Dead maps found on the way are dropped from the list
  function automatic int pick_map(ref int maps[$], input int kind);
    for (int attempt = 0; attempt < 32 && maps.size() > 0; attempt++) begin
      int map;
      int slot;
      slot = random_range(0, maps.size() - 1);
      map = maps[slot];
      if (model.get_map_state(map) == MAP_DEAD) begin
        maps[slot] = maps[maps.size() - 1];
        void'(maps.pop_back());
        continue;
      end
      if ((kind == 0 && map_can_read(map)) || (kind == 1 && map_can_write(map))
          || (kind == 2 && map_can_clone(map)) || (kind == 3 && map_can_delete(map))
          || (kind == 4 && map_can_delete(map) && is_clone(map)) || (kind == 5 && map_can_clone(map) && !is_clone(map))) begin
        return map;
      end
    end
    return -1;
  endfunction

  function automatic void generate_traffic();
    if (generate_mode == 0) begin
      return;
    end
    if (host_intents.size() < 2 && break_targets.size() > 0 && map_can_write(break_targets[0])) begin
      host_op(1'b1, break_targets.pop_front(), random_range(0, 63));
    end else if (host_intents.size() < 2 && random_percent(host_percent)) begin
      bit write;
      int map;
      write = random_percent(write_percent);
      map = pick_map(host_maps, write ? 1 : 0);
      if (map < 0 && write) begin
        write = 1'b0;
        map = pick_map(host_maps, 0);
      end
      if (map >= 0) begin
        host_op(write, map, random_range(0, 63));
      end
    end
    if (update_intents.size() < 2 && random_percent(update_percent)) begin
      if (generate_mode == 2) begin
        int map;
        // clone and delete pairs on maps the host only reads
        map = random_percent(50) ? pick_map(update_maps, 4) : -1;
        if (map >= 0) begin
          delete_op(map);
        end else begin
          map = pick_map(update_maps, 5);
          if (map >= 0) begin
            update_maps.push_back(clone_op(map));
          end
        end
        if (break_interval > 0 && cycle - last_break_clone >= break_interval) begin
          map = pick_map(host_maps, 2);
          if (map >= 0) begin
            last_break_clone = cycle;
            update_maps.push_back(clone_op(map, 0, 1'b1));
            break_targets.push_back(map);
          end
        end
      end else begin
        int live;
        int map;
        live = live_map_count();
        if ((live > live_low && random_percent(45)) || live >= live_high) begin
          map = pick_map(host_maps, 3);
          if (map >= 0) begin
            delete_op(map);
          end
        end else begin
          map = pick_map(host_maps, 2);
          if (map >= 0) begin
            host_maps.push_back(clone_op(map));
          end
        end
      end
    end
  endfunction


  // AXI4-LITE MASTER
  task automatic axi_acquire();
    while (axi_lock) begin
      @(posedge cfg_clk);
    end
    axi_lock = 1'b1;
  endtask

  // The master samples at the rising edge of cfg_clk and drives in the middle of the following core_clk cycle.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                           output bit completed);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    int waited;
    axi_acquire();
    completed = 1'b0;
    response = 2'b11;
    @(negedge core_clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = write_strobe;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      @(posedge cfg_clk);
      address_now = s_axi_awvalid && s_axi_awready;
      data_now = s_axi_wvalid && s_axi_wready;
      if ((address_now || data_now) && cfg_in_reset) begin
        fail($sformatf("AXI write to 0x%03h accepted while cfg_rst_n is asserted", address));
      end
      @(negedge core_clk);
      // a cfg reset after one half of the write was taken ends the transaction: the slave has lost that half
      if (axi_abort && (address_done || data_done || address_now || data_now)) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        axi_lock = 1'b0;
        return;
      end
      if (address_now) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_now) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      waited++;
      if (waited > 1000) begin
        fail($sformatf("AXI write to 0x%03h not accepted in 1000 cfg_clk cycles", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        axi_lock = 1'b0;
        return;
      end
    end
    s_axi_bready = !random_percent(backpressure[PORT_BRESP]);
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (s_axi_bvalid && s_axi_bready) begin
        response = s_axi_bresp;
        completed = 1'b1;
        break;
      end
      if (axi_abort) begin
        break;
      end
      @(negedge core_clk);
      s_axi_bready = !random_percent(backpressure[PORT_BRESP]);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("AXI write to 0x%03h got no response", address));
        break;
      end
    end
    @(negedge core_clk);
    s_axi_bready = 1'b0;
    axi_lock = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed);
    int waited;
    axi_acquire();
    completed = 1'b0;
    data = '0;
    response = 2'b11;
    @(negedge core_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (s_axi_arvalid && s_axi_arready) begin
        if (cfg_in_reset) begin
          fail($sformatf("AXI read of 0x%03h accepted while cfg_rst_n is asserted", address));
        end
        break;
      end
      waited++;
      if (waited > 4000) begin
        fail($sformatf("AXI read of 0x%03h not accepted", address));
        @(negedge core_clk);
        s_axi_arvalid = 1'b0;
        axi_lock = 1'b0;
        return;
      end
    end
    @(negedge core_clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = !random_percent(backpressure[PORT_RRESP]);
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        completed = 1'b1;
        break;
      end
      if (axi_abort) begin
        break;
      end
      @(negedge core_clk);
      s_axi_rready = !random_percent(backpressure[PORT_RRESP]);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("AXI read of 0x%03h got no response", address));
        break;
      end
    end
    @(negedge core_clk);
    s_axi_rready = 1'b0;
    axi_lock = 1'b0;
  endtask

  // Two writes with the second address offered from the cycle after the first address transfer, both data
  // phases late and each response held off for a few cycles
  task automatic axi_write_overlapped(input logic [11:0] first_address, input logic [31:0] first_data,
                                      input logic [11:0] second_address, input logic [31:0] second_data,
                                      output logic [1:0] first_response, output logic [1:0] second_response);
    bit address_now;
    bit data_now;
    bit response_now;
    logic [1:0] response;
    int step;
    int hold;
    int waited;
    axi_acquire();
    first_response = 2'b11;
    second_response = 2'b11;
    @(negedge core_clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = first_address;
    s_axi_wstrb = 4'hF;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      address_now = s_axi_awvalid && s_axi_awready;
      waited++;
    end while (!address_now && waited < 100);
    @(negedge core_clk);
    s_axi_awaddr = second_address;
    for (int phase = 0; phase < 2; phase++) begin
      step = 0;
      hold = 3;
      waited = 0;
      while (step < 4 && waited < 200) begin
        @(posedge cfg_clk);
        address_now = s_axi_awvalid && s_axi_awready;
        data_now = s_axi_wvalid && s_axi_wready;
        response_now = s_axi_bvalid && s_axi_bready;
        response = s_axi_bresp;
        waited++;
        @(negedge core_clk);
        if (address_now) begin
          s_axi_awvalid = 1'b0;
        end
        case (step)
          0: begin
            hold--;
            if (hold == 0) begin
              s_axi_wvalid = 1'b1;
              s_axi_wdata = phase == 0 ? first_data : second_data;
              step = 1;
            end
          end
          1: begin
            if (data_now) begin
              s_axi_wvalid = 1'b0;
              hold = 4;
              step = 2;
            end
          end
          2: begin
            hold--;
            if (hold == 0) begin
              s_axi_bready = 1'b1;
              step = 3;
            end
          end
          default: begin
            if (response_now) begin
              s_axi_bready = 1'b0;
              if (phase == 0) begin
                first_response = response;
              end else begin
                second_response = response;
              end
              step = 4;
            end
          end
        endcase
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    axi_lock = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected = 2'b00);
    logic [1:0] response;
    bit completed;
    axi_write(address, data, response, completed);
    if (completed && response != expected) begin
      fail($sformatf("AXI write to 0x%03h: response %0d, expected %0d", address, response, expected));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = 2'b00);
    logic [1:0] response;
    bit completed;
    axi_read(address, data, response, completed);
    if (completed && response != expected) begin
      fail($sformatf("AXI read of 0x%03h: response %0d, expected %0d", address, response, expected));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, data, expected, mask));
    end
  endtask

  task automatic free_list_entries(output int entries);
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    entries = int'(data[16:8]);
  endtask

  // FREE_PUSH: the page joins the model's pool before it can reach the core
  task automatic push_page(int unsigned page);
    model.pool_add(page);
    reg_write(REG_FREE_PUSH, {4'h0, page[27:0]});
  endtask

  task automatic push_pages(int count);
    for (int i = 0; i < count && free_pages.size() > 0; i++) begin
      push_page(free_pages.pop_front());
    end
  endtask

  // Released pages are pushed back by firmware in the background
  bit pusher_enabled = 1'b1;

  initial begin
    forever begin
      @(negedge cfg_clk);
      if (pusher_enabled && push_now.size() > 0 && !axi_lock && !cfg_in_reset) begin
        push_page(push_now.pop_front());
      end
    end
  end

  // WAITING
  task automatic wait_cycles(int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
    end
  endtask

  function automatic bit traffic_idle();
    return host_intents.size() == 0 && host_window.size() == 0 && update_intents.size() == 0
           && update_window.size() == 0 && model.host_accepted.size() == 0 && model.update_accepted.size() == 0;
  endfunction

  function automatic bit writes_outstanding();
    foreach (host_intents[i]) if (host_intents[i].write) return 1'b1;
    foreach (host_window[i]) if (host_window[i].write) return 1'b1;
    foreach (model.host_accepted[i]) if (model.host_accepted[i].write) return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_traffic(int limit);
    int waited;
    waited = 0;
    while (!traffic_idle()) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic not finished after %0d cycles: %0d host and %0d update intents, %0d and %0d in the window, %0d forwards and %0d responses outstanding",
                       limit, host_intents.size(), update_intents.size(), host_window.size(), update_window.size(),
                       model.host_accepted.size(), model.update_accepted.size()));
        finish_run();
      end
    end
  endtask

  task automatic wait_map_page(int map, int unsigned page, int limit);
    int waited;
    waited = 0;
    while (model.map_page[map] != page) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("map %0d did not move to page 0x%07h", map, page));
        finish_run();
      end
    end
  endtask

  task automatic wait_remap_of(int map, int limit);
    int unsigned start_page;
    int waited;
    start_page = model.map_page[map];
    waited = 0;
    while (model.map_page[map] == start_page) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no remap of map %0d from page 0x%07h within %0d cycles", map, start_page, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_acks(int map, int limit);
    int waited;
    waited = 0;
    while (!map_host_allowed(map)) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("remaps of map %0d not acknowledged", map));
        finish_run();
      end
    end
  endtask

  task automatic wait_map_live(int map, int limit);
    int waited;
    waited = 0;
    while (model.get_map_state(map) == MAP_CREATING) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("clone into map %0d not answered", map));
        finish_run();
      end
    end
  endtask

  // Everything outstanding ends: forwards, responses, copies, acknowledgements, releases and pushes
  task automatic drain(int limit);
    int waited;
    generate_mode = 0;
    waited = 0;
    while (!(traffic_idle() && model.active_copies() == 0 && copies_out.size() == 0 && acks.size() == 0
             && push_later.size() == 0 && push_now.size() == 0 && model.missing_releases(1'b0) == 0
             && !axi_lock)) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("drain not finished after %0d cycles: %0d forwards, %0d responses, %0d active copies, %0d copy lines out, %0d remaps unacknowledged, %0d releases missing",
                       limit, model.host_accepted.size(), model.update_accepted.size(), model.active_copies(),
                       copies_out.size(), acks.size(), model.missing_releases(1'b0)));
        void'(model.missing_releases(1'b1));
        finish_run();
      end
    end
    wait_cycles(20);
    void'(model.missing_releases(1'b1));
  endtask

  // Read every line of every live map and compare with its logical content
  task automatic read_back(int maps_limit);
    int done;
    done = 0;
    foreach (model.map_state[map]) begin
      if (model.map_state[map] == MAP_LIVE && done < maps_limit) begin
        for (int line = 0; line < LINES; line++) begin
          host_op(1'b0, map, line);
        end
        done++;
        wait_traffic(4000);
      end
    end
  endtask

  task automatic check_counters(string where);
    logic [31:0] value;
    reg_read(REG_COUNTERS + 4 * COUNTER_HOST_OPS, value);
    if (value != model.host_ops) fail($sformatf("%s: HOST_OPS %0d, %0d host requests accepted", where, value, model.host_ops));
    reg_read(REG_COUNTERS + 4 * COUNTER_UPD_OPS, value);
    if (value != model.update_ops) fail($sformatf("%s: UPD_OPS %0d, %0d updates accepted", where, value, model.update_ops));
    reg_read(REG_COUNTERS + 4 * COUNTER_BREAKS, value);
    if (value != model.breaks) fail($sformatf("%s: BREAKS %0d, %0d breaks seen", where, value, model.breaks));
    reg_read(REG_COUNTERS + 4 * COUNTER_COPIES_DONE, value);
    if (value != model.copies_finished) fail($sformatf("%s: COPIES_DONE %0d, %0d copies finished or cancelled", where, value, model.copies_finished));
    reg_read(REG_COUNTERS + 4 * COUNTER_COPY_LINES, value);
    if (value != model.copy_lines) fail($sformatf("%s: COPY_LINES %0d, %0d copy completions", where, value, model.copy_lines));
    reg_read(REG_COUNTERS + 4 * COUNTER_RELEASES, value);
    if (value != model.releases) fail($sformatf("%s: RELEASES %0d, %0d release messages", where, value, model.releases));
    // Cycles offered during the sweep count too, from the point where the counters leave reset
    reg_read(REG_COUNTERS + 4 * COUNTER_HOST_STALLS, value);
    if (value < host_stalls || value > host_stalls + host_stalls_sweep) begin
      fail($sformatf("%s: HOST_STALLS %0d, %0d cycles with host_req_valid high and host_req_ready low after the sweep and %0d during it",
                     where, value, host_stalls, host_stalls_sweep));
    end
  endtask

  // RESETS
  // Each reset asserts at a random point inside a cycle, lasts the minimum eight cycles of its clock and is
  // released at a random point too.
  task automatic assert_core_reset();
    #(period_ns * random_range(5, 95) / 100.0);
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_edge_cycle = cycle;
  endtask

  task automatic assert_cfg_reset();
    #(period_ns * random_range(5, 95) / 100.0);
    cfg_rst_n = 1'b0;
    cfg_in_reset = 1'b1;
    axi_abort = 1'b1;
  endtask

  // The world restarts after a core reset: the mapping unit, the DRAM cache and firmware begin again
  task automatic core_reset_world();
    model.core_reset();
    reset_bench_state();
    core_sweep_check = 1'b1;
    host_stalls_counting = 1'b0;
    host_stalls = 0;
    host_stalls_sweep = 0;
  endtask

  task automatic release_core_reset();
    @(negedge core_clk);
    if (fwd_valid || copy_req_valid || upd_rsp_valid || meta_req_valid || remap_valid) begin
      fail($sformatf("output valid still high at the end of core reset (fwd %b copy %b upd_rsp %b meta %b remap %b)",
                     fwd_valid, copy_req_valid, upd_rsp_valid, meta_req_valid, remap_valid));
    end
    #(period_ns * random_range(5, 45) / 100.0);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_cycle = cycle;
  endtask

  task automatic release_cfg_reset();
    @(negedge cfg_clk);
    if (s_axi_bvalid || s_axi_rvalid) begin
      fail("AXI response valid still high at the end of cfg reset");
    end
    #(period_ns * random_range(5, 45) / 100.0);
    cfg_rst_n = 1'b1;
    cfg_in_reset = 1'b0;
    axi_abort = 1'b0;
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (host_req_ready !== 1'b1 || upd_req_ready !== 1'b1) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("request ports not ready %0d cycles after core reset release (host %b, update %b)",
                       limit, host_req_ready, upd_req_ready));
        finish_run();
      end
    end
  endtask

  // The resets start high and fall before the first clock edge, so that the asynchronous clears see an edge
  task automatic power_on_reset();
    if (core_rst_n) begin
      #(period_ns / 5.0);
    end
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_in_reset = 1'b1;
    cfg_in_reset = 1'b1;
    for (int i = 0; i < PORTS; i++) begin
      hold_low[i] = 1'b1;
    end
    repeat (2 * RESET_CYCLES + 4) @(negedge core_clk);
    core_reset_world();
    release_cfg_reset();
    release_core_reset();
    power_on = 1'b0;
    for (int i = 0; i < PORTS; i++) begin
      hold_low[i] = 1'b0;
    end
    wait_ready(SWEEP_CYCLES + 600);
  endtask

  // TEST SEQUENCES
  function automatic void set_backpressure(int percent);
    for (int i = 0; i < PORTS; i++) begin
      backpressure[i] = percent;
      hold_low[i] = 1'b0;
    end
  endfunction

  // SHARED STEPS OF THE CASES

  // Exclusive maps on pages spread over banks and count lines, for the directed cases
  function automatic void world_directed(int maps);
    int unsigned base;
    base = epoch_base();
    for (int i = 0; i < maps; i++) begin
      int unsigned page;
      page = base + i * 8 + (i % 8);
      world_page(page, 1);
      spare_maps.push_back(world_map(page));
    end
    for (int i = 0; i < 300; i++) begin
      free_pages.push_back(base + 32'h0001_0000 + i * 8 + (i % 8));
    end
  endfunction

  function automatic int fresh_map();
    if (spare_maps.size() == 0) begin
      fail("bench ran out of spare maps");
      return 1;
    end
    return spare_maps.pop_front();
  endfunction

  function automatic int fresh_map_in_bank(int bank);
    foreach (spare_maps[i]) begin
      int map;
      map = spare_maps[i];
      if (((model.map_page[map] >> 3) & 7) == bank) begin
        spare_maps.delete(i);
        return map;
      end
    end
    fail($sformatf("bench has no spare map in count bank %0d", bank));
    return fresh_map();
  endfunction

  // Two maps sharing one page (count 2)
  task automatic make_pair(output int first, output int second);
    first = fresh_map();
    second = clone_op(first);
    wait_map_live(second, 3000);
  endtask

  task automatic read_map(int map);
    for (int line = 0; line < LINES; line++) begin
      host_op(1'b0, map, line);
    end
  endtask

  function automatic void set_copy_delay(int low, int high);
    copy_delay_low = low;
    copy_delay_high = high;
  endfunction

  task automatic wait_released(int unsigned page, int limit);
    int waited;
    waited = 0;
    while (model.get_state(page) == PAGE_USED) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("page 0x%07h not released within %0d cycles", page, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_pool(int unsigned page, int limit);
    int waited;
    waited = 0;
    while (model.get_state(page) != PAGE_POOL || axi_lock) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("page 0x%07h not pushed back within %0d cycles", page, limit));
        finish_run();
      end
    end
  endtask

  function automatic void report_figure(string name, int value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  // WORKLOAD
  // Both request ports are offered one operation in every cycle on pages spread over the banks, after every
  // count line in use has been made resident; a clone of a host map every 40 cycles, followed by a write that
  // breaks it, keeps copies running. The run fails if the measured window sees a count-line fill, a cycle share
  // above 1% with no copy line in flight, or a write that must wait for an active copy (ordering rule 4).
  // The forward latency counts, from the acceptance edge to the forward transfer edge, only requests during
  // whose life the ports showed no stall: no cycle with host_req_valid high and host_req_ready low, no metadata
  // request (a miss), no forward back-pressure, and no break forwarded between their acceptance and one cycle
  // after their own forward.
  task automatic test_workload();
    int cycles;
    world_workload();
    set_backpressure(0);
    set_copy_delay(4, 12);
    meta_delay_low = 4;
    meta_delay_high = 8;
    ack_delay_low = 2;
    ack_delay_high = 10;
    push_pages(250);

    // warm every count line: a clone and a delete of each update map
    foreach (update_maps[i]) begin
      void'(clone_op(update_maps[i]));
    end
    wait_traffic(4000);
    foreach (model.map_state[map]) begin
      if (model.map_state[map] == MAP_LIVE && is_clone(map)) begin
        delete_op(map);
      end
    end
    wait_traffic(4000);

    write_percent = 25;
    break_interval = 40;
    last_break_clone = cycle;
    destination_waits_forbidden = 1'b1;
    generate_mode = 2;
    wait_cycles(300);
    window_start = cycle;
    window_host = 0;
    window_update = 0;
    window_copy_lines = 0;
    window_meta_fills = 0;
    window_copy_idle = 0;
    window_host_offered = 0;
    window_update_offered = 0;
    forward_latency_max = 0;
    forward_latency_samples = 0;
    window_open = 1'b1;
    wait_cycles(4000);
    window_open = 1'b0;
    cycles = int'(cycle - window_start);
    generate_mode = 0;
    drain(30000);
    destination_waits_forbidden = 1'b0;

    report_figure("host_ops_per_100_cycles", window_host * 100 / cycles);
    report_figure("update_ops_per_100_cycles", window_update * 100 / cycles);
    report_figure("forward_latency_cycles", forward_latency_max);
    report_figure("copy_lines_per_100_cycles", window_copy_lines * 100 / cycles);
    $display("workload: %0d cycles, host port offered in %0d and accepted %0d, update port offered in %0d and accepted %0d",
             cycles, window_host_offered, window_host, window_update_offered, window_update);
    $display("workload: %0d copy lines, %0d breaks, %0d latency samples, %0d copiers",
             window_copy_lines, model.breaks, forward_latency_samples, COPIERS);
    $display("workload: %0d count-line fills and %0d cycles without a copy line in flight in the window",
             window_meta_fills, window_copy_idle);
    if (window_meta_fills > 0) fail($sformatf("%0d count-line fills in the measured window, whose goal has every count line resident", window_meta_fills));
    if (window_copy_idle * 100 > cycles) fail($sformatf("no copy line in flight in %0d cycles of the measured window, whose goal has copies running", window_copy_idle));
    if (forward_latency_samples < 100) begin
      fail($sformatf("forward latency measured on only %0d requests", forward_latency_samples));
    end
    if (window_host * 100 < 75 * cycles) fail("host throughput below 75 per 100 cycles");
    if (window_update * 100 < 75 * cycles) fail("update throughput below 75 per 100 cycles");
    if (forward_latency_max > 6) fail($sformatf("forward latency %0d cycles exceeds 6", forward_latency_max));
    check_counters("workload");
  endtask

  // RANDOM TRAFFIC
  // Misses and write-backs (four tags on two indexes per bank), breaks, copies, clones, deletes and releases,
  // with random back-pressure on every output and stretches where one output is held off.
  task automatic test_random();
    world_random(36, 45);
    set_backpressure(25);
    set_copy_delay(1, 24);
    meta_delay_low = 2;
    meta_delay_high = 30;
    ack_delay_low = 0;
    ack_delay_high = 40;
    release_push_delay = 60;
    fork
      push_pages(160);
    join_none
    write_percent = 35;
    live_low = 24;
    live_high = 60;
    generate_mode = 1;
    for (int phase = 0; phase < 14; phase++) begin
      int port;
      set_backpressure(random_range(0, 60));
      port = random_range(0, PORTS - 1);
      if (random_percent(50)) begin
        hold_low[port] = 1'b1;
      end
      wait_cycles(random_range(40, 120));
      hold_low[port] = 1'b0;
      if (phase == 6) begin
        reg_write(REG_CONTROL, 32'h2);
        wait_cycles(200);
        reg_write(REG_CONTROL, 32'h0);
      end
      wait_cycles(random_range(200, 400));
    end
    set_backpressure(20);
    drain(40000);
    read_back(40);
    drain(20000);
    check_counters("random");
    $display("random: %0d host requests, %0d updates, %0d breaks, %0d copy lines, %0d releases, remap peak %0d",
             model.host_ops, model.update_ops, model.breaks, model.copy_lines, model.releases, remaps_unacked_peak);
  endtask

  // DIRECTED CASES: BREAKS AND COPIES
  task automatic test_break();
    int a;
    int b;
    int unsigned page;
    world_directed(120);
    set_backpressure(10);
    set_copy_delay(2, 10);

    // Free list empty: a break waits with a write of another page P behind it, while a clone of page P ^ 8
    // (another count line, same bits elsewhere) goes on
    $display("case free list empty at cycle %0d", cycle);
    begin
      int writer;
      int neighbour;
      int neighbour_clone;
      int unsigned neighbour_page;
      make_pair(a, b);
      page = epoch_base() + 32'h0000_D000;
      world_page(page, 1);
      writer = world_map(page);
      neighbour_page = page ^ 32'h8;
      world_page(neighbour_page, 1);
      neighbour = world_map(neighbour_page);
      host_op(1'b1, a, 0);
      host_op(1'b1, writer, 1);
      wait_cycles(40);
      if (model.map_page[a] != model.map_page[b]) fail("free list empty: a break went ahead without a free page");
      neighbour_clone = clone_op(neighbour);
      wait_cycles(150);
      if (model.get_map_state(neighbour_clone) != MAP_LIVE) begin
        fail($sformatf("free list empty: clone of page 0x%07h not answered while a break waits for a free page",
                       neighbour_page));
      end
      push_page(free_pages.pop_back());
      wait_remap_of(a, 3000);
      wait_traffic(5000);
      delete_op(neighbour_clone);
      read_map(writer);
      wait_traffic(5000);
      drain(20000);
    end

    // R6: delete of a destination during its copy, then reuse of that page only after its release
    $display("case R6 at cycle %0d", cycle);
    push_pages(1);
    page = epoch_base() + 32'h0001_0000;
    make_pair(a, b);
    set_copy_delay(30, 50);
    host_op(1'b1, a, 2);
    wait_remap_of(a, 3000);
    if (model.map_page[a] != page) fail($sformatf("R6: break took page 0x%07h, the only free page is 0x%07h", model.map_page[a], page));
    wait_cycles(100);
    delete_op(a);
    wait_released(page, 5000);
    wait_pool(page, 3000);
    make_pair(a, b);
    host_op(1'b1, a, 4);
    wait_remap_of(a, 3000);
    if (model.map_page[a] != page) fail($sformatf("R6: released page 0x%07h not reused (took 0x%07h)", page, model.map_page[a]));
    read_map(a);
    read_map(b);
    wait_traffic(5000);
    reg_expect(REG_ERROR, 32'h1, 32'h0, "R6: no error after reuse of a released destination");
    set_copy_delay(2, 10);
    drain(20000);

    push_pages(120);

    // R1 and S3: write-break, then reads and writes of the same map in each of the next cycles, before remap_ack
    $display("case R1 and S3 at cycle %0d", cycle);
    for (int offset = 0; offset <= 6; offset++) begin
      make_pair(a, b);
      ack_delay_low = 20;
      ack_delay_high = 40;
      hold_low[PORT_REMAP] = offset % 2 == 0;
      host_op(1'b1, a, 5);
      host_op(1'b0, a, 5, offset);
      host_op(1'b1, a, 9);
      host_op(1'b0, a, 9);
      host_op(1'b1, a, 5);
      host_op(1'b0, a, 5);
      host_op(1'b0, b, 5);
      host_op(1'b0, b, 9);
      wait_cycles(40);
      hold_low[PORT_REMAP] = 1'b0;
      wait_traffic(5000);
    end
    ack_delay_low = 0;
    ack_delay_high = 6;

    // R3: host writes to every line of an active copy, at every phase of the copier
    $display("case R3 at cycle %0d", cycle);
    for (int round = 0; round < 3; round++) begin
      int order[64];
      make_pair(a, b);
      set_copy_delay(1, 4 + 8 * round);
      backpressure[PORT_COPY] = 30 * round;
      for (int line = 0; line < LINES; line++) begin
        order[line] = line;
      end
      for (int line = LINES - 1; line > 0; line--) begin
        int other;
        int swap;
        other = random_range(0, line);
        swap = order[line];
        order[line] = order[other];
        order[other] = swap;
      end
      host_op(1'b1, a, order[0]);
      for (int line = 1; line < LINES; line++) begin
        host_op(1'b1, a, order[line], random_range(0, 2 + 3 * round));
      end
      wait_traffic(8000);
      read_map(a);
      read_map(b);
      wait_traffic(8000);
    end
    set_backpressure(10);
    set_copy_delay(2, 10);

    // R5: two breaks of one source end in exactly one release of it
    $display("case R5 at cycle %0d", cycle);
    make_pair(a, b);
    page = model.map_page[a];
    set_copy_delay(10, 20);
    host_op(1'b1, a, 3);
    host_op(1'b1, b, 7);
    wait_traffic(5000);
    wait_released(page, 20000);

    // R5: a delete during a copy, then the copy's retirement takes the source to zero
    $display("case R5 at cycle %0d", cycle);
    make_pair(a, b);
    page = model.map_page[a];
    host_op(1'b1, a, 1);
    wait_remap_of(a, 3000);
    delete_op(b);
    wait_released(page, 20000);
    set_copy_delay(2, 10);

    // S1: a break, a clone of the new page, then a write must break again
    $display("case S1 at cycle %0d", cycle);
    make_pair(a, b);
    host_op(1'b1, a, 0);
    wait_remap_of(a, 3000);
    b = clone_op(a);
    wait_map_live(b, 3000);
    wait_acks(a, 3000);
    host_op(1'b1, a, 1);
    wait_remap_of(a, 3000);
    read_map(a);
    read_map(b);
    wait_traffic(5000);

    // S5: the breaking write is held on the forward port; its copy must not start before it transfers
    $display("case S5 at cycle %0d", cycle);
    make_pair(a, b);
    backpressure[PORT_COPY] = 0;
    hold_low[PORT_FWD] = 1'b1;
    host_op(1'b1, a, 10);
    host_op(1'b0, b, 10);
    wait_cycles(120);
    hold_low[PORT_FWD] = 1'b0;
    wait_traffic(5000);
    read_map(a);
    wait_traffic(5000);

    // S5: an older read leaves the forward port alone while the breaking write behind it stays held
    $display("case S5 with an older request at cycle %0d", cycle);
    begin
      int reader;
      reader = fresh_map();
      make_pair(a, b);
      backpressure[PORT_FWD] = 0;
      hold_low[PORT_FWD] = 1'b1;
      host_op(1'b0, reader, 3);
      host_op(1'b1, a, 11);
      wait_cycles(100);
      hold_low[PORT_FWD] = 1'b0;
      wait_cycles(1);
      hold_low[PORT_FWD] = 1'b1;
      wait_cycles(120);
      hold_low[PORT_FWD] = 1'b0;
      backpressure[PORT_FWD] = 10;
      wait_traffic(5000);
    end

    // R17: a write to the active destination of a copy whose count is above one waits for the copy, while the
    $display("case R17 at cycle %0d", cycle);
    // count bank of the copy's source is flooded with updates behind metadata back-pressure
    begin
      int source_bank;
      int clone;
      int flood[$];
      int flood_clones[$];
      make_pair(a, b);
      page = model.map_page[a];
      source_bank = (page >> 3) & 7;
      set_copy_delay(20, 30);
      host_op(1'b1, a, 0);
      wait_remap_of(a, 3000);
      clone = clone_op(a);
      wait_map_live(clone, 3000);
      wait_acks(a, 3000);
      for (int i = 0; i < 6; i++) begin
        flood.push_back(fresh_map_in_bank(source_bank));
      end
      hold_low[PORT_META] = 1'b1;
      host_op(1'b1, a, 5);
      host_op(1'b0, clone, 5);
      foreach (flood[i]) begin
        flood_clones.push_back(clone_op(flood[i]));
        flood_clones.push_back(clone_op(flood[i]));
      end
      wait_cycles(150);
      hold_low[PORT_META] = 1'b0;
      wait_traffic(30000);
      foreach (flood_clones[i]) begin
        delete_op(flood_clones[i]);
      end
      wait_traffic(10000);
      read_map(a);
      read_map(clone);
      read_map(b);
      wait_traffic(10000);
      set_copy_delay(2, 10);
    end

    drain(40000);
    read_back(60);
    drain(20000);
    check_counters("break");
  endtask

  // R12: four active copies fill one copy-table set (copies paused); heads of the free list in that set go to
  // the tail, a good page behind them is used, and with only such pages left the write waits for a retirement
  task automatic test_full_set();
    int unsigned full_pages[$];
    int unsigned good_page;
    int unsigned probe;
    int bank;
    int set;
    int maps[$];
    int partners[$];
    longint wait_start;
    int a;
    int b;
    probe = epoch_base() + 32'h0000_8000;
    bank = copy_bank(probe);
    set = copy_set(probe);
    while (full_pages.size() < 6) begin
      if (copy_bank(probe) == bank && copy_set(probe) == set && model.get_state(probe) == PAGE_UNUSED) begin
        full_pages.push_back(probe);
      end
      probe++;
    end
    good_page = full_pages[5] + 1;
    while (copy_bank(good_page) == bank && copy_set(good_page) == set) begin
      good_page++;
    end
    reg_write(REG_CONTROL, 32'h2);
    for (int i = 0; i < 4; i++) begin
      push_page(full_pages[i]);
    end
    for (int i = 0; i < 4; i++) begin
      make_pair(a, b);
      maps.push_back(a);
      partners.push_back(b);
      host_op(1'b1, a, i);
      wait_remap_of(a, 3000);
    end
    push_page(full_pages[4]);
    push_page(full_pages[5]);
    push_page(good_page);
    make_pair(a, b);
    host_op(1'b1, a, 7);
    wait_remap_of(a, 3000);
    if (model.map_page[a] != good_page) begin
      fail($sformatf("R12: break took page 0x%07h, expected 0x%07h behind two heads of a full set",
                     model.map_page[a], good_page));
    end
    make_pair(a, b);
    wait_start = cycle;
    host_op(1'b1, a, 8);
    host_op(1'b0, b, 8);
    wait_cycles(400);
    if (model.map_page[a] != model.map_page[b]) begin
      fail("R12: break went ahead while every free page maps to a full copy-table set");
    end
    // the destinations in the other ways of the set reach zero as their copies start: each copy is cancelled
    // before its release
    reg_write(REG_CONTROL, 32'h0);
    for (int i = 1; i < 4; i++) begin
      delete_op(maps[i]);
    end
    wait_remap_of(a, 20000);
    $display("R12: breaking write waited %0d cycles for a copy-table way", cycle - wait_start);
    wait_traffic(10000);
    drain(30000);
  endtask

  // R12 with the deletes while copies are paused: the destinations in ways 1 to 3 reach zero, their copies are
  // cancelled and retired and their pages released while pause is on; once pause is cleared the waiting break
  // must take a page of the set
  task automatic test_full_set_paused();
    int unsigned set_pages[$];
    int unsigned shared_page;
    int unsigned probe;
    int waited;
    int bank;
    int set;
    int maps[$];
    longint wait_start;
    int a;
    int b;
    int left;
    // pages released by the earlier case are used up first, so the list holds only the pages pushed here
    free_list_entries(left);
    while (left > 0) begin
      make_pair(a, b);
      host_op(1'b1, a, 0);
      wait_remap_of(a, 3000);
      wait_traffic(3000);
      free_list_entries(left);
    end
    probe = epoch_base() + 32'h0000_9000;
    bank = copy_bank(probe);
    set = copy_set(probe);
    while (set_pages.size() < 6) begin
      if (copy_bank(probe) == bank && copy_set(probe) == set && model.get_state(probe) == PAGE_UNUSED) begin
        set_pages.push_back(probe);
      end
      probe++;
    end
    reg_write(REG_CONTROL, 32'h2);
    for (int i = 0; i < 4; i++) begin
      push_page(set_pages[i]);
    end
    for (int i = 0; i < 4; i++) begin
      make_pair(a, b);
      maps.push_back(a);
      host_op(1'b1, a, i);
      wait_remap_of(a, 3000);
    end
    push_page(set_pages[4]);
    push_page(set_pages[5]);
    make_pair(a, b);
    wait_start = cycle;
    host_op(1'b1, a, 9);
    host_op(1'b0, b, 9);
    wait_cycles(400);
    if (model.map_page[a] != model.map_page[b]) begin
      fail("R12 paused: break went ahead while every free page maps to a full copy-table set");
    end
    // released pages are pushed back only after the check, so that only the retirements start the tries again
    shared_page = model.map_page[a];
    pusher_enabled = 1'b0;
    for (int i = 1; i < 4; i++) begin
      delete_op(maps[i]);
    end
    for (int i = 1; i < 4; i++) begin
      wait_released(set_pages[i], 5000);
    end
    waited = 0;
    while (model.map_page[a] == shared_page && waited < 3000) begin
      wait_cycles(1);
      waited++;
    end
    if (model.map_page[a] == shared_page) begin
      fail("R12 paused: breaking write sent no remap after retirements freed ways of its set");
    end else if (!(model.map_page[a] inside {set_pages[4], set_pages[5]})) begin
      fail($sformatf("R12 paused: break took page 0x%07h, expected a page of the full set", model.map_page[a]));
    end
    $display("R12 paused: breaking write waited %0d cycles for a copy-table way", cycle - wait_start);
    reg_write(REG_CONTROL, 32'h0);
    pusher_enabled = 1'b1;
    wait_traffic(10000);
    drain(30000);
  endtask

  task automatic test_full_set_run();
    world_directed(40);
    set_backpressure(10);
    set_copy_delay(2, 10);
    $display("case R12 at cycle %0d", cycle);
    test_full_set();
    $display("case R12 paused at cycle %0d", cycle);
    test_full_set_paused();
    read_back(40);
    drain(20000);
    check_counters("full_set");
  endtask

  // DIRECTED CASES: RULES AT THE EDGES OF THE PIPELINE
  // Each case puts one rule of the interface's table 'Where requests meet', or one step of the specification's
  // cycle-by-cycle description of a count bank, where random traffic seldom puts it: on every copier at once,
  // at each stage between the decision and the forward port, in the second entry of the host input register,
  // beside a write of a count bank's write buffer, and with every count bank at the metadata port at once.

  // A count line stays resident until a fill of another tag at its bank and index replaces it, or a core reset
  // sweeps the cache, so no fill may name a resident line (specification, count bank: a miss).
  int unsigned resident_tag[int unsigned];
  longint      resident_since[int unsigned];

  // Metadata transfers in order, while meta_log_on is set
  typedef struct {
    bit          write;
    int unsigned line;
    longint      cycle;
  } meta_log_t;

  bit          meta_log_on = 1'b0;
  meta_log_t   meta_log[$];

  always @(posedge core_clk) begin
    if (core_in_reset) begin
      resident_tag.delete();
      resident_since.delete();
    end else if (!finished && !power_on && meta_req_valid && meta_req_ready) begin
      if (!meta_req_write) begin
        int unsigned slot;
        slot = int'(meta_req_addr[10:0]);
        if (resident_tag.exists(slot) && resident_tag[slot] == int'(meta_req_addr[24:11])) begin
          fail($sformatf("fill of count line 0x%07h, which is resident since its fill at cycle %0d (bank %0d index %0d): a miss on a resident line",
                         meta_req_addr, resident_since[slot], meta_req_addr[2:0], meta_req_addr[10:3]));
        end
        resident_tag[slot] = int'(meta_req_addr[24:11]);
        resident_since[slot] = cycle;
      end
      if (meta_log_on) begin
        meta_log_t entry;
        entry.write = meta_req_write;
        entry.line = int'(meta_req_addr);
        entry.cycle = cycle;
        meta_log.push_back(entry);
      end
    end
  end

  task automatic wait_free_list(int entries, int limit);
    int now;
    int waited;
    waited = 0;
    free_list_entries(now);
    while (now != entries) begin
      wait_cycles(10);
      waited += 10;
      if (waited > limit) begin
        fail($sformatf("free list holds %0d pages, expected %0d", now, entries));
        finish_run();
      end
      free_list_entries(now);
    end
  endtask

  // Host write and an update on one page, met through the pending-remap match ('host write and an update on one
  // page'): map a breaks from P to N with its remap held, and a clone of a (giving map b on N) and a delete of a are
  // translated with P. The delete is offered only after b's write to N has been accepted and waits in the second
  // entry of the host input register, behind a breaking write of map y that waits for a free page and three reads.
  // The delete reaches N only through the remap match. The write was accepted first, so its count check sees N
  // at 2 and it breaks.
  task automatic corner_update_behind_input();
    int a;
    int z;
    int y;
    int y2;
    int b;
    int readers[3];
    int unsigned shared_page;
    int unsigned new_page;
    int waited;
    longint write_accept;
    $display("case update behind a write in the host input register at cycle %0d", cycle);
    make_pair(a, z);
    make_pair(y, y2);
    foreach (readers[i]) begin
      readers[i] = fresh_map();
    end
    wait_free_list(0, 2000);
    shared_page = model.map_page[a];
    push_pages(1);
    hold_low[PORT_REMAP] = 1'b1;
    host_op(1'b1, a, 0);
    waited = 0;
    while (!model.has_pending_page(a)) begin
      wait_cycles(1);
      waited++;
      if (waited > 3000) begin
        fail("update behind input: the breaking write of map a was not forwarded");
        finish_run();
      end
    end
    b = clone_op(a);
    delete_op(a, 400);
    wait_cycles(40);
    if (update_window.size() == 0 || !update_window[update_window.size() - 1].decrement
        || update_window[update_window.size() - 1].map != a || update_window[update_window.size() - 1].page != shared_page) begin
      fail("update behind input: the delete of map a is not waiting in the mapping unit with the old page");
    end
    hold_low[PORT_REMAP] = 1'b0;
    wait_map_live(b, 3000);
    new_page = model.map_page[b];
    if (new_page == shared_page || model.map_page[a] != new_page) begin
      fail($sformatf("update behind input: clone of map a went to page 0x%07h, map a is on 0x%07h", new_page, model.map_page[a]));
    end
    // the free list is empty, so y's breaking write waits at its decision and the reads fill E2, E1 and E0
    host_op(1'b1, y, 0);
    foreach (readers[i]) begin
      host_op(1'b0, readers[i], i);
    end
    host_op(1'b1, b, 1);
    waited = 0;
    while (host_intents.size() > 0 || host_window.size() > 0) begin
      wait_cycles(1);
      waited++;
      if (waited > 300) begin
        fail("update behind input: the host requests were not accepted behind the waiting break");
        finish_run();
      end
    end
    write_accept = cycle;
    waited = 0;
    while (update_window.size() > 0) begin
      wait_cycles(1);
      waited++;
      if (waited > 1000) begin
        fail("update behind input: the delete of map a was not accepted");
        finish_run();
      end
    end
    if (host_req_ready !== 1'b0 || model.host_accepted.size() != 5) begin
      fail($sformatf("update behind input: when the delete was accepted the host input register was not full (ready %b, %0d requests outstanding)",
                     host_req_ready, model.host_accepted.size()));
    end
    $display("update behind input: write accepted at cycle %0d, delete at cycle %0d", write_accept, cycle);
    wait_cycles(100);
    push_pages(2);
    wait_traffic(8000);
    if (model.map_page[b] == new_page) begin
      fail($sformatf("update behind input: the write of map b, accepted before the delete of map a, stayed on page 0x%07h: its count check saw the delete",
                     new_page));
    end
    read_map(b);
    read_map(z);
    wait_traffic(5000);
  endtask

  // Write and the copy of one line, on every copier ('write and the copy of one line': a line issued and not done
  // makes the write wait for copy_done). Each copier holds a copy whose line 0 is issued, with a completion delay
  // that grows by 40 cycles from copy to copy, so that each write, released by the completion before it, still
  // finds its own line in flight. The breaking writes go to line 4, so line 0 is the first line each copier issues.
  task automatic corner_copier_lines();
    int writers[$];
    int partners[$];
    int unsigned destinations[$];
    longint accepted[COPIERS];
    longint completed[COPIERS];
    longint forwarded[COPIERS];
    bit copier_seen[COPIERS];
    bit open;
    int a;
    int b;
    int waited;
    $display("case write behind its line's copy on every copier at cycle %0d", cycle);
    for (int i = 0; i < COPIERS; i++) begin
      make_pair(a, b);
      writers.push_back(a);
      partners.push_back(b);
    end
    push_pages(COPIERS);
    backpressure[PORT_COPY] = 0;
    foreach (writers[i]) begin
      int unsigned destination;
      set_copy_delay(800 + 40 * i, 800 + 40 * i);
      host_op(1'b1, writers[i], 4);
      wait_remap_of(writers[i], 3000);
      destination = model.map_page[writers[i]];
      waited = 0;
      while (!(model.copy_issued_lines.exists(destination) && model.copy_issued_lines[destination][0])) begin
        wait_cycles(1);
        waited++;
        if (waited > 3000) begin
          fail($sformatf("copier case: line 0 of page 0x%07h not issued within 3000 cycles of its break", destination));
          finish_run();
        end
      end
      destinations.push_back(destination);
    end
    set_copy_delay(2, 10);
    for (int id = 0; id < COPIERS; id++) begin
      copier_seen[id] = 1'b0;
      if (model.copier_busy[id] && model.copier_line[id] == 0) begin
        foreach (destinations[i]) begin
          if (model.copier_destination[id] == destinations[i]) begin
            copier_seen[id] = 1'b1;
          end
        end
      end
      if (!copier_seen[id]) begin
        fail($sformatf("copier case: copier %0d holds no line 0 of the case's copies", id));
      end
    end
    foreach (writers[i]) begin
      wait_acks(writers[i], 3000);
    end
    foreach (writers[i]) begin
      host_op(1'b1, writers[i], 0);
      accepted[i] = -1;
      completed[i] = -1;
      forwarded[i] = -1;
    end
    foreach (writers[i]) begin
      host_op(1'b0, writers[i], 0);
    end
    waited = 0;
    open = 1'b1;
    while (open) begin
      wait_cycles(1);
      waited++;
      open = 1'b0;
      foreach (writers[k]) begin
        if (accepted[k] < 0) begin
          foreach (model.host_accepted[j]) begin
            if (model.host_accepted[j].write && model.host_accepted[j].map == writers[k] && model.host_accepted[j].line == 0) begin
              accepted[k] = model.host_accepted[j].accept_cycle;
            end
          end
        end
        if (completed[k] < 0 && model.copy_done_lines[destinations[k]][0]) begin
          completed[k] = cycle;
        end
        if (forwarded[k] < 0 && model.host_written[destinations[k]][0]) begin
          forwarded[k] = cycle;
        end
        if (forwarded[k] < 0) begin
          open = 1'b1;
        end
      end
      if (waited > 6000) begin
        fail("copier case: writes to the lines in flight not forwarded within 6000 cycles");
        finish_run();
      end
    end
    foreach (writers[k]) begin
      if (accepted[k] < 0 || completed[k] < 0 || accepted[k] >= completed[k]) begin
        fail($sformatf("copier case: the write to line 0 of page 0x%07h was accepted at cycle %0d and its line's copy_done seen at cycle %0d (-1: not before the write was forwarded), so it did not wait for its line in flight",
                       destinations[k], accepted[k], completed[k]));
      end
    end
    wait_traffic(8000);
    foreach (writers[i]) begin
      read_map(partners[i]);
    end
    wait_traffic(8000);
    backpressure[PORT_COPY] = 10;
  endtask

  // A breaking write held on the forward port behind 0 to 3 older reads, so that it waits in the output register,
  // in the output buffer's second entry, in E4, or in E3 before its decision, while the reads wait in the stages
  // ahead of it. The port then takes the reads alone and is held again with the write at its head: the write's copy
  // starts only after the write itself transfers (ordering rule 13), and then must start and finish.
  task automatic corner_break_held();
    for (int depth = 0; depth <= 3; depth++) begin
      int a;
      int b;
      int readers[$];
      int unsigned destination;
      int unsigned shared;
      int waited;
      int forwarded_before;
      $display("case breaking write held behind %0d reads at cycle %0d", depth, cycle);
      make_pair(a, b);
      for (int i = 0; i < depth; i++) begin
        readers.push_back(fresh_map());
      end
      push_pages(1);
      backpressure[PORT_FWD] = 0;
      hold_low[PORT_FWD] = 1'b1;
      foreach (readers[i]) begin
        host_op(1'b0, readers[i], 20 + i);
      end
      host_op(1'b1, a, 12);
      host_op(1'b0, b, 12);
      shared = model.map_page[a];
      wait_cycles(150);
      if (model.host_accepted.size() != depth + 2) begin
        fail($sformatf("break held behind %0d reads: %0d requests wait for the forward port, expected %0d",
                       depth, model.host_accepted.size(), depth + 2));
      end
      // one forward transfer per cycle of ready: the reads leave, the breaking write stays at the head
      forwarded_before = model.host_accepted.size();
      hold_low[PORT_FWD] = 1'b0;
      wait_cycles(depth);
      hold_low[PORT_FWD] = 1'b1;
      wait_cycles(150);
      if (forwarded_before - model.host_accepted.size() != depth || model.host_accepted.size() == 0
          || !model.host_accepted[0].write || model.host_accepted[0].map != a) begin
        fail($sformatf("break held behind %0d reads: the port did not take the reads alone (%0d transferred)",
                       depth, forwarded_before - model.host_accepted.size()));
      end
      hold_low[PORT_FWD] = 1'b0;
      waited = 0;
      while (model.map_page[a] == shared) begin
        wait_cycles(1);
        waited++;
        if (waited > 3000) begin
          fail($sformatf("break held behind %0d reads: no remap of map %0d within 3000 cycles of the write's release", depth, a));
          finish_run();
        end
      end
      destination = model.map_page[a];
      waited = 0;
      while (!(model.copy_exists.exists(destination)
               && (model.copy_done_lines[destination] | model.copy_issued_lines[destination]) != '0)) begin
        wait_cycles(1);
        waited++;
        if (waited > 2000) begin
          fail($sformatf("break held behind %0d reads: the copy to page 0x%07h did not start within 2000 cycles of the write's release",
                         depth, destination));
          finish_run();
        end
      end
      wait_traffic(5000);
      read_map(a);
      wait_traffic(5000);
    end
    backpressure[PORT_FWD] = 10;
  endtask

  // Count bank, cycle by cycle: a check that wants the SRAM port while the write buffer writes its line waits one
  // cycle, and a miss leaves the buffer's line dirty until it is written. In each bank the modify register holds a
  // dirty line and the write buffer a clean one; updates of resident lines B and A follow, and then, at offsets of
  // 0 to 12 cycles, a host write whose count line X (same tag, count 1, not resident) sits at the count position
  // where A is at 2 or more. A check answered from another line shows as a wrong break, and a buffered line lost
  // as a wrong count in a later response.
  function automatic int unsigned corner_page(int bank, int index, int tag_step);
    return epoch_base() + 32'h0000_4000 * tag_step + (index << 6) + (bank << 3) + 5;
  endfunction

  task automatic corner_checks_beside_buffer();
    set_backpressure(0);
    for (int bank = 0; bank < 8; bank++) begin
      int map_q1;
      int map_q2;
      int map_b;
      int map_a;
      int clones[$];
      $display("case checks beside the write buffer in bank %0d at cycle %0d", bank, cycle);
      world_page(corner_page(bank, 1, 1), 1);
      map_q1 = world_map(corner_page(bank, 1, 1));
      world_page(corner_page(bank, 2, 1), 1);
      map_q2 = world_map(corner_page(bank, 2, 1));
      world_page(corner_page(bank, 3, 1), 1);
      map_b = world_map(corner_page(bank, 3, 1));
      world_page(corner_page(bank, 4, 1), 1);
      map_a = world_map(corner_page(bank, 4, 1));
      clones.push_back(clone_op(map_b));
      clones.push_back(clone_op(map_a));
      wait_traffic(3000);
      for (int offset = 0; offset <= 12; offset++) begin
        int map_x;
        clones.push_back(clone_op(map_q1));
        clones.push_back(clone_op(map_q2));
        wait_traffic(3000);
        wait_cycles(8);
        world_page(corner_page(bank, 16 + offset, 1), 1);
        map_x = world_map(corner_page(bank, 16 + offset, 1));
        clones.push_back(clone_op(map_b));
        clones.push_back(clone_op(map_a));
        host_op(1'b1, map_x, 0, offset);
        wait_traffic(3000);
      end
      foreach (clones[i]) begin
        delete_op(clones[i]);
      end
      wait_traffic(5000);
    end
    set_backpressure(10);
  endtask

  // Fills and write-backs of every count bank at the metadata port at once: with the port held, each bank misses on
  // a line whose index holds a dirty line of another tag; then the port is released. Each bank's write-back goes
  // before its fill, each fill reaches the bank that asked for it (the counts of the responses), and all sixteen
  // requests transfer, whatever order the banks take between them. The old lines are then taken back, so each
  // fill must return the data of the write-back before it.
  task automatic corner_meta_all_banks();
    int maps_old[8];
    int maps_new[8];
    int clones[$];
    int writes[8];
    int fills[8];
    $display("case every count bank at the metadata port at once at cycle %0d", cycle);
    set_backpressure(0);
    for (int bank = 0; bank < 8; bank++) begin
      world_page(corner_page(bank, 9, 2), 1);
      maps_old[bank] = world_map(corner_page(bank, 9, 2));
      world_page(corner_page(bank, 9, 3), 1);
      maps_new[bank] = world_map(corner_page(bank, 9, 3));
    end
    foreach (maps_old[bank]) begin
      clones.push_back(clone_op(maps_old[bank]));
    end
    wait_traffic(3000);
    hold_low[PORT_META] = 1'b1;
    meta_log.delete();
    meta_log_on = 1'b1;
    foreach (maps_new[bank]) begin
      clones.push_back(clone_op(maps_new[bank]));
    end
    wait_cycles(60);
    if (meta_log.size() != 0) begin
      fail($sformatf("metadata case: %0d metadata transfers while meta_req_ready was held low", meta_log.size()));
    end
    hold_low[PORT_META] = 1'b0;
    wait_traffic(3000);
    meta_log_on = 1'b0;
    for (int bank = 0; bank < 8; bank++) begin
      writes[bank] = -1;
      fills[bank] = -1;
    end
    foreach (meta_log[i]) begin
      int bank;
      bank = meta_log[i].line & 7;
      if (meta_log[i].write && meta_log[i].line == (corner_page(bank, 9, 2) >> 3) && writes[bank] < 0) begin
        writes[bank] = i;
      end else if (!meta_log[i].write && meta_log[i].line == (corner_page(bank, 9, 3) >> 3) && fills[bank] < 0) begin
        fills[bank] = i;
      end else begin
        fail($sformatf("metadata case: unexpected %s of count line 0x%07h", meta_log[i].write ? "write-back" : "fill", meta_log[i].line));
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      if (writes[bank] < 0 || fills[bank] < 0 || writes[bank] > fills[bank]) begin
        fail($sformatf("metadata case: bank %0d transferred its write-back as number %0d and its fill as number %0d of %0d",
                       bank, writes[bank], fills[bank], meta_log.size()));
      end
    end
    if (meta_log.size() != 16) begin
      fail($sformatf("metadata case: %0d metadata transfers, expected a write-back and a fill from each of the 8 banks", meta_log.size()));
    end
    meta_log.delete();
    foreach (maps_old[bank]) begin
      clones.push_back(clone_op(maps_old[bank]));
    end
    wait_traffic(3000);
    foreach (clones[i]) begin
      delete_op(clones[i]);
    end
    wait_traffic(5000);
    set_backpressure(10);
  endtask

  task automatic test_corners();
    world_directed(80);
    set_backpressure(10);
    set_copy_delay(2, 10);
    corner_update_behind_input();
    drain(20000);
    corner_copier_lines();
    drain(20000);
    corner_break_held();
    drain(20000);
    corner_checks_beside_buffer();
    drain(20000);
    corner_meta_all_banks();
    drain(20000);
    read_back(40);
    drain(20000);
    check_counters("corners");
  endtask

  // DIRECTED CASES: COUNTS AND UPDATES
  task automatic test_count();
    int a;
    int b;
    int p_map;
    int q_map;
    int near_map;
    int unsigned page;
    world_directed(120);
    set_backpressure(10);
    push_pages(100);

    // R2 and R11: update runs L, M, L on one bank with a host write to line L at every offset
    $display("case R2 and R11 at cycle %0d", cycle);
    p_map = fresh_map();
    page = model.map_page[p_map];
    world_page(page ^ 1, 1);
    near_map = world_map(page ^ 1);
    q_map = fresh_map_in_bank((page >> 3) & 7);
    for (int offset = 0; offset <= 5; offset++) begin
      int clones[$];
      clones.push_back(clone_op(p_map));
      clones.push_back(clone_op(q_map));
      clones.push_back(clone_op(p_map));
      host_op(1'b1, near_map, offset, offset);
      wait_traffic(5000);
      host_op(1'b1, clones[0], offset);
      wait_remap_of(clones[0], 3000);
      delete_op(clones[0]);
      delete_op(clones[1]);
      delete_op(clones[2]);
      host_op(1'b1, near_map, offset + 8, offset);
      wait_traffic(5000);
    end
    read_map(near_map);
    wait_traffic(5000);

    // Host writes to a resident count line while updates cycle over three other lines of the same bank and tag,
    // so that the write buffer is evicted in most cycles; every write stays in place at count 1
    $display("case checks during evictions at cycle %0d", cycle);
    for (int bank = 0; bank < 8; bank++) begin
      int lines[4];
      int clones[$];
      for (int j = 0; j < 4; j++) begin
        page = epoch_base() + 32'h0000_E000 + (j << 6) + (bank << 3) + 7;
        world_page(page, 1);
        lines[j] = world_map(page);
      end
      host_op(1'b1, lines[3], 0);
      for (int j = 0; j < 3; j++) begin
        clones.push_back(clone_op(lines[j]));
      end
      wait_traffic(5000);
      for (int round = 0; round < 6; round++) begin
        for (int j = 0; j < 3; j++) begin
          clones.push_back(clone_op(lines[j]));
        end
      end
      for (int line = 1; line < 17; line++) begin
        host_op(1'b1, lines[3], line);
      end
      wait_traffic(5000);
      foreach (clones[i]) begin
        delete_op(clones[i]);
      end
      wait_traffic(5000);
    end

    // R14: runs of eight consecutive pages at full rate, four rounds of clones, then the deletes
    $display("case R14 at cycle %0d", cycle);
    begin
      int run_maps[$];
      int clones[$];
      longint first;
      int accepted;
      page = epoch_base() + 32'h0000_F000;
      for (int i = 0; i < 8; i++) begin
        world_page(page + i, 1);
        run_maps.push_back(world_map(page + i));
      end
      set_backpressure(0);
      wait_cycles(10);
      first = cycle;
      accepted = model.update_ops;
      for (int round = 0; round < 4; round++) begin
        foreach (run_maps[i]) begin
          clones.push_back(clone_op(run_maps[i]));
        end
      end
      wait_traffic(5000);
      foreach (clones[i]) begin
        delete_op(clones[i]);
      end
      wait_traffic(5000);
      report_figure("same_line_update_ops_per_100_cycles", (model.update_ops - accepted) * 100 / int'(cycle - first));
      set_backpressure(10);
    end

    // S2: a delete and a clone that cross a remap apply to the new page
    $display("case S2 at cycle %0d", cycle);
    make_pair(a, b);
    hold_low[PORT_REMAP] = 1'b1;
    host_op(1'b1, a, 0);
    while (!model.has_pending_page(a)) begin
      wait_cycles(1);
    end
    b = clone_op(a);
    wait_cycles(60);
    if (model.get_map_state(b) != MAP_CREATING) begin
      fail("S2: clone crossing a pending remap answered before the remap transferred");
    end
    hold_low[PORT_REMAP] = 1'b0;
    wait_map_live(b, 3000);
    if (model.map_page[b] != model.map_page[a]) begin
      fail($sformatf("S2: clone of map %0d got page 0x%07h, the map is on 0x%07h", a, model.map_page[b], model.map_page[a]));
    end
    wait_acks(a, 3000);
    host_op(1'b1, a, 1);
    wait_traffic(5000);
    delete_op(b);
    wait_traffic(5000);
    read_map(a);
    wait_traffic(5000);

    make_pair(a, b);
    page = model.map_page[a];
    hold_low[PORT_REMAP] = 1'b1;
    host_op(1'b1, a, 3);
    while (!model.has_pending_page(a)) begin
      wait_cycles(1);
    end
    delete_op(a);
    wait_cycles(60);
    hold_low[PORT_REMAP] = 1'b0;
    wait_traffic(5000);
    read_map(b);
    wait_traffic(5000);

    // S3: a delete of a map right behind its own breaking write waits for the break's decision
    $display("case S3 at cycle %0d", cycle);
    for (int offset = 0; offset <= 4; offset++) begin
      make_pair(a, b);
      host_op(1'b1, a, 6);
      while (model.host_accepted.size() == 0) begin
        wait_cycles(1);
      end
      wait_cycles(offset);
      model.map_state[a] = MAP_DELETING;
      begin
        update_item_t item;
        item.decrement = 1'b1;
        item.map = a;
        item.new_map = 0;
        item.gap = 0;
        item.page = 0;
        update_intents.push_back(item);
      end
      wait_traffic(5000);
      host_op(1'b0, b, 6);
      wait_traffic(5000);
    end

    // S4: with acknowledgements held, 16 breaks fill the pending-remap table and the 17th breaking write waits;
    // each acknowledgement then lets exactly one more break through
    $display("case S4 at cycle %0d", cycle);
    begin
      int writers[$];
      int breaks_before;
      int remaps_before;
      int waited;
      for (int i = 0; i < 20; i++) begin
        make_pair(a, b);
        writers.push_back(a);
      end
      acks_allowed = 0;
      remaps_unacked_peak = 0;
      breaks_before = model.breaks;
      remaps_before = remaps_total;
      foreach (writers[i]) begin
        host_op(1'b1, writers[i], i);
      end
      waited = 0;
      while (remaps_total - remaps_before < REMAP_ENTRIES && waited < 3000) begin
        wait_cycles(1);
        waited++;
      end
      wait_cycles(300);
      if (remaps_unacked_peak != REMAP_ENTRIES) begin
        fail($sformatf("S4: %0d remaps waited for acknowledgement at most, expected the table's %0d",
                       remaps_unacked_peak, REMAP_ENTRIES));
      end
      if (model.breaks - breaks_before != REMAP_ENTRIES || model.map_pending_writes[writers[REMAP_ENTRIES]] == 0) begin
        fail($sformatf("S4: %0d breaks forwarded with the pending-remap table full and no acknowledgement sent, expected %0d and the next breaking write waiting",
                       model.breaks - breaks_before, REMAP_ENTRIES));
      end
      // progress resumes one break per acknowledgement
      for (int released = 1; released <= writers.size() - REMAP_ENTRIES; released++) begin
        acks_allowed = 1;
        waited = 0;
        while (remaps_total - remaps_before < REMAP_ENTRIES + released && waited < 1000) begin
          wait_cycles(1);
          waited++;
        end
        wait_cycles(100);
        if (remaps_total - remaps_before != REMAP_ENTRIES + released
            || model.breaks - breaks_before != REMAP_ENTRIES + released) begin
          fail($sformatf("S4: after %0d acknowledgements %0d remaps and %0d breaks, expected %0d of each",
                         released, remaps_total - remaps_before, model.breaks - breaks_before, REMAP_ENTRIES + released));
        end
      end
      acks_allowed = -1;
      wait_traffic(20000);
    end

    drain(40000);
    read_back(60);
    drain(20000);
    check_counters("count");
  endtask

  // RESETS
  // Each step runs random traffic, then starts a FREE_PUSH and asserts the reset or resets at an offset of
  // 0 to 7 core_clk cycles after the push's address transfer, while both request ports are offered a request in
  // every cycle; the push is then either in the free list or lost, never duplicated.
  longint push_address_cycle = -1;

  always @(posedge cfg_clk) begin
    if (s_axi_awvalid && s_axi_awready && s_axi_awaddr == REG_FREE_PUSH) begin
      push_address_cycle = cycle;
    end
  end

  task automatic start_reset_traffic();
    world_random(30, 40);
    set_backpressure(20);
    set_copy_delay(1, 16);
    ack_delay_low = 0;
    ack_delay_high = 20;
    push_pages(100);
    write_percent = 35;
    live_low = 20;
    live_high = 50;
    generate_mode = 1;
  endtask

  task automatic test_reset(bit core, bit config_side);
    int unsigned probe_page;
    probe_page = 32'h0FF0_0000;
    start_reset_traffic();
    for (int offset = -1; offset <= 7; offset++) begin
      int entries_before;
      int entries_after;
      logic [31:0] id_data;
      logic [1:0] id_response;
      bit id_completed;
      logic [1:0] push_response;
      bit push_completed;
      int unsigned page;
      wait_cycles(random_range(250, 450));

      // quiet breaks so that the free-list size is known
      write_percent = 0;
      pusher_enabled = 1'b0;
      while (writes_outstanding() || axi_lock) begin
        wait_cycles(1);
      end
      wait_cycles(20);
      free_list_entries(entries_before);
      if (entries_before != model.pool_count) begin
        fail($sformatf("STATUS free-list entries %0d, the model's free list holds %0d", entries_before, model.pool_count));
      end
      page = probe_page + offset + 1;
      probe_page += 16;
      if (config_side) begin
        reg_write(REG_CONTROL, 32'h2);
      end
      push_address_cycle = -1;
      fork
        axi_write(REG_FREE_PUSH, {4'h0, page[27:0]}, push_response, push_completed);
      join_none
      if (offset < 0) begin
        wait_cycles(1);
      end else begin
        while (push_address_cycle < 0) begin
          wait_cycles(1);
        end
        wait_cycles(offset);
      end
      fork
        if (core) assert_core_reset();
        if (config_side) assert_cfg_reset();
      join
      repeat (RESET_CYCLES * (config_side ? 2 : 1)) @(negedge core_clk);
      if (core) begin
        core_reset_world();
        world_random(30, 40);
      end
      fork
        axi_read(REG_ID, id_data, id_response, id_completed);
      join_none
      if (config_side && core) begin
        if (random_percent(50)) begin
          release_cfg_reset();
          release_core_reset();
        end else begin
          release_core_reset();
          release_cfg_reset();
        end
      end else if (config_side) begin
        release_cfg_reset();
      end else begin
        release_core_reset();
      end
      wait_cycles(40);
      while (axi_lock) begin
        wait_cycles(1);
      end
      if (id_completed && (id_data != ID_VALUE || id_response != 2'b00)) begin
        fail($sformatf("ID read offered across the reset returned 0x%08h response %0d", id_data, id_response));
      end
      if (core) begin
        wait_ready(SWEEP_CYCLES + 600);
        wait_cycles(40);
      end
      free_list_entries(entries_after);
      if (core) begin
        if (entries_after != 0 && entries_after != 1) fail($sformatf("free list holds %0d pages entries_after a core reset with one push in flight", entries_after));
      end else begin
        if (entries_after != entries_before && entries_after != entries_before + 1) fail($sformatf("free list holds %0d pages entries_after a cfg reset, %0d entries_before and one push in flight", entries_after, entries_before));
      end
      if (entries_after != (core ? 0 : entries_before)) begin
        model.pool_add(page);
      end
      $display("reset at offset %0d: free list %0d before, %0d after, push %s", offset, entries_before, entries_after,
               push_completed ? "completed" : "cut");
      if (config_side) begin
        reg_expect(REG_ERROR, 32'hF, 32'h0, "ERROR entries_after cfg reset");
        reg_expect(REG_CONTROL, 32'h3, 32'h0, "CONTROL entries_after cfg reset");
      end
      if (core) begin
        push_pages(100);
        wait_cycles(20);
        free_list_entries(entries_after);
        $display("after refill: free list %0d, model %0d", entries_after, model.pool_count);
      end
      pusher_enabled = 1'b1;
      write_percent = 35;
    end
    wait_cycles(400);
    drain(40000);
    read_back(30);
    drain(20000);
    check_counters("reset");
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [31:0] data;
    int unsigned saturated_page;
    int unsigned empty_page;
    int saturated_map;
    int empty_maps[2];
    int entries;
    world_directed(40);
    set_backpressure(15);

    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_expect(REG_CONFIG, 32'h01FF_FF1F, 32'h0100_1000 | COPIERS, "CONFIG");
    reg_expect(REG_STATUS, 32'h0001_FF07, 32'h0, "STATUS after reset");
    reg_expect(REG_ERROR, 32'hF, 32'h0, "ERROR after reset");
    reg_expect(REG_CONTROL, 32'h3, 32'h0, "CONTROL after reset");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write to it");

    // unmapped addresses answer SLVERR
    begin
      logic [11:0] unmapped[6];
      unmapped = '{12'h01C, 12'h03C, 12'h040, 12'h0FC, 12'h800, 12'hFFC};
      foreach (unmapped[i]) begin
        reg_read(unmapped[i], data, 2'b10);
        if (data != '0) fail($sformatf("read of unmapped 0x%03h returned 0x%08h", unmapped[i], data));
        reg_write(unmapped[i], 32'hFFFF_FFFF, 2'b10);
      end
    end

    // CONTROL: copy pause reads back, counters clear is self-clearing
    reg_write(REG_CONTROL, 32'h2);
    reg_expect(REG_CONTROL, 32'h3, 32'h2, "CONTROL copy pause");
    reg_write(REG_CONTROL, 32'h0);
    reg_expect(REG_CONTROL, 32'h3, 32'h0, "CONTROL cleared");
    write_strobe = 4'hE;
    reg_write(REG_CONTROL, 32'h2);
    write_strobe = 4'hF;
    reg_expect(REG_CONTROL, 32'h3, 32'h0, "CONTROL written without strobe 0");

    // overlapped writes: each data phase applies to its own address
    begin
      logic [1:0] first_response;
      logic [1:0] second_response;
      axi_write_overlapped(REG_CONTROL, 32'h2, 12'h03C, 32'h0, first_response, second_response);
      if (first_response != 2'b00 || second_response != 2'b10) begin
        fail($sformatf("overlapped AXI writes to CONTROL and unmapped 0x03C answered %0d and %0d, expected 0 and 2",
                       first_response, second_response));
      end
      reg_expect(REG_CONTROL, 32'h3, 32'h2, "CONTROL after overlapped writes");
      axi_write_overlapped(12'h040, 32'h0, REG_CONTROL, 32'h0, first_response, second_response);
      if (first_response != 2'b10 || second_response != 2'b00) begin
        fail($sformatf("overlapped AXI writes to unmapped 0x040 and CONTROL answered %0d and %0d, expected 2 and 0",
                       first_response, second_response));
      end
      reg_expect(REG_CONTROL, 32'h3, 32'h0, "CONTROL after the second overlapped writes");
    end

    // saturation captured
    saturated_page = epoch_base() + 32'h0000_C000;
    world_page(saturated_page, MAX_COUNT);
    saturated_map = world_map(saturated_page);
    void'(clone_op(saturated_map));
    wait_traffic(5000);
    reg_expect(REG_ERROR, 32'hF, 32'h3, "ERROR after a saturated increment");
    reg_expect(REG_ERROR_PAGE, 32'h0FFF_FFFF, saturated_page, "ERROR_PAGE after a saturated increment");

    // underflow while an error is held: the first error stays
    empty_page = epoch_base() + 32'h0000_C008;
    model.add_page(empty_page, 0);
    model.unchecked_release[empty_page] = 1'b1;
    empty_maps[0] = world_map(empty_page);
    empty_maps[1] = world_map(empty_page);
    delete_op(empty_maps[0]);
    wait_traffic(5000);
    reg_expect(REG_ERROR, 32'hF, 32'h3, "ERROR keeps the first error");
    reg_expect(REG_ERROR_PAGE, 32'h0FFF_FFFF, saturated_page, "ERROR_PAGE keeps the first error");
    reg_write(REG_ERROR, 32'h1);
    reg_expect(REG_ERROR, 32'h1, 32'h0, "ERROR after write-one-to-clear");
    delete_op(empty_maps[1]);
    wait_traffic(5000);
    reg_expect(REG_ERROR, 32'hF, 32'h5, "ERROR after an underflow");
    reg_expect(REG_ERROR_PAGE, 32'h0FFF_FFFF, empty_page, "ERROR_PAGE after an underflow");
    reg_write(REG_ERROR, 32'h1);

    // traffic, then every counter against the ports
    push_pages(40);
    free_list_entries(entries);
    if (entries != model.pool_count) fail($sformatf("STATUS free-list entries %0d after %0d pushes", entries, model.pool_count));
    host_maps = spare_maps;
    write_percent = 40;
    live_low = 30;
    live_high = 50;
    generate_mode = 1;
    wait_cycles(1500);
    drain(30000);
    check_counters("registers");
    reg_write(REG_CONTROL, 32'h1);
    reg_expect(REG_CONTROL, 32'h1, 32'h0, "CONTROL counters clear is self-clearing");
    model.clear_counters();
    host_stalls = 0;
    host_stalls_sweep = 0;
    for (int i = 0; i <= COUNTER_HOST_STALLS; i++) begin
      reg_expect(REG_COUNTERS + 4 * i, 32'hFFFF_FFFF, 32'h0, $sformatf("counter %0d after clear", i));
    end

    // free-list overflow: a push to a full list is dropped and captured
    free_list_entries(entries);
    push_pages(FREE_DEPTH - entries);
    free_list_entries(entries);
    if (entries != FREE_DEPTH) fail($sformatf("STATUS free-list entries %0d, expected a full list of %0d", entries, FREE_DEPTH));
    begin
      int unsigned extra;
      extra = epoch_base() + 32'h0001_F000;
      reg_write(REG_FREE_PUSH, extra);
      reg_expect(REG_ERROR, 32'hF, 32'h9, "ERROR after a push to a full free list");
      reg_expect(REG_ERROR_PAGE, 32'h0FFF_FFFF, extra, "ERROR_PAGE after a push to a full free list");
      free_list_entries(entries);
      if (entries != FREE_DEPTH) fail($sformatf("STATUS free-list entries %0d after an overflow", entries));
    end
    reg_write(REG_ERROR, 32'h1);

    // STATUS during and after a core reset, which also empties the free list
    fork
      begin
        assert_core_reset();
        repeat (40) @(negedge core_clk);
        core_reset_world();
        release_core_reset();
      end
      begin
        wait_cycles(12);
        reg_expect(REG_STATUS, 32'h4, 32'h4, "STATUS core in reset");
      end
    join
    reg_expect(REG_STATUS, 32'h1, 32'h1, "STATUS sweep busy after core reset");
    wait_ready(SWEEP_CYCLES + 600);
    reg_expect(REG_STATUS, 32'h0001_FF07, 32'h0, "STATUS after the sweep, free list lost");
    check_counters("after core reset");

    // a popped page that already has a copy entry is refused and captured
    world_directed(20);
    begin
      int a;
      int b;
      int unsigned taken;
      reg_write(REG_CONTROL, 32'h2);
      push_pages(1);
      make_pair(a, b);
      host_op(1'b1, a, 0);
      wait_remap_of(a, 3000);
      taken = model.map_page[a];
      reg_write(REG_FREE_PUSH, taken);
      make_pair(a, b);
      host_op(1'b1, a, 1);
      wait_cycles(200);
      reg_expect(REG_ERROR, 32'hF, 32'h7, "ERROR after a popped page with an entry");
      reg_expect(REG_ERROR_PAGE, 32'h0FFF_FFFF, taken, "ERROR_PAGE after a popped page with an entry");
      push_pages(1);
      wait_remap_of(a, 3000);
      if (model.map_page[a] == taken) fail("break used a page that already has a copy entry");
    end
  endtask

  // FOUR-STATE CHECK
  // Control outputs are checked for unknown values from the fourth cfg_clk cycle of the power-on reset on, through the
  // sweep and a short stretch of traffic.
  task automatic test_xcheck();
    int a;
    int b;
    world_directed(8);
    set_backpressure(20);
    push_pages(4);
    make_pair(a, b);
    host_op(1'b1, a, 0);
    read_map(b);
    wait_traffic(5000);
    wait_cycles(100);
  endtask

  // RESET WINDOW
  // A reset port falls at a point between two clock edges; the asynchronous gate holds the readies low from that
  // instant, and the logic runs two more edges of its clock before the synchronous reset reaches it. Each step
  // asserts the reset at one phase, stepping by half a core_clk period, in the middle of an interval between
  // edges of core_clk and cfg_clk, so that every such interval is met once in each cycle of the window; an
  // assertion exactly on an edge is a simulator race and is not made. The master holds every valid and both response readies across the reset.
  bit window_aw;
  bit window_w;
  bit window_b;
  bit window_ar;
  bit window_r;
  bit window_write_cut;
  bit window_read_cut;
  bit window_released;

  task automatic window_write(int unsigned page);
    bit aw_now;
    bit w_now;
    bit b_now;
    int waited;
    waited = 0;
    @(negedge core_clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = REG_FREE_PUSH;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = {4'h0, page[27:0]};
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    forever begin
      @(posedge cfg_clk);
      aw_now = s_axi_awvalid && s_axi_awready;
      w_now = s_axi_wvalid && s_axi_wready;
      b_now = s_axi_bvalid && s_axi_bready;
      if ((aw_now || w_now) && cfg_in_reset) begin
        fail("reset window: FREE_PUSH address or data accepted while cfg_rst_n is asserted");
      end
      if (b_now && !window_w) begin
        fail("reset window: FREE_PUSH response transferred before its data phase");
      end
      if (b_now && s_axi_bresp != 2'b00) begin
        fail($sformatf("reset window: FREE_PUSH answered with response %0d", s_axi_bresp));
      end
      window_aw |= aw_now;
      window_w |= w_now;
      window_b |= b_now;
      @(negedge core_clk);
      if (aw_now) begin
        s_axi_awvalid = 1'b0;
      end
      if (w_now) begin
        s_axi_wvalid = 1'b0;
      end
      // a write of which the slave took a part before its reset is lost; the master gives it up after the release
      if (window_b || (window_released && window_write_cut)) begin
        break;
      end
      waited++;
      if (waited > 400) begin
        fail("reset window: FREE_PUSH not answered in 400 cfg_clk cycles");
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic window_read();
    bit ar_now;
    bit r_now;
    int waited;
    waited = 0;
    @(negedge core_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = REG_ID;
    s_axi_rready = 1'b1;
    forever begin
      @(posedge cfg_clk);
      ar_now = s_axi_arvalid && s_axi_arready;
      r_now = s_axi_rvalid && s_axi_rready;
      if (ar_now && cfg_in_reset) begin
        fail("reset window: ID read address accepted while cfg_rst_n is asserted");
      end
      if (r_now && !window_ar) begin
        fail("reset window: read data transferred before its address, for a read the port refused");
      end
      if (r_now && (s_axi_rdata != ID_VALUE || s_axi_rresp != 2'b00)) begin
        fail($sformatf("reset window: ID read returned 0x%08h response %0d", s_axi_rdata, s_axi_rresp));
      end
      window_ar |= ar_now;
      window_r |= r_now;
      @(negedge core_clk);
      if (ar_now) begin
        s_axi_arvalid = 1'b0;
      end
      if (window_r || (window_released && window_read_cut)) begin
        break;
      end
      waited++;
      if (waited > 400) begin
        fail("reset window: ID read not answered in 400 cfg_clk cycles");
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // One FREE_PUSH and one ID read, offered from the core_clk falling edge after a cfg_clk rising edge, with
  // cfg_rst_n falling assert_ns after that rising edge
  task automatic window_cfg_step(int unsigned page, real assert_ns);
    window_aw = 1'b0;
    window_w = 1'b0;
    window_b = 1'b0;
    window_ar = 1'b0;
    window_r = 1'b0;
    window_write_cut = 1'b0;
    window_read_cut = 1'b0;
    window_released = 1'b0;
    axi_acquire();
    @(posedge cfg_clk);
    fork
      begin
        #(assert_ns);
        cfg_rst_n = 1'b0;
        cfg_in_reset = 1'b1;
        axi_abort = 1'b1;
        window_write_cut = (window_aw || window_w) && !window_b;
        window_read_cut = window_ar && !window_r;
        repeat (2 * RESET_CYCLES) @(negedge core_clk);
        release_cfg_reset();
        window_released = 1'b1;
      end
      window_write(page);
      window_read();
    join
    axi_lock = 1'b0;
  endtask

  // One step of the core side: both request ports hold a request across core_rst_n, which falls assert_ns after
  // a cfg_clk rising edge
  task automatic window_core_step(real assert_ns);
    bit host_offered;
    bit update_offered;
    int waited;
    world_random(30, 40);
    push_pages(60);
    generate_mode = 1;
    wait_cycles(200);
    // firmware pushes no released page across the reset, since the reset empties the free list
    pusher_enabled = 1'b0;
    while (axi_lock) begin
      wait_cycles(1);
    end
    waited = 0;
    while (!(host_window.size() > 1 && update_window.size() > 1 && host_req_valid && upd_req_valid)
           && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    @(posedge cfg_clk);
    #(assert_ns);
    host_offered = host_req_valid;
    update_offered = upd_req_valid;
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_edge_cycle = cycle;
    repeat (RESET_CYCLES) @(negedge core_clk);
    if (host_req_valid !== 1'b1 || upd_req_valid !== 1'b1) begin
      fail($sformatf("reset window: request ports not offered through the core reset (host %b, update %b)",
                     host_req_valid, upd_req_valid));
    end
    $display("case reset window core at %0.4f ns after a cfg_clk edge: host %0s, update %0s at the assertion",
             assert_ns, host_offered ? "offered" : "idle", update_offered ? "offered" : "idle");
    generate_mode = 0;
    core_reset_world();
    release_core_reset();
    wait_ready(SWEEP_CYCLES + 600);
    pusher_enabled = 1'b1;
    check_counters("reset window, after the sweep");
  endtask

  task automatic test_reset_window();
    world_directed(60);
    set_backpressure(0);
    set_copy_delay(1, 3);
    pusher_enabled = 1'b0;

    // cfg_rst_n: 7 cfg_clk cycles from the first offer of the write, 4 intervals between clock edges in each
    for (int step = 0; step < 28; step++) begin
      real assert_ns;
      int entries_start;
      int entries_end;
      int entries_retry;
      int a;
      int b;
      int unsigned page;
      free_list_entries(entries_start);
      if (entries_start != model.pool_count) begin
        fail($sformatf("reset window: STATUS free-list entries %0d, the model holds %0d", entries_start, model.pool_count));
      end
      page = free_pages.pop_front();
      assert_ns = (step + 0.5) * period_ns / 2.0;
      window_cfg_step(page, assert_ns);
      wait_cycles(20);
      free_list_entries(entries_end);
      if (window_b && entries_end != entries_start + 1) begin
        fail($sformatf("reset window: FREE_PUSH of 0x%07h answered, free list %0d before and %0d after", page, entries_start, entries_end));
      end
      if (!window_w && entries_end != entries_start) begin
        fail($sformatf("reset window: FREE_PUSH of 0x%07h reached the core though its data phase was refused (free list %0d before, %0d after)",
                       page, entries_start, entries_end));
      end
      if (entries_end != entries_start && entries_end != entries_start + 1) begin
        fail($sformatf("reset window: free list %0d before and %0d after one FREE_PUSH", entries_start, entries_end));
      end
      entries_retry = entries_end;
      // a write not answered is written again unless STATUS shows its page
      if (entries_end == entries_start) begin
        reg_write(REG_FREE_PUSH, {4'h0, page[27:0]});
        free_list_entries(entries_retry);
      end
      $display("case reset window cfg at %0.4f ns after a cfg_clk edge: address %0s, data %0s, response %0s, read %0s; free list %0d before, %0d after, %0d after the retry",
               assert_ns, window_aw ? "taken" : "refused", window_w ? "taken" : "refused",
               window_b ? "seen" : "not seen", window_r ? "answered" : (window_ar ? "cut" : "refused"),
               entries_start, entries_end, entries_retry);
      if (entries_retry != entries_start + 1) begin
        fail($sformatf("reset window: free list %0d after the retry of 0x%07h, expected %0d: a page entered twice",
                       entries_retry, page, entries_start + 1));
      end
      model.pool_add(page);
      // a break takes the page, and the list is then as at the start of the step
      make_pair(a, b);
      host_op(1'b1, a, step % LINES);
      wait_remap_of(a, 3000);
      if (model.map_page[a] != page) begin
        fail($sformatf("reset window: break took page 0x%07h, the pushed page is 0x%07h", model.map_page[a], page));
      end
      wait_traffic(3000);
      free_list_entries(entries_end);
      if (entries_end != entries_start) begin
        fail($sformatf("reset window: free list %0d after the break took page 0x%07h, expected %0d: the page is in it twice",
                       entries_end, page, entries_start));
      end
    end
    drain(20000);
    check_counters("reset window, cfg side");

    // core_rst_n: 8 intervals between clock edges over 2 cfg_clk cycles, each in a world set up after a core reset
    pusher_enabled = 1'b1;
    assert_core_reset();
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_reset_world();
    release_core_reset();
    wait_ready(SWEEP_CYCLES + 600);
    set_backpressure(20);
    write_percent = 35;
    live_low = 20;
    live_high = 50;
    for (int step = 0; step < 8; step++) begin
      window_core_step((step + 0.5) * period_ns / 2.0);
    end
    world_random(30, 40);
    push_pages(60);
    generate_mode = 1;
    wait_cycles(400);
    drain(40000);
    read_back(30);
    drain(20000);
    check_counters("reset window, core side");
  endtask

  // CANCELLED COPY WITH FOUR ZERO EVENTS QUEUED
  // Copy 0 is cancelled by the zero of its destination while its outstanding line is held. Zero events then
  // queue in front of the zero-event unit, one more waits in the count bank of three of the copies' sources,
  // and a source decrement for that bank waits in the bank's internal slot and another in the internal-operation
  // register. Then copy 0's line completes, and its destination must be released. All copy completions are held
  // and let go one copy at a time.
  task automatic cancel_wait_copy(int unsigned destination);
    int waited;
    copy_release[destination] = 1'b1;
    waited = 0;
    while (!model.copy_complete[destination] && waited < 3000) begin
      wait_cycles(1);
      waited++;
    end
    if (!model.copy_complete[destination]) begin
      fail($sformatf("cancelled copy: copy to 0x%07h not finished", destination));
    end
    wait_cycles(40);
  endtask

  // Pairs whose first maps break: copies 0 to count - 1, sources of copies first_bank_b and up in count bank 5
  task automatic cancel_setup(int count, int first_bank_b, ref int a[8], ref int b[8], ref int unsigned destination[8]);
    copy_hold_all = 1'b1;
    copy_release.delete();
    for (int i = 0; i < count; i++) begin
      a[i] = fresh_map_in_bank(i >= first_bank_b ? 5 : i);
      b[i] = clone_op(a[i]);
    end
    for (int i = 0; i < count; i++) begin
      wait_map_live(b[i], 3000);
    end
    for (int i = 0; i < count; i++) begin
      host_op(1'b1, a[i], 1);
      wait_remap_of(a[i], 3000);
      destination[i] = model.map_page[a[i]];
      wait_acks(a[i], 3000);
    end
  endtask

  task automatic cancel_finish(int count, ref int a[8], ref int b[8], ref int unsigned destination[8]);
    wait_released(destination[0], 3000);
    wait_cycles(100);
    copy_hold_all = 1'b0;
    copy_release.delete();
    if (model.missing_releases(1'b0) != 0) begin
      fail($sformatf("cancelled copy: %0d pages at zero not released 100 cycles after the release of 0x%07h",
                     model.missing_releases(1'b0), destination[0]));
      void'(model.missing_releases(1'b1));
    end
    for (int i = 1; i < count; i++) begin
      if (model.get_map_state(b[i]) == MAP_LIVE) begin
        read_map(a[i]);
        read_map(b[i]);
      end
    end
    wait_traffic(8000);
  endtask

  // The update port gives two zero events (deletes of exclusive maps) while copy 0 waits, then copies 1 and 2
  // take their sources to zero and copies 3 and 4 decrement theirs to one; copies 2 to 4 read bank 5.
  task automatic cancel_update_zeros();
    int a[8];
    int b[8];
    int unsigned destination[8];
    int x[2];
    cancel_setup(5, 2, a, b, destination);
    x[0] = fresh_map_in_bank(3);
    x[1] = fresh_map_in_bank(4);
    delete_op(b[1]);
    delete_op(b[2]);
    wait_traffic(3000);
    wait_cycles(60);
    $display("case cancelled copy behind two update and two bank zero events at cycle %0d: copies to 0x%07h, 0x%07h, 0x%07h, 0x%07h, 0x%07h",
             cycle, destination[0], destination[1], destination[2], destination[3], destination[4]);
    delete_op(a[0]);
    wait_traffic(3000);
    wait_cycles(20);
    delete_op(x[0]);
    delete_op(x[1]);
    wait_traffic(3000);
    wait_cycles(20);
    for (int i = 1; i < 5; i++) begin
      cancel_wait_copy(destination[i]);
    end
    copy_release[destination[0]] = 1'b1;
    cancel_finish(5, a, b, destination);
  endtask

  // With the update response port held and its register filled by two clone responses, the release of copy 1's
  // source holds the zero-event unit; copies 2 to 5
  // take their sources to zero behind it (two events in the merge's output register, one in its hold register,
  // one in bank 5), copies 6 and 7 decrement bank 5 sources to one, and then copy 0's line completes. The port
  // opens 200 cycles later.
  task automatic cancel_bank_zeros();
    int a[8];
    int b[8];
    int unsigned destination[8];
    cancel_setup(8, 5, a, b, destination);
    for (int i = 1; i <= 5; i++) begin
      delete_op(b[i]);
    end
    wait_traffic(3000);
    wait_cycles(60);
    $display("case cancelled copy behind five bank zero events with the response port held at cycle %0d", cycle);
    delete_op(a[0]);
    wait_traffic(3000);
    wait_cycles(20);
    hold_low[PORT_UPDRSP] = 1'b1;
    void'(clone_op(fresh_map_in_bank(6)));
    void'(clone_op(fresh_map_in_bank(7)));
    wait_cycles(40);
    for (int i = 1; i < 8; i++) begin
      cancel_wait_copy(destination[i]);
    end
    copy_release[destination[0]] = 1'b1;
    wait_cycles(200);
    hold_low[PORT_UPDRSP] = 1'b0;
    cancel_finish(8, a, b, destination);
  endtask

  task automatic test_cancel_deadlock();
    world_directed(120);
    set_backpressure(0);
    set_copy_delay(2, 4);
    push_pages(40);
    cancel_update_zeros();
    cancel_bank_zeros();
    drain(20000);
    read_back(40);
    drain(20000);
    check_counters("cancelled copy");
  endtask

  // COPY INTERVAL RUN (release 1.2)
  // CONTROL[7:4] read back under the write-strobe rule, then the sustained copy workload of the workload run with
  // N = 0, 1, 3 (the figure) and 15; back-pressure and a copy port held off at N = 3; copy pause with N = 15;
  // writes of N while the copiers wait out an interval; cfg_rst_n alone in an interval; core_rst_n alone in a copy;
  // N = 0 again before the drain. The checker above judges every request throughout. The workload's breaks come
  // every 40 x (N + 1) cycles, so that copies slowed by the interval do not pile up without bound.

  // A CONTROL write (bit 0, the counters clear, kept low) whose effect the checker follows
  task automatic ivl_control(logic [31:0] data);
    int n_new;
    bit pause_new;
    while (ivl_ctl_busy || ivl_commit_pending) begin
      wait_cycles(1);
    end
    n_new = write_strobe[0] ? int'(data[7:4]) : ivl_n;
    pause_new = write_strobe[0] ? data[1] : ivl_pause;
    ivl_x_next = write_strobe[0] ? data[2] : model.exempt_cfg;
    model.exempt_sure = 1'b0;
    ivl_n_lo = n_new < ivl_n ? n_new : ivl_n;
    ivl_pause_maybe = pause_new | ivl_pause;
    ivl_n_next = n_new;
    ivl_pause_next = pause_new;
    ivl_ctl_busy = 1'b1;
    reg_write(REG_CONTROL, data);
    if (write_strobe[0]) begin
      ivl_cfg_n = n_new;
      ivl_cfg_pause = pause_new;
      model.exempt_cfg = data[2];
    end
    while (ivl_ctl_busy || ivl_commit_pending) begin
      wait_cycles(1);
    end
  endtask

  task automatic ivl_expect_control(string what);
    reg_expect(REG_CONTROL, 32'hFFFF_FFFF, {24'd0, 4'(ivl_cfg_n), 1'b0, model.exempt_cfg, ivl_cfg_pause, 1'b0}, what);
  endtask

  // Returns after the next copy_req transfer, in the middle of the cycle after it
  task automatic ivl_wait_transfer(int limit, output longint transfer_cycle);
    int start;
    int waited;
    start = ivl_transfers;
    waited = 0;
    while (ivl_transfers == start) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("interval: no copy_req transfer within %0d cycles at N = %0d", limit, ivl_n));
        finish_run();
      end
    end
    transfer_cycle = ivl_t_prev;
  endtask

  // The first request after a cycle, for the directed cases
  task automatic ivl_next_rise(longint after, int limit, output longint rise_cycle);
    int waited;
    waited = 0;
    forever begin
      foreach (ivl_rise_log[i]) begin
        if (ivl_rise_log[i] > after) begin
          rise_cycle = ivl_rise_log[i];
          return;
        end
      end
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("interval: no copy request within %0d cycles of cycle %0d", limit, after));
        finish_run();
      end
    end
  endtask

  task automatic ivl_set_interval(int n);
    break_interval = 40 * (n + 1);
    ivl_control({24'd0, 4'(n), 1'b0, model.exempt_cfg, ivl_cfg_pause, 1'b0});
  endtask

  // A phase of workload traffic; the checker must have judged requests in steady state
  task automatic ivl_phase(string name, int cycles, int min_exact);
    int transfers;
    int exact;
    int bounded;
    int exempt;
    transfers = ivl_transfers;
    exact = ivl_exact;
    bounded = ivl_bounded;
    exempt = ivl_exempt;
    wait_cycles(cycles);
    $display("interval: %s, N = %0d, cycles %0d to %0d: %0d transfers, %0d issues in steady state, %0d bounded, %0d exempt",
             name, ivl_n, cycle - cycles, cycle, ivl_transfers - transfers, ivl_exact - exact, ivl_bounded - bounded, ivl_exempt - exempt);
    if (ivl_exact - exact < min_exact) begin
      fail($sformatf("interval: %s judged only %0d issues in steady state, expected at least %0d", name, ivl_exact - exact, min_exact));
    end
  endtask

  // Firmware's background pushes of released pages are held while a directed case times its own writes
  task automatic ivl_hold_pushes();
    pusher_enabled = 1'b0;
    while (axi_lock) begin
      wait_cycles(1);
    end
  endtask

  // A write of CONTROL just after a transfer, so that it lands while the copiers wait out the interval
  task automatic ivl_change_in_wait(int n_from, int n_to, output longint transfer_cycle, output longint rise_cycle);
    longint settled;
    ivl_set_interval(n_from);
    ivl_hold_pushes();
    ivl_wait_transfer(400, transfer_cycle);
    ivl_wait_transfer(400, transfer_cycle);
    ivl_control({24'd0, 4'(n_to), 2'd0, 2'd0});
    pusher_enabled = 1'b1;
    settled = ivl_unsure_until;
    ivl_next_rise(transfer_cycle, 200, rise_cycle);
    $display("interval: N %0d -> %0d written after the transfer in cycle %0d, N %0d held from cycle %0d at the latest, next request in cycle %0d",
             n_from, n_to, transfer_cycle, n_to, settled + 1, rise_cycle);
    if (settled + 1 >= transfer_cycle + 2 * n_from + 1) begin
      fail($sformatf("interval: the write of N = %0d landed after the interval of N = %0d had ended (cycle %0d, transfer in cycle %0d)",
                     n_to, n_from, settled + 1, transfer_cycle));
    end
    if (rise_cycle - transfer_cycle < 2 * n_to + 2) begin
      fail($sformatf("interval: after N %0d -> %0d the next request issued %0d cycles after the last transfer",
                     n_from, n_to, rise_cycle - 1 - transfer_cycle));
    end
  endtask

  task automatic test_interval();
    longint t;
    longint r;
    longint settled;

    // CONTROL[7:4]: reset value, read-back, the write-strobe rule, other addresses
    ivl_on = 1'b1;
    ivl_reset_requests();
    ivl_expect_control("CONTROL after power-on reset");
    begin
      logic [31:0] values[5];
      values = '{32'h0000_00F0, 32'h0000_0052, 32'hFFFF_FFA0, 32'h0000_0030, 32'h0000_00FE};
      foreach (values[i]) begin
        ivl_control(values[i]);
        ivl_expect_control($sformatf("CONTROL after a write of 0x%08h", values[i]));
      end
    end
    write_strobe = 4'hE;
    ivl_control(32'h0000_0050);
    write_strobe = 4'hF;
    ivl_expect_control("CONTROL after a write of 0x50 without strobe 0");
    write_strobe = 4'h1;
    ivl_control(32'h0000_0050);
    write_strobe = 4'hF;
    ivl_expect_control("CONTROL after a write of 0x50 with strobe 0 alone");
    reg_write(REG_ERROR, 32'h0000_00F0);
    reg_write(12'h03C, 32'h0000_00F0, 2'b10);
    ivl_expect_control("CONTROL after writes of 0xF0 to ERROR and to an unmapped address");
    ivl_control(32'h0);
    ivl_expect_control("CONTROL after a write of 0");

    // the sustained copy workload of the workload run, without its warming of the count lines (which serves the
    // workload run's figures of the host and update ports, not the copy port), and with the free pages that its
    // breaks need here (64; released pages are pushed back as in the workload run)
    world_workload();
    set_backpressure(0);
    set_copy_delay(4, 12);
    meta_delay_low = 4;
    meta_delay_high = 8;
    ack_delay_low = 2;
    ack_delay_high = 10;
    push_pages(64);
    write_percent = 25;
    break_interval = 40;
    last_break_clone = cycle;
    destination_waits_forbidden = 1'b1;
    generate_mode = 2;

    // N = 0, 1, 3 and 15
    ivl_phase("N = 0", 600, 20);
    ivl_set_interval(1);
    ivl_phase("N = 1", 500, 50);
    ivl_set_interval(3);
    ivl_phase("N = 3 settling", 100, 0);
    ivl_count_arm = 1'b1;
    ivl_phase("N = 3", 1100, 60);
    if (!ivl_count_done) begin
      fail("interval: the 1,000 cycles of the N = 3 figure did not end");
    end
    report_figure("copy_lines_interval_3_per_1000_cycles", ivl_count);
    if (ivl_count > 125 || ivl_count < 120) begin
      fail($sformatf("interval: %0d copy_req transfers in the 1,000 cycles from a transfer at N = 3, expected 120 to 125", ivl_count));
    end

    // back-pressure on the copy port, then the port held off across an interval
    backpressure[PORT_COPY] = 40;
    ivl_phase("N = 3, copy port ready 60%", 400, 5);
    backpressure[PORT_COPY] = 0;
    ivl_wait_transfer(400, t);
    hold_low[PORT_COPY] = 1'b1;
    wait_cycles(60);
    hold_low[PORT_COPY] = 1'b0;
    ivl_wait_transfer(400, t);
    ivl_next_rise(t, 200, r);
    $display("interval: copy port held off 60 cycles at N = 3: request taken in cycle %0d, next in cycle %0d", t, r);
    ivl_phase("N = 3 after the port was held off", 150, 5);

    // N = 15, then copy pause with the interval: a pause longer than the interval (the count keeps running and
    // stays at its end, so the first line issues at the first candidate), then a short one inside an interval
    ivl_set_interval(15);
    ivl_phase("N = 15", 500, 4);
    ivl_control(32'h0000_00F2);
    settled = ivl_unsure_until;
    wait_cycles(100);
    if (ivl_t_prev > settled) begin
      fail($sformatf("interval: copy_req transferred in cycle %0d under copy pause (held from cycle %0d)", ivl_t_prev, settled + 1));
    end
    ivl_control(32'h0000_00F0);
    settled = ivl_unsure_until;
    ivl_next_rise(settled - 20, 200, r);
    $display("interval: pause of N = 15 cleared, held from cycle %0d at the latest, first request in cycle %0d", settled + 1, r);
    if (r > settled + 4) begin
      fail($sformatf("interval: after a pause longer than the interval the first request came in cycle %0d, pause cleared from cycle %0d",
                     r, settled + 1));
    end
    ivl_phase("N = 15 after a pause", 150, 1);
    ivl_hold_pushes();
    ivl_wait_transfer(400, t);
    ivl_control(32'h0000_00F2);
    ivl_control(32'h0000_00F0);
    pusher_enabled = 1'b1;
    settled = ivl_unsure_until;
    ivl_next_rise(t, 200, r);
    $display("interval: pause inside an interval of N = 15: transfer in cycle %0d, pause cleared from cycle %0d, next request in cycle %0d",
             t, settled + 1, r);
    if (settled + 1 >= t + 31) begin
      fail("interval: the short pause did not end inside the interval");
    end
    if (r != t + 32 && r != t + 33) begin
      fail($sformatf("interval: after a pause inside the interval the next request came %0d cycles after the transfer, expected 32 or 33", r - t));
    end

    // writes of N while the copiers wait out an interval
    ivl_change_in_wait(15, 0, t, r);
    if (r >= t + 32) fail("interval: writing N = 0 did not end the wait");
    ivl_phase("N = 0 after 15", 100, 10);
    ivl_change_in_wait(15, 3, t, r);
    if (r >= t + 32) fail("interval: writing N = 3 after 2 x 3 + 1 cycles did not end the wait");
    ivl_phase("N = 3 after 15", 150, 5);
    ivl_change_in_wait(15, 10, t, r);
    if (r != t + 22 && r != t + 23) fail($sformatf("interval: after N 15 -> 10 in a wait the next request came %0d cycles after the transfer, expected 22 or 23", r - t));
    ivl_change_in_wait(9, 15, t, r);
    if (r != t + 32 && r != t + 33) fail($sformatf("interval: after N 9 -> 15 in a wait the next request came %0d cycles after the transfer, expected 32 or 33", r - t));
    ivl_phase("N = 15 after 9", 300, 3);

    // cfg_rst_n alone in an interval of N = 15: N returns to 0 and the waiting line issues at once
    ivl_hold_pushes();
    ivl_wait_transfer(400, t);
    wait_cycles(4);
    assert_cfg_reset();
    ivl_n_lo = 0;
    ivl_pause_maybe = ivl_pause;
    ivl_n_next = 0;
    ivl_pause_next = 1'b0;
    ivl_unsure_until = cycle + 10;
    ivl_commit_pending = 1'b1;
    ivl_cfg_n = 0;
    ivl_cfg_pause = 1'b0;
    ivl_x_next = 1'b0;
    model.exempt_cfg = 1'b0;
    model.exempt_sure = 1'b0;
    settled = ivl_unsure_until;
    repeat (2 * RESET_CYCLES) @(negedge core_clk);
    release_cfg_reset();
    ivl_next_rise(t, 200, r);
    $display("interval: cfg_rst_n asserted in the interval after the transfer in cycle %0d, N = 0 from cycle %0d at the latest, next request in cycle %0d",
             t, settled + 1, r);
    if (r >= t + 32 || r > settled + 4) begin
      fail($sformatf("interval: after cfg_rst_n the waiting line issued in cycle %0d: N = 0 held from cycle %0d, the interval ends in cycle %0d",
                     r - 1, settled + 1, t + 31));
    end
    wait_cycles(20);
    ivl_expect_control("CONTROL after cfg_rst_n");
    pusher_enabled = 1'b1;
    ivl_phase("N = 0 after cfg_rst_n", 200, 20);

    // core_rst_n alone in a copy: CONTROL keeps N, copies restart, spaced by N
    ivl_set_interval(3);
    ivl_phase("N = 3 before core_rst_n", 200, 5);
    ivl_hold_pushes();
    generate_mode = 0;
    ivl_wait_transfer(400, t);
    if (model.active_copies() == 0) begin
      fail("interval: no copy active at the core reset");
    end
    assert_core_reset();
    ivl_reset_requests();
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_reset_world();
    ivl_reset_requests();
    break_targets.delete();
    release_core_reset();
    pusher_enabled = 1'b1;
    wait_ready(SWEEP_CYCLES + 600);
    ivl_expect_control("CONTROL after core_rst_n");
    world_workload();
    push_pages(32);
    break_interval = 40;
    last_break_clone = cycle;
    generate_mode = 2;
    ivl_phase("N = 3 after core_rst_n, breaks every 40 cycles", 300, 0);
    break_interval = 160;
    ivl_phase("N = 3 after core_rst_n", 600, 30);

    // N = 0 for the drain
    ivl_set_interval(0);
    generate_mode = 0;
    $display("interval: drain from cycle %0d", cycle);
    drain(30000);
    destination_waits_forbidden = 1'b0;
    check_counters("interval");
    $display("interval: %0d copy_req transfers, %0d issues judged in steady state, %0d against the bound, %0d exempt",
             ivl_transfers, ivl_exact, ivl_bounded, ivl_exempt);
  endtask

  // URGENT EXEMPT RUN (release 1.4)
  // Directed cases of CONTROL[2] at N = 15, each with the bit set and with it clear: a host write that waits on an
  // active destination, a breaking write that waits for a way of a full copy-table set, the bit written during a
  // window, copy pause, core_rst_n alone, cfg_rst_n alone and both during a wait (with an access in the first cycle
  // after each), and N = 0. Two copies of other pages run beside the watched one, so that the window opens and
  // closes with their lines held for the interval. The interval checker judges every copy request throughout: the
  // spacing bound on each issue outside the window, the window's causes against the model, the held line's issue
  // in the window's first cycle.
  localparam int EXEMPT_PLAIN      = 0;
  localparam int EXEMPT_TOGGLE     = 1;
  localparam int EXEMPT_PAUSE      = 2;
  localparam int EXEMPT_CORE_RESET = 3;
  localparam int EXEMPT_CFG_RESET  = 4;
  localparam int EXEMPT_BOTH_RESET = 5;
  // The interface's bounds with the bit set (section Urgent exempt), K being the longest copy_done latency seen,
  // measured at the ports from the write's acceptance on the host port to its transfer on the forward port: for an
  // active destination, H + K + L x (K + 5) + R, L the lines of the copy to issue at the acceptance and
  // H = EXEMPT_HINT_CYCLES the cycles from the acceptance to the first cycle of the hint (input register, E1 with its
  // count check, E2, E3 with the count, the hint registered: 5 with nothing ahead of the write); for a full set,
  // K + L x (K + 5 + 2 x (C - 1)) + R + 11, L the fewest lines to issue of the set's copies and C the copies active,
  // counted from the acceptance (no later than the interface's start, the first cycle with the write accepted and
  // the tries spent, so the check is the stricter). R = 17 + 4 x (NUM_COPIERS - 1) is 45 for the bench's eight
  // copiers.
  localparam int EXEMPT_HINT_CYCLES = 5;
  localparam int EXEMPT_R_URGENT   = 45;
  localparam int EXEMPT_R_SET      = 56;

  int          exempt_set_base = 0;

  task automatic exempt_control(bit exempt, int n, bit pause);
    ivl_control({24'd0, 4'(n), 1'b0, exempt, pause, 1'b0});
  endtask

  task automatic exempt_arm(int map, int line, bit write);
    exempt_watch_map = map;
    exempt_watch_line = line;
    exempt_watch_write = write;
    exempt_arm_cycle = cycle;
    exempt_watch_accept = -1;
    exempt_watch_forward = -1;
    exempt_lines_at_accept = -1;
    exempt_k_max = 0;
    exempt_last_done = -1;
  endtask

  task automatic exempt_disarm();
    exempt_watch_map = -1;
    exempt_watch_urgent = 1'b0;
    exempt_watch_page = 0;
    exempt_watch_bank = -1;
    exempt_watch_set = -1;
  endtask

  task automatic exempt_wait_forward(string name, int limit);
    int waited;
    waited = 0;
    while (exempt_watch_forward < 0) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("exempt %s: the watched write of map %0d was not forwarded within %0d cycles", name, exempt_watch_map, limit));
        finish_run();
      end
    end
  endtask

  function automatic int exempt_urgent_bound(int lines);
    return EXEMPT_HINT_CYCLES + exempt_k_max + lines * (exempt_k_max + 5) + EXEMPT_R_URGENT;
  endfunction

  // Copies of other pages, so that lines of other copiers are held for the interval
  task automatic exempt_background(int count);
    for (int i = 0; i < count; i++) begin
      int a;
      int b;
      make_pair(a, b);
      host_op(1'b1, a, 63);
      wait_remap_of(a, 3000);
    end
  endtask

  // Everything finished at N = 0 with the bit clear, and the free list refilled
  task automatic exempt_settle(int pages);
    exempt_disarm();
    exempt_control(1'b0, 0, 1'b0);
    drain(40000);
    push_pages(pages);
    wait_cycles(40);
  endtask

  // The core reset of a case: the world restarts on the pages of a new epoch, and a host read offered before the
  // readies rise is accepted in their first cycle; CONTROL keeps the bit
  task automatic exempt_core_reset(bit both);
    int reader;
    longint ready_cycle;
    ivl_hold_pushes();
    generate_mode = 0;
    fork
      exempt_assert_reset(1'b1);
      if (both) exempt_assert_reset(1'b0);
    join
    ivl_reset_requests();
    if (both) begin
      exempt_cfg_reset_bookkeeping();
    end
    repeat (RESET_CYCLES * (both ? 2 : 1)) @(negedge core_clk);
    core_reset_world();
    ivl_reset_requests();
    break_targets.delete();
    exempt_disarm();
    world_directed(60);
    reader = fresh_map();
    exempt_arm(reader, 3, 1'b0);
    host_op(1'b0, reader, 3);
    if (both) begin
      release_cfg_reset();
      // a register write in the first cycle of the AXI4-Lite readies after the cfg reset
      exempt_control(1'b1, 15, 1'b0);
      ivl_expect_control("CONTROL written in the first cycle after cfg_rst_n and core_rst_n");
    end
    release_core_reset();
    pusher_enabled = 1'b1;
    wait_ready(SWEEP_CYCLES + 600);
    ready_cycle = cycle;
    wait_cycles(4);
    if (exempt_watch_accept < 0 || exempt_watch_accept > ready_cycle + 1) begin
      fail($sformatf("exempt: host read offered across core_rst_n accepted in cycle %0d, readies high from cycle %0d",
                     exempt_watch_accept, ready_cycle));
    end
    ivl_expect_control("CONTROL after core_rst_n");
    push_pages(40);
    wait_traffic(3000);
    exempt_disarm();
  endtask

  function automatic void exempt_cfg_reset_bookkeeping();
    ivl_n_lo = 0;
    ivl_pause_maybe = ivl_pause;
    ivl_n_next = 0;
    ivl_pause_next = 1'b0;
    ivl_unsure_until = cycle + 10;
    ivl_commit_pending = 1'b1;
    ivl_cfg_n = 0;
    ivl_cfg_pause = 1'b0;
    ivl_x_next = 1'b0;
    model.exempt_cfg = 1'b0;
    model.exempt_sure = 1'b0;
  endfunction

  // A reset asserted at a random point inside a cycle, as assert_core_reset and assert_cfg_reset do, but never on
  // a rising edge: drawn from 5% to 95% of a period after a falling edge, 50% is the rising edge itself, where
  // the bench's own view of the reset and the block's race in a zero-delay simulation (Verilator and the
  // four-state simulator order them differently)
  task automatic exempt_assert_reset(bit core);
    int offset;
    offset = random_range(5, 95);
    if (offset == 50) begin
      offset = 51;
    end
    #(period_ns * offset / 100.0);
    if (core) begin
      core_rst_n = 1'b0;
      core_in_reset = 1'b1;
      core_reset_edge_cycle = cycle;
    end else begin
      cfg_rst_n = 1'b0;
      cfg_in_reset = 1'b1;
      axi_abort = 1'b1;
    end
  endtask

  // cfg_rst_n alone: CONTROL returns to 0; a CONTROL write in the first cycle of the readies after it
  task automatic exempt_cfg_reset(bit exempt, int n);
    ivl_hold_pushes();
    exempt_assert_reset(1'b0);
    exempt_cfg_reset_bookkeeping();
    repeat (2 * RESET_CYCLES) @(negedge core_clk);
    release_cfg_reset();
    wait_cycles(12);
    ivl_expect_control("CONTROL after cfg_rst_n");
    pusher_enabled = 1'b1;
  endtask

  // A write that would break the active destination of a copy waits for that copy to retire
  task automatic exempt_urgent_case(string name, bit exempt, int n, int mode, output int waited);
    int a;
    int b;
    int clone;
    int bound;
    int open_held;
    int close_held;
    int win_issues;
    int win_cycles;
    int changed_lines;
    longint changed;
    win_cycles = ivl_win_cycles;
    open_held = ivl_open_held;
    close_held = ivl_close_held;
    win_issues = ivl_win_issues;
    waited = -1;
    exempt_control(exempt, n, 1'b0);
    exempt_background(6);
    make_pair(a, b);
    host_op(1'b1, a, 0);
    wait_remap_of(a, 3000);
    exempt_watch_page = model.map_page[a];
    clone = clone_op(a);
    wait_map_live(clone, 3000);
    wait_acks(a, 3000);
    exempt_arm(a, 5, 1'b1);
    exempt_watch_urgent = 1'b1;
    host_op(1'b1, a, 5);
    // the write waits for the copy to retire: it is not forwarded in the 20 cycles after its acceptance (6 without
    // a wait)
    while (exempt_watch_accept < 0 || cycle < exempt_watch_accept + 20) begin
      wait_cycles(1);
      if (exempt_watch_forward >= 0 || (exempt_watch_accept < 0 && cycle > exempt_arm_cycle + 400)) begin
        fail($sformatf("exempt %s: the write to the active destination 0x%07h was not held (accepted in cycle %0d, forwarded in cycle %0d)",
                       name, exempt_watch_page, exempt_watch_accept, exempt_watch_forward));
        finish_run();
      end
    end
    changed = -1;
    if (mode != EXEMPT_PLAIN) begin
      wait_cycles(60);
      if (exempt_watch_forward >= 0) begin
        fail($sformatf("exempt %s: the wait ended before the event", name));
      end
    end
    // The event: the bit written the other way, or copy pause set for 150 cycles and cleared (one write
    // each, from one loop, so that the simulator builds the register write once), cfg_rst_n, or the
    // core reset alone or with cfg_rst_n.
    if (mode == EXEMPT_TOGGLE || mode == EXEMPT_PAUSE) begin
      for (int step = 0; step < ((mode == EXEMPT_PAUSE) ? 2 : 1); step++) begin
        if (step == 1) begin
          wait_cycles(150);
        end
        if (mode == EXEMPT_TOGGLE) begin
          // the write starts in the cycle after a transfer, so that with the bit written 1 it applies while
          // the line after it is held for the interval
          longint t0;
          t0 = ivl_t_prev;
          while (ivl_t_prev == t0 && cycle < exempt_arm_cycle + 20000) begin
            wait_cycles(1);
          end
          exempt_toggle_arm = 1'b1;
        end
        exempt_control((mode == EXEMPT_TOGGLE) ? !exempt : exempt, n, (mode == EXEMPT_PAUSE) && (step == 0));
      end
      if (mode == EXEMPT_TOGGLE) begin
        wait_cycles(4);
        $display("exempt %s, bit %0d: CONTROL[2] written %0d, bvalid seen first at cycle %0d, the port check of its edge applied: %0d",
                 name, exempt, !exempt, exempt_toggle_b, exempt_toggle_applies && exempt_toggle_checked);
        // written 1 the case arranges the check's conditions: a check that did not run fails
        if (!exempt && !(exempt_toggle_applies && exempt_toggle_checked)) begin
          fail($sformatf("exempt %s: the check of the edge at which CONTROL[2] written 1 acts did not run (bvalid seen first at cycle %0d)",
                         name, exempt_toggle_b));
        end
        exempt_toggle_arm = 1'b0;
      end
    end else if (mode == EXEMPT_CFG_RESET) begin
      exempt_cfg_reset(exempt, n);
    end else if (mode == EXEMPT_CORE_RESET || mode == EXEMPT_BOTH_RESET) begin
      exempt_core_reset(mode == EXEMPT_BOTH_RESET);
    end
    if (mode == EXEMPT_TOGGLE || mode == EXEMPT_PAUSE || mode == EXEMPT_CFG_RESET) begin
      changed = ivl_unsure_until + 1;
      changed_lines = exempt_lines_left(exempt_watch_page);
    end
    if (mode == EXEMPT_CORE_RESET || mode == EXEMPT_BOTH_RESET) begin
      $display("exempt %s, bit %0d, N = %0d: the waiting write was lost with the core reset; %0d window cycles so far",
               name, exempt, n, ivl_win_cycles);
      return;
    end
    exempt_wait_forward(name, 20000);
    waited = int'(exempt_watch_forward - exempt_watch_accept);
    bound = exempt_urgent_bound(exempt_lines_at_accept);
    $display("exempt %s, bit %0d, N = %0d: write accepted in cycle %0d with %0d lines to issue, forwarded in cycle %0d: %0d cycles (bound with the bit set %0d, K = %0d); window: %0d issues inside it closer than 2N + 1, opened %0d times and closed %0d times with a line held",
             name, exempt, n, exempt_watch_accept, exempt_lines_at_accept, exempt_watch_forward, waited, bound,
             exempt_k_max, ivl_win_issues - win_issues, ivl_open_held - open_held, ivl_close_held - close_held);
    $display("exempt %s: the write forwarded %0d cycles after the last copy_done of its copy", name,
             exempt_watch_forward - exempt_last_done);
    // the write waited for its copy's retirement, which follows the copy's last copy_done
    if (exempt_last_done < 0 || exempt_watch_forward <= exempt_last_done) begin
      fail($sformatf("exempt %s: the write was forwarded in cycle %0d, not after the last copy_done of its copy (cycle %0d)",
                     name, exempt_watch_forward, exempt_last_done));
    end
    if (changed >= 0) begin
      $display("exempt %s: changed from cycle %0d at the latest with %0d lines to issue, forwarded %0d cycles later; bound from there at the N = 0 rate %0d",
               name, changed, changed_lines, exempt_watch_forward - changed, exempt_urgent_bound(changed_lines));
      // the rate of N = 0 from the change on: the window opened (bit written 1, pause cleared with the bit set), or
      // N = 0 after cfg_rst_n
      if (((mode == EXEMPT_TOGGLE && !exempt) || (mode == EXEMPT_PAUSE && exempt) || mode == EXEMPT_CFG_RESET)
          && exempt_watch_forward - changed > exempt_urgent_bound(changed_lines)) begin
        fail($sformatf("exempt %s: the write waited %0d cycles after the change with %0d lines to issue, bound %0d",
                       name, exempt_watch_forward - changed, changed_lines, exempt_urgent_bound(changed_lines)));
      end
      if (mode == EXEMPT_TOGGLE && exempt && exempt_watch_forward - changed < 2 * (n + 1) * (changed_lines - 2)) begin
        fail($sformatf("exempt %s: with the bit cleared in the wait, the write waited %0d cycles for %0d lines, expected 32 per line",
                       name, exempt_watch_forward - changed, changed_lines));
      end
    end
    if (mode == EXEMPT_PLAIN || mode == EXEMPT_PAUSE) begin
      if (exempt && n > 0 && mode == EXEMPT_PLAIN && ivl_win_issues == win_issues) begin
        fail($sformatf("exempt %s: no line issued in the window closer than 2N + 1 to the last transfer", name));
      end
      if (!exempt && ivl_win_cycles > win_cycles) begin
        fail($sformatf("exempt %s: %0d window cycles with the bit clear", name, ivl_win_cycles - win_cycles));
      end
      if ((exempt || n == 0) && mode == EXEMPT_PLAIN && waited > bound) begin
        fail($sformatf("exempt %s: the write waited %0d cycles from its acceptance, bound %0d", name, waited, bound));
      end
      if (!exempt && n == 15 && waited < 2 * (n + 1) * (exempt_lines_at_accept - 2)) begin
        fail($sformatf("exempt %s: with the bit clear at N = 15 the write waited %0d cycles for %0d lines, expected 32 per line",
                       name, waited, exempt_lines_at_accept));
      end
    end
    exempt_disarm();
  endtask

  // A breaking write waits for a way of a full copy-table set: four copies in the set, and only pages of it on the
  // free list, so that its tries are spent
  task automatic exempt_set_full_case(bit exempt, output int waited);
    int unsigned set_pages[$];
    int unsigned probe;
    int bank;
    int set;
    int maps[$];
    int left;
    int lines;
    int copiers;
    int bound;
    int a;
    int b;
    int unsigned old_page;
    longint start;
    // pages left on the free list are used up first
    free_list_entries(left);
    while (left > 0) begin
      make_pair(a, b);
      host_op(1'b1, a, 0);
      wait_remap_of(a, 3000);
      wait_traffic(3000);
      free_list_entries(left);
    end
    drain(40000);
    exempt_control(exempt, 15, 1'b0);
    exempt_set_base++;
    probe = epoch_base() + 32'h0000_8000 + 32'h0000_1000 * exempt_set_base;
    bank = copy_bank(probe);
    set = copy_set(probe);
    while (set_pages.size() < 6) begin
      if (copy_bank(probe) == bank && copy_set(probe) == set && model.get_state(probe) == PAGE_UNUSED) begin
        set_pages.push_back(probe);
      end
      probe++;
    end
    for (int i = 0; i < 4; i++) begin
      push_page(set_pages[i]);
    end
    for (int i = 0; i < 4; i++) begin
      make_pair(a, b);
      maps.push_back(a);
      host_op(1'b1, a, i);
      wait_remap_of(a, 3000);
    end
    make_pair(a, b);
    push_page(set_pages[4]);
    push_page(set_pages[5]);
    exempt_arm(a, 8, 1'b1);
    exempt_watch_bank = bank;
    exempt_watch_set = set;
    old_page = model.map_page[a];
    host_op(1'b1, a, 8);
    host_op(1'b0, b, 8);
    while (exempt_watch_accept < 0) begin
      wait_cycles(1);
      if (cycle > exempt_arm_cycle + 2000) begin
        fail("exempt set full: the breaking write was not accepted");
        finish_run();
      end
    end
    start = exempt_watch_accept;
    lines = LINES;
    foreach (maps[i]) begin
      int unsigned page;
      page = model.map_page[maps[i]];
      if (exempt_lines_left(page) < lines) begin
        lines = exempt_lines_left(page);
      end
    end
    copiers = model.active_copies();
    exempt_wait_forward("set full", 20000);
    waited = int'(exempt_watch_forward - start);
    bound = exempt_k_max + lines * (exempt_k_max + 5 + 2 * (copiers - 1)) + EXEMPT_R_SET;
    $display("exempt set full: the write forwarded %0d cycles after the last copy_done of a copy into its set",
             exempt_watch_forward - exempt_last_done);
    // the write waited for a retirement in its set: its forward follows a copy's last copy_done there
    if (exempt_last_done < 0 || exempt_watch_forward <= exempt_last_done) begin
      fail($sformatf("exempt set full: the breaking write was forwarded in cycle %0d, not after the last copy_done of a copy into its set (cycle %0d)",
                     exempt_watch_forward, exempt_last_done));
    end
    begin
      int waited_remap;
      waited_remap = 0;
      while (model.map_page[a] == old_page) begin
        wait_cycles(1);
        waited_remap++;
        if (waited_remap > 3000) begin
          fail("exempt set full: no remap of the breaking write");
          finish_run();
        end
      end
    end
    $display("exempt set full, bit %0d, N = 15: breaking write accepted in cycle %0d, %0d copies with at least %0d lines to issue, forwarded in cycle %0d: %0d cycles from the acceptance (bound with the bit set %0d, K = %0d)",
             exempt, exempt_watch_accept, copiers, lines, exempt_watch_forward, waited, bound, exempt_k_max);
    if (!(model.map_page[a] inside {set_pages[4], set_pages[5]})) begin
      fail($sformatf("exempt set full: the break took page 0x%07h, expected a page of the full set", model.map_page[a]));
    end
    if (exempt && waited > bound) begin
      fail($sformatf("exempt set full: the breaking write waited %0d cycles, bound %0d", waited, bound));
    end
    if (!exempt && waited < 2 * 16 * (lines - 1)) begin
      fail($sformatf("exempt set full: with the bit clear at N = 15 the breaking write waited %0d cycles for %0d lines", waited, lines));
    end
    exempt_disarm();
  endtask

  localparam int EXEMPT_CASES = 9;
  string exempt_names[EXEMPT_CASES];
  int    exempt_modes[EXEMPT_CASES];
  int    exempt_ns[EXEMPT_CASES];
  bit    exempt_follows[EXEMPT_CASES];

  task automatic test_exempt();
    int waited[2];
    int figure;
    int first;
    int last;
    ivl_on = 1'b1;
    ivl_reset_requests();
    world_directed(200);
    set_backpressure(0);
    set_copy_delay(4, 8);
    push_pages(16);

    // CONTROL[2]: reset value, read-back, the write strobe, with N and copy pause beside it
    ivl_expect_control("CONTROL after power-on reset");
    exempt_control(1'b1, 0, 1'b0);
    ivl_expect_control("CONTROL after a write of 0x4");
    write_strobe = 4'hE;
    ivl_control(32'h0000_0000);
    write_strobe = 4'hF;
    ivl_expect_control("CONTROL after a write of 0 without strobe 0");
    ivl_control(32'h0000_00F6);
    ivl_expect_control("CONTROL after a write of 0xF6");
    exempt_control(1'b0, 0, 1'b0);
    ivl_expect_control("CONTROL after a write of 0");
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in release 1.4");

    // The cases of the active-destination wait at N = 15, each with the bit set and then clear: the wait
    // itself (the figure), the bit written during the window, copy pause during it, cfg_rst_n alone,
    // core_rst_n alone and both resets during the wait (each reset case followed in the same pass by a
    // plain wait after it), and N = 0, where the bit changes nothing. The set-full wait at N = 15 runs
    // after the first case. The cases run from one loop, so that the simulator builds each task once.
    exempt_names = '{"active destination", "bit written in the wait", "copy pause in the wait",
                     "cfg_rst_n in the wait", "core_rst_n in the wait", "after core_rst_n",
                     "both resets in the wait", "after both resets", "N = 0"};
    exempt_modes = '{EXEMPT_PLAIN, EXEMPT_TOGGLE, EXEMPT_PAUSE, EXEMPT_CFG_RESET, EXEMPT_CORE_RESET,
                     EXEMPT_PLAIN, EXEMPT_BOTH_RESET, EXEMPT_PLAIN, EXEMPT_PLAIN};
    exempt_ns = '{15, 15, 15, 15, 15, 15, 15, 15, 0};
    exempt_follows = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
    first = 0;
    while (first < EXEMPT_CASES) begin
      last = first;
      if (first + 1 < EXEMPT_CASES && exempt_follows[first + 1]) begin
        last = first + 1;
      end
      for (int exempt = 1; exempt >= 0; exempt--) begin
        for (int k = first; k <= last; k++) begin
          exempt_urgent_case(exempt_names[k], exempt[0], exempt_ns[k], exempt_modes[k], waited[exempt]);
        end
        exempt_settle(10);
      end
      if (first == 0) begin
        figure = waited[1];
        for (int exempt = 1; exempt >= 0; exempt--) begin
          exempt_set_full_case(exempt[0], waited[exempt]);
          exempt_settle(10);
        end
      end
      first = last + 1;
    end
    $display("exempt N = 0: the write waited %0d cycles with the bit set and %0d with it clear (copy delays drawn anew)",
             waited[1], waited[0]);

    report_figure("exempt_urgent_wait_cycles", figure);
    if (figure > exempt_urgent_bound(LINES - 1)) begin
      fail($sformatf("exempt: the active-destination wait of %0d cycles is above the bound", figure));
    end
    if (ivl_open_held == 0 || ivl_close_held == 0) begin
      fail($sformatf("exempt: the window opened %0d times and closed %0d times with a line held for the interval, expected both",
                     ivl_open_held, ivl_close_held));
    end
    drain(40000);
    check_counters("exempt");
    $display("exempt: %0d copy_req transfers, %0d window cycles, %0d issues in the window closer than 2N + 1, %0d judged in steady state, %0d against the bound, %0d exempt",
             ivl_transfers, ivl_win_cycles, ivl_win_issues, ivl_exact, ivl_bounded, ivl_exempt);
  endtask

  // REQUEST IN THE CYCLE OF ITS MAP'S REMAP_ACK
  // Interface, Where requests meet, remap_ack and a request of that map: a request accepted in the same cycle
  // as the ack, or earlier, is still redirected. In each case map m shares page S with map b, and m's write of
  // line 5 breaks S into N. A request of m translated with S before the remap waits upstream until the remap
  // (m, S, N) has transferred, then transfers on its port in the cycle in which remap_ack of m is high: a read
  // of line 5 and a write of line 9 on the host port, a clone increment through m on the update port. Each must
  // be redirected to N: the read leaves on the forward port to N and returns the line that m wrote, the write
  // leaves to N with no second remap of m, and the increment answers N with count 2. The run checks at the ports
  // that the ack and the transfer share their cycle.
  localparam int ACK_READ  = 0;
  localparam int ACK_WRITE = 1;
  localparam int ACK_CLONE = 2;
  localparam int ACK_HOLD  = 1000;

  // The mapping unit may send a remap_ack in the cycle in which the last request of the map translated with the
  // old page transfers. For ack_beside_map it sends the ack in the cycle in which every such request of the
  // window is driven at the head of its port's queue; the port's ready decides whether the request transfers in
  // that cycle, which the run checks.
  function automatic bit ack_beside(int map, int unsigned old_page);
    int holders;
    int driven;
    if (map != ack_beside_map) begin
      return 1'b0;
    end
    holders = 0;
    driven = 0;
    foreach (host_window[i]) begin
      if (host_window[i].map == map && host_window[i].page == old_page) begin
        holders++;
      end
    end
    foreach (update_window[i]) begin
      if (update_window[i].map == map && update_window[i].page == old_page) begin
        holders++;
      end
    end
    if (drive_host_valid && host_window[0].map == map && host_window[0].page == old_page) begin
      driven++;
    end
    if (drive_update_valid && update_window[0].map == map && update_window[0].page == old_page) begin
      driven++;
    end
    return holders > 0 && driven == holders;
  endfunction

  task automatic ack_cycle_case(int kind);
    string       name;
    int          m;
    int          b;
    int          clone;
    int unsigned old_page;
    int unsigned new_page;
    int unsigned answer_page;
    int          answer_count;
    logic [11:0] tag;
    bit          acked;
    bit          answered;
    int          waited;
    int          after;
    name = kind == ACK_READ ? "read" : (kind == ACK_WRITE ? "write" : "clone increment");
    $display("case %s of a map in the cycle of its remap_ack at cycle %0d", name, cycle);
    make_pair(m, b);
    old_page = model.map_page[m];
    clone = -1;
    ack_beside_map = m;
    host_op(1'b1, m, 5);
    if (kind == ACK_CLONE) begin
      clone = clone_op(m, ACK_HOLD);
    end else begin
      host_op(kind == ACK_WRITE, m, kind == ACK_WRITE ? 9 : 5, ACK_HOLD);
    end
    wait_remap_of(m, ACK_HOLD / 2);
    new_page = model.map_page[m];
    if (kind == ACK_CLONE ? (update_window.size() != 1 || update_window[0].map != m || update_window[0].page != old_page)
                          : (host_window.size() != 1 || host_window[0].map != m || host_window[0].page != old_page)) begin
      fail($sformatf("ack_cycle %s: the request of map %0d translated with page 0x%07h is not waiting upstream when the remap to 0x%07h has transferred",
                     name, m, old_page, new_page));
      finish_run();
    end

    // the request is offered from the next cycle on, and the ack goes out in the cycle in which it is offered
    if (kind == ACK_CLONE) begin
      update_window[0].gap = 0;
      update_gap_left = 0;
    end else begin
      host_window[0].gap = 0;
      host_gap_left = 0;
    end
    acked = 1'b0;
    answered = 1'b0;
    answer_page = 0;
    answer_count = -1;
    tag = '0;
    waited = 0;
    after = 0;
    // the answer, and 100 cycles after it in which no second remap of m may transfer
    while (after < 100) begin
      wait_cycles(1);
      waited++;
      if (answered) begin
        after++;
      end
      if (waited > 2000) begin
        fail($sformatf("ack_cycle %s: %s within 2000 cycles of the offer of the request of map %0d", name,
                       acked ? "no answer to the request" : "no remap_ack", m));
        finish_run();
      end
      if (remap_valid === 1'b1 && remap_ready === 1'b1 && remap_map == m[23:0]) begin
        fail($sformatf("ack_cycle %s: a second remap of map %0d (0x%07h -> 0x%07h) after its remap to 0x%07h was acknowledged",
                       name, m, remap_old_page, remap_new_page, new_page));
      end
      if (!acked && remap_ack_valid === 1'b1 && remap_ack_map == m[23:0]) begin
        bit together;
        acked = 1'b1;
        if (kind == ACK_CLONE) begin
          together = upd_req_valid === 1'b1 && upd_req_ready === 1'b1 && upd_req_op === 1'b0
                     && upd_req_map == m[23:0] && upd_req_page == old_page[27:0];
        end else begin
          together = host_req_valid === 1'b1 && host_req_ready === 1'b1 && host_req_op === (kind == ACK_WRITE)
                     && host_req_map == m[23:0] && host_req_page == old_page[27:0];
        end
        if (!together) begin
          fail($sformatf("ack_cycle %s: remap_ack of map %0d came without the transfer of its request with page 0x%07h in the same cycle",
                         name, m, old_page));
        end
        tag = host_req_tag;
      end
      if (acked && !answered && kind != ACK_CLONE && fwd_valid === 1'b1 && fwd_ready === 1'b1 && fwd_tag == tag) begin
        answered = 1'b1;
        answer_page = fwd_page;
      end
      if (acked && !answered && kind == ACK_CLONE && upd_rsp_valid === 1'b1 && upd_rsp_ready === 1'b1
          && upd_rsp_release === 1'b0) begin
        answered = 1'b1;
        answer_page = upd_rsp_page;
        answer_count = upd_rsp_count;
      end
    end
    ack_beside_map = -1;
    if (kind == ACK_CLONE && (answer_page != new_page || answer_count != 2)) begin
      fail($sformatf("ack_cycle %s: the increment through map %0d accepted in the cycle of the map's remap_ack was answered with page 0x%07h count %0d, expected the remap's new page 0x%07h with count 2 (old page 0x%07h)",
                     name, m, answer_page, answer_count, new_page, old_page));
    end
    if (kind != ACK_CLONE && answer_page != new_page) begin
      fail($sformatf("ack_cycle %s: the %s of map %0d accepted in the cycle of the map's remap_ack was forwarded to page 0x%07h, expected the remap's new page 0x%07h (old page 0x%07h)",
                     name, name, m, answer_page, new_page, old_page));
    end
    wait_traffic(5000);
    read_map(m);
    read_map(b);
    if (clone >= 0) begin
      read_map(clone);
    end
    wait_traffic(5000);
  endtask

  task automatic test_ack_cycle();
    world_directed(8);
    set_backpressure(0);
    set_copy_delay(20, 30);
    ack_delay_low = 0;
    ack_delay_high = 0;
    push_pages(8);
    for (int kind = ACK_READ; kind <= ACK_CLONE; kind++) begin
      ack_cycle_case(kind);
    end
    ack_delay_low = 0;
    ack_delay_high = 6;
    set_copy_delay(1, 8);
    drain(20000);
    check_counters("ack_cycle");
  endtask

  // LINE HELD FOR THE COPY INTERVAL WHILE ITS COPY IS CANCELLED
  // Interface, Where requests meet, delete of a destination during its copy, and Normal operation: no line
  // of a copy issues after its cancel, and a copy retires only when all 64 lines are copied or written.
  // At an interval N above 0, eight copies run on the eight copiers and a ninth waits for a copier. The copy
  // port is held with a line of copier j in its register, so that the line picked next, that of copier
  // k after j in the round robin, is held for the interval. While it is held, copier k's copy ends: its
  // destination is deleted (the zero response, the cancel, the release), or the host writes its remaining
  // lines. Copier k then takes the ninth copy, and the port is let go. No copy_req may name the ended
  // copy's destination after its end, and every line of the ninth copy must then be copied or written.
  // Each way runs with urgent exempt clear and set.
  localparam int HELD_CANCEL = 0;
  localparam int HELD_WRITES = 1;
  localparam int HELD_CASES  = 4;

  // CONTROL with N and urgent exempt, copy pause off, read back
  task automatic held_control(int n, bit exempt);
    reg_write(REG_CONTROL, {24'd0, 4'(n), 1'b0, exempt, 2'b00});
    reg_expect(REG_CONTROL, 32'h0000_00FF, {24'd0, 4'(n), 1'b0, exempt, 2'b00}, "held line: CONTROL");
    model.exempt_cfg = exempt;
    model.exempt_core = exempt;
  endtask

  // Every copier has issued a line of one of the active copies into pages
  function automatic bit held_copiers_busy(int unsigned pages[$]);
    for (int id = 0; id < COPIERS; id++) begin
      bit found;
      found = 1'b0;
      foreach (pages[i]) begin
        if (model.copier_destination[id] == pages[i] && copy_destination_active(pages[i])) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit held_copies_active(int unsigned pages[$]);
    foreach (pages[i]) begin
      if (copy_destination_active(pages[i])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic held_case(string name, int mode, int n, bit exempt);
    int writers[$];
    int unsigned pages[$];
    int unsigned held_page;
    int unsigned held_source;
    int unsigned next_page;
    int next_writer;
    int victim;
    int j;
    int k;
    int waited;
    longint ended;
    string how;
    held_control(n, exempt);
    for (int i = 0; i <= COPIERS; i++) begin
      int a;
      int b;
      make_pair(a, b);
      writers.push_back(a);
    end
    foreach (writers[i]) begin
      host_op(1'b1, writers[i], 63);
      wait_remap_of(writers[i], 3000);
      pages.push_back(model.map_page[writers[i]]);
    end
    foreach (writers[i]) begin
      wait_acks(writers[i], 3000);
    end
    waited = 0;
    while (!held_copiers_busy(pages)) begin
      wait_cycles(1);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("held line %s: the eight copiers did not each issue a line of the case's copies within 3000 cycles", name));
        finish_run();
      end
    end
    // the copy without a copier
    next_page = 0;
    next_writer = -1;
    foreach (pages[i]) begin
      bit owned;
      owned = 1'b0;
      for (int id = 0; id < COPIERS; id++) begin
        if (model.copier_destination[id] == pages[i]) begin
          owned = 1'b1;
        end
      end
      if (!owned) begin
        next_page = pages[i];
        next_writer = writers[i];
      end
    end
    if (next_writer < 0 || (model.copy_done_lines[next_page] | model.copy_issued_lines[next_page]) != '0) begin
      fail($sformatf("held line %s: no copy of the case waits for a copier", name));
      finish_run();
    end

    // a line of copier j waits in the port register, and copier k's line is picked after it
    hold_low[PORT_COPY] = 1'b1;
    waited = 0;
    while (!(copy_req_valid === 1'b1 && copy_req_ready === 1'b0)) begin
      wait_cycles(1);
      waited++;
      if (waited > 200) begin
        fail($sformatf("held line %s: no copy request waits at the held port within 200 cycles", name));
        finish_run();
      end
    end
    j = copy_req_id;
    k = (j + 1) % COPIERS;
    held_page = model.copier_destination[k];
    held_source = model.copy_source[held_page];
    victim = -1;
    foreach (writers[i]) begin
      if (model.map_page[writers[i]] == held_page) begin
        victim = writers[i];
      end
    end
    if (victim < 0 || model.copier_busy[k]) begin
      fail($sformatf("held line %s: copier %0d has a line outstanding or no copy of the case", name, k));
      finish_run();
    end
    wait_cycles(4);
    $display("case held line, %s, N = %0d, urgent exempt %0d, at cycle %0d: copier %0d's line in the held port, copier %0d's copy 0x%07h -> 0x%07h ends, copy 0x%07h -> 0x%07h waits",
             name, n, exempt, cycle, j, k, held_source, held_page, model.copy_source[next_page], next_page);

    // copier k's copy ends while its line is held; the copier retires it and loads the waiting copy
    if (mode == HELD_CANCEL) begin
      delete_op(victim);
      wait_released(held_page, 3000);
    end else begin
      for (int line = 0; line < LINES; line++) begin
        if (!model.copy_done_lines[held_page][line] && !model.host_written[held_page][line]) begin
          host_op(1'b1, victim, line);
        end
      end
      waited = 0;
      while (!model.copy_complete[held_page]) begin
        wait_cycles(1);
        waited++;
        if (waited > 3000) begin
          fail($sformatf("held line %s: the host writes to page 0x%07h did not complete its copy within 3000 cycles", name, held_page));
          finish_run();
        end
      end
    end
    ended = cycle;
    how = mode == HELD_CANCEL ? "its destination released" : "all its lines written";
    wait_cycles(100);

    // the port let go: j's line transfers, and the interval runs from it
    hold_low[PORT_COPY] = 1'b0;
    for (int i = 0; i < 4 * (n + 1) + 8; i++) begin
      if (copy_req_valid === 1'b1 && copy_req_ready === 1'b1 && copy_req_dst_page == held_page) begin
        fail($sformatf("held line %s: copy_req of line %0d from 0x%07h to 0x%07h, id %0d, transfers in cycle %0d, after the end of that copy (%s in cycle %0d), with copier %0d free since for the waiting copy to 0x%07h",
                       name, copy_req_line, copy_req_src_page, copy_req_dst_page, copy_req_id, cycle + 1, how, ended,
                       k, next_page));
      end
      wait_cycles(1);
    end

    // the copies finish at N = 0; each must have every line copied or written
    held_control(0, exempt);
    waited = 0;
    while (held_copies_active(pages) && waited < 4000) begin
      wait_cycles(1);
      waited++;
    end
    foreach (pages[i]) begin
      if (copy_destination_active(pages[i])) begin
        bit [63:0] missing;
        logic [31:0] finished;
        missing = ~(model.copy_done_lines[pages[i]] | model.copy_issued_lines[pages[i]] | model.host_written[pages[i]]);
        fail($sformatf("held line %s: the copy from 0x%07h to 0x%07h still lacks lines 0x%016h 4000 cycles after N = 0, with no line of it in flight",
                       name, model.copy_source[pages[i]], pages[i], missing));
        reg_read(REG_COUNTERS + 4 * COUNTER_COPIES_DONE, finished);
        if (finished != model.copies_finished) begin
          fail($sformatf("held line %s: COPIES_DONE reads %0d, %0d copies finished or cancelled at the ports: a copy retired with lines neither copied nor written",
                         name, finished, model.copies_finished));
        end
        // the lines read back, then written, so that the copy ends at the ports too
        for (int line = 0; line < LINES; line++) begin
          if (missing[line]) begin
            host_op(1'b0, writers[i], line);
          end
        end
        wait_traffic(3000);
        for (int line = 0; line < LINES; line++) begin
          if (missing[line]) begin
            host_op(1'b1, writers[i], line);
          end
        end
        wait_traffic(3000);
      end
    end
    read_map(next_writer);
    if (mode == HELD_WRITES) begin
      read_map(victim);
    end
    wait_traffic(8000);
    drain(20000);
  endtask

  string held_names[HELD_CASES];
  int    held_modes[HELD_CASES];
  int    held_ns[HELD_CASES];
  bit    held_exempt[HELD_CASES];

  task automatic test_held_line();
    world_directed(60);
    set_backpressure(0);
    set_copy_delay(1, 3);
    push_pages(40);
    held_names = '{"cancel", "cancel", "host writes", "host writes"};
    held_modes = '{HELD_CANCEL, HELD_CANCEL, HELD_WRITES, HELD_WRITES};
    held_ns = '{8, 1, 15, 8};
    held_exempt = '{1'b0, 1'b1, 1'b0, 1'b1};
    for (int i = 0; i < HELD_CASES; i++) begin
      held_case(held_names[i], held_modes[i], held_ns[i], held_exempt[i]);
    end
    held_control(0, 1'b0);
    read_back(40);
    drain(20000);
    check_counters("held line");
  endtask

  // COPY_DONE AND META_RSP DURING THE SWEEP AFTER A CORE RESET
  // Interface, Resets, core_rst_n: copy_done, meta_rsp and remap_ack that arrive during the reset or the
  // sweep are ignored. Before the reset two copies have a line each outstanding on copy_req with their remaps
  // not acknowledged, and three count-line fills (two host write checks and a clone) are outstanding on
  // meta_req, which the store answers 60 cycles after a request. core_rst_n falls, and the DRAM cache, the
  // store and the mapping unit answer those requests anyway: one of each port while core_rst_n is low, the
  // rest during the sweep (one meta_rsp 60 cycles after the assertion, and one of each port a few cycles before
  // the readies rise). The acks name maps that break after the sweep, as a mapping unit that reuses its
  // handles would. After the sweep, with the store restored, COPY_LINES reads 0; then host writes of four pages
  // of stored count 2 in four count lines and a clone in a fifth, each a miss, must each be served by its own
  // fill: every write breaks, a read of each writer behind its write is redirected, the sharers keep their
  // data, the clone's count is 2, and the counters count only what the ports took after the sweep.
  localparam int SWEEP_LATE = SWEEP_CYCLES - 16;

  task automatic test_sweep_inputs();
    int a[2];
    int b[2];
    int filler[3];
    int writer[4];
    int sharer[4];
    int cloned;
    int clone;
    int unsigned page[5];
    longint reset_cycle;
    int waited;
    logic [31:0] value;
    meta_item_t stale_meta[$];
    done_item_t stale_done[$];
    ack_item_t stale_acks[$];
    $display("case copy_done, meta_rsp and remap_ack during the reset and the sweep at cycle %0d", cycle);
    generate_mode = 0;
    world_directed(16);
    set_backpressure(0);
    set_copy_delay(1, 8);
    meta_delay_low = 2;
    meta_delay_high = 12;
    push_pages(4);
    make_pair(a[0], b[0]);
    make_pair(a[1], b[1]);
    wait_traffic(3000);

    // two breaks whose copies each have a line outstanding, their remaps not acknowledged
    acks_allowed = 0;
    set_copy_delay(400, 400);
    host_op(1'b1, a[0], 0);
    host_op(1'b1, a[1], 0);
    waited = 0;
    while (!(copies_out.size() == 2 && acks.size() == 2) && waited < 3000) begin
      wait_cycles(1);
      waited++;
    end
    if (copies_out.size() != 2 || acks.size() != 2) begin
      fail($sformatf("sweep_inputs: %0d copy lines and %0d remaps outstanding before the reset, expected 2 and 2",
                     copies_out.size(), acks.size()));
      finish_run();
    end

    // three fills outstanding: host write checks of two count lines and a clone in a third
    meta_delay_low = 60;
    meta_delay_high = 60;
    for (int i = 0; i < 3; i++) begin
      filler[i] = fresh_map();
    end
    host_op(1'b1, filler[0], 5);
    host_op(1'b1, filler[1], 5);
    void'(clone_op(filler[2]));
    waited = 0;
    while (meta_out.size() < 3 && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    if (meta_out.size() != 3 || copies_out.size() != 2) begin
      fail($sformatf("sweep_inputs: %0d fills and %0d copy lines outstanding before the reset, expected 3 and 2",
                     meta_out.size(), copies_out.size()));
      finish_run();
    end

    // the reset; the world restarts on a restored store, and the old requests are answered all the same
    assert_core_reset();
    reset_cycle = core_reset_edge_cycle;
    stale_meta = meta_out;
    stale_done = copies_out;
    stale_acks = acks;
    core_reset_world();
    acks_allowed = -1;
    world_directed(8);
    for (int k = 0; k < 5; k++) begin
      // count line epoch_base / 8 + 0x400 + k: bank k, index 0x80, the page at position k of its line
      page[k] = epoch_base() + 32'h0000_2000 + k * 8 + k;
      world_page(page[k], k < 4 ? 2 : 1);
    end
    for (int k = 0; k < 4; k++) begin
      writer[k] = world_map(page[k]);
      sharer[k] = world_map(page[k]);
    end
    cloned = world_map(page[4]);
    stale_acks[0].map = writer[0];
    stale_acks[1].map = writer[1];
    // while core_rst_n is low, after the synchronous reset has reached the logic
    stale_meta[0].due = reset_cycle + 4;
    stale_done[0].due = reset_cycle + 5;
    stale_acks[0].due = reset_cycle + 6;
    // during the sweep, 60 cycles after the assertion
    stale_meta[1].due = reset_cycle + 60;
    meta_out.push_back(stale_meta[0]);
    meta_out.push_back(stale_meta[1]);
    copies_out.push_back(stale_done[0]);
    acks.push_back(stale_acks[0]);
    remaps_unacked = 1;
    repeat (RESET_CYCLES) @(negedge core_clk);
    release_core_reset();
    // during the sweep, a few cycles before the readies rise
    stale_meta[2].due = core_release_cycle + SWEEP_LATE;
    stale_done[1].due = core_release_cycle + SWEEP_LATE + 2;
    stale_acks[1].due = core_release_cycle + SWEEP_LATE + 4;
    meta_out.push_back(stale_meta[2]);
    copies_out.push_back(stale_done[1]);
    acks.push_back(stale_acks[1]);
    remaps_unacked++;
    wait_ready(SWEEP_CYCLES + 600);
    if (meta_out.size() != 0 || copies_out.size() != 0 || acks.size() != 0) begin
      fail($sformatf("sweep_inputs: %0d meta_rsp, %0d copy_done and %0d remap_ack of the old requests not given before the readies rose",
                     meta_out.size(), copies_out.size(), acks.size()));
    end

    // nothing taken since the sweep: no copy line counted
    reg_read(REG_COUNTERS + 4 * COUNTER_COPY_LINES, value);
    if (value != 0) begin
      fail($sformatf("sweep_inputs: COPY_LINES reads %0d after the sweep, before any copy_req: copy_done messages of the reset or the sweep were counted",
                     value));
    end
    check_counters("sweep_inputs, after the sweep");

    // each write misses and breaks on its own fill; a read behind it takes the pending remap
    set_copy_delay(1, 8);
    push_pages(8);
    for (int k = 0; k < 4; k++) begin
      host_op(1'b1, writer[k], 0);
      host_op(1'b0, writer[k], 0);
    end
    clone = clone_op(cloned);
    waited = 0;
    while (!traffic_idle() && waited < 1500) begin
      wait_cycles(1);
      waited++;
    end
    if (!traffic_idle()) begin
      foreach (model.host_accepted[i]) begin
        string kind;
        kind = "read";
        if (model.host_accepted[i].write) begin
          kind = "write";
        end
        fail($sformatf("sweep_inputs: host %s of map %0d to page 0x%07h (count line 0x%07h), accepted in cycle %0d, not forwarded 1500 cycles later: its fill was not answered with its own line",
                       kind, model.host_accepted[i].map, model.host_accepted[i].page, model.host_accepted[i].page >> 3,
                       model.host_accepted[i].accept_cycle));
      end
      foreach (model.update_accepted[i]) begin
        fail($sformatf("sweep_inputs: update of map %0d on page 0x%07h (count line 0x%07h), accepted in cycle %0d, not answered 1500 cycles later: its fill was not answered with its own line",
                       model.update_accepted[i].map, model.update_accepted[i].page, model.update_accepted[i].page >> 3,
                       model.update_accepted[i].accept_cycle));
      end
      finish_run();
    end
    waited = 0;
    while (waited < 200 && (model.map_page[writer[0]] == page[0] || model.map_page[writer[1]] == page[1]
                            || model.map_page[writer[2]] == page[2] || model.map_page[writer[3]] == page[3])) begin
      wait_cycles(1);
      waited++;
    end
    for (int k = 0; k < 4; k++) begin
      if (model.map_page[writer[k]] == page[k]) begin
        fail($sformatf("sweep_inputs: write of map %0d to page 0x%07h, stored count 2, did not break: its check took another line's fill",
                       writer[k], page[k]));
      end
    end
    if (model.get_map_state(clone) != MAP_LIVE) begin
      fail($sformatf("sweep_inputs: clone of page 0x%07h not answered", page[4]));
    end
    for (int k = 0; k < 4; k++) begin
      read_map(sharer[k]);
    end
    read_map(clone);
    wait_traffic(3000);
    drain(20000);
    check_counters("sweep_inputs");
    meta_delay_low = 2;
    meta_delay_high = 12;
  endtask

  // HOST WRITE WHOSE COUNT CHECK MISSES WHILE UPDATES OF A CONFLICTING PAGE GO ON
  // Interface, Forward port: every accepted host request leaves on the forward port exactly once; a missed check is
  // served by its own fill. In each count bank, four times (the write offered 0 to 3 cycles after its translation,
  // on four line indexes), page P (count 2, maps A and B), page Q (four maps) and a free page N lie on one line
  // index with three tags. Q's maps send a stream of clones and of deletes of those clones, one update every 3
  // cycles (banks 0 to 3) or 5 (banks 4 to 7), while A writes P with reads of B and A behind it: the write breaks P
  // into N, whose SET1 misses beside the stream. B is then deleted, so that the copy's retirement takes P to zero (a
  // release) by a decrement in the same line index, and A writes N in place at count 1. Then four pages of one line
  // index get random traffic: writes and reads of two pages' maps, clones and deletes of the other two's, with the
  // breaks taking free pages of that line index. A host request that waits more than CM_LIMIT cycles for the forward
  // port while the updates go on fails the case, and so does a release that does not come.
  localparam int CM_INDEX = 11;
  localparam int CM_LIMIT = 2000;

  int     cm_maps[$];
  int     cm_clones[$];
  int     cm_next_map = 0;
  int     cm_gap = 3;
  bit     cm_stream_on = 1'b0;
  longint cm_stream_due = 0;
  string  cm_case = "";
  longint cm_oldest_accept = -1;
  int     cm_oldest_updates = 0;
  int     cm_wait_max = 0;

  function automatic int unsigned cm_page(int bank, int index, int tag, int position);
    return epoch_base() + 32'h0000_4000 * tag + (index << 6) + (bank << 3) + position;
  endfunction

  // One update of the stream every cm_gap cycles: the delete of the oldest clone once it is live and another
  // clone exists, else a clone of the next map, with at most four clones at once
  function automatic void cm_stream_step();
    if (!cm_stream_on || cycle < cm_stream_due || update_intents.size() > 0 || update_window.size() > 1) begin
      return;
    end
    if (cm_clones.size() >= 2 && map_can_delete(cm_clones[0])) begin
      delete_op(cm_clones.pop_front());
    end else if (cm_clones.size() < 4) begin
      cm_clones.push_back(clone_op(cm_maps[cm_next_map]));
      cm_next_map = (cm_next_map + 1) % cm_maps.size();
    end
    cm_stream_due = cycle + cm_gap;
  endfunction

  // Cycles of a case: the stream goes on, and the oldest host request not yet forwarded must not wait more
  // than CM_LIMIT cycles
  task automatic cm_cycles(int cycles);
    repeat (cycles) begin
      wait_cycles(1);
      cm_stream_step();
      if (model.host_accepted.size() > 0 && model.host_accepted[0].accept_cycle != cm_oldest_accept) begin
        cm_oldest_accept = model.host_accepted[0].accept_cycle;
        cm_oldest_updates = model.update_ops;
      end
      if (model.host_accepted.size() > 0 && cycle - model.host_accepted[0].accept_cycle > cm_wait_max) begin
        cm_wait_max = int'(cycle - model.host_accepted[0].accept_cycle);
      end
      if (model.host_accepted.size() > 0 && cycle - model.host_accepted[0].accept_cycle > CM_LIMIT) begin
        host_record_t oldest;
        int fills_own;
        int fills_other;
        oldest = model.host_accepted[0];
        fills_own = 0;
        fills_other = 0;
        foreach (meta_log[i]) begin
          if (!meta_log[i].write && meta_log[i].cycle >= oldest.accept_cycle) begin
            if (meta_log[i].line == (oldest.page >> 3)) begin
              fills_own++;
            end else begin
              fills_other++;
            end
          end
        end
        fail($sformatf("%s: the %s of map %0d to page 0x%07h line %0d (count bank %0d, line index %0d), accepted at cycle %0d, is not forwarded after %0d cycles, while the update port accepted %0d updates and the metadata port took %0d fills of its count line and %0d of others; every accepted host request leaves on the forward port",
                       cm_case, oldest.write ? "write" : "read", oldest.map, oldest.page, oldest.line,
                       (oldest.page >> 3) & 7, (oldest.page >> 6) & 255, oldest.accept_cycle,
                       cycle - oldest.accept_cycle, model.update_ops - cm_oldest_updates, fills_own, fills_other));
        finish_run();
      end
    end
  endtask

  function automatic int cm_fills();
    int fills;
    fills = 0;
    foreach (meta_log[i]) begin
      fills += !meta_log[i].write;
    end
    return fills;
  endfunction

  // Cycles until every host request of the case is forwarded
  task automatic cm_forwarded();
    while (host_intents.size() > 0 || host_window.size() > 0 || model.host_accepted.size() > 0) begin
      cm_cycles(1);
    end
  endtask

  // The stream stops and its clones are deleted
  task automatic cm_stream_end();
    int waited;
    cm_stream_on = 1'b0;
    waited = 0;
    while (cm_clones.size() > 0) begin
      if (map_can_delete(cm_clones[0])) begin
        delete_op(cm_clones.pop_front());
      end
      cm_cycles(1);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("%s: the clones of the stream were not answered within 3000 cycles", cm_case));
        finish_run();
      end
    end
    wait_traffic(3000);
  endtask

  task automatic cm_directed(int bank, int offset);
    int unsigned q_page;
    int unsigned p_page;
    int unsigned n_page;
    int a;
    int b;
    int waited;
    int updates;
    int updates_start;
    cm_case = $sformatf("check miss, bank %0d, offset %0d, stream gap %0d", bank, offset, cm_gap);
    $display("case %s at cycle %0d", cm_case, cycle);
    cm_wait_max = 0;
    q_page = cm_page(bank, CM_INDEX + offset, 0, 1);
    p_page = cm_page(bank, CM_INDEX + offset, 1, 2);
    n_page = cm_page(bank, CM_INDEX + offset, 2, 3);
    world_page(q_page, 4);
    cm_maps.delete();
    for (int i = 0; i < 4; i++) begin
      cm_maps.push_back(world_map(q_page));
    end
    world_page(p_page, 2);
    a = world_map(p_page);
    b = world_map(p_page);
    push_page(n_page);
    meta_log.delete();
    cm_clones.delete();
    cm_stream_on = 1'b1;
    cm_stream_due = cycle;
    cm_cycles(60);
    updates_start = model.update_ops;
    updates = updates_start;
    host_op(1'b1, a, 9, offset);
    host_op(1'b0, b, 9);
    host_op(1'b0, a, 9);
    cm_forwarded();
    if (!model.owned_by(n_page, a) || model.update_ops == updates) begin
      fail($sformatf("%s: the write of map %0d to page 0x%07h at count 2 did not break it into the free page 0x%07h, or no update was accepted meanwhile (%0d)",
                     cm_case, a, p_page, n_page, model.update_ops - updates));
    end
    delete_op(b);
    waited = 0;
    while (model.get_state(p_page) == PAGE_USED) begin
      cm_cycles(1);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("%s: page 0x%07h, at zero once map %0d was deleted and the copy into 0x%07h retired, got no release within 4000 cycles",
                       cm_case, p_page, b, n_page));
        finish_run();
      end
    end
    updates = model.update_ops;
    host_op(1'b1, a, 10, offset);
    host_op(1'b0, a, 9);
    cm_forwarded();
    if (model.update_ops == updates) begin
      fail($sformatf("%s: no update was accepted while the write of map %0d to page 0x%07h at count 1 waited", cm_case, a, n_page));
    end
    $display("%s: %0d updates accepted and %0d count-line fills from the stream's start to the last forward; the longest wait for the forward port %0d cycles",
             cm_case, model.update_ops - updates_start, cm_fills(), cm_wait_max);
    cm_stream_end();
    read_map(a);
    wait_traffic(3000);
  endtask

  // Random traffic on four pages of one line index: each page has two maps; two pages' maps write and read,
  // the other two's are cloned and their clones deleted; the breaks take free pages of the same line index
  task automatic cm_random(int bank);
    int host_start;
    int updates_start;
    int breaks_start;
    cm_case = $sformatf("check miss, random traffic on four pages of bank %0d", bank);
    $display("case %s at cycle %0d", cm_case, cycle);
    cm_wait_max = 0;
    host_start = model.host_ops;
    updates_start = model.update_ops;
    breaks_start = model.breaks;
    host_maps.delete();
    update_maps.delete();
    break_targets.delete();
    for (int tag = 0; tag < 4; tag++) begin
      int unsigned page;
      page = cm_page(bank, CM_INDEX + 4, tag, tag);
      world_page(page, 2);
      for (int i = 0; i < 2; i++) begin
        if (tag < 2) begin
          host_maps.push_back(world_map(page));
        end else begin
          update_maps.push_back(world_map(page));
        end
      end
    end
    for (int tag = 4; tag < 8; tag++) begin
      push_page(cm_page(bank, CM_INDEX + 4, tag, 4));
      push_page(cm_page(bank, CM_INDEX + 4, tag, 5));
    end
    meta_log.delete();
    write_percent = 40;
    host_percent = 50;
    update_percent = 60;
    break_interval = 0;
    generate_mode = 2;
    cm_cycles(4000);
    generate_mode = 0;
    cm_forwarded();
    $display("%s: %0d host requests, %0d updates, %0d breaks and %0d count-line fills; the longest wait for the forward port %0d cycles",
             cm_case, model.host_ops - host_start, model.update_ops - updates_start, model.breaks - breaks_start,
             cm_fills(), cm_wait_max);
    wait_traffic(5000);
  endtask

  task automatic test_check_miss();
    set_backpressure(0);
    set_copy_delay(2, 10);
    meta_delay_low = 2;
    meta_delay_high = 12;
    ack_delay_low = 0;
    ack_delay_high = 6;
    pusher_enabled = 1'b1;
    push_back_released = 1'b0;
    meta_log_on = 1'b1;
    for (int bank = 0; bank < 8; bank++) begin
      cm_gap = bank < 4 ? 3 : 5;
      for (int offset = 0; offset < 4; offset++) begin
        cm_directed(bank, offset);
      end
    end
    set_backpressure(10);
    push_back_released = 1'b1;
    cm_random(5);
    meta_log_on = 1'b0;
    meta_log.delete();
    drain(20000);
    read_back(40);
    drain(20000);
    check_counters("check_miss");
  endtask

  task automatic run_test();
    cycle_limit = 400000;
    if (test_name == "xcheck") begin
      #(period_ns / 5.0);
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      repeat (8) @(negedge core_clk);
      xcheck_armed = 1'b1;
    end
    power_on_reset();
    case (test_name)
      "workload":   test_workload();
      "random":     test_random();
      "break":      test_break();
      "full_set":   test_full_set_run();
      "count":      test_count();
      "reset_core": test_reset(1'b1, 1'b0);
      "reset_cfg":  test_reset(1'b0, 1'b1);
      "reset_both": test_reset(1'b1, 1'b1);
      "registers":  test_registers();
      "corners":    test_corners();
      "xcheck":     test_xcheck();
      "reset_window":   test_reset_window();
      "cancel_deadlock": test_cancel_deadlock();
      // The bench has twelve runs at most: the two directed runs share one, with a power-on reset between
      // them, so that the second starts on pages of a new epoch
      // Release 1.2's interval run shares one with the full-set run in the same way, and release 1.4's
      // urgent exempt run shares it too. The runs are called from one branch, once each, so that the
      // simulator builds each of them once.
      "interval", "full_set+interval", "exempt", "full_set+interval+exempt": begin
        if (test_name == "full_set+interval" || test_name == "full_set+interval+exempt") begin
          test_full_set_run();
          power_on_reset();
        end
        if (test_name != "exempt") begin
          test_interval();
        end
        if (test_name == "full_set+interval+exempt") begin
          power_on_reset();
        end
        if (test_name == "exempt" || test_name == "full_set+interval+exempt") begin
          test_exempt();
        end
      end
      "ack_cycle":    test_ack_cycle();
      "held_line":    test_held_line();
      "sweep_inputs": test_sweep_inputs();
      "check_miss":   test_check_miss();
      // The four directed runs of rules at the ports share the run of the two directed runs before them, each
      // after a power-on reset
      "reset_window+cancel_deadlock", "reset_window+cancel_deadlock+ack_cycle+held_line+sweep_inputs+check_miss": begin
        test_cancel_deadlock();
        power_on_reset();
        test_reset_window();
        if (test_name != "reset_window+cancel_deadlock") begin
          power_on_reset();
          test_ack_cycle();
          power_on_reset();
          test_held_line();
          power_on_reset();
          test_sweep_inputs();
          power_on_reset();
          test_check_miss();
        end
      end
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // WATCHDOG
  always @(posedge core_clk) begin
    if (!finished) begin
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: run exceeded %0d core cycles", cycle_limit));
        finish_run();
      end
      if (model.errors >= 40) begin
        $display("stopped after %0d errors", model.errors);
        finish_run();
      end
      if (cycle - last_progress_cycle > 5000 && !traffic_idle()) begin
        fail("watchdog: no transfer on any data port for 5000 cycles with requests outstanding");
        finish_run();
      end
    end
  end

  // FOUR-STATE CHECK OF CONTROL OUTPUTS
  always @(posedge core_clk) begin
    if (xcheck_armed) begin
      if ($isunknown({host_req_ready, fwd_valid, copy_req_valid, upd_req_ready, upd_rsp_valid, meta_req_valid,
                      remap_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
        fail($sformatf("control output unknown after reset: host_req_ready %b fwd_valid %b copy_req_valid %b upd_req_ready %b upd_rsp_valid %b meta_req_valid %b remap_valid %b awready %b wready %b bvalid %b arready %b rvalid %b",
                       host_req_ready, fwd_valid, copy_req_valid, upd_req_ready, upd_rsp_valid, meta_req_valid,
                       remap_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
      end
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    begin
      string window_definition;
      if ($value$plusargs("exempt_window=%s", window_definition)) begin
        exempt_bad_copying = window_definition == "copying";
        if (window_definition != "copying" && window_definition != "ports") begin
          fail($sformatf("unknown window definition %s", window_definition));
        end
      end
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    set_backpressure(0);
    run_test();
    finish_run();
  end

endmodule
