`timescale 1ns / 1ps

module fce_tb;
  import fce_ref_pkg::*;
  import fce_stimulus_pkg::*;

  localparam int L = LANES;
  localparam int ACCESS_LIMIT = 400;
  localparam int ERROR_LIMIT = 20;
  localparam real REG_PERIOD_NS = 8.0;

  typedef enum int {
    MODE_DROP,
    MODE_ACCEPT,
    MODE_INFER
  } accept_mode_t;

  typedef enum int {
    ACCESS_WRITE,
    ACCESS_READ_CHECK,
    ACCESS_READ_VALUE,
    ACCESS_READ_BOUNDED,
    ACCESS_RECORD
  } access_kind_t;

  typedef struct {
    access_kind_t kind;
    bit [15:0] addr;
    bit [31:0] data;
  } host_access_t;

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

  fce_model model;
  fce_stimulus stimulus;
  string test_name;
  int unsigned seed;
  real period_ns;
  int errors;
  bit finished;
  bit started = 1'b0;
  bit trace_register_port;

  // core side state
  int unsigned edge_now;
  accept_mode_t lane_mode[L];
  bit infer_was_accepting[L];
  bit infer_switched[L];
  pending_t pending[L][$];
  burst_t directed[L][$];
  bit traffic_on[L];
  mix_t lane_mix[L];
  bit [5:0] lane_entries[L][$];

  // core reset
  int core_reset_hold;
  bit reset_released;
  int unsigned reset_low_edge;
  int unsigned reset_high_edge;

  // stop tracking
  bit first_stop_found;
  bit first_stop_measured;
  int unsigned first_stop_capture;
  int stop_latency;

  // traffic statistics
  longint unsigned accepted_bursts;
  longint unsigned failed_bursts;
  int unsigned first_accept_edge;
  int unsigned last_accept_edge;

  // register side state
  bit req_sampled;
  bit reg_rst_sampled;
  bit ack_prev;
  bit [31:0] rdata_prev;
  int ack_rises;
  int unsigned reg_cycle;
  int unsigned access_cycles;
  int unsigned ack_cycles;
  int unsigned access_raise_edge;
  bit idle_random;
  bit [15:0] idle_addr;
  bit idle_we;
  bit [31:0] idle_wdata;
  host_access_t host_queue[$];
  int unsigned host_posted;
  int unsigned host_served;
  bit [31:0] host_result;
  event host_start;
  event host_posted_event;
  event host_served_event;

  // Lane pipeline registers, the only place where the bench looks inside the
  // design. Sign-off builds the bench without FCE_LANE_HOLD, because its runs
  // may not reach inside and its gate and mutant runs use flattened netlists.
`ifdef FCE_LANE_HOLD
`ifdef FCE_WIDE
`define FCE_CORE dut.u_top
`else
`define FCE_CORE dut
`endif
  localparam int STAGE_BITS = 1044;
  logic [STAGE_BITS-1:0] lane_stages[L];

  for (genvar l = 0; l < L; l++) begin : g_stages
    assign lane_stages[l] = {
      `FCE_CORE.g_lane[l].u_lane.s0_valid, `FCE_CORE.g_lane[l].u_lane.s0_received, `FCE_CORE.g_lane[l].u_lane.s0_expected,
      `FCE_CORE.g_lane[l].u_lane.s0_tag,
      `FCE_CORE.g_lane[l].u_lane.s1_valid, `FCE_CORE.g_lane[l].u_lane.s1_error, `FCE_CORE.g_lane[l].u_lane.s1_tag,
      `FCE_CORE.g_lane[l].u_lane.s2_valid, `FCE_CORE.g_lane[l].u_lane.s2_syndrome0, `FCE_CORE.g_lane[l].u_lane.s2_syndrome1,
      `FCE_CORE.g_lane[l].u_lane.s2_zero0, `FCE_CORE.g_lane[l].u_lane.s2_one0, `FCE_CORE.g_lane[l].u_lane.s2_zero1,
      `FCE_CORE.g_lane[l].u_lane.s2_one1, `FCE_CORE.g_lane[l].u_lane.s2_link, `FCE_CORE.g_lane[l].u_lane.s2_fail,
      `FCE_CORE.g_lane[l].u_lane.s2_first, `FCE_CORE.g_lane[l].u_lane.s2_tag,
      `FCE_CORE.g_lane[l].u_lane.s3_valid, `FCE_CORE.g_lane[l].u_lane.s3_class0, `FCE_CORE.g_lane[l].u_lane.s3_class1,
      `FCE_CORE.g_lane[l].u_lane.s3_link, `FCE_CORE.g_lane[l].u_lane.s3_fail, `FCE_CORE.g_lane[l].u_lane.s3_syndrome0,
      `FCE_CORE.g_lane[l].u_lane.s3_syndrome1, `FCE_CORE.g_lane[l].u_lane.s3_first, `FCE_CORE.g_lane[l].u_lane.s3_tag};
  end

  localparam int HOLD_SETTLE = 8;
  int unsigned hold_edges[L];
  int unsigned hold_checked[L];
  logic [STAGE_BITS-1:0] stages_before[L];

  // A disabled lane's clock gate closes once its last burst has left the
  // pipeline, so its stage registers must keep their values under traffic.
  function automatic void check_hold(int l);
    if (lane_mode[l] == MODE_DROP && !model.lane_enable[l] && !core_in_reset(edge_now))
      hold_edges[l]++;
    else
      hold_edges[l] = 0;
    if (hold_edges[l] > HOLD_SETTLE) begin
      if (lane_stages[l] !== stages_before[l])
        fail($sformatf("lane %0d: pipeline registers changed while the lane was disabled", l));
      if (rd_valid[l] === 1'b1)
        hold_checked[l]++;
    end
    stages_before[l] = lane_stages[l];
  endfunction
`endif

  // reporting

  function automatic void fail(string message);
    errors++;
    $display("ERROR edge %0d, %.1f ns: %s", edge_now, $realtime, message);
    if (errors >= ERROR_LIMIT && !finished) begin
      finished = 1'b1;
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void phase(string name);
    $display("%.1f ns, edge %0d: %s", $realtime, edge_now, name);
  endfunction

  function automatic void finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    $display("errors %0d", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // clocks

  initial begin
    real clk_high;
    real clk_low;
    real reg_offset;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low = period_ns - clk_high;
    reg_offset = 0.37;
    fork
      forever begin
        #(clk_low) clk = 1'b1;
        #(clk_high) clk = 1'b0;
      end
      begin
        #(reg_offset);
        forever begin
          #(REG_PERIOD_NS / 2.0) reg_clk = 1'b1;
          #(REG_PERIOD_NS / 2.0) reg_clk = 1'b0;
        end
      end
    join_none
  end

  // core side bursts, outputs and stop

  function automatic bit core_in_reset(int unsigned t);
    return t >= reset_low_edge + 2 && (!reset_released || t <= reset_high_edge + 1);
  endfunction

  function automatic bit discarded(int unsigned capture);
    return capture + 4 >= reset_low_edge + 2 && (!reset_released || capture <= reset_high_edge + 1);
  endfunction

  function automatic void take_burst(int l, pending_t p);
    model.accept_burst(l, p.result);
    accepted_bursts++;
    if (p.result.fail)
      failed_bursts++;
    if (accepted_bursts == 1)
      first_accept_edge = p.capture_edge;
    last_accept_edge = p.capture_edge;
    model.judge_stop(l, p.result);
    if (model.lane_request(l, p.result) && !first_stop_found) begin
      first_stop_found = 1'b1;
      first_stop_capture = p.capture_edge;
    end
  endfunction

  function automatic void check_lane(int l);
    bit expect_valid;
    bit [5:0] expect_class;
    bit expect_link;
    bit seen_valid;
    bit [5:0] seen_class;
    bit seen_link;
    bit take;
    pending_t p;
    expect_valid = 1'b0;
    expect_class = '0;
    expect_link = 1'b0;
    seen_valid = fail_valid[l];
    seen_class = fail_class[6*l +: 6];
    seen_link = fail_link[l];
    if (pending[l].size() > 0 && pending[l][0].capture_edge + 4 <= edge_now) begin
      p = pending[l].pop_front();
      if (p.capture_edge + 4 != edge_now)
        fail($sformatf("lane %0d: bench lost a burst captured at edge %0d", l, p.capture_edge));
      take = 1'b0;
      if (!core_in_reset(edge_now) && !discarded(p.capture_edge)) begin
        case (p.mode)
          MODE_ACCEPT: take = 1'b1;
          MODE_DROP: take = 1'b0;
          default: begin
            take = (seen_valid === 1'b1);
            if (take != infer_was_accepting[l])
              infer_switched[l] = 1'b1;
            else if (infer_switched[l])
              fail($sformatf("lane %0d: acceptance changed back within one enable change", l));
          end
        endcase
      end
      if (take) begin
        take_burst(l, p);
        expect_valid = p.result.fail;
        expect_class = {p.result.class1, p.result.class0};
        expect_link = p.result.link;
        if (!expect_valid) begin
          expect_class = '0;
          expect_link = 1'b0;
        end
      end
    end
    if (edge_now < 3)
      return;
    if ({seen_valid, seen_class, seen_link} !== {expect_valid, expect_class, expect_link})
      fail($sformatf("lane %0d: fail_valid/fail_class/fail_link %b/%o/%b, expected %b/%o/%b",
                     l, seen_valid, seen_class, seen_link, expect_valid, expect_class, expect_link));
  endfunction

  function automatic void check_stop();
    logic seen;
    bit in_reset;
    seen = fail_stop;
    in_reset = core_in_reset(edge_now);
    if (!in_reset) begin
      model.stop_edge();
      if (model.stop_states.size() > STOP_STATES_LIMIT) begin
        fail($sformatf("bench: %0d stop states to follow", model.stop_states.size()));
        finish_bench();
      end
    end
    if (edge_now < 3)
      return;
    if ($isunknown(seen))
      fail($sformatf("fail_stop %b", seen));
    else if (in_reset) begin
      if (seen !== 1'b0)
        fail("fail_stop 1 in the core reset");
    end else if (!model.stop_observe(seen))
      fail($sformatf("fail_stop %b, expected %b", seen, model.stop_flag()));
    if (first_stop_found && !first_stop_measured && seen === 1'b1) begin
      first_stop_measured = 1'b1;
      stop_latency = int'(edge_now - first_stop_capture);
    end
  endfunction

  function automatic bit [31:0] random_tag(int l);
    bit [31:0] tag;
    tag = $urandom;
    if (lane_entries[l].size() > 0)
      tag[5:0] = lane_entries[l][$urandom_range(lane_entries[l].size() - 1)];
    return tag;
  endfunction

  function automatic void drive_lane(int l);
    burst_t burst;
    bit have;
    pending_t p;
    have = 1'b0;
    if (directed[l].size() > 0) begin
      burst = directed[l].pop_front();
      have = 1'b1;
    end else if (traffic_on[l]) begin
      burst = stimulus.random_burst(lane_mix[l], random_tag(l), lane_mode[l] == MODE_INFER);
      have = 1'b1;
    end
    if (!have || !burst.valid) begin
      rd_valid[l] = 1'b0;
      return;
    end
    rd_valid[l] = 1'b1;
    rd_data[288*l +: 288] = burst.received;
    exp_data[288*l +: 288] = burst.expected;
    rd_tag[32*l +: 32] = burst.tag;
    p.capture_edge = edge_now + 1;
    p.mode = core_in_reset(edge_now + 1) ? MODE_DROP : lane_mode[l];
    p.result = model.compare(burst.received, burst.expected, burst.tag);
    p.result.stamp_edge = edge_now;
    if (p.mode == MODE_INFER && !p.result.fail)
      fail($sformatf("lane %0d: bench drove a passing burst while acceptance is uncertain", l));
    pending[l].push_back(p);
  endfunction

  function automatic void drive_reset();
    if (core_reset_hold > 0) begin
      if (rst_n !== 1'b0) begin
        reset_low_edge = edge_now + 1;
        reset_released = 1'b0;
      end
      rst_n = 1'b0;
      core_reset_hold--;
    end else if (rst_n !== 1'b1) begin
      rst_n = 1'b1;
      reset_released = 1'b1;
      reset_high_edge = edge_now + 1;
    end
  endfunction

  function automatic void core_cycle();
    edge_now++;
    if (edge_now == reset_low_edge + 2) begin
      if (model.stop_write_kind != STOP_WRITE_NONE)
        fail("bench: core reset inside a write to the stop unit");
      model.core_reset();
      foreach (lane_mode[l])
        lane_mode[l] = MODE_DROP;
    end
    for (int l = 0; l < L; l++)
      check_lane(l);
`ifdef FCE_LANE_HOLD
    for (int l = 0; l < L; l++)
      check_hold(l);
`endif
    check_stop();
    if (reset_released && edge_now == reset_high_edge + 2)
      model.time_restart(edge_now);
    drive_reset();
    for (int l = 0; l < L; l++)
      drive_lane(l);
  endfunction

  always @(negedge clk)
    if (started && !finished)
      core_cycle();

  // register side monitor

  always @(posedge reg_clk) begin
    req_sampled <= reg_req;
    reg_rst_sampled <= reg_rst_n;
  end

  function automatic void check_register_port();
    reg_cycle++;
    if (trace_register_port)
      $display("reg cycle %0d edge %0d: rst_n %b req %b we %b addr %h ack %b rdata %h", reg_cycle, edge_now, reg_rst_sampled, req_sampled, reg_we, reg_addr, reg_ack, reg_rdata);
    if (reg_cycle > 2 && !finished) begin
      if (reg_ack !== 1'b1 && reg_rdata !== '0)
        fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
      if (!reg_rst_sampled) begin
        if (reg_ack !== 1'b0)
          fail("reg_ack high in the register-port reset");
      end else begin
        if (reg_ack === 1'b1 && !ack_prev) begin
          ack_rises++;
          if (!req_sampled)
            fail("reg_ack rose without a request");
        end
        if (reg_ack === 1'b0 && ack_prev && req_sampled)
          fail("reg_ack fell while reg_req was high");
        if (reg_ack === 1'b1 && ack_prev && reg_rdata !== rdata_prev)
          fail("reg_rdata changed while reg_ack was high");
      end
    end
    ack_prev = (reg_ack === 1'b1);
    rdata_prev = reg_rdata;
  endfunction

  always @(negedge reg_clk)
    if (started)
      check_register_port();

  // register host

  // lines are free to change while reg_req is low
  task automatic host_idle_lines();
    if (idle_random) begin
      reg_we = 1'($urandom);
      reg_addr = 16'($urandom);
      reg_wdata = $urandom;
    end else begin
      reg_we = idle_we;
      reg_addr = idle_addr;
      reg_wdata = idle_wdata;
    end
  endtask

  task automatic host_wait(int cycles);
    repeat (cycles) @(negedge reg_clk);
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge clk);
    @(negedge reg_clk);
  endtask

  // raise a request at this negedge of reg_clk
  task automatic host_raise(bit we, bit [15:0] addr, bit [31:0] data);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = we ? data : $urandom;
    reg_req = 1'b1;
    access_raise_edge = edge_now;
    access_cycles = 0;
  endtask

  task automatic host_wait_ack(int limit, output bit seen);
    seen = 1'b0;
    while (access_cycles < limit) begin
      @(negedge reg_clk);
      access_cycles++;
      if (reg_ack === 1'b1) begin
        seen = 1'b1;
        ack_cycles = access_cycles;
        return;
      end
    end
  endtask

  task automatic host_drop();
    reg_req = 1'b0;
    host_idle_lines();
    do begin
      @(negedge reg_clk);
      access_cycles++;
      if (access_cycles > 2 * ACCESS_LIMIT) begin
        fail("reg_ack stays high after the request fell");
        finish_bench();
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_transfer(bit we, bit [15:0] addr, bit [31:0] data, output bit [31:0] rdata);
    bit seen;
    host_raise(we, addr, data);
    host_wait_ack(ACCESS_LIMIT, seen);
    if (!seen) begin
      fail($sformatf("%s of %h got no acknowledge", we ? "write" : "read", addr));
      finish_bench();
    end
    rdata = reg_rdata;
    host_drop();
  endtask

  // STOP_STATUS clears, STOP_LIMIT and STOP_MASK writes act at an edge that the host
  // cannot see, so the model follows every edge of the access.
  function automatic void stop_write_open(bit [15:0] addr, bit [31:0] data);
    model.stop_write_open(model.stop_write_of(addr, data), data);
  endfunction

  function automatic void stop_write_close(bit [15:0] addr);
    if (!model.stop_write_close())
      fail($sformatf("write of %h had no effect at any edge of the access", addr));
  endfunction

  task automatic stop_read(bit [15:0] addr, output bit [31:0] rdata);
    string expected;
    model.stop_read_open(addr);
    reg_transfer(1'b0, addr, 0, rdata);
    expected = model.stop_values(addr);
    if (!model.stop_read_close(rdata))
      fail($sformatf("read of %h returned %h, expected %s", addr, rdata, expected));
  endtask

  // TIME reads return the count of the second edge before the one at which
  // they act, and a write may act at any edge of its access
  task automatic time_read(output bit [31:0] rdata);
    string expected;
    reg_transfer(1'b0, ADDR_TIME, 0, rdata);
    expected = model.time_text(longint'(access_raise_edge) - 1, longint'(edge_now) - 2);
    if (!model.time_observe(longint'(access_raise_edge) - 1, longint'(edge_now) - 2, rdata))
      fail($sformatf("TIME read %h, expected %s", rdata, expected));
  endtask

  task automatic time_write(bit [31:0] value);
    bit [31:0] rdata;
    reg_transfer(1'b1, ADDR_TIME, value, rdata);
    if (rdata != 0)
      fail($sformatf("write of %h returned data %h", ADDR_TIME, rdata));
    model.time_load(value, longint'(access_raise_edge) + 1, longint'(edge_now), 1'b0);
  endtask

  function automatic void check_record_word(int l, bit [7:0] offset, bit [31:0] rdata);
    string expected;
    if (!model.record_word_fits(l, offset, rdata, expected))
      fail($sformatf("lane %0d record word %0d read %h, expected %s", l, offset, rdata, expected));
  endfunction

  // Acceptance is uncertain for some cycles around an enable change, because the write
  // crosses from reg_clk. Only failing bursts are driven then, and fail_valid tells.
  function automatic void set_lane_modes(bit [L-1:0] changing, accept_mode_t mode_for_set, bit [L-1:0] value);
    for (int l = 0; l < L; l++) begin
      if (changing[l]) begin
        if (mode_for_set == MODE_INFER) begin
          infer_was_accepting[l] = (lane_mode[l] == MODE_ACCEPT);
          infer_switched[l] = 1'b0;
          lane_mode[l] = MODE_INFER;
        end else
          lane_mode[l] = value[l] ? MODE_ACCEPT : MODE_DROP;
      end
    end
  endfunction

  function automatic bit [31:0] read_mask(bit [15:0] addr);
    bit [31:0] mask;
    mask = '1;
    if (addr == ADDR_STATUS)
      for (int l = 0; l < L; l++)
        if (traffic_on[l] || directed[l].size() > 0 || pending[l].size() > 0)
          mask[16 + l] = 1'b0;
    return mask;
  endfunction

  function automatic void check_read(bit [15:0] addr, bit [31:0] rdata);
    bit [31:0] expected;
    bit [31:0] mask;
    if (WIDE && addr[15:12] == 4'h3 && addr[11:8] < L && addr[7:0] == LOG_RECORD_STAMP) begin
      check_record_word(int'(addr[11:8]), addr[7:0], rdata);
      return;
    end
    expected = model.read_register(addr);
    mask = read_mask(addr);
    if (((rdata ^ expected) & mask) != 0)
      fail($sformatf("read of %h returned %h, expected %h (mask %h)", addr, rdata, expected, mask));
  endfunction

  function automatic void check_bounded(bit [15:0] addr, bit [31:0] rdata, bit [31:0] low, bit [31:0] high, bit retry_allowed);
    if (retry_allowed && rdata == COUNTER_RETRY)
      return;
    if (addr[15:12] == 4'h3 && addr[7:0] == LOG_STATUS) begin
      if (rdata[23:16] != low[23:16] || rdata[8:0] < low[8:0] || rdata[8:0] > high[8:0] || rdata[31:24] != 0 || rdata[15:9] != 0)
        fail($sformatf("read of %h returned %h, expected %h to %h", addr, rdata, low, high));
    end else if (rdata < low || rdata > high)
      fail($sformatf("read of %h returned %h, expected %h to %h", addr, rdata, low, high));
  endfunction

  function automatic bit [L-1:0] enable_change(bit [31:0] data);
    if (data[L-1:0] != 0 && !model.matrix_complete())
      return '0;
    return data[L-1:0] ^ model.lane_enable;
  endfunction

  // one register access of the host queue, with its model effect and check
  task automatic serve(host_access_t access);
    bit [31:0] rdata;
    bit [31:0] low;
    bit [31:0] high;
    bit [63:0] record;
    bit [L-1:0] changing;
    bit stop_write;
    if (access.kind != ACCESS_WRITE && access.kind != ACCESS_RECORD && model.is_stop_register(access.addr)) begin
      stop_read(access.addr, rdata);
      host_result = rdata;
      return;
    end
    if (WIDE && access.addr == ADDR_TIME && access.kind != ACCESS_RECORD) begin
      if (access.kind == ACCESS_WRITE)
        time_write(access.data);
      else
        time_read(rdata);
      host_result = rdata;
      return;
    end
    case (access.kind)
      ACCESS_WRITE: begin
        changing = '0;
        stop_write = model.stop_write_of(access.addr, access.data) != STOP_WRITE_NONE;
        if (access.addr == ADDR_LANE_ENABLE) begin
          changing = enable_change(access.data);
          set_lane_modes(changing, MODE_INFER, '0);
        end
        if (stop_write)
          stop_write_open(access.addr, access.data);
        reg_transfer(1'b1, access.addr, access.data, rdata);
        if (rdata != 0)
          fail($sformatf("write of %h returned data %h", access.addr, rdata));
        if (stop_write)
          stop_write_close(access.addr);
        else
          model.write_register(access.addr, access.data);
        if (access.addr == ADDR_LANE_ENABLE)
          set_lane_modes(changing, MODE_ACCEPT, model.lane_enable);
      end
      ACCESS_READ_CHECK: begin
        reg_transfer(1'b0, access.addr, 0, rdata);
        check_read(access.addr, rdata);
      end
      ACCESS_READ_BOUNDED: begin
        low = model.read_register(access.addr);
        reg_transfer(1'b0, access.addr, 0, rdata);
        high = model.read_register(access.addr);
        check_bounded(access.addr, rdata, low, high, access.data[0]);
      end
      ACCESS_RECORD: begin
        if (model.lane[access.data].log_count > 0) begin
          record = model.lane[access.data].oldest();
          reg_transfer(1'b0, log_address(access.data, LOG_RECORD_LO), 0, rdata);
          if (rdata != record[31:0])
            fail($sformatf("lane %0d record bits 31:0 %h, expected %h", access.data, rdata, record[31:0]));
          reg_transfer(1'b0, log_address(access.data, LOG_RECORD_HI), 0, rdata);
          if (rdata != record[63:32])
            fail($sformatf("lane %0d record bits 63:32 %h, expected %h", access.data, rdata, record[63:32]));
          if (WIDE) begin
            reg_transfer(1'b0, log_address(access.data, LOG_RECORD_STAMP), 0, rdata);
            check_record_word(access.data, LOG_RECORD_STAMP, rdata);
            reg_transfer(1'b0, log_address(access.data, LOG_RECORD_COUNT), 0, rdata);
            check_record_word(access.data, LOG_RECORD_COUNT, rdata);
          end
        end
      end
      default:
        reg_transfer(1'b0, access.addr, 0, rdata);
    endcase
    host_result = rdata;
  endtask

  initial begin
    host_access_t access;
    @(host_start);
    forever begin
      while (host_posted == host_served)
        @(host_posted_event);
      access = host_queue.pop_front();
      serve(access);
      host_served++;
      ->host_served_event;
    end
  end

  function automatic int unsigned post(access_kind_t kind, bit [15:0] addr, bit [31:0] data);
    host_access_t access;
    access.kind = kind;
    access.addr = addr;
    access.data = data;
    host_queue.push_back(access);
    host_posted++;
    ->host_posted_event;
    return host_posted;
  endfunction

  task automatic write_reg(bit [15:0] addr, bit [31:0] data);
    int unsigned id;
    id = post(ACCESS_WRITE, addr, data);
    while (host_served < id)
      @(host_served_event);
  endtask

  task automatic read_check(bit [15:0] addr);
    int unsigned id;
    id = post(ACCESS_READ_CHECK, addr, 0);
    while (host_served < id)
      @(host_served_event);
  endtask

  task automatic read_value(bit [15:0] addr, output bit [31:0] rdata);
    int unsigned id;
    id = post(ACCESS_READ_VALUE, addr, 0);
    while (host_served < id)
      @(host_served_event);
    rdata = host_result;
  endtask

  // read of a value that traffic may raise while the access runs
  task automatic read_bounded(bit [15:0] addr, bit retry_allowed);
    int unsigned id;
    id = post(ACCESS_READ_BOUNDED, addr, 32'(retry_allowed));
    while (host_served < id)
      @(host_served_event);
  endtask

  // oldest record, read while the lane may add records
  task automatic read_record_live(int l);
    int unsigned id;
    id = post(ACCESS_RECORD, 16'h0, 32'(l));
    while (host_served < id)
      @(host_served_event);
  endtask

  // bring-up

  task automatic release_resets();
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    while (rst_n !== 1'b1)
      @(negedge reg_clk);
    host_wait(2);
  endtask

  task automatic program_matrix(fce_matrix m);
    for (int k = 0; k < MATRIX_WORDS; k++)
      write_reg(ADDR_MATRIX + 16'(k), m.words[k]);
  endtask

  task automatic set_lanes(bit [L-1:0] value);
    write_reg(ADDR_LANE_ENABLE, 32'(value));
  endtask

  task automatic start_up(fce_matrix m, bit [L-1:0] lanes);
    release_resets();
    program_matrix(m);
    read_check(ADDR_STATUS);
    if (lanes != 0)
      set_lanes(lanes);
  endtask

  task automatic core_reset_pulse(int cycles);
    @(negedge clk);
    core_reset_hold = cycles;
    @(negedge clk);
    while (rst_n !== 1'b1)
      @(negedge clk);
    @(negedge reg_clk);
  endtask

  function automatic bit lanes_quiet();
    for (int l = 0; l < L; l++)
      if (traffic_on[l] || directed[l].size() > 0 || pending[l].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_quiet();
    while (!lanes_quiet())
      @(negedge clk);
    repeat (12) @(negedge clk);
    @(negedge reg_clk);
  endtask

  function automatic void traffic(bit [L-1:0] lanes, mix_t mix);
    for (int l = 0; l < L; l++) begin
      traffic_on[l] = lanes[l];
      if (lanes[l])
        lane_mix[l] = mix;
    end
  endfunction

  function automatic void traffic_off();
    foreach (traffic_on[l])
      traffic_on[l] = 1'b0;
  endfunction

  function automatic void set_entries(int l, int first, int count);
    lane_entries[l].delete();
    for (int i = 0; i < count; i++)
      lane_entries[l].push_back(6'(first + i));
  endfunction

  // quiet checks

  task automatic check_counters(int l, int entry);
    for (int c = 0; c < 4; c++)
      read_check(counter_address(l, entry, c));
  endtask

  task automatic check_lane_counters(int l);
    bit [ENTRIES-1:0] done;
    done = '0;
    foreach (lane_entries[l][i])
      if (!done[lane_entries[l][i]]) begin
        done[lane_entries[l][i]] = 1'b1;
        check_counters(l, lane_entries[l][i]);
      end
  endtask

  task automatic check_record(int l);
    read_check(log_address(l, LOG_RECORD_LO));
    read_check(log_address(l, LOG_RECORD_HI));
    if (WIDE) begin
      read_check(log_address(l, LOG_RECORD_STAMP));
      read_check(log_address(l, LOG_RECORD_COUNT));
    end
  endtask

  task automatic drain_log(int l, int limit);
    int count;
    read_check(log_address(l, LOG_STATUS));
    read_check(log_address(l, LOG_DROPPED));
    count = model.lane[l].log_count;
    if (limit >= 0 && count > limit)
      count = limit;
    repeat (count) begin
      check_record(l);
      write_reg(log_address(l, LOG_POP), 32'(model.lane[l].log_head));
    end
    read_check(log_address(l, LOG_STATUS));
  endtask

  task automatic check_control();
    read_check(ADDR_LANE_ENABLE);
    read_check(ADDR_STOP_MASK);
    read_check(ADDR_STOP_STATUS);
    read_check(ADDR_STATUS);
    read_check(ADDR_ERROR);
    read_check(ADDR_STOP_LIMIT);
    read_check(ADDR_STOP_COUNT);
  endtask

  task automatic check_everything(int drain_limit);
    wait_quiet();
    check_control();
    for (int l = 0; l < L; l++) begin
      check_lane_counters(l);
      drain_log(l, drain_limit);
    end
  endtask

  function automatic void expect_classes(burst_t burst, bit [2:0] class0, bit [2:0] class1, bit link);
    burst_result_t r;
    r = model.compare(burst.received, burst.expected, burst.tag);
    if (r.class0 != class0 || r.class1 != class1 || r.link != link)
      fail($sformatf("bench: burst built as %0d/%0d/%b is %0d/%0d/%b", class0, class1, link, r.class0, r.class1, r.link));
  endfunction

  function automatic void push_idle(int l, int cycles);
    burst_t idle;
    idle.valid = 1'b0;
    idle.received = '0;
    idle.expected = '0;
    idle.tag = '0;
    repeat (cycles) directed[l].push_back(idle);
  endfunction

  function automatic void push_classes(int l, bit [2:0] class0, bit [2:0] class1, bit [15:0] link_flips, bit [31:0] tag);
    burst_t burst;
    burst = stimulus.make_classes(class0, class1, link_flips, tag);
    expect_classes(burst, class0, class1, link_flips != 0);
    directed[l].push_back(burst);
  endfunction

  `include "fce_tests.svh"

  // run control

  initial begin
    fce_matrix image;
    int unsigned limit_us;
    errors = 0;
    finished = 1'b0;
    edge_now = 0;
    reg_cycle = 0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    idle_random = 1'b1;
    idle_we = 1'b0;
    idle_addr = ADDR_CONFIG;
    idle_wdata = '0;
    host_idle_lines();
    rd_valid = '0;
    rd_data = '0;
    rd_tag = '0;
    exp_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    core_reset_hold = 16;
    reset_low_edge = 1;
    reset_high_edge = 0;
    reset_released = 1'b0;
    first_stop_found = 1'b0;
    first_stop_measured = 1'b0;
    first_stop_capture = 0;
    stop_latency = -1;
    accepted_bursts = 0;
    failed_bursts = 0;
    first_accept_edge = 0;
    last_accept_edge = 0;
    req_sampled = 1'b0;
    reg_rst_sampled = 1'b0;
    ack_prev = 1'b0;
    rdata_prev = '0;
    ack_rises = 0;
    access_cycles = 0;
    ack_cycles = 0;
    host_posted = 0;
    host_served = 0;
    host_result = '0;
    access_raise_edge = 0;
    for (int l = 0; l < L; l++) begin
`ifdef FCE_LANE_HOLD
      hold_edges[l] = 0;
      hold_checked[l] = 0;
`endif
      lane_mode[l] = MODE_DROP;
      infer_was_accepting[l] = 1'b0;
      infer_switched[l] = 1'b0;
      traffic_on[l] = 1'b0;
      lane_mix[l] = workload_mix(10);
      set_entries(l, 16 * l, 16);
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    stimulus = new(model.matrix);
    image = new();
    distinct_matrix(image, 7, 3);
    trace_register_port = $test$plusargs("trace_register_port");
    limit_us = 400;
    void'($value$plusargs("limit_us=%d", limit_us));
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
        finish_bench();
      end
    join_none
    $display("test %s, seed %0d, clock period %.3f ns", test_name, seed, period_ns);
    started = 1'b1;
    ->host_start;
    case (test_name)
      "workload": test_workload(image);
      "classes": test_classes(image);
      "counters": test_counters(image);
      "log": test_log(image);
      "matrix": test_matrix(image);
      "core_reset": test_core_reset(image);
      "reg_reset": test_reg_reset(image);
      "lanes": test_lanes(image);
      "registers": test_registers(image);
      "stop_limit": test_stop_limit(image);
      "stop_exclusion": test_stop_exclusion(image);
      "wide": test_wide(image);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
