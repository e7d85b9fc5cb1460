--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -28,6 +28,7 @@
 ADAPT = 1
 FREEZE = 2
 LOAD = 1
+UNMAPPED = 0x020
 BUSY_BIT = 1
 FROZEN_BIT = 4
 
@@ -161,12 +162,20 @@
         super().__init__(taps)
         self.sweep_blocks = set()
         self.busy_cycles = []
+        self.kept = {}
 
     def start_block(self):
         super().start_block()
         if self.sweep:
             self.sweep_blocks.add(self.block)
 
+    def commit(self):
+        before = [[list(row) for row in tile] for tile in self.master]
+        super().commit()
+        if self.sweep:
+            after = [[list(row) for row in tile] for tile in self.master]
+            self.kept[self.block] = {channel for channel in range(CHANNELS) if before[channel] == after[channel]}
+
     def sample(self, valid_mask, samples):
         self.busy_cycles.append(self.busy())
         return super().sample(valid_mask, samples)
@@ -301,7 +310,7 @@
 
 
 def adapt(taps):
-    case = Case("adapt", taps, 18, 1002)
+    case = Case("adapt", taps, 20, 1002)
     case.write(0, FIRST_START, model.ADDRESS_CONFIG, config(7, 1))
     case.write(0, 88, model.ADDRESS_CTRL, ADAPT)
     case.read(1, 16, model.ADDRESS_STATUS)
@@ -320,6 +329,25 @@
     case.read(7, 16, coef_address(4, 2, 2))
     case.read(7, 64, model.ADDRESS_SNAP_COUNT)
 
+    # channels 2 and 5 held from the commit in block 5 to the one in block 14,
+    # so that the updates in blocks 8, 9, 10 and 14 leave them alone and the
+    # one in block 19 steps them
+    held = 1 << 2 | 1 << 5
+    case.write(5, 16, model.ADDRESS_HOLD, 0xFFFF_FF00 | held)
+    case.read(5, 64, model.ADDRESS_HOLD)
+    case.read(6, 160, coef_address(2, 0, 3))
+    case.read(7, 112, coef_address(5, 0, 1))
+    case.read(8, 64, coef_address(2, 0, 3))
+    case.read(10, 64, coef_address(5, 0, 1))
+    case.write(14, 64, model.ADDRESS_HOLD, 0)
+    case.read(15, 112, snap_address(5, 3, 1))
+    case.read(15, 160, snap_address(5, 3, 1, high=True))
+    case.read(16, 160, model.ADDRESS_HOLD)
+    case.read(18, 16, coef_address(2, 0, 3))
+    case.read(18, 64, coef_address(5, 0, 1))
+    case.read(19, 16, coef_address(2, 0, 3))
+    case.read(19, 64, coef_address(5, 0, 1))
+
     # N = 1, s = 9 from boundary 8, then N = 4, s = 6 from boundary 10
     case.read(8, 16, model.ADDRESS_SNAP_COUNT)
     case.write(9, 16, model.ADDRESS_CONFIG, config(6, 3))
@@ -349,13 +377,18 @@
 
     case.fill(kickback_sources(case.rng, taps), always_valid(case.cycles))
     canceller = case.simulate()
-    require(canceller.sweep_blocks == {3, 5, 8, 9, 10, 14}, f"adapt: sweeps in blocks {sorted(canceller.sweep_blocks)}")
+    require(canceller.sweep_blocks == {3, 5, 8, 9, 10, 14, 19}, f"adapt: sweeps in blocks {sorted(canceller.sweep_blocks)}")
     require(canceller.period is not None and canceller.period.index == 0, "adapt: a new period should run at the end")
+    for block in (5, 19):
+        require(canceller.kept[block] == set(), f"adapt: the update in block {block} should step every channel")
+    for block in (8, 9, 10, 14):
+        require(canceller.kept[block] == {2, 5}, f"adapt: the update in block {block} should hold channels 2 and 5")
+    require([case.result_at(block, cycle).data for block, cycle in ((5, 64), (16, 160))] == [held, 0], "adapt: HOLD reads")
     return case
 
 
 def gaps(taps):
-    case = Case("gaps", taps, 10, 1003)
+    case = Case("gaps", taps, 19, 1003)
     case.write(0, FIRST_START, model.ADDRESS_CONFIG, config(7, 1))
     case.write(0, 88, model.ADDRESS_CTRL, ADAPT)
     for block in range(2, 10):
@@ -368,12 +401,31 @@
             case.read(block, 64, power_address(taps, channel, 3))
         case.read(block, 112, snap_address(channel, 1, 0))
         case.read(block, 160, snap_address(channel, 1, 0, high=True))
+
+    # an eight-block period from boundary 9 with channel 3 held only in its
+    # block 3, then a one-block period that steps channel 3 again
+    case.write(7, 64, model.ADDRESS_CONFIG, config(8, 7))
+    case.write(10, 16, model.ADDRESS_CONFIG, config(8, 0))
+    case.read(11, 16, coef_address(3, 2, 1))
+    case.write(12, 16, model.ADDRESS_HOLD, 1 << 3)
+    case.read(12, 64, model.ADDRESS_HOLD)
+    case.write(12, 112, model.ADDRESS_HOLD, 0)
+    case.read(12, 160, model.ADDRESS_HOLD)
+    case.read(16, 16, coef_address(6, 1, 2))
+    case.read(17, 16, coef_address(3, 2, 1))
+    case.read(17, 64, coef_address(6, 1, 2))
+    case.read(18, 16, coef_address(3, 2, 1))
+    case.read(18, 64, snap_address(3, 2, 0))
+
     valid = gapped_valid(case.rng, case.cycles)
     case.fill(kickback_sources(case.rng, taps), valid)
     canceller = case.simulate()
     counts = [sum(mask >> channel & 1 for mask in valid) for channel in range(CHANNELS)]
     require(all(0 < count < case.cycles for count in counts), f"gaps: valid counts {counts}")
-    require(canceller.sweep_blocks == {3, 5, 7, 9}, f"gaps: sweeps in {sorted(canceller.sweep_blocks)}")
+    require(canceller.sweep_blocks == {3, 5, 7, 9, 17, 18}, f"gaps: sweeps in {sorted(canceller.sweep_blocks)}")
+    require(3 in canceller.kept[17], "gaps: the eight-block period's update should hold channel 3")
+    require(3 not in canceller.kept[18], "gaps: the next update should step channel 3")
+    require(6 not in canceller.kept[17], "gaps: the eight-block period's update should step channel 6")
     return case
 
 
@@ -476,9 +528,17 @@
         channel = number % CHANNELS
         address = coef_address(channel, (number // 2) % PHASES, 1 + number % taps)
         case.write(3 + number, cycle, address, case.rng.randint(-1500, 1500) & WORD_MASK)
+
+    # and a HOLD write beside it, 48 cycles later or, late in the window, earlier
+    holds = (0x01, 0x03, 0x06, 0x0C, 0x18, 0x30, 0x60, 0xC0, 0x81)
+    for number, (cycle, mask) in enumerate(zip(positions, holds)):
+        case.write(3 + number, cycle + 48 if cycle + 48 <= WINDOW_LAST else cycle - 48, model.ADDRESS_HOLD, mask)
     block = 3 + len(positions)
     case.write(block, 16, model.ADDRESS_CTRL, 0)
 
+    # every channel held over the load
+    case.write(block, 64, model.ADDRESS_HOLD, 0xFF)
+
     # a new set while adaptation is off, then the load
     writes = []
     for channel in range(CHANNELS):
@@ -490,8 +550,10 @@
     case.write(after, 16, model.ADDRESS_CMD, LOAD)
     case.read(after, 64, model.ADDRESS_STATUS)
     case.write(after + 1, 16, coef_address(6, 0, 1), 0x5A5)
+    case.write(after + 1, 64, model.ADDRESS_HOLD, 0)
     case.read(after + 2, 16, coef_address(6, 0, 1))
     case.read(after + 2, 64, model.ADDRESS_STATUS)
+    case.read(after + 2, 112, model.ADDRESS_HOLD)
 
     case.fill(kickback_sources(case.rng, taps), always_valid(case.cycles))
     canceller = case.simulate()
@@ -500,6 +562,16 @@
     require(not case.result_at(1, 16).okay, "load: a load while ADAPT is set must fail")
     waited = case.result_at(2, 16)
     require(not waited.okay and waited.cycle == 2 * BLOCK_CYCLES + COMMIT_CYCLE, "load: the refused load should wait")
+
+    # a period holds every channel that HOLD held at any of its edges
+    previous = 0
+    for number, mask in enumerate(holds):
+        held = {channel for channel in range(CHANNELS) if (previous | mask) >> channel & 1}
+        require(canceller.kept[4 + number] == held, f"load: the update in block {4 + number} should hold channels {sorted(held)}")
+        previous = mask
+    require(all(canceller.tiles[channel].coefficients == canceller.master[channel] for channel in range(CHANNELS) if channel != 6),
+            "load: the load should send every channel's master set")
+    require(case.result_at(after + 1, 64).cycle == (after + 1) * BLOCK_CYCLES + COMMIT_CYCLE, "load: HOLD should wait for the load")
     return case
 
 
@@ -564,7 +636,7 @@
     # register map errors, away from any update
     case.read(15, 16, model.ADDRESS_STATUS)
     case.write(15, 64, snap_address(1, 1, 1), 0x1234)
-    case.read(15, 112, 0x018)
+    case.read(15, 112, UNMAPPED)
     case.read(15, 160, coef_address(0, 0, 4) if taps < SLOTS else 0x3FC)
     case.write(16, 16, model.ADDRESS_ID, 0)
     case.read(16, 64, model.ADDRESS_CMD)
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -317,7 +317,7 @@
     canceller = Canceller(taps)
     address = model.COEF_BASE
     operations = [Operation(10, False, model.ADDRESS_ID),
-                  Operation(10, False, 0x018),
+                  Operation(10, False, 0x020),
                   Operation(10, False, address),
                   Operation(100, True, model.ADDRESS_CTRL, 1),
                   Operation(120, True, model.ADDRESS_CMD, 1),
@@ -327,7 +327,7 @@
                   Operation(170, True, address, 77)]
     _, results = run_schedule(canceller, 2 * BLOCK_CYCLES, operations)
     assert [result.cycle for result in results[:3]] == [10, 64, 64]
-    assert results[0].data == 0x4D45_0000 | taps << 8
+    assert results[0].data == 0x4D45_0001 | taps << 8
     assert results[1].okay is False
     assert results[4].okay is False
     assert results[6].okay is True
@@ -370,10 +370,10 @@
     assert canceller.access(False, model.COEF_BASE + 4) == (True, 0xFFFF_F800)
     assert canceller.access(True, model.COEF_BASE + 4, 0x0000_0800)[0]
     assert canceller.access(False, model.COEF_BASE + 4) == (True, 0xFFFF_F800)
-    assert canceller.access(False, model.ADDRESS_ID) == (True, 0x4D45_0200)
+    assert canceller.access(False, model.ADDRESS_ID) == (True, 0x4D45_0201)
     assert canceller.access(True, model.ADDRESS_CONFIG, 0xFFFF_FFFF)[0]
     assert canceller.access(False, model.ADDRESS_CONFIG) == (True, 0xFF1F)
-    for address in (0x018, 0x3FC, 0x600, 0x7FC, 0xC00, 0xFFC, 0x002, 0x1000):
+    for address in (0x01C, 0x020, 0x3FC, 0x600, 0x7FC, 0xC00, 0xFFC, 0x002, 0x01A, 0x1000):
         assert canceller.access(False, address) == (False, 0)
     for address in (model.ADDRESS_ID, model.ADDRESS_STATUS, model.ADDRESS_SNAP_COUNT):
         assert canceller.access(True, address, 0) == (False, 0)
@@ -406,7 +406,7 @@
     assert canceller.access(True, coefficient, 0xFFFF_FC01) == (True, 0)
     assert canceller.access(False, coefficient) == (True, 0xFFFF_FC01)
     assert canceller.master[7][3][3] == -1023
-    assert canceller.access(False, model.ADDRESS_ID) == (True, 0x4D45_0400)
+    assert canceller.access(False, model.ADDRESS_ID) == (True, 0x4D45_0401)
 
 
 @pytest.mark.parametrize("taps", (2, 3))
@@ -417,7 +417,7 @@
         assert canceller.access(False, address) == (False, 0)
     assert canceller.access(False, model.SNAP_BASE + 8 * (16 * 7 + 4 * 3 + 3)) == (True, 1234)
     assert canceller.access(False, model.COEF_BASE + 4 * (16 * 7 + 4 * 3 + 3)) == (False, 0)
-    assert canceller.access(False, model.ADDRESS_ID) == (True, 0x4D45_0000 | taps << 8)
+    assert canceller.access(False, model.ADDRESS_ID) == (True, 0x4D45_0001 | taps << 8)
 
 
 @pytest.mark.parametrize("taps", model.TAPS_ACCEPTED)
@@ -454,6 +454,107 @@
     assert canceller.snap_count == 2
 
 
+# channel hold
+
+def record_updates(canceller):
+    updates = {}
+    original = canceller.commit
+
+    def record():
+        before = [[list(row) for row in tile] for tile in canceller.master]
+        original()
+        if canceller.sweep:
+            updates[canceller.block] = {channel for channel in range(CHANNELS) if canceller.master[channel] != before[channel]}
+
+    canceller.commit = record
+    return updates
+
+
+def noisy_source(seed):
+    rng = random.Random(seed)
+
+    def source():
+        return (0xFF, [[rng.randrange(-1500, 1500) for _ in range(PHASES)] for _ in range(CHANNELS)])
+
+    return source
+
+
+def test_hold_register_reads_eight_bits():
+    canceller = Canceller(TAPS)
+    canceller.block = 1
+    assert canceller.access(False, model.ADDRESS_HOLD) == (True, 0)
+    assert canceller.access(True, model.ADDRESS_HOLD, 0xFFFF_FFFF) == (True, 0)
+    assert canceller.access(False, model.ADDRESS_HOLD) == (True, 0xFF)
+    assert canceller.access(True, model.ADDRESS_HOLD, 0x1234_5600) == (True, 0)
+    assert canceller.access(False, model.ADDRESS_HOLD) == (True, 0)
+    assert canceller.access(True, model.ADDRESS_HOLD, 0x0000_0124) == (True, 0)
+    assert canceller.access(False, model.ADDRESS_HOLD) == (True, 0x24)
+    assert canceller.access(False, model.ADDRESS_HOLD + 2) == (False, 0)
+
+
+def test_hold_set_and_cleared_within_a_period_skips_one_update():
+    canceller = Canceller(TAPS)
+    updates = record_updates(canceller)
+    operations = [Operation(40, True, model.ADDRESS_CONFIG, 3 << 8 | 12),
+                  Operation(100, True, model.ADDRESS_CTRL, 1),
+                  Operation(3 * BLOCK_CYCLES + 16, True, model.ADDRESS_HOLD, 0x08),
+                  Operation(3 * BLOCK_CYCLES + 112, True, model.ADDRESS_HOLD, 0),
+                  Operation(4 * BLOCK_CYCLES + 16, True, model.ADDRESS_CONFIG, 12)]
+    run_schedule(canceller, 7 * BLOCK_CYCLES, operations, noisy_source(40))
+
+    # the period of blocks 1 to 4 was held in its block 2 only
+    assert updates == {5: set(range(CHANNELS)) - {3}, 6: set(range(CHANNELS))}
+    assert canceller.snap_count == 2
+
+
+def test_hold_written_during_a_sweep_counts_for_the_new_period():
+    canceller = Canceller(TAPS)
+    updates = record_updates(canceller)
+    operations = [Operation(40, True, model.ADDRESS_CONFIG, 12),
+                  Operation(100, True, model.ADDRESS_CTRL, 1),
+                  Operation(2 * BLOCK_CYCLES + 16, True, model.ADDRESS_HOLD, 0x81),
+                  Operation(2 * BLOCK_CYCLES + 40, False, model.ADDRESS_HOLD),
+                  Operation(3 * BLOCK_CYCLES + 16, True, model.ADDRESS_HOLD, 0x01),
+                  Operation(4 * BLOCK_CYCLES + 200, True, model.ADDRESS_HOLD, 0)]
+    _, results = run_schedule(canceller, 7 * BLOCK_CYCLES, operations, noisy_source(41))
+    assert [result.cycle for result in results[2:4]] == [2 * BLOCK_CYCLES + 192] * 2
+    assert results[3].data == 0x81
+    every = set(range(CHANNELS))
+
+    # a clear written during the sweep of block 3 still leaves channel 7 held
+    # in the period that started at that boundary
+    assert updates == {2: every, 3: every - {0, 7}, 4: every - {0, 7}, 5: every - {0}, 6: every}
+
+
+def test_load_sends_held_channels():
+    canceller = Canceller(TAPS)
+    address = model.COEF_BASE + 4 * (16 * 5 + 4 * 2 + 1)
+    operations = [Operation(40, True, model.ADDRESS_HOLD, 0xFF),
+                  Operation(100, True, address, 0x7A5),
+                  Operation(150, True, model.ADDRESS_CMD, 1),
+                  Operation(170, True, model.ADDRESS_HOLD, 0)]
+    _, results = run_schedule(canceller, 2 * BLOCK_CYCLES, operations)
+    assert all(result.okay for result in results)
+    assert results[3].cycle == BLOCK_CYCLES + 192
+    assert canceller.tiles[5].coefficients[2][1] == 0x7A5
+
+
+def test_hold_leaves_accumulation_and_snapshot_alone():
+    held = Canceller(TAPS)
+    free = Canceller(TAPS)
+    operations = [Operation(40, True, model.ADDRESS_CTRL, 1), Operation(60, True, model.ADDRESS_HOLD, 0x5A)]
+    run_schedule(held, 3 * BLOCK_CYCLES, operations, noisy_source(42))
+    run_schedule(free, 3 * BLOCK_CYCLES, operations[:1], noisy_source(42))
+    assert held.snap_count == free.snap_count == 1
+    assert held.correlation_snapshot == free.correlation_snapshot
+    assert held.power_snapshot == free.power_snapshot
+    for channel in range(CHANNELS):
+        if 0x5A >> channel & 1:
+            assert held.master[channel] == [[0] * TAPS for _ in range(PHASES)]
+        else:
+            assert held.master[channel] == free.master[channel]
+
+
 # case file layout
 
 def test_record_layouts():
