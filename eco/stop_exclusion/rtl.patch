--- a/rtl/fce_regs.sv
+++ b/rtl/fce_regs.sv
@@ -20,6 +20,7 @@
 
   output logic [LANES-1:0]    lane_enable,
   output logic [4:0]          stop_mask,
+  output logic [LANES-1:0]    stop_exclude,
   output logic                stop_clear,
   output logic [15:0]         stop_limit,
   input  logic                fail_stop,
@@ -215,6 +216,7 @@
   logic [31:0] status_word;
   logic [31:0] stop_word;
   logic [31:0] enable_word;
+  logic [31:0] mask_word;
 
   always_comb begin
     status_word = 32'd0;
@@ -228,6 +230,9 @@
     stop_word[8 +: LANES] = stop_lanes;
     enable_word = 32'd0;
     enable_word[LANES-1:0] = lane_enable;
+    mask_word = 32'd0;
+    mask_word[4:0] = stop_mask;
+    mask_word[8 +: LANES] = stop_exclude;
   end
 
   logic [LANES-1:0] clear_counters;
@@ -380,7 +385,7 @@
   always_comb begin
     case (kind)
       LANE_ENABLE: kind_result = enable_word;
-      STOP_MASK: kind_result = {27'd0, stop_mask};
+      STOP_MASK: kind_result = mask_word;
       STOP_STATUS: kind_result = stop_word;
       STATUS: kind_result = status_word;
       ERROR: kind_result = {28'd0, error};
@@ -491,4 +496,11 @@
       stop_mask <= write_data_q[4:0];
   end
 
+  always_ff @(posedge mask_clk) begin
+    if (reset)
+      stop_exclude <= '0;
+    else
+      stop_exclude <= write_data_q[8 +: LANES];
+  end
+
 endmodule
--- a/rtl/fce_stop.sv
+++ b/rtl/fce_stop.sv
@@ -11,6 +11,7 @@
   input  logic [LANES-1:0]   link,
 
   input  logic [4:0]         stop_mask,
+  input  logic [LANES-1:0]   stop_exclude,
   input  logic               stop_clear,
   input  logic [15:0]        stop_limit,
   output logic [LANES-1:0]   stop_lanes,
@@ -51,7 +52,7 @@
         fail_valid[l] <= failed;
         fail_class[6*l +: 6] <= failed ? {code1, code0} : 6'd0;
         fail_link[l] <= failed && link[l];
-        request[l] <= failed && |(cause & stop_mask);
+        request[l] <= failed && |(cause & stop_mask) && !stop_exclude[l];
       end
     end
   end
--- a/rtl/fce_top.sv
+++ b/rtl/fce_top.sv
@@ -71,6 +71,7 @@
   logic [LANES-1:0]    lane_clearing;
   logic [LANES-1:0]    lane_enable;
   logic [4:0]          stop_mask;
+  logic [LANES-1:0]    stop_exclude;
   logic                stop_clear;
   logic [LANES-1:0]    stop_lanes;
   logic [15:0]         stop_limit;
@@ -113,6 +114,7 @@
     .lane_clearing(lane_clearing),
     .lane_enable(lane_enable),
     .stop_mask(stop_mask),
+    .stop_exclude(stop_exclude),
     .stop_clear(stop_clear),
     .stop_limit(stop_limit),
     .fail_stop(fail_stop),
@@ -229,6 +231,7 @@
     .class1(s3_class1),
     .link(s3_link),
     .stop_mask(stop_mask),
+    .stop_exclude(stop_exclude),
     .stop_clear(stop_clear),
     .stop_limit(stop_limit),
     .stop_lanes(stop_lanes),
