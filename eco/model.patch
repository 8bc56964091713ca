--- a/model/fce_ref.sv	2026-12-21 10:24:56.609525595 +0000
+++ b/model/fce_ref.sv	2026-12-21 10:24:56.612436393 +0000
@@ -22,6 +22,8 @@
   localparam bit [15:0] ADDR_ERROR = 16'h0004;
   localparam bit [15:0] ADDR_CONFIG = 16'h0005;
   localparam bit [15:0] ADDR_CLEAR = 16'h0006;
+  localparam bit [15:0] ADDR_STOP_LIMIT = 16'h0007;
+  localparam bit [15:0] ADDR_STOP_COUNT = 16'h0008;
   localparam bit [15:0] ADDR_MATRIX = 16'h1000;
   localparam bit [15:0] ADDR_COUNTER = 16'h2000;
   localparam bit [15:0] ADDR_LOG = 16'h3000;
@@ -32,6 +34,8 @@
   localparam bit [7:0] LOG_POP = 8'h04;
 
   localparam bit [31:0] COUNTER_RETRY = 32'h8000_0000;
+  localparam bit [15:0] STOP_COUNT_MAX = 16'hffff;
+  localparam int STOP_STATES_LIMIT = 4096;
 
   // error flags
   localparam int ERROR_ENABLE_REFUSED = 0;
@@ -39,6 +43,13 @@
   localparam int ERROR_UNMAPPED = 2;
   localparam int ERROR_CLEAR_REFUSED = 3;
 
+  typedef enum int {
+    STOP_WRITE_NONE,
+    STOP_WRITE_CLEAR,
+    STOP_WRITE_LIMIT,
+    STOP_WRITE_MASK
+  } stop_write_t;
+
   typedef struct {
     bit [31:0] tag;
     bit [287:0] error;
@@ -253,6 +264,98 @@
     endfunction
   endclass
 
+  // One state of the stop unit. Requests judged at edge 4 are counted at
+  // the next edge.
+  class fce_stop_state;
+    bit flag;
+    bit [LANES-1:0] lanes;
+    bit [15:0] count;
+    bit [15:0] limit;
+    bit [4:0] mask;
+    bit [LANES-1:0] judged;
+    bit [LANES-1:0] pending;
+    bit acted;
+    bit [31:0] held[$];
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      flag = 1'b0;
+      lanes = '0;
+      count = '0;
+      limit = 16'd1;
+      mask = '0;
+      judged = '0;
+      pending = '0;
+      acted = 1'b0;
+      held.delete();
+    endfunction
+
+    function fce_stop_state copy();
+      fce_stop_state other;
+      other = new();
+      other.flag = flag;
+      other.lanes = lanes;
+      other.count = count;
+      other.limit = limit;
+      other.mask = mask;
+      other.judged = judged;
+      other.pending = pending;
+      other.acted = acted;
+      other.held = held;
+      return other;
+    endfunction
+
+    function bit [127:0] key();
+      return 128'({acted, flag, 8'(lanes), count, limit, mask, 8'(judged), 8'(pending)});
+    endfunction
+
+    function void clear();
+      flag = 1'b0;
+      lanes = '0;
+      count = '0;
+    endfunction
+
+    // a limit of 0 acts as 1
+    function void count_requests(bit [LANES-1:0] requests);
+      int total;
+      if (requests == 0)
+        return;
+      total = int'(count) + $countones(requests);
+      count = (total > int'(STOP_COUNT_MAX)) ? STOP_COUNT_MAX : 16'(total);
+      lanes |= requests;
+      if (count >= ((limit == 0) ? 16'd1 : limit))
+        flag = 1'b1;
+    endfunction
+
+    function void write(stop_write_t kind, bit [31:0] data);
+      case (kind)
+        STOP_WRITE_CLEAR: clear();
+        STOP_WRITE_LIMIT: limit = data[15:0];
+        STOP_WRITE_MASK: mask = data[4:0];
+        default: ;
+      endcase
+    endfunction
+
+    function bit [31:0] register(bit [15:0] addr);
+      case (addr)
+        ADDR_STOP_STATUS: return {16'h0, 8'(lanes), 7'h0, flag};
+        ADDR_STOP_LIMIT: return 32'(limit);
+        ADDR_STOP_COUNT: return 32'(count);
+        default: return 32'(mask);
+      endcase
+    endfunction
+
+    function bit holds(bit [31:0] value);
+      foreach (held[i])
+        if (held[i] == value)
+          return 1'b1;
+      return 1'b0;
+    endfunction
+  endclass
+
   class fce_model;
     fce_matrix matrix;
     bit [31:0] lane_copy[LANES][MATRIX_WORDS];
@@ -260,10 +363,12 @@
     bit [LANES-1:0] lane_enable;
     bit [LANES-1:0] lane_busy;
     bit [4:0] stop_mask;
-    bit stop_flag;
-    bit [LANES-1:0] stop_lanes;
-    bit [LANES-1:0] stop_lanes_known;
     bit [3:0] error_flags;
+    fce_stop_state stop_states[$];
+    stop_write_t stop_write_kind;
+    bit [31:0] stop_write_data;
+    bit stop_reading;
+    bit [15:0] stop_read_addr;
     fce_lane_model lane[LANES];
 
     function new();
@@ -277,14 +382,18 @@
 
     // the matrix copies keep their contents
     function void core_reset();
+      fce_stop_state state;
       written = '0;
       lane_enable = '0;
       lane_busy = '0;
       stop_mask = '0;
-      stop_flag = 1'b0;
-      stop_lanes = '0;
-      stop_lanes_known = '1;
       error_flags = '0;
+      state = new();
+      stop_states.delete();
+      stop_states.push_back(state);
+      stop_write_kind = STOP_WRITE_NONE;
+      if (stop_reading)
+        stop_states[0].held.push_back(stop_states[0].register(stop_read_addr));
       foreach (lane[i]) begin
         lane[i].clear_counters();
         lane[i].clear_log();
@@ -304,16 +413,191 @@
       lane[l].log_burst(r);
     endfunction
 
-    function void raise_stop(int l);
-      stop_flag = 1'b1;
-      stop_lanes[l] = 1'b1;
-      stop_lanes_known[l] = 1'b1;
+    // The stop unit is kept as the set of states that the host cannot tell
+    // apart. A write to it acts at a core edge that the host cannot see, so
+    // every edge of the access leaves its own state, and fail_stop and the
+    // reads then rule states out.
+
+    function void judge_stop(int l, burst_result_t r);
+      foreach (stop_states[i])
+        if (stop_request(r, stop_states[i].mask))
+          stop_states[i].judged[l] = 1'b1;
+    endfunction
+
+    function void merge_stop_states();
+      fce_stop_state kept[bit [127:0]];
+      fce_stop_state merged[$];
+      bit [127:0] k;
+      if (stop_states.size() < 2)
+        return;
+      foreach (stop_states[i]) begin
+        k = stop_states[i].key();
+        if (kept.exists(k)) begin
+          foreach (stop_states[i].held[v])
+            if (!kept[k].holds(stop_states[i].held[v]))
+              kept[k].held.push_back(stop_states[i].held[v]);
+        end else begin
+          kept[k] = stop_states[i];
+          merged.push_back(stop_states[i]);
+        end
+      end
+      stop_states = merged;
     endfunction
 
-    function void clear_stop();
-      stop_flag = 1'b0;
-      stop_lanes = '0;
-      stop_lanes_known = '1;
+    // one core edge outside the core reset
+    function void stop_edge();
+      fce_stop_state next[$];
+      fce_stop_state forked;
+      bit [31:0] value;
+      foreach (stop_states[i]) begin
+        if (stop_write_kind != STOP_WRITE_NONE && !stop_states[i].acted) begin
+          forked = stop_states[i].copy();
+          forked.acted = 1'b1;
+          if (stop_write_kind == STOP_WRITE_CLEAR) begin
+            forked.clear();
+            forked.count_requests(forked.pending);
+          end else begin
+            forked.count_requests(forked.pending);
+            forked.write(stop_write_kind, stop_write_data);
+          end
+          next.push_back(forked);
+        end
+        stop_states[i].count_requests(stop_states[i].pending);
+        next.push_back(stop_states[i]);
+      end
+      foreach (next[i]) begin
+        next[i].pending = next[i].judged;
+        next[i].judged = '0;
+        if (stop_reading) begin
+          value = next[i].register(stop_read_addr);
+          if (next[i].held.size() == 0 || next[i].held[$] != value)
+            next[i].held.push_back(value);
+        end
+      end
+      stop_states = next;
+      merge_stop_states();
+    endfunction
+
+    // keeps the states that show fail_stop as seen, or all if none does
+    function bit stop_observe(bit seen);
+      fce_stop_state kept[$];
+      foreach (stop_states[i])
+        if (stop_states[i].flag == seen)
+          kept.push_back(stop_states[i]);
+      if (kept.size() == 0)
+        return 1'b0;
+      stop_states = kept;
+      return 1'b1;
+    endfunction
+
+    function bit stop_flag();
+      return stop_states[0].flag;
+    endfunction
+
+    function bit stop_known(bit [15:0] addr);
+      foreach (stop_states[i])
+        if (stop_states[i].register(addr) != stop_states[0].register(addr))
+          return 1'b0;
+      return 1'b1;
+    endfunction
+
+    function stop_write_t stop_write_of(bit [15:0] addr, bit [31:0] data);
+      case (addr)
+        ADDR_STOP_STATUS: return data[0] ? STOP_WRITE_CLEAR : STOP_WRITE_NONE;
+        ADDR_STOP_LIMIT: return STOP_WRITE_LIMIT;
+        ADDR_STOP_MASK: return STOP_WRITE_MASK;
+        default: return STOP_WRITE_NONE;
+      endcase
+    endfunction
+
+    function bit is_stop_register(bit [15:0] addr);
+      return addr == ADDR_STOP_STATUS || addr == ADDR_STOP_LIMIT || addr == ADDR_STOP_COUNT;
+    endfunction
+
+    function void stop_write_open(stop_write_t kind, bit [31:0] data);
+      stop_write_kind = kind;
+      stop_write_data = data;
+      foreach (stop_states[i])
+        stop_states[i].acted = 1'b0;
+    endfunction
+
+    // The access has been acknowledged, so the write has acted. Where no
+    // state allows that, the write is applied now and 0 is returned.
+    function bit stop_write_close();
+      fce_stop_state kept[$];
+      bit found;
+      foreach (stop_states[i])
+        if (stop_states[i].acted)
+          kept.push_back(stop_states[i]);
+      found = kept.size() > 0;
+      if (found)
+        stop_states = kept;
+      else
+        foreach (stop_states[i])
+          stop_states[i].write(stop_write_kind, stop_write_data);
+      if (stop_write_kind == STOP_WRITE_MASK)
+        stop_mask = stop_write_data[4:0];
+      stop_write_end();
+      return found;
+    endfunction
+
+    // a write cut by the register-port reset may have acted or not
+    function void stop_write_cut();
+      stop_write_end();
+    endfunction
+
+    function void stop_write_end();
+      stop_write_kind = STOP_WRITE_NONE;
+      foreach (stop_states[i])
+        stop_states[i].acted = 1'b0;
+      merge_stop_states();
+    endfunction
+
+    function void stop_read_open(bit [15:0] addr);
+      stop_reading = 1'b1;
+      stop_read_addr = addr;
+      foreach (stop_states[i]) begin
+        stop_states[i].held.delete();
+        stop_states[i].held.push_back(stop_states[i].register(addr));
+      end
+    endfunction
+
+    // keeps the states that held the value read at some edge of the access
+    function bit stop_read_close(bit [31:0] rdata);
+      fce_stop_state kept[$];
+      foreach (stop_states[i]) begin
+        if (stop_states[i].holds(rdata))
+          kept.push_back(stop_states[i]);
+        stop_states[i].held.delete();
+      end
+      stop_reading = 1'b0;
+      if (kept.size() == 0)
+        return 1'b0;
+      stop_states = kept;
+      merge_stop_states();
+      return 1'b1;
+    endfunction
+
+    function string stop_values(bit [15:0] addr);
+      string text;
+      bit [31:0] values[$];
+      bit found;
+      text = "";
+      foreach (stop_states[i])
+        foreach (stop_states[i].held[v]) begin
+          found = 1'b0;
+          foreach (values[k])
+            if (values[k] == stop_states[i].held[v])
+              found = 1'b1;
+          if (!found)
+            values.push_back(stop_states[i].held[v]);
+        end
+      foreach (values[k])
+        if (k < 8)
+          text = {text, (k > 0) ? " " : "", $sformatf("%h", values[k])};
+      if (values.size() > 8)
+        text = {text, $sformatf(" and %0d more", values.size() - 8)};
+      return text;
     endfunction
 
     function bit is_mapped(bit we, bit [15:0] addr);
@@ -325,9 +609,9 @@
       offset = addr[7:0];
       case (region)
         4'h0: begin
-          if (addr[11:0] > 12'h006)
+          if (addr[11:0] > 12'h008)
             return 1'b0;
-          if (we && (addr == ADDR_STATUS || addr == ADDR_CONFIG))
+          if (we && (addr == ADDR_STATUS || addr == ADDR_CONFIG || addr == ADDR_STOP_COUNT))
             return 1'b0;
           return 1'b1;
         end
@@ -366,7 +650,9 @@
           case (addr)
             ADDR_LANE_ENABLE: return 32'(lane_enable);
             ADDR_STOP_MASK: return 32'(stop_mask);
-            ADDR_STOP_STATUS: return {16'h0, 8'(stop_lanes), 7'h0, stop_flag};
+            ADDR_STOP_STATUS: return stop_states[0].register(addr);
+            ADDR_STOP_LIMIT: return stop_states[0].register(addr);
+            ADDR_STOP_COUNT: return stop_states[0].register(addr);
             ADDR_STATUS: return status();
             ADDR_ERROR: return 32'(error_flags);
             ADDR_CONFIG: return 32'(LANES);
@@ -407,8 +693,20 @@
               else
                 lane_enable = data[LANES-1:0];
             end
-            ADDR_STOP_MASK: stop_mask = data[4:0];
-            ADDR_STOP_STATUS: if (data[0]) clear_stop();
+            ADDR_STOP_MASK: begin
+              stop_mask = data[4:0];
+              foreach (stop_states[i])
+                stop_states[i].write(STOP_WRITE_MASK, data);
+            end
+            ADDR_STOP_STATUS: begin
+              if (data[0])
+                foreach (stop_states[i])
+                  stop_states[i].write(STOP_WRITE_CLEAR, data);
+            end
+            ADDR_STOP_LIMIT: begin
+              foreach (stop_states[i])
+                stop_states[i].write(STOP_WRITE_LIMIT, data);
+            end
             ADDR_ERROR: error_flags &= ~data[3:0];
             ADDR_CLEAR: begin
               named = data[LANES-1:0] | data[8 +: LANES];
