`timescale 1ns / 1ps

module fce_reset_traffic_tb;
  import fce_ref_pkg::*;
  import fce_stimulus_pkg::*;

  localparam int L = LANES;
  localparam int POOL_SIZE = 48;
  localparam int ACCESS_LIMIT = 400;
  localparam int ERROR_LIMIT = 20;
  localparam int CLEAR_CYCLES = 64;
  localparam int DISABLED_CYCLES = 200;
  localparam int ENABLED_CYCLES = 100;
  localparam real REG_PERIOD_NS = 8.0;
  localparam real REG_OFFSET_NS = 0.37;
  localparam int RESET_LENGTHS[4] = '{2, 3, 4, 6};
  localparam int RESET_PHASES[3] = '{0, 3, 6};
  localparam int FIRST_KINDS = WIDE ? 7 : 6;
  localparam bit [15:0] DROPPED_MAX = 16'hffff;
  localparam bit [15:0] DROPPED_CHECKPOINT = 16'd65000;
  localparam int SATURATED_CYCLES = 1000;
  localparam int DRAIN_CYCLES = 16;

  typedef enum int {
    MODE_DROP,
    MODE_ACCEPT,
    MODE_INFER,
    MODE_STOPPING
  } accept_mode_t;

  typedef enum int {
    FIRST_ENABLE,
    FIRST_LIMIT,
    FIRST_MASK,
    FIRST_STATUS,
    FIRST_LOG,
    FIRST_COUNTER,
    FIRST_TIME
  } first_access_t;

  typedef struct {
    int unsigned capture_edge;
    accept_mode_t mode;
    burst_result_t result;
  } pending_t;

  // ports
  logic clk = 1'b0;
  logic rst_n;
  logic [L-1:0] rd_valid;
  logic [288*L-1:0] rd_data;
  logic [32*L-1:0] rd_tag;
  logic [288*L-1:0] exp_data;
  logic [L-1:0] fail_valid;
  logic [6*L-1:0] fail_class;
  logic [L-1:0] fail_link;
  logic fail_stop;
  logic reg_clk = 1'b0;
  logic reg_rst_n;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

`ifdef FCE_WIDE
  fce_wide_top dut (
`else
  fce_top dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_tag(rd_tag),
    .exp_data(exp_data),
    .fail_valid(fail_valid),
    .fail_class(fail_class),
    .fail_link(fail_link),
    .fail_stop(fail_stop),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  fce_matrix image;
  fce_stimulus stimulus;
  burst_t pool[POOL_SIZE];
  burst_result_t pool_result[POOL_SIZE];
  real period_ns;
  int errors;
  bit finished;
  bit started;

  // core side
  int unsigned edge_now;
  bit traffic_on;
  accept_mode_t lane_mode[L];
  pending_t pending[L][$];
  int first_accept[L];
  int first_drop[L];
  bit [5:0] entry_base;

  // core reset
  bit reset_armed;
  int reset_delay;
  int reset_length;
  int reset_left;
  int reset_count;
  bit reset_released;
  int unsigned reset_low_edge;
  int unsigned reset_high_edge;

  // expected state
  bit [15:0] counters[L][ENTRIES][4];
  int log_count[L];
  bit [15:0] log_dropped[L];
  bit [127:0] log_oldest[L];
  bit [MATRIX_WORDS-1:0] matrix_written;
  bit [L-1:0] lane_enable;
  bit [3:0] error_flags;
  bit [4:0] stop_mask;
  bit [15:0] stop_limit;
  bit [15:0] stop_count;
  bit stop_flag;
  bit [L-1:0] stop_lanes;
  bit [L-1:0] requests_due;
  bit stop_clearing;
  bit stop_fell;

  // register side
  bit req_sampled;
  bit ack_prev;
  bit [31:0] rdata_prev;
  int ack_rises;
  int unsigned reg_cycle;
  int unsigned ack_edge;
  int unsigned raise_edge;

  // reporting

  function automatic void finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    $display("errors %0d", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished)
      return;
    errors++;
    $display("ERROR edge %0d, %.1f ns: %s", edge_now, $realtime, message);
    if (errors >= ERROR_LIMIT)
      finish_bench();
  endfunction

  // clocks

  initial begin
    real clk_high;
    real clk_low;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low = period_ns - clk_high;
    fork
      forever begin
        #(clk_low) clk = 1'b1;
        #(clk_high) clk = 1'b0;
      end
      begin
        #(REG_OFFSET_NS);
        forever begin
          #(REG_PERIOD_NS / 2.0) reg_clk = 1'b1;
          #(REG_PERIOD_NS / 2.0) reg_clk = 1'b0;
        end
      end
    join_none
  end

  // expected state after a core reset

  function automatic void core_reset_state();
    foreach (counters[l, e, c])
      counters[l][e][c] = '0;
    for (int l = 0; l < L; l++) begin
      log_count[l] = 0;
      log_dropped[l] = '0;
      log_oldest[l] = '0;
      lane_mode[l] = MODE_DROP;
    end
    matrix_written = '0;
    lane_enable = '0;
    error_flags = '0;
    stop_mask = '0;
    stop_limit = 16'd1;
    stop_count = '0;
    stop_flag = 1'b0;
    stop_lanes = '0;
    requests_due = '0;
  endfunction

  function automatic bit matrix_complete();
    return &matrix_written;
  endfunction

  // edges at which the core logic is in reset
  function automatic bit core_in_reset(int unsigned t);
    return t >= reset_low_edge + 2 && (!reset_released || t <= reset_high_edge + 1);
  endfunction

  // a burst still in the pipeline at a reset edge is discarded
  function automatic bit discarded(int unsigned capture);
    return capture + 4 >= reset_low_edge + 2 && (!reset_released || capture <= reset_high_edge + 1);
  endfunction

  function automatic void count_class(int l, bit [5:0] entry, bit [2:0] class_code);
    if (class_code != CLASS_CLEAN && counters[l][entry][class_code - 1] != 16'hffff)
      counters[l][entry][class_code - 1]++;
  endfunction

  function automatic void take_burst(int l, burst_result_t r);
    count_class(l, r.tag[5:0], r.class0);
    count_class(l, r.tag[5:0], r.class1);
    if (log_count[l] == LOG_SLOTS) begin
      if (log_dropped[l] != 16'hffff)
        log_dropped[l]++;
    end else begin
      if (log_count[l] == 0)
        log_oldest[l] = wide_record(r, time_after(r.stamp_edge));
      log_count[l]++;
    end
    if (stop_request(r, stop_mask))
      requests_due[l] = 1'b1;
  endfunction

  // TIME holds 0 up to the first edge after the core reset and counts from there
  function automatic bit [31:0] time_after(longint k);
    if (k <= longint'(reset_high_edge) + 2)
      return '0;
    return 32'(k - longint'(reset_high_edge) - 2);
  endfunction

  // core side checks, one edge at a time

  function automatic void check_stop();
    int total;
    if (core_in_reset(edge_now))
      core_reset_state();
    else if (requests_due != 0) begin
      total = int'(stop_count) + $countones(requests_due);
      stop_count = (total > int'(STOP_COUNT_MAX)) ? STOP_COUNT_MAX : 16'(total);
      stop_lanes |= requests_due;
      if (stop_count >= ((stop_limit == 0) ? 16'd1 : stop_limit))
        stop_flag = 1'b1;
    end
    requests_due = '0;
    if (edge_now < 3)
      return;
    if (stop_clearing) begin
      if (fail_stop === 1'b0)
        stop_fell = 1'b1;
      else if (fail_stop !== stop_flag || stop_fell)
        fail($sformatf("fail_stop %b during a STOP_STATUS clear, expected %b", fail_stop, stop_fell ? 1'b0 : stop_flag));
    end else if (fail_stop !== stop_flag)
      fail($sformatf("fail_stop %b, expected %b", fail_stop, stop_flag));
  endfunction

  function automatic void check_lane(int l);
    logic [7:0] seen;
    bit [7:0] expected;
    bit take;
    pending_t p;
    seen = {fail_valid[l], fail_class[6*l +: 6], fail_link[l]};
    expected = '0;
    if (pending[l].size() > 0 && pending[l][0].capture_edge + 4 <= edge_now) begin
      p = pending[l].pop_front();
      if (p.capture_edge + 4 != edge_now)
        fail($sformatf("lane %0d: bench lost the burst of edge %0d", l, p.capture_edge));
      take = 1'b0;
      if (!core_in_reset(edge_now) && !discarded(p.capture_edge)) begin
        case (p.mode)
          MODE_ACCEPT: take = 1'b1;
          MODE_INFER: begin
            take = (seen[7] === 1'b1);
            if (!take && first_accept[l] >= 0)
              fail($sformatf("lane %0d: dropped the burst of edge %0d after accepting from edge %0d",
                             l, p.capture_edge, first_accept[l]));
          end
          MODE_STOPPING: begin
            take = (seen[7] === 1'b1);
            if (take && first_drop[l] >= 0)
              fail($sformatf("lane %0d: accepted the burst of edge %0d after dropping from edge %0d",
                             l, p.capture_edge, first_drop[l]));
            if (!take && first_drop[l] < 0)
              first_drop[l] = p.capture_edge;
          end
          default: take = 1'b0;
        endcase
      end
      if (take) begin
        if (first_accept[l] < 0)
          first_accept[l] = p.capture_edge;
        take_burst(l, p.result);
        expected = {1'b1, p.result.class1, p.result.class0, p.result.link};
      end
    end
    if (edge_now >= 3 && seen !== expected)
      fail($sformatf("lane %0d: fail_valid/fail_class/fail_link %b/%o/%b, expected %b/%o/%b",
                     l, seen[7], seen[6:1], seen[0], expected[7], expected[6:1], expected[0]));
  endfunction

  // core side drive

  function automatic void drive_reset();
    if (reset_armed) begin
      if (reset_delay > 0)
        reset_delay--;
      else begin
        reset_armed = 1'b0;
        reset_left = reset_length;
      end
    end
    if (reset_left > 0) begin
      if (rst_n !== 1'b0) begin
        reset_low_edge = edge_now + 1;
        reset_released = 1'b0;
        reset_count++;
      end
      rst_n = 1'b0;
      reset_left--;
    end else if (rst_n !== 1'b1) begin
      rst_n = 1'b1;
      reset_released = 1'b1;
      reset_high_edge = edge_now + 1;
    end
  endfunction

  // bursts that the lanes must drop use the upper two entries of the trial
  function automatic void drive_lane(int l);
    int index;
    bit [31:0] tag;
    pending_t p;
    if (!traffic_on) begin
      rd_valid[l] = 1'b0;
      return;
    end
    index = $urandom_range(POOL_SIZE - 1);
    tag = $urandom;
    tag[5:0] = entry_base + 6'((lane_mode[l] == MODE_DROP) ? 2 : 0) + 6'($urandom_range(1));
    rd_valid[l] = 1'b1;
    rd_data[288*l +: 288] = pool[index].received;
    exp_data[288*l +: 288] = pool[index].expected;
    rd_tag[32*l +: 32] = tag;
    p.capture_edge = edge_now + 1;
    p.mode = lane_mode[l];
    p.result = pool_result[index];
    p.result.tag = tag;
    p.result.stamp_edge = edge_now;
    pending[l].push_back(p);
  endfunction

  always @(negedge clk)
    if (started && !finished) begin
      edge_now++;
      check_stop();
      for (int l = 0; l < L; l++)
        check_lane(l);
      drive_reset();
      for (int l = 0; l < L; l++)
        drive_lane(l);
    end

  // register port monitor

  always @(posedge reg_clk)
    req_sampled <= reg_req;

  always @(negedge reg_clk)
    if (started && !finished) begin
      reg_cycle++;
      if (reg_cycle > 4) begin
        if (reg_ack !== 1'b1 && reg_rdata !== '0)
          fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
        if (reg_ack === 1'b1 && !ack_prev) begin
          ack_rises++;
          if (!req_sampled)
            fail("reg_ack rose without a request");
        end
        if (reg_ack === 1'b1 && ack_prev && reg_rdata !== rdata_prev)
          fail("reg_rdata changed while reg_ack was high");
        if ($isunknown(reg_ack))
          fail("reg_ack unknown");
      end
      ack_prev = (reg_ack === 1'b1);
      rdata_prev = reg_rdata;
    end

  // register host, raising requests at falling edges of reg_clk

  task automatic raise(bit we, bit [15:0] addr, bit [31:0] data);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = we ? data : 32'h0;
    reg_req = 1'b1;
    raise_edge = edge_now;
  endtask

  task automatic complete(bit we, bit [15:0] addr, int rises, output bit [31:0] rdata);
    int cycles;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > ACCESS_LIMIT) begin
        fail($sformatf("access to %h got no acknowledge", addr));
        finish_bench();
      end
    end while (reg_ack !== 1'b1);
    ack_edge = edge_now;
    rdata = reg_rdata;
    reg_req = 1'b0;
    do begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > 2 * ACCESS_LIMIT) begin
        fail($sformatf("reg_ack stays high after the access to %h", addr));
        finish_bench();
      end
    end while (reg_ack !== 1'b0);
    if (ack_rises != rises + 1)
      fail($sformatf("%0d acknowledges for one access to %h", ack_rises - rises, addr));
    if (we && rdata != 0)
      fail($sformatf("write of %h returned data %h", addr, rdata));
  endtask

  task automatic access(bit we, bit [15:0] addr, bit [31:0] data, output bit [31:0] rdata);
    int rises;
    @(negedge reg_clk);
    rises = ack_rises;
    raise(we, addr, data);
    complete(we, addr, rises, rdata);
  endtask

  // expected effect of a write that is served while no burst is in flight
  function automatic void apply_write(bit [15:0] addr, bit [31:0] data);
    if (addr[15:12] == 4'h1 && addr[7:0] < MATRIX_WORDS)
      matrix_written[addr[7:0]] = 1'b1;
    else
      case (addr)
        ADDR_LANE_ENABLE: begin
          if (data[L-1:0] != 0 && !matrix_complete())
            error_flags[ERROR_ENABLE_REFUSED] = 1'b1;
          else
            lane_enable = data[L-1:0];
        end
        ADDR_STOP_MASK: stop_mask = data[4:0];
        ADDR_STOP_LIMIT: stop_limit = data[15:0];
        ADDR_ERROR: error_flags &= ~data[3:0];
        ADDR_STOP_STATUS:
          if (data[0]) begin
            stop_flag = 1'b0;
            stop_lanes = '0;
            stop_count = '0;
          end
        ADDR_CLEAR: begin
          if (((data[L-1:0] | data[L+7:8]) & lane_enable) != 0)
            error_flags[ERROR_CLEAR_REFUSED] = 1'b1;
          else
            for (int l = 0; l < L; l++) begin
              // a flat loop, which the simulator does not unroll at every write
              if (data[l])
                for (int i = 0; i < ENTRIES * 4; i++)
                  counters[l][i / 4][i % 4] = '0;
              if (data[8 + l]) begin
                log_count[l] = 0;
                log_dropped[l] = '0;
                log_oldest[l] = '0;
              end
            end
        end
        default: fail($sformatf("bench: no model of a write to %h", addr));
      endcase
  endfunction

  // expected read value in a moment without updates
  function automatic bit [31:0] expected_read(bit [15:0] addr);
    bit [L-1:0] ready;
    int l;
    l = addr[11:8];
    ready = matrix_complete() ? lane_enable : '0;
    case (addr[15:12])
      4'h2: return 32'(counters[l][addr[7:2]][addr[1:0]]);
      4'h3:
        case (addr[7:0])
          LOG_STATUS: return 32'(log_count[l]);
          LOG_DROPPED: return 32'(log_dropped[l]);
          LOG_RECORD_LO: return log_oldest[l][31:0];
          LOG_RECORD_HI: return log_oldest[l][63:32];
          LOG_RECORD_STAMP: if (WIDE) return log_oldest[l][95:64];
          LOG_RECORD_COUNT: if (WIDE) return log_oldest[l][127:96];
          default: ;
        endcase
      default:
        case (addr)
          ADDR_LANE_ENABLE: return 32'(lane_enable);
          ADDR_STOP_MASK: return 32'(stop_mask);
          ADDR_STOP_STATUS: return {16'h0, 8'(stop_lanes), 7'h0, stop_flag};
          ADDR_STATUS: return {16'h0, 8'(ready), 7'h0, matrix_complete()};
          ADDR_ERROR: return 32'(error_flags);
          ADDR_CONFIG: return WIDE ? 32'(L) | 32'h10 : 32'(L);
          ADDR_STOP_LIMIT: return 32'(stop_limit);
          ADDR_STOP_COUNT: return 32'(stop_count);
          default: ;
        endcase
    endcase
    fail($sformatf("bench: no model of a read of %h", addr));
    return '0;
  endfunction

  task automatic write_reg(bit [15:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    access(1'b1, addr, data, rdata);
    apply_write(addr, data);
  endtask

  task automatic read_check(bit [15:0] addr);
    bit [31:0] rdata;
    bit [31:0] expected;
    access(1'b0, addr, 0, rdata);
    expected = expected_read(addr);
    if (rdata !== expected)
      fail($sformatf("read of %h returned %h, expected %h", addr, rdata, expected));
  endtask

  task automatic program_matrix();
    for (int k = 0; k < MATRIX_WORDS; k++)
      write_reg(ADDR_MATRIX + 16'(k), image.words[k]);
    read_check(ADDR_STATUS);
  endtask

  // acceptance starts at an edge that the host cannot see, so every burst of the
  // access is inferred from fail_valid, which is exact because every burst fails
  task automatic enable_lanes();
    int unsigned raise_edge;
    for (int l = 0; l < L; l++) begin
      first_accept[l] = -1;
      lane_mode[l] = MODE_INFER;
    end
    raise_edge = edge_now;
    write_reg(ADDR_LANE_ENABLE, 32'((1 << L) - 1));
    for (int l = 0; l < L; l++)
      lane_mode[l] = MODE_ACCEPT;
    repeat (6) @(negedge clk);
    for (int l = 0; l < L; l++) begin
      if (first_accept[l] < 0 || first_accept[l] > int'(ack_edge))
        fail($sformatf("lane %0d: first burst accepted at edge %0d, reg_ack seen at edge %0d",
                       l, first_accept[l], ack_edge));
      else if (first_accept[l] <= int'(raise_edge))
        fail($sformatf("lane %0d: burst of edge %0d accepted before the enable was raised", l, first_accept[l]));
      if (first_accept[l] != first_accept[0])
        fail($sformatf("lane %0d started at edge %0d, lane 0 at edge %0d", l, first_accept[l], first_accept[0]));
    end
  endtask

  // read_check is called from here alone, because the simulator inlines a task
  // at every call
  task automatic check_reads(bit [15:0] addresses[$]);
    foreach (addresses[i])
      read_check(addresses[i]);
  endtask

  task automatic check_entries(int l, bit [5:0] first, int count);
    bit [15:0] addresses[$];
    for (int e = 0; e < count; e++)
      for (int c = 0; c < 4; c++)
        addresses.push_back(counter_address(l, first + e, c));
    check_reads(addresses);
  endtask

  task automatic check_logs(bit records);
    bit [15:0] addresses[$];
    for (int l = 0; l < L; l++) begin
      addresses.push_back(log_address(l, LOG_STATUS));
      addresses.push_back(log_address(l, LOG_DROPPED));
      if (records) begin
        addresses.push_back(log_address(l, LOG_RECORD_LO));
        addresses.push_back(log_address(l, LOG_RECORD_HI));
        if (WIDE) begin
          addresses.push_back(log_address(l, LOG_RECORD_STAMP));
          addresses.push_back(log_address(l, LOG_RECORD_COUNT));
        end
      end
    end
    check_reads(addresses);
  endtask

  // a TIME read returns the count of the second edge before the one at which
  // it acts, somewhere in the access
  function automatic void check_time(bit [31:0] rdata);
    bit [31:0] low;
    bit [31:0] high;
    low = time_after(longint'(raise_edge) - 1);
    high = time_after(longint'(ack_edge) - 2);
    if (rdata < low || rdata > high)
      fail($sformatf("TIME read %h, expected %h to %h", rdata, low, high));
  endfunction

  task automatic check_control();
    bit [31:0] rdata;
    check_reads('{ADDR_LANE_ENABLE, ADDR_STOP_MASK, ADDR_STOP_STATUS, ADDR_STATUS,
                  ADDR_ERROR, ADDR_STOP_LIMIT, ADDR_STOP_COUNT});
    if (WIDE) begin
      access(1'b0, ADDR_TIME, 0, rdata);
      check_time(rdata);
    end
  endtask

  function automatic bit [15:0] first_address(first_access_t kind, int trial);
    case (kind)
      FIRST_ENABLE: return ADDR_LANE_ENABLE;
      FIRST_LIMIT: return ADDR_STOP_LIMIT;
      FIRST_MASK: return ADDR_STOP_MASK;
      FIRST_STATUS: return ADDR_STATUS;
      FIRST_LOG: return log_address(trial % L, LOG_STATUS);
      FIRST_TIME: return ADDR_TIME;
      default: return counter_address(trial % L, entry_base, trial % 4);
    endcase
  endfunction

  // a request raised while the core is in reset or clearing its counters is
  // served once after the clear, with the state that the reset left
  task automatic first_access(first_access_t kind, int trial);
    bit we;
    bit [15:0] addr;
    bit [31:0] data;
    bit [31:0] rdata;
    bit [31:0] expected;
    int rises;
    we = (kind == FIRST_ENABLE || kind == FIRST_MASK);
    addr = first_address(kind, trial);
    data = (kind == FIRST_ENABLE) ? 32'((1 << L) - 1) : 32'h1f;
    rises = ack_rises;
    raise(we, addr, we ? data : 32'h0);
    complete(we, addr, rises, rdata);

    // any acknowledge edge after the clear is allowed
    if (ack_edge < reset_high_edge + 2 + CLEAR_CYCLES)
      fail($sformatf("access raised after the reset acknowledged at edge %0d, before the clear ended (reset left at edge %0d)",
                     ack_edge, reset_high_edge + 2));
    if (we)
      apply_write(addr, data);
    else if (kind == FIRST_TIME)
      check_time(rdata);
    else begin
      expected = expected_read(addr);
      if (rdata !== expected)
        fail($sformatf("read of %h raised after the reset returned %h, expected %h", addr, rdata, expected));
    end
  endtask

  // one core reset in mid-traffic, then the lanes brought back

  task automatic reset_trial(int trial, int cycles, int phase);
    first_access_t kind;
    int seen_resets;
    bit [15:0] limit;
    kind = first_access_t'(trial % FIRST_KINDS);
    limit = 16'($urandom_range(9));
    $display("%.1f ns: trial %0d, core reset of %0d cycles at phase %0d, first access %s, stop limit %0d",
             $realtime, trial, cycles, phase, kind.name(), limit);

    repeat (24) @(negedge clk);

    // core reset at a phase of reg_clk
    seen_resets = reset_count;
    @(posedge reg_clk);
    reset_delay = phase;
    reset_length = cycles;
    reset_armed = 1'b1;
    while (reset_count == seen_resets)
      @(negedge clk);
    do
      @(negedge reg_clk);
    while (!reset_released);
    first_access(kind, trial);

    // lanes disabled, traffic still on
    check_control();
    check_entries(trial % L, entry_base, 2);
    check_logs(1'b0);
    while (edge_now < reset_high_edge + DISABLED_CYCLES)
      @(negedge clk);
    if (error_flags != 0)
      write_reg(ADDR_ERROR, 32'hf);
    write_reg(ADDR_STOP_MASK, 32'h1f);
    write_reg(ADDR_STOP_LIMIT, 32'(limit));
    read_check(ADDR_ERROR);
    read_check(ADDR_STOP_LIMIT);
    program_matrix();

    // lanes enabled again
    enable_lanes();
    repeat (ENABLED_CYCLES) @(negedge clk);
    traffic_on = 1'b0;
    repeat (16) @(negedge clk);
    check_control();
    check_entries(trial % L, entry_base, 4);
    check_logs(1'b1);

    entry_base = 6'(entry_base + 20);
    traffic_on = 1'b1;
  endtask

  // bring-up

  task automatic build_pool();
    bit [2:0] classes[2];
    bit [15:0] flips;
    int index;
    index = 0;
    while (index < POOL_SIZE) begin
      classes[0] = 3'($urandom_range(4));
      classes[1] = 3'($urandom_range(4));
      flips = ($urandom_range(3) == 0) ? stimulus.random_link_flips() : 16'h0;
      pool[index] = stimulus.make_classes(classes[0], classes[1], flips, 32'h0);
      pool_result[index] = image.compare(pool[index].received, pool[index].expected, 32'h0);
      if (pool_result[index].fail)
        index++;
    end
  endtask

  task automatic bring_up();
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    while (rst_n !== 1'b1)
      @(negedge reg_clk);
    traffic_on = 1'b1;
    check_control();
    read_check(ADDR_CONFIG);
    write_reg(ADDR_STOP_MASK, 32'h1f);
    write_reg(ADDR_STOP_LIMIT, 32'd3);
    program_matrix();
    enable_lanes();
    repeat (ENABLED_CYCLES) @(negedge clk);
  endtask

  // lane disable with traffic on

  // acceptance stops at an edge that the host cannot see, so the bursts of the
  // access are inferred from fail_valid, as for the enable
  task automatic disable_lanes();
    int unsigned raise_edge;
    for (int l = 0; l < L; l++) begin
      first_drop[l] = -1;
      lane_mode[l] = MODE_STOPPING;
    end
    raise_edge = edge_now;
    write_reg(ADDR_LANE_ENABLE, 32'h0);
    for (int l = 0; l < L; l++)
      lane_mode[l] = MODE_DROP;
    repeat (DRAIN_CYCLES) @(negedge clk);
    for (int l = 0; l < L; l++) begin
      if (first_drop[l] < 0 || first_drop[l] > int'(ack_edge))
        fail($sformatf("lane %0d: first burst dropped at edge %0d, reg_ack seen at edge %0d",
                       l, first_drop[l], ack_edge));
      else if (first_drop[l] <= int'(raise_edge))
        fail($sformatf("lane %0d: burst of edge %0d dropped before the disable was raised", l, first_drop[l]));
      if (first_drop[l] != first_drop[0])
        fail($sformatf("lane %0d stopped at edge %0d, lane 0 at edge %0d", l, first_drop[l], first_drop[0]));
    end
  endtask

  task automatic pause_traffic();
    traffic_on = 1'b0;
    repeat (DRAIN_CYCLES) @(negedge clk);
  endtask

  task automatic core_reset(int cycles);
    int seen_resets;
    seen_resets = reset_count;
    reset_delay = 0;
    reset_length = cycles;
    reset_armed = 1'b1;
    while (reset_count == seen_resets)
      @(negedge clk);
    while (!reset_released)
      @(negedge clk);
  endtask

  // dropped count saturation

  function automatic bit dropped_reached(bit [15:0] value);
    for (int l = 0; l < L; l++)
      if (log_dropped[l] < value)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit [31:0] clear_data(bit [L-1:0] counter_lanes, bit [L-1:0] log_lanes);
    return {16'h0, 8'(log_lanes), 8'(counter_lanes)};
  endfunction

  function automatic bit [L-1:0] even_lanes();
    bit [L-1:0] lanes;
    for (int l = 0; l < L; l++)
      lanes[l] = (l % 2 == 0);
    return lanes;
  endfunction

  // every lane fails in every cycle, so all logs are full and drop together
  task automatic saturate_dropped();
    while (!dropped_reached(DROPPED_CHECKPOINT))
      @(negedge clk);
    pause_traffic();
    check_logs(1'b1);

    traffic_on = 1'b1;
    while (!dropped_reached(DROPPED_MAX))
      @(negedge clk);
    check_logs(1'b0);
    repeat (SATURATED_CYCLES) @(negedge clk);
    check_logs(1'b0);

    pause_traffic();
    check_logs(1'b1);
    traffic_on = 1'b1;
  endtask

  task automatic dropped_test();
    bit [L-1:0] even;
    even = even_lanes();

    // saturated, then cleared through CLEAR
    $display("%.1f ns: dropped count to saturation, then CLEAR", $realtime);
    saturate_dropped();

    // refused while the lanes are enabled
    write_reg(ADDR_CLEAR, clear_data('0, '1));
    read_check(ADDR_ERROR);
    check_logs(1'b0);
    write_reg(ADDR_ERROR, 32'(1 << ERROR_CLEAR_REFUSED));

    // even logs alone, then odd logs with every lane's counters
    disable_lanes();
    check_control();
    write_reg(ADDR_CLEAR, clear_data('0, even));
    read_check(ADDR_ERROR);
    check_logs(1'b1);
    check_entries(0, entry_base, 4);
    write_reg(ADDR_CLEAR, clear_data('1, ~even));
    check_control();
    check_logs(1'b1);
    for (int l = 0; l < L; l++)
      check_entries(l, entry_base, 4);

    // saturated again, then cleared by a core reset
    $display("%.1f ns: dropped count to saturation, then core reset", $realtime);
    enable_lanes();
    saturate_dropped();
    core_reset(3);
    check_logs(1'b1);
    check_control();

    // counting again from 0
    program_matrix();
    enable_lanes();
    repeat (LOG_SLOTS + 40) @(negedge clk);
    pause_traffic();
    check_logs(1'b1);
  endtask

  // STOP_STATUS writes

  // fail_stop falls at an edge that the host cannot see, so it may fall once at
  // any edge of the access and must be low once the access has ended
  task automatic clear_stop_status();
    bit raised;
    raised = stop_flag;
    stop_fell = 1'b0;
    stop_clearing = 1'b1;
    write_reg(ADDR_STOP_STATUS, 32'h1);
    stop_clearing = 1'b0;
    if (raised && !stop_fell)
      fail("fail_stop held through the STOP_STATUS clear");
  endtask

  task automatic stop_status_without_clear();
    bit [31:0] values[3];
    values = '{32'h0, 32'(((1 << L) - 1) << 8), 32'hffff_fffe};
    foreach (values[i]) begin
      write_reg(ADDR_STOP_STATUS, values[i]);
      read_check(ADDR_STOP_STATUS);
      read_check(ADDR_STOP_COUNT);
    end
    read_check(ADDR_ERROR);
  endtask

  task automatic stop_status_test();
    // quiet, count below saturation
    $display("%.1f ns: STOP_STATUS writes without bit 0, quiet", $realtime);
    pause_traffic();
    if (!stop_flag || stop_count == 0 || stop_count == STOP_COUNT_MAX)
      fail($sformatf("bench: stop %b and count %0d after bring-up", stop_flag, stop_count));
    check_control();
    stop_status_without_clear();
    clear_stop_status();
    check_control();

    // in traffic, count saturated
    $display("%.1f ns: STOP_STATUS writes without bit 0, in traffic", $realtime);
    traffic_on = 1'b1;
    while (stop_count != STOP_COUNT_MAX)
      @(negedge clk);
    stop_status_without_clear();
    pause_traffic();
    clear_stop_status();
    check_control();

    // raised again after the clear
    traffic_on = 1'b1;
    repeat (20) @(negedge clk);
    pause_traffic();
    check_control();
  endtask

  // run control

  initial begin
    int unsigned limit_us;
    int unsigned seed;
    int trial;
    string test;
    string title;
    seed = 1;
    test = "reset";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    errors = 0;
    finished = 1'b0;
    started = 1'b0;
    edge_now = 0;
    reg_cycle = 0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    rd_valid = '0;
    rd_data = '0;
    rd_tag = '0;
    exp_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    traffic_on = 1'b0;
    entry_base = '0;
    reset_armed = 1'b0;
    reset_delay = 0;
    reset_length = 0;
    reset_left = 16;
    reset_count = 1;
    reset_low_edge = 1;
    reset_high_edge = 0;
    reset_released = 1'b0;
    req_sampled = 1'b0;
    ack_prev = 1'b0;
    rdata_prev = '0;
    ack_rises = 0;
    ack_edge = 0;
    core_reset_state();
    stop_clearing = 1'b0;
    stop_fell = 1'b0;
    for (int l = 0; l < L; l++) begin
      first_accept[l] = -1;
      first_drop[l] = -1;
    end

    image = new();
    distinct_matrix(image, 7, 3);
    stimulus = new(image);
    build_pool();

    limit_us = 400;
    void'($value$plusargs("limit_us=%d", limit_us));
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: still running after %0d us", limit_us));
        finish_bench();
      end
    join_none
    case (test)
      "reset": title = "core reset in traffic";
      "dropped": title = "dropped count cleared through CLEAR and by a core reset";
      "stop_status": title = "STOP_STATUS writes with and without bit 0";
      default: begin
        fail($sformatf("unknown test %s", test));
        finish_bench();
      end
    endcase
    $display("%s, seed %0d, clock period %.3f ns", title, seed, period_ns);
    started = 1'b1;

    bring_up();
    if (test == "dropped")
      dropped_test();
    else if (test == "stop_status")
      stop_status_test();
    else begin
      trial = 0;
      foreach (RESET_PHASES[p])
        foreach (RESET_LENGTHS[n]) begin
          reset_trial(trial, RESET_LENGTHS[n], RESET_PHASES[p]);
          trial++;
        end
    end
    finish_bench();
  end

endmodule
