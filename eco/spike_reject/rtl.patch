--- a/rtl/fluorite_mpe.v
+++ b/rtl/fluorite_mpe.v
@@ -86,6 +86,7 @@
     // configuration
     wire        cfg_acc_en;
     wire        cfg_event_en;
+    wire        cfg_spike_reject;
     wire [11:0] cfg_baseline;
     wire [12:0] cfg_pulse_hi;
     wire [12:0] cfg_pulse_lo;
@@ -139,6 +140,7 @@
         .position_reload (position_reload),
         .cfg_acc_en      (cfg_acc_en),
         .cfg_event_en    (cfg_event_en),
+        .cfg_spike_reject(cfg_spike_reject),
         .cfg_baseline    (cfg_baseline),
         .cfg_pulse_hi    (cfg_pulse_hi),
         .cfg_pulse_lo    (cfg_pulse_lo),
@@ -412,6 +414,7 @@
         .st_event_drop   (st_event_drop),
         .cfg_acc_en      (cfg_acc_en),
         .cfg_event_en    (cfg_event_en),
+        .cfg_spike_reject(cfg_spike_reject),
         .cfg_baseline    (cfg_baseline),
         .cfg_pulse_hi    (cfg_pulse_hi),
         .cfg_pulse_lo    (cfg_pulse_lo),
--- a/rtl/mpe_cmd.v
+++ b/rtl/mpe_cmd.v
@@ -19,6 +19,7 @@
 
     output reg         cfg_acc_en,
     output reg         cfg_event_en,
+    output reg         cfg_spike_reject,
     output reg  [11:0] cfg_baseline,
     output reg  [12:0] cfg_pulse_hi,
     output reg  [12:0] cfg_pulse_lo,
@@ -190,6 +191,7 @@
         if (rst) begin
             cfg_acc_en <= 1'b0;
             cfg_event_en <= 1'b0;
+            cfg_spike_reject <= 1'b0;
             cfg_baseline <= 12'd0;
             cfg_pulse_hi <= 13'd0;
             cfg_pulse_lo <= 13'd0;
@@ -202,6 +204,7 @@
             if (address == ADDR_CTRL) begin
                 cfg_acc_en <= write_value[0];
                 cfg_event_en <= write_value[1];
+                cfg_spike_reject <= write_value[2];
             end
             if (address == ADDR_BASELINE)
                 cfg_baseline <= write_value[11:0];
@@ -297,7 +300,7 @@
     always @(*) begin
         read_value = 48'd0;
         case (address)
-            ADDR_CTRL: read_value[1:0] = {cfg_event_en, cfg_acc_en};
+            ADDR_CTRL: read_value[2:0] = {cfg_spike_reject, cfg_event_en, cfg_acc_en};
             ADDR_BASELINE: read_value[11:0] = cfg_baseline;
             ADDR_PULSE_HI: read_value[12:0] = cfg_pulse_hi;
             ADDR_PULSE_LO: read_value[12:0] = cfg_pulse_lo;
--- a/rtl/mpe_frontend.v
+++ b/rtl/mpe_frontend.v
@@ -7,6 +7,7 @@
     input  wire        position_reload,
     input  wire        cfg_acc_en,
     input  wire        cfg_event_en,
+    input  wire        cfg_spike_reject,
     input  wire [11:0] cfg_baseline,
     input  wire [12:0] cfg_pulse_hi,
     input  wire [12:0] cfg_pulse_lo,
@@ -36,6 +37,7 @@
 
     reg        pair_acc_en;
     reg        pair_event_en;
+    reg        pair_spike_reject;
     reg        pair_bank;
     reg        pair_excuse;
     reg [11:0] pair_data;
@@ -46,6 +48,7 @@
     reg        base_valid;
     reg        base_acc_en;
     reg        base_event_en;
+    reg        base_spike_reject;
     reg        base_bank;
     reg        base_excuse;
     reg [12:0] base_value;
@@ -54,11 +57,13 @@
     reg [12:0] base_pulse_lo;
 
     reg        sample_event_en;
+    reg        sample_spike_reject;
     reg [47:0] sample_position;
     reg        sample_above_hi;
     reg        sample_below_lo;
 
     reg        in_pulse;
+    reg        pulse_held;
 
     // adc port register
     always @(posedge clk) begin
@@ -91,6 +96,7 @@
         pair_data <= port_data;
         pair_position <= position;
         pair_event_en <= cfg_event_en;
+        pair_spike_reject <= cfg_spike_reject;
         pair_baseline <= cfg_baseline;
         pair_pulse_hi <= cfg_pulse_hi;
         pair_pulse_lo <= cfg_pulse_lo;
@@ -117,6 +123,7 @@
         base_value <= {1'b0, pair_data} - {1'b0, pair_baseline};
         base_position <= pair_position;
         base_event_en <= pair_event_en;
+        base_spike_reject <= pair_spike_reject;
         base_pulse_hi <= pair_pulse_hi;
         base_pulse_lo <= pair_pulse_lo;
     end
@@ -140,6 +147,7 @@
         sample_value <= base_value;
         sample_position <= base_position;
         sample_event_en <= base_event_en;
+        sample_spike_reject <= base_spike_reject;
         sample_above_hi <= $signed(base_value) >= $signed(base_pulse_hi);
         sample_below_lo <= $signed(base_value) < $signed(base_pulse_lo);
     end
@@ -149,16 +157,27 @@
     wire pulse_stop = sample_valid & in_pulse & sample_below_lo;
     wire pulse_hold = sample_valid & in_pulse & ~sample_below_lo;
 
+    // A pulse that held only its starting sample is a spike, and is not reported
+    // while spike rejection is on.
+    wire pulse_spike = sample_spike_reject & ~pulse_held;
+
     always @(posedge clk) begin
         if (rst) begin
             in_pulse <= 1'b0;
             event_valid <= 1'b0;
         end else begin
             in_pulse <= (in_pulse & ~pulse_stop) | pulse_start;
-            event_valid <= pulse_stop & sample_event_en;
+            event_valid <= pulse_stop & sample_event_en & ~pulse_spike;
         end
     end
 
+    always @(posedge clk) begin
+        if (pulse_start)
+            pulse_held <= 1'b0;
+        else if (pulse_hold)
+            pulse_held <= 1'b1;
+    end
+
     // The fields hold through the cycle of event_valid, because the sample
     // that ends a pulse cannot start the next one.
     always @(posedge clk) begin
