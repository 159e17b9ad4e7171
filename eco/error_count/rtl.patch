--- a/rtl/mpe_cmd.v
+++ b/rtl/mpe_cmd.v
@@ -63,6 +63,7 @@
     localparam ADDR_OUT_OF_RANGE = 8'h13;
     localparam ADDR_SAMPLE_SEQ = 8'h14;
     localparam ADDR_FRAMING_ERRORS = 8'h15;
+    localparam ADDR_COMMAND_ERRORS = 8'h16;
 
     // parser state
     reg        in_packet;
@@ -88,6 +89,7 @@
     reg [15:0] event_drops;
     reg [31:0] out_of_range;
     reg [15:0] framing_errors;
+    reg [7:0]  command_errors;
 
     // word intake
     wire is_write = opcode == OP_WRITE;
@@ -115,7 +117,7 @@
     // response could no longer leave before the reset.
     wire execute = pending & ~pkt_block & ~clear_busy & ~resp_capture & ~resp_valid & ~(is_swap & fit_busy);
 
-    wire readable = address <= ADDR_LINE_LO | (address >= ADDR_STATUS & address <= ADDR_FRAMING_ERRORS);
+    wire readable = address <= ADDR_LINE_LO | (address >= ADDR_STATUS & address <= ADDR_COMMAND_ERRORS);
     wire writable = readable & address != ADDR_SAMPLE_SEQ;
     wire error = is_read ? ~readable : is_write ? ~writable : opcode > OP_TEMPLATE;
 
@@ -291,6 +293,15 @@
             framing_errors <= framing_errors + 16'd1;
     end
 
+    always @(posedge clk) begin
+        if (rst)
+            command_errors <= 8'd0;
+        else if (register_write & address == ADDR_COMMAND_ERRORS)
+            command_errors <= 8'd0;
+        else if (resp_capture & error & ~&command_errors)
+            command_errors <= command_errors + 8'd1;
+    end
+
     // register read, one cycle after execution
     reg [47:0] read_value;
 
@@ -312,6 +323,7 @@
             ADDR_OUT_OF_RANGE: read_value[31:0] = out_of_range;
             ADDR_SAMPLE_SEQ: read_value[31:0] = sample_seq;
             ADDR_FRAMING_ERRORS: read_value[15:0] = framing_errors;
+            ADDR_COMMAND_ERRORS: read_value[7:0] = command_errors;
             default: read_value = 48'd0;
         endcase
     end
