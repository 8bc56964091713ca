module fce_top #(
  parameter int LANES = 4,
  parameter int LOG_BITS = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [LANES-1:0]     rd_valid,
  input  logic [288*LANES-1:0] rd_data,
  input  logic [32*LANES-1:0]  rd_tag,
  input  logic [288*LANES-1:0] exp_data,
  output logic [LANES-1:0]     fail_valid,
  output logic [6*LANES-1:0]   fail_class,
  output logic [LANES-1:0]     fail_link,
  output logic                 fail_stop,
  input  logic                 reg_clk,
  input  logic                 reg_rst_n,
  input  logic                 reg_req,
  input  logic                 reg_we,
  input  logic [15:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,
  input  logic                 scan_en,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  localparam int WORD_BITS = $clog2(LOG_BITS / 32);
  localparam int CARRIED_BITS = LOG_BITS == 128 ? 96 : 64;

  // chains are stitched in the layout
  assign scan_out = 16'd0;

  // core reset, pin register then one register per unit
  logic             reset_pin;
  logic [LANES-1:0] lane_reset;
  logic             control_reset;

  always_ff @(posedge clk) begin
    reset_pin <= rst_n;
    lane_reset <= {LANES{!reset_pin}};
    control_reset <= !reset_pin;
  end

  // register port
  logic        port_reset;
  logic        port_request;
  logic        port_write;
  logic [15:0] port_address;
  logic [31:0] port_write_data;
  logic        core_ack;
  logic [31:0] core_read_data;

  fce_regport u_regport (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .port_reset(port_reset),
    .request(port_request),
    .write(port_write),
    .address(port_address),
    .write_data(port_write_data),
    .core_ack(core_ack),
    .core_read_data(core_read_data)
  );

  logic [LANES-1:0]    lane_ready;
  logic [LANES-1:0]    lane_busy;
  logic [LANES-1:0]    lane_walking;
  logic [LANES-1:0]    lane_clearing;
  logic [LANES-1:0]    lane_enable;
  logic [4:0]          stop_mask;
  logic [LANES-1:0]    stop_exclude;
  logic                stop_clear;
  logic [LANES-1:0]    stop_lanes;
  logic [15:0]         stop_limit;
  logic [15:0]         stop_count;
  logic                matrix_store;
  logic [5:0]          matrix_word;
  logic [31:0]         matrix_data;
  logic [32*LANES-1:0] matrix_read_data;
  logic [LANES-1:0]    counter_clear;
  logic [LANES-1:0]    probe_start;
  logic [5:0]          probe_entry;
  logic [1:0]          probe_counter;
  logic [LANES-1:0]    probe_done;
  logic [32*LANES-1:0] probe_value;
  logic [LANES-1:0]    log_empty;
  logic [LANES-1:0]    log_pop;
  logic [7:0]          log_pop_slot;
  logic [LANES-1:0]    log_read_start;
  logic [WORD_BITS-1:0] log_read_word;
  logic [LANES-1:0]    log_read_done;
  logic [32*LANES-1:0] log_read_value;
  logic [9*LANES-1:0]  log_count;
  logic [8*LANES-1:0]  log_head;
  logic [16*LANES-1:0] log_dropped;
  logic [31:0]         stamp_count;

  fce_regs #(.LANES(LANES), .LOG_BITS(LOG_BITS)) u_regs (
    .clk(clk),
    .reset(control_reset),
    .scan_en(scan_en),
    .port_reset(port_reset),
    .request(port_request),
    .write(port_write),
    .address(port_address),
    .write_data(port_write_data),
    .ack(core_ack),
    .read_data(core_read_data),
    .lane_ready(lane_ready),
    .lane_busy(lane_busy),
    .lane_walking(lane_walking),
    .lane_clearing(lane_clearing),
    .lane_enable(lane_enable),
    .stop_mask(stop_mask),
    .stop_exclude(stop_exclude),
    .stop_clear(stop_clear),
    .stop_limit(stop_limit),
    .fail_stop(fail_stop),
    .stop_lanes(stop_lanes),
    .stop_count(stop_count),
    .matrix_store(matrix_store),
    .matrix_word(matrix_word),
    .matrix_data(matrix_data),
    .matrix_read_data(matrix_read_data),
    .counter_clear(counter_clear),
    .probe_start(probe_start),
    .probe_entry(probe_entry),
    .probe_counter(probe_counter),
    .probe_done(probe_done),
    .probe_value(probe_value),
    .log_empty(log_empty),
    .log_pop(log_pop),
    .log_pop_slot(log_pop_slot),
    .log_read_start(log_read_start),
    .log_read_word(log_read_word),
    .log_read_done(log_read_done),
    .log_read_value(log_read_value),
    .log_count(log_count),
    .log_head(log_head),
    .log_dropped(log_dropped),
    .stamp_count(stamp_count)
  );

  logic [LANES-1:0]   s3_valid;
  logic [LANES-1:0]   s3_fail;
  logic [3*LANES-1:0] s3_class0;
  logic [3*LANES-1:0] s3_class1;
  logic [LANES-1:0]   s3_link;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic                    pipeline_busy;
    logic                    counters_busy;
    logic [5:0]              entry;
    logic                    record_valid;
    logic [CARRIED_BITS-1:0] carried;
    logic [LOG_BITS-1:0]     record;

    fce_lane #(.LOG_BITS(LOG_BITS)) u_lane (
      .clk(clk),
      .reset(lane_reset[l]),
      .scan_en(scan_en),
      .enable(lane_enable[l]),
      .counters_clearing(lane_clearing[l]),
      .rd_valid(rd_valid[l]),
      .rd_data(rd_data[288*l +: 288]),
      .rd_tag(rd_tag[32*l +: 32]),
      .exp_data(exp_data[288*l +: 272]),
      .matrix_store(matrix_store),
      .matrix_word(matrix_word),
      .matrix_data(matrix_data),
      .matrix_read_word(matrix_word),
      .matrix_read_data(matrix_read_data[32*l +: 32]),
      .walking(lane_walking[l]),
      .ready(lane_ready[l]),
      .busy(pipeline_busy),
      .s3_valid(s3_valid[l]),
      .s3_fail(s3_fail[l]),
      .s3_class0(s3_class0[3*l +: 3]),
      .s3_class1(s3_class1[3*l +: 3]),
      .s3_link(s3_link[l]),
      .s3_entry(entry),
      .log_valid(record_valid),
      .log_record(carried)
    );

    // the stamp joins the record at the log
    if (LOG_BITS == 128) begin : g_stamp
      assign record = {carried[95:64], stamp_count, carried[63:0]};
    end else begin : g_plain
      assign record = carried;
    end

    fce_counters u_counters (
      .clk(clk),
      .reset(lane_reset[l]),
      .burst_valid(s3_valid[l]),
      .class0(s3_class0[3*l +: 3]),
      .class1(s3_class1[3*l +: 3]),
      .entry(entry),
      .clear_start(counter_clear[l]),
      .clearing(lane_clearing[l]),
      .busy(counters_busy),
      .probe_start(probe_start[l]),
      .probe_entry(probe_entry),
      .probe_counter(probe_counter),
      .probe_done(probe_done[l]),
      .probe_value(probe_value[32*l +: 32])
    );

    fce_log #(.LOG_BITS(LOG_BITS)) u_log (
      .clk(clk),
      .reset(lane_reset[l]),
      .burst_valid(record_valid),
      .record(record),
      .empty_start(log_empty[l]),
      .pop(log_pop[l]),
      .pop_slot(log_pop_slot),
      .read_start(log_read_start[l]),
      .read_word(log_read_word),
      .read_done(log_read_done[l]),
      .read_value(log_read_value[32*l +: 32]),
      .count(log_count[9*l +: 9]),
      .head(log_head[8*l +: 8]),
      .dropped(log_dropped[16*l +: 16])
    );

    assign lane_busy[l] = pipeline_busy || counters_busy;
  end

  fce_stop #(.LANES(LANES)) u_stop (
    .clk(clk),
    .reset(control_reset),
    .burst_valid(s3_valid),
    .burst_fail(s3_fail),
    .class0(s3_class0),
    .class1(s3_class1),
    .link(s3_link),
    .stop_mask(stop_mask),
    .stop_exclude(stop_exclude),
    .stop_clear(stop_clear),
    .stop_limit(stop_limit),
    .stop_lanes(stop_lanes),
    .stop_count(stop_count),
    .fail_valid(fail_valid),
    .fail_class(fail_class),
    .fail_link(fail_link),
    .fail_stop(fail_stop)
  );

endmodule
