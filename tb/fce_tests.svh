  // host traffic while bursts run

  task automatic live_access(int step);
    int l;
    l = (step / 7) % L;
    case (step % 7)
      0: write_reg(ADDR_STOP_STATUS, 32'h1);
      1: read_bounded(log_address(l, LOG_STATUS), 1'b0);
      2: read_record_live(l);
      3: read_bounded(counter_address(l, lane_entries[l][$urandom_range(lane_entries[l].size() - 1)], $urandom_range(3)), 1'b1);
      4: read_check(ADDR_STATUS);
      5: read_bounded(log_address(l, LOG_DROPPED), 1'b0);
      default: read_check(ADDR_LANE_ENABLE);
    endcase
  endtask

  task automatic live_until(int unsigned end_edge);
    int step;
    step = 0;
    while (edge_now < end_edge) begin
      live_access(step);
      step++;
    end
  endtask

  function automatic mix_t failing_mix(bit with_link);
    mix_t mix;
    mix = workload_mix(100);
    if (!with_link)
      mix.link = 0;
    return mix;
  endfunction

  // workload with every lane busy in every cycle

  task automatic test_workload(fce_matrix image);
    int cycles;
    int unsigned start_edge;
    real elapsed_ns;
    real gbps;
    cycles = 3000;
    void'($value$plusargs("cycles=%d", cycles));
    for (int l = 0; l < L; l++)
      set_entries(l, 16 * l + 4, 8);
    start_up(image, '0);
    write_reg(ADDR_STOP_MASK, 32'h0e);
    set_lanes('1);
    traffic('1, workload_mix(5));
    lane_mix[L-1] = workload_mix(10);
    start_edge = edge_now;
    $display("FIGURE traffic_start_ns %.1f", $realtime);
    live_until(start_edge + cycles);
    traffic_off();
    wait_quiet();
    $display("FIGURE traffic_end_ns %.1f", $realtime);
    elapsed_ns = real'(last_accept_edge - first_accept_edge + 1) * period_ns;
    gbps = real'(accepted_bursts) * 256.0 / elapsed_ns;
    $display("accepted %0d bursts, %0d failing, over %0d cycles", accepted_bursts, failed_bursts, last_accept_edge - first_accept_edge + 1);
    $display("FIGURE compared_gbps %.1f", gbps);
    if (stop_latency < 0)
      fail("no stop request was seen");
    $display("FIGURE stop_latency_cycles %0d", stop_latency);
    if (accepted_bursts < longint'(L * cycles) - L)
      fail($sformatf("only %0d bursts accepted", accepted_bursts));
    check_everything(32);
  endtask

  // every class on every lane

  task automatic push_class_set(int l);
    burst_t burst;
    for (int codeword = 0; codeword < 2; codeword++)
      for (int c = 1; c <= 4; c++) begin
        push_classes(l, codeword == 0 ? 3'(c) : 3'd0, codeword == 1 ? 3'(c) : 3'd0, '0, random_tag(l));
        push_idle(l, $urandom_range(2));
      end
    for (int c0 = 0; c0 <= 4; c0++)
      for (int c1 = 0; c1 <= 4; c1++)
        push_classes(l, 3'(c0), 3'(c1), (c0 + c1) % 3 == 0 ? stimulus.random_link_flips() : 16'h0, random_tag(l));

    // link parity bit 5 alone, with arbitrary expected parity bits
    burst = stimulus.make('0, '0, 16'h0020, random_tag(l));
    burst.expected[287:272] = 16'(~link_parity(burst.received));
    expect_classes(burst, CLASS_CLEAN, CLASS_CLEAN, 1'b1);
    if (model.compare(burst.received, burst.expected, burst.tag).first_bit != 277)
      fail("bench: link parity burst does not fail at bit 277");
    directed[l].push_back(burst);

    // first failing bit at the ends of each field
    directed[l].push_back(stimulus.make(stimulus.single(0), '0, '0, random_tag(l)));
    directed[l].push_back(stimulus.make('0, stimulus.single(127), '0, random_tag(l)));
    directed[l].push_back(stimulus.make(stimulus.single(128), '0, '0, random_tag(l)));
    directed[l].push_back(stimulus.make('0, stimulus.single(135), '0, random_tag(l)));
    directed[l].push_back(stimulus.make('0, '0, 16'h8000, random_tag(l)));
    directed[l].push_back(stimulus.make('0, '0, 16'h0001, random_tag(l)));
    directed[l].push_back(stimulus.make('0, '0, '0, random_tag(l)));
  endtask

  task automatic test_classes(fce_matrix image);
    fce_matrix odd;
    fce_matrix paired;
    burst_t burst;
    bit [135:0] pair;
    int other;
    for (int l = 0; l < L; l++)
      set_entries(l, 4 * l + 1, 4);
    start_up(image, '1);
    write_reg(ADDR_STOP_MASK, 32'h1f);
    for (int l = 0; l < L; l++)
      push_class_set(l);
    check_everything(-1);

    phase("random mix");
    write_reg(ADDR_STOP_STATUS, 32'h1);
    write_reg(ADDR_STOP_MASK, 32'h05);
    traffic('1, workload_mix(35));
    core_wait(400);
    traffic_off();
    check_everything(40);

    phase("zero and equal columns");
    set_lanes('0);
    wait_quiet();
    write_reg(ADDR_CLEAR, 32'h0000_0f0f);
    odd = new();
    distinct_matrix(odd, 31, 5);
    odd.set_column(7, 8'h00);
    odd.set_column(130, 8'h00);
    odd.set_column(21, odd.columns[20]);
    program_matrix(odd);
    set_lanes('1);
    pair = stimulus.single(20) | stimulus.single(21);
    for (int l = 0; l < L; l++) begin
      for (int codeword = 0; codeword < 2; codeword++) begin
        burst = codeword == 0 ? stimulus.make(stimulus.single(7), '0, '0, random_tag(l)) : stimulus.make('0, stimulus.single(7), '0, random_tag(l));
        expect_classes(burst, codeword == 0 ? CLASS_UNDETECTED : CLASS_CLEAN, codeword == 1 ? CLASS_UNDETECTED : CLASS_CLEAN, 1'b0);
        directed[l].push_back(burst);
        burst = codeword == 0 ? stimulus.make(stimulus.single(130), '0, '0, random_tag(l)) : stimulus.make('0, stimulus.single(130), '0, random_tag(l));
        expect_classes(burst, codeword == 0 ? CLASS_UNDETECTED : CLASS_CLEAN, codeword == 1 ? CLASS_UNDETECTED : CLASS_CLEAN, 1'b0);
        directed[l].push_back(burst);
      end
      burst = stimulus.make(stimulus.single(20), stimulus.single(21), '0, random_tag(l));
      expect_classes(burst, CLASS_CORRECTABLE, CLASS_CORRECTABLE, 1'b0);
      directed[l].push_back(burst);
      burst = stimulus.make(pair, stimulus.single(20), '0, random_tag(l));
      expect_classes(burst, CLASS_UNDETECTED, CLASS_CORRECTABLE, 1'b0);
      directed[l].push_back(burst);
      burst = stimulus.make(stimulus.single(7) | stimulus.single(20), pair | stimulus.single(130), '0, random_tag(l));
      expect_classes(burst, CLASS_MISCORRECTED, CLASS_UNDETECTED, 1'b0);
      directed[l].push_back(burst);
      for (int i = 0; i < 20; i++)
        push_classes(l, 3'($urandom_range(4)), 3'($urandom_range(4)), '0, random_tag(l));
    end
    check_everything(-1);

    // Under this matrix every adjacent pair is miscorrected, so a weight
    // node that misses a pair shows as correctable. Adjacent pairs meet
    // first at every node of both weight trees.
    phase("two-bit errors at every adjacent pair");
    set_lanes('0);
    wait_quiet();
    paired = new();
    pair_matrix(paired);
    program_matrix(paired);
    set_lanes('1);
    for (int l = 0; l < L; l++)
      for (int j = 0; j < COLUMNS - 1; j++) begin
        other = (j + 45 * l + 67) % (COLUMNS - 1);
        burst = stimulus.make(stimulus.single(j) | stimulus.single(j + 1), stimulus.single(other) | stimulus.single(other + 1), '0, random_tag(l));
        expect_classes(burst, CLASS_MISCORRECTED, CLASS_MISCORRECTED, 1'b0);
        directed[l].push_back(burst);
      end
    check_everything(16);
  endtask

  // bank counters

  function automatic bit [31:0] entry_tag(int entry);
    bit [31:0] tag;
    tag = $urandom;
    tag[5:0] = 6'(entry);
    return tag;
  endfunction

  function automatic void push_failing(int l, int entry);
    bit [2:0] c0;
    c0 = 3'($urandom_range(4, 1));
    push_classes(l, c0, 3'($urandom_range(4)), '0, entry_tag(entry));
  endfunction

  task automatic test_counters(fce_matrix image);
    burst_t saturating[L][$];
    burst_t burst;
    int bound;
    bit [31:0] rdata;
    start_up(image, '1);

    phase("updates 0 to 3 cycles apart");
    for (int l = 0; l < L; l++) begin
      for (int gap = 0; gap < 4; gap++)
        for (int i = 0; i < 6; i++) begin
          push_failing(l, 9);
          for (int k = 0; k < gap; k++) begin
            case ((l + k) % 4)
              0: push_idle(l, 1);
              1: push_failing(l, 10);
              2: push_classes(l, CLASS_CLEAN, CLASS_CLEAN, '0, entry_tag(9));
              default: push_failing(l, 9);
            endcase
          end
        end
    end
    wait_quiet();
    for (int l = 0; l < L; l++) begin
      check_counters(l, 9);
      check_counters(l, 10);
    end

    phase("saturation");
    for (int l = 0; l < L; l++)
      for (int i = 0; i < 16; i++) begin
        burst = stimulus.make_classes(3'(l + 1), 3'(l + 1), '0, entry_tag(63));
        expect_classes(burst, 3'(l + 1), 3'(l + 1), 1'b0);
        saturating[l].push_back(burst);
      end
    for (int i = 0; i < 32767; i++)
      for (int l = 0; l < L; l++)
        directed[l].push_back(saturating[l][i % 16]);
    wait_quiet();
    for (int l = 0; l < L; l++)
      check_counters(l, 63);
    for (int l = 0; l < L; l++) begin
      push_classes(l, 3'(l + 1), CLASS_CLEAN, '0, entry_tag(63));
      push_classes(l, 3'((l + 1) % 4 + 1), 3'(l + 1), '0, entry_tag(63));
      repeat (3)
        directed[l].push_back(saturating[l][0]);
    end
    wait_quiet();
    for (int l = 0; l < L; l++) begin
      check_counters(l, 63);
      check_counters(l, 62);
    end

    phase("counter read against updates");
    traffic(4'b0010, failing_mix(1'b0));
    set_entries(1, 0, 8);
    core_wait(20);
    reg_transfer(1'b0, counter_address(1, 3, 1), 0, rdata);
    bound = int'($ceil(COUNTER_RETRY_CYCLES * period_ns / REG_PERIOD_NS)) + 10;
    if (rdata != COUNTER_RETRY)
      fail($sformatf("counter read under updates in every cycle returned %h", rdata));
    if (ack_cycles > bound)
      fail($sformatf("counter retry took %0d register cycles", ack_cycles));
    read_check(counter_address(2, 9, 0));
    read_bounded(log_address(1, LOG_DROPPED), 1'b0);
    traffic_off();
    wait_quiet();
    for (int e = 0; e < 8; e++)
      check_counters(1, e);
    read_check(log_address(1, LOG_STATUS));
    read_check(log_address(1, LOG_DROPPED));
  endtask

  // fail log

  task automatic test_log(fce_matrix image);
    bit [7:0] head;
    start_up(image, '1);
    for (int i = 0; i < 300; i++)
      push_failing(0, $urandom_range(63));
    for (int i = 0; i < 10; i++)
      directed[1].push_back(stimulus.random_burst(workload_mix(100), entry_tag($urandom_range(63)), 1'b1));
    for (int i = 0; i < 12; i++)
      directed[3].push_back(stimulus.random_burst(workload_mix(25), entry_tag($urandom_range(63)), 1'b0));
    wait_quiet();
    for (int l = 0; l < L; l++) begin
      read_check(log_address(l, LOG_STATUS));
      read_check(log_address(l, LOG_DROPPED));
    end

    phase("empty log");
    read_check(log_address(2, LOG_RECORD_LO));
    read_check(log_address(2, LOG_RECORD_HI));
    write_reg(log_address(2, LOG_POP), 32'h0);
    read_check(log_address(2, LOG_STATUS));

    phase("full log");
    read_check(log_address(0, LOG_RECORD_HI));
    read_check(log_address(0, LOG_RECORD_HI));
    write_reg(log_address(0, LOG_POP), 32'(model.lane[0].log_head + 1));
    read_check(log_address(0, LOG_STATUS));
    for (int i = 0; i < LOG_SLOTS; i++) begin
      head = model.lane[0].log_head;
      read_check(log_address(0, LOG_RECORD_LO));
      read_check(log_address(0, LOG_RECORD_HI));
      write_reg(log_address(0, LOG_POP), 32'(head));
      if (i % 64 == 5) begin
        write_reg(log_address(0, LOG_POP), 32'(head));
        read_check(log_address(0, LOG_STATUS));
      end
    end
    read_check(log_address(0, LOG_STATUS));
    read_check(log_address(0, LOG_DROPPED));
    read_check(log_address(0, LOG_RECORD_LO));
    read_check(log_address(0, LOG_RECORD_HI));

    phase("wrap and pop under traffic");
    for (int i = 0; i < 60; i++) begin
      push_failing(0, $urandom_range(63));
      push_idle(0, 3);
    end
    while (directed[0].size() > 0) begin
      if (model.lane[0].log_count > 0) begin
        head = model.lane[0].log_head;
        read_record_live(0);
        write_reg(log_address(0, LOG_POP), 32'(head));
      end else
        host_wait(1);
    end
    wait_quiet();
    drain_log(0, -1);

    phase("log clear");
    write_reg(log_address(1, LOG_POP), 32'(model.lane[1].log_head));
    write_reg(log_address(1, LOG_POP), 32'(model.lane[1].log_head));
    write_reg(ADDR_CLEAR, 32'h0000_0200);
    read_check(ADDR_ERROR);
    write_reg(ADDR_ERROR, 32'h8);
    read_check(log_address(1, LOG_STATUS));
    set_lanes(4'b1101);
    wait_quiet();
    write_reg(ADDR_CLEAR, 32'h0000_0200);
    read_check(ADDR_ERROR);
    read_check(log_address(1, LOG_STATUS));
    read_check(log_address(1, LOG_RECORD_LO));
    read_check(log_address(0, LOG_DROPPED));
    drain_log(3, -1);
    set_lanes('1);
    for (int i = 0; i < 5; i++)
      push_failing(1, $urandom_range(63));
    wait_quiet();
    drain_log(1, -1);

    // The upper word holds the first failing bit, so it is read alone. Half
    // of the bursts also fail above that bit, where the lower half must win.
    phase("first failing bit at every position");
    for (int half = 0; half < 2; half++) begin
      for (int l = 0; l < L; l++)
        for (int i = 144 * half; i < 144 * half + 144; i++)
          directed[l].push_back(stimulus.make_error(i, $urandom_range(1), random_tag(l)));
      wait_quiet();
      for (int l = 0; l < L; l++) begin
        repeat (model.lane[l].log_count) begin
          read_check(log_address(l, LOG_RECORD_HI));
          write_reg(log_address(l, LOG_POP), 32'(model.lane[l].log_head));
        end
        read_check(log_address(l, LOG_STATUS));
      end
    end
  endtask

  // matrix programming

  task automatic test_matrix(fce_matrix image);
    fce_matrix other;
    burst_t burst;
    release_resets();
    read_check(ADDR_STATUS);
    set_lanes('1);
    read_check(ADDR_ERROR);
    read_check(ADDR_LANE_ENABLE);
    write_reg(ADDR_ERROR, 32'h1);
    for (int k = 0; k < MATRIX_WORDS - 1; k++)
      write_reg(ADDR_MATRIX + 16'(k), image.words[k]);
    read_check(ADDR_STATUS);
    set_lanes(4'b0100);
    read_check(ADDR_ERROR);
    write_reg(ADDR_ERROR, 32'h1);

    phase("enable after the last word");
    write_reg(ADDR_MATRIX + 16'(MATRIX_WORDS - 1), image.words[MATRIX_WORDS - 1]);
    set_lanes('1);
    for (int l = 0; l < L; l++) begin
      directed[l].push_back(stimulus.make(stimulus.single(135), stimulus.single(135), '0, random_tag(l)));
      directed[l].push_back(stimulus.make(stimulus.single(134), stimulus.single(133), '0, random_tag(l)));
      directed[l].push_back(stimulus.make(stimulus.single(129), stimulus.single(128), '0, random_tag(l)));
    end
    foreach (directed[l])
      foreach (directed[l][i])
        expect_classes(directed[l][i], CLASS_CORRECTABLE, CLASS_CORRECTABLE, 1'b0);
    wait_quiet();
    read_check(ADDR_STATUS);
    for (int l = 0; l < L; l++)
      for (int k = 0; k < MATRIX_WORDS; k++)
        read_check(matrix_address(l, k));

    phase("matrix write refused");
    write_reg(ADDR_MATRIX + 16'd5, ~image.words[5]);
    read_check(ADDR_ERROR);
    for (int l = 0; l < L; l++)
      read_check(matrix_address(l, 5));
    write_reg(ADDR_ERROR, 32'h2);
    set_lanes(4'b1000);
    write_reg(ADDR_MATRIX + 16'd6, ~image.words[6]);
    read_check(ADDR_ERROR);
    write_reg(ADDR_ERROR, 32'h2);

    phase("unmapped matrix addresses");
    read_check(ADDR_MATRIX + 16'd34);
    read_check(ADDR_MATRIX + 16'h0400);
    read_check(ADDR_MATRIX + 16'h00ff);
    read_check(ADDR_ERROR);
    write_reg(ADDR_ERROR, 32'h4);

    phase("every copy read back");
    set_lanes('0);
    wait_quiet();
    for (int pass = 0; pass < 3; pass++) begin
      for (int k = 0; k < MATRIX_WORDS; k++)
        write_reg(ADDR_MATRIX + 16'(k), pass == 0 ? 32'h0 : (pass == 1 ? 32'hffff_ffff : $urandom));
      for (int l = 0; l < L; l++)
        for (int k = 0; k < MATRIX_WORDS; k++)
          read_check(matrix_address(l, k));
    end

    phase("second matrix");
    other = new();
    distinct_matrix(other, 100, 11);
    for (int k = 0; k < MATRIX_WORDS; k++)
      write_reg(ADDR_MATRIX + 16'(256 * (k % L)) + 16'(k), other.words[k]);
    for (int l = 0; l < L; l++)
      for (int k = 0; k < MATRIX_WORDS; k++)
        read_check(matrix_address(l, k));
    read_check(ADDR_STATUS);
    set_lanes('1);
    for (int l = 0; l < L; l++)
      for (int j = 0; j < COLUMNS; j++) begin
        burst = stimulus.make(stimulus.single(j), stimulus.single((j + 17 * l) % COLUMNS), '0, entry_tag(j % 8));
        expect_classes(burst, CLASS_CORRECTABLE, CLASS_CORRECTABLE, 1'b0);
        directed[l].push_back(burst);
      end
    wait_quiet();
    for (int l = 0; l < L; l++) begin
      for (int e = 0; e < 8; e++)
        check_counters(l, e);
      drain_log(l, 24);
    end
    check_control();
  endtask

  // core reset alone

  task automatic test_core_reset(fce_matrix image);
    bit [31:0] rdata;
    int unsigned clear_end;
    bit seen;
    bit after_clear;
    int word;
    int unsigned served_edge;
    int rises;
    int unsigned write_span;
    int unsigned trial_start;
    int served_after;
    start_up(image, '1);
    write_reg(ADDR_STOP_MASK, 32'h1f);
    traffic('1, workload_mix(30));
    live_until(edge_now + 300);

    phase("request during core reset");
    @(negedge clk);
    core_reset_hold = 6;
    while (!core_in_reset(edge_now))
      @(negedge clk);
    @(negedge reg_clk);
    rises = ack_rises;
    host_raise(1'b1, ADDR_STOP_MASK, 32'h0a);
    host_wait_ack(ACCESS_LIMIT, seen);
    if (!seen)
      fail("access raised in the core reset was not served");
    served_edge = edge_now;
    if (served_edge < reset_high_edge + 2 + 64)
      fail($sformatf("access acknowledged at edge %0d, before the counter clear ended", served_edge));
    model.write_register(ADDR_STOP_MASK, 32'h0a);
    host_drop();
    if (ack_rises != rises + 1)
      fail($sformatf("%0d acknowledges for one access", ack_rises - rises));
    check_control();
    read_check(ADDR_CONFIG);
    for (int l = 0; l < L; l++) begin
      read_check(log_address(l, LOG_STATUS));
      read_check(log_address(l, LOG_DROPPED));
      check_counters(l, lane_entries[l][0]);
      for (int k = 0; k < MATRIX_WORDS; k++)
        read_check(matrix_address(l, k));
    end

    phase("access after core reset");
    @(negedge clk);
    core_reset_hold = 3;
    while (rst_n !== 1'b1)
      @(negedge clk);
    @(negedge reg_clk);
    read_check(ADDR_LANE_ENABLE);
    read_check(ADDR_STOP_MASK);
    @(negedge clk);
    core_reset_hold = 3;
    while (rst_n !== 1'b1 || edge_now < reset_high_edge + 2 + 64)
      @(negedge clk);
    @(negedge reg_clk);
    write_reg(ADDR_STOP_MASK, 32'h11);
    read_check(ADDR_STOP_MASK);
    check_control();

    phase("traffic after core reset");
    program_matrix(image);
    set_lanes('1);
    live_until(edge_now + 400);
    traffic_off();
    check_everything(8);

    phase("core reset around an unmapped read");
    served_after = 0;
    for (int delay = 0; delay < 24; delay++) begin
      rises = ack_rises;
      trial_start = edge_now;
      host_raise(1'b0, 16'h0007, 0);
      repeat (delay) @(negedge clk);
      core_reset_hold = 2;
      host_wait_ack(ACCESS_LIMIT, seen);
      if (!seen)
        fail("access around a core reset got no acknowledge");
      after_clear = reset_released && reset_low_edge > trial_start && edge_now >= reset_high_edge + 2 + 64;
      if (after_clear) begin
        model.error_flags[ERROR_UNMAPPED] = 1'b1;
        served_after++;
      end
      host_drop();
      while (rst_n !== 1'b1 || edge_now < reset_high_edge + 2 + 64)
        @(negedge clk);
      @(negedge reg_clk);
      if (ack_rises != rises + 1)
        fail($sformatf("%0d acknowledges for one access", ack_rises - rises));
      read_check(ADDR_ERROR);
      write_reg(ADDR_ERROR, 32'h4);
    end
    $display("unmapped read against core reset: %0d of 24 served after the reset", served_after);

    phase("core reset around a matrix write");
    word = 9;
    host_raise(1'b1, ADDR_MATRIX + 16'(word), image.words[word]);
    host_wait_ack(ACCESS_LIMIT, seen);
    write_span = edge_now - access_raise_edge;
    model.write_register(ADDR_MATRIX + 16'(word), image.words[word]);
    host_drop();
    for (int trial = 0; trial < 4; trial++) begin
      rises = ack_rises;
      trial_start = edge_now;
      host_raise(1'b1, ADDR_MATRIX + 16'(word), image.words[word]);
      repeat (write_span - 36 + 6 * trial) @(negedge clk);
      core_reset_hold = 2;
      host_wait_ack(ACCESS_LIMIT, seen);
      if (!seen)
        fail("matrix write around a core reset got no acknowledge");
      after_clear = reset_released && reset_low_edge > trial_start && edge_now >= reset_high_edge + 2 + 64;
      host_drop();
      while (rst_n !== 1'b1 || edge_now < reset_high_edge + 2 + 64)
        @(negedge clk);
      @(negedge reg_clk);
      if (ack_rises != rises + 1)
        fail($sformatf("%0d acknowledges for one matrix write", ack_rises - rises));
      if (after_clear)
        model.written[word] = 1'b1;
      for (int k = 0; k < MATRIX_WORDS; k++)
        if (k != word)
          write_reg(ADDR_MATRIX + 16'(k), image.words[k]);
      read_check(ADDR_STATUS);
      $display("matrix write against core reset, trial %0d: %s", trial, after_clear ? "served after the reset" : "done before the reset");
    end

    // The write waits for the counter clear, and the register-port reset
    // drops it near the end of the clear while the lines change. The core
    // can still start it there, but only with the data the host held.
    phase("write cut by a register-port reset as the clear ends");
    idle_random = 1'b0;
    idle_we = 1'b1;
    idle_addr = ADDR_STOP_MASK;
    idle_wdata = 32'h0000_0014;
    for (int offset = 0; offset < 16; offset++) begin
      core_reset_pulse(2);
      clear_end = reset_high_edge + 2 + 64;
      host_raise(1'b1, ADDR_STOP_MASK, 32'h0000_000b);
      while (edge_now + 16 < clear_end + offset)
        @(negedge clk);
      @(negedge reg_clk);
      reg_reset_pulse(2);
      read_value(ADDR_STOP_MASK, rdata);
      if (rdata == 32'h0000_000b)
        model.write_register(ADDR_STOP_MASK, rdata);
      else if (rdata != 0)
        fail($sformatf("STOP_MASK %h after a write cut by a register-port reset", rdata));
      check_control();
    end
    idle_random = 1'b1;
  endtask

  // register-port reset alone

  task automatic reg_reset_pulse(int cycles);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    host_idle_lines();
    host_wait(cycles);
    reg_rst_n = 1'b1;
  endtask

  task automatic test_reg_reset(fce_matrix image);
    bit seen;
    bit [7:0] head;
    int count;
    int rises;
    bit [31:0] rdata;
    bit [31:0] word;
    bit [135:0] pair;
    fce_matrix changed;
    start_up(image, '1);
    write_reg(ADDR_STOP_MASK, 32'h0a);
    traffic(4'b1001, workload_mix(10));

    phase("waiting record read cut by reset");
    for (int variant = 0; variant < 2; variant++) begin
      int l;
      l = 1 + variant;
      traffic_on[l] = 1'b1;
      lane_mix[l] = failing_mix(1'b0);
      core_wait(10);
      host_raise(1'b0, log_address(l, LOG_RECORD_LO), 0);
      host_wait(6);
      if (reg_ack === 1'b1)
        fail("record read did not wait for a free log cycle");
      reg_reset_pulse(2);
      if (variant == 1)
        host_wait(1);
      write_reg(ADDR_LANE_ENABLE, 32'(model.lane_enable & ~(1 << l)));
      read_check(ADDR_LANE_ENABLE);
      read_check(ADDR_STATUS);
      traffic_on[l] = 1'b0;
      core_wait(12);
      read_check(log_address(l, LOG_STATUS));
      read_check(log_address(l, LOG_DROPPED));
      for (int i = 0; i < 4; i++) begin
        read_check(log_address(l, LOG_RECORD_LO));
        read_check(log_address(l, LOG_RECORD_HI));
        write_reg(log_address(l, LOG_POP), 32'(model.lane[l].log_head));
      end
      read_check(log_address(l, LOG_STATUS));
    end

    phase("lost acknowledges");
    for (int delay = 1; delay <= 6; delay++) begin
      host_raise(1'b0, log_address(1, LOG_RECORD_HI), 0);
      host_wait(delay);
      reg_reset_pulse(2);
      read_check(log_address(1, LOG_RECORD_HI));
      read_check(log_address(1, LOG_RECORD_LO));
    end
    for (int delay = 1; delay <= 6; delay++) begin
      head = model.lane[1].log_head;
      count = model.lane[1].log_count;
      host_raise(1'b1, log_address(1, LOG_POP), 32'(head));
      host_wait(delay);
      reg_reset_pulse(2);
      read_value(log_address(1, LOG_STATUS), rdata);
      if (rdata[8:0] != count && rdata[8:0] != count - 1)
        fail($sformatf("LOG_STATUS %h after a cut pop of a log holding %0d", rdata, count));
      write_reg(log_address(1, LOG_POP), 32'(head));
      read_check(log_address(1, LOG_STATUS));
      read_check(log_address(1, LOG_RECORD_LO));
    end

    phase("one-cycle reset");
    idle_random = 1'b0;
    idle_we = 1'b1;
    idle_addr = ADDR_STOP_MASK;
    idle_wdata = 32'h15;
    for (int phase = 0; phase < 6; phase++) begin
      rises = ack_rises;
      if (phase > 0) begin
        host_raise(1'b1, ADDR_STOP_MASK, 32'h0a);
        host_wait(phase - 1);
      end
      reg_reset_pulse(1);
      host_wait(12);
      if (ack_rises > rises + (phase > 0 ? 1 : 0))
        fail("reg_ack rose after a one-cycle reset with no request");
      if (phase > 0)
        while (reg_ack === 1'b1)
          host_wait(1);
      idle_we = 1'b0;
      idle_addr = ADDR_CONFIG;
      read_check(ADDR_STOP_MASK);
      read_check(ADDR_LANE_ENABLE);
      read_check(ADDR_ERROR);
      idle_we = 1'b1;
      idle_addr = ADDR_STOP_MASK;
    end
    idle_random = 1'b1;
    host_idle_lines();

    phase("reset during map walk");
    traffic_off();
    set_lanes('0);
    wait_quiet();
    for (int l = 0; l < L; l++)
      check_lane_counters(l);
    changed = new();
    changed.copy_from(model.matrix);
    for (int v = 255; v > 0; v--)
      if ($countones(v) > 1 && !changed.column_map[v]) begin
        changed.set_column(135, 8'(v));
        break;
      end
    word = changed.words[MATRIX_WORDS - 1];
    host_raise(1'b1, ADDR_MATRIX + 16'(MATRIX_WORDS - 1), word);
    host_wait(3);
    reg_reset_pulse(2);
    model.write_register(ADDR_MATRIX + 16'(MATRIX_WORDS - 1), word);
    set_lanes('1);
    pair = '0;
    for (int a = 0; a < COLUMNS && pair == 0; a++)
      for (int b = a + 1; b < COLUMNS; b++)
        if ((model.matrix.columns[a] ^ model.matrix.columns[b]) == 8'h80) begin
          pair[a] = 1'b1;
          pair[b] = 1'b1;
          break;
        end
    for (int l = 0; l < L; l++) begin
      burst_t burst;
      burst = stimulus.make(stimulus.single(135), stimulus.single(135), '0, random_tag(l));
      expect_classes(burst, CLASS_CORRECTABLE, CLASS_CORRECTABLE, 1'b0);
      directed[l].push_back(burst);
      if (pair != 0) begin
        burst = stimulus.make(pair, stimulus.single(135), '0, random_tag(l));
        expect_classes(burst, CLASS_DETECTED, CLASS_CORRECTABLE, 1'b0);
        directed[l].push_back(burst);
      end
    end
    wait_quiet();
    for (int l = 0; l < L; l++)
      read_check(matrix_address(l, MATRIX_WORDS - 1));
    set_lanes('0);
    write_reg(ADDR_MATRIX + 16'(MATRIX_WORDS - 1), word);
    check_control();
    for (int l = 0; l < L; l++)
      drain_log(l, 4);

    // The cut read stays queued in the lane until a cycle without a record
    // write. Stopping the fails at a swept delay makes it return in every
    // cycle around the start of the next read, which must not take its data.
    phase("cut record read against the next read");
    for (int l = 0; l < L; l++)
      for (int delay = 10; delay < 28; delay++) begin
        write_reg(ADDR_CLEAR, 32'(1 << (8 + l)));
        set_lanes(L'(1 << l));
        traffic_on[l] = 1'b1;
        lane_mix[l] = failing_mix(1'b0);
        core_wait(10);
        host_raise(1'b0, log_address(l, LOG_RECORD_LO), 0);
        host_wait(6);
        if (reg_ack === 1'b1)
          fail("record read did not wait for a free log cycle");
        reg_reset_pulse(2);
        host_raise(1'b0, log_address(l, LOG_RECORD_HI), 0);
        repeat (delay) @(negedge clk);
        traffic_on[l] = 1'b0;
        host_wait_ack(ACCESS_LIMIT, seen);
        if (!seen) begin
          fail("record read after a cut read got no acknowledge");
          finish_bench();
        end
        rdata = reg_rdata;
        host_drop();
        if (rdata != model.lane[l].oldest()[63:32])
          fail($sformatf("lane %0d record bits 63:32 %h after a cut read, expected %h (delay %0d)", l, rdata, model.lane[l].oldest()[63:32], delay));
        set_lanes('0);
        core_wait(12);
      end
    read_check(ADDR_ERROR);
  endtask

  // lane enable and disable in mid-traffic

  task automatic test_lanes(fce_matrix image);
    bit [L-1:0] lanes;
    bit [L-1:0] next;
    start_up(image, '1);
    write_reg(ADDR_STOP_MASK, 32'h04);
    traffic('1, workload_mix(20));
    lanes = '1;
    for (int round = 0; round < 16; round++) begin
      do
        next = L'($urandom);
      while (next == lanes);
      set_lanes(next);
      lanes = next;
      read_check(ADDR_STATUS);
      live_until(edge_now + $urandom_range(200, 60));
    end
    set_lanes('0);
    core_wait(20);
    read_check(ADDR_STATUS);
    traffic_off();
    check_everything(12);
  endtask

  // register map, refusals and the stop request

  task automatic test_registers(fce_matrix image);
    bit [15:0] unmapped[$];
    bit [15:0] unmapped_lane[$];
    bit [15:0] read_only[$];
    burst_t burst;
    unmapped = '{16'h0007, 16'h0100, 16'h0fff, 16'h1022, 16'h10ff,
                 16'h2400, 16'h3005, 16'h30ff, 16'h3400, 16'h4000, 16'h8003, 16'hf123};
    unmapped_lane = '{16'h1400, 16'h1f00, 16'h1521};
    read_only = '{ADDR_STATUS, ADDR_CONFIG, 16'h2000, 16'h21ff, 16'h3000, 16'h3101, 16'h3202, 16'h3303};
    release_resets();
    check_control();
    read_check(ADDR_CONFIG);
    read_check(ADDR_CLEAR);
    read_check(log_address(0, LOG_POP));
    read_check(ADDR_ERROR);

    foreach (unmapped[i]) begin
      read_check(unmapped[i]);
      read_check(ADDR_ERROR);
      write_reg(ADDR_ERROR, 32'h4);
      write_reg(unmapped[i], $urandom);
      read_check(ADDR_ERROR);
      write_reg(ADDR_ERROR, 32'hffff_fffb);
      read_check(ADDR_ERROR);
      write_reg(ADDR_ERROR, 32'h4);
    end
    foreach (unmapped_lane[i]) begin
      read_check(unmapped_lane[i]);
      read_check(ADDR_ERROR);
      write_reg(ADDR_ERROR, 32'h4);
    end
    foreach (read_only[i]) begin
      write_reg(read_only[i], $urandom);
      read_check(ADDR_ERROR);
      write_reg(ADDR_ERROR, 32'h4);
    end

    phase("refusals");
    set_lanes(4'b0001);
    program_matrix(image);
    write_reg(ADDR_LANE_ENABLE, 32'hffff_fff5);
    read_check(ADDR_LANE_ENABLE);
    write_reg(ADDR_MATRIX, image.words[0]);
    write_reg(ADDR_CLEAR, 32'h0000_0001);
    write_reg(ADDR_CLEAR, 32'h0000_0800);
    read_check(ADDR_ERROR);
    write_reg(ADDR_ERROR, 32'h2);
    read_check(ADDR_ERROR);
    write_reg(ADDR_ERROR, 32'h9);
    read_check(ADDR_ERROR);
    write_reg(ADDR_STOP_MASK, 32'hffff_ffff);
    read_check(ADDR_STOP_MASK);
    set_lanes('1);

    phase("stop mask bits");
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      write_reg(ADDR_STOP_MASK, 32'(1 << bit_index));
      for (int l = 0; l < L; l++) begin
        for (int c = 1; c <= 4; c++)
          if (c != bit_index + 1) begin
            push_classes(l, 3'(c), CLASS_CLEAN, '0, random_tag(l));
            push_classes(l, CLASS_CLEAN, 3'(c), '0, random_tag(l));
          end
        if (bit_index != 4)
          push_classes(l, CLASS_CLEAN, CLASS_CLEAN, 16'h0100, random_tag(l));
      end
      wait_quiet();
      read_check(ADDR_STOP_STATUS);
      burst = stimulus.make_classes(bit_index < 4 ? 3'(bit_index + 1) : CLASS_CLEAN, CLASS_CLEAN, bit_index == 4 ? 16'h0004 : 16'h0, random_tag(bit_index % L));
      directed[bit_index % L].push_back(burst);
      wait_quiet();
      read_check(ADDR_STOP_STATUS);
      core_wait(30);
      read_check(ADDR_STOP_STATUS);
      write_reg(ADDR_STOP_STATUS, 32'h1);
      read_check(ADDR_STOP_STATUS);
    end

    phase("stop clear against requests");
    write_reg(ADDR_STOP_MASK, 32'h1f);
    for (int l = 0; l < L; l++)
      push_classes(l, CLASS_DETECTED, CLASS_CLEAN, '0, random_tag(l));
    wait_quiet();
    read_check(ADDR_STOP_STATUS);
    traffic(4'b0101, failing_mix(1'b1));
    core_wait(20);
    for (int i = 0; i < 6; i++) begin
      write_reg(ADDR_STOP_STATUS, 32'h1);
      host_wait(i);
    end
    traffic_off();
    wait_quiet();
    read_check(ADDR_STOP_STATUS);
    write_reg(ADDR_STOP_STATUS, 32'h1);
    read_check(ADDR_STOP_STATUS);

    phase("counter and log clear");
    for (int l = 0; l < L; l++)
      for (int i = 0; i < 6; i++)
        push_failing(l, lane_entries[l][i % 3]);
    wait_quiet();
    set_lanes(4'b1010);
    wait_quiet();
    write_reg(ADDR_CLEAR, 32'h0000_0001);
    write_reg(ADDR_CLEAR, 32'h0000_0400);
    write_reg(ADDR_CLEAR, 32'h0000_0002);
    read_check(ADDR_ERROR);
    write_reg(ADDR_ERROR, 32'h8);
    for (int l = 0; l < L; l++) begin
      for (int i = 0; i < 3; i++)
        check_counters(l, lane_entries[l][i]);
      drain_log(l, -1);
    end
    check_control();
  endtask
