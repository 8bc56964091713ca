--- a/rtl/fce_regs.sv
+++ b/rtl/fce_regs.sv
@@ -20,6 +20,7 @@
 
   output logic [LANES-1:0]    lane_enable,
   output logic [4:0]          stop_mask,
+  output logic                link_mask,
   output logic                stop_clear,
   output logic [15:0]         stop_limit,
   input  logic                fail_stop,
@@ -380,7 +381,7 @@
   always_comb begin
     case (kind)
       LANE_ENABLE: kind_result = enable_word;
-      STOP_MASK: kind_result = {27'd0, stop_mask};
+      STOP_MASK: kind_result = {23'd0, link_mask, 3'd0, stop_mask};
       STOP_STATUS: kind_result = stop_word;
       STATUS: kind_result = status_word;
       ERROR: kind_result = {28'd0, error};
@@ -484,11 +485,15 @@
       lane_enable <= write_data_q[LANES-1:0];
   end
 
+  // bit 8 masks lane 2's fail_link
   always_ff @(posedge mask_clk) begin
-    if (reset)
+    if (reset) begin
       stop_mask <= 5'd0;
-    else
+      link_mask <= 1'b0;
+    end else begin
       stop_mask <= write_data_q[4:0];
+      link_mask <= write_data_q[8];
+    end
   end
 
 endmodule
--- a/rtl/fce_stop.sv
+++ b/rtl/fce_stop.sv
@@ -11,6 +11,7 @@
   input  logic [LANES-1:0]   link,
 
   input  logic [4:0]         stop_mask,
+  input  logic               link_mask,
   input  logic               stop_clear,
   input  logic [15:0]        stop_limit,
   output logic [LANES-1:0]   stop_lanes,
@@ -29,6 +30,7 @@
     logic [2:0] code0;
     logic [2:0] code1;
     logic [4:0] cause;
+    logic       link_masked;
 
     assign failed = burst_valid[l] && burst_fail[l];
     assign code0 = class0[3*l +: 3];
@@ -40,6 +42,9 @@
     end
     assign cause[4] = link[l];
 
+    // only lane 2 has a mask of its own
+    assign link_masked = l == 2 && link_mask;
+
     // port registers on the free clock
     always_ff @(posedge clk) begin
       if (reset) begin
@@ -50,7 +55,7 @@
       end else begin
         fail_valid[l] <= failed;
         fail_class[6*l +: 6] <= failed ? {code1, code0} : 6'd0;
-        fail_link[l] <= failed && link[l];
+        fail_link[l] <= failed && link[l] && !link_masked;
         request[l] <= failed && |(cause & stop_mask);
       end
     end
--- a/rtl/fce_top.sv
+++ b/rtl/fce_top.sv
@@ -71,6 +71,7 @@
   logic [LANES-1:0]    lane_clearing;
   logic [LANES-1:0]    lane_enable;
   logic [4:0]          stop_mask;
+  logic                link_mask;
   logic                stop_clear;
   logic [LANES-1:0]    stop_lanes;
   logic [15:0]         stop_limit;
@@ -113,6 +114,7 @@
     .lane_clearing(lane_clearing),
     .lane_enable(lane_enable),
     .stop_mask(stop_mask),
+    .link_mask(link_mask),
     .stop_clear(stop_clear),
     .stop_limit(stop_limit),
     .fail_stop(fail_stop),
@@ -229,6 +231,7 @@
     .class1(s3_class1),
     .link(s3_link),
     .stop_mask(stop_mask),
+    .link_mask(link_mask),
     .stop_clear(stop_clear),
     .stop_limit(stop_limit),
     .stop_lanes(stop_lanes),
