diff -ruN a/model/mec_model.py b/model/mec_model.py
--- a/model/mec_model.py
+++ b/model/mec_model.py
@@ -18,7 +18,11 @@
 COMMIT_CYCLE = 192
 ZERO_SWEEP_CYCLES = 64
 
-ID_VALUE = 0x4D45_0001
+# the update sweep writes word w back in block cycle SATURATION_CYCLE + w - 1,
+# and a read sees its saturation flag one cycle later
+SATURATION_CYCLE = 101
+
+ID_VALUE = 0x4D45_0002
 ADDRESS_ID = 0x000
 ADDRESS_CTRL = 0x004
 ADDRESS_CONFIG = 0x008
@@ -88,6 +92,15 @@
     return saturate(coefficient + update_step(accumulator, shift), COEFFICIENT_BITS)
 
 
+def update_saturates(coefficient, accumulator, shift):
+    total = coefficient + update_step(accumulator, shift)
+    return saturate(total, COEFFICIENT_BITS) != total
+
+
+def sweep_word(channel, phase, tap):
+    return 16 * (channel % 4) + 4 * phase + tap
+
+
 def check_range(value, bits, what):
     if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
         raise OverflowError(f"{what} {value} exceeds {bits} bits")
@@ -177,6 +190,8 @@
         self.hold = 0
         self.snap_count = 0
         self.frozen = False
+        self.saturated = 0
+        self.saturating = {}
         self.high_latch = 0
         self.period = None
         self.block = -1
@@ -210,6 +225,7 @@
         if self.load:
             raise ValueError(f"block {self.block} would hold both a load and an update sweep")
         self.sweep = (period.shift, self.freeze, period.held)
+        self.saturating = self.sweep_saturation(period.shift, period.held)
         self.period = Period(0, self.blocks + 1, self.shift, self.hold)
 
     def accumulate(self, overwrite):
@@ -224,6 +240,21 @@
                 self.power_bank[channel][phase] = previous + power[phase]
                 check_range(self.power_bank[channel][phase], ACCUMULATOR_BITS, "accumulator")
 
+    # block cycle from which each channel's flag reads 1, for the channels
+    # that the sweep saturates; COEF writes wait for the commit, so the
+    # master set is already the one that the sweep steps
+    def sweep_saturation(self, shift, held):
+        cycles = {}
+        for channel in range(CHANNELS):
+            if held >> channel & 1:
+                continue
+            for phase in range(PHASES):
+                for j in range(self.taps):
+                    if update_saturates(self.master[channel][phase][j], self.correlation_bank[channel][phase][j], shift):
+                        cycle = SATURATION_CYCLE + sweep_word(channel, phase, j)
+                        cycles[channel] = min(cycles.get(channel, cycle), cycle)
+        return cycles
+
     def commit(self):
         if self.sweep:
             shift, freeze, held = self.sweep
@@ -249,6 +280,10 @@
     def begin_cycle(self):
         if self.block < 0 or self.cycle == BLOCK_CYCLES:
             self.start_block()
+        for channel, cycle in list(self.saturating.items()):
+            if self.cycle >= cycle:
+                self.saturated |= 1 << channel
+                del self.saturating[channel]
         if self.cycle == COMMIT_CYCLE:
             self.commit()
 
@@ -317,12 +352,13 @@
                 if self.adapt:
                     return error
                 self.load_accepted = True
+            self.saturated &= ~(data >> 8) & 0xFF
             return (True, 0)
 
         if address == ADDRESS_STATUS:
             if write:
                 return error
-            return (True, int(self.busy()) | int(self.period is not None) << 1 | int(self.frozen) << 2)
+            return (True, int(self.busy()) | int(self.period is not None) << 1 | int(self.frozen) << 2 | self.saturated << 8)
 
         if address == ADDRESS_SNAP_COUNT:
             return error if write else (True, self.snap_count)
