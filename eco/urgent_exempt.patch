diff -ru a/rtl/revelry_sce.sv b/rtl/revelry_sce.sv
--- a/rtl/revelry_sce.sv
+++ b/rtl/revelry_sce.sv
@@ -276,6 +276,8 @@
   logic              push_ready;
   logic [27:0]       push_page;
   logic              copy_pause;
+  logic              urgent_exempt;
+  logic              tries_spent;
   logic [3:0]        copy_interval;
   logic [8:0]        free_count;
   logic              count_err_valid;
@@ -289,6 +291,7 @@
   logic              cfg_counters_clear;
   logic              cfg_error_clear;
   logic              cfg_copy_pause;
+  logic              cfg_urgent_exempt;
   logic [3:0]        cfg_copy_interval;
   logic              core_push_ack;
   logic              core_sweep_busy;
diff -ru a/rtl/sce_break.sv b/rtl/sce_break.sv
--- a/rtl/sce_break.sv
+++ b/rtl/sce_break.sv
@@ -39,6 +39,7 @@
   input  logic        precheck_present,
   input  logic        precheck_free,
   input  logic        retire_done,
+  output logic        tries_spent,
 
   // BREAKING WRITE TRANSFERRED AND ENTRY ELIGIBLE
   input  logic        break_transferred,
@@ -143,6 +144,7 @@
     .precheck_present (precheck_present),
     .precheck_free    (precheck_free),
     .retire_done      (retire_done),
+    .tries_spent      (tries_spent),
     .free_count       (free_count),
     .err_valid        (err_valid),
     .err_code         (err_code),
diff -ru a/rtl/sce_cfg_bridge.sv b/rtl/sce_cfg_bridge.sv
--- a/rtl/sce_cfg_bridge.sv
+++ b/rtl/sce_cfg_bridge.sv
@@ -9,6 +9,7 @@
   input  logic             cfg_counters_clear,
   input  logic             cfg_error_clear,
   input  logic             cfg_copy_pause,
+  input  logic             cfg_urgent_exempt,
   input  logic [3:0]       cfg_copy_interval,
 
   // TO CFG_CLK DOMAIN
@@ -28,6 +29,7 @@
 
   // CONTROL AND STATUS
   output logic             copy_pause,
+  output logic             urgent_exempt,
   output logic [3:0]       copy_interval,
   input  logic             sweep_busy,
   input  logic [8:0]       free_entries,
@@ -133,12 +135,14 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       copy_pause        <= 1'b0;
+      urgent_exempt     <= 1'b0;
       copy_interval     <= 4'd0;
       core_sweep_busy   <= 1'b1;
       core_in_reset     <= 1'b1;
       core_free_entries <= 9'd0;
     end else begin
       copy_pause        <= cfg_copy_pause;
+      urgent_exempt     <= cfg_urgent_exempt;
       copy_interval     <= cfg_copy_interval;
       core_sweep_busy   <= sweep_busy;
       core_in_reset     <= 1'b0;
diff -ru a/rtl/sce_copy_seq.sv b/rtl/sce_copy_seq.sv
--- a/rtl/sce_copy_seq.sv
+++ b/rtl/sce_copy_seq.sv
@@ -5,6 +5,8 @@
   input  logic        clk,
   input  logic        rst,
   input  logic        copy_pause,
+  input  logic        urgent_exempt,
+  input  logic        tries_spent,
   input  logic [3:0]  copy_interval,
 
   // ENTRIES BECOMING ELIGIBLE
@@ -449,7 +451,18 @@
     end
   end
 
-  assign interval_open = (copy_interval == 4'd0) | (since_transfer >= {copy_interval, 1'b1});
+  // URGENT EXEMPT WINDOW
+  // With CONTROL[2] set, N is taken as 0 in every cycle in which a host write waits for a retirement: the
+  // registered urgent hint (the write would break an active destination), or the free list's tries spent on
+  // heads in full copy-table sets (a breaking write waits for a way). Both are registered, so the window
+  // opens and closes one cycle after its cause.
+  logic       exempt_window;
+  logic [3:0] interval_taken;
+
+  assign exempt_window  = urgent_exempt & (urgent_held | tries_spent);
+  assign interval_taken = exempt_window ? 4'd0 : copy_interval;
+
+  assign interval_open = (interval_taken == 4'd0) | (since_transfer >= {interval_taken, 1'b1});
 
   // Candidates are picked every other cycle, and the interval may end in either cycle of the two. A candidate
   // picked while the interval is shut is kept, and checked in every cycle as every candidate is, so that it
diff -ru a/rtl/sce_free_list.sv b/rtl/sce_free_list.sv
--- a/rtl/sce_free_list.sv
+++ b/rtl/sce_free_list.sv
@@ -20,6 +20,7 @@
   input  logic        precheck_present,
   input  logic        precheck_free,
   input  logic        retire_done,
+  output logic        tries_spent,
 
   // STATUS AND ERRORS
   output logic [8:0]  free_count,
@@ -141,6 +142,10 @@
     end
   end
 
+  // The tries are spent on heads whose copy-table sets are full: no head is popped until a retirement or a
+  // push, and a breaking write waits for one.
+  assign tries_spent = (tries == MAX_TRIES);
+
   assign head_ready    = pre_valid & (pre_state == HEAD_READY);
   assign precheck_req  = pre_valid & (pre_state == HEAD_CHECK);
   assign precheck_page = head_page;
diff -ru a/rtl/sce_regs.sv b/rtl/sce_regs.sv
--- a/rtl/sce_regs.sv
+++ b/rtl/sce_regs.sv
@@ -35,6 +35,7 @@
   output logic             cfg_counters_clear,
   output logic             cfg_error_clear,
   output logic             cfg_copy_pause,
+  output logic             cfg_urgent_exempt,
   output logic [3:0]       cfg_copy_interval,
 
   // FROM CORE_CLK DOMAIN
@@ -174,6 +175,16 @@
     end
   end
 
+  // Urgent exempt, CONTROL[2]: with it set, the copy sequencer takes N as 0 while a host write waits for a
+  // retirement.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      cfg_urgent_exempt <= 1'b0;
+    end else if ((write_state == WRITE_APPLY) & (write_address == ADDRESS_CONTROL) & write_strobe) begin
+      cfg_urgent_exempt <= write_data[2];
+    end
+  end
+
   // The copy interval N of CONTROL[7:4]: copy_req transfers at least 2 x (N + 1) core_clk cycles apart.
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -232,7 +243,7 @@
         read_value = {15'd0, core_free_entries, 5'd0, core_in_reset, push_busy, core_sweep_busy};
       end
       ADDRESS_CONTROL: begin
-        read_value = {24'd0, cfg_copy_interval, 2'd0, cfg_copy_pause, 1'b0};
+        read_value = {24'd0, cfg_copy_interval, 1'b0, cfg_urgent_exempt, cfg_copy_pause, 1'b0};
       end
       ADDRESS_ERROR: begin
         read_value = {28'd0, core_error_code, core_error_valid};
diff -ru a/tb/revelry_sce_tb.sv b/tb/revelry_sce_tb.sv
--- a/tb/revelry_sce_tb.sv
+++ b/tb/revelry_sce_tb.sv
@@ -676,12 +676,80 @@
   int          ivl_exact = 0;
   int          ivl_bounded = 0;
   int          ivl_exempt = 0;
+  // URGENT EXEMPT WINDOW (release 1.4): the window that the ports allow in the cycle before, the last cycle of its
+  // widening, the bit's next value while a write crosses, and the issues that only the window allows
+  bit          ivl_win_prev = 1'b0;
+  longint      ivl_win_until = -1;
+  bit          ivl_x_next = 1'b0;
+  int          ivl_win_issues = 0;
+  int          ivl_win_cycles = 0;
+  int          ivl_open_held = 0;
+  int          ivl_close_held = 0;
+  longint      ivl_open_check = -1;
   // the figure: transfers in the 1,000 cycles from a transfer
   bit          ivl_count_arm = 1'b0;
   longint      ivl_count_from = -1;
   int          ivl_count = 0;
   bit          ivl_count_done = 1'b0;
 
+  // URGENT EXEMPT (release 1.4): what the directed cases watch
+  // The bench observes the block at its ports alone, so it cannot see the window's registered causes; it judges a
+  // superset of the window from the port traffic and its model (exempt_window_maybe). +exempt_window=copying gives
+  // the checker a window that ends once the copy that a write waits on has no line left to copy, without the
+  // retirement that ends the wait and the hint's registered cycle: a definition that the correct RTL fails.
+  bit          exempt_bad_copying = 1'b0;
+  int          exempt_watch_map = -1;
+  int          exempt_watch_line = -1;
+  bit          exempt_watch_write = 1'b1;
+  bit          exempt_watch_urgent = 1'b0;
+  longint      exempt_watch_accept = -1;
+  longint      exempt_watch_forward = -1;
+  int          exempt_lines_at_accept = -1;
+  int unsigned exempt_watch_page = 0;
+  longint      exempt_arm_cycle = -1;
+  longint      exempt_transfer_cycle[32];
+  longint      exempt_last_done = -1;
+  int          exempt_watch_bank = -1;
+  int          exempt_watch_set = -1;
+  int          exempt_k_max = 0;
+
+  // The window's causes cannot be seen at the ports. A cycle may be in the window when the core side may hold
+  // CONTROL[2] set (the value that the last write or reset gave it once it has crossed, either value while one may
+  // be crossing) and a cause may hold: a host write accepted and not yet transferred on the forward port whose page,
+  // as named or as redirected by a break of its map, is the destination of an active copy with a count that may be
+  // above one (the urgent hint rises 5 cycles after such a write's acceptance at the earliest and falls before its
+  // forward transfer), or a free page on the free list in a copy-table set that may hold four copies (the free list
+  // can spend its tries only on such heads). The superset is widened by EXEMPT_WIDEN cycles after it ends.
+  localparam int EXEMPT_WIDEN = 2;
+
+  function automatic bit exempt_bit_maybe();
+    return model.exempt_core || (!model.exempt_sure && ivl_x_next);
+  endfunction
+
+  function automatic bit exempt_window_maybe();
+    if (!exempt_bit_maybe()) begin
+      return 1'b0;
+    end
+    return model.exempt_window(1'b1, model.destination_wait_possible(exempt_bad_copying), model.set_full_possible());
+  endfunction
+
+  function automatic int exempt_lines_left(int unsigned page);
+    bit [63:0] gone;
+    int left;
+    gone = '0;
+    if (model.copy_exists.exists(page) && model.copy_exists[page]) begin
+      gone = model.copy_done_lines[page] | model.copy_issued_lines[page];
+    end
+    if (model.host_written.exists(page)) begin
+      gone |= model.host_written[page];
+    end
+    left = 0;
+    for (int line = 0; line < LINES; line++) begin
+      left += !gone[line];
+    end
+    return left;
+  endfunction
+
   function automatic void ivl_reset_requests();
     ivl_t_prev = -1;
     ivl_rise = -1;
@@ -814,6 +882,7 @@
     bit transfer;
     bit waiting;
     bit steady;
+    bit win;
     longint g;
     longint a;
 
@@ -827,6 +896,8 @@
     if (ivl_commit_pending && !ivl_ctl_busy && cycle > ivl_unsure_until) begin
       ivl_n = ivl_n_next;
       ivl_pause = ivl_pause_next;
+      model.exempt_core = ivl_x_next;
+      model.exempt_sure = 1'b1;
       ivl_commit_pending = 1'b0;
     end
     unsure = ivl_ctl_busy || ivl_commit_pending;
@@ -846,6 +917,18 @@
     end
     exempt = unsure || pause_maybe || cycle <= ivl_touch_until || core_in_reset;
 
+    // the urgent exempt window that the ports allow in the cycle that ends at this edge (a superset of the
+    // interface's window, widened); a line issued in a cycle of it may take N as 0. At N = 0 the window gates
+    // nothing, so with N = 0 held on the core side it exempts nothing: every check of release 1.3 applies in it.
+    if (exempt_window_maybe()) begin
+      ivl_win_until = cycle + EXEMPT_WIDEN;
+    end
+    win = cycle <= ivl_win_until;
+    if (win) begin
+      ivl_win_cycles++;
+    end
+    exempt = exempt || ((win || ivl_win_prev) && ivl_n > 0);
+
     if ($isunknown(copy_req_valid) && !core_in_reset) begin
       fail("copy_req_valid unknown outside core reset");
     end
@@ -857,8 +940,11 @@
       if (ivl_pause_sure_prev) begin
         fail($sformatf("copy request issued in cycle %0d with copy pause held on the core side", cycle - 1));
       end
+      if (ivl_t_prev >= 0 && ivl_wait_issue && ivl_win_prev && cycle - ivl_t_prev < 2 * ivl_n_lo_prev + 2) begin
+        ivl_win_issues++;
+      end
       if (ivl_t_prev >= 0 && ivl_wait_issue) begin
-        if (cycle - ivl_t_prev < 2 * ivl_n_lo_prev + 2) begin
+        if (!ivl_win_prev && cycle - ivl_t_prev < 2 * ivl_n_lo_prev + 2) begin
           fail($sformatf("copy request issued %0d cycles after the last copy_req transfer (cycle %0d) with N = %0d held on the core side: the issue waits 2N + 1 = %0d cycles",
                          cycle - 1 - ivl_t_prev, ivl_t_prev, ivl_n_lo_prev, 2 * ivl_n_lo_prev + 1));
         end
@@ -878,7 +964,7 @@
         void'(ivl_rise_log.pop_front());
       end
       ivl_wait_issue = 1'b0;
-      ivl_issue_n_lo = ivl_n_lo_prev;
+      ivl_issue_n_lo = ivl_win_prev ? 0 : ivl_n_lo_prev;
     end else if (ivl_t_prev >= 0 && ivl_wait_issue && copy_req_valid !== 1'b1 && ivl_run_start >= 0
                  && ivl_clear_from <= cycle - 1) begin
       // no issue in cycle - 1 although a line waits and nothing is exempt
@@ -921,6 +1007,32 @@
       ivl_count_done = 1'b1;
     end
 
+    // the window opening with a line held for the interval: a watched host write to an active destination,
+    // accepted in cycle a with the bit surely set, raises the urgent hint in cycle a + EXEMPT_HINT_CYCLES (no other
+    // request ahead of it, its count check granted and hit at once), the window's first cycle. If a line has waited
+    // since before the cycle before and the interval was still shut in it, the held line issues in that first
+    // cycle, or, if it can no longer issue, the line of the next offer two cycles later.
+    if (ivl_open_check >= 0 && !rise && cycle >= ivl_open_check + 3) begin
+      fail($sformatf("urgent exempt window opened in cycle %0d (the cycle %0d after the acceptance of the write to an active destination) with a line held for the interval, and no copy request issued by cycle %0d",
+                     ivl_open_check, EXEMPT_HINT_CYCLES, ivl_open_check + 2));
+      ivl_open_check = -1;
+    end
+    if (rise) begin
+      ivl_open_check = -1;
+    end
+    if (exempt_watch_urgent && exempt_watch_accept >= 0 && exempt_watch_forward < 0
+        && cycle == exempt_watch_accept + EXEMPT_HINT_CYCLES && !unsure && model.exempt_core && ivl_n > 0
+        && !pause_maybe && !core_in_reset && copy_req_valid !== 1'b1 && ivl_t_prev >= 0
+        && cycle - 1 - ivl_t_prev < 2 * ivl_n + 1 && ivl_run_start >= 0 && ivl_run_start <= cycle - 3) begin
+      ivl_open_held++;
+      ivl_open_check = cycle;
+    end
+    // the window closing with a line waiting and the interval shut: the next issue is judged against N
+    if (!win && ivl_win_prev && !unsure && ivl_n > 0 && ivl_run_start >= 0 && ivl_t_prev >= 0
+        && cycle - ivl_t_prev < 2 * ivl_n + 1) begin
+      ivl_close_held++;
+    end
+
     // state for the checks at the next edge
     waiting = ivl_line_waiting();
     if (!waiting) begin
@@ -935,6 +1047,7 @@
     ivl_transfer_prev = transfer;
     ivl_n_lo_prev = n_lo;
     ivl_pause_sure_prev = !unsure && ivl_pause;
+    ivl_win_prev = win;
   endfunction
 
   // PORT PROCESS
@@ -1017,6 +1130,10 @@
       host_record_t record;
       bit broke;
       broke = model.forward(fwd_op, fwd_page, fwd_line, fwd_tag, record);
+      if (record.map == exempt_watch_map && record.line == exempt_watch_line && record.write == exempt_watch_write
+          && exempt_watch_accept >= 0 && exempt_watch_forward < 0) begin
+        exempt_watch_forward = cycle;
+      end
       progress = 1'b1;
       if (!broke && !(record.write && fwd_page != record.page)) begin
         pending_latency_accept.push_back(record.accept_cycle);
@@ -1030,6 +1147,7 @@
     if (!power_on && copy_req_valid && copy_req_ready) begin
       done_item_t item;
       model.copy_request(copy_req_src_page, copy_req_dst_page, copy_req_line, copy_req_id);
+      exempt_transfer_cycle[copy_req_id] = cycle;
       if (cycle - last_copy_request_cycle < 2) begin
         fail($sformatf("copy requests transferred in consecutive cycles (%0d and %0d)", last_copy_request_cycle, cycle));
       end
@@ -1134,6 +1252,11 @@
                        item.map, item.page, model.count_low(item.page)));
       end
       model.host_accept(item.write, item.map, item.line, item.page, item.tag, model.map_page[item.map] != item.page);
+      if (item.map == exempt_watch_map && item.line == exempt_watch_line && item.write == exempt_watch_write
+          && exempt_watch_accept < 0) begin
+        exempt_watch_accept = cycle;
+        exempt_lines_at_accept = exempt_lines_left(exempt_watch_page);
+      end
       if (window_open) begin
         window_host++;
       end
@@ -1251,6 +1374,17 @@
         copy_done_valid <= 1'b1;
         copy_done_id <= copies_out[best].id[4:0];
         model.copy_done(copies_out[best].id);
+        // the last line done of the watched copy, or of a copy into the watched set
+        if (exempt_watch_map >= 0 && exempt_watch_forward < 0
+            && (model.copier_destination[copies_out[best].id] == exempt_watch_page
+                || (copy_bank(model.copier_destination[copies_out[best].id]) == exempt_watch_bank
+                    && copy_set(model.copier_destination[copies_out[best].id]) == exempt_watch_set))) begin
+          exempt_last_done = cycle + 1;
+        end
+        // the DRAM cache's latency as the block sees it: edges from the transfer to the edge that samples copy_done
+        if (cycle + 1 - exempt_transfer_cycle[copies_out[best].id] > exempt_k_max) begin
+          exempt_k_max = int'(cycle + 1 - exempt_transfer_cycle[copies_out[best].id]);
+        end
         if (window_open) begin
           window_copy_lines++;
         end
@@ -3930,6 +4064,8 @@
     end
     n_new = write_strobe[0] ? int'(data[7:4]) : ivl_n;
     pause_new = write_strobe[0] ? data[1] : ivl_pause;
+    ivl_x_next = write_strobe[0] ? data[2] : model.exempt_cfg;
+    model.exempt_sure = 1'b0;
     ivl_n_lo = n_new < ivl_n ? n_new : ivl_n;
     ivl_pause_maybe = pause_new | ivl_pause;
     ivl_n_next = n_new;
@@ -3939,6 +4075,7 @@
     if (write_strobe[0]) begin
       ivl_cfg_n = n_new;
       ivl_cfg_pause = pause_new;
+      model.exempt_cfg = data[2];
     end
     while (ivl_ctl_busy || ivl_commit_pending) begin
       wait_cycles(1);
@@ -3946,7 +4083,7 @@
   endtask
 
   task automatic ivl_expect_control(string what);
-    reg_expect(REG_CONTROL, 32'hFFFF_FFFF, {24'd0, 4'(ivl_cfg_n), 2'd0, ivl_cfg_pause, 1'b0}, what);
+    reg_expect(REG_CONTROL, 32'hFFFF_FFFF, {24'd0, 4'(ivl_cfg_n), 1'b0, model.exempt_cfg, ivl_cfg_pause, 1'b0}, what);
   endtask
 
   // Returns after the next copy_req transfer, in the middle of the cycle after it
@@ -3988,7 +4125,7 @@
 
   task automatic ivl_set_interval(int n);
     break_interval = 40 * (n + 1);
-    ivl_control({24'd0, 4'(n), 2'd0, ivl_cfg_pause, 1'b0});
+    ivl_control({24'd0, 4'(n), 1'b0, model.exempt_cfg, ivl_cfg_pause, 1'b0});
   endtask
 
   // A phase of workload traffic; the checker must have judged requests in steady state
@@ -4178,6 +4315,9 @@
     ivl_commit_pending = 1'b1;
     ivl_cfg_n = 0;
     ivl_cfg_pause = 1'b0;
+    ivl_x_next = 1'b0;
+    model.exempt_cfg = 1'b0;
+    model.exempt_sure = 1'b0;
     settled = ivl_unsure_until;
     repeat (2 * RESET_CYCLES) @(negedge core_clk);
     release_cfg_reset();
@@ -4232,6 +4372,495 @@
              ivl_transfers, ivl_exact, ivl_bounded, ivl_exempt);
   endtask
 
+  // URGENT EXEMPT RUN (release 1.4)
+  // Directed cases of CONTROL[2] at N = 15, each with the bit set and with it clear: a host write that waits on an
+  // active destination, a breaking write that waits for a way of a full copy-table set, the bit written during a
+  // window, copy pause, core_rst_n alone, cfg_rst_n alone and both during a wait (with an access in the first cycle
+  // after each), and N = 0. Two copies of other pages run beside the watched one, so that the window opens and
+  // closes with their lines held for the interval. The interval checker judges every copy request throughout: the
+  // spacing bound on each issue outside the window, the window's causes against the model, the held line's issue
+  // in the window's first cycle.
+  localparam int EXEMPT_PLAIN      = 0;
+  localparam int EXEMPT_TOGGLE     = 1;
+  localparam int EXEMPT_PAUSE      = 2;
+  localparam int EXEMPT_CORE_RESET = 3;
+  localparam int EXEMPT_CFG_RESET  = 4;
+  localparam int EXEMPT_BOTH_RESET = 5;
+  // The interface's bounds with the bit set (section Urgent exempt), K being the longest copy_done latency seen,
+  // measured at the ports from the write's acceptance on the host port to its transfer on the forward port: for an
+  // active destination, H + K + L x (K + 5) + R, L the lines of the copy to issue at the acceptance and
+  // H = EXEMPT_HINT_CYCLES the cycles from the acceptance to the first cycle of the hint (input register, E1 with its
+  // count check, E2, E3 with the count, the hint registered: 5 with nothing ahead of the write); for a full set,
+  // K + L x (K + 5 + 2 x (C - 1)) + R + 11, L the fewest lines to issue of the set's copies and C the copies active,
+  // counted from the acceptance (no later than the interface's start, the first cycle with the write accepted and
+  // the tries spent, so the check is the stricter). R = 17 + 4 x (NUM_COPIERS - 1) is 45 for the bench's eight
+  // copiers.
+  localparam int EXEMPT_HINT_CYCLES = 5;
+  localparam int EXEMPT_R_URGENT   = 45;
+  localparam int EXEMPT_R_SET      = 56;
+
+  int          exempt_set_base = 0;
+
+  task automatic exempt_control(bit exempt, int n, bit pause);
+    ivl_control({24'd0, 4'(n), 1'b0, exempt, pause, 1'b0});
+  endtask
+
+  task automatic exempt_arm(int map, int line, bit write);
+    exempt_watch_map = map;
+    exempt_watch_line = line;
+    exempt_watch_write = write;
+    exempt_arm_cycle = cycle;
+    exempt_watch_accept = -1;
+    exempt_watch_forward = -1;
+    exempt_lines_at_accept = -1;
+    exempt_k_max = 0;
+    exempt_last_done = -1;
+  endtask
+
+  task automatic exempt_disarm();
+    exempt_watch_map = -1;
+    exempt_watch_urgent = 1'b0;
+    exempt_watch_page = 0;
+    exempt_watch_bank = -1;
+    exempt_watch_set = -1;
+  endtask
+
+  task automatic exempt_wait_forward(string name, int limit);
+    int waited;
+    waited = 0;
+    while (exempt_watch_forward < 0) begin
+      wait_cycles(1);
+      waited++;
+      if (waited > limit) begin
+        fail($sformatf("exempt %s: the watched write of map %0d was not forwarded within %0d cycles", name, exempt_watch_map, limit));
+        finish_run();
+      end
+    end
+  endtask
+
+  function automatic int exempt_urgent_bound(int lines);
+    return EXEMPT_HINT_CYCLES + exempt_k_max + lines * (exempt_k_max + 5) + EXEMPT_R_URGENT;
+  endfunction
+
+  // Copies of other pages, so that lines of other copiers are held for the interval
+  task automatic exempt_background(int count);
+    for (int i = 0; i < count; i++) begin
+      int a;
+      int b;
+      make_pair(a, b);
+      host_op(1'b1, a, 63);
+      wait_remap_of(a, 3000);
+    end
+  endtask
+
+  // Everything finished at N = 0 with the bit clear, and the free list refilled
+  task automatic exempt_settle(int pages);
+    exempt_disarm();
+    exempt_control(1'b0, 0, 1'b0);
+    drain(40000);
+    push_pages(pages);
+    wait_cycles(40);
+  endtask
+
+  // The core reset of a case: the world restarts on the pages of a new epoch, and a host read offered before the
+  // readies rise is accepted in their first cycle; CONTROL keeps the bit
+  task automatic exempt_core_reset(bit both);
+    int reader;
+    longint ready_cycle;
+    ivl_hold_pushes();
+    generate_mode = 0;
+    fork
+      exempt_assert_reset(1'b1);
+      if (both) exempt_assert_reset(1'b0);
+    join
+    ivl_reset_requests();
+    if (both) begin
+      exempt_cfg_reset_bookkeeping();
+    end
+    repeat (RESET_CYCLES * (both ? 2 : 1)) @(negedge core_clk);
+    core_reset_world();
+    ivl_reset_requests();
+    break_targets.delete();
+    exempt_disarm();
+    world_directed(60);
+    reader = fresh_map();
+    exempt_arm(reader, 3, 1'b0);
+    host_op(1'b0, reader, 3);
+    if (both) begin
+      release_cfg_reset();
+      // a register write in the first cycle of the AXI4-Lite readies after the cfg reset
+      exempt_control(1'b1, 15, 1'b0);
+      ivl_expect_control("CONTROL written in the first cycle after cfg_rst_n and core_rst_n");
+    end
+    release_core_reset();
+    pusher_enabled = 1'b1;
+    wait_ready(SWEEP_CYCLES + 600);
+    ready_cycle = cycle;
+    wait_cycles(4);
+    if (exempt_watch_accept < 0 || exempt_watch_accept > ready_cycle + 1) begin
+      fail($sformatf("exempt: host read offered across core_rst_n accepted in cycle %0d, readies high from cycle %0d",
+                     exempt_watch_accept, ready_cycle));
+    end
+    ivl_expect_control("CONTROL after core_rst_n");
+    push_pages(40);
+    wait_traffic(3000);
+    exempt_disarm();
+  endtask
+
+  function automatic void exempt_cfg_reset_bookkeeping();
+    ivl_n_lo = 0;
+    ivl_pause_maybe = ivl_pause;
+    ivl_n_next = 0;
+    ivl_pause_next = 1'b0;
+    ivl_unsure_until = cycle + 10;
+    ivl_commit_pending = 1'b1;
+    ivl_cfg_n = 0;
+    ivl_cfg_pause = 1'b0;
+    ivl_x_next = 1'b0;
+    model.exempt_cfg = 1'b0;
+    model.exempt_sure = 1'b0;
+  endfunction
+
+  // A reset asserted at a random point inside a cycle, as assert_core_reset and assert_cfg_reset do, but never on
+  // a rising edge: drawn from 5% to 95% of a period after a falling edge, 50% is the rising edge itself, where
+  // the bench's own view of the reset and the block's race in a zero-delay simulation (Verilator and the
+  // four-state simulator order them differently)
+  task automatic exempt_assert_reset(bit core);
+    int offset;
+    offset = random_range(5, 95);
+    if (offset == 50) begin
+      offset = 51;
+    end
+    #(period_ns * offset / 100.0);
+    if (core) begin
+      core_rst_n = 1'b0;
+      core_in_reset = 1'b1;
+      core_reset_edge_cycle = cycle;
+    end else begin
+      cfg_rst_n = 1'b0;
+      cfg_in_reset = 1'b1;
+      axi_abort = 1'b1;
+    end
+  endtask
+
+  // cfg_rst_n alone: CONTROL returns to 0; a CONTROL write in the first cycle of the readies after it
+  task automatic exempt_cfg_reset(bit exempt, int n);
+    ivl_hold_pushes();
+    exempt_assert_reset(1'b0);
+    exempt_cfg_reset_bookkeeping();
+    repeat (2 * RESET_CYCLES) @(negedge core_clk);
+    release_cfg_reset();
+    wait_cycles(12);
+    ivl_expect_control("CONTROL after cfg_rst_n");
+    pusher_enabled = 1'b1;
+  endtask
+
+  // A write that would break the active destination of a copy waits for that copy to retire
+  task automatic exempt_urgent_case(string name, bit exempt, int n, int mode, output int waited);
+    int a;
+    int b;
+    int clone;
+    int bound;
+    int open_held;
+    int close_held;
+    int win_issues;
+    int win_cycles;
+    int changed_lines;
+    longint changed;
+    win_cycles = ivl_win_cycles;
+    open_held = ivl_open_held;
+    close_held = ivl_close_held;
+    win_issues = ivl_win_issues;
+    waited = -1;
+    exempt_control(exempt, n, 1'b0);
+    exempt_background(6);
+    make_pair(a, b);
+    host_op(1'b1, a, 0);
+    wait_remap_of(a, 3000);
+    exempt_watch_page = model.map_page[a];
+    clone = clone_op(a);
+    wait_map_live(clone, 3000);
+    wait_acks(a, 3000);
+    exempt_arm(a, 5, 1'b1);
+    exempt_watch_urgent = 1'b1;
+    host_op(1'b1, a, 5);
+    // the write waits for the copy to retire: it is not forwarded in the 20 cycles after its acceptance (6 without
+    // a wait)
+    while (exempt_watch_accept < 0 || cycle < exempt_watch_accept + 20) begin
+      wait_cycles(1);
+      if (exempt_watch_forward >= 0 || (exempt_watch_accept < 0 && cycle > exempt_arm_cycle + 400)) begin
+        fail($sformatf("exempt %s: the write to the active destination 0x%07h was not held (accepted in cycle %0d, forwarded in cycle %0d)",
+                       name, exempt_watch_page, exempt_watch_accept, exempt_watch_forward));
+        finish_run();
+      end
+    end
+    changed = -1;
+    if (mode != EXEMPT_PLAIN) begin
+      wait_cycles(60);
+      if (exempt_watch_forward >= 0) begin
+        fail($sformatf("exempt %s: the wait ended before the event", name));
+      end
+    end
+    // The event: the bit written the other way, or copy pause set for 150 cycles and cleared (one write
+    // each, from one loop, so that the simulator builds the register write once), cfg_rst_n, or the
+    // core reset alone or with cfg_rst_n.
+    if (mode == EXEMPT_TOGGLE || mode == EXEMPT_PAUSE) begin
+      for (int step = 0; step < ((mode == EXEMPT_PAUSE) ? 2 : 1); step++) begin
+        if (step == 1) begin
+          wait_cycles(150);
+        end
+        exempt_control((mode == EXEMPT_TOGGLE) ? !exempt : exempt, n, (mode == EXEMPT_PAUSE) && (step == 0));
+      end
+    end else if (mode == EXEMPT_CFG_RESET) begin
+      exempt_cfg_reset(exempt, n);
+    end else if (mode == EXEMPT_CORE_RESET || mode == EXEMPT_BOTH_RESET) begin
+      exempt_core_reset(mode == EXEMPT_BOTH_RESET);
+    end
+    if (mode == EXEMPT_TOGGLE || mode == EXEMPT_PAUSE || mode == EXEMPT_CFG_RESET) begin
+      changed = ivl_unsure_until + 1;
+      changed_lines = exempt_lines_left(exempt_watch_page);
+    end
+    if (mode == EXEMPT_CORE_RESET || mode == EXEMPT_BOTH_RESET) begin
+      $display("exempt %s, bit %0d, N = %0d: the waiting write was lost with the core reset; %0d window cycles so far",
+               name, exempt, n, ivl_win_cycles);
+      return;
+    end
+    exempt_wait_forward(name, 20000);
+    waited = int'(exempt_watch_forward - exempt_watch_accept);
+    bound = exempt_urgent_bound(exempt_lines_at_accept);
+    $display("exempt %s, bit %0d, N = %0d: write accepted in cycle %0d with %0d lines to issue, forwarded in cycle %0d: %0d cycles (bound with the bit set %0d, K = %0d); window: %0d issues inside it closer than 2N + 1, opened %0d times and closed %0d times with a line held",
+             name, exempt, n, exempt_watch_accept, exempt_lines_at_accept, exempt_watch_forward, waited, bound,
+             exempt_k_max, ivl_win_issues - win_issues, ivl_open_held - open_held, ivl_close_held - close_held);
+    $display("exempt %s: the write forwarded %0d cycles after the last copy_done of its copy", name,
+             exempt_watch_forward - exempt_last_done);
+    // the write waited for its copy's retirement, which follows the copy's last copy_done
+    if (exempt_last_done < 0 || exempt_watch_forward <= exempt_last_done) begin
+      fail($sformatf("exempt %s: the write was forwarded in cycle %0d, not after the last copy_done of its copy (cycle %0d)",
+                     name, exempt_watch_forward, exempt_last_done));
+    end
+    if (changed >= 0) begin
+      $display("exempt %s: changed from cycle %0d at the latest with %0d lines to issue, forwarded %0d cycles later; bound from there at the N = 0 rate %0d",
+               name, changed, changed_lines, exempt_watch_forward - changed, exempt_urgent_bound(changed_lines));
+      // the rate of N = 0 from the change on: the window opened (bit written 1, pause cleared with the bit set), or
+      // N = 0 after cfg_rst_n
+      if (((mode == EXEMPT_TOGGLE && !exempt) || (mode == EXEMPT_PAUSE && exempt) || mode == EXEMPT_CFG_RESET)
+          && exempt_watch_forward - changed > exempt_urgent_bound(changed_lines)) begin
+        fail($sformatf("exempt %s: the write waited %0d cycles after the change with %0d lines to issue, bound %0d",
+                       name, exempt_watch_forward - changed, changed_lines, exempt_urgent_bound(changed_lines)));
+      end
+      if (mode == EXEMPT_TOGGLE && exempt && exempt_watch_forward - changed < 2 * (n + 1) * (changed_lines - 2)) begin
+        fail($sformatf("exempt %s: with the bit cleared in the wait, the write waited %0d cycles for %0d lines, expected 32 per line",
+                       name, exempt_watch_forward - changed, changed_lines));
+      end
+    end
+    if (mode == EXEMPT_PLAIN || mode == EXEMPT_PAUSE) begin
+      if (exempt && n > 0 && mode == EXEMPT_PLAIN && ivl_win_issues == win_issues) begin
+        fail($sformatf("exempt %s: no line issued in the window closer than 2N + 1 to the last transfer", name));
+      end
+      if (!exempt && ivl_win_cycles > win_cycles) begin
+        fail($sformatf("exempt %s: %0d window cycles with the bit clear", name, ivl_win_cycles - win_cycles));
+      end
+      if ((exempt || n == 0) && mode == EXEMPT_PLAIN && waited > bound) begin
+        fail($sformatf("exempt %s: the write waited %0d cycles from its acceptance, bound %0d", name, waited, bound));
+      end
+      if (!exempt && n == 15 && waited < 2 * (n + 1) * (exempt_lines_at_accept - 2)) begin
+        fail($sformatf("exempt %s: with the bit clear at N = 15 the write waited %0d cycles for %0d lines, expected 32 per line",
+                       name, waited, exempt_lines_at_accept));
+      end
+    end
+    exempt_disarm();
+  endtask
+
+  // A breaking write waits for a way of a full copy-table set: four copies in the set, and only pages of it on the
+  // free list, so that its tries are spent
+  task automatic exempt_set_full_case(bit exempt, output int waited);
+    int unsigned set_pages[$];
+    int unsigned probe;
+    int bank;
+    int set;
+    int maps[$];
+    int left;
+    int lines;
+    int copiers;
+    int bound;
+    int a;
+    int b;
+    int unsigned old_page;
+    longint start;
+    // pages left on the free list are used up first
+    free_list_entries(left);
+    while (left > 0) begin
+      make_pair(a, b);
+      host_op(1'b1, a, 0);
+      wait_remap_of(a, 3000);
+      wait_traffic(3000);
+      free_list_entries(left);
+    end
+    drain(40000);
+    exempt_control(exempt, 15, 1'b0);
+    exempt_set_base++;
+    probe = epoch_base() + 32'h0000_8000 + 32'h0000_1000 * exempt_set_base;
+    bank = copy_bank(probe);
+    set = copy_set(probe);
+    while (set_pages.size() < 6) begin
+      if (copy_bank(probe) == bank && copy_set(probe) == set && model.get_state(probe) == PAGE_UNUSED) begin
+        set_pages.push_back(probe);
+      end
+      probe++;
+    end
+    for (int i = 0; i < 4; i++) begin
+      push_page(set_pages[i]);
+    end
+    for (int i = 0; i < 4; i++) begin
+      make_pair(a, b);
+      maps.push_back(a);
+      host_op(1'b1, a, i);
+      wait_remap_of(a, 3000);
+    end
+    make_pair(a, b);
+    push_page(set_pages[4]);
+    push_page(set_pages[5]);
+    exempt_arm(a, 8, 1'b1);
+    exempt_watch_bank = bank;
+    exempt_watch_set = set;
+    old_page = model.map_page[a];
+    host_op(1'b1, a, 8);
+    host_op(1'b0, b, 8);
+    while (exempt_watch_accept < 0) begin
+      wait_cycles(1);
+      if (cycle > exempt_arm_cycle + 2000) begin
+        fail("exempt set full: the breaking write was not accepted");
+        finish_run();
+      end
+    end
+    start = exempt_watch_accept;
+    lines = LINES;
+    foreach (maps[i]) begin
+      int unsigned page;
+      page = model.map_page[maps[i]];
+      if (exempt_lines_left(page) < lines) begin
+        lines = exempt_lines_left(page);
+      end
+    end
+    copiers = model.active_copies();
+    exempt_wait_forward("set full", 20000);
+    waited = int'(exempt_watch_forward - start);
+    bound = exempt_k_max + lines * (exempt_k_max + 5 + 2 * (copiers - 1)) + EXEMPT_R_SET;
+    $display("exempt set full: the write forwarded %0d cycles after the last copy_done of a copy into its set",
+             exempt_watch_forward - exempt_last_done);
+    // the write waited for a retirement in its set: its forward follows a copy's last copy_done there
+    if (exempt_last_done < 0 || exempt_watch_forward <= exempt_last_done) begin
+      fail($sformatf("exempt set full: the breaking write was forwarded in cycle %0d, not after the last copy_done of a copy into its set (cycle %0d)",
+                     exempt_watch_forward, exempt_last_done));
+    end
+    begin
+      int waited_remap;
+      waited_remap = 0;
+      while (model.map_page[a] == old_page) begin
+        wait_cycles(1);
+        waited_remap++;
+        if (waited_remap > 3000) begin
+          fail("exempt set full: no remap of the breaking write");
+          finish_run();
+        end
+      end
+    end
+    $display("exempt set full, bit %0d, N = 15: breaking write accepted in cycle %0d, %0d copies with at least %0d lines to issue, forwarded in cycle %0d: %0d cycles from the acceptance (bound with the bit set %0d, K = %0d)",
+             exempt, exempt_watch_accept, copiers, lines, exempt_watch_forward, waited, bound, exempt_k_max);
+    if (!(model.map_page[a] inside {set_pages[4], set_pages[5]})) begin
+      fail($sformatf("exempt set full: the break took page 0x%07h, expected a page of the full set", model.map_page[a]));
+    end
+    if (exempt && waited > bound) begin
+      fail($sformatf("exempt set full: the breaking write waited %0d cycles, bound %0d", waited, bound));
+    end
+    if (!exempt && waited < 2 * 16 * (lines - 1)) begin
+      fail($sformatf("exempt set full: with the bit clear at N = 15 the breaking write waited %0d cycles for %0d lines", waited, lines));
+    end
+    exempt_disarm();
+  endtask
+
+  localparam int EXEMPT_CASES = 9;
+  string exempt_names[EXEMPT_CASES];
+  int    exempt_modes[EXEMPT_CASES];
+  int    exempt_ns[EXEMPT_CASES];
+  bit    exempt_follows[EXEMPT_CASES];
+
+  task automatic test_exempt();
+    int waited[2];
+    int figure;
+    int first;
+    int last;
+    ivl_on = 1'b1;
+    ivl_reset_requests();
+    world_directed(200);
+    set_backpressure(0);
+    set_copy_delay(4, 8);
+    push_pages(16);
+
+    // CONTROL[2]: reset value, read-back, the write strobe, with N and copy pause beside it
+    ivl_expect_control("CONTROL after power-on reset");
+    exempt_control(1'b1, 0, 1'b0);
+    ivl_expect_control("CONTROL after a write of 0x4");
+    write_strobe = 4'hE;
+    ivl_control(32'h0000_0000);
+    write_strobe = 4'hF;
+    ivl_expect_control("CONTROL after a write of 0 without strobe 0");
+    ivl_control(32'h0000_00F6);
+    ivl_expect_control("CONTROL after a write of 0xF6");
+    exempt_control(1'b0, 0, 1'b0);
+    ivl_expect_control("CONTROL after a write of 0");
+    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in release 1.4");
+
+    // The cases of the active-destination wait at N = 15, each with the bit set and then clear: the wait
+    // itself (the figure), the bit written during the window, copy pause during it, cfg_rst_n alone,
+    // core_rst_n alone and both resets during the wait (each reset case followed in the same pass by a
+    // plain wait after it), and N = 0, where the bit changes nothing. The set-full wait at N = 15 runs
+    // after the first case. The cases run from one loop, so that the simulator builds each task once.
+    exempt_names = '{"active destination", "bit written in the wait", "copy pause in the wait",
+                     "cfg_rst_n in the wait", "core_rst_n in the wait", "after core_rst_n",
+                     "both resets in the wait", "after both resets", "N = 0"};
+    exempt_modes = '{EXEMPT_PLAIN, EXEMPT_TOGGLE, EXEMPT_PAUSE, EXEMPT_CFG_RESET, EXEMPT_CORE_RESET,
+                     EXEMPT_PLAIN, EXEMPT_BOTH_RESET, EXEMPT_PLAIN, EXEMPT_PLAIN};
+    exempt_ns = '{15, 15, 15, 15, 15, 15, 15, 15, 0};
+    exempt_follows = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
+    first = 0;
+    while (first < EXEMPT_CASES) begin
+      last = first;
+      if (first + 1 < EXEMPT_CASES && exempt_follows[first + 1]) begin
+        last = first + 1;
+      end
+      for (int exempt = 1; exempt >= 0; exempt--) begin
+        for (int k = first; k <= last; k++) begin
+          exempt_urgent_case(exempt_names[k], exempt[0], exempt_ns[k], exempt_modes[k], waited[exempt]);
+        end
+        exempt_settle(10);
+      end
+      if (first == 0) begin
+        figure = waited[1];
+        for (int exempt = 1; exempt >= 0; exempt--) begin
+          exempt_set_full_case(exempt[0], waited[exempt]);
+          exempt_settle(10);
+        end
+      end
+      first = last + 1;
+    end
+    $display("exempt N = 0: the write waited %0d cycles with the bit set and %0d with it clear (copy delays drawn anew)",
+             waited[1], waited[0]);
+
+    report_figure("exempt_urgent_wait_cycles", figure);
+    if (figure > exempt_urgent_bound(LINES - 1)) begin
+      fail($sformatf("exempt: the active-destination wait of %0d cycles is above the bound", figure));
+    end
+    if (ivl_open_held == 0 || ivl_close_held == 0) begin
+      fail($sformatf("exempt: the window opened %0d times and closed %0d times with a line held for the interval, expected both",
+                     ivl_open_held, ivl_close_held));
+    end
+    drain(40000);
+    check_counters("exempt");
+    $display("exempt: %0d copy_req transfers, %0d window cycles, %0d issues in the window closer than 2N + 1, %0d judged in steady state, %0d against the bound, %0d exempt",
+             ivl_transfers, ivl_win_cycles, ivl_win_issues, ivl_exact, ivl_bounded, ivl_exempt);
+  endtask
+
   task automatic run_test();
     cycle_limit = 400000;
     if (test_name == "xcheck") begin
@@ -4258,12 +4887,23 @@
       "cancel_deadlock": test_cancel_deadlock();
       // The bench has twelve runs at most: the two directed runs share one, with a power-on reset between
       // them, so that the second starts on pages of a new epoch
-      "interval":   test_interval();
-      // Release 1.2's interval run shares one with the full-set run in the same way
-      "full_set+interval": begin
-        test_full_set_run();
-        power_on_reset();
-        test_interval();
+      // Release 1.2's interval run shares one with the full-set run in the same way, and release 1.4's
+      // urgent exempt run shares it too. The runs are called from one branch, once each, so that the
+      // simulator builds each of them once.
+      "interval", "full_set+interval", "exempt", "full_set+interval+exempt": begin
+        if (test_name == "full_set+interval" || test_name == "full_set+interval+exempt") begin
+          test_full_set_run();
+          power_on_reset();
+        end
+        if (test_name != "exempt") begin
+          test_interval();
+        end
+        if (test_name == "full_set+interval+exempt") begin
+          power_on_reset();
+        end
+        if (test_name == "exempt" || test_name == "full_set+interval+exempt") begin
+          test_exempt();
+        end
       end
       "reset_window+cancel_deadlock": begin
         test_cancel_deadlock();
@@ -4307,6 +4947,15 @@
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    begin
+      string window_definition;
+      if ($value$plusargs("exempt_window=%s", window_definition)) begin
+        exempt_bad_copying = window_definition == "copying";
+        if (window_definition != "copying" && window_definition != "ports") begin
+          fail($sformatf("unknown window definition %s", window_definition));
+        end
+      end
+    end
     random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
     set_backpressure(0);
     run_test();
diff -ru a/tb/sce_tb_model_pkg.sv b/tb/sce_tb_model_pkg.sv
--- a/tb/sce_tb_model_pkg.sv
+++ b/tb/sce_tb_model_pkg.sv
@@ -125,7 +125,19 @@
     int          releases;
     int          copies_finished;
 
+    // URGENT EXEMPT, CONTROL[2] (release 1.4)
+    // The bit as the register file holds it (what CONTROL reads), as the core side holds it once a write or a reset
+    // has crossed (exempt_sure low while it may be crossing), and the cycle in which each copy was seen to finish.
+    // A core reset keeps the bit, as CONTROL does.
+    bit          exempt_cfg;
+    bit          exempt_core;
+    bit          exempt_sure;
+    longint      copy_finish_cycle[int unsigned];
+
     function new();
+      exempt_cfg = 1'b0;
+      exempt_core = 1'b0;
+      exempt_sure = 1'b1;
       error_limit = 12;
       epoch = 1;
       next_token = 1;
@@ -166,6 +178,7 @@
       copy_done_lines.delete();
       copy_issued_lines.delete();
       copy_complete.delete();
+      copy_finish_cycle.delete();
       for (int i = 0; i < COPIER_IDS; i++) begin
         copier_busy[i] = 1'b0;
         copier_destination[i] = 0;
@@ -483,6 +496,7 @@
     function void finish_copy(int unsigned destination);
       int unsigned source;
       copy_complete[destination] = 1'b1;
+      copy_finish_cycle[destination] = cycle;
       source = copy_source[destination];
       if (deferred_high.exists(source)) begin
         deferred_high[source]++;
@@ -769,6 +783,98 @@
       return found;
     endfunction
 
+    // URGENT EXEMPT WINDOW (release 1.4)
+    // The interface defines the window cycle by cycle from registered signals of the core side: a cycle is in the
+    // window when the core side's copy of CONTROL[2] is 1 and either the copy sequencer's registered urgent hint (a
+    // host write held in E3 in the cycle before, because it would break an active destination) or the free list's
+    // tries spent (tries == 4) holds in that cycle. None of them is seen at a port, so the bench judges each from
+    // the ports and this model, as a condition that holds whenever the signal may be high: a superset of the
+    // window. A line issued in a cycle of the window takes N as 0.
+    function bit exempt_window(bit core_bit_maybe, bit hint_maybe, bit tries_spent_maybe);
+      return core_bit_maybe && (hint_maybe || tries_spent_maybe);
+    endfunction
+
+    // A page that a host write would break while its copy is active: the destination of a copy (or a break's new
+    // page whose copy the model has not opened yet) with a count that may be above one. With copying set, only while
+    // the copy has a line left to copy (a wrong definition, which leaves out the retirement that ends the wait).
+    function bit destination_shared(int unsigned page, bit copying);
+      if (!((copy_exists.exists(page) && copy_exists[page]) || from_break.exists(page))) begin
+        return 1'b0;
+      end
+      if (copying && copy_exists.exists(page) && copy_exists[page] && copy_complete[page]) begin
+        return 1'b0;
+      end
+      if (!nominal.exists(page)) begin
+        return 1'b0;
+      end
+      return count_high(page) >= 2 || (updates_in_flight.exists(page) && updates_in_flight[page] > 0);
+    endfunction
+
+    // The urgent hint may be high only while a host write that may wait on an active destination is in the block:
+    // accepted on the host port and not yet transferred on the forward port, to such a page as named or as
+    // redirected by a break of its map. The hint is the wait registered: it rises 5 cycles after the acceptance at
+    // the earliest (input register, E1, E2, E3 with the count, then the register) and, as the write leaves E3 at the
+    // retirement and needs E4 and the port register after it, falls before the forward transfer.
+    function bit destination_wait_possible(bit copying);
+      foreach (host_accepted[i]) begin
+        if (host_accepted[i].write) begin
+          if (destination_shared(host_accepted[i].page, copying)) begin
+            return 1'b1;
+          end
+          if (map_page.exists(host_accepted[i].map) && destination_shared(map_page[host_accepted[i].map], copying)) begin
+            return 1'b1;
+          end
+          foreach (owner[page]) begin
+            if (owner[page] == host_accepted[i].map && destination_shared(page, copying)) begin
+              return 1'b1;
+            end
+          end
+        end
+      end
+      return 1'b0;
+    endfunction
+
+    // A copy-table set may hold an entry for a page in use that is the destination of a copy active, or seen to
+    // finish within the last 64 cycles (the block retires a copy some cycles after its last line), or a break's new
+    // page whose copy is not yet opened
+    function bit set_entry_possible(int unsigned page);
+      if (page_state[page] != PAGE_USED) begin
+        return 1'b0;
+      end
+      if (copy_exists.exists(page) && copy_exists[page]) begin
+        return !copy_complete[page] || !copy_finish_cycle.exists(page) || cycle - copy_finish_cycle[page] < 64;
+      end
+      return from_break.exists(page);
+    endfunction
+
+    // The free list can spend its tries only on heads whose copy-table sets are full, so the tries may be spent
+    // only while a page on it falls in a set that may hold four entries
+    function bit set_full_possible();
+      int entries[int];
+      bit pooled;
+      pooled = 1'b0;
+      foreach (page_state[page]) begin
+        if (page_state[page] == PAGE_POOL) begin
+          pooled = 1'b1;
+        end
+      end
+      if (!pooled) begin
+        return 1'b0;
+      end
+      foreach (page_state[page]) begin
+        if (set_entry_possible(page)) begin
+          entries[copy_bank(page) * 64 + copy_set(page)]++;
+        end
+      end
+      foreach (page_state[page]) begin
+        if (page_state[page] == PAGE_POOL && entries.exists(copy_bank(page) * 64 + copy_set(page))
+            && entries[copy_bank(page) * 64 + copy_set(page)] >= 4) begin
+          return 1'b1;
+        end
+      end
+      return 1'b0;
+    endfunction
+
   endclass
 
 endpackage
