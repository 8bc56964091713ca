diff -ru a/rtl/fce_regs.sv b/rtl/fce_regs.sv
--- a/rtl/fce_regs.sv	2026-12-21 09:52:29.252376860 +0000
+++ b/rtl/fce_regs.sv	2026-12-21 09:52:36.314797440 +0000
@@ -21,8 +21,10 @@
   output logic [LANES-1:0]    lane_enable,
   output logic [4:0]          stop_mask,
   output logic                stop_clear,
+  output logic [15:0]         stop_limit,
   input  logic                fail_stop,
   input  logic [LANES-1:0]    stop_lanes,
+  input  logic [15:0]         stop_count,
 
   output logic                matrix_store,
   output logic [5:0]          matrix_word,
@@ -56,9 +58,11 @@
     COMMIT
   } state_t;
 
+  // PLAIN has no effect in the sequencer: a read of a write-only register, and
+  // every access to the stop limit and count, whose own select picks the word.
   typedef enum logic [3:0] {
     UNMAPPED,
-    WRITE_ONLY,
+    PLAIN,
     LANE_ENABLE,
     STOP_MASK,
     STOP_STATUS,
@@ -137,15 +141,17 @@
     decoded = UNMAPPED;
     case (region)
       4'h0: begin
-        if (address_q[11:3] == 9'd0) begin
-          case (offset[2:0])
-            3'd0: decoded = LANE_ENABLE;
-            3'd1: decoded = STOP_MASK;
-            3'd2: decoded = STOP_STATUS;
-            3'd3: decoded = write_q ? UNMAPPED : STATUS;
-            3'd4: decoded = ERROR;
-            3'd5: decoded = write_q ? UNMAPPED : CONFIG;
-            3'd6: decoded = write_q ? CLEAR : WRITE_ONLY;
+        if (address_q[11:4] == 8'd0) begin
+          case (offset[3:0])
+            4'd0: decoded = LANE_ENABLE;
+            4'd1: decoded = STOP_MASK;
+            4'd2: decoded = STOP_STATUS;
+            4'd3: decoded = write_q ? UNMAPPED : STATUS;
+            4'd4: decoded = ERROR;
+            4'd5: decoded = write_q ? UNMAPPED : CONFIG;
+            4'd6: decoded = write_q ? CLEAR : PLAIN;
+            4'd7: decoded = PLAIN;
+            4'd8: decoded = write_q ? UNMAPPED : PLAIN;
             default: decoded = UNMAPPED;
           endcase
         end
@@ -167,7 +173,7 @@
             8'd1: decoded = write_q ? UNMAPPED : LOG_DROPPED;
             8'd2: decoded = write_q ? UNMAPPED : LOG_RECORD;
             8'd3: decoded = write_q ? UNMAPPED : LOG_RECORD;
-            8'd4: decoded = write_q ? LOG_POP : WRITE_ONLY;
+            8'd4: decoded = write_q ? LOG_POP : PLAIN;
             default: decoded = UNMAPPED;
           endcase
         end
@@ -353,23 +359,50 @@
     end
   end
 
+  // stop limit and count select, set with the kind
+  logic limit_select;
+  logic count_select;
+
   always_ff @(posedge clk) begin
+    if (reset || port_reset_sync) begin
+      limit_select <= 1'b0;
+      count_select <= 1'b0;
+    end else if (state == DECODE) begin
+      limit_select <= address_q == 16'h0007;
+      count_select <= address_q == 16'h0008;
+    end
+  end
+
+  // The word of the other kinds stays a signal of its own, so that the stop
+  // words join it at the register as a select in front.
+  (* keep *) logic [31:0] kind_result;
+
+  always_comb begin
     case (kind)
-      LANE_ENABLE: result <= enable_word;
-      STOP_MASK: result <= {27'd0, stop_mask};
-      STOP_STATUS: result <= stop_word;
-      STATUS: result <= status_word;
-      ERROR: result <= {28'd0, error};
-      CONFIG: result <= 32'(LANES);
-      MATRIX_READ: result <= lane_matrix;
-      COUNTER: result <= lane_counter;
-      LOG_STATUS: result <= lane_log_status;
-      LOG_DROPPED: result <= lane_log_dropped;
-      LOG_RECORD: result <= lane_record;
-      default: result <= 32'd0;
+      LANE_ENABLE: kind_result = enable_word;
+      STOP_MASK: kind_result = {27'd0, stop_mask};
+      STOP_STATUS: kind_result = stop_word;
+      STATUS: kind_result = status_word;
+      ERROR: kind_result = {28'd0, error};
+      CONFIG: kind_result = 32'(LANES);
+      MATRIX_READ: kind_result = lane_matrix;
+      COUNTER: kind_result = lane_counter;
+      LOG_STATUS: kind_result = lane_log_status;
+      LOG_DROPPED: kind_result = lane_log_dropped;
+      LOG_RECORD: kind_result = lane_record;
+      default: kind_result = 32'd0;
     endcase
   end
 
+  always_ff @(posedge clk) begin
+    if (limit_select)
+      result <= {16'd0, stop_limit};
+    else if (count_select)
+      result <= {16'd0, stop_count};
+    else
+      result <= kind_result;
+  end
+
   // the matrix word counts as written once it is stored
   always_ff @(posedge clk) begin
     if (reset)
@@ -413,6 +446,13 @@
 
   always_ff @(posedge clk) begin
     if (reset)
+      stop_limit <= 16'd1;
+    else if (commit && limit_select && write_q)
+      stop_limit <= write_data_q[15:0];
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset)
       error <= 4'd0;
     else if (commit && kind == ERROR && write_q)
       error <= error & ~write_data_q[3:0];
diff -ru a/rtl/fce_stop.sv b/rtl/fce_stop.sv
--- a/rtl/fce_stop.sv	2026-12-21 09:52:29.252570445 +0000
+++ b/rtl/fce_stop.sv	2026-12-21 10:30:24.174548081 +0000
@@ -12,7 +12,9 @@
 
   input  logic [4:0]         stop_mask,
   input  logic               stop_clear,
+  input  logic [15:0]        stop_limit,
   output logic [LANES-1:0]   stop_lanes,
+  output logic [15:0]        stop_count,
 
   output logic [LANES-1:0]   fail_valid,
   output logic [6*LANES-1:0] fail_class,
@@ -54,14 +56,50 @@
     end
   end
 
-  // a request at the edge of a clear wins
+  // requests counted at this edge
+  logic [$clog2(LANES+1)-1:0] added;
+  logic [16:0]    gap;
+  logic [LANES:0] reaches;
+  logic [LANES:0] saturates;
+  logic           reached;
+  logic           reached_after_clear;
+
+  always_comb begin
+    added = '0;
+    for (int l = 0; l < LANES; l++) begin
+      added = added + $bits(added)'(request[l]);
+    end
+  end
+
+  // The requests and the clear come late in the cycle, so the distance from the
+  // count to the limit and to saturation is worked out from the registers alone,
+  // and the requests only pick one of the outcomes. The count is compared before
+  // saturation, so a limit of 0 acts as 1. A request at the edge of a clear
+  // counts into the new count.
+  assign gap = {1'b0, stop_limit} - {1'b0, stop_count};
+
+  for (genvar k = 0; k <= LANES; k++) begin : g_outcome
+    assign reaches[k] = $signed(gap) <= $signed(17'(k));
+    assign saturates[k] = {1'b0, stop_count} + 17'(k) > 17'hffff;
+  end
+
+  assign reached = |request && reaches[added];
+  assign reached_after_clear = |request && 16'(added) >= stop_limit;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       fail_stop <= 1'b0;
       stop_lanes <= '0;
+      stop_count <= 16'd0;
     end else begin
-      fail_stop <= (fail_stop && !stop_clear) || |request;
       stop_lanes <= (stop_lanes & ~{LANES{stop_clear}}) | request;
+      if (stop_clear) begin
+        fail_stop <= reached_after_clear;
+        stop_count <= 16'(added);
+      end else begin
+        fail_stop <= fail_stop || reached;
+        stop_count <= saturates[added] ? 16'hffff : stop_count + 16'(added);
+      end
     end
   end
 
diff -ru a/rtl/fce_top.sv b/rtl/fce_top.sv
--- a/rtl/fce_top.sv	2026-12-21 09:52:29.252897285 +0000
+++ b/rtl/fce_top.sv	2026-12-21 09:52:29.488055105 +0000
@@ -73,6 +73,8 @@
   logic [4:0]          stop_mask;
   logic                stop_clear;
   logic [LANES-1:0]    stop_lanes;
+  logic [15:0]         stop_limit;
+  logic [15:0]         stop_count;
   logic                matrix_store;
   logic [5:0]          matrix_word;
   logic [31:0]         matrix_data;
@@ -112,8 +114,10 @@
     .lane_enable(lane_enable),
     .stop_mask(stop_mask),
     .stop_clear(stop_clear),
+    .stop_limit(stop_limit),
     .fail_stop(fail_stop),
     .stop_lanes(stop_lanes),
+    .stop_count(stop_count),
     .matrix_store(matrix_store),
     .matrix_word(matrix_word),
     .matrix_data(matrix_data),
@@ -226,7 +230,9 @@
     .link(s3_link),
     .stop_mask(stop_mask),
     .stop_clear(stop_clear),
+    .stop_limit(stop_limit),
     .stop_lanes(stop_lanes),
+    .stop_count(stop_count),
     .fail_valid(fail_valid),
     .fail_class(fail_class),
     .fail_link(fail_link),
