diff -ruN a/tb/fce_tb.sv b/tb/fce_tb.sv
--- a/tb/fce_tb.sv	2026-12-21 10:24:56.599786596 +0000
+++ b/tb/fce_tb.sv	2026-12-21 10:24:56.603129719 +0000
@@ -110,13 +110,6 @@
   int unsigned reset_high_edge;
 
   // stop tracking
-  bit stop_next;
-  bit [L-1:0] stop_next_lanes;
-  bit stop_state;
-  bit clear_window;
-  bit clear_seen;
-  bit clear_hide_possible;
-  bit [L-1:0] clear_window_lanes;
   bit first_stop_found;
   bit first_stop_measured;
   int unsigned first_stop_capture;
@@ -266,13 +259,10 @@
     if (accepted_bursts == 1)
       first_accept_edge = p.capture_edge;
     last_accept_edge = p.capture_edge;
-    if (stop_request(p.result, model.stop_mask)) begin
-      stop_next = 1'b1;
-      stop_next_lanes[l] = 1'b1;
-      if (!first_stop_found) begin
-        first_stop_found = 1'b1;
-        first_stop_capture = p.capture_edge;
-      end
+    model.judge_stop(l, p.result);
+    if (stop_request(p.result, model.stop_mask) && !first_stop_found) begin
+      first_stop_found = 1'b1;
+      first_stop_capture = p.capture_edge;
     end
   endfunction
 
@@ -327,39 +317,27 @@
                      l, seen_valid, seen_class, seen_link, expect_valid, expect_class, expect_link));
   endfunction
 
-  function automatic void check_stop(bit due, bit [L-1:0] due_lanes);
-    bit seen;
-    bit without_clear;
-    bit with_clear;
+  function automatic void check_stop();
+    logic seen;
+    bit in_reset;
     seen = fail_stop;
-    if (core_in_reset(edge_now)) begin
-      stop_state = 1'b0;
-    end else begin
-      if (clear_window && !clear_seen) begin
-        without_clear = due | stop_state;
-        with_clear = due;
-        if (without_clear == with_clear)
-          clear_hide_possible = 1'b1;
-        else if (seen === with_clear) begin
-          clear_seen = 1'b1;
-          stop_state = 1'b0;
-          model.clear_stop();
-        end
+    in_reset = core_in_reset(edge_now);
+    if (!in_reset) begin
+      model.stop_edge();
+      if (model.stop_states.size() > STOP_STATES_LIMIT) begin
+        fail($sformatf("bench: %0d stop states to follow", model.stop_states.size()));
+        finish_bench();
       end
-      if (due) begin
-        stop_state = 1'b1;
-        for (int l = 0; l < L; l++)
-          if (due_lanes[l])
-            model.raise_stop(l);
-      end
-      if (clear_window && !clear_seen)
-        clear_window_lanes |= due_lanes;
-      model.stop_flag = stop_state;
     end
     if (edge_now < 3)
       return;
-    if (seen !== stop_state)
-      fail($sformatf("fail_stop %b, expected %b", seen, stop_state));
+    if ($isunknown(seen))
+      fail($sformatf("fail_stop %b", seen));
+    else if (in_reset) begin
+      if (seen !== 1'b0)
+        fail("fail_stop 1 in the core reset");
+    end else if (!model.stop_observe(seen))
+      fail($sformatf("fail_stop %b, expected %b", seen, model.stop_flag()));
     if (first_stop_found && !first_stop_measured && seen === 1'b1) begin
       first_stop_measured = 1'b1;
       stop_latency = int'(edge_now - first_stop_capture);
@@ -418,19 +396,13 @@
   endfunction
 
   function automatic void core_cycle();
-    bit due;
-    bit [L-1:0] due_lanes;
     edge_now++;
-    due = stop_next;
-    due_lanes = stop_next_lanes;
-    stop_next = 1'b0;
-    stop_next_lanes = '0;
     if (edge_now == reset_low_edge + 2) begin
+      if (model.stop_write_kind != STOP_WRITE_NONE)
+        fail("bench: core reset inside a write to the stop unit");
       model.core_reset();
       foreach (lane_mode[l])
         lane_mode[l] = MODE_DROP;
-      if (clear_window)
-        fail("bench: core reset inside a STOP_STATUS clear");
     end
     for (int l = 0; l < L; l++)
       check_lane(l);
@@ -438,7 +410,7 @@
     for (int l = 0; l < L; l++)
       check_hold(l);
 `endif
-    check_stop(due, due_lanes);
+    check_stop();
     drive_reset();
     for (int l = 0; l < L; l++)
       drive_lane(l);
@@ -557,26 +529,25 @@
     host_drop();
   endtask
 
-  // A STOP_STATUS clear acts at an edge that the host cannot see, so fail_stop may fall
-  // at any edge of the access unless a stop request meets the clear there.
-  task automatic stop_clear_open();
-    clear_window = 1'b1;
-    clear_seen = 1'b0;
-    clear_hide_possible = 1'b0;
-    clear_window_lanes = '0;
-  endtask
-
-  function automatic void stop_clear_close();
-    if (!clear_seen) begin
-      if (!clear_hide_possible)
-        fail("STOP_STATUS clear had no effect");
-      else begin
-        model.stop_lanes_known = ~clear_window_lanes;
-        model.stop_lanes &= clear_window_lanes;
-      end
-    end
-    clear_window = 1'b0;
-  endfunction
+  // STOP_STATUS clears, STOP_LIMIT and STOP_MASK writes act at an edge that the host
+  // cannot see, so the model follows every edge of the access.
+  function automatic void stop_write_open(bit [15:0] addr, bit [31:0] data);
+    model.stop_write_open(model.stop_write_of(addr, data), data);
+  endfunction
+
+  function automatic void stop_write_close(bit [15:0] addr);
+    if (!model.stop_write_close())
+      fail($sformatf("write of %h had no effect at any edge of the access", addr));
+  endfunction
+
+  task automatic stop_read(bit [15:0] addr, output bit [31:0] rdata);
+    string expected;
+    model.stop_read_open(addr);
+    reg_transfer(1'b0, addr, 0, rdata);
+    expected = model.stop_values(addr);
+    if (!model.stop_read_close(rdata))
+      fail($sformatf("read of %h returned %h, expected %s", addr, rdata, expected));
+  endtask
 
   // Acceptance is uncertain for some cycles around an enable change, because the write
   // crosses from reg_clk. Only failing bursts are driven then, and fail_valid tells.
@@ -596,8 +567,6 @@
   function automatic bit [31:0] read_mask(bit [15:0] addr);
     bit [31:0] mask;
     mask = '1;
-    if (addr == ADDR_STOP_STATUS)
-      mask[8 +: L] = model.stop_lanes_known;
     if (addr == ADDR_STATUS)
       for (int l = 0; l < L; l++)
         if (traffic_on[l] || directed[l].size() > 0 || pending[l].size() > 0)
@@ -637,22 +606,27 @@
     bit [31:0] high;
     bit [63:0] record;
     bit [L-1:0] changing;
-    bit clearing;
+    bit stop_write;
+    if (access.kind != ACCESS_WRITE && access.kind != ACCESS_RECORD && model.is_stop_register(access.addr)) begin
+      stop_read(access.addr, rdata);
+      host_result = rdata;
+      return;
+    end
     case (access.kind)
       ACCESS_WRITE: begin
         changing = '0;
-        clearing = access.addr == ADDR_STOP_STATUS && access.data[0];
+        stop_write = model.stop_write_of(access.addr, access.data) != STOP_WRITE_NONE;
         if (access.addr == ADDR_LANE_ENABLE) begin
           changing = enable_change(access.data);
           set_lane_modes(changing, MODE_INFER, '0);
         end
-        if (clearing)
-          stop_clear_open();
+        if (stop_write)
+          stop_write_open(access.addr, access.data);
         reg_transfer(1'b1, access.addr, access.data, rdata);
         if (rdata != 0)
           fail($sformatf("write of %h returned data %h", access.addr, rdata));
-        if (clearing)
-          stop_clear_close();
+        if (stop_write)
+          stop_write_close(access.addr);
         else
           model.write_register(access.addr, access.data);
         if (access.addr == ADDR_LANE_ENABLE)
@@ -854,6 +828,8 @@
     read_check(ADDR_STOP_STATUS);
     read_check(ADDR_STATUS);
     read_check(ADDR_ERROR);
+    read_check(ADDR_STOP_LIMIT);
+    read_check(ADDR_STOP_COUNT);
   endtask
 
   task automatic check_everything(int drain_limit);
@@ -917,13 +893,6 @@
     reset_low_edge = 1;
     reset_high_edge = 0;
     reset_released = 1'b0;
-    stop_next = 1'b0;
-    stop_next_lanes = '0;
-    stop_state = 1'b0;
-    clear_window = 1'b0;
-    clear_seen = 1'b0;
-    clear_hide_possible = 1'b0;
-    clear_window_lanes = '0;
     first_stop_found = 1'b0;
     first_stop_measured = 1'b0;
     first_stop_capture = 0;
@@ -987,6 +956,7 @@
       "reg_reset": test_reg_reset(image);
       "lanes": test_lanes(image);
       "registers": test_registers(image);
+      "stop_limit": test_stop_limit(image);
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
diff -ruN a/tb/fce_tests.svh b/tb/fce_tests.svh
--- a/tb/fce_tests.svh	2026-12-21 10:24:56.599857858 +0000
+++ b/tb/fce_tests.svh	2026-12-21 10:24:56.603585873 +0000
@@ -574,7 +574,7 @@
     for (int delay = 0; delay < 24; delay++) begin
       rises = ack_rises;
       trial_start = edge_now;
-      host_raise(1'b0, 16'h0007, 0);
+      host_raise(1'b0, 16'h0009, 0);
       repeat (delay) @(negedge clk);
       core_reset_hold = 2;
       host_wait_ack(ACCESS_LIMIT, seen);
@@ -883,10 +883,10 @@
     bit [15:0] unmapped_lane[$];
     bit [15:0] read_only[$];
     burst_t burst;
-    unmapped = '{16'h0007, 16'h0100, 16'h0fff, 16'h1022, 16'h10ff,
+    unmapped = '{16'h0009, 16'h0100, 16'h0fff, 16'h1022, 16'h10ff,
                  16'h2400, 16'h3005, 16'h30ff, 16'h3400, 16'h4000, 16'h8003, 16'hf123};
     unmapped_lane = '{16'h1400, 16'h1f00, 16'h1521};
-    read_only = '{ADDR_STATUS, ADDR_CONFIG, 16'h2000, 16'h21ff, 16'h3000, 16'h3101, 16'h3202, 16'h3303};
+    read_only = '{ADDR_STATUS, ADDR_CONFIG, ADDR_STOP_COUNT, 16'h2000, 16'h21ff, 16'h3000, 16'h3101, 16'h3202, 16'h3303};
     release_resets();
     check_control();
     read_check(ADDR_CONFIG);
@@ -993,3 +993,313 @@
     end
     check_control();
   endtask
+
+  // stop limit and stop count
+
+  function automatic void push_stop_edge(bit [L-1:0] requests);
+    for (int l = 0; l < L; l++)
+      if (requests[l])
+        push_classes(l, CLASS_DETECTED, CLASS_CLEAN, '0, random_tag(l));
+      else
+        push_idle(l, 1);
+  endfunction
+
+  task automatic expect_register(bit [15:0] addr, bit [31:0] value);
+    bit [31:0] rdata;
+    read_value(addr, rdata);
+    if (rdata != value)
+      fail($sformatf("read of %h returned %h, expected %h", addr, rdata, value));
+  endtask
+
+  // fail_stop and the count in a quiet moment
+  task automatic expect_stop(bit flag, int count);
+    bit [31:0] rdata;
+    wait_quiet();
+    if (fail_stop !== flag)
+      fail($sformatf("fail_stop %b with %0d stop requests counted, expected %b", fail_stop, count, flag));
+    expect_register(ADDR_STOP_COUNT, 32'(count));
+    read_value(ADDR_STOP_STATUS, rdata);
+    if (rdata[0] != flag)
+      fail($sformatf("STOP_STATUS %h, expected stop %b", rdata, flag));
+  endtask
+
+  task automatic stop_clear();
+    write_reg(ADDR_STOP_STATUS, 32'h1);
+    expect_stop(1'b0, 0);
+  endtask
+
+  task automatic stop_live_until(int unsigned end_edge);
+    int step;
+    step = 0;
+    while (edge_now < end_edge) begin
+      case (step % 4)
+        0: read_bounded(ADDR_STOP_COUNT, 1'b0);
+        1: read_check(ADDR_STOP_STATUS);
+        2: read_bounded(ADDR_STOP_COUNT, 1'b0);
+        default: read_check(ADDR_STOP_LIMIT);
+      endcase
+      step++;
+    end
+  endtask
+
+  task automatic test_stop_limit(fce_matrix image);
+    burst_t request[L][$];
+    burst_t burst;
+    bit [15:0] limit;
+    bit [L-1:0] lanes;
+    bit [31:0] rdata;
+    int count;
+    start_up(image, '1);
+    expect_register(ADDR_STOP_LIMIT, 32'h1);
+    expect_register(ADDR_STOP_COUNT, 32'h0);
+    write_reg(ADDR_STOP_MASK, 32'h02);
+
+    phase("limit 1 after reset");
+    push_stop_edge(4'b0001);
+    expect_stop(1'b1, 1);
+    stop_clear();
+
+    phase("limit 0");
+    write_reg(ADDR_STOP_LIMIT, 32'h0);
+    expect_register(ADDR_STOP_LIMIT, 32'h0);
+    push_stop_edge(4'b0100);
+    expect_stop(1'b1, 1);
+    push_stop_edge(4'b1000);
+    expect_stop(1'b1, 2);
+    stop_clear();
+
+    phase("limit 2");
+    write_reg(ADDR_STOP_LIMIT, 32'hfff0_0002);
+    expect_register(ADDR_STOP_LIMIT, 32'h2);
+    push_stop_edge(4'b1000);
+    expect_stop(1'b0, 1);
+    push_stop_edge(4'b0010);
+    expect_stop(1'b1, 2);
+    stop_clear();
+    push_stop_edge(4'b0110);
+    expect_stop(1'b1, 2);
+    stop_clear();
+
+    // failing bursts outside the mask raise no request
+    for (int l = 0; l < L; l++) begin
+      push_classes(l, CLASS_CORRECTABLE, CLASS_UNDETECTED, '0, random_tag(l));
+      push_classes(l, CLASS_CLEAN, CLASS_MISCORRECTED, 16'h0040, random_tag(l));
+    end
+    expect_stop(1'b0, 0);
+
+    phase("several lanes cross the limit at one edge");
+    write_reg(ADDR_STOP_LIMIT, 32'h5);
+    push_stop_edge(4'b0011);
+    push_stop_edge(4'b0100);
+    expect_stop(1'b0, 3);
+    push_stop_edge(4'b1111);
+    expect_stop(1'b1, 7);
+    expect_register(ADDR_STOP_STATUS, 32'h0000_0f01);
+    stop_clear();
+    for (int trial = 0; trial < 12; trial++) begin
+      limit = 16'($urandom_range(9, 3));
+      write_reg(ADDR_STOP_LIMIT, 32'(limit));
+      for (int i = 0; i < 8; i++) begin
+        lanes = L'($urandom);
+        push_stop_edge(lanes);
+        if ($urandom_range(2) == 0)
+          foreach (directed[l])
+            push_idle(l, $urandom_range(2));
+      end
+      wait_quiet();
+      read_check(ADDR_STOP_COUNT);
+      read_check(ADDR_STOP_STATUS);
+      write_reg(ADDR_STOP_STATUS, 32'h1);
+    end
+    expect_stop(1'b0, 0);
+
+    phase("limit written at or below the count");
+    write_reg(ADDR_STOP_LIMIT, 32'd10);
+    for (int i = 0; i < 3; i++)
+      push_stop_edge(4'b0101);
+    expect_stop(1'b0, 6);
+    write_reg(ADDR_STOP_LIMIT, 32'd4);
+    core_wait(20);
+    expect_stop(1'b0, 6);
+    write_reg(ADDR_STOP_LIMIT, 32'd6);
+    core_wait(20);
+    expect_stop(1'b0, 6);
+    push_stop_edge(4'b1000);
+    expect_stop(1'b1, 7);
+    write_reg(ADDR_STOP_LIMIT, 32'd1000);
+    core_wait(20);
+    expect_stop(1'b1, 7);
+    push_stop_edge(4'b0010);
+    expect_stop(1'b1, 8);
+    stop_clear();
+    push_stop_edge(4'b0010);
+    expect_stop(1'b0, 1);
+
+    // lanes 0 and 2 fail in every cycle and every class requests, so each
+    // clear meets their requests
+    phase("clear at a request's edge");
+    write_reg(ADDR_STOP_MASK, 32'h1f);
+    for (int limit_value = 1; limit_value <= 3; limit_value++) begin
+      write_reg(ADDR_STOP_LIMIT, 32'(limit_value));
+      traffic(4'b0101, failing_mix(1'b1));
+      core_wait(20);
+      for (int i = 0; i < 4; i++) begin
+        write_reg(ADDR_STOP_STATUS, 32'h1);
+        read_bounded(ADDR_STOP_COUNT, 1'b0);
+        host_wait(i);
+      end
+      traffic_off();
+      wait_quiet();
+      read_check(ADDR_STOP_COUNT);
+      read_check(ADDR_STOP_STATUS);
+      if (!model.stop_known(ADDR_STOP_COUNT))
+        fail("STOP_COUNT read left the count open");
+      stop_clear();
+    end
+
+    phase("limit written in mid-traffic");
+    write_reg(ADDR_STOP_MASK, 32'h06);
+    traffic('1, workload_mix(40));
+    for (int trial = 0; trial < 10; trial++) begin
+      read_value(ADDR_STOP_COUNT, rdata);
+      if (trial % 3 == 2)
+        limit = 16'(rdata) - 16'($urandom_range(rdata < 4 ? rdata : 4));
+      else
+        limit = 16'(rdata) + 16'($urandom_range(14, 1));
+      write_reg(ADDR_STOP_LIMIT, 32'(limit));
+      stop_live_until(edge_now + $urandom_range(160, 40));
+      if (trial == 4) begin
+        write_reg(ADDR_STOP_COUNT, $urandom);
+        read_check(ADDR_ERROR);
+        write_reg(ADDR_ERROR, 32'h4);
+        read_bounded(ADDR_STOP_COUNT, 1'b0);
+      end
+      if (trial % 2 == 1)
+        write_reg(ADDR_STOP_STATUS, 32'h1);
+    end
+    traffic_off();
+    wait_quiet();
+    read_check(ADDR_STOP_COUNT);
+    read_check(ADDR_STOP_STATUS);
+    read_check(ADDR_STOP_LIMIT);
+    read_check(ADDR_ERROR);
+
+    phase("mask written in mid-count");
+    write_reg(ADDR_STOP_STATUS, 32'h1);
+    write_reg(ADDR_STOP_LIMIT, 32'd5000);
+    traffic('1, workload_mix(40));
+    for (int trial = 0; trial < 6; trial++) begin
+      stop_live_until(edge_now + 60);
+      write_reg(ADDR_STOP_MASK, 32'(trial % 2 == 0 ? 5'h11 : 5'h06));
+      read_bounded(ADDR_STOP_COUNT, 1'b0);
+    end
+    traffic_off();
+    wait_quiet();
+    read_check(ADDR_STOP_COUNT);
+    read_check(ADDR_STOP_MASK);
+    count = int'(model.stop_states[0].count);
+    write_reg(ADDR_STOP_MASK, 32'h10);
+    expect_stop(1'b0, count);
+    for (int l = 0; l < L; l++)
+      push_classes(l, CLASS_DETECTED, CLASS_MISCORRECTED, '0, random_tag(l));
+    expect_stop(1'b0, count);
+    push_classes(3, CLASS_CLEAN, CLASS_CLEAN, 16'h0200, random_tag(3));
+    expect_stop(1'b0, count + 1);
+    write_reg(ADDR_STOP_MASK, 32'h02);
+    stop_clear();
+
+    phase("core reset in mid-count");
+    for (int round = 0; round < 2; round++) begin
+      write_reg(ADDR_STOP_LIMIT, 32'd400);
+      write_reg(ADDR_STOP_MASK, 32'h1f);
+      traffic('1, workload_mix(30));
+      core_wait(60);
+      read_bounded(ADDR_STOP_COUNT, 1'b0);
+      core_reset_pulse(2);
+      traffic_off();
+      if (round == 0) begin
+        expect_register(ADDR_STOP_COUNT, 32'h0);
+        expect_register(ADDR_STOP_LIMIT, 32'h1);
+        check_control();
+      end else begin
+        write_reg(ADDR_STOP_LIMIT, 32'h2);
+        check_control();
+      end
+      program_matrix(image);
+      set_lanes('1);
+      write_reg(ADDR_STOP_MASK, 32'h02);
+      push_stop_edge(4'b0100);
+      expect_stop(round == 0, 1);
+      push_stop_edge(4'b0001);
+      expect_stop(1'b1, 2);
+      stop_clear();
+    end
+
+    phase("register-port reset in mid-count");
+    write_reg(ADDR_STOP_LIMIT, 32'd200);
+    write_reg(ADDR_STOP_MASK, 32'h06);
+    traffic('1, workload_mix(40));
+    core_wait(40);
+    reg_reset_pulse(2);
+    read_bounded(ADDR_STOP_COUNT, 1'b0);
+    read_check(ADDR_STOP_LIMIT);
+    read_check(ADDR_STOP_MASK);
+    for (int delay = 1; delay <= 6; delay++) begin
+      limit = 16'(model.stop_states[0].count) + 16'($urandom_range(30, 5));
+      stop_write_open(ADDR_STOP_LIMIT, 32'(limit));
+      host_raise(1'b1, ADDR_STOP_LIMIT, 32'(limit));
+      host_wait(delay);
+      reg_reset_pulse(2);
+      model.stop_write_cut();
+      read_check(ADDR_STOP_LIMIT);
+      read_bounded(ADDR_STOP_COUNT, 1'b0);
+      stop_write_open(ADDR_STOP_STATUS, 32'h1);
+      host_raise(1'b1, ADDR_STOP_STATUS, 32'h1);
+      host_wait(delay);
+      reg_reset_pulse(2);
+      model.stop_write_cut();
+      read_bounded(ADDR_STOP_COUNT, 1'b0);
+      read_check(ADDR_STOP_STATUS);
+    end
+    traffic_off();
+    wait_quiet();
+    read_check(ADDR_STOP_COUNT);
+    read_check(ADDR_STOP_STATUS);
+    read_check(ADDR_STOP_LIMIT);
+    if (!model.stop_known(ADDR_STOP_COUNT) || !model.stop_known(ADDR_STOP_STATUS))
+      fail("reads left the stop state open after register-port resets");
+
+    // Every lane requests in every cycle, so 16,383 cycles bring the count to
+    // 65,532. Four requests at one edge then take it past the saturation value.
+    phase("count saturation");
+    write_reg(ADDR_STOP_MASK, 32'h02);
+    write_reg(ADDR_STOP_LIMIT, 32'hffff);
+    stop_clear();
+    for (int l = 0; l < L; l++)
+      for (int i = 0; i < 8; i++) begin
+        burst = stimulus.make_classes(CLASS_DETECTED, CLASS_CLEAN, '0, entry_tag(l));
+        expect_classes(burst, CLASS_DETECTED, CLASS_CLEAN, 1'b0);
+        request[l].push_back(burst);
+      end
+    for (int i = 0; i < 16383; i++)
+      for (int l = 0; l < L; l++)
+        directed[l].push_back(request[l][i % 8]);
+    expect_stop(1'b0, 65532);
+    push_stop_edge(4'b0010);
+    expect_stop(1'b0, 65533);
+    write_reg(ADDR_STOP_LIMIT, 32'hfffd);
+    core_wait(20);
+    expect_stop(1'b0, 65533);
+    write_reg(ADDR_STOP_LIMIT, 32'hffff);
+    push_stop_edge(4'b1111);
+    expect_stop(1'b1, 65535);
+    push_stop_edge(4'b1001);
+    push_stop_edge(4'b0110);
+    expect_stop(1'b1, 65535);
+    expect_register(ADDR_STOP_STATUS, 32'h0000_0f01);
+    stop_clear();
+    push_stop_edge(4'b1000);
+    expect_stop(1'b0, 1);
+    write_reg(ADDR_STOP_LIMIT, 32'h1);
+    check_everything(4);
+  endtask
