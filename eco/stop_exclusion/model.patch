--- a/model/fce_ref.sv
+++ b/model/fce_ref.sv
@@ -118,6 +118,13 @@
     return r.link & mask[4];
   endfunction
 
+  function automatic bit [31:0] mask_register(bit [4:0] mask, bit [LANES-1:0] excluded);
+    bit [31:0] value;
+    value = 32'(mask);
+    value[8 +: LANES] = excluded;
+    return value;
+  endfunction
+
   class fce_matrix;
     bit [31:0] words[MATRIX_WORDS];
     bit [7:0] columns[COLUMNS];
@@ -272,6 +279,7 @@
     bit [15:0] count;
     bit [15:0] limit;
     bit [4:0] mask;
+    bit [LANES-1:0] excluded;
     bit [LANES-1:0] judged;
     bit [LANES-1:0] pending;
     bit acted;
@@ -287,6 +295,7 @@
       count = '0;
       limit = 16'd1;
       mask = '0;
+      excluded = '0;
       judged = '0;
       pending = '0;
       acted = 1'b0;
@@ -301,6 +310,7 @@
       other.count = count;
       other.limit = limit;
       other.mask = mask;
+      other.excluded = excluded;
       other.judged = judged;
       other.pending = pending;
       other.acted = acted;
@@ -309,7 +319,7 @@
     endfunction
 
     function bit [127:0] key();
-      return 128'({acted, flag, 8'(lanes), count, limit, mask, 8'(judged), 8'(pending)});
+      return 128'({acted, flag, 8'(lanes), count, limit, mask, 8'(excluded), 8'(judged), 8'(pending)});
     endfunction
 
     function void clear();
@@ -334,7 +344,10 @@
       case (kind)
         STOP_WRITE_CLEAR: clear();
         STOP_WRITE_LIMIT: limit = data[15:0];
-        STOP_WRITE_MASK: mask = data[4:0];
+        STOP_WRITE_MASK: begin
+          mask = data[4:0];
+          excluded = data[8 +: LANES];
+        end
         default: ;
       endcase
     endfunction
@@ -344,7 +357,7 @@
         ADDR_STOP_STATUS: return {16'h0, 8'(lanes), 7'h0, flag};
         ADDR_STOP_LIMIT: return 32'(limit);
         ADDR_STOP_COUNT: return 32'(count);
-        default: return 32'(mask);
+        default: return mask_register(mask, excluded);
       endcase
     endfunction
 
@@ -363,6 +376,7 @@
     bit [LANES-1:0] lane_enable;
     bit [LANES-1:0] lane_busy;
     bit [4:0] stop_mask;
+    bit [LANES-1:0] stop_excluded;
     bit [3:0] error_flags;
     fce_stop_state stop_states[$];
     stop_write_t stop_write_kind;
@@ -387,6 +401,7 @@
       lane_enable = '0;
       lane_busy = '0;
       stop_mask = '0;
+      stop_excluded = '0;
       error_flags = '0;
       state = new();
       stop_states.delete();
@@ -420,10 +435,14 @@
 
     function void judge_stop(int l, burst_result_t r);
       foreach (stop_states[i])
-        if (stop_request(r, stop_states[i].mask))
+        if (!stop_states[i].excluded[l] && stop_request(r, stop_states[i].mask))
           stop_states[i].judged[l] = 1'b1;
     endfunction
 
+    function bit lane_request(int l, burst_result_t r);
+      return !stop_excluded[l] && stop_request(r, stop_mask);
+    endfunction
+
     function void merge_stop_states();
       fce_stop_state kept[bit [127:0]];
       fce_stop_state merged[$];
@@ -535,8 +554,10 @@
       else
         foreach (stop_states[i])
           stop_states[i].write(stop_write_kind, stop_write_data);
-      if (stop_write_kind == STOP_WRITE_MASK)
+      if (stop_write_kind == STOP_WRITE_MASK) begin
         stop_mask = stop_write_data[4:0];
+        stop_excluded = stop_write_data[8 +: LANES];
+      end
       stop_write_end();
       return found;
     endfunction
@@ -649,7 +670,7 @@
         4'h0: begin
           case (addr)
             ADDR_LANE_ENABLE: return 32'(lane_enable);
-            ADDR_STOP_MASK: return 32'(stop_mask);
+            ADDR_STOP_MASK: return mask_register(stop_mask, stop_excluded);
             ADDR_STOP_STATUS: return stop_states[0].register(addr);
             ADDR_STOP_LIMIT: return stop_states[0].register(addr);
             ADDR_STOP_COUNT: return stop_states[0].register(addr);
@@ -695,6 +716,7 @@
             end
             ADDR_STOP_MASK: begin
               stop_mask = data[4:0];
+              stop_excluded = data[8 +: LANES];
               foreach (stop_states[i])
                 stop_states[i].write(STOP_WRITE_MASK, data);
             end
