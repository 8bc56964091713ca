--- a/tb/fce_tb.sv
+++ b/tb/fce_tb.sv
@@ -260,7 +260,7 @@
       first_accept_edge = p.capture_edge;
     last_accept_edge = p.capture_edge;
     model.judge_stop(l, p.result);
-    if (stop_request(p.result, model.stop_mask) && !first_stop_found) begin
+    if (model.lane_request(l, p.result) && !first_stop_found) begin
       first_stop_found = 1'b1;
       first_stop_capture = p.capture_edge;
     end
@@ -957,6 +957,7 @@
       "lanes": test_lanes(image);
       "registers": test_registers(image);
       "stop_limit": test_stop_limit(image);
+      "stop_exclusion": test_stop_exclusion(image);
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
--- a/tb/fce_tests.svh
+++ b/tb/fce_tests.svh
@@ -1303,3 +1303,213 @@
     write_reg(ADDR_STOP_LIMIT, 32'h1);
     check_everything(4);
   endtask
+
+  // lane exclusion from the stop count
+
+  localparam int FAIL_KINDS = 9;
+
+  function automatic bit [31:0] exclusion_mask(bit [L-1:0] excluded, bit [4:0] classes);
+    bit [31:0] value;
+    value = 32'(classes);
+    value[8 +: L] = excluded;
+    return value;
+  endfunction
+
+  function automatic bit [31:0] stop_status_value(bit [L-1:0] lanes, bit flag);
+    bit [31:0] value;
+    value = 32'(flag);
+    value[8 +: L] = lanes;
+    return value;
+  endfunction
+
+  // each class in either codeword, then link parity alone
+  function automatic void push_fail_kinds(int l);
+    for (int c = 1; c <= 4; c++) begin
+      push_classes(l, 3'(c), CLASS_CLEAN, '0, random_tag(l));
+      push_classes(l, CLASS_CLEAN, 3'(c), '0, random_tag(l));
+    end
+    push_classes(l, CLASS_CLEAN, CLASS_CLEAN, stimulus.random_link_flips(), random_tag(l));
+  endfunction
+
+  // A read in a quiet moment leaves one count, so the states that the
+  // writes under traffic opened do not pile up.
+  task automatic settle_stop();
+    traffic_off();
+    wait_quiet();
+    read_check(ADDR_STOP_COUNT);
+    read_check(ADDR_STOP_STATUS);
+    if (!model.stop_known(ADDR_STOP_COUNT) || !model.stop_known(ADDR_STOP_STATUS))
+      fail("quiet reads left the stop state open");
+  endtask
+
+  task automatic test_stop_exclusion(fce_matrix image);
+    bit [L-1:0] excluded;
+    bit [L-1:0] next;
+    bit [31:0] rdata;
+    for (int l = 0; l < L; l++)
+      set_entries(l, 8 * l, 4);
+    release_resets();
+
+    phase("exclusion bits read back");
+    expect_register(ADDR_STOP_MASK, 32'h0);
+    write_reg(ADDR_STOP_MASK, 32'hffff_ffff);
+    expect_register(ADDR_STOP_MASK, exclusion_mask('1, 5'h1f));
+    for (int i = 0; i < 13; i++) begin
+      write_reg(ADDR_STOP_MASK, 32'h1 << i);
+      read_check(ADDR_STOP_MASK);
+      write_reg(ADDR_STOP_MASK, ~(32'h1 << i));
+      read_check(ADDR_STOP_MASK);
+    end
+    read_check(ADDR_ERROR);
+    write_reg(ADDR_STOP_MASK, exclusion_mask(4'b1010, 5'h15));
+    program_matrix(image);
+    set_lanes(4'b0111);
+    read_check(ADDR_STOP_MASK);
+
+    // excluded while disabled
+    write_reg(ADDR_STOP_MASK, exclusion_mask(4'b1000, 5'h1f));
+    set_lanes('1);
+    read_check(ADDR_STOP_MASK);
+
+    phase("one lane excluded");
+    for (int x = 0; x < L; x++) begin
+      excluded = L'(1 << x);
+      write_reg(ADDR_STOP_MASK, exclusion_mask(excluded, 5'h1f));
+      set_lanes(~excluded);
+      write_reg(ADDR_CLEAR, 32'(1 << (8 + x)));
+      set_lanes('1);
+      push_fail_kinds(x);
+      expect_stop(1'b0, 0);
+      expect_register(ADDR_STOP_STATUS, 32'h0);
+      for (int l = 0; l < L; l++)
+        push_fail_kinds(l);
+      expect_stop(1'b1, FAIL_KINDS * (L - 1));
+      expect_register(ADDR_STOP_STATUS, stop_status_value(~excluded, 1'b1));
+      traffic('1, failing_mix(1'b1));
+      core_wait(12);
+      settle_stop();
+      read_value(ADDR_STOP_STATUS, rdata);
+      if (rdata[8 + x])
+        fail($sformatf("STOP_STATUS %h names excluded lane %0d", rdata, x));
+      check_lane_counters(x);
+      drain_log(x, 2 * FAIL_KINDS);
+      stop_clear();
+    end
+
+    phase("every lane excluded");
+    write_reg(ADDR_STOP_MASK, exclusion_mask('1, 5'h1f));
+    for (int l = 0; l < L; l++)
+      push_fail_kinds(l);
+    traffic('1, failing_mix(1'b1));
+    core_wait(40);
+    traffic_off();
+    expect_stop(1'b0, 0);
+    expect_register(ADDR_STOP_STATUS, 32'h0);
+    write_reg(ADDR_STOP_MASK, exclusion_mask('0, 5'h1f));
+    push_stop_edge('1);
+    expect_stop(1'b1, L);
+    expect_register(ADDR_STOP_STATUS, stop_status_value('1, 1'b1));
+    stop_clear();
+
+    // Every lane fails and requests in every cycle, so some burst of a lane
+    // whose bit changes meets the write at every edge of the access.
+    phase("exclusion written under traffic");
+    excluded = '0;
+    for (int trial = 0; trial < 8; trial++) begin
+      write_reg(ADDR_STOP_STATUS, 32'h1);
+      write_reg(ADDR_STOP_LIMIT, 32'($urandom_range(200, 20)));
+      traffic('1, failing_mix(1'b1));
+      core_wait($urandom_range(24, 4));
+      do
+        next = L'($urandom);
+      while (next == excluded);
+      excluded = next;
+      write_reg(ADDR_STOP_MASK, exclusion_mask(excluded, 5'h1f));
+      if (trial % 2 == 0)
+        read_bounded(ADDR_STOP_COUNT, 1'b0);
+      else
+        read_check(ADDR_STOP_STATUS);
+      settle_stop();
+    end
+    read_check(ADDR_STOP_MASK);
+
+    phase("clear and limit with a lane excluded");
+    write_reg(ADDR_STOP_MASK, exclusion_mask(4'b0100, 5'h1f));
+    write_reg(ADDR_STOP_LIMIT, 32'd3);
+    stop_clear();
+    for (int i = 0; i < 4; i++)
+      push_stop_edge(4'b0100);
+    expect_stop(1'b0, 0);
+    push_stop_edge(4'b0101);
+    expect_stop(1'b0, 1);
+    push_stop_edge(4'b1110);
+    expect_stop(1'b1, 3);
+    expect_register(ADDR_STOP_STATUS, stop_status_value(4'b1011, 1'b1));
+    stop_clear();
+    push_stop_edge(4'b0110);
+    expect_stop(1'b0, 1);
+    write_reg(ADDR_STOP_LIMIT, 32'd1);
+    core_wait(10);
+    push_stop_edge(4'b0100);
+    expect_stop(1'b0, 1);
+    push_stop_edge(4'b1000);
+    expect_stop(1'b1, 2);
+    stop_clear();
+    write_reg(ADDR_STOP_LIMIT, 32'd2);
+    traffic(4'b0110, failing_mix(1'b1));
+    core_wait(20);
+    for (int i = 0; i < 4; i++) begin
+      write_reg(ADDR_STOP_STATUS, 32'h1);
+      read_bounded(ADDR_STOP_COUNT, 1'b0);
+      host_wait(i);
+    end
+    for (int i = 0; i < 3; i++) begin
+      write_reg(ADDR_STOP_LIMIT, 32'($urandom_range(40, 1)));
+      read_check(ADDR_STOP_STATUS);
+    end
+    settle_stop();
+    read_value(ADDR_STOP_STATUS, rdata);
+    if (rdata[8 + 2])
+      fail($sformatf("STOP_STATUS %h names excluded lane 2", rdata));
+    stop_clear();
+
+    phase("core reset clears the exclusion bits");
+    write_reg(ADDR_STOP_LIMIT, 32'd1000);
+    write_reg(ADDR_STOP_MASK, exclusion_mask(4'b0110, 5'h1f));
+    traffic('1, failing_mix(1'b1));
+    core_wait(30);
+    core_reset_pulse(2);
+    expect_register(ADDR_STOP_MASK, 32'h0);
+    traffic_off();
+    check_control();
+    program_matrix(image);
+    set_lanes('1);
+    write_reg(ADDR_STOP_MASK, 32'h1f);
+    push_fail_kinds(1);
+    push_fail_kinds(2);
+    expect_stop(1'b1, 2 * FAIL_KINDS);
+    expect_register(ADDR_STOP_STATUS, stop_status_value(4'b0110, 1'b1));
+    stop_clear();
+
+    phase("register-port reset keeps the exclusion bits");
+    write_reg(ADDR_STOP_LIMIT, 32'd400);
+    write_reg(ADDR_STOP_MASK, exclusion_mask(4'b1001, 5'h1f));
+    traffic('1, failing_mix(1'b1));
+    core_wait(30);
+    reg_reset_pulse(2);
+    expect_register(ADDR_STOP_MASK, exclusion_mask(4'b1001, 5'h1f));
+    stop_live_until(edge_now + 40);
+    reg_reset_pulse(2);
+    write_reg(ADDR_STOP_MASK, exclusion_mask(4'b0011, 5'h1f));
+    read_check(ADDR_STOP_STATUS);
+    stop_live_until(edge_now + 40);
+    settle_stop();
+    read_value(ADDR_STOP_STATUS, rdata);
+    if (rdata[8 +: L] != 4'b1110)
+      fail($sformatf("STOP_STATUS %h after register-port resets, expected lanes 1110", rdata));
+    read_check(ADDR_STOP_MASK);
+    read_check(ADDR_STOP_LIMIT);
+    write_reg(ADDR_STOP_LIMIT, 32'd1);
+    stop_clear();
+    check_everything(8);
+  endtask
