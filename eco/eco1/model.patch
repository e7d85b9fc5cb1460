diff -ruN a/model/mec_model.py b/model/mec_model.py
--- a/model/mec_model.py
+++ b/model/mec_model.py
@@ -18,13 +18,14 @@
 COMMIT_CYCLE = 192
 ZERO_SWEEP_CYCLES = 64
 
-ID_VALUE = 0x4D45_0000
+ID_VALUE = 0x4D45_0001
 ADDRESS_ID = 0x000
 ADDRESS_CTRL = 0x004
 ADDRESS_CONFIG = 0x008
 ADDRESS_CMD = 0x00C
 ADDRESS_STATUS = 0x010
 ADDRESS_SNAP_COUNT = 0x014
+ADDRESS_HOLD = 0x018
 COEF_BASE = 0x400
 COEF_LIMIT = 0x600
 SNAP_BASE = 0x800
@@ -138,6 +139,7 @@
     index: int
     length: int
     shift: int
+    held: int
 
 
 @dataclass
@@ -172,6 +174,7 @@
         self.freeze = False
         self.shift = 0
         self.blocks = 0
+        self.hold = 0
         self.snap_count = 0
         self.frozen = False
         self.high_latch = 0
@@ -197,7 +200,7 @@
             self.period = None
             return
         if self.period is None:
-            self.period = Period(0, self.blocks + 1, self.shift)
+            self.period = Period(0, self.blocks + 1, self.shift, self.hold)
             return
         period = self.period
         self.accumulate(overwrite=period.index == 0)
@@ -206,8 +209,8 @@
             return
         if self.load:
             raise ValueError(f"block {self.block} would hold both a load and an update sweep")
-        self.sweep = (period.shift, self.freeze)
-        self.period = Period(0, self.blocks + 1, self.shift)
+        self.sweep = (period.shift, self.freeze, period.held)
+        self.period = Period(0, self.blocks + 1, self.shift, self.hold)
 
     def accumulate(self, overwrite):
         for channel, (correlation, power) in enumerate(self.partials):
@@ -223,8 +226,10 @@
 
     def commit(self):
         if self.sweep:
-            shift, freeze = self.sweep
+            shift, freeze, held = self.sweep
             for channel in range(CHANNELS):
+                if held >> channel & 1:
+                    continue
                 for phase in range(PHASES):
                     coefficients = self.master[channel][phase]
                     sums = self.correlation_bank[channel][phase]
@@ -322,6 +327,15 @@
         if address == ADDRESS_SNAP_COUNT:
             return error if write else (True, self.snap_count)
 
+        # a channel held in any cycle of a period is not stepped by its update
+        if address == ADDRESS_HOLD:
+            if write:
+                self.hold = data & 0xFF
+                if self.period:
+                    self.period.held |= self.hold
+                return (True, 0)
+            return (True, self.hold)
+
         if COEF_BASE <= address < COEF_LIMIT:
             index = (address - COEF_BASE) >> 2
             channel, phase, tap = index >> 4, (index >> 2) & 3, index & 3
