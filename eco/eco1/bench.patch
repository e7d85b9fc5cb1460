diff -ruN a/tb/mec_tb.sv b/tb/mec_tb.sv
--- a/tb/mec_tb.sv
+++ b/tb/mec_tb.sv
@@ -727,7 +727,7 @@
   endfunction
 
   task automatic load_case(string name);
-    string folder = {"tests/cases/", name, "/"};
+    string folder = {"build/mec_top_eco1/src/tests/cases/", name, "/"};
     int widths [4] = '{8, 98, 114, 28};
     string files [4] = '{"length.hex", "stim.hex", "expect.hex", "bus.hex"};
     int lines [4];
@@ -804,7 +804,9 @@
   // quiet channel's coefficients near their true values (reviews R1, D1, D2), load lands COEF
   // writes made during a sweep intact and commits a loaded set (R6, D3), snapshot reads zero
   // before the first update and keeps the latched high half across a sweep, with and without
-  // freeze (R2, R5, D5)
+  // freeze (R2, R5, D5). For HOLD, adapt holds two channels over four updates, gaps sets and
+  // clears a bit in one block of an eight-block period, and load writes HOLD in every part of
+  // the busy window and holds every channel over a load.
   task automatic run_case(string name);
     load_case(name);
     watchdog_ns = (case_lines + 6000) * clk_period;
@@ -918,9 +920,9 @@
 
   // regs: reset values with a zero snapshot before the first update (review R2), read and
   // write behaviour, decode errors, the bus protocol, waits while busy, loads (D3) and
-  // adaptation periods with freeze
+  // adaptation periods with freeze and held channels
   task automatic run_regs();
-    logic [11:0] unmapped [$] = '{12'h018, 12'h01C, 12'h100, 12'h3FC, 12'h600, 12'h7FC,
+    logic [11:0] unmapped [$] = '{12'h01C, 12'h020, 12'h100, 12'h3FC, 12'h600, 12'h7FC,
                                   12'hD00, 12'hDFC, 12'hE00, 12'hFFC};
     logic [11:0] misaligned [6] = '{12'h005, 12'h006, 12'h007, 12'h009, 12'h401, 12'h802};
     logic [2:0] sizes [7] = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};
@@ -930,6 +932,7 @@
     bus_status_t status1;
     int load_block;
     int snapshots;
+    int sweep_block;
     if (TAPS < 4) begin
       unmapped.push_back(coef_offset(0, 0, 4));
       unmapped.push_back(coef_offset(7, 3, 4));
@@ -950,7 +953,7 @@
 
     // reset values
     register_check(snap_offset(5, 2, 1, 1));
-    for (int k = 0; k < 6; k++)
+    for (int k = 0; k < 7; k++)
       register_check(12'(4 * k));
     check_all_coefficients();
     check_all_snapshots(8);
@@ -967,6 +970,12 @@
     register_check(CONFIG_OFFSET);
     register_write(CMD_OFFSET, 32'hFFFF_FFFE);
     register_check(CMD_OFFSET);
+    register_write(HOLD_OFFSET, 32'hFFFF_FFFF);
+    register_check(HOLD_OFFSET);
+    register_write(HOLD_OFFSET, 32'h5A5A_A5C3);
+    register_check(HOLD_OFFSET);
+    register_write(HOLD_OFFSET, 32'hFFFF_FF00);
+    register_check(HOLD_OFFSET);
     register_write(coef_offset(0, 0, 1), 32'h0000_0800);
     register_write(coef_offset(7, 3, 3), 32'hFFFF_F7FF);
     register_check(coef_offset(0, 0, 1));
@@ -1033,7 +1042,7 @@
       fail("two pipelined COEF writes did not both end OKAY");
     model.write(coef_offset(1, 1, 1), 32'h0000_0123, edge_at(bus_done_time));
     model.write(coef_offset(1, 1, 2), 32'h0000_0ABC, edge_at(bus_done_time));
-    bus_pair(1'b0, 12'h018, '0, 1'b0, ID_OFFSET, '0, status0, rdata0, status1, rdata1);
+    bus_pair(1'b0, 12'h020, '0, 1'b0, ID_OFFSET, '0, status0, rdata0, status1, rdata1);
     if (status0 != BUS_ERROR || status1 != BUS_OKAY || rdata1 != ID_VALUE)
       fail($sformatf("unmapped read then ID read, pipelined: %s, %s with 0x%08h", status_name(status0), status_name(status1), rdata1));
     register_check(coef_offset(1, 1, 1));
@@ -1059,6 +1068,16 @@
       fail("a COEF write while busy did not wait for the commit");
     register_check(coef_offset(2, 1, 3));
 
+    // load with channels held, and HOLD written while busy
+    register_write(HOLD_OFFSET, 32'h0000_00FF);
+    register_write(coef_offset(6, 2, 1), 32'h0000_0333);
+    register_write(CMD_OFFSET, 32'h0000_0001);
+    load_block = model.load_block;
+    register_write(HOLD_OFFSET, 32'h0000_0066);
+    if (bus_done_time < edge_time(model.commit_edge(load_block) - 8))
+      fail("a HOLD write while busy did not wait for the commit");
+    register_check(HOLD_OFFSET);
+
     // two-block periods, load refused
     register_write(CONFIG_OFFSET, {16'h0, 8'd1, 3'b0, 5'd9});
     register_write(CTRL_OFFSET, 32'h0000_0001);
@@ -1074,6 +1093,17 @@
     register_check(snap_offset(3, 2, 0, 0));
     register_check(snap_offset(6, 1, 3, 1));
 
+    // HOLD written during an update sweep
+    snapshots = model.sweeps;
+    bus_align();
+    while (model.sweeps == snapshots)
+      @(negedge hclk);
+    sweep_block = model.block_of(clk_edges + 1);
+    register_write(HOLD_OFFSET, 32'h0000_0081);
+    if (bus_done_time < edge_time(model.commit_edge(sweep_block) - 8))
+      fail("a HOLD write during an update sweep did not wait for the commit");
+    register_check(HOLD_OFFSET);
+
     // freeze over one update
     register_write(CTRL_OFFSET, 32'h0000_0003);
     snapshots = model.sweeps;
@@ -1288,6 +1318,52 @@
     end
   endtask
 
+  // a HOLD write cut by a fabric reset in one of its hclk cycles completes intact or not at
+  // all, and a compute reset that cuts another clears HOLD
+  task automatic hold_across_resets();
+    bus_status_t status;
+    logic [31:0] value;
+    realtime first_rise;
+    for (int cycle = seed % 2; cycle <= 13; cycle += 3) begin
+      logic [31:0] old_value = model.read(HOLD_OFFSET);
+      logic [31:0] new_value = (random32() & 32'hFFFF_FF00) | {24'h0, ~old_value[7:0]};
+      bus_status_t first_status;
+      move_hclk_phase();
+      wait_block_window(16, 200);
+      first_rise = next_hclk_rise;
+      fork
+        bus_transfer(1'b1, HOLD_OFFSET, new_value, 3'b010, first_status, value);
+        begin
+          wait_until_time(first_rise + (cycle - 1 + 0.1 + 0.8 * random_fraction()) * hclk_period);
+          fabric_reset(8);
+        end
+      join
+      bus_transfer(1'b0, HOLD_OFFSET, '0, 3'b010, status, value);
+      if (status != BUS_OKAY)
+        fail($sformatf("HOLD read after the fabric reset ended %s", status_name(status)));
+      else if (first_status == BUS_OKAY && value != {24'h0, new_value[7:0]})
+        fail($sformatf("HOLD write completed before the fabric reset, but HOLD reads 0x%08h, not 0x%08h", value, new_value[7:0]));
+      else if (value != old_value && value != {24'h0, new_value[7:0]})
+        fail($sformatf("HOLD write cut by the fabric reset in cycle %0d left 0x%08h, neither 0x%08h nor 0x%08h",
+                       cycle, value, old_value, new_value[7:0]));
+      model.write(HOLD_OFFSET, value, edge_at(bus_done_time));
+      register_check(HOLD_OFFSET);
+    end
+    register_write(HOLD_OFFSET, 32'h0000_005A);
+    move_hclk_phase();
+    wait_block_window(70, 200);
+    first_rise = next_hclk_rise;
+    fork
+      bus_transfer(1'b1, HOLD_OFFSET, 32'h0000_00A5, 3'b010, status, value);
+      begin
+        wait_until_time(first_rise + (random_range(0, 22) + 0.1 + 0.8 * random_fraction()) * clk_period);
+        compute_reset(8);
+      end
+    join
+    wait_compute_seen();
+    register_check(HOLD_OFFSET);
+  endtask
+
   // every access while the compute domain is held in reset ends with ERROR
   task automatic long_compute_reset();
     realtime last_done;
@@ -1383,6 +1459,7 @@
     logic [11:0] positive = '0;
     wait_compute_seen();
     register_write(CONFIG_OFFSET, {16'h0, 8'd1, 3'b0, 5'd10});
+    register_write(HOLD_OFFSET, 32'h0000_0024);
     register_write(CTRL_OFFSET, 32'h0000_0001);
     wait_snapshots(1);
     foreach (model.snapshot[tile, phase, sum]) begin
@@ -1418,6 +1495,7 @@
     register_check(SNAP_COUNT_OFFSET);
     register_check(STATUS_OFFSET);
     register_check(CTRL_OFFSET);
+    register_check(HOLD_OFFSET);
 
     register_write(CONFIG_OFFSET, {16'h0, 8'd0, 3'b0, 5'd22});
     register_write(CTRL_OFFSET, 32'h0000_0001);
@@ -1433,8 +1511,9 @@
 
   // resets: each reset alone in mid-traffic, in each cycle of a transfer and at its minimum
   // length, both together, first-cycle accesses (reviews R4, D4), ERROR while the compute
-  // domain is in reset, the history after a reset, a mid-period compute reset (R2), known
-  // outputs after reset (R3). Odd and even seeds take alternate steps of the sweeps.
+  // domain is in reset, the history after a reset, a mid-period compute reset (R2) with two
+  // channels held before it, HOLD across both resets, known outputs after reset (R3). Odd and
+  // even seeds take alternate steps of the sweeps.
   task automatic run_resets();
     power_up();
     set_traffic(50, 100, 4, 12);
@@ -1446,6 +1525,7 @@
     register_write(CMD_OFFSET, 32'h1);
     fabric_reset_sweep();
     fabric_reset_during_wait();
+    hold_across_resets();
     compute_reset_sweep();
     compute_reset_during_read();
     compute_reset_during_wait();
diff -ruN a/tb/mec_tb_pkg.sv b/tb/mec_tb_pkg.sv
--- a/tb/mec_tb_pkg.sv
+++ b/tb/mec_tb_pkg.sv
@@ -18,11 +18,12 @@
   localparam logic [11:0] CMD_OFFSET = 12'h00C;
   localparam logic [11:0] STATUS_OFFSET = 12'h010;
   localparam logic [11:0] SNAP_COUNT_OFFSET = 12'h014;
+  localparam logic [11:0] HOLD_OFFSET = 12'h018;
   localparam logic [11:0] COEF_OFFSET = 12'h400;
   localparam logic [11:0] SNAP_OFFSET = 12'h800;
   localparam logic [11:0] SNAPPOW_OFFSET = 12'hC00;
 
-  localparam logic [31:0] ID_VALUE = {16'h4D45, 8'(TAPS), 8'h00};
+  localparam logic [31:0] ID_VALUE = {16'h4D45, 8'(TAPS), 8'h01};
   localparam logic [31:0] CTRL_MASK = 32'h0000_0003;
   localparam logic [31:0] CONFIG_MASK = 32'h0000_FF1F;
 
@@ -45,6 +46,7 @@
     REGISTER_CMD,
     REGISTER_STATUS,
     REGISTER_SNAP_COUNT,
+    REGISTER_HOLD,
     REGISTER_COEF,
     REGISTER_SNAP,
     REGISTER_SNAPPOW
@@ -100,6 +102,7 @@
       CMD_OFFSET: return REGISTER_CMD;
       STATUS_OFFSET: return REGISTER_STATUS;
       SNAP_COUNT_OFFSET: return REGISTER_SNAP_COUNT;
+      HOLD_OFFSET: return REGISTER_HOLD;
       default: ;
     endcase
     if (address[1:0] != 2'b00)
@@ -169,6 +172,8 @@
     bit adapt;
     bit freeze;
     logic [31:0] config_word;
+    logic [7:0] hold;
+    logic [7:0] held;
     bit period_active;
     int period_index;
     int period_length;
@@ -201,6 +206,8 @@
       adapt = 1'b0;
       freeze = 1'b0;
       config_word = '0;
+      hold = '0;
+      held = '0;
       period_active = 1'b0;
       period_index = 0;
       period_length = 1;
@@ -294,11 +301,13 @@
       period_index = 0;
       period_length = int'(config_word[15:8]) + 1;
       period_shift = int'(config_word[4:0]);
+      held = hold;
     endfunction
 
     function void update(int block);
       foreach (master[c, p, j])
-        master[c][p][j] = int'(saturate(longint'(master[c][p][j]) + update_step(accumulator[c][p][j], period_shift), 12));
+        if (!held[c])
+          master[c][p][j] = int'(saturate(longint'(master[c][p][j]) + update_step(accumulator[c][p][j], period_shift), 12));
       if (!freeze) begin
         snapshot = accumulator;
         snap_count++;
@@ -337,6 +346,7 @@
         REGISTER_CONFIG: return config_word;
         REGISTER_STATUS: return {29'b0, frozen, period_active, 1'b0};
         REGISTER_SNAP_COUNT: return 32'(snap_count);
+        REGISTER_HOLD: return 32'(hold);
         REGISTER_COEF: begin
           index = int'(address - COEF_OFFSET) / 4;
           return 32'(master[index / 16][(index / 4) % 4][index % 4]);
@@ -366,6 +376,11 @@
           freeze = data[1];
         end
         REGISTER_CONFIG: config_word = data & CONFIG_MASK;
+        REGISTER_HOLD: begin
+          hold = data[7:0];
+          if (period_active)
+            held |= hold;
+        end
         REGISTER_CMD: if (data[0]) load_block = block_of(edge_number) + 1;
         REGISTER_COEF: begin
           index = int'(address - COEF_OFFSET) / 4;
diff -ruN a/tb/mec_tb_pkg.sv.orig b/tb/mec_tb_pkg.sv.orig
--- a/tb/mec_tb_pkg.sv.orig
+++ b/tb/mec_tb_pkg.sv.orig
@@ -0,0 +1,380 @@
+package mec_tb_pkg;
+
+  localparam int CHANNELS = 8;
+  localparam int PHASES = 4;
+  localparam int TAPS = 4;
+  localparam int SLOTS = 4;
+  localparam int SUMS = TAPS + 1;
+  localparam int POWER = TAPS;
+  localparam int BLOCK_CYCLES = 256;
+  localparam int LATENCY = 8;
+  localparam int START_DELAY = 5;
+  localparam int ZERO_SWEEP_CYCLES = 64;
+  localparam int COMMIT_CYCLE = 192;
+
+  localparam logic [11:0] ID_OFFSET = 12'h000;
+  localparam logic [11:0] CTRL_OFFSET = 12'h004;
+  localparam logic [11:0] CONFIG_OFFSET = 12'h008;
+  localparam logic [11:0] CMD_OFFSET = 12'h00C;
+  localparam logic [11:0] STATUS_OFFSET = 12'h010;
+  localparam logic [11:0] SNAP_COUNT_OFFSET = 12'h014;
+  localparam logic [11:0] COEF_OFFSET = 12'h400;
+  localparam logic [11:0] SNAP_OFFSET = 12'h800;
+  localparam logic [11:0] SNAPPOW_OFFSET = 12'hC00;
+
+  localparam logic [31:0] ID_VALUE = {16'h4D45, 8'(TAPS), 8'h00};
+  localparam logic [31:0] CTRL_MASK = 32'h0000_0003;
+  localparam logic [31:0] CONFIG_MASK = 32'h0000_FF1F;
+
+  localparam int STATUS_BUSY = 0;
+  localparam int STATUS_PERIOD = 1;
+  localparam int STATUS_FROZEN = 2;
+
+  typedef enum int {
+    BUS_OKAY,
+    BUS_ERROR,
+    BUS_CUT,
+    BUS_HUNG
+  } bus_status_t;
+
+  typedef enum int {
+    REGISTER_NONE,
+    REGISTER_ID,
+    REGISTER_CTRL,
+    REGISTER_CONFIG,
+    REGISTER_CMD,
+    REGISTER_STATUS,
+    REGISTER_SNAP_COUNT,
+    REGISTER_COEF,
+    REGISTER_SNAP,
+    REGISTER_SNAPPOW
+  } register_t;
+
+  // late synchronizer changes, drawn for the RTL's simulation model when the bench
+  // is built with MEC_SYNC_JITTER
+  bit sync_jitter = 1'b0;
+  logic [63:0] sync_state = 64'h2545_F491_4F6C_DD1D;
+  longint sync_changes = 0;
+  longint sync_late_changes = 0;
+
+  // outcomes that the bench plans for the changes at given times, in place of the draw
+  realtime sync_plan_time [$];
+  bit sync_plan_late [$];
+
+  function automatic bit sync_late();
+    bit late;
+    sync_changes++;
+    if (!sync_jitter)
+      return 1'b0;
+    sync_state ^= sync_state << 13;
+    sync_state ^= sync_state >> 7;
+    sync_state ^= sync_state << 17;
+    late = sync_state[40];
+    foreach (sync_plan_time[k])
+      if ($realtime > sync_plan_time[k] - 0.01 && $realtime < sync_plan_time[k] + 0.01)
+        late = sync_plan_late[k];
+    sync_late_changes += longint'(late);
+    return late;
+  endfunction
+
+  function automatic logic [11:0] coef_offset(int tile, int phase, int tap);
+    return COEF_OFFSET + 12'(4 * (16 * tile + 4 * phase + tap - 1));
+  endfunction
+
+  function automatic logic [11:0] snap_offset(int tile, int phase, int slot, int half);
+    return SNAP_OFFSET + 12'(8 * (16 * tile + 4 * phase + slot) + 4 * half);
+  endfunction
+
+  // at TAPS 2 and 3 the power is snapshot slot 3, at TAPS 4 it has a window of its own
+  function automatic logic [11:0] power_offset(int tile, int phase, int half);
+    if (TAPS == 4)
+      return SNAPPOW_OFFSET + 12'(8 * (4 * tile + phase) + 4 * half);
+    return snap_offset(tile, phase, 3, half);
+  endfunction
+
+  function automatic register_t decode(logic [11:0] address);
+    case (address)
+      ID_OFFSET: return REGISTER_ID;
+      CTRL_OFFSET: return REGISTER_CTRL;
+      CONFIG_OFFSET: return REGISTER_CONFIG;
+      CMD_OFFSET: return REGISTER_CMD;
+      STATUS_OFFSET: return REGISTER_STATUS;
+      SNAP_COUNT_OFFSET: return REGISTER_SNAP_COUNT;
+      default: ;
+    endcase
+    if (address[1:0] != 2'b00)
+      return REGISTER_NONE;
+    if (address >= 12'h400 && address <= 12'h5FC && int'(address[3:2]) < TAPS)
+      return REGISTER_COEF;
+    if (address >= 12'h800 && address <= 12'hBFC)
+      return REGISTER_SNAP;
+    if (TAPS == 4 && address >= 12'hC00 && address <= 12'hCFC)
+      return REGISTER_SNAPPOW;
+    return REGISTER_NONE;
+  endfunction
+
+  function automatic bit read_only(register_t kind);
+    return kind inside {REGISTER_ID, REGISTER_STATUS, REGISTER_SNAP_COUNT, REGISTER_SNAP, REGISTER_SNAPPOW};
+  endfunction
+
+  function automatic longint saturate(longint value, int bits);
+    longint high = (longint'(1) <<< (bits - 1)) - 1;
+    longint low = -(longint'(1) <<< (bits - 1));
+    if (value > high)
+      return high;
+    if (value < low)
+      return low;
+    return value;
+  endfunction
+
+  function automatic int sample_of(logic [383:0] data, int channel, int phase);
+    logic signed [11:0] value = data[48 * channel + 12 * phase +: 12];
+    return int'(value);
+  endfunction
+
+  // predecessors[0] is the sample just before x
+  function automatic int corrected(int x, int predecessors[TAPS], int coefficients[TAPS]);
+    longint accumulator = longint'(x) * 16384 + 2048;
+    for (int j = 0; j < TAPS; j++)
+      accumulator -= longint'(coefficients[j]) * longint'(predecessors[j]);
+    return int'(saturate(accumulator >>> 12, 14));
+  endfunction
+
+  function automatic int residual(int y);
+    return 2 * (y >>> 6) + 1;
+  endfunction
+
+  // integer division truncates toward zero, as the regressor must
+  function automatic int regressor(int x);
+    return x / 16;
+  endfunction
+
+  function automatic longint update_step(longint correlation, int shift);
+    if (shift == 0)
+      return correlation;
+    return (correlation + (longint'(1) <<< (shift - 1))) >>> shift;
+  endfunction
+
+  class mec_model;
+
+    longint start_edge;
+    int history [CHANNELS][TAPS];
+    int active [CHANNELS][PHASES][TAPS];
+    int pending [CHANNELS][PHASES][TAPS];
+    longint pending_edge;
+    int master [CHANNELS][PHASES][TAPS];
+    longint block_sum [CHANNELS][PHASES][SUMS];
+    longint accumulator [CHANNELS][PHASES][SUMS];
+    longint snapshot [CHANNELS][PHASES][SUMS];
+    bit adapt;
+    bit freeze;
+    logic [31:0] config_word;
+    bit period_active;
+    int period_index;
+    int period_length;
+    int period_shift;
+    int load_block;
+    int snap_count;
+    bit frozen;
+    logic [31:0] latched_high;
+    int sweeps;
+
+    function new();
+      reset(0);
+    endfunction
+
+    function void reset(longint start);
+      start_edge = start;
+      foreach (history[c, j])
+        history[c][j] = 0;
+      foreach (master[c, p, j]) begin
+        active[c][p][j] = 0;
+        pending[c][p][j] = 0;
+        master[c][p][j] = 0;
+      end
+      foreach (block_sum[c, p, s]) begin
+        block_sum[c][p][s] = 0;
+        accumulator[c][p][s] = 0;
+        snapshot[c][p][s] = 0;
+      end
+      pending_edge = -1;
+      adapt = 1'b0;
+      freeze = 1'b0;
+      config_word = '0;
+      period_active = 1'b0;
+      period_index = 0;
+      period_length = 1;
+      period_shift = 0;
+      load_block = -1;
+      snap_count = 0;
+      frozen = 1'b0;
+      latched_high = '0;
+      sweeps = 0;
+    endfunction
+
+    function int block_of(longint edge_number);
+      return int'((edge_number - start_edge) / BLOCK_CYCLES);
+    endfunction
+
+    function int cycle_of(longint edge_number);
+      return int'((edge_number - start_edge) % BLOCK_CYCLES);
+    endfunction
+
+    function longint commit_edge(int block);
+      return start_edge + longint'(block) * BLOCK_CYCLES + COMMIT_CYCLE;
+    endfunction
+
+    // output sampled LATENCY edges after the input edge
+    function void step(longint edge_number, logic [7:0] valid, logic [383:0] data,
+                       output logic [7:0] out_valid, output logic [447:0] out_data);
+      int block = block_of(edge_number);
+      if (cycle_of(edge_number) == 0 && block > 0)
+        boundary(block);
+      if (pending_edge >= 0 && edge_number >= pending_edge) begin
+        active = pending;
+        pending_edge = -1;
+      end
+      out_valid = '0;
+      out_data = '0;
+      for (int c = 0; c < CHANNELS; c++) begin
+        int stream [TAPS + PHASES];
+        if (!valid[c])
+          continue;
+        for (int j = 0; j < TAPS; j++)
+          stream[TAPS - 1 - j] = history[c][j];
+        for (int p = 0; p < PHASES; p++)
+          stream[TAPS + p] = sample_of(data, c, p);
+        for (int p = 0; p < PHASES; p++) begin
+          int predecessors [TAPS];
+          int y;
+          int r;
+          for (int j = 0; j < TAPS; j++)
+            predecessors[j] = stream[TAPS + p - 1 - j];
+          y = corrected(stream[TAPS + p], predecessors, active[c][p]);
+          out_data[56 * c + 14 * p +: 14] = 14'(y);
+          r = residual(y);
+          for (int j = 0; j < TAPS; j++)
+            block_sum[c][p][j] += longint'(r * regressor(predecessors[j]));
+          block_sum[c][p][POWER] += longint'(regressor(stream[TAPS + p]) ** 2);
+        end
+        for (int j = 0; j < TAPS; j++)
+          history[c][j] = stream[TAPS + PHASES - 1 - j];
+        out_valid[c] = 1'b1;
+      end
+    endfunction
+
+    function void boundary(int block);
+      longint sums [CHANNELS][PHASES][SUMS] = block_sum;
+      foreach (block_sum[c, p, s])
+        block_sum[c][p][s] = 0;
+      if (load_block == block) begin
+        pending = master;
+        pending_edge = commit_edge(block);
+        load_block = -1;
+        sweeps++;
+      end
+      if (!adapt) begin
+        period_active = 1'b0;
+      end else if (period_active) begin
+        foreach (sums[c, p, s])
+          accumulator[c][p][s] = (period_index == 0) ? sums[c][p][s] : accumulator[c][p][s] + sums[c][p][s];
+        if (period_index == period_length - 1) begin
+          update(block);
+          start_period();
+        end else begin
+          period_index++;
+        end
+      end else begin
+        start_period();
+      end
+    endfunction
+
+    function void start_period();
+      period_active = 1'b1;
+      period_index = 0;
+      period_length = int'(config_word[15:8]) + 1;
+      period_shift = int'(config_word[4:0]);
+    endfunction
+
+    function void update(int block);
+      foreach (master[c, p, j])
+        master[c][p][j] = int'(saturate(longint'(master[c][p][j]) + update_step(accumulator[c][p][j], period_shift), 12));
+      if (!freeze) begin
+        snapshot = accumulator;
+        snap_count++;
+      end
+      frozen = freeze;
+      pending = master;
+      pending_edge = commit_edge(block);
+      sweeps++;
+    endfunction
+
+    function bus_status_t expected_status(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] data);
+      register_t kind = decode(address);
+      if (size != 3'b010 || kind == REGISTER_NONE)
+        return BUS_ERROR;
+      if (write && read_only(kind))
+        return BUS_ERROR;
+      if (write && kind == REGISTER_CMD && data[0] && adapt)
+        return BUS_ERROR;
+      return BUS_OKAY;
+    endfunction
+
+    function longint snapshot_word(int tile, int phase, int slot);
+      if (slot < TAPS)
+        return snapshot[tile][phase][slot];
+      if (slot == 3)
+        return snapshot[tile][phase][POWER];
+      return 0;
+    endfunction
+
+    function logic [31:0] read(logic [11:0] address);
+      int index;
+      longint value;
+      case (decode(address))
+        REGISTER_ID: return ID_VALUE;
+        REGISTER_CTRL: return {30'b0, freeze, adapt};
+        REGISTER_CONFIG: return config_word;
+        REGISTER_STATUS: return {29'b0, frozen, period_active, 1'b0};
+        REGISTER_SNAP_COUNT: return 32'(snap_count);
+        REGISTER_COEF: begin
+          index = int'(address - COEF_OFFSET) / 4;
+          return 32'(master[index / 16][(index / 4) % 4][index % 4]);
+        end
+        REGISTER_SNAP, REGISTER_SNAPPOW: begin
+          if (address < SNAPPOW_OFFSET) begin
+            index = int'(address - SNAP_OFFSET) / 8;
+            value = snapshot_word(index / 16, (index / 4) % 4, index % 4);
+          end else begin
+            index = int'(address - SNAPPOW_OFFSET) / 8;
+            value = snapshot[index / 4][index % 4][POWER];
+          end
+          if (address[2])
+            return latched_high;
+          latched_high = {{16{value[47]}}, value[47:32]};
+          return value[31:0];
+        end
+        default: return '0;
+      endcase
+    endfunction
+
+    function void write(logic [11:0] address, logic [31:0] data, longint edge_number);
+      int index;
+      case (decode(address))
+        REGISTER_CTRL: begin
+          adapt = data[0];
+          freeze = data[1];
+        end
+        REGISTER_CONFIG: config_word = data & CONFIG_MASK;
+        REGISTER_CMD: if (data[0]) load_block = block_of(edge_number) + 1;
+        REGISTER_COEF: begin
+          index = int'(address - COEF_OFFSET) / 4;
+          master[index / 16][(index / 4) % 4][index % 4] = int'(signed'(data[11:0]));
+        end
+        default: ;
+      endcase
+    endfunction
+
+  endclass
+
+endpackage
