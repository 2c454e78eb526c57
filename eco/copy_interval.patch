diff -ruN a/rtl/revelry_sce.sv b/rtl/revelry_sce.sv
--- a/rtl/revelry_sce.sv
+++ b/rtl/revelry_sce.sv
@@ -276,6 +276,7 @@
   logic              push_ready;
   logic [27:0]       push_page;
   logic              copy_pause;
+  logic [3:0]        copy_interval;
   logic [8:0]        free_count;
   logic              count_err_valid;
   logic [2:0]        count_err_code;
@@ -288,6 +289,7 @@
   logic              cfg_counters_clear;
   logic              cfg_error_clear;
   logic              cfg_copy_pause;
+  logic [3:0]        cfg_copy_interval;
   logic              core_push_ack;
   logic              core_sweep_busy;
   logic              core_in_reset;
diff -ruN a/rtl/sce_cfg_bridge.sv b/rtl/sce_cfg_bridge.sv
--- a/rtl/sce_cfg_bridge.sv
+++ b/rtl/sce_cfg_bridge.sv
@@ -9,6 +9,7 @@
   input  logic             cfg_counters_clear,
   input  logic             cfg_error_clear,
   input  logic             cfg_copy_pause,
+  input  logic [3:0]       cfg_copy_interval,
 
   // TO CFG_CLK DOMAIN
   output logic             core_push_ack,
@@ -27,6 +28,7 @@
 
   // CONTROL AND STATUS
   output logic             copy_pause,
+  output logic [3:0]       copy_interval,
   input  logic             sweep_busy,
   input  logic [8:0]       free_entries,
 
@@ -131,11 +133,13 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       copy_pause        <= 1'b0;
+      copy_interval     <= 4'd0;
       core_sweep_busy   <= 1'b1;
       core_in_reset     <= 1'b1;
       core_free_entries <= 9'd0;
     end else begin
       copy_pause        <= cfg_copy_pause;
+      copy_interval     <= cfg_copy_interval;
       core_sweep_busy   <= sweep_busy;
       core_in_reset     <= 1'b0;
       core_free_entries <= free_entries;
diff -ruN a/rtl/sce_copy_seq.sv b/rtl/sce_copy_seq.sv
--- a/rtl/sce_copy_seq.sv
+++ b/rtl/sce_copy_seq.sv
@@ -5,6 +5,7 @@
   input  logic        clk,
   input  logic        rst,
   input  logic        copy_pause,
+  input  logic [3:0]  copy_interval,
 
   // ENTRIES BECOMING ELIGIBLE
   input  logic        pending_set_valid,
@@ -330,6 +331,7 @@
   logic            issue_ok;
   logic            issue_now;
   logic            req_ready;
+  logic            interval_hold;
 
   always_comb begin
     for (int c = 0; c < NUM_COPIERS; c++) begin
@@ -399,7 +401,7 @@
     if (rst) begin
       cand_valid <= 1'b0;
     end else begin
-      cand_valid <= ~cand_valid & pick_any & ~copy_pause;
+      cand_valid <= (~cand_valid | interval_hold) & pick_any & ~copy_pause;
     end
   end
 
@@ -427,7 +429,36 @@
     end
   end
 
-  assign issue_ok  = cand_copier_ok & ~copy_pause & ~excluded & ~copy_req_valid;
+  // COPY INTERVAL
+  // since_transfer counts the cycles since the last copy_req transfer, that transfer's cycle counting as 0, and
+  // saturates at 31, its value from reset until the first transfer. A request stays in the port register until
+  // it transfers, and no line issues while one is there, so restarting the count at 1 in every cycle in which
+  // copy_req_valid is high gives that count wherever it is read. With an interval N above 0 a line issues only
+  // once 2N + 1 cycles have passed, and so transfers at least 2 x (N + 1) cycles after the last one, since a
+  // line transfers at the earliest in the cycle after its issue. With N = 0 nothing is gated.
+  logic [4:0] since_transfer;
+  logic       interval_open;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      since_transfer <= 5'd31;
+    end else if (copy_req_valid) begin
+      since_transfer <= 5'd1;
+    end else begin
+      since_transfer <= (since_transfer == 5'd31) ? 5'd31 : since_transfer + 5'd1;
+    end
+  end
+
+  assign interval_open = (copy_interval == 4'd0) | (since_transfer >= {copy_interval, 1'b1});
+
+  // Candidates are picked every other cycle, and the interval may end in either cycle of the two. A candidate
+  // picked while the interval is shut is kept, and checked in every cycle as every candidate is, so that it
+  // issues in the cycle the interval ends: with a line waiting and the port ready, transfers are then exactly
+  // 2 x (N + 1) cycles apart. A kept candidate that can no longer issue when the interval ends (its copier
+  // cancelled, or its line excluded by a host write) is dropped then, and the next one is picked.
+  assign interval_hold = cand_valid & ~interval_open;
+
+  assign issue_ok  = cand_copier_ok & ~copy_pause & interval_open & ~excluded & ~copy_req_valid;
   assign issue_now = cand_valid & issue_ok & req_ready;
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/sce_regs.sv b/rtl/sce_regs.sv
--- a/rtl/sce_regs.sv
+++ b/rtl/sce_regs.sv
@@ -35,6 +35,7 @@
   output logic             cfg_counters_clear,
   output logic             cfg_error_clear,
   output logic             cfg_copy_pause,
+  output logic [3:0]       cfg_copy_interval,
 
   // FROM CORE_CLK DOMAIN
   input  logic             core_push_ack,
@@ -173,6 +174,15 @@
     end
   end
 
+  // The copy interval N of CONTROL[7:4]: copy_req transfers at least 2 x (N + 1) core_clk cycles apart.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      cfg_copy_interval <= 4'd0;
+    end else if ((write_state == WRITE_APPLY) & (write_address == ADDRESS_CONTROL) & write_strobe) begin
+      cfg_copy_interval <= write_data[7:4];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       cfg_counters_clear <= 1'b0;
@@ -222,7 +232,7 @@
         read_value = {15'd0, core_free_entries, 5'd0, core_in_reset, push_busy, core_sweep_busy};
       end
       ADDRESS_CONTROL: begin
-        read_value = {30'd0, cfg_copy_pause, 1'b0};
+        read_value = {24'd0, cfg_copy_interval, 2'd0, cfg_copy_pause, 1'b0};
       end
       ADDRESS_ERROR: begin
         read_value = {28'd0, core_error_code, core_error_valid};
diff -ruN a/tb/revelry_sce_tb.sv b/tb/revelry_sce_tb.sv
--- a/tb/revelry_sce_tb.sv
+++ b/tb/revelry_sce_tb.sv
@@ -599,6 +599,344 @@
     end
   endfunction
 
+  // COPY INTERVAL CHECKER (release 1.2)
+  // CONTROL[7:4] = N: a line issues (enters the copy port register) only once 2N + 1 core_clk cycles have passed
+  // since the last copy_req transfer, and it transfers at the earliest in the cycle after its issue. The interval
+  // run arms this checker; every other run leaves it off. It sees the issue of each request as the rise of
+  // copy_req_valid (the issue cycle is the cycle before: a request never follows a transfer in the next cycle),
+  // keeps the N that the core side holds from the bench's own CONTROL writes and resets, and judges whether a
+  // line waits from the reference model. Each check at the edge of cycle c is about the issue decision of cycle
+  // c - 1, so it uses the state that held up to c - 1.
+  //
+  // For every request it asserts:
+  //   - spacing: the issue comes at least 2N + 1 cycles after the last transfer, and the transfer at least
+  //     2 x (N + 1) cycles after it, with N the lowest value the core side may hold in the issue cycle;
+  //   - no issue while copy pause is surely held;
+  //   - steady state (a line waiting in every cycle from the last transfer on, nothing exempt since it, and
+  //     either N above 0 or, at N = 0, the last request transferred in the cycle after its issue): the issue
+  //     comes exactly 2N + 1 cycles after the transfer. With N above 0 a candidate picked while the interval is
+  //     shut is held until it ends, so this holds after back-pressure too; at N = 0 release 1.1's pick parity
+  //     stands, and a request after back-pressure may come one cycle later;
+  //   - otherwise, once a line has waited without a break from cycle A on, with A no earlier than the cycle before
+  //     the interval ends and no earlier than the end of the last exempt cycle: the issue comes by A + 2. A
+  //     candidate is picked every other cycle, so the candidate of a waiting line is checked in A + 1 or A + 2;
+  //     this is the one cycle of parity after back-pressure at N = 0, after a pause or after a change of N.
+  // A cycle is exempt from the last two (the first two always hold, with the lower N) when:
+  //   - N or pause may be changing on the core side: from the start of a CONTROL write until one cycle after the
+  //     first edge that sees its bvalid (the register file applies a write at the edge where bvalid rises and the
+  //     bridge takes it at the next core_clk edge; the one cycle more allows the crossing's edge, which coincides
+  //     with a cfg_clk edge in this bench, to be taken one edge either way in zero-delay gate-level simulation),
+  //     and for ten cycles from the assertion of cfg_rst_n (the register file's synchronous reset acts at the
+  //     third cfg_clk edge, six core_clk cycles at most, then the bridge register);
+  //   - copy pause may be held (a paused sequencer picks no candidate);
+  //   - a host write that may exclude or unmark the candidate is in the block: a write accepted and not yet
+  //     forwarded, and the two cycles after its forward, whose page (or the new page of a break of its map not yet
+  //     remapped) is a copy's destination and whose line is the line in flight or one of the next three lines of
+  //     that copy not yet done (a host write in E3 or E4 to the candidate's line keeps it from issuing, and a
+  //     write's mark between the pick and the check makes the candidate's copier not ready; either costs the
+  //     candidate's two cycles);
+  //   - the core is in reset, and until the first transfer after it (no transfer to count from).
+  // A line waits, in the model, when a copier's copy is active and not possibly finished by accepted writes, the
+  // copier has no line outstanding and none in the port register, its last copy_done was driven at least three
+  // edges before (registered at the port, then clearing the line's outstanding state), and a line of its copy is
+  // neither done, issued, written by the host nor named by an accepted write. A copier that the model has not yet
+  // seen issue is not counted, which only makes the checks apply less often.
+  bit          ivl_on = 1'b0;
+  // N and pause held on the core side: exact values, and the range while they may be changing
+  int          ivl_n = 0;
+  bit          ivl_pause = 1'b0;
+  int          ivl_n_lo = 0;
+  bit          ivl_pause_maybe = 1'b0;
+  int          ivl_n_next = 0;
+  bit          ivl_pause_next = 1'b0;
+  bit          ivl_ctl_busy = 1'b0;
+  bit          ivl_commit_pending = 1'b0;
+  longint      ivl_unsure_until = -1;
+  bit          ivl_bvalid_prev = 1'b0;
+  // CONTROL as the register file holds it
+  int          ivl_cfg_n = 0;
+  bit          ivl_cfg_pause = 1'b0;
+  // requests
+  longint      ivl_t_prev = -1;
+  longint      ivl_rise = -1;
+  longint      ivl_rise_log[$];
+  bit          ivl_aligned = 1'b0;
+  bit          ivl_wait_issue = 1'b0;
+  int          ivl_issue_n_lo = 0;
+  bit          ivl_valid_prev = 1'b0;
+  bit          ivl_transfer_prev = 1'b0;
+  int          ivl_n_lo_prev = 0;
+  bit          ivl_pause_sure_prev = 1'b0;
+  longint      ivl_run_start = -1;
+  longint      ivl_clear_from = 0;
+  longint      ivl_touch_until = -1;
+  longint      ivl_done_cycle[COPIERS];
+  // tallies
+  int          ivl_transfers = 0;
+  int          ivl_exact = 0;
+  int          ivl_bounded = 0;
+  int          ivl_exempt = 0;
+  // the figure: transfers in the 1,000 cycles from a transfer
+  bit          ivl_count_arm = 1'b0;
+  longint      ivl_count_from = -1;
+  int          ivl_count = 0;
+  bit          ivl_count_done = 1'b0;
+
+  function automatic void ivl_reset_requests();
+    ivl_t_prev = -1;
+    ivl_rise = -1;
+    ivl_aligned = 1'b0;
+    ivl_wait_issue = 1'b0;
+    ivl_run_start = -1;
+    for (int id = 0; id < COPIERS; id++) begin
+      ivl_done_cycle[id] = -100;
+    end
+  endfunction
+
+  function automatic bit ivl_copy_page(int unsigned page);
+    if (copy_destination_active(page)) begin
+      return 1'b1;
+    end
+    // a break's new page: its copy may have started before the remap opens it in the model
+    return model.from_break.exists(page) && model.get_state(page) == PAGE_USED && !model.copy_exists.exists(page);
+  endfunction
+
+  // The line in flight (or the first line) and the next three lines not yet done of the copy into a page
+  function automatic bit [63:0] ivl_next_lines(int unsigned page);
+    bit [63:0] done;
+    bit [63:0] lines;
+    int start;
+    int found;
+    done = '0;
+    if (model.copy_exists.exists(page) && model.copy_exists[page]) begin
+      done = model.copy_done_lines[page];
+    end
+    if (model.host_written.exists(page)) begin
+      done |= model.host_written[page];
+    end
+    start = 0;
+    for (int id = 0; id < COPIERS; id++) begin
+      if (model.copier_destination[id] == page && copy_destination_active(page)) begin
+        start = model.copier_line[id];
+      end
+    end
+    lines = '0;
+    lines[start] = 1'b1;
+    found = 0;
+    for (int i = 0; i < LINES && found < 3; i++) begin
+      int line;
+      line = (start + i) % LINES;
+      if (!done[line]) begin
+        lines[line] = 1'b1;
+        found++;
+      end
+    end
+    return lines;
+  endfunction
+
+  function automatic bit ivl_write_hits(int unsigned page, int line);
+    bit [63:0] lines;
+    if (!ivl_copy_page(page)) begin
+      return 1'b0;
+    end
+    lines = ivl_next_lines(page);
+    return lines[line];
+  endfunction
+
+  // A write in the block that may exclude or unmark a copier's candidate
+  function automatic bit ivl_touches(host_record_t record);
+    if (!record.write) begin
+      return 1'b0;
+    end
+    if (ivl_write_hits(record.page, record.line)) begin
+      return 1'b1;
+    end
+    foreach (model.owner[page]) begin
+      if (model.owner[page] == record.map && ivl_write_hits(page, record.line)) begin
+        return 1'b1;
+      end
+    end
+    if (model.map_page.exists(record.map) && model.map_page[record.map] != record.page
+        && ivl_write_hits(model.map_page[record.map], record.line)) begin
+      return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // Lines of a page named by writes accepted and not yet forwarded (marked in the block, not yet in the model)
+  function automatic bit [63:0] ivl_pending_lines(int unsigned page);
+    bit [63:0] lines;
+    lines = '0;
+    foreach (model.host_accepted[i]) begin
+      if (model.host_accepted[i].write) begin
+        if (model.host_accepted[i].page == page
+            || (model.owner.exists(page) && model.owner[page] == model.host_accepted[i].map)) begin
+          lines[model.host_accepted[i].line] = 1'b1;
+        end
+      end
+    end
+    return lines;
+  endfunction
+
+  // A line waiting, in the model, on a copier that can issue it in this cycle
+  function automatic bit ivl_line_waiting();
+    for (int id = 0; id < COPIERS; id++) begin
+      int unsigned page;
+      bit [63:0] left;
+      if (model.copier_busy[id] || cycle - ivl_done_cycle[id] < 3) begin
+        continue;
+      end
+      if (copy_req_valid === 1'b1 && copy_req_id == id) begin
+        continue;
+      end
+      page = model.copier_destination[id];
+      if (!copy_destination_active(page) || model.copy_may_be_finished(page)) begin
+        continue;
+      end
+      left = ~(model.copy_done_lines[page] | model.copy_issued_lines[page]);
+      if (model.host_written.exists(page)) begin
+        left &= ~model.host_written[page];
+      end
+      left &= ~ivl_pending_lines(page);
+      if (left != '0) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic void interval_step();
+    bit unsure;
+    int n_lo;
+    bit pause_maybe;
+    bit exempt;
+    bit rise;
+    bit transfer;
+    bit waiting;
+    bit steady;
+    longint g;
+    longint a;
+
+    // a CONTROL write's response: the register file applied it at the edge where bvalid rose
+    if (ivl_ctl_busy && s_axi_bvalid === 1'b1 && !ivl_bvalid_prev && s_axi_awaddr == REG_CONTROL) begin
+      ivl_ctl_busy = 1'b0;
+      ivl_unsure_until = cycle + 1;
+      ivl_commit_pending = 1'b1;
+    end
+    ivl_bvalid_prev = s_axi_bvalid === 1'b1;
+    if (ivl_commit_pending && !ivl_ctl_busy && cycle > ivl_unsure_until) begin
+      ivl_n = ivl_n_next;
+      ivl_pause = ivl_pause_next;
+      ivl_commit_pending = 1'b0;
+    end
+    unsure = ivl_ctl_busy || ivl_commit_pending;
+    n_lo = unsure ? ivl_n_lo : ivl_n;
+    pause_maybe = unsure ? ivl_pause_maybe : ivl_pause;
+
+    // copy completions driven at the previous edge
+    if (copy_done_valid) begin
+      ivl_done_cycle[copy_done_id] = cycle - 1;
+    end
+
+    // host writes in the block that may exclude or unmark a candidate
+    foreach (model.host_accepted[i]) begin
+      if (ivl_touches(model.host_accepted[i])) begin
+        ivl_touch_until = cycle + 2;
+      end
+    end
+    exempt = unsure || pause_maybe || cycle <= ivl_touch_until || core_in_reset;
+
+    if ($isunknown(copy_req_valid) && !core_in_reset) begin
+      fail("copy_req_valid unknown outside core reset");
+    end
+    rise = copy_req_valid === 1'b1 && (!ivl_valid_prev || ivl_transfer_prev);
+    transfer = copy_req_valid === 1'b1 && copy_req_ready;
+
+    // checks on the issue decision of the previous cycle
+    if (rise) begin
+      if (ivl_pause_sure_prev) begin
+        fail($sformatf("copy request issued in cycle %0d with copy pause held on the core side", cycle - 1));
+      end
+      if (ivl_t_prev >= 0 && ivl_wait_issue) begin
+        if (cycle - ivl_t_prev < 2 * ivl_n_lo_prev + 2) begin
+          fail($sformatf("copy request issued %0d cycles after the last copy_req transfer (cycle %0d) with N = %0d held on the core side: the issue waits 2N + 1 = %0d cycles",
+                         cycle - 1 - ivl_t_prev, ivl_t_prev, ivl_n_lo_prev, 2 * ivl_n_lo_prev + 1));
+        end
+        steady = (ivl_aligned || ivl_n_lo_prev > 0) && ivl_run_start >= 0 && ivl_run_start <= ivl_t_prev &&
+                 ivl_clear_from <= ivl_t_prev;
+        if (steady) begin
+          ivl_exact++;
+        end else if (ivl_run_start >= 0 && ivl_clear_from <= cycle - 1) begin
+          ivl_bounded++;
+        end else begin
+          ivl_exempt++;
+        end
+      end
+      ivl_rise = cycle;
+      ivl_rise_log.push_back(cycle);
+      if (ivl_rise_log.size() > 256) begin
+        void'(ivl_rise_log.pop_front());
+      end
+      ivl_wait_issue = 1'b0;
+      ivl_issue_n_lo = ivl_n_lo_prev;
+    end else if (ivl_t_prev >= 0 && ivl_wait_issue && copy_req_valid !== 1'b1 && ivl_run_start >= 0
+                 && ivl_clear_from <= cycle - 1) begin
+      // no issue in cycle - 1 although a line waits and nothing is exempt
+      g = ivl_t_prev + 2 * ivl_n + 1;
+      steady = (ivl_aligned || ivl_n > 0) && ivl_run_start <= ivl_t_prev && ivl_clear_from <= ivl_t_prev;
+      a = ivl_run_start;
+      if (g - 1 > a) begin
+        a = g - 1;
+      end
+      if (ivl_clear_from > a) begin
+        a = ivl_clear_from;
+      end
+      if (steady && cycle >= g + 1) begin
+        fail($sformatf("steady state, N = %0d: the last copy_req transferred in cycle %0d, the cycle after its issue, and a line has waited since, but no request issued in cycle %0d (2N + 1 after it)",
+                       ivl_n, ivl_t_prev, g));
+        ivl_wait_issue = 1'b0;
+      end else if (cycle >= a + 3) begin
+        fail($sformatf("N = %0d: the last copy_req transferred in cycle %0d and a line has waited from cycle %0d with nothing exempt from cycle %0d, but no request issued by cycle %0d",
+                       ivl_n, ivl_t_prev, ivl_run_start, ivl_clear_from, a + 2));
+        ivl_wait_issue = 1'b0;
+      end
+    end
+    if (transfer) begin
+      if (ivl_t_prev >= 0 && cycle - ivl_t_prev < 2 * ivl_issue_n_lo + 2) begin
+        fail($sformatf("copy_req transfers in cycles %0d and %0d, %0d apart, with N = %0d held on the core side in the issue cycle: at least 2 x (N + 1) = %0d",
+                       ivl_t_prev, cycle, cycle - ivl_t_prev, ivl_issue_n_lo, 2 * ivl_issue_n_lo + 2));
+      end
+      ivl_aligned = ivl_rise == cycle;
+      ivl_t_prev = cycle;
+      ivl_wait_issue = 1'b1;
+      ivl_transfers++;
+      if (ivl_count_arm && ivl_count_from < 0) begin
+        ivl_count_from = cycle;
+      end
+      if (ivl_count_from >= 0 && !ivl_count_done && cycle < ivl_count_from + 1000) begin
+        ivl_count++;
+      end
+    end
+    if (ivl_count_from >= 0 && cycle >= ivl_count_from + 999) begin
+      ivl_count_done = 1'b1;
+    end
+
+    // state for the checks at the next edge
+    waiting = ivl_line_waiting();
+    if (!waiting) begin
+      ivl_run_start = -1;
+    end else if (ivl_run_start < 0) begin
+      ivl_run_start = cycle;
+    end
+    if (exempt || ivl_t_prev < 0) begin
+      ivl_clear_from = cycle + 1;
+    end
+    ivl_valid_prev = copy_req_valid === 1'b1;
+    ivl_transfer_prev = transfer;
+    ivl_n_lo_prev = n_lo;
+    ivl_pause_sure_prev = !unsure && ivl_pause;
+  endfunction
+
   // PORT PROCESS
   // Every port of the data path is sampled and driven here, in a fixed order, at each rising edge of core_clk.
   bit           drive_host_valid;
@@ -666,6 +1004,11 @@
       end
     end
 
+    // copy interval checker of the interval run: it reads the ports and the model before this edge's transfers
+    if (ivl_on) begin
+      interval_step();
+    end
+
     // FORWARD PORT
     // Outputs are judged only once the power-on reset has acted; the bench holds every ready low until then.
     if (power_on) begin
@@ -3571,6 +3914,324 @@
     check_counters("cancelled copy");
   endtask
 
+  // COPY INTERVAL RUN (release 1.2)
+  // CONTROL[7:4] read back under the write-strobe rule, then the sustained copy workload of the workload run with
+  // N = 0, 1, 3 (the figure) and 15; back-pressure and a copy port held off at N = 3; copy pause with N = 15;
+  // writes of N while the copiers wait out an interval; cfg_rst_n alone in an interval; core_rst_n alone in a copy;
+  // N = 0 again before the drain. The checker above judges every request throughout. The workload's breaks come
+  // every 40 x (N + 1) cycles, so that copies slowed by the interval do not pile up without bound.
+
+  // A CONTROL write (bit 0, the counters clear, kept low) whose effect the checker follows
+  task automatic ivl_control(logic [31:0] data);
+    int n_new;
+    bit pause_new;
+    while (ivl_ctl_busy || ivl_commit_pending) begin
+      wait_cycles(1);
+    end
+    n_new = write_strobe[0] ? int'(data[7:4]) : ivl_n;
+    pause_new = write_strobe[0] ? data[1] : ivl_pause;
+    ivl_n_lo = n_new < ivl_n ? n_new : ivl_n;
+    ivl_pause_maybe = pause_new | ivl_pause;
+    ivl_n_next = n_new;
+    ivl_pause_next = pause_new;
+    ivl_ctl_busy = 1'b1;
+    reg_write(REG_CONTROL, data);
+    if (write_strobe[0]) begin
+      ivl_cfg_n = n_new;
+      ivl_cfg_pause = pause_new;
+    end
+    while (ivl_ctl_busy || ivl_commit_pending) begin
+      wait_cycles(1);
+    end
+  endtask
+
+  task automatic ivl_expect_control(string what);
+    reg_expect(REG_CONTROL, 32'hFFFF_FFFF, {24'd0, 4'(ivl_cfg_n), 2'd0, ivl_cfg_pause, 1'b0}, what);
+  endtask
+
+  // Returns after the next copy_req transfer, in the middle of the cycle after it
+  task automatic ivl_wait_transfer(int limit, output longint transfer_cycle);
+    int start;
+    int waited;
+    start = ivl_transfers;
+    waited = 0;
+    while (ivl_transfers == start) begin
+      wait_cycles(1);
+      waited++;
+      if (waited > limit) begin
+        fail($sformatf("interval: no copy_req transfer within %0d cycles at N = %0d", limit, ivl_n));
+        finish_run();
+      end
+    end
+    transfer_cycle = ivl_t_prev;
+  endtask
+
+  // The first request after a cycle, for the directed cases
+  task automatic ivl_next_rise(longint after, int limit, output longint rise_cycle);
+    int waited;
+    waited = 0;
+    forever begin
+      foreach (ivl_rise_log[i]) begin
+        if (ivl_rise_log[i] > after) begin
+          rise_cycle = ivl_rise_log[i];
+          return;
+        end
+      end
+      wait_cycles(1);
+      waited++;
+      if (waited > limit) begin
+        fail($sformatf("interval: no copy request within %0d cycles of cycle %0d", limit, after));
+        finish_run();
+      end
+    end
+  endtask
+
+  task automatic ivl_set_interval(int n);
+    break_interval = 40 * (n + 1);
+    ivl_control({24'd0, 4'(n), 2'd0, ivl_cfg_pause, 1'b0});
+  endtask
+
+  // A phase of workload traffic; the checker must have judged requests in steady state
+  task automatic ivl_phase(string name, int cycles, int min_exact);
+    int transfers;
+    int exact;
+    int bounded;
+    int exempt;
+    transfers = ivl_transfers;
+    exact = ivl_exact;
+    bounded = ivl_bounded;
+    exempt = ivl_exempt;
+    wait_cycles(cycles);
+    $display("interval: %s, N = %0d, cycles %0d to %0d: %0d transfers, %0d issues in steady state, %0d bounded, %0d exempt",
+             name, ivl_n, cycle - cycles, cycle, ivl_transfers - transfers, ivl_exact - exact, ivl_bounded - bounded, ivl_exempt - exempt);
+    if (ivl_exact - exact < min_exact) begin
+      fail($sformatf("interval: %s judged only %0d issues in steady state, expected at least %0d", name, ivl_exact - exact, min_exact));
+    end
+  endtask
+
+  // Firmware's background pushes of released pages are held while a directed case times its own writes
+  task automatic ivl_hold_pushes();
+    pusher_enabled = 1'b0;
+    while (axi_lock) begin
+      wait_cycles(1);
+    end
+  endtask
+
+  // A write of CONTROL just after a transfer, so that it lands while the copiers wait out the interval
+  task automatic ivl_change_in_wait(int n_from, int n_to, output longint transfer_cycle, output longint rise_cycle);
+    longint settled;
+    ivl_set_interval(n_from);
+    ivl_hold_pushes();
+    ivl_wait_transfer(400, transfer_cycle);
+    ivl_wait_transfer(400, transfer_cycle);
+    ivl_control({24'd0, 4'(n_to), 2'd0, 2'd0});
+    pusher_enabled = 1'b1;
+    settled = ivl_unsure_until;
+    ivl_next_rise(transfer_cycle, 200, rise_cycle);
+    $display("interval: N %0d -> %0d written after the transfer in cycle %0d, N %0d held from cycle %0d at the latest, next request in cycle %0d",
+             n_from, n_to, transfer_cycle, n_to, settled + 1, rise_cycle);
+    if (settled + 1 >= transfer_cycle + 2 * n_from + 1) begin
+      fail($sformatf("interval: the write of N = %0d landed after the interval of N = %0d had ended (cycle %0d, transfer in cycle %0d)",
+                     n_to, n_from, settled + 1, transfer_cycle));
+    end
+    if (rise_cycle - transfer_cycle < 2 * n_to + 2) begin
+      fail($sformatf("interval: after N %0d -> %0d the next request issued %0d cycles after the last transfer",
+                     n_from, n_to, rise_cycle - 1 - transfer_cycle));
+    end
+  endtask
+
+  task automatic test_interval();
+    longint t;
+    longint r;
+    longint settled;
+
+    // CONTROL[7:4]: reset value, read-back, the write-strobe rule, other addresses
+    ivl_on = 1'b1;
+    ivl_reset_requests();
+    ivl_expect_control("CONTROL after power-on reset");
+    begin
+      logic [31:0] values[5];
+      values = '{32'h0000_00F0, 32'h0000_0052, 32'hFFFF_FFA0, 32'h0000_0030, 32'h0000_00FE};
+      foreach (values[i]) begin
+        ivl_control(values[i]);
+        ivl_expect_control($sformatf("CONTROL after a write of 0x%08h", values[i]));
+      end
+    end
+    write_strobe = 4'hE;
+    ivl_control(32'h0000_0050);
+    write_strobe = 4'hF;
+    ivl_expect_control("CONTROL after a write of 0x50 without strobe 0");
+    write_strobe = 4'h1;
+    ivl_control(32'h0000_0050);
+    write_strobe = 4'hF;
+    ivl_expect_control("CONTROL after a write of 0x50 with strobe 0 alone");
+    reg_write(REG_ERROR, 32'h0000_00F0);
+    reg_write(12'h03C, 32'h0000_00F0, 2'b10);
+    ivl_expect_control("CONTROL after writes of 0xF0 to ERROR and to an unmapped address");
+    ivl_control(32'h0);
+    ivl_expect_control("CONTROL after a write of 0");
+
+    // the sustained copy workload of the workload run, without its warming of the count lines (which serves the
+    // workload run's figures of the host and update ports, not the copy port), and with the free pages that its
+    // breaks need here (64; released pages are pushed back as in the workload run)
+    world_workload();
+    set_backpressure(0);
+    set_copy_delay(4, 12);
+    meta_delay_low = 4;
+    meta_delay_high = 8;
+    ack_delay_low = 2;
+    ack_delay_high = 10;
+    push_pages(64);
+    write_percent = 25;
+    break_interval = 40;
+    last_break_clone = cycle;
+    destination_waits_forbidden = 1'b1;
+    generate_mode = 2;
+
+    // N = 0, 1, 3 and 15
+    ivl_phase("N = 0", 600, 20);
+    ivl_set_interval(1);
+    ivl_phase("N = 1", 500, 50);
+    ivl_set_interval(3);
+    ivl_phase("N = 3 settling", 100, 0);
+    ivl_count_arm = 1'b1;
+    ivl_phase("N = 3", 1100, 60);
+    if (!ivl_count_done) begin
+      fail("interval: the 1,000 cycles of the N = 3 figure did not end");
+    end
+    report_figure("copy_lines_interval_3_per_1000_cycles", ivl_count);
+    if (ivl_count > 125 || ivl_count < 120) begin
+      fail($sformatf("interval: %0d copy_req transfers in the 1,000 cycles from a transfer at N = 3, expected 120 to 125", ivl_count));
+    end
+
+    // back-pressure on the copy port, then the port held off across an interval
+    backpressure[PORT_COPY] = 40;
+    ivl_phase("N = 3, copy port ready 60%", 400, 5);
+    backpressure[PORT_COPY] = 0;
+    ivl_wait_transfer(400, t);
+    hold_low[PORT_COPY] = 1'b1;
+    wait_cycles(60);
+    hold_low[PORT_COPY] = 1'b0;
+    ivl_wait_transfer(400, t);
+    ivl_next_rise(t, 200, r);
+    $display("interval: copy port held off 60 cycles at N = 3: request taken in cycle %0d, next in cycle %0d", t, r);
+    ivl_phase("N = 3 after the port was held off", 150, 5);
+
+    // N = 15, then copy pause with the interval: a pause longer than the interval (the count keeps running and
+    // stays at its end, so the first line issues at the first candidate), then a short one inside an interval
+    ivl_set_interval(15);
+    ivl_phase("N = 15", 500, 4);
+    ivl_control(32'h0000_00F2);
+    settled = ivl_unsure_until;
+    wait_cycles(100);
+    if (ivl_t_prev > settled) begin
+      fail($sformatf("interval: copy_req transferred in cycle %0d under copy pause (held from cycle %0d)", ivl_t_prev, settled + 1));
+    end
+    ivl_control(32'h0000_00F0);
+    settled = ivl_unsure_until;
+    ivl_next_rise(settled - 20, 200, r);
+    $display("interval: pause of N = 15 cleared, held from cycle %0d at the latest, first request in cycle %0d", settled + 1, r);
+    if (r > settled + 4) begin
+      fail($sformatf("interval: after a pause longer than the interval the first request came in cycle %0d, pause cleared from cycle %0d",
+                     r, settled + 1));
+    end
+    ivl_phase("N = 15 after a pause", 150, 1);
+    ivl_hold_pushes();
+    ivl_wait_transfer(400, t);
+    ivl_control(32'h0000_00F2);
+    ivl_control(32'h0000_00F0);
+    pusher_enabled = 1'b1;
+    settled = ivl_unsure_until;
+    ivl_next_rise(t, 200, r);
+    $display("interval: pause inside an interval of N = 15: transfer in cycle %0d, pause cleared from cycle %0d, next request in cycle %0d",
+             t, settled + 1, r);
+    if (settled + 1 >= t + 31) begin
+      fail("interval: the short pause did not end inside the interval");
+    end
+    if (r != t + 32 && r != t + 33) begin
+      fail($sformatf("interval: after a pause inside the interval the next request came %0d cycles after the transfer, expected 32 or 33", r - t));
+    end
+
+    // writes of N while the copiers wait out an interval
+    ivl_change_in_wait(15, 0, t, r);
+    if (r >= t + 32) fail("interval: writing N = 0 did not end the wait");
+    ivl_phase("N = 0 after 15", 100, 10);
+    ivl_change_in_wait(15, 3, t, r);
+    if (r >= t + 32) fail("interval: writing N = 3 after 2 x 3 + 1 cycles did not end the wait");
+    ivl_phase("N = 3 after 15", 150, 5);
+    ivl_change_in_wait(15, 10, t, r);
+    if (r != t + 22 && r != t + 23) fail($sformatf("interval: after N 15 -> 10 in a wait the next request came %0d cycles after the transfer, expected 22 or 23", r - t));
+    ivl_change_in_wait(9, 15, t, r);
+    if (r != t + 32 && r != t + 33) fail($sformatf("interval: after N 9 -> 15 in a wait the next request came %0d cycles after the transfer, expected 32 or 33", r - t));
+    ivl_phase("N = 15 after 9", 300, 3);
+
+    // cfg_rst_n alone in an interval of N = 15: N returns to 0 and the waiting line issues at once
+    ivl_hold_pushes();
+    ivl_wait_transfer(400, t);
+    wait_cycles(4);
+    assert_cfg_reset();
+    ivl_n_lo = 0;
+    ivl_pause_maybe = ivl_pause;
+    ivl_n_next = 0;
+    ivl_pause_next = 1'b0;
+    ivl_unsure_until = cycle + 10;
+    ivl_commit_pending = 1'b1;
+    ivl_cfg_n = 0;
+    ivl_cfg_pause = 1'b0;
+    settled = ivl_unsure_until;
+    repeat (2 * RESET_CYCLES) @(negedge core_clk);
+    release_cfg_reset();
+    ivl_next_rise(t, 200, r);
+    $display("interval: cfg_rst_n asserted in the interval after the transfer in cycle %0d, N = 0 from cycle %0d at the latest, next request in cycle %0d",
+             t, settled + 1, r);
+    if (r >= t + 32 || r > settled + 4) begin
+      fail($sformatf("interval: after cfg_rst_n the waiting line issued in cycle %0d: N = 0 held from cycle %0d, the interval ends in cycle %0d",
+                     r - 1, settled + 1, t + 31));
+    end
+    wait_cycles(20);
+    ivl_expect_control("CONTROL after cfg_rst_n");
+    pusher_enabled = 1'b1;
+    ivl_phase("N = 0 after cfg_rst_n", 200, 20);
+
+    // core_rst_n alone in a copy: CONTROL keeps N, copies restart, spaced by N
+    ivl_set_interval(3);
+    ivl_phase("N = 3 before core_rst_n", 200, 5);
+    ivl_hold_pushes();
+    generate_mode = 0;
+    ivl_wait_transfer(400, t);
+    if (model.active_copies() == 0) begin
+      fail("interval: no copy active at the core reset");
+    end
+    assert_core_reset();
+    ivl_reset_requests();
+    repeat (RESET_CYCLES) @(negedge core_clk);
+    core_reset_world();
+    ivl_reset_requests();
+    break_targets.delete();
+    release_core_reset();
+    pusher_enabled = 1'b1;
+    wait_ready(SWEEP_CYCLES + 600);
+    ivl_expect_control("CONTROL after core_rst_n");
+    world_workload();
+    push_pages(32);
+    break_interval = 40;
+    last_break_clone = cycle;
+    generate_mode = 2;
+    ivl_phase("N = 3 after core_rst_n, breaks every 40 cycles", 300, 0);
+    break_interval = 160;
+    ivl_phase("N = 3 after core_rst_n", 600, 30);
+
+    // N = 0 for the drain
+    ivl_set_interval(0);
+    generate_mode = 0;
+    $display("interval: drain from cycle %0d", cycle);
+    drain(30000);
+    destination_waits_forbidden = 1'b0;
+    check_counters("interval");
+    $display("interval: %0d copy_req transfers, %0d issues judged in steady state, %0d against the bound, %0d exempt",
+             ivl_transfers, ivl_exact, ivl_bounded, ivl_exempt);
+  endtask
+
   task automatic run_test();
     cycle_limit = 400000;
     if (test_name == "xcheck") begin
@@ -3597,6 +4258,13 @@
       "cancel_deadlock": test_cancel_deadlock();
       // The bench has twelve runs at most: the two directed runs share one, with a power-on reset between
       // them, so that the second starts on pages of a new epoch
+      "interval":   test_interval();
+      // Release 1.2's interval run shares one with the full-set run in the same way
+      "full_set+interval": begin
+        test_full_set_run();
+        power_on_reset();
+        test_interval();
+      end
       "reset_window+cancel_deadlock": begin
         test_cancel_deadlock();
         power_on_reset();
