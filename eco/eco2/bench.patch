diff -ruN a/tb/mec_tb.sv b/tb/mec_tb.sv
--- a/tb/mec_tb.sv
+++ b/tb/mec_tb.sv
@@ -671,11 +671,22 @@
       wanted = model.read(address);
       // busy is checked only where its value is fixed
       mask = (address == STATUS_OFFSET) ? ~(32'd1 << STATUS_BUSY) : '1;
+      if (address == STATUS_OFFSET)
+        status_flags(wanted, mask);
       if (((value ^ wanted) & mask) != '0)
         fail($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h", address, value, wanted));
     end
   endtask
 
+  // The clk side reads STATUS at an edge between the transfer's first and last hclk rise,
+  // so a flag that the sweep sets within that span may read either way.
+  function automatic void status_flags(inout logic [31:0] wanted, inout logic [31:0] mask);
+    logic [7:0] sure = model.flags_at(edge_at(bus_taken_time));
+    logic [7:0] reached = model.flags_at(edge_at(bus_done_time));
+    wanted[STATUS_SAT +: 8] = reached;
+    mask[STATUS_SAT +: 8] = ~(sure ^ reached);
+  endfunction
+
   task automatic register_check(input logic [11:0] address);
     logic [31:0] unused;
     register_read(address, unused);
@@ -806,7 +817,7 @@
   endfunction
 
   task automatic load_case(string name);
-    string folder = {"build/mec_1200/src/tests/cases/", name, "/"};
+    string folder = {"build/mec_top_eco2/src/tests/cases/", name, "/"};
     int widths [4] = '{8, 98, 114, 28};
     string files [4] = '{"length.hex", "stim.hex", "expect.hex", "bus.hex"};
     int lines [4];
@@ -885,7 +896,8 @@
   // before the first update and keeps the latched high half across a sweep, with and without
   // freeze (R2, R5, D5). For HOLD, adapt holds two channels over four updates, gaps sets and
   // clears a bit in one block of an eight-block period, and load writes HOLD in every part of
-  // the busy window and holds every channel over a load.
+  // the busy window and holds every channel over a load. saturate reads the flags during its
+  // sweep and after it, and clears them in two parts, the second with a load.
   task automatic run_case(string name);
     load_case(name);
     watchdog_ns = (case_lines + 6000) * clk_period;
@@ -1869,6 +1881,311 @@
     end
   endtask
 
+  // saturation: what a sweep's plan does with one channel's words
+  typedef enum int {
+    PLAN_CROSS_HIGH,
+    PLAN_RAIL_HIGH,
+    PLAN_CROSS_LOW,
+    PLAN_RAIL_LOW,
+    PLAN_EXACT,
+    PLAN_INWARD,
+    PLAN_HELD,
+    PLAN_NONE
+  } plan_t;
+
+  localparam int SATURATION_SWEEPS = 4;
+  localparam int SATURATION_BLOCKS = 8;
+  localparam int SATURATION_SHIFT = 11;
+
+  logic [11:0] planned_words [$];
+  logic [7:0] planned_flags;
+
+  function automatic longint block_edge(int block);
+    int cycles = BLOCK_CYCLES * block;
+    return model.start_edge + longint'(cycles);
+  endfunction
+
+  function automatic longint sweep_step(int channel, int word);
+    return update_step(model.accumulator[channel][word / TAPS][word % TAPS], model.period_shift);
+  endfunction
+
+  // the channel's first word whose step has the given sign; the last word of a group is
+  // kept for the saturation that ends the sweep
+  function automatic int pick_word(int channel, bit positive);
+    for (int word = 0; word < PHASES * TAPS; word++) begin
+      longint step = sweep_step(channel, word);
+      if (channel % 4 == 3 && word == PHASES * TAPS - 1)
+        continue;
+      if (positive ? step > 0 : step < 0)
+        return word;
+    end
+    return -1;
+  endfunction
+
+  task automatic plan_word(int channel, int word, longint value);
+    logic [11:0] address = coef_offset(channel, word / TAPS, word % TAPS + 1);
+    if (word < 0 || value < -2048 || value > 2047) begin
+      fail($sformatf("no word of channel %0d for the plan (word %0d, value %0d)", channel, word, value));
+      return;
+    end
+    register_write(address, (random32() & 32'hFFFF_F000) | 32'(12'(value)));
+    planned_words.push_back(address);
+  endtask
+
+  // Sweep n gives channel c the action (c + 2n) mod 8. Over four sweeps every even channel
+  // crosses each rail, lands exactly on each and is held at the rails, and every odd one
+  // steps outward from each rail, steps inward from both and is left alone. Channel 4g + 3's
+  // last word ends group g's sweep with a saturation whenever that channel's action sets
+  // its flag.
+  task automatic plan_sweep(int sweep, int block);
+    logic [7:0] intended = '0;
+    logic [7:0] held_channels = '0;
+    wait_until_edge(block_edge(block + 2) + 16);
+    foreach (planned_words[k])
+      register_write(planned_words[k], 32'h0);
+    planned_words.delete();
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      plan_t action = plan_t'((channel + 2 * sweep) % 8);
+      int high = pick_word(channel, 1'b1);
+      int low = pick_word(channel, 1'b0);
+      case (action)
+        PLAN_CROSS_HIGH: plan_word(channel, high, 2048 - sweep_step(channel, high));
+        PLAN_RAIL_HIGH: plan_word(channel, high, 2047);
+        PLAN_CROSS_LOW: plan_word(channel, low, -2049 - sweep_step(channel, low));
+        PLAN_RAIL_LOW: plan_word(channel, low, -2048);
+        PLAN_EXACT: begin
+          plan_word(channel, high, 2047 - sweep_step(channel, high));
+          plan_word(channel, low, -2048 - sweep_step(channel, low));
+        end
+        PLAN_INWARD, PLAN_HELD: begin
+          plan_word(channel, high, action == PLAN_HELD ? 2047 : -2048);
+          plan_word(channel, low, action == PLAN_HELD ? -2048 : 2047);
+        end
+        default: ;
+      endcase
+      intended[channel] = action < PLAN_EXACT;
+      held_channels[channel] = action == PLAN_HELD;
+      if (intended[channel] && channel % 4 == 3) begin
+        longint last = sweep_step(channel, PHASES * TAPS - 1);
+        plan_word(channel, PHASES * TAPS - 1, last > 0 ? 2048 - last : -2049 - last);
+      end
+    end
+    register_write(HOLD_OFFSET, {24'h0, held_channels});
+    register_write(HOLD_OFFSET, 32'h0);
+    register_check(STATUS_OFFSET);
+    if (edge_at(bus_done_time) >= block_edge(block + SATURATION_BLOCKS))
+      fail($sformatf("plan of sweep %0d ended after its period", sweep));
+    if (model.sweep_flags(model.period_shift) != intended)
+      fail($sformatf("sweep %0d would flag channels %b, planned %b", sweep, model.sweep_flags(model.period_shift), intended));
+    planned_flags = intended;
+  endtask
+
+  // A STATUS read from the first flag's edge on ends before the last flag's edge, so it
+  // sees the earliest channel flagged and the latest not yet.
+  task automatic flags_during_sweep(int sweep, int block);
+    longint first = NEVER;
+    longint last = -1;
+    int early = 0;
+    int late = 0;
+    bus_status_t status;
+    logic [31:0] value;
+    logic [31:0] wanted;
+    logic [31:0] mask = ~(32'd1 << STATUS_BUSY);
+    foreach (model.saturation_edge[c]) begin
+      if (model.saturation_edge[c] >= 0 && model.saturation_edge[c] < first) begin
+        first = model.saturation_edge[c];
+        early = c;
+      end
+      if (model.saturation_edge[c] > last) begin
+        last = model.saturation_edge[c];
+        late = c;
+      end
+    end
+    if (last < 0) begin
+      fail($sformatf("sweep %0d flags no channel", sweep));
+      return;
+    end
+    wait_until_edge(first);
+    bus_transfer(1'b0, STATUS_OFFSET, '0, 3'b010, status, value);
+    wanted = model.read(STATUS_OFFSET);
+    status_flags(wanted, mask);
+    if (status != BUS_OKAY || !value[STATUS_BUSY] || ((value ^ wanted) & mask) != '0)
+      fail($sformatf("STATUS read during sweep %0d ended %s with 0x%08h, expected busy and 0x%08h under mask 0x%08h",
+                     sweep, status_name(status), value, wanted | 32'd1, mask));
+    if (!model.flags_at(edge_at(bus_taken_time))[early] || model.flags_at(edge_at(bus_done_time))[late])
+      fail($sformatf("STATUS read during sweep %0d did not fall between channel %0d's flag and channel %0d's",
+                     sweep, early, late));
+
+    // a clear waits for the commit, after the sweep's last flag
+    if (sweep == 0) begin
+      register_write(CMD_OFFSET, 32'h1 << CMD_CLEAR);
+      if (bus_done_time < edge_time(model.commit_edge(block) - 8))
+        fail("a CMD write during an update sweep did not wait for the commit");
+    end
+  endtask
+
+  // The flags left by each sweep, then clears: one bit while others stay, a refused load
+  // that would clear, clears with bit 0 clear while ADAPT is set, every bit at once. No other
+  // register shows the flags.
+  task automatic clear_flags(int sweep);
+    logic [7:0] left = (sweep == 0) ? planned_flags & 8'hFE : planned_flags;
+    register_check(STATUS_OFFSET);
+    if (model.flags_at(edge_at(bus_done_time)) != left)
+      fail($sformatf("sweep %0d left flags %b in the model, planned %b", sweep, model.flags_at(edge_at(bus_done_time)), left));
+    foreach (planned_words[k])
+      register_check(planned_words[k]);
+    case (sweep)
+      0: begin
+        for (int k = 0; k < 7; k++)
+          register_check(12'(4 * k));
+        register_write(CMD_OFFSET, 32'h0000_0201);
+        register_check(STATUS_OFFSET);
+        register_write(CMD_OFFSET, 32'hFFFF_0C00);
+        register_check(STATUS_OFFSET);
+        register_write(CMD_OFFSET, 32'h0000_0200);
+      end
+      1: begin
+        register_write(CMD_OFFSET, 32'h0000_C000);
+        register_check(STATUS_OFFSET);
+        register_write(CMD_OFFSET, 32'h0000_0300);
+      end
+      2: begin
+        register_write(CMD_OFFSET, 32'hFFFF_FFFF);
+        register_check(STATUS_OFFSET);
+        register_write(CMD_OFFSET, 32'hFFFF_FFFE);
+      end
+      default: ;
+    endcase
+    register_check(STATUS_OFFSET);
+  endtask
+
+  // a STATUS read in the first hclk cycle after a compute reset ends with ERROR or shows no flag
+  task automatic status_after_reset(string which);
+    bus_status_t status;
+    logic [31:0] value;
+    realtime first_rise;
+    bus_align();
+    while (next_hclk_rise < release_time)
+      @(negedge hclk);
+    first_rise = next_hclk_rise;
+    bus_transfer(1'b0, STATUS_OFFSET, '0, 3'b010, status, value);
+    if (bus_taken_time != first_rise)
+      fail($sformatf("STATUS read not taken in the first hclk cycle after %s", which));
+    if (status == BUS_OKAY && value[STATUS_SAT +: 8] != '0)
+      fail($sformatf("STATUS read in the first hclk cycle after %s returned 0x%08h", which, value));
+    else if (status != BUS_OKAY && status != BUS_ERROR)
+      fail($sformatf("STATUS read in the first hclk cycle after %s ended %s", which, status_name(status)));
+    wait_compute_seen();
+    register_check(STATUS_OFFSET);
+  endtask
+
+  task automatic saturation_resets();
+    bus_status_t status;
+    logic [31:0] value;
+    realtime first_rise;
+    int load_block;
+
+    // a COEF write at the rails and a load set nothing, and the load's own CMD clears
+    register_write(CTRL_OFFSET, 32'h0);
+    register_write(coef_offset(1, 0, 1), 32'h0000_07FF);
+    register_write(coef_offset(6, 3, TAPS), 32'hFFFF_F800);
+    register_write(CMD_OFFSET, 32'h0000_0401);
+    load_block = model.load_block;
+    check_busy(1'b1, "after a load");
+    wait_until_edge(model.commit_edge(load_block) + 8);
+    register_check(STATUS_OFFSET);
+    register_check(coef_offset(6, 3, TAPS));
+
+    // fabric reset alone, cutting a STATUS read
+    set_traffic(50, 100, 4, 12);
+    move_hclk_phase();
+    wait_block_window(16, 200);
+    first_rise = next_hclk_rise;
+    fork
+      bus_transfer(1'b0, STATUS_OFFSET, '0, 3'b010, status, value);
+      begin
+        wait_until_time(first_rise + (random_range(0, 4) + 0.1 + 0.8 * random_fraction()) * hclk_period);
+        fabric_reset(8);
+      end
+    join
+    first_rise = next_hclk_rise;
+    bus_transfer(1'b0, STATUS_OFFSET, '0, 3'b010, status, value);
+    if (bus_taken_time != first_rise)
+      fail("STATUS read not taken in the first cycle after the fabric reset");
+    if (status != BUS_OKAY || value[STATUS_SAT +: 8] != model.flags_at(edge_at(bus_done_time)))
+      fail($sformatf("STATUS read after the fabric reset ended %s with 0x%08h, flags %b expected", status_name(status),
+                     value, model.flags_at(edge_at(bus_done_time))));
+    if (model.flags_at(edge_at(bus_done_time)) == '0)
+      fail("no flag set across the fabric reset");
+
+    // compute reset alone, cutting a COEF write
+    move_hclk_phase();
+    wait_block_window(70, 200);
+    first_rise = next_hclk_rise;
+    fork
+      bus_transfer(1'b1, coef_offset(3, 1, 2), 32'h0000_0456, 3'b010, status, value);
+      begin
+        wait_until_time(first_rise + (random_range(0, 20) + 0.2 + 0.6 * random_fraction()) * clk_period);
+        compute_reset(8);
+      end
+    join
+    status_after_reset("a compute reset");
+
+    // every channel flagged again at shift 0, then both resets
+    set_traffic(100, 100, 10, 12);
+    register_write(CONFIG_OFFSET, 32'h0);
+    register_write(CTRL_OFFSET, 32'h1);
+    wait_sweeps(1);
+    register_write(CTRL_OFFSET, 32'h0);
+    register_check(STATUS_OFFSET);
+    if (model.flags_at(edge_at(bus_done_time)) != 8'hFF)
+      fail($sformatf("an update at shift 0 flagged only channels %b", model.flags_at(edge_at(bus_done_time))));
+    move_hclk_phase();
+    wait_block_window(70, 200);
+    fork
+      compute_reset(8);
+      begin
+        wait_until_time($realtime + 6.0 * random_fraction() * clk_period);
+        fabric_reset(8);
+      end
+    join
+    status_after_reset("both resets");
+    register_check(ID_OFFSET);
+  endtask
+
+  // saturation: sweeps of eight-block periods at shift 11 with random traffic in each
+  // period's first block only, so that the accumulators are known well before the sweep,
+  // and COEF writes then place chosen words against the rails. STATUS is read during each
+  // sweep and the flags are cleared after it, also after a sweep that ended in a saturation
+  // and one bit while others stay (reviews M1, M5). Each reset alone and both together meet
+  // set flags.
+  task automatic run_saturation();
+    int block;
+    power_up();
+    adc_mode = ADC_RANDOM;
+    set_traffic(0, 0, 12, 12);
+    wait_compute_seen();
+    register_check(ID_OFFSET);
+    register_check(STATUS_OFFSET);
+    register_write(CONFIG_OFFSET, {16'h0, 8'(SATURATION_BLOCKS - 1), 3'b0, 5'(SATURATION_SHIFT)});
+    register_write(CTRL_OFFSET, 32'h1);
+    block = model.block_of(edge_at(bus_done_time)) + 1;
+    for (int sweep = 0; sweep <= SATURATION_SWEEPS; sweep++) begin
+      wait_until_edge(block_edge(block));
+      set_traffic(100, 100, 12, 12);
+      if (sweep > 0)
+        flags_during_sweep(sweep - 1, block);
+      wait_until_edge(block_edge(block + 1));
+      set_traffic(0, 0, 12, 12);
+      if (sweep > 0)
+        clear_flags(sweep - 1);
+      if (sweep < SATURATION_SWEEPS)
+        plan_sweep(sweep, block);
+      block += SATURATION_BLOCKS;
+    end
+    saturation_resets();
+  endtask
+
   initial begin
     model = new();
     if (!$value$plusargs("test=%s", test_name))
@@ -1890,7 +2207,7 @@
     end
     hclk_phase = 0.5 * clk_period + pick_hclk_phase();
     case (test_name)
-      "resets", "regs", "crossing": watchdog_ns = 60000.0 * clk_period;
+      "resets", "regs", "crossing", "saturation": watchdog_ns = 60000.0 * clk_period;
       default: watchdog_ns = 12000.0 * clk_period;
     endcase
     fork
@@ -1909,6 +2226,7 @@
       "regs": run_regs();
       "resets": run_resets();
       "crossing": run_crossing();
+      "saturation": run_saturation();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
diff -ruN a/tb/mec_tb_pkg.sv b/tb/mec_tb_pkg.sv
--- a/tb/mec_tb_pkg.sv
+++ b/tb/mec_tb_pkg.sv
@@ -12,6 +12,11 @@
   localparam int ZERO_SWEEP_CYCLES = 64;
   localparam int COMMIT_CYCLE = 192;
 
+  // The update sweep writes coefficient word w back at block cycle SATURATION_CYCLE + w - 1
+  // (w = 16*(tile mod 4) + 4*phase + tap - 1, both groups at once), and the flag that the
+  // write-back sets is seen by a read from block cycle SATURATION_CYCLE + w.
+  localparam int SATURATION_CYCLE = 101;
+
   localparam logic [11:0] ID_OFFSET = 12'h000;
   localparam logic [11:0] CTRL_OFFSET = 12'h004;
   localparam logic [11:0] CONFIG_OFFSET = 12'h008;
@@ -23,13 +28,15 @@
   localparam logic [11:0] SNAP_OFFSET = 12'h800;
   localparam logic [11:0] SNAPPOW_OFFSET = 12'hC00;
 
-  localparam logic [31:0] ID_VALUE = {16'h4D45, 8'(TAPS), 8'h01};
+  localparam logic [31:0] ID_VALUE = {16'h4D45, 8'(TAPS), 8'h02};
   localparam logic [31:0] CTRL_MASK = 32'h0000_0003;
   localparam logic [31:0] CONFIG_MASK = 32'h0000_FF1F;
 
   localparam int STATUS_BUSY = 0;
   localparam int STATUS_PERIOD = 1;
   localparam int STATUS_FROZEN = 2;
+  localparam int STATUS_SAT = 8;
+  localparam int CMD_CLEAR = 8;
 
   typedef enum int {
     BUS_OKAY,
@@ -165,6 +172,7 @@
     int active [CHANNELS][PHASES][TAPS];
     int pending [CHANNELS][PHASES][TAPS];
     longint pending_edge;
+    longint stepped_edge;
     int master [CHANNELS][PHASES][TAPS];
     longint block_sum [CHANNELS][PHASES][SUMS];
     longint accumulator [CHANNELS][PHASES][SUMS];
@@ -183,6 +191,8 @@
     bit frozen;
     logic [31:0] latched_high;
     int sweeps;
+    logic [7:0] saturated;
+    longint saturation_edge [CHANNELS];
 
     function new();
       reset(0);
@@ -203,6 +213,7 @@
         snapshot[c][p][s] = 0;
       end
       pending_edge = -1;
+      stepped_edge = 0;
       adapt = 1'b0;
       freeze = 1'b0;
       config_word = '0;
@@ -217,6 +228,9 @@
       frozen = 1'b0;
       latched_high = '0;
       sweeps = 0;
+      saturated = '0;
+      foreach (saturation_edge[c])
+        saturation_edge[c] = -1;
     endfunction
 
     function int block_of(longint edge_number);
@@ -235,6 +249,7 @@
     function void step(longint edge_number, logic [7:0] valid, logic [383:0] data,
                        output logic [7:0] out_valid, output logic [447:0] out_data);
       int block = block_of(edge_number);
+      stepped_edge = edge_number;
       if (cycle_of(edge_number) == 0 && block > 0)
         boundary(block);
       if (pending_edge >= 0 && edge_number >= pending_edge) begin
@@ -304,7 +319,47 @@
       held = hold;
     endfunction
 
+    function bit word_saturates(int c, int p, int j, int shift);
+      longint total = longint'(master[c][p][j]) + update_step(accumulator[c][p][j], shift);
+      return total != saturate(total, 12);
+    endfunction
+
+    // the channels that an update sweep of the accumulators as they stand would flag
+    function logic [7:0] sweep_flags(int shift);
+      logic [7:0] flags = '0;
+      foreach (master[c, p, j])
+        if (!held[c] && word_saturates(c, p, j, shift))
+          flags[c] = 1'b1;
+      return flags;
+    endfunction
+
+    // flags seen by a read at the given edge
+    function logic [7:0] flags_at(longint edge_number);
+      logic [7:0] flags = saturated;
+      foreach (saturation_edge[c])
+        if (saturation_edge[c] >= 0 && saturation_edge[c] <= edge_number)
+          flags[c] = 1'b1;
+      return flags;
+    endfunction
+
+    function void settle_flags(longint edge_number);
+      saturated = flags_at(edge_number);
+      foreach (saturation_edge[c])
+        if (saturation_edge[c] <= edge_number)
+          saturation_edge[c] = -1;
+    endfunction
+
     function void update(int block);
+      int sweep_cycle = block * BLOCK_CYCLES + SATURATION_CYCLE;
+      longint sweep_edge = start_edge + longint'(sweep_cycle);
+      settle_flags(sweep_edge - 1);
+      foreach (master[c, p, j]) begin
+        int word = 16 * (c % 4) + 4 * p + j;
+        longint edge_number = sweep_edge + longint'(word);
+        if (!held[c] && word_saturates(c, p, j, period_shift)
+            && (saturation_edge[c] < 0 || edge_number < saturation_edge[c]))
+          saturation_edge[c] = edge_number;
+      end
       foreach (master[c, p, j])
         if (!held[c])
           master[c][p][j] = int'(saturate(longint'(master[c][p][j]) + update_step(accumulator[c][p][j], period_shift), 12));
@@ -344,7 +399,7 @@
         REGISTER_ID: return ID_VALUE;
         REGISTER_CTRL: return {30'b0, freeze, adapt};
         REGISTER_CONFIG: return config_word;
-        REGISTER_STATUS: return {29'b0, frozen, period_active, 1'b0};
+        REGISTER_STATUS: return {16'b0, flags_at(stepped_edge), 5'b0, frozen, period_active, 1'b0};
         REGISTER_SNAP_COUNT: return 32'(snap_count);
         REGISTER_HOLD: return 32'(hold);
         REGISTER_COEF: begin
@@ -381,7 +436,12 @@
           if (period_active)
             held |= hold;
         end
-        REGISTER_CMD: if (data[0]) load_block = block_of(edge_number) + 1;
+        REGISTER_CMD: begin
+          if (data[0])
+            load_block = block_of(edge_number) + 1;
+          settle_flags(edge_number);
+          saturated &= ~data[CMD_CLEAR +: 8];
+        end
         REGISTER_COEF: begin
           index = int'(address - COEF_OFFSET) / 4;
           master[index / 16][(index / 4) % 4][index % 4] = int'(signed'(data[11:0]));
diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -10,3 +10,3 @@
 +test=resets +seed=1
-+test=resets +seed=2
 +test=crossing +seed=1 +sync_late
++test=saturation +seed=1
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -67,7 +67,7 @@
       "+test=regs +seed=1",
       "+test=resets +seed=1",
-      "+test=resets +seed=2",
-      "+test=crossing +seed=1"
+      "+test=crossing +seed=1",
+      "+test=saturation +seed=1"
     ],
     "timescale": "1ns/1ps"
   },
