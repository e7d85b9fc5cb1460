--- a/rtl/mec_regs.sv
+++ b/rtl/mec_regs.sv
@@ -35,7 +35,11 @@
   output logic [5:0]        snap_read_address,
   input  logic [1:0][47:0]  snap_read_data,
   output logic [4:0]        power_read_index,
-  input  logic [47:0]       power_read_data
+  input  logic [47:0]       power_read_data,
+
+  input  logic [7:0]        saturated,
+  output logic              clear_write,
+  output logic [7:0]        clear_saturated
 );
 
   localparam logic [9:0] ID_WORD = 10'h000;
@@ -45,7 +49,8 @@
   localparam logic [9:0] STATUS_WORD = 10'h004;
   localparam logic [9:0] SNAP_COUNT_WORD = 10'h005;
   localparam logic [9:0] HOLD_WORD = 10'h006;
-  localparam logic [31:0] ID_VALUE = {16'h4d45, 8'(TAPS), 8'h01};
+  localparam logic [31:0] ID_BASE = {16'h4d45, 8'(TAPS), 8'h01};
+  localparam logic [1:0] ID_REVISION = 2'd2;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -128,6 +133,13 @@
 
   assign start = state == PENDING && request_sync && fabric_seen && (wait_free || !busy);
 
+  // saturation flags cleared by a taken CMD write, whatever its LOAD bit
+  (* keep *) logic write_taken;
+
+  assign write_taken = start && access_write && !error;
+  assign clear_write = write_taken && access_address == CMD_WORD;
+  assign clear_saturated = clear_write ? access_wdata[15:8] : '0;
+
   assign coef_index = access_address[6:0];
   assign coef_write_data = access_wdata[11:0];
   assign snap_read_address = access_address[6:1];
@@ -226,26 +238,44 @@
     read_snap_low <= is_snap && !access_address[0];
   end
 
+  // release 2.1's read mux stays whole, and the flags and the revision join
+  // it at its output, so that the metal-only change of release 2.2 patches
+  // the read register's inputs alone
+  (* keep *) logic [31:0] read_base;
+  (* keep *) logic        status_selected;
+  (* keep *) logic        id_selected;
+
   always_comb begin
-    read_value = '0;
+    read_base = '0;
     if (access_address == ID_WORD) begin
-      read_value = ID_VALUE;
+      read_base = ID_BASE;
     end else if (access_address == CTRL_WORD) begin
-      read_value = {30'd0, freeze, adapt};
+      read_base = {30'd0, freeze, adapt};
     end else if (access_address == CONFIG_WORD) begin
-      read_value = {16'd0, blocks, 3'd0, shift};
+      read_base = {16'd0, blocks, 3'd0, shift};
     end else if (access_address == STATUS_WORD) begin
-      read_value = {29'd0, frozen, period_active, busy};
+      read_base = {29'd0, frozen, period_active, busy};
     end else if (access_address == SNAP_COUNT_WORD) begin
-      read_value = snap_count;
+      read_base = snap_count;
     end else if (access_address == HOLD_WORD) begin
-      read_value = {24'd0, hold};
+      read_base = {24'd0, hold};
     end else if (is_coef) begin
-      read_value = {{20{coef_read_data[11]}}, coef_read_data};
+      read_base = {{20{coef_read_data[11]}}, coef_read_data};
     end else if (is_half) begin
-      read_value = {{16{high_latch[15]}}, high_latch};
+      read_base = {{16{high_latch[15]}}, high_latch};
     end else if (is_power) begin
-      read_value = power_read_data[31:0];
+      read_base = power_read_data[31:0];
+    end
+  end
+
+  assign status_selected = access_address == STATUS_WORD;
+  assign id_selected = access_address == ID_WORD;
+
+  always_comb begin
+    read_value = read_base;
+    read_value[15:8] = read_base[15:8] | ({8{status_selected}} & saturated);
+    if (id_selected) begin
+      read_value[1:0] = ID_REVISION;
     end
   end
 
--- a/rtl/mec_top.sv
+++ b/rtl/mec_top.sv
@@ -378,6 +378,9 @@
   logic        period_active;
   logic        frozen;
   logic [31:0] snap_count;
+  logic [7:0]  saturated;
+  logic        clear_write;
+  logic [7:0]  clear_saturated;
 
   mec_update #(
     .TAPS(TAPS)
@@ -412,7 +415,10 @@
     .coef_wr        (coef_wr),
     .coef_addr      (coef_addr),
     .coef_data      (coef_data),
-    .coef_commit    (coef_commit)
+    .coef_commit    (coef_commit),
+    .clear_write    (clear_write),
+    .clear_saturated(clear_saturated),
+    .saturated      (saturated)
   );
 
   // registers and the bus crossing
@@ -461,7 +467,10 @@
     .snap_read_address(snap_read_address),
     .snap_read_data   (snap_read_data),
     .power_read_index (power_read_index),
-    .power_read_data  (power_read_data)
+    .power_read_data  (power_read_data),
+    .saturated        (saturated),
+    .clear_write      (clear_write),
+    .clear_saturated  (clear_saturated)
   );
 
   mec_ahb u_ahb (
--- a/rtl/mec_update.sv
+++ b/rtl/mec_update.sv
@@ -34,7 +34,11 @@
   output logic [7:0]        coef_wr,
   output logic [1:0][3:0]   coef_addr,
   output logic [1:0][11:0]  coef_data,
-  output logic [7:0]        coef_commit
+  output logic [7:0]        coef_commit,
+
+  input  logic              clear_write,
+  input  logic [7:0]        clear_saturated,
+  output logic [7:0]        saturated
 );
 
   localparam int KEYS = 4 * TAPS;
@@ -252,6 +256,7 @@
   logic [1:0][14:0] step_base;
   logic [1:0][11:0] coef_current;
   logic [1:0][11:0] coef_next;
+  logic [1:0]       step_limit;
   logic             write_request;
   logic [6:0]       write_index;
 
@@ -327,6 +332,11 @@
                          + {step_base[group][14], step_base[group][14:1]}
                          + {14'd0, step_base[group][0]};
 
+    (* keep *) logic limit;
+
+    assign limit = unsaturated[14] ? unsaturated[13:11] != 3'b111 : unsaturated[13:11] != 3'b000;
+    assign step_limit[group] = limit;
+
     always_comb begin
       if (!unsaturated[14] && unsaturated[13:11] != 3'b000) begin
         stepped = 12'h7ff;
@@ -373,6 +383,38 @@
     end
   end
 
+  // saturation flags, one per channel, set by an update's write-back of a
+  // saturated word; the stepper's limit is registered first, because its
+  // write-back paths leave no room for more gates
+  logic [1:0] step_saturated;
+  logic [7:0] saturation_set;
+  logic       saturation_enable;
+  logic       saturation_clk;
+
+  always_ff @(posedge clk) begin
+    for (int group = 0; group < 2; group++) begin
+      step_saturated[group] <= step_limit[group] && update && sweep_coef;
+    end
+  end
+
+  for (genvar tile = 0; tile < 8; tile++) begin : g_saturation_set
+    assign saturation_set[tile] = step_saturated[tile / 4] && write_tile[tile];
+  end
+
+  // a set wins over a clear and over the reset in the same cycle
+  assign saturation_enable = |step_saturated | clear_write | ~running;
+
+  mec_clock_gate u_saturation_gate (
+    .clk        (clk),
+    .enable     (saturation_enable),
+    .test_enable(scan_en),
+    .gated_clk  (saturation_clk)
+  );
+
+  always_ff @(posedge saturation_clk) begin
+    saturated <= saturation_set | (saturated & ~clear_saturated & {8{running}});
+  end
+
   // coefficient buses, launched in the control block and registered again under the tiles
   logic [1:0][3:0]  coef_addr_launch;
   logic [1:0][11:0] coef_data_launch;
