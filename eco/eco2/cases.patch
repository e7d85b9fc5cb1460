diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -31,6 +31,7 @@
 UNMAPPED = 0x020
 BUSY_BIT = 1
 FROZEN_BIT = 4
+SAT_SHIFT = 8
 
 MEMORY_RANGES = ((200, 900), (-400, 400), (-250, 250), (-150, 150))
 
@@ -162,6 +163,7 @@
         super().__init__(taps)
         self.sweep_blocks = set()
         self.busy_cycles = []
+        self.flag_cycles = []
         self.kept = {}
 
     def start_block(self):
@@ -178,6 +180,7 @@
 
     def sample(self, valid_mask, samples):
         self.busy_cycles.append(self.busy())
+        self.flag_cycles.append(self.saturated)
         return super().sample(valid_mask, samples)
 
 
@@ -257,13 +260,16 @@
             if operation.address == model.ADDRESS_STATUS and not operation.write:
                 operation.mask &= self.status_mask(canceller, min(result.cycle, begin), complete)
 
-    # STATUS does not wait, so BUSY is compared only where it cannot change
-    # during the transfer, and FROZEN only away from an update sweep
+    # STATUS does not wait, so BUSY and each SAT bit are compared only where
+    # they cannot change during the transfer, and FROZEN only away from an
+    # update sweep
     @staticmethod
     def status_mask(canceller, first, last):
         mask = WORD_MASK
         if len(set(canceller.busy_cycles[first:last + 1])) > 1:
             mask &= ~BUSY_BIT
+        for flags in canceller.flag_cycles[first:last + 1]:
+            mask &= ~((flags ^ canceller.flag_cycles[first]) << SAT_SHIFT)
         for block in range(first // BLOCK_CYCLES, last // BLOCK_CYCLES + 1):
             if block in canceller.sweep_blocks and first < block * BLOCK_CYCLES + COMMIT_CYCLE + 2:
                 mask &= ~FROZEN_BIT
@@ -430,7 +436,7 @@
 
 
 def saturate(taps):
-    case = Case("saturate", taps, 14, 1004)
+    case = Case("saturate", taps, 16, 1004)
 
     # rails loaded into tiles 0 and 1
     writes = []
@@ -448,7 +454,16 @@
     # one period at shift 0 rails every tile both ways
     case.write(after + 1, 16, model.ADDRESS_CONFIG, config(0, 0))
     case.write(after + 2, 16, model.ADDRESS_CTRL, ADAPT)
-    case.write(after + 4, 16, model.ADDRESS_CTRL, 0)
+
+    # flags read during the sweep, then cleared in two parts, the second with a load
+    case.read(after + 4, 112, model.ADDRESS_STATUS)
+    case.write(after + 4, 160, model.ADDRESS_CTRL, 0)
+    case.read(after + 8, 16, model.ADDRESS_STATUS)
+    case.write(after + 8, 64, model.ADDRESS_CMD, 0x0000_3C00)
+    case.read(after + 8, 112, model.ADDRESS_STATUS)
+    case.write(after + 8, 160, model.ADDRESS_CMD, 0xFFFF_C301)
+    case.read(after + 9, 16, model.ADDRESS_STATUS)
+    case.read(after + 9, 200, model.ADDRESS_STATUS)
     block = after + 5
     reads = [coef_address(channel, channel % PHASES, 1 + channel % taps) for channel in range(2, CHANNELS)]
     for channel in (2, 5):
@@ -465,6 +480,10 @@
     require(-2048 in updated and 2047 in updated, "saturate: the update should reach both rails")
     require(outputs_reach(case, 8191) and outputs_reach(case, -8192), "saturate: outputs should reach both rails")
     require(canceller.snap_count == 1, "saturate: exactly one update expected")
+    flags = [case.result_at(after + 8, cycle).data >> SAT_SHIFT for cycle in (16, 112)]
+    require(flags == [0xFF, 0xC3], f"saturate: flags {flags} before and after the first clear")
+    loaded = [case.result_at(after + 9, cycle).data for cycle in (16, 200)]
+    require(loaded == [BUSY_BIT, 0], f"saturate: STATUS {loaded} during and after the load")
     return case
 
 
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -327,7 +327,7 @@
                   Operation(170, True, address, 77)]
     _, results = run_schedule(canceller, 2 * BLOCK_CYCLES, operations)
     assert [result.cycle for result in results[:3]] == [10, 64, 64]
-    assert results[0].data == 0x4D45_0001 | taps << 8
+    assert results[0].data == 0x4D45_0002 | taps << 8
     assert results[1].okay is False
     assert results[4].okay is False
     assert results[6].okay is True
@@ -370,7 +370,7 @@
     assert canceller.access(False, model.COEF_BASE + 4) == (True, 0xFFFF_F800)
     assert canceller.access(True, model.COEF_BASE + 4, 0x0000_0800)[0]
     assert canceller.access(False, model.COEF_BASE + 4) == (True, 0xFFFF_F800)
-    assert canceller.access(False, model.ADDRESS_ID) == (True, 0x4D45_0201)
+    assert canceller.access(False, model.ADDRESS_ID) == (True, 0x4D45_0202)
     assert canceller.access(True, model.ADDRESS_CONFIG, 0xFFFF_FFFF)[0]
     assert canceller.access(False, model.ADDRESS_CONFIG) == (True, 0xFF1F)
     for address in (0x01C, 0x020, 0x3FC, 0x600, 0x7FC, 0xC00, 0xFFC, 0x002, 0x01A, 0x1000):
@@ -406,7 +406,7 @@
     assert canceller.access(True, coefficient, 0xFFFF_FC01) == (True, 0)
     assert canceller.access(False, coefficient) == (True, 0xFFFF_FC01)
     assert canceller.master[7][3][3] == -1023
-    assert canceller.access(False, model.ADDRESS_ID) == (True, 0x4D45_0401)
+    assert canceller.access(False, model.ADDRESS_ID) == (True, 0x4D45_0402)
 
 
 @pytest.mark.parametrize("taps", (2, 3))
@@ -417,7 +417,7 @@
         assert canceller.access(False, address) == (False, 0)
     assert canceller.access(False, model.SNAP_BASE + 8 * (16 * 7 + 4 * 3 + 3)) == (True, 1234)
     assert canceller.access(False, model.COEF_BASE + 4 * (16 * 7 + 4 * 3 + 3)) == (False, 0)
-    assert canceller.access(False, model.ADDRESS_ID) == (True, 0x4D45_0001 | taps << 8)
+    assert canceller.access(False, model.ADDRESS_ID) == (True, 0x4D45_0002 | taps << 8)
 
 
 @pytest.mark.parametrize("taps", model.TAPS_ACCEPTED)
@@ -450,7 +450,9 @@
     assert all(result.okay for result in results)
     assert [results[number].data for number in (1, 2, 4, 7)] == [0, 256 * 50 * 50, 256 * 50 * 50, 256 * 20 * 20]
     assert results[4].cycle == 3 * BLOCK_CYCLES + 192
-    assert results[5].data == 0b110 and results[8].data == 0b010
+
+    # at shift 0 the first update drives channel 2 into the rail
+    assert results[5].data == 0x400 | 0b110 and results[8].data == 0x400 | 0b010
     assert canceller.snap_count == 2
 
 
@@ -555,6 +557,116 @@
             assert held.master[channel] == free.master[channel]
 
 
+# saturation flags
+
+def test_only_a_sum_outside_the_range_saturates():
+    assert not model.update_saturates(2040, 7, 0)
+    assert model.update_saturates(2040, 8, 0)
+    assert model.update_saturates(2047, 1, 0)
+    assert not model.update_saturates(2047, -1, 0)
+    assert not model.update_saturates(-2040, -8, 0)
+    assert model.update_saturates(-2040, -9, 0)
+    assert model.update_saturates(-2048, -1, 0)
+    assert not model.update_saturates(-2048, 1, 0)
+    assert not model.update_saturates(2047, 0, 0)
+
+    # the rounded step decides, not the accumulator: 19 >> 2 rounds to 5
+    assert model.update_saturates(2043, 19, 2)
+    assert not model.update_saturates(2043, 17, 2)
+
+
+class FixedSums(Canceller):
+    """Every period sums to the same correlations, so that a test can place a step."""
+
+    def __init__(self, taps, sums):
+        super().__init__(taps)
+        self.sums = sums
+
+    def accumulate(self, overwrite):
+        for channel in range(CHANNELS):
+            for phase in range(PHASES):
+                self.correlation_bank[channel][phase] = [self.sums.get((channel, phase, j), 0) for j in range(self.taps)]
+
+
+def coef(channel, phase, tap):
+    return model.COEF_BASE + 4 * (16 * channel + 4 * phase + tap)
+
+
+# steps of 8 at shift 0 in one-block periods from boundary 1: channel 0 lands
+# on both rails exactly, 2 steps inward from both, 3 and 7 step outward from a
+# rail at the sweep's last word, and 1, 4, 5 and 6 cross a rail
+RAIL_STEPS = {(0, 0, 0): (2039, 8), (0, 0, 1): (-2040, -8), (1, 2, 1): (2040, 8), (2, 0, 0): (2047, -8),
+              (2, 0, 1): (-2048, 8), (3, 3, 3): (2047, 8), (4, 0, 0): (-2041, -8), (5, 3, 3): (2047, 8),
+              (6, 1, 2): (-2048, -8), (7, 3, 3): (-2048, -8)}
+
+
+def rail_canceller():
+    return FixedSums(TAPS, {key: step for key, (_, step) in RAIL_STEPS.items()})
+
+
+def rail_writes(start):
+    return [Operation(start + 4 * number, True, coef(*key), value & model.WORD_MASK)
+            for number, (key, (value, _)) in enumerate(RAIL_STEPS.items())]
+
+
+def test_sweep_sets_flags_word_by_word():
+    canceller = rail_canceller()
+    sweep = 2 * BLOCK_CYCLES
+    operations = rail_writes(10) + [Operation(100, True, model.ADDRESS_CTRL, 1)]
+    lines = (100, 101, 125, 126, 131, 132, 139, 163, 164, 192)
+    operations += [Operation(sweep + line, False, model.ADDRESS_STATUS) for line in lines]
+    _, results = run_schedule(canceller, 3 * BLOCK_CYCLES, operations)
+    reads = results[-len(lines):]
+    assert all(result.okay for result in results)
+    assert [result.cycle - sweep for result in reads] == list(lines)
+
+    # channel c's word w sets the flag from block cycle 101 + w
+    assert [result.data >> 8 for result in reads] == [0x00, 0x10, 0x10, 0x12, 0x12, 0x32, 0x72, 0x72, 0xFA, 0xFA]
+    assert canceller.master[0][0] == [2047, -2048, 0, 0]
+    assert canceller.master[2][0] == [2039, -2040, 0, 0]
+    assert canceller.master[1][2][1] == canceller.master[3][3][3] == 2047
+    assert canceller.master[4][0][0] == canceller.master[7][3][3] == -2048
+
+
+def test_held_channels_and_loads_never_set_a_flag():
+    canceller = rail_canceller()
+    operations = rail_writes(10) + [Operation(80, True, model.ADDRESS_HOLD, 0xFF),
+                                    Operation(100, True, model.ADDRESS_CTRL, 1),
+                                    Operation(2 * BLOCK_CYCLES + 16, True, model.ADDRESS_CTRL, 0),
+                                    Operation(2 * BLOCK_CYCLES + 200, True, coef(2, 0, 1), 0x800),
+                                    Operation(2 * BLOCK_CYCLES + 210, True, model.ADDRESS_CMD, 1),
+                                    Operation(4 * BLOCK_CYCLES + 16, False, model.ADDRESS_STATUS)]
+    _, results = run_schedule(canceller, 5 * BLOCK_CYCLES, operations)
+    assert all(result.okay for result in results)
+    assert canceller.snap_count == 1 and canceller.tiles[2].coefficients[0][1] == -2048
+    assert results[-1].data == 0
+
+
+def test_cmd_clears_the_flags_of_its_set_bits():
+    canceller = rail_canceller()
+    done = 3 * BLOCK_CYCLES
+    operations = rail_writes(10) + [Operation(100, True, model.ADDRESS_CTRL, 1),
+                                    Operation(BLOCK_CYCLES + 16, True, model.ADDRESS_CONFIG, 0x20 << 8),
+                                    Operation(done, False, model.ADDRESS_STATUS),
+                                    Operation(done + 10, True, model.ADDRESS_CMD, 0x0000_0200),
+                                    Operation(done + 20, False, model.ADDRESS_STATUS),
+                                    Operation(done + 30, True, model.ADDRESS_CMD, 0x0000_1001),
+                                    Operation(done + 40, False, model.ADDRESS_STATUS),
+                                    Operation(done + 50, True, model.ADDRESS_CMD, 0xFFFF_D0FE),
+                                    Operation(done + 60, False, model.ADDRESS_STATUS),
+                                    Operation(done + 70, True, model.ADDRESS_CTRL, 0),
+                                    Operation(done + 80, True, model.ADDRESS_CMD, 0x0000_2101),
+                                    Operation(done + 90, False, model.ADDRESS_STATUS)]
+    _, results = run_schedule(canceller, 4 * BLOCK_CYCLES, operations)
+    status = [result.data >> 8 for result, operation in zip(results, operations) if operation.address == model.ADDRESS_STATUS]
+    refused = [operation.data for result, operation in zip(results, operations) if not result.okay]
+
+    # a LOAD refused while ADAPT is set clears nothing, one with bit 0 clear is taken
+    assert refused == [0x0000_1001]
+    assert status == [0xFA, 0xF8, 0xF8, 0x28, 0x08]
+    assert canceller.load_accepted
+
+
 # case file layout
 
 def test_record_layouts():
