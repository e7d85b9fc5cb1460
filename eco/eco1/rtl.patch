diff -ruN a/rtl/mec_regs.sv b/rtl/mec_regs.sv
--- a/rtl/mec_regs.sv
+++ b/rtl/mec_regs.sv
@@ -20,6 +20,7 @@
   output logic              freeze,
   output logic [4:0]        shift,
   output logic [7:0]        blocks,
+  output logic [7:0]        hold,
   output logic              load_request,
   output logic              coef_write,
   output logic [6:0]        coef_index,
@@ -43,7 +44,8 @@
   localparam logic [9:0] CMD_WORD = 10'h003;
   localparam logic [9:0] STATUS_WORD = 10'h004;
   localparam logic [9:0] SNAP_COUNT_WORD = 10'h005;
-  localparam logic [31:0] ID_VALUE = {16'h4d45, 8'(TAPS), 8'h00};
+  localparam logic [9:0] HOLD_WORD = 10'h006;
+  localparam logic [31:0] ID_VALUE = {16'h4d45, 8'(TAPS), 8'h01};
 
   typedef enum logic [2:0] {
     IDLE,
@@ -74,6 +76,7 @@
   logic [15:0] high_latch;
   logic        write_ctrl;
   logic        write_config;
+  logic        write_hold;
 
   always_ff @(posedge clk) begin
     running <= rst_n;
@@ -116,10 +119,10 @@
 
   always_comb begin
     if (access_write) begin
-      error = !(access_address == CTRL_WORD || access_address == CONFIG_WORD || access_address == CMD_WORD || is_coef)
+      error = !(access_address == CTRL_WORD || access_address == CONFIG_WORD || access_address == CMD_WORD || access_address == HOLD_WORD || is_coef)
               || (access_address == CMD_WORD && access_wdata[0] && adapt);
     end else begin
-      error = !(access_address <= SNAP_COUNT_WORD || is_coef || is_snap || is_power);
+      error = !(access_address <= HOLD_WORD || is_coef || is_snap || is_power);
     end
   end
 
@@ -140,6 +143,7 @@
       acknowledge <= 1'b0;
       write_ctrl <= 1'b0;
       write_config <= 1'b0;
+      write_hold <= 1'b0;
       load_request <= 1'b0;
       coef_write <= 1'b0;
       snap_read_enable <= '0;
@@ -147,6 +151,7 @@
     end else begin
       write_ctrl <= 1'b0;
       write_config <= 1'b0;
+      write_hold <= 1'b0;
       load_request <= 1'b0;
       coef_write <= 1'b0;
       snap_read_enable <= '0;
@@ -170,6 +175,7 @@
           end else if (start && access_write) begin
             write_ctrl <= access_address == CTRL_WORD;
             write_config <= access_address == CONFIG_WORD;
+            write_hold <= access_address == HOLD_WORD;
             load_request <= access_address == CMD_WORD && access_wdata[0];
             coef_write <= is_coef;
             response_data <= '0;
@@ -232,6 +238,8 @@
       read_value = {29'd0, frozen, period_active, busy};
     end else if (access_address == SNAP_COUNT_WORD) begin
       read_value = snap_count;
+    end else if (access_address == HOLD_WORD) begin
+      read_value = {24'd0, hold};
     end else if (is_coef) begin
       read_value = {{20{coef_read_data[11]}}, coef_read_data};
     end else if (is_half) begin
@@ -246,9 +254,12 @@
   logic control_clk;
   logic config_enable;
   logic config_clk;
+  logic hold_enable;
+  logic hold_clk;
 
   assign control_enable = write_ctrl | ~running;
   assign config_enable = write_config | ~running;
+  assign hold_enable = write_hold | ~running;
 
   mec_clock_gate u_control_gate (
     .clk        (clk),
@@ -264,6 +275,13 @@
     .gated_clk  (config_clk)
   );
 
+  mec_clock_gate u_hold_gate (
+    .clk        (clk),
+    .enable     (hold_enable),
+    .test_enable(scan_en),
+    .gated_clk  (hold_clk)
+  );
+
   always_ff @(posedge control_clk) begin
     if (!running) begin
       adapt <= 1'b0;
@@ -284,4 +302,12 @@
     end
   end
 
+  always_ff @(posedge hold_clk) begin
+    if (!running) begin
+      hold <= '0;
+    end else begin
+      hold <= access_wdata[7:0];
+    end
+  end
+
 endmodule
diff -ruN a/rtl/mec_top.sv b/rtl/mec_top.sv
--- a/rtl/mec_top.sv
+++ b/rtl/mec_top.sv
@@ -368,6 +368,7 @@
   logic        freeze;
   logic [4:0]  shift;
   logic [7:0]  blocks;
+  logic [7:0]  hold;
   logic        load_request;
   logic        coef_write;
   logic [6:0]  coef_index;
@@ -388,6 +389,7 @@
     .freeze         (freeze),
     .shift          (shift),
     .blocks         (blocks),
+    .hold           (hold),
     .load_request   (load_request),
     .coef_write     (coef_write),
     .coef_index     (coef_index),
@@ -445,6 +447,7 @@
     .freeze           (freeze),
     .shift            (shift),
     .blocks           (blocks),
+    .hold             (hold),
     .load_request     (load_request),
     .coef_write       (coef_write),
     .coef_index       (coef_index),
diff -ruN a/rtl/mec_update.sv b/rtl/mec_update.sv
--- a/rtl/mec_update.sv
+++ b/rtl/mec_update.sv
@@ -9,6 +9,7 @@
   input  logic              freeze,
   input  logic [4:0]        shift,
   input  logic [7:0]        blocks,
+  input  logic [7:0]        hold,
   input  logic              load_request,
   input  logic              coef_write,
   input  logic [6:0]        coef_index,
@@ -124,6 +125,25 @@
     end
   end
 
+  // channels held in any cycle of the period's blocks, taken for its update
+  // at the boundary that ends it; the next period starts clear
+  logic [7:0] hold_seen;
+  logic [7:0] update_hold;
+
+  always_ff @(posedge clk) begin
+    if (!running) begin
+      hold_seen <= '0;
+      update_hold <= '0;
+    end else if (decision && adapt && (!period_active || period_end)) begin
+      hold_seen <= '0;
+      if (period_end) begin
+        update_hold <= hold_seen | hold;
+      end
+    end else begin
+      hold_seen <= hold_seen | hold;
+    end
+  end
+
   // the shift decoded per group into a one-hot select and into the accumulator
   // bits that must equal the sign for the step to fit in 15 bits
   always_ff @(posedge clk) begin
@@ -275,9 +295,17 @@
 
     assign fits = &(sweep_data[group][47:13] | ~sign_mask[group]) | ~|(sweep_data[group][47:13] & sign_mask[group]);
 
+    // a held channel's words take a zero step, so they are written back and
+    // sent unchanged
+    logic held;
+
+    assign held = update_hold[4*group + delay_word[2][5:4]];
+
     // a B outside 15 bits saturates every coefficient anyway
     always_ff @(posedge clk) begin
-      if (fits) begin
+      if (held) begin
+        step_base[group] <= '0;
+      end else if (fits) begin
         step_base[group] <= scaled;
       end else begin
         step_base[group] <= {sign, {14{~sign}}};
