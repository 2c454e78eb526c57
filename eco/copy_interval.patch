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
