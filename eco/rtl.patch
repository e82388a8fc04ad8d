diff -ru a/rtl/dbs.sv b/rtl/dbs.sv
--- a/rtl/dbs.sv
+++ b/rtl/dbs.sv
@@ -61,6 +61,7 @@
   // Control registers
   logic        cfg_enable;
   logic        cfg_lock_enable;
+  logic        cfg_lock_hold;
   logic [6:0]  cfg_range_walk;
   logic [15:0] cfg_accel;
   logic [15:0] cfg_doppler_init;
@@ -80,6 +81,7 @@
   logic [15:0] ctx_doppler_init;
   logic [2:0]  ctx_loop_gain;
   logic        ctx_lock_en;
+  logic        ctx_lock_hold;
   logic [15:0] ctx_range_start;
   logic [11:0] ctx_range_step;
   logic [15:0] ctx_angle_center;
@@ -232,6 +234,7 @@
     .irq(irq),
     .cfg_enable(cfg_enable),
     .cfg_lock_enable(cfg_lock_enable),
+    .cfg_lock_hold(cfg_lock_hold),
     .cfg_range_walk(cfg_range_walk),
     .cfg_accel(cfg_accel),
     .cfg_doppler_init(cfg_doppler_init),
@@ -299,6 +302,7 @@
     .cfg_doppler_init(cfg_doppler_init),
     .cfg_loop_gain(cfg_loop_gain),
     .cfg_lock_en(cfg_lock_enable),
+    .cfg_lock_hold(cfg_lock_hold),
     .cfg_range_start(cfg_range_start),
     .cfg_range_step(cfg_range_step),
     .cfg_angle_center(cfg_angle_center),
@@ -312,6 +316,7 @@
     .ctx_doppler_init(ctx_doppler_init),
     .ctx_loop_gain(ctx_loop_gain),
     .ctx_lock_en(ctx_lock_en),
+    .ctx_lock_hold(ctx_lock_hold),
     .ctx_range_start(ctx_range_start),
     .ctx_range_step(ctx_range_step),
     .ctx_angle_center(ctx_angle_center),
@@ -356,6 +361,7 @@
     .ctx_doppler_init(ctx_doppler_init),
     .ctx_loop_gain(ctx_loop_gain),
     .ctx_lock_en(ctx_lock_en),
+    .ctx_lock_hold(ctx_lock_hold),
     .centroid_valid(centroid_valid),
     .centroid(centroid),
     .centroid_take(centroid_take),
diff -ru a/rtl/dbs_comp.sv b/rtl/dbs_comp.sv
--- a/rtl/dbs_comp.sv
+++ b/rtl/dbs_comp.sv
@@ -20,6 +20,7 @@
   input  logic [15:0]        ctx_doppler_init,
   input  logic [2:0]         ctx_loop_gain,
   input  logic               ctx_lock_en,
+  input  logic               ctx_lock_hold,
 
   // Clutter lock
   input  logic               centroid_valid,
@@ -316,7 +317,7 @@
         update_offset_q <= 1'b1;
         if (use_init_q) begin
           offset_q <= ctx_doppler_init;
-        end else begin
+        end else if (!ctx_lock_hold) begin
           offset_q <= offset_q + delta_q;
         end
       end
diff -ru a/rtl/dbs_dwell.sv b/rtl/dbs_dwell.sv
--- a/rtl/dbs_dwell.sv
+++ b/rtl/dbs_dwell.sv
@@ -23,6 +23,7 @@
   input  logic [15:0] cfg_doppler_init,
   input  logic [2:0]  cfg_loop_gain,
   input  logic        cfg_lock_en,
+  input  logic        cfg_lock_hold,
   input  logic [15:0] cfg_range_start,
   input  logic [11:0] cfg_range_step,
   input  logic [15:0] cfg_angle_center,
@@ -38,6 +39,7 @@
   output logic [15:0] ctx_doppler_init,
   output logic [2:0]  ctx_loop_gain,
   output logic        ctx_lock_en,
+  output logic        ctx_lock_hold,
   output logic [15:0] ctx_range_start,
   output logic [11:0] ctx_range_step,
   output logic [15:0] ctx_angle_center,
@@ -112,6 +114,7 @@
   logic [15:0] doppler_init_q;
   logic [2:0]  loop_gain_q;
   logic        lock_en_q;
+  logic        lock_hold_q;
   logic [15:0] range_start_q;
   logic [11:0] range_step_q;
   logic [15:0] angle_center_q;
@@ -230,6 +233,7 @@
       doppler_init_q <= '0;
       loop_gain_q <= '0;
       lock_en_q <= 1'b0;
+      lock_hold_q <= 1'b0;
       range_start_q <= '0;
       range_step_q <= '0;
       angle_center_q <= '0;
@@ -243,6 +247,7 @@
       doppler_init_q <= cfg_doppler_init;
       loop_gain_q <= cfg_loop_gain;
       lock_en_q <= cfg_lock_en;
+      lock_hold_q <= cfg_lock_hold;
       range_start_q <= cfg_range_start;
       range_step_q <= cfg_range_step;
       angle_center_q <= cfg_angle_center;
@@ -277,6 +282,7 @@
       ctx_doppler_init <= '0;
       ctx_loop_gain <= '0;
       ctx_lock_en <= 1'b0;
+      ctx_lock_hold <= 1'b0;
       ctx_range_start <= '0;
       ctx_range_step <= '0;
       ctx_angle_center <= '0;
@@ -290,6 +296,7 @@
       ctx_doppler_init <= doppler_init_q;
       ctx_loop_gain <= loop_gain_q;
       ctx_lock_en <= lock_en_q;
+      ctx_lock_hold <= lock_hold_q;
       ctx_range_start <= range_start_q;
       ctx_range_step <= range_step_q;
       ctx_angle_center <= angle_center_q;
diff -ru a/rtl/dbs_pkg.sv b/rtl/dbs_pkg.sv
--- a/rtl/dbs_pkg.sv
+++ b/rtl/dbs_pkg.sv
@@ -47,6 +47,6 @@
   localparam logic [7:0] REG_TILE_COUNT = 8'h48;
   localparam logic [7:0] REG_ID = 8'h4C;
 
-  localparam logic [31:0] BLOCK_ID = 32'h0DB5_0100;
+  localparam logic [31:0] BLOCK_ID = 32'h0DB5_0101;
 
 endpackage
diff -ru a/rtl/dbs_regs.sv b/rtl/dbs_regs.sv
--- a/rtl/dbs_regs.sv
+++ b/rtl/dbs_regs.sv
@@ -28,6 +28,7 @@
 
   output logic        cfg_enable,
   output logic        cfg_lock_enable,
+  output logic        cfg_lock_hold,
   output logic [6:0]  cfg_range_walk,
   output logic [15:0] cfg_accel,
   output logic [15:0] cfg_doppler_init,
@@ -75,7 +76,7 @@
   logic [31:0] read_value;
 
   // Register file
-  logic [1:0]  ctrl_value;
+  logic [2:0]  ctrl_value;
   logic [EVENTS-1:0] irq_status;
   logic [EVENTS-1:0] irq_enable;
   logic [EVENTS-1:0] irq_status_next;
@@ -197,7 +198,7 @@
   always_comb begin
     read_value = '0;
     case (read_address)
-      REG_CTRL[7:2]:            read_value[1:0] = ctrl_value;
+      REG_CTRL[7:2]:            read_value[2:0] = ctrl_value;
       REG_STATUS[7:2]:          read_value[5:0] = status_sample;
       REG_IRQ_STATUS[7:2]:      read_value[EVENTS-1:0] = irq_status;
       REG_IRQ_ENABLE[7:2]:      read_value[EVENTS-1:0] = irq_enable;
@@ -238,7 +239,7 @@
       cfg_tile_subpatches <= 8'd1;
     end else if (write_fire) begin
       if (hit(write_address, REG_CTRL)) begin
-        ctrl_value <= 2'(merge(32'(ctrl_value), write_data, write_strobe));
+        ctrl_value <= 3'(merge(32'(ctrl_value), write_data, write_strobe));
       end
       if (hit(write_address, REG_RANGE_WALK)) begin
         cfg_range_walk <= 7'(merge(32'(cfg_range_walk), write_data, write_strobe));
@@ -278,6 +279,7 @@
 
   assign cfg_enable = ctrl_value[0];
   assign cfg_lock_enable = ctrl_value[1];
+  assign cfg_lock_hold = ctrl_value[2];
 
   // Clear a status bit on a written 1, but let a new event win
   always_comb begin
