--- a/model/mpe_model.py
+++ b/model/mpe_model.py
@@ -13,7 +13,7 @@
 
 # register map: address -> (name, width, writable)
 REGISTERS = {
-    0x00: ("CTRL", 2, True),
+    0x00: ("CTRL", 3, True),
     0x01: ("BASELINE", 12, True),
     0x02: ("PULSE_HI", 13, True),
     0x03: ("PULSE_LO", 13, True),
@@ -379,18 +379,20 @@
         s = data - self.reg("BASELINE")
         ctrl = self.reg("CTRL")
 
-        # pulse detector
+        # pulse detector, with the count of valid samples held after the first
         if self.pulse is None:
             if s >= signed(self.reg("PULSE_HI"), 13):
-                self.pulse = [position, position, s]
+                self.pulse = [position, position, s, 0]
         elif s < signed(self.reg("PULSE_LO"), 13):
-            if ctrl & 2:
-                first, last, peak = self.pulse
+            first, last, peak, held = self.pulse
+            spike = held == 0 and ctrl & 4
+            if ctrl & 2 and not spike:
                 self.emit_event(first, last, peak)
             self.pulse = None
         else:
             self.pulse[1] = position
             self.pulse[2] = max(self.pulse[2], s)
+            self.pulse[3] += 1
 
         # bin
         difference = signed(position, 48) - signed(self.reg("ORIGIN"), 48)
