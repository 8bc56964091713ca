  // first unused addresses above the control registers and the log words
  localparam bit [15:0] UNUSED_CONTROL = WIDE ? 16'h000a : 16'h0009;
  localparam bit [15:0] UNUSED_LOG = WIDE ? 16'h3007 : 16'h3005;
  localparam bit [7:0] RECORD_WORDS[4] = '{LOG_RECORD_LO, LOG_RECORD_HI, LOG_RECORD_STAMP, LOG_RECORD_COUNT};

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

  task automatic expect_dropped(int l, bit [31:0] value);
    bit [31:0] rdata;
    read_value(log_address(l, LOG_DROPPED), rdata);
    if (rdata != value)
      fail($sformatf("lane %0d LOG_DROPPED %h, expected %h", l, rdata, value));
    read_check(log_address(l, LOG_DROPPED));
  endtask

  task automatic test_counters(fce_matrix image);
    burst_t saturating[L][$];
    burst_t burst;
    burst_t clean;
    bit [31:0] dropped_before[L];
    int missing;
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

    // Lane 0's log has been full since the counter saturation, and the
    // other lanes' logs are full too. They get clean bursts meanwhile, which
    // must not count as drops.
    phase("dropped count saturation");
    for (int l = 1; l < L; l++) begin
      read_value(log_address(l, LOG_DROPPED), rdata);
      read_check(log_address(l, LOG_DROPPED));
      dropped_before[l] = rdata;
    end
    read_check(log_address(0, LOG_STATUS));
    clean = stimulus.make('0, '0, '0, entry_tag(61));
    missing = 65534 - int'(model.lane[0].log_dropped);
    for (int i = 0; i < missing; i++) begin
      directed[0].push_back(saturating[0][i % 16]);
      if (i % 3 == 0)
        for (int l = 1; l < L; l++)
          directed[l].push_back(clean);
    end
    wait_quiet();
    expect_dropped(0, 32'h0000_fffe);
    directed[0].push_back(saturating[0][5]);
    wait_quiet();
    expect_dropped(0, 32'h0000_ffff);
    for (int i = 0; i < 300; i++) begin
      push_failing(0, 61);
      if (i % 50 == 0)
        push_idle(0, i / 50);
    end
    wait_quiet();
    expect_dropped(0, 32'h0000_ffff);
    read_check(log_address(0, LOG_STATUS));
    for (int l = 1; l < L; l++) begin
      read_value(log_address(l, LOG_DROPPED), rdata);
      if (rdata != dropped_before[l])
        fail($sformatf("lane %0d LOG_DROPPED moved from %h to %h while lane 0 dropped", l, dropped_before[l], rdata));
      read_check(log_address(l, LOG_STATUS));
      check_counters(l, 61);
    end
    check_counters(0, 61);

    // The other three counters of every lane count past 32768, so that each
    // lane's four adders carry into every bit. Saturating them as well would
    // take twice the cycles.
    phase("every counter past half range");
    for (int round = 1; round < 4; round++) begin
      for (int l = 0; l < L; l++) begin
        saturating[l].delete();
        for (int i = 0; i < 16; i++)
          saturating[l].push_back(stimulus.make_classes(3'((l + round) % 4 + 1), 3'((l + round) % 4 + 1), '0, entry_tag(63)));
      end
      for (int i = 0; i < 16384; i++)
        for (int l = 0; l < L; l++)
          directed[l].push_back(saturating[l][i % 16]);
    end
    wait_quiet();
    for (int l = 0; l < L; l++)
      check_counters(l, 63);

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

    // A single cycle without an update, well inside the 64 cycles after the
    // read reaches the lane, must give the value and not the retry flag.
    phase("one free counter cycle");
    for (int l = 0; l < L; l++)
      for (int offset = 0; offset < 4; offset++) begin
        for (int i = 0; i < 40 + offset; i++)
          push_failing(l, 5);
        push_idle(l, 1);
        for (int i = 0; i < 120; i++)
          push_failing(l, 5);
        reg_transfer(1'b0, counter_address(l, 62, offset), 0, rdata);
        if (rdata != model.read_register(counter_address(l, 62, offset)))
          fail($sformatf("lane %0d counter read with one free cycle returned %h, expected %h (offset %0d)",
                         l, rdata, model.read_register(counter_address(l, 62, offset)), offset));
        wait_quiet();
      end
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
    check_record(2);
    write_reg(log_address(2, LOG_POP), 32'h0);
    read_check(log_address(2, LOG_STATUS));

    phase("full log");
    read_check(log_address(0, LOG_RECORD_HI));
    read_check(log_address(0, LOG_RECORD_HI));
    write_reg(log_address(0, LOG_POP), 32'(model.lane[0].log_head + 1));
    read_check(log_address(0, LOG_STATUS));
    for (int i = 0; i < LOG_SLOTS; i++) begin
      head = model.lane[0].log_head;
      check_record(0);
      write_reg(log_address(0, LOG_POP), 32'(head));
      if (i % 64 == 5) begin
        write_reg(log_address(0, LOG_POP), 32'(head));
        read_check(log_address(0, LOG_STATUS));
      end
    end
    read_check(log_address(0, LOG_STATUS));
    read_check(log_address(0, LOG_DROPPED));
    check_record(0);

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
    check_record(1);
    read_check(log_address(0, LOG_DROPPED));
    drain_log(3, -1);
    set_lanes('1);
    for (int i = 0; i < 5; i++)
      push_failing(1, $urandom_range(63));
    wait_quiet();
    drain_log(1, -1);

    // The upper word holds the first failing bit, so it is read alone, with
    // every word of one record in 16. Half of the bursts also fail above that
    // bit, where the lower half must win.
    phase("first failing bit at every position");
    for (int half = 0; half < 2; half++) begin
      for (int l = 0; l < L; l++)
        for (int i = 144 * half; i < 144 * half + 144; i++)
          directed[l].push_back(stimulus.make_error(i, $urandom_range(1), random_tag(l)));
      wait_quiet();
      for (int l = 0; l < L; l++) begin
        repeat (model.lane[l].log_count) begin
          if (WIDE && model.lane[l].log_head % 16 == 0)
            check_record(l);
          else
            read_check(log_address(l, LOG_RECORD_HI));
          write_reg(log_address(l, LOG_POP), 32'(model.lane[l].log_head));
        end
        read_check(log_address(l, LOG_STATUS));
      end
    end
  endtask

  // matrix programming

  // Under the all-zero matrix every failing codeword is undetected. Under the
  // all-one matrix a single error is correctable and a codeword of even weight
  // undetected. A single error in each column reaches every matrix bit of
  // both syndrome trees.
  task automatic uniform_matrix_bursts();
    set_lanes('1);
    for (int l = 0; l < L; l++) begin
      for (int j = 0; j < COLUMNS; j++)
        directed[l].push_back(stimulus.make(stimulus.single(j), stimulus.single((j + 45 * l + 1) % COLUMNS), '0, random_tag(l)));
      directed[l].push_back(stimulus.make('1, '1, '0, random_tag(l)));
      directed[l].push_back(stimulus.make(stimulus.random_weight(3), '1, '0, random_tag(l)));
      directed[l].push_back(stimulus.make('1, stimulus.random_weight(2), stimulus.random_link_flips(), random_tag(l)));
    end
    wait_quiet();
    set_lanes('0);
    wait_quiet();
    for (int l = 0; l < L; l++)
      drain_log(l, 4);
    write_reg(ADDR_CLEAR, 32'h0000_0f00);
  endtask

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
      if (pass < 2)
        uniform_matrix_bursts();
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
    if (WIDE)
      write_reg(ADDR_TIME, 32'hc000_0000);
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
    if (WIDE)
      read_check(ADDR_TIME);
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
    if (WIDE) begin
      write_reg(ADDR_TIME, 32'h7fff_fff0);
      @(negedge clk);
      core_reset_hold = 3;
      while (rst_n !== 1'b1)
        @(negedge clk);
      @(negedge reg_clk);
      read_check(ADDR_TIME);
      read_check(ADDR_TIME);
    end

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
      host_raise(1'b0, UNUSED_CONTROL, 0);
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
    bit [7:0] cut_word;
    bit [7:0] next_word;
    fce_matrix changed;
    start_up(image, '1);
    write_reg(ADDR_STOP_MASK, 32'h0a);
    traffic(4'b1001, workload_mix(10));
    if (WIDE) begin
      write_reg(ADDR_TIME, 32'h4000_0000);
      read_check(ADDR_TIME);
      reg_reset_pulse(2);
      read_check(ADDR_TIME);
    end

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
        check_record(l);
        write_reg(log_address(l, LOG_POP), 32'(model.lane[l].log_head));
      end
      read_check(log_address(l, LOG_STATUS));
    end

    phase("lost acknowledges");
    for (int delay = 1; delay <= 6; delay++) begin
      host_raise(1'b0, log_address(1, WIDE ? RECORD_WORDS[delay % 4] : LOG_RECORD_HI), 0);
      host_wait(delay);
      reg_reset_pulse(2);
      read_check(log_address(1, LOG_RECORD_HI));
      read_check(log_address(1, LOG_RECORD_LO));
      if (WIDE) begin
        read_check(log_address(1, LOG_RECORD_STAMP));
        read_check(log_address(1, LOG_RECORD_COUNT));
      end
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
        cut_word = WIDE ? RECORD_WORDS[delay % 4] : LOG_RECORD_LO;
        next_word = WIDE ? RECORD_WORDS[(delay + l + 1) % 4] : LOG_RECORD_HI;
        write_reg(ADDR_CLEAR, 32'(1 << (8 + l)));
        set_lanes(L'(1 << l));
        traffic_on[l] = 1'b1;
        lane_mix[l] = failing_mix(1'b0);
        core_wait(10);
        host_raise(1'b0, log_address(l, cut_word), 0);
        host_wait(6);
        if (reg_ack === 1'b1)
          fail("record read did not wait for a free log cycle");
        reg_reset_pulse(2);
        host_raise(1'b0, log_address(l, next_word), 0);
        repeat (delay) @(negedge clk);
        traffic_on[l] = 1'b0;
        host_wait_ack(ACCESS_LIMIT, seen);
        if (!seen) begin
          fail("record read after a cut read got no acknowledge");
          finish_bench();
        end
        rdata = reg_rdata;
        host_drop();
        if (WIDE)
          check_record_word(l, next_word, rdata);
        else if (rdata != model.lane[l].oldest()[63:32])
          fail($sformatf("lane %0d record bits 63:32 %h after a cut read, expected %h (delay %0d)", l, rdata, model.lane[l].oldest()[63:32], delay));
        set_lanes('0);
        core_wait(12);
      end

    // The same for a counter read, which fails on other entries hold in its
    // lane. Its entries lie outside the lane's earlier traffic, and only the
    // next read's entry gets two correctable codewords, so the cut read's data
    // differ from it.
    phase("cut counter read against the next read");
    for (int l = 0; l < L; l++) begin
      int cut_entry;
      int next_entry;
      cut_entry = (16 * l + 20) % ENTRIES;
      next_entry = cut_entry + 1;
      set_entries(l, cut_entry + 4, 4);
      set_lanes(L'(1 << l));
      push_classes(l, CLASS_CORRECTABLE, CLASS_CLEAN, '0, entry_tag(next_entry));
      push_classes(l, CLASS_DETECTED, CLASS_CORRECTABLE, '0, entry_tag(next_entry));
      wait_quiet();
      if (model.read_register(counter_address(l, cut_entry, 0)) == model.read_register(counter_address(l, next_entry, 0)))
        fail("bench: both counters of the cut read test hold the same value");
      for (int delay = 18; delay < 34; delay++) begin
        traffic_on[l] = 1'b1;
        lane_mix[l] = failing_mix(1'b0);
        core_wait(10);
        host_raise(1'b0, counter_address(l, cut_entry, 0), 0);
        host_wait(2);
        if (reg_ack === 1'b1)
          fail("counter read did not wait for a cycle without an update");
        reg_reset_pulse(2);
        host_raise(1'b0, counter_address(l, next_entry, 0), 0);
        repeat (delay) @(negedge clk);
        traffic_on[l] = 1'b0;
        host_wait_ack(ACCESS_LIMIT, seen);
        if (!seen) begin
          fail("counter read after a cut read got no acknowledge");
          finish_bench();
        end
        rdata = reg_rdata;
        host_drop();
        word = model.read_register(counter_address(l, next_entry, 0));
        if (rdata != word)
          fail($sformatf("lane %0d counter read %h after a cut read, expected %h (delay %0d)", l, rdata, word, delay));
      end
      set_lanes('0);
      wait_quiet();
      set_entries(l, 16 * l, 16);
    end
    read_check(ADDR_ERROR);
    if (WIDE)
      time_write_cut(image);
  endtask

  // A TIME write whose acknowledge is lost may have loaded the count or not.
  // It is not repeated blindly: the count is read back, and the write is
  // repeated only when it had no effect. A second load would show in the
  // stamps and reads that follow.
  task automatic time_write_cut(fce_matrix image);
    bit [31:0] value;
    bit [31:0] rdata;
    int unsigned first;
    int unsigned clear_end;
    int loaded;
    phase("TIME write cut by a register-port reset");
    loaded = 0;
    wait_quiet();
    write_reg(ADDR_CLEAR, 32'h0000_0f00);
    set_lanes('1);
    for (int trial = 0; trial < 10; trial++) begin
      value = $urandom;

      // from trial 4 on the write waits for the counter clear after a core
      // reset, and the register-port reset meets it around the clear's end
      if (trial >= 4) begin
        core_reset_pulse(2);
        clear_end = reset_high_edge + 2 + 64;
        while (edge_now < reset_high_edge + 3)
          @(negedge clk);
        @(negedge reg_clk);
      end
      host_raise(1'b1, ADDR_TIME, value);
      first = access_raise_edge + 1;
      if (trial < 4)
        host_wait(1 + trial);
      else begin
        while (edge_now + 20 < clear_end + 4 * (trial - 4))
          @(negedge clk);
        @(negedge reg_clk);
      end
      reg_reset_pulse(2);
      model.time_load(value, longint'(first), longint'(edge_now) + 8, 1'b1);

      read_value(ADDR_TIME, rdata);
      if (model.time_loads[$].edges[0] == TIME_NEVER)
        write_reg(ADDR_TIME, value);
      else
        loaded++;
      if (trial < 4) begin
        for (int l = 0; l < L; l++)
          push_failing(l, lane_entries[l][trial % 2]);
        wait_quiet();
        for (int l = 0; l < L; l++)
          drain_log(l, -1);
        if (!model.time_resolved())
          fail("the stamps left open whether a cut TIME write acted");
      end
      core_wait(60);
      read_check(ADDR_TIME);
    end
    $display("TIME writes cut by a register-port reset: %0d of 10 had loaded the count", loaded);
    check_control();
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

    phase("one lane disabled under traffic");
    for (int l = 0; l < L; l++) begin
      set_lanes(L'(~(1 << l)));
      live_until(edge_now + 120);
    end
`ifdef FCE_LANE_HOLD
    for (int l = 0; l < L; l++) begin
      $display("lane hold: lane %0d checked in %0d cycles with traffic", l, hold_checked[l]);
      if (hold_checked[l] < 60)
        fail($sformatf("lane %0d: pipeline hold checked in only %0d cycles with traffic", l, hold_checked[l]));
    end
`endif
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
    unmapped = '{UNUSED_CONTROL, 16'h0100, 16'h0fff, 16'h1022, 16'h10ff,
                 16'h2400, UNUSED_LOG, 16'h30ff, 16'h3400, 16'h4000, 16'h8003, 16'hf123};
    unmapped_lane = '{16'h1400, 16'h1f00, 16'h1521};
    read_only = '{ADDR_STATUS, ADDR_CONFIG, ADDR_STOP_COUNT, 16'h2000, 16'h21ff, 16'h3000, 16'h3101, 16'h3202, 16'h3303};
    if (WIDE) begin
      read_only.push_back(16'h3005);
      read_only.push_back(16'h3306);
    end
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

    // the wide record's upper words sit just above LOG_POP
    phase("log addresses +4 to +6");
    set_lanes('1);
    for (int l = 0; l < L; l++)
      for (int i = 0; i < 2; i++)
        push_failing(l, lane_entries[l][i]);
    wait_quiet();
    for (int l = 0; l < L; l++)
      for (int offset = LOG_POP; offset <= LOG_RECORD_COUNT; offset++) begin
        read_check(log_address(l, 8'(offset)));
        read_check(ADDR_ERROR);
        write_reg(ADDR_ERROR, 32'h4);
      end
    for (int offset = LOG_RECORD_STAMP; offset <= LOG_RECORD_COUNT; offset++) begin
      write_reg(log_address(offset - LOG_RECORD_STAMP, 8'(offset)), $urandom);
      read_check(ADDR_ERROR);
      write_reg(ADDR_ERROR, 32'h4);
    end
    for (int l = 0; l < L; l++)
      drain_log(l, -1);
    check_control();
  endtask

  // stop limit and stop count

  function automatic void push_stop_edge(bit [L-1:0] requests);
    for (int l = 0; l < L; l++)
      if (requests[l])
        push_classes(l, CLASS_DETECTED, CLASS_CLEAN, '0, random_tag(l));
      else
        push_idle(l, 1);
  endfunction

  task automatic expect_register(bit [15:0] addr, bit [31:0] value);
    bit [31:0] rdata;
    read_value(addr, rdata);
    if (rdata != value)
      fail($sformatf("read of %h returned %h, expected %h", addr, rdata, value));
  endtask

  // fail_stop and the count in a quiet moment
  task automatic expect_stop(bit flag, int count);
    bit [31:0] rdata;
    wait_quiet();
    if (fail_stop !== flag)
      fail($sformatf("fail_stop %b with %0d stop requests counted, expected %b", fail_stop, count, flag));
    expect_register(ADDR_STOP_COUNT, 32'(count));
    read_value(ADDR_STOP_STATUS, rdata);
    if (rdata[0] != flag)
      fail($sformatf("STOP_STATUS %h, expected stop %b", rdata, flag));
  endtask

  task automatic stop_clear();
    write_reg(ADDR_STOP_STATUS, 32'h1);
    expect_stop(1'b0, 0);
  endtask

  task automatic stop_live_until(int unsigned end_edge);
    int step;
    step = 0;
    while (edge_now < end_edge) begin
      case (step % 4)
        0: read_bounded(ADDR_STOP_COUNT, 1'b0);
        1: read_check(ADDR_STOP_STATUS);
        2: read_bounded(ADDR_STOP_COUNT, 1'b0);
        default: read_check(ADDR_STOP_LIMIT);
      endcase
      step++;
    end
  endtask

  task automatic test_stop_limit(fce_matrix image);
    burst_t request[L][$];
    burst_t burst;
    bit [15:0] limit;
    bit [L-1:0] lanes;
    bit [31:0] rdata;
    int count;
    start_up(image, '1);
    expect_register(ADDR_STOP_LIMIT, 32'h1);
    expect_register(ADDR_STOP_COUNT, 32'h0);
    write_reg(ADDR_STOP_MASK, 32'h02);

    phase("limit 1 after reset");
    push_stop_edge(4'b0001);
    expect_stop(1'b1, 1);
    stop_clear();

    phase("limit 0");
    write_reg(ADDR_STOP_LIMIT, 32'h0);
    expect_register(ADDR_STOP_LIMIT, 32'h0);
    push_stop_edge(4'b0100);
    expect_stop(1'b1, 1);
    push_stop_edge(4'b1000);
    expect_stop(1'b1, 2);
    stop_clear();

    phase("limit 2");
    write_reg(ADDR_STOP_LIMIT, 32'hfff0_0002);
    expect_register(ADDR_STOP_LIMIT, 32'h2);
    push_stop_edge(4'b1000);
    expect_stop(1'b0, 1);
    push_stop_edge(4'b0010);
    expect_stop(1'b1, 2);
    stop_clear();
    push_stop_edge(4'b0110);
    expect_stop(1'b1, 2);
    stop_clear();

    // failing bursts outside the mask raise no request
    for (int l = 0; l < L; l++) begin
      push_classes(l, CLASS_CORRECTABLE, CLASS_UNDETECTED, '0, random_tag(l));
      push_classes(l, CLASS_CLEAN, CLASS_MISCORRECTED, 16'h0040, random_tag(l));
    end
    expect_stop(1'b0, 0);

    phase("several lanes cross the limit at one edge");
    write_reg(ADDR_STOP_LIMIT, 32'h5);
    push_stop_edge(4'b0011);
    push_stop_edge(4'b0100);
    expect_stop(1'b0, 3);
    push_stop_edge(4'b1111);
    expect_stop(1'b1, 7);
    expect_register(ADDR_STOP_STATUS, 32'h0000_0f01);
    stop_clear();
    for (int trial = 0; trial < 12; trial++) begin
      limit = 16'($urandom_range(9, 3));
      write_reg(ADDR_STOP_LIMIT, 32'(limit));
      for (int i = 0; i < 8; i++) begin
        lanes = L'($urandom);
        push_stop_edge(lanes);
        if ($urandom_range(2) == 0)
          foreach (directed[l])
            push_idle(l, $urandom_range(2));
      end
      wait_quiet();
      read_check(ADDR_STOP_COUNT);
      read_check(ADDR_STOP_STATUS);
      write_reg(ADDR_STOP_STATUS, 32'h1);
    end
    expect_stop(1'b0, 0);

    phase("limit written at or below the count");
    write_reg(ADDR_STOP_LIMIT, 32'd10);
    for (int i = 0; i < 3; i++)
      push_stop_edge(4'b0101);
    expect_stop(1'b0, 6);
    write_reg(ADDR_STOP_LIMIT, 32'd4);
    core_wait(20);
    expect_stop(1'b0, 6);
    write_reg(ADDR_STOP_LIMIT, 32'd6);
    core_wait(20);
    expect_stop(1'b0, 6);
    push_stop_edge(4'b1000);
    expect_stop(1'b1, 7);
    write_reg(ADDR_STOP_LIMIT, 32'd1000);
    core_wait(20);
    expect_stop(1'b1, 7);
    push_stop_edge(4'b0010);
    expect_stop(1'b1, 8);
    stop_clear();
    push_stop_edge(4'b0010);
    expect_stop(1'b0, 1);

    // lanes 0 and 2 fail in every cycle and every class requests, so each
    // clear meets their requests
    phase("clear at a request's edge");
    write_reg(ADDR_STOP_MASK, 32'h1f);
    for (int limit_value = 1; limit_value <= 3; limit_value++) begin
      write_reg(ADDR_STOP_LIMIT, 32'(limit_value));
      traffic(4'b0101, failing_mix(1'b1));
      core_wait(20);
      for (int i = 0; i < 4; i++) begin
        write_reg(ADDR_STOP_STATUS, 32'h1);
        read_bounded(ADDR_STOP_COUNT, 1'b0);
        host_wait(i);
      end
      traffic_off();
      wait_quiet();
      read_check(ADDR_STOP_COUNT);
      read_check(ADDR_STOP_STATUS);
      if (!model.stop_known(ADDR_STOP_COUNT))
        fail("STOP_COUNT read left the count open");
      stop_clear();
    end

    phase("limit written in mid-traffic");
    write_reg(ADDR_STOP_MASK, 32'h06);
    traffic('1, workload_mix(40));
    for (int trial = 0; trial < 10; trial++) begin
      read_value(ADDR_STOP_COUNT, rdata);
      if (trial % 3 == 2)
        limit = 16'(rdata) - 16'($urandom_range(rdata < 4 ? rdata : 4));
      else
        limit = 16'(rdata) + 16'($urandom_range(14, 1));
      write_reg(ADDR_STOP_LIMIT, 32'(limit));
      stop_live_until(edge_now + $urandom_range(160, 40));
      if (trial == 4) begin
        write_reg(ADDR_STOP_COUNT, $urandom);
        read_check(ADDR_ERROR);
        write_reg(ADDR_ERROR, 32'h4);
        read_bounded(ADDR_STOP_COUNT, 1'b0);
      end
      if (trial % 2 == 1)
        write_reg(ADDR_STOP_STATUS, 32'h1);
    end
    traffic_off();
    wait_quiet();
    read_check(ADDR_STOP_COUNT);
    read_check(ADDR_STOP_STATUS);
    read_check(ADDR_STOP_LIMIT);
    read_check(ADDR_ERROR);

    phase("mask written in mid-count");
    write_reg(ADDR_STOP_STATUS, 32'h1);
    write_reg(ADDR_STOP_LIMIT, 32'd5000);
    traffic('1, workload_mix(40));
    for (int trial = 0; trial < 6; trial++) begin
      stop_live_until(edge_now + 60);
      write_reg(ADDR_STOP_MASK, 32'(trial % 2 == 0 ? 5'h11 : 5'h06));
      read_bounded(ADDR_STOP_COUNT, 1'b0);
    end
    traffic_off();
    wait_quiet();
    read_check(ADDR_STOP_COUNT);
    read_check(ADDR_STOP_MASK);
    count = int'(model.stop_states[0].count);
    write_reg(ADDR_STOP_MASK, 32'h10);
    expect_stop(1'b0, count);
    for (int l = 0; l < L; l++)
      push_classes(l, CLASS_DETECTED, CLASS_MISCORRECTED, '0, random_tag(l));
    expect_stop(1'b0, count);
    push_classes(3, CLASS_CLEAN, CLASS_CLEAN, 16'h0200, random_tag(3));
    expect_stop(1'b0, count + 1);
    write_reg(ADDR_STOP_MASK, 32'h02);
    stop_clear();

    phase("core reset in mid-count");
    for (int round = 0; round < 2; round++) begin
      write_reg(ADDR_STOP_LIMIT, 32'd400);
      write_reg(ADDR_STOP_MASK, 32'h1f);
      traffic('1, workload_mix(30));
      core_wait(60);
      read_bounded(ADDR_STOP_COUNT, 1'b0);
      core_reset_pulse(2);
      traffic_off();
      if (round == 0) begin
        expect_register(ADDR_STOP_COUNT, 32'h0);
        expect_register(ADDR_STOP_LIMIT, 32'h1);
        check_control();
      end else begin
        write_reg(ADDR_STOP_LIMIT, 32'h2);
        check_control();
      end
      program_matrix(image);
      set_lanes('1);
      write_reg(ADDR_STOP_MASK, 32'h02);
      push_stop_edge(4'b0100);
      expect_stop(round == 0, 1);
      push_stop_edge(4'b0001);
      expect_stop(1'b1, 2);
      stop_clear();
    end

    phase("register-port reset in mid-count");
    write_reg(ADDR_STOP_LIMIT, 32'd200);
    write_reg(ADDR_STOP_MASK, 32'h06);
    traffic('1, workload_mix(40));
    core_wait(40);
    reg_reset_pulse(2);
    read_bounded(ADDR_STOP_COUNT, 1'b0);
    read_check(ADDR_STOP_LIMIT);
    read_check(ADDR_STOP_MASK);
    for (int delay = 1; delay <= 6; delay++) begin
      limit = 16'(model.stop_states[0].count) + 16'($urandom_range(30, 5));
      stop_write_open(ADDR_STOP_LIMIT, 32'(limit));
      host_raise(1'b1, ADDR_STOP_LIMIT, 32'(limit));
      host_wait(delay);
      reg_reset_pulse(2);
      model.stop_write_cut();
      read_check(ADDR_STOP_LIMIT);
      read_bounded(ADDR_STOP_COUNT, 1'b0);
      stop_write_open(ADDR_STOP_STATUS, 32'h1);
      host_raise(1'b1, ADDR_STOP_STATUS, 32'h1);
      host_wait(delay);
      reg_reset_pulse(2);
      model.stop_write_cut();
      read_bounded(ADDR_STOP_COUNT, 1'b0);
      read_check(ADDR_STOP_STATUS);
    end
    traffic_off();
    wait_quiet();
    read_check(ADDR_STOP_COUNT);
    read_check(ADDR_STOP_STATUS);
    read_check(ADDR_STOP_LIMIT);
    if (!model.stop_known(ADDR_STOP_COUNT) || !model.stop_known(ADDR_STOP_STATUS))
      fail("reads left the stop state open after register-port resets");

    // Every lane requests in every cycle, so 16,383 cycles bring the count to
    // 65,532. Four requests at one edge then take it past the saturation value.
    phase("count saturation");
    write_reg(ADDR_STOP_MASK, 32'h02);
    write_reg(ADDR_STOP_LIMIT, 32'hffff);
    stop_clear();
    for (int l = 0; l < L; l++)
      for (int i = 0; i < 8; i++) begin
        burst = stimulus.make_classes(CLASS_DETECTED, CLASS_CLEAN, '0, entry_tag(l));
        expect_classes(burst, CLASS_DETECTED, CLASS_CLEAN, 1'b0);
        request[l].push_back(burst);
      end
    for (int i = 0; i < 16383; i++)
      for (int l = 0; l < L; l++)
        directed[l].push_back(request[l][i % 8]);
    expect_stop(1'b0, 65532);
    push_stop_edge(4'b0010);
    expect_stop(1'b0, 65533);
    write_reg(ADDR_STOP_LIMIT, 32'hfffd);
    core_wait(20);
    expect_stop(1'b0, 65533);
    write_reg(ADDR_STOP_LIMIT, 32'hffff);
    push_stop_edge(4'b1111);
    expect_stop(1'b1, 65535);
    push_stop_edge(4'b1001);
    push_stop_edge(4'b0110);
    expect_stop(1'b1, 65535);
    expect_register(ADDR_STOP_STATUS, 32'h0000_0f01);
    stop_clear();
    push_stop_edge(4'b1000);
    expect_stop(1'b0, 1);
    write_reg(ADDR_STOP_LIMIT, 32'h1);
    check_everything(4);
  endtask

  // lane exclusion from the stop count

  localparam int FAIL_KINDS = 9;

  function automatic bit [31:0] exclusion_mask(bit [L-1:0] excluded, bit [4:0] classes);
    bit [31:0] value;
    value = 32'(classes);
    value[8 +: L] = excluded;
    return value;
  endfunction

  function automatic bit [31:0] stop_status_value(bit [L-1:0] lanes, bit flag);
    bit [31:0] value;
    value = 32'(flag);
    value[8 +: L] = lanes;
    return value;
  endfunction

  // each class in either codeword, then link parity alone
  function automatic void push_fail_kinds(int l);
    for (int c = 1; c <= 4; c++) begin
      push_classes(l, 3'(c), CLASS_CLEAN, '0, random_tag(l));
      push_classes(l, CLASS_CLEAN, 3'(c), '0, random_tag(l));
    end
    push_classes(l, CLASS_CLEAN, CLASS_CLEAN, stimulus.random_link_flips(), random_tag(l));
  endfunction

  // A read in a quiet moment leaves one count, so the states that the
  // writes under traffic opened do not pile up.
  task automatic settle_stop();
    traffic_off();
    wait_quiet();
    read_check(ADDR_STOP_COUNT);
    read_check(ADDR_STOP_STATUS);
    if (!model.stop_known(ADDR_STOP_COUNT) || !model.stop_known(ADDR_STOP_STATUS))
      fail("quiet reads left the stop state open");
  endtask

  task automatic test_stop_exclusion(fce_matrix image);
    bit [L-1:0] excluded;
    bit [L-1:0] next;
    bit [31:0] rdata;
    for (int l = 0; l < L; l++)
      set_entries(l, 8 * l, 4);
    release_resets();

    phase("exclusion bits read back");
    expect_register(ADDR_STOP_MASK, 32'h0);
    write_reg(ADDR_STOP_MASK, 32'hffff_ffff);
    expect_register(ADDR_STOP_MASK, exclusion_mask('1, 5'h1f));
    for (int i = 0; i < 13; i++) begin
      write_reg(ADDR_STOP_MASK, 32'h1 << i);
      read_check(ADDR_STOP_MASK);
      write_reg(ADDR_STOP_MASK, ~(32'h1 << i));
      read_check(ADDR_STOP_MASK);
    end
    read_check(ADDR_ERROR);
    write_reg(ADDR_STOP_MASK, exclusion_mask(4'b1010, 5'h15));
    program_matrix(image);
    set_lanes(4'b0111);
    read_check(ADDR_STOP_MASK);

    // excluded while disabled
    write_reg(ADDR_STOP_MASK, exclusion_mask(4'b1000, 5'h1f));
    set_lanes('1);
    read_check(ADDR_STOP_MASK);

    phase("one lane excluded");
    for (int x = 0; x < L; x++) begin
      excluded = L'(1 << x);
      write_reg(ADDR_STOP_MASK, exclusion_mask(excluded, 5'h1f));
      set_lanes(~excluded);
      write_reg(ADDR_CLEAR, 32'(1 << (8 + x)));
      set_lanes('1);
      push_fail_kinds(x);
      expect_stop(1'b0, 0);
      expect_register(ADDR_STOP_STATUS, 32'h0);
      for (int l = 0; l < L; l++)
        push_fail_kinds(l);
      expect_stop(1'b1, FAIL_KINDS * (L - 1));
      expect_register(ADDR_STOP_STATUS, stop_status_value(~excluded, 1'b1));
      traffic('1, failing_mix(1'b1));
      core_wait(12);
      settle_stop();
      read_value(ADDR_STOP_STATUS, rdata);
      if (rdata[8 + x])
        fail($sformatf("STOP_STATUS %h names excluded lane %0d", rdata, x));
      check_lane_counters(x);
      drain_log(x, 2 * FAIL_KINDS);
      stop_clear();
    end

    phase("every lane excluded");
    write_reg(ADDR_STOP_MASK, exclusion_mask('1, 5'h1f));
    for (int l = 0; l < L; l++)
      push_fail_kinds(l);
    traffic('1, failing_mix(1'b1));
    core_wait(40);
    traffic_off();
    expect_stop(1'b0, 0);
    expect_register(ADDR_STOP_STATUS, 32'h0);
    write_reg(ADDR_STOP_MASK, exclusion_mask('0, 5'h1f));
    push_stop_edge('1);
    expect_stop(1'b1, L);
    expect_register(ADDR_STOP_STATUS, stop_status_value('1, 1'b1));
    stop_clear();

    // Every lane fails and requests in every cycle, so some burst of a lane
    // whose bit changes meets the write at every edge of the access.
    phase("exclusion written under traffic");
    excluded = '0;
    for (int trial = 0; trial < 8; trial++) begin
      write_reg(ADDR_STOP_STATUS, 32'h1);
      write_reg(ADDR_STOP_LIMIT, 32'($urandom_range(200, 20)));
      traffic('1, failing_mix(1'b1));
      core_wait($urandom_range(24, 4));
      do
        next = L'($urandom);
      while (next == excluded);
      excluded = next;
      write_reg(ADDR_STOP_MASK, exclusion_mask(excluded, 5'h1f));
      if (trial % 2 == 0)
        read_bounded(ADDR_STOP_COUNT, 1'b0);
      else
        read_check(ADDR_STOP_STATUS);
      settle_stop();
    end
    read_check(ADDR_STOP_MASK);

    phase("clear and limit with a lane excluded");
    write_reg(ADDR_STOP_MASK, exclusion_mask(4'b0100, 5'h1f));
    write_reg(ADDR_STOP_LIMIT, 32'd3);
    stop_clear();
    for (int i = 0; i < 4; i++)
      push_stop_edge(4'b0100);
    expect_stop(1'b0, 0);
    push_stop_edge(4'b0101);
    expect_stop(1'b0, 1);
    push_stop_edge(4'b1110);
    expect_stop(1'b1, 3);
    expect_register(ADDR_STOP_STATUS, stop_status_value(4'b1011, 1'b1));
    stop_clear();
    push_stop_edge(4'b0110);
    expect_stop(1'b0, 1);
    write_reg(ADDR_STOP_LIMIT, 32'd1);
    core_wait(10);
    push_stop_edge(4'b0100);
    expect_stop(1'b0, 1);
    push_stop_edge(4'b1000);
    expect_stop(1'b1, 2);
    stop_clear();
    write_reg(ADDR_STOP_LIMIT, 32'd2);
    traffic(4'b0110, failing_mix(1'b1));
    core_wait(20);
    for (int i = 0; i < 4; i++) begin
      write_reg(ADDR_STOP_STATUS, 32'h1);
      read_bounded(ADDR_STOP_COUNT, 1'b0);
      host_wait(i);
    end
    for (int i = 0; i < 3; i++) begin
      write_reg(ADDR_STOP_LIMIT, 32'($urandom_range(40, 1)));
      read_check(ADDR_STOP_STATUS);
    end
    settle_stop();
    read_value(ADDR_STOP_STATUS, rdata);
    if (rdata[8 + 2])
      fail($sformatf("STOP_STATUS %h names excluded lane 2", rdata));
    stop_clear();

    phase("core reset clears the exclusion bits");
    write_reg(ADDR_STOP_LIMIT, 32'd1000);
    write_reg(ADDR_STOP_MASK, exclusion_mask(4'b0110, 5'h1f));
    traffic('1, failing_mix(1'b1));
    core_wait(30);
    core_reset_pulse(2);
    expect_register(ADDR_STOP_MASK, 32'h0);
    traffic_off();
    check_control();
    program_matrix(image);
    set_lanes('1);
    write_reg(ADDR_STOP_MASK, 32'h1f);
    push_fail_kinds(1);
    push_fail_kinds(2);
    expect_stop(1'b1, 2 * FAIL_KINDS);
    expect_register(ADDR_STOP_STATUS, stop_status_value(4'b0110, 1'b1));
    stop_clear();

    phase("register-port reset keeps the exclusion bits");
    write_reg(ADDR_STOP_LIMIT, 32'd400);
    write_reg(ADDR_STOP_MASK, exclusion_mask(4'b1001, 5'h1f));
    traffic('1, failing_mix(1'b1));
    core_wait(30);
    reg_reset_pulse(2);
    expect_register(ADDR_STOP_MASK, exclusion_mask(4'b1001, 5'h1f));
    stop_live_until(edge_now + 40);
    reg_reset_pulse(2);
    write_reg(ADDR_STOP_MASK, exclusion_mask(4'b0011, 5'h1f));
    read_check(ADDR_STOP_STATUS);
    stop_live_until(edge_now + 40);
    settle_stop();
    read_value(ADDR_STOP_STATUS, rdata);
    if (rdata[8 +: L] != 4'b1110)
      fail($sformatf("STOP_STATUS %h after register-port resets, expected lanes 1110", rdata));
    read_check(ADDR_STOP_MASK);
    read_check(ADDR_STOP_LIMIT);
    write_reg(ADDR_STOP_LIMIT, 32'd1);
    stop_clear();
    check_everything(8);
  endtask

  // wide records and TIME

  localparam int WEIGHTS[5] = '{0, 1, 2, COLUMNS - 1, COLUMNS};

  function automatic bit [135:0] weight_pattern(int weight);
    if (weight == COLUMNS)
      return '1;
    return stimulus.random_weight(weight);
  endfunction

  function automatic void push_weights(int l, int weight0, int weight1, bit [15:0] link_flips);
    burst_t burst;
    burst_result_t r;
    burst = stimulus.make(weight_pattern(weight0), weight_pattern(weight1), link_flips, random_tag(l));
    r = model.compare(burst.received, burst.expected, burst.tag);
    if (r.weight0 != weight0 || r.weight1 != weight1 || r.error[287:272] != link_flips)
      fail($sformatf("bench: burst built with %0d/%0d failing bits and link %h is %0d/%0d/%h",
                     weight0, weight1, link_flips, r.weight0, r.weight1, r.error[287:272]));
    directed[l].push_back(burst);
  endfunction

  task automatic drain_all();
    wait_quiet();
    for (int l = 0; l < L; l++)
      drain_log(l, -1);
  endtask

  task automatic clear_logs();
    set_lanes('0);
    wait_quiet();
    write_reg(ADDR_CLEAR, 32'h0000_0f00);
    set_lanes('1);
  endtask

  // stamps only, which is what pins the edge of a TIME write
  task automatic drain_stamps(int l);
    repeat (model.lane[l].log_count) begin
      read_check(log_address(l, LOG_RECORD_STAMP));
      write_reg(log_address(l, LOG_POP), 32'(model.lane[l].log_head));
    end
    read_check(log_address(l, LOG_STATUS));
  endtask

  task automatic test_wide(fce_matrix image);
    bit [31:0] values[3];
    bit [31:0] rdata;
    longint first;
    longint last;
    int word;
    if (!WIDE) begin
      fail("test wide needs the bench built with FCE_WIDE");
      return;
    end
    for (int l = 0; l < L; l++)
      set_entries(l, 8 * l + 3, 2);
    start_up(image, '1);
    write_reg(ADDR_STOP_MASK, 32'h1f);
    read_check(ADDR_CONFIG);

    phase("failing-bit counts");
    for (int l = 0; l < L; l++)
      foreach (WEIGHTS[i]) begin
        push_weights(l, WEIGHTS[i], 0, WEIGHTS[i] == 0 ? 16'h0001 << l : 16'h0);
        push_weights(l, 0, WEIGHTS[i], WEIGHTS[i] == 0 ? 16'h8000 >> l : 16'h0);
        push_weights(l, WEIGHTS[i], WEIGHTS[i], WEIGHTS[i] == 0 ? 16'h0100 : 16'h0);
        push_weights(l, WEIGHTS[i], WEIGHTS[(i + l + 1) % 5], stimulus.random_link_flips());
        push_idle(l, $urandom_range(2));
      end
    check_everything(-1);

    phase("link parity bits");
    for (int l = 0; l < L; l++) begin
      for (int k = 0; k < 16; k++)
        push_weights(l, 0, 0, 16'h0001 << k);
      push_weights(l, 0, 0, 16'hffff);
      push_weights(l, 1, 2, 16'hffff);
      push_weights(l, COLUMNS, COLUMNS, 16'hffff);
      push_weights(l, 2, 1, 16'h0001 << (5 * l + 3));
    end
    drain_all();

    phase("every field under traffic");
    traffic('1, workload_mix(60));
    live_until(edge_now + 300);
    traffic_off();
    check_everything(8);
    clear_logs();

    phase("TIME read and written");
    read_check(ADDR_TIME);
    core_wait(40);
    read_check(ADDR_TIME);
    write_reg(ADDR_TIME, $urandom);
    read_check(ADDR_TIME);
    for (int l = 0; l < L; l++)
      for (int i = 0; i < 4; i++) begin
        push_failing(l, lane_entries[l][i % 2]);
        push_idle(l, i + l);
      end
    drain_all();
    if (!model.time_resolved())
      fail("the stamps left the edge of a TIME write open");

    // the count passes 2^32-1 about 100 cycles after the write
    phase("TIME wraps");
    write_reg(ADDR_TIME, 32'hffff_ffa0);
    for (int l = 0; l < L; l++)
      for (int i = 0; i < 12; i++) begin
        push_failing(l, lane_entries[l][i % 2]);
        push_idle(l, 8 + l);
      end
    wait_quiet();
    read_check(ADDR_TIME);
    drain_all();

    // Bursts meet the write at every edge of its access, on every lane at
    // once in the first trial and on one lane an edge in turn after that.
    // The stamps must leave one split edge for the whole block.
    phase("TIME write against bursts");
    values = '{32'hffff_ffff, $urandom, 32'h0};
    foreach (values[trial]) begin
      for (int l = 0; l < L; l++)
        for (int i = 0; i < 100; i++)
          if (trial == 0 || i % L == l)
            push_failing(l, lane_entries[l][i % 2]);
          else
            push_idle(l, 1);
      core_wait(2 + trial);
      write_reg(ADDR_TIME, values[trial]);
      first = model.time_loads[$].edges[0];
      last = model.time_loads[$].edges[$];
      wait_quiet();
      read_check(ADDR_TIME);
      for (int l = 0; l < L; l++)
        drain_stamps(l);
      if (!model.time_resolved())
        fail($sformatf("TIME write %h: stamps left the split edge open", values[trial]));
      else
        $display("TIME write %h: split at edge %0d, possible from %0d to %0d", values[trial],
                 model.time_loads[$].edges[0], first, last);
    end
    clear_logs();

    // a LOG_POP between the word reads of one record moves the later reads
    // to the next record
    phase("full log with pops between word reads");
    for (int i = 0; i < LOG_SLOTS + 20; i++)
      push_failing(2, $urandom_range(63));
    wait_quiet();
    read_check(log_address(2, LOG_STATUS));
    read_check(log_address(2, LOG_DROPPED));
    for (int i = 0; i < 12; i++) begin
      for (int w = 0; w < 4; w++) begin
        if (w == 1 + i % 3)
          write_reg(log_address(2, LOG_POP), 32'(model.lane[2].log_head));
        read_check(log_address(2, RECORD_WORDS[(w + i) % 4]));
      end
      read_check(log_address(2, LOG_STATUS));
    end
    clear_logs();
    for (int l = 0; l < L; l++)
      for (int i = 0; i < 2; i++)
        push_weights(l, COLUMNS - i, i, 16'h0);
    wait_quiet();
    for (int l = 0; l < L; l++) begin
      word = l;
      read_check(log_address(l, RECORD_WORDS[word]));
      write_reg(log_address(l, LOG_POP), 32'(model.lane[l].log_head));
      read_check(log_address(l, RECORD_WORDS[(word + 1) % 4]));
      read_check(log_address(l, RECORD_WORDS[(word + 2) % 4]));
      write_reg(log_address(l, LOG_POP), 32'(model.lane[l].log_head));
      for (int w = 0; w < 4; w++)
        read_check(log_address(l, RECORD_WORDS[w]));
      read_check(log_address(l, LOG_STATUS));
    end
    read_value(ADDR_TIME, rdata);
    check_everything(-1);
  endtask
