Release 1.2 RTL: MBIST start rule and FORCED_COUNT
--- a/rtl/wcj_age_scan.sv
+++ b/rtl/wcj_age_scan.sv
@@ -27,8 +27,7 @@
   output logic offer_valid,
   input  logic offer_ready,
   output extent_t offer,
-  output logic offer_force,
-  output logic forced
+  output logic offer_force
 );
 
   typedef enum logic [2:0] {
@@ -285,13 +284,4 @@
   assign offer = offer_q;
   assign offer_force = offer_force_q;
 
-  // Count forced offers taken by the window
-  always_ff @(posedge clk) begin
-    if (rst) begin
-      forced <= 1'b0;
-    end else begin
-      forced <= offer_valid_q && offer_ready && offer_force_q;
-    end
-  end
-
 endmodule
--- a/rtl/wcj_host_rx.sv
+++ b/rtl/wcj_host_rx.sv
@@ -52,7 +52,9 @@
 
   output logic commit_write,
   output logic [1:0] commit_banks,
-  output logic commit_fresh
+  output logic commit_fresh,
+
+  output logic quiet
 );
 
   // Buffer the command stream
@@ -239,6 +241,9 @@
   assign beat_ready = !stall;
   assign fire = beat_valid && !stall;
 
+  // Report a parser with no beat waiting, no packet partly received and nothing in dispatch
+  assign quiet = !beat_valid && !in_payload && !dispatch_valid;
+
   // Report a write that waits for log space, and the commit for the latency check
   assign log_wait = ending && end_write && !alloc_ok;
   assign commit_write = ending && end_write;
--- a/rtl/wcj_host_tx.sv
+++ b/rtl/wcj_host_tx.sv
@@ -45,7 +45,9 @@
 
   output logic sent_valid,
   output logic [3:0] sent_opcode,
-  output logic [3:0] sent_status
+  output logic [3:0] sent_status,
+
+  output logic quiet
 );
 
   localparam int ENTRIES = 32;
@@ -279,6 +281,9 @@
     end
   end
 
+  // Report no response queued, streaming or waiting at the port, and no CFG_WR still settling
+  assign quiet = !queue_valid && !streaming && !rsp_valid && !cfg_pending;
+
   wcj_skid #(
     .WIDTH(BEAT_W + 1)
   ) u_skid (
--- a/rtl/wcj_top.sv
+++ b/rtl/wcj_top.sv
@@ -176,6 +176,7 @@
   logic commit_write;
   logic [1:0] commit_banks;
   logic commit_fresh;
+  logic rx_quiet;
 
   wcj_host_rx u_host_rx (
     .clk(clk),
@@ -219,7 +220,8 @@
     .dispatch_end(dispatch_end),
     .commit_write(commit_write),
     .commit_banks(commit_banks),
-    .commit_fresh(commit_fresh)
+    .commit_fresh(commit_fresh),
+    .quiet(rx_quiet)
   );
 
   assign host_cmd_ready = rx_cmd_ready && cmd_gate;
@@ -469,6 +471,7 @@
 
   // Send responses
   logic rsp_valid;
+  logic tx_quiet;
 
   wcj_host_tx u_host_tx (
     .clk(clk),
@@ -507,7 +510,8 @@
     .rsp_last(host_rsp_last),
     .sent_valid(sent_valid),
     .sent_opcode(sent_opcode),
-    .sent_status(sent_status)
+    .sent_status(sent_status),
+    .quiet(tx_quiet)
   );
 
   assign host_rsp_valid = rsp_valid && port_gate;
@@ -577,8 +581,7 @@
     .offer_valid(offer_valid),
     .offer_ready(offer_ready),
     .offer(offer),
-    .offer_force(offer_force),
-    .forced(forced)
+    .offer_force(offer_force)
   );
 
   wcj_window #(
@@ -599,7 +602,8 @@
     .member_valid(member_valid),
     .member_ready(member_ready),
     .member(member),
-    .empty(window_empty)
+    .empty(window_empty),
+    .forced_new(forced)
   );
 
   wcj_gather u_gather (
@@ -682,7 +686,7 @@
     .tms(tms),
     .tdi(tdi),
     .tdo(tdo),
-    .start_allowed(!enable && idle && ports_open),
+    .start_allowed(!enable && idle && ports_open && rx_quiet && tx_quiet),
     .bist(bist),
     .bist_fail({gather_bist_fail, assembly_bist_fail, bank_bist_fail[1], bank_bist_fail[0], stage_bist_fail}),
     .clear_request(clear_request),
--- a/rtl/wcj_window.sv
+++ b/rtl/wcj_window.sv
@@ -25,7 +25,8 @@
   input  logic member_ready,
   output member_t member,
 
-  output logic empty
+  output logic empty,
+  output logic forced_new
 );
 
   localparam int RUN_MAX = 32;
@@ -254,6 +255,12 @@
   // Insert, removal and run marking for this cycle
   assign insert_go = (state == INSERT_SHIFT) && pending_live && !pending_dup && !pending_held;
   assign dup_mark = (state == INSERT_SHIFT) && pending_live && pending_dup && pending_force;
+
+  // Count a forced offer once it gives the window a new forced entry. A
+  // re-offer of an entry that is already forced, gathered or dead is not a
+  // new forced destage.
+  assign forced_new = (insert_go && pending_force) || (dup_mark && |(dup & ~forced));
+
   assign new_live = !named(pending.loc, change_q_valid, change_q);
   assign remove_go = (state == IDLE) ? |dead : member_take;
   assign remove_source = (state == EMIT) ? in_run : dead;
