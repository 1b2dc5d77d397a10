--- a/rtl/top_cdc.sv
+++ b/rtl/top_cdc.sv
@@ -72,31 +72,51 @@
   // SNAPSHOT REQUEST
   logic snapshot_request;
   logic snapshot_wait;
+  logic snapshot_sent;
   logic clear_wait;
   logic clear_hold;
   logic snapshot_busy;
   logic snapshot_start;
+  logic snapshot_lost;
 
   assign snapshot_busy  = snapshot_request != snapshot_ack_fabric;
   assign snapshot_start = snapshot_wait && !snapshot_busy && live_fabric;
+  assign snapshot_lost  = snapshot_sent && !live_fabric;
 
+  // A fabric reset keeps a request that the live core has, so the core
+  // completes it once. Without the live flag the request takes the
+  // acknowledge, which the core clears in reset.
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
-      snapshot_request <= snapshot_ack_fabric;
-      snapshot_wait    <= 1'b0;
-      clear_wait       <= 1'b0;
-      clear_hold       <= 1'b0;
+      if (!live_fabric)
+        snapshot_request <= snapshot_ack_fabric;
+    end else if (snapshot_start) begin
+      snapshot_request <= !snapshot_request;
+    end
+  end
+
+  always_ff @(posedge hclk) begin
+    if (hresetn && snapshot_start)
+      clear_hold <= clear_wait;
+  end
+
+  // A request still unanswered when the live flag falls was lost in a
+  // core reset, and is sent again once the flag is back.
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      snapshot_wait <= 1'b0;
+      snapshot_sent <= 1'b0;
+      clear_wait    <= 1'b0;
     end else begin
-      if (snapshot_start) begin
-        snapshot_request <= !snapshot_request;
-        clear_hold       <= clear_wait;
-      end
-      snapshot_wait <= (snapshot_wait && !snapshot_start) || snapshot_write;
+      snapshot_wait <= (snapshot_wait && !snapshot_start) || snapshot_write || snapshot_lost;
+      snapshot_sent <= snapshot_start || (snapshot_sent && snapshot_busy && live_fabric);
       clear_wait    <= (clear_wait && !snapshot_start) || (snapshot_write && snapshot_clear);
     end
   end
 
-  assign snapshot_pending = snapshot_wait || snapshot_busy;
+  // Without the live flag the acknowledge may be cleared, so the toggles
+  // say nothing then and the sent flag stands in for them.
+  assign snapshot_pending = snapshot_wait || (live_fabric ? snapshot_busy : snapshot_sent);
 
   // CORE SIDE
 
@@ -154,14 +174,26 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      snapshot     <= 1'b0;
-      error_clear  <= 1'b0;
-      snapshot_ack <= 1'b0;
+      snapshot    <= 1'b0;
+      error_clear <= 1'b0;
     end else begin
       snapshot    <= snapshot_go;
       error_clear <= snapshot_go && clear_hold;
-      if (snapshot)
-        snapshot_ack <= !snapshot_ack;
+    end
+  end
+
+  // The acknowledge holds in the first reset cycle, so the fabric side sees
+  // the live flag fall before the acknowledge changes. It is then cleared,
+  // and follows the request until the flag is set, so a core reset leaves
+  // the toggles equal whatever their parity.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      if (!core_live)
+        snapshot_ack <= 1'b0;
+    end else if (!core_live) begin
+      snapshot_ack <= snapshot_request_core;
+    end else if (snapshot) begin
+      snapshot_ack <= !snapshot_ack;
     end
   end
 
