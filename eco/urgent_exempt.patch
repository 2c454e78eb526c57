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
