--- a/rtl/mpe_res.v
+++ b/rtl/mpe_res.v
@@ -36,6 +36,7 @@
     wire [120:0] event_entry [0:3];
     reg          packet_open;
     reg  [1:0]   packet_source;
+    reg          events_lost;
 
     // event queue
     wire event_full = event_count[2];
@@ -77,7 +78,7 @@
 
     wire [120:0] event_head = event_entry[event_read];
     wire [63:0]  event_word0 = {1'b1, 3'd3, event_head[120:109], event_head[95:48]};
-    wire [63:0]  event_word1 = {3'd0, event_head[108:96], event_head[47:0]};
+    wire [63:0]  event_word1 = {2'd0, events_lost, event_head[108:96], event_head[47:0]};
 
     // arbitration, fit result first, then response, then event
     wire advance = queue_ready & ~pkt_rst;
@@ -136,6 +137,14 @@
         end
     end
 
+    // set by a dropped event, cleared as the next event's second word is loaded
+    always @(posedge clk) begin
+        if (pkt_rst)
+            events_lost <= 1'b0;
+        else
+            events_lost <= (events_lost & ~event_pop) | (event_valid & ~event_accept);
+    end
+
     // output register
     always @(posedge clk) begin
         if (pkt_rst)
