--- a/rtl/mpe_cmd.v
+++ b/rtl/mpe_cmd.v
@@ -84,6 +84,7 @@
 
     // status and counters
     reg [4:0]  status_flags;
+    reg        command_error;
     reg [15:0] visit_drops;
     reg [15:0] event_drops;
     reg [31:0] out_of_range;
@@ -254,6 +255,14 @@
             status_flags <= (status_flags & ~status_clear) | status_set;
     end
 
+    always @(posedge clk) begin
+        if (rst)
+            command_error <= 1'b0;
+        else
+            command_error <= (command_error & ~(register_write & address == ADDR_STATUS & write_value[7]))
+                | (resp_capture & error);
+    end
+
     // saturating counters, a count in the clearing cycle is kept
     always @(posedge clk) begin
         if (rst)
@@ -306,7 +315,7 @@
             ADDR_SCALE_SHIFT: read_value[4:0] = cfg_scale_shift;
             ADDR_LINE_HI: read_value[14:0] = cfg_line_hi;
             ADDR_LINE_LO: read_value[14:0] = cfg_line_lo;
-            ADDR_STATUS: read_value[6:0] = {cfg_bank, fit_busy, status_flags};
+            ADDR_STATUS: read_value[7:0] = {command_error, cfg_bank, fit_busy, status_flags};
             ADDR_VISIT_DROPS: read_value[15:0] = visit_drops;
             ADDR_EVENT_DROPS: read_value[15:0] = event_drops;
             ADDR_OUT_OF_RANGE: read_value[31:0] = out_of_range;
