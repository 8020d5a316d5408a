diff --git a/rtl/top/yotei_mse_monitor.sv b/rtl/top/yotei_mse_monitor.sv
index 4b438e8..f52a927 100644
--- a/rtl/top/yotei_mse_monitor.sv
+++ b/rtl/top/yotei_mse_monitor.sv
@@ -12,8 +12,11 @@ module yotei_mse_monitor (
   input  logic [6:0]   target,
   input  logic [3:0]   window,
   input  logic         clear,
+  input  logic [30:0]  threshold,
+  input  logic         limit_set,
 
-  output logic [127:0] mse
+  output logic [127:0] mse,
+  output logic [3:0]   alarm_set
 );
 
   // Error magnitude
@@ -64,6 +67,8 @@ module yotei_mse_monitor (
   logic         window_end;
 
   logic [30:0]  accumulator_selected;
+  logic [3:0]   publish_flags;
+  logic [123:0] publisheds;
   logic [14:0]  count_selected;
 
   always_comb begin
@@ -130,6 +135,36 @@ module yotei_mse_monitor (
     end
 
     assign mse[32 * k +: 32] = {1'b0, published};
+
+    // Publish flag for the alarm compare
+    logic publish_flag;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        publish_flag <= 1'b0;
+      end else begin
+        publish_flag <= hit && window_end && !clear;
+      end
+    end
+
+    assign publish_flags[k] = publish_flag;
+    assign publisheds[31 * k +: 31] = published;
   end
 
+  // Alarm compare
+  // A lane publishes at most one track a cycle, and its sum is compared in
+  // the next cycle, so the compare adds nothing to the accumulate path.
+  logic [30:0] published_selected;
+
+  always_comb begin
+    published_selected = '0;
+    for (int k = 0; k < 4; k++) begin
+      if (publish_flags[k]) begin
+        published_selected = published_selected | publisheds[31 * k +: 31];
+      end
+    end
+  end
+
+  assign alarm_set = (limit_set && (published_selected > threshold)) ? publish_flags : 4'b0000;
+
 endmodule
diff --git a/rtl/top/yotei_register_file.sv b/rtl/top/yotei_register_file.sv
index 17f239b..df9b75d 100644
--- a/rtl/top/yotei_register_file.sv
+++ b/rtl/top/yotei_register_file.sv
@@ -34,6 +34,9 @@ module yotei_register_file #(
   input  logic         delay_filled,
   input  logic [3:0]   partition_drained,
   input  logic [511:0] mse,
+  input  logic [15:0]  mse_alarm_set,
+  output logic [30:0]  mse_threshold,
+  output logic         mse_limit_set,
   output logic         channel_idle,
 
   output logic         mbist_register_start,
@@ -65,6 +68,8 @@ module yotei_register_file #(
   localparam logic [9:0] ADDRESS_MBIST_STATUS = 10'd10;
   localparam logic [9:0] ADDRESS_WIN_ADDR = 10'd12;
   localparam logic [9:0] ADDRESS_WIN_DATA = 10'd13;
+  localparam logic [9:0] ADDRESS_MSE_LIMIT = 10'd14;
+  localparam logic [9:0] ADDRESS_MSE_ALARM = 10'd15;
   localparam logic [5:0] BLOCK_CAL = 6'h04;
   localparam logic [5:0] BLOCK_MSE = 6'h08;
 
@@ -199,6 +204,64 @@ module yotei_register_file #(
     endcase
   end
 
+  // MSE alarm
+  // The alarm's read data and its two addresses come in after the read
+  // multiplexer and the action decode, which stay as in release 1.0: the
+  // alarm was added as an ECO on the routed top, and a new arm in the
+  // multiplexer would have changed every read-data bit's cone. The two nets
+  // are kept so that the ECO finds them in the synthesized netlist.
+  logic        alarm_decode;
+  logic        limit_write;
+  logic        window_write;
+  logic [15:0] alarm_clear;
+  logic [15:0] limit_next;
+  logic [3:0]  window_next;
+  logic [31:0] threshold_next;
+  logic [15:0] mse_limit;
+  logic [15:0] mse_alarm;
+
+  (* keep *) logic        alarm_access;
+  (* keep *) logic [15:0] alarm_read_data;
+
+  assign alarm_decode = (state == DECODE) && reset_early_n;
+  assign alarm_access = alarm_decode && (op_index == ADDRESS_MSE_LIMIT || op_index == ADDRESS_MSE_ALARM);
+  assign limit_write = alarm_decode && op_write && (op_index == ADDRESS_MSE_LIMIT);
+  assign window_write = alarm_decode && op_write && (op_index == ADDRESS_MSE_WINDOW);
+  assign alarm_clear = (alarm_decode && op_write && (op_index == ADDRESS_MSE_ALARM)) ? op_data : 16'h0000;
+
+  always_comb begin
+    alarm_read_data = '0;
+    if (alarm_decode && !op_write) begin
+      case (op_index)
+        ADDRESS_STATUS:    alarm_read_data[4] = |mse_alarm;
+        ADDRESS_MSE_LIMIT: alarm_read_data = mse_limit;
+        ADDRESS_MSE_ALARM: alarm_read_data = mse_alarm;
+        default: ;
+      endcase
+    end
+  end
+
+  // Threshold L x 2^W + 2^W - 1, formed as L shifted up with W ones below
+  // it. It follows a write of L or W on the same edge, so each comparison
+  // uses L and W as they are at its own edge.
+  assign limit_next = limit_write ? op_data : mse_limit;
+  assign window_next = window_write ? op_data[3:0] : mse_window;
+  assign threshold_next = (32'(limit_next) << window_next) | ~(32'hFFFF_FFFF << window_next);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      mse_limit <= '0;
+      mse_threshold <= '0;
+      mse_alarm <= '0;
+    end else begin
+      mse_limit <= limit_next;
+      mse_threshold <= threshold_next[30:0];
+      mse_alarm <= mse_alarm_set | (mse_alarm & ~alarm_clear);
+    end
+  end
+
+  assign mse_limit_set = (mse_limit != 16'h0000);
+
   // Outcome of a decoded transfer
   typedef enum logic [2:0] {
     DO_ERROR,
@@ -357,17 +420,17 @@ module yotei_register_file #(
 
           DECODE: begin
             acknowledge_error <= 1'b0;
-            acknowledge_data <= '0;
+            acknowledge_data <= {16'h0000, alarm_read_data};
             loop_second <= (op_index == ADDRESS_LOOP);
             case (action)
               DO_ERROR: begin
                 acknowledge <= 1'b1;
-                acknowledge_error <= 1'b1;
+                acknowledge_error <= !alarm_access;
                 state <= ACK;
               end
               DO_REPLY: begin
                 acknowledge <= 1'b1;
-                acknowledge_data <= read_value;
+                acknowledge_data <= read_value | {16'h0000, alarm_read_data};
                 state <= ACK;
               end
               DO_LOCAL, DO_START: begin
diff --git a/rtl/top/yotei_top.sv b/rtl/top/yotei_top.sv
index dba7d97..0d3b46c 100644
--- a/rtl/top/yotei_top.sv
+++ b/rtl/top/yotei_top.sv
@@ -165,6 +165,9 @@ module yotei_top (
   logic         delay_filled;
   logic [3:0]   partition_drained;
   logic [511:0] mse;
+  logic [15:0]  mse_alarm_set;
+  logic [30:0]  mse_threshold;
+  logic         mse_limit_set;
   logic         channel_idle;
   logic         access_active;
   logic         mbist_register_start;
@@ -204,6 +207,9 @@ module yotei_top (
     .delay_filled         (delay_filled),
     .partition_drained    (partition_drained),
     .mse                  (mse),
+    .mse_alarm_set        (mse_alarm_set),
+    .mse_threshold        (mse_threshold),
+    .mse_limit_set        (mse_limit_set),
     .channel_idle         (channel_idle),
     .mbist_register_start (mbist_register_start),
     .mbist_busy           (mbist_busy),
@@ -479,21 +485,26 @@ module yotei_top (
 
   // Error monitors, track 4k + p on lane p
   logic [127:0] lane_mse [4];
+  logic [3:0]   lane_alarm_set [4];
 
   for (genvar p = 0; p < 4; p++) begin : g_mse
     yotei_mse_monitor u_mse (
-      .clk     (clk_top),
-      .rst_n   (core_rst_n),
-      .scan_en (scan_en),
-      .lane    (det_data[12 * p +: 12]),
-      .target  (target),
-      .window  (mse_window),
-      .clear   (enable_rise),
-      .mse     (lane_mse[p])
+      .clk       (clk_top),
+      .rst_n     (core_rst_n),
+      .scan_en   (scan_en),
+      .lane      (det_data[12 * p +: 12]),
+      .target    (target),
+      .window    (mse_window),
+      .clear     (enable_rise),
+      .threshold (mse_threshold),
+      .limit_set (mse_limit_set),
+      .mse       (lane_mse[p]),
+      .alarm_set (lane_alarm_set[p])
     );
 
     for (genvar k = 0; k < 4; k++) begin : g_track
       assign mse[32 * (4 * k + p) +: 32] = lane_mse[p][32 * k +: 32];
+      assign mse_alarm_set[4 * k + p] = lane_alarm_set[p][k];
     end
   end
 
