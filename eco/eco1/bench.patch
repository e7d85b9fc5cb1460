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
@@ -93,6 +95,7 @@
       CMD_OFFSET: return REGISTER_CMD;
       STATUS_OFFSET: return REGISTER_STATUS;
       SNAP_COUNT_OFFSET: return REGISTER_SNAP_COUNT;
+      HOLD_OFFSET: return REGISTER_HOLD;
       default: ;
     endcase
     if (address[1:0] != 2'b00)
@@ -162,6 +165,8 @@
     bit adapt;
     bit freeze;
     logic [31:0] config_word;
+    logic [7:0] hold;
+    logic [7:0] held;
     bit period_active;
     int period_index;
     int period_length;
@@ -194,6 +199,8 @@
       adapt = 1'b0;
       freeze = 1'b0;
       config_word = '0;
+      hold = '0;
+      held = '0;
       period_active = 1'b0;
       period_index = 0;
       period_length = 1;
@@ -287,11 +294,13 @@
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
@@ -330,6 +339,7 @@
         REGISTER_CONFIG: return config_word;
         REGISTER_STATUS: return {29'b0, frozen, period_active, 1'b0};
         REGISTER_SNAP_COUNT: return 32'(snap_count);
+        REGISTER_HOLD: return 32'(hold);
         REGISTER_COEF: begin
           index = int'(address - COEF_OFFSET) / 4;
           return 32'(master[index / 16][(index / 4) % 4][index % 4]);
@@ -359,6 +369,11 @@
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
