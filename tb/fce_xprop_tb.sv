`timescale 1ns / 1ps

module fce_xprop_tb;
  localparam int L = 4;
  localparam realtime CLK_PERIOD = 1.111;
  localparam realtime REG_PERIOD = 8.0;
  localparam realtime REG_OFFSET = 0.37;
  localparam int CORE_RESET_EDGES = 32;
  localparam int REG_RESET_EDGES = 4;
  localparam int QUIET_EDGES = 256;
  localparam int ACCESS_LIMIT = 100;
  localparam int REPORT_LIMIT = 10;
  localparam bit [15:0] CONFIG_ADDRESS = 16'h0005;
`ifdef FCE_WIDE
  localparam bit [31:0] CONFIG_VALUE = 32'h10 | 32'(L);
`else
  localparam bit [31:0] CONFIG_VALUE = 32'(L);
`endif

  // The reset reaches the fail registers through the pin register and the
  // unit's reset register, so they are first cleared at the third clk edge.
  // The register port takes reg_rst_n straight from the pin at its first edge.
  localparam int CORE_ACTED_EDGE = 3;
  localparam int REG_ACTED_EDGE = 1;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [L-1:0] rd_valid;
  logic [288*L-1:0] rd_data;
  logic [32*L-1:0] rd_tag;
  logic [288*L-1:0] exp_data;
  logic [L-1:0] fail_valid;
  logic [6*L-1:0] fail_class;
  logic [L-1:0] fail_link;
  logic fail_stop;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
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

  // clocks
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(REG_OFFSET);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  int core_edge = 0;
  int reg_edge = 0;
  int errors = 0;
  int core_checks = 0;
  int reg_checks = 0;
  bit reading = 1'b0;
  int first_core_check = -1;
  int first_reg_check = -1;

  always @(posedge clk)
    core_edge++;

  always @(posedge reg_clk)
    reg_edge++;

  task automatic fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $error("xprop: clk edge %0d, reg_clk edge %0d: %s", core_edge, reg_edge, message);
  endtask

  // Random bursts arrive in every cycle, in reset and after it. No lane is
  // enabled, so none of them may show at the outputs.
  task automatic drive_bursts();
    for (int lane = 0; lane < L; lane++) begin
      rd_valid[lane] = $urandom_range(1, 0);
      rd_tag[32*lane +: 32] = $urandom;
      for (int word = 0; word < 9; word++) begin
        rd_data[288*lane + 32*word +: 32] = $urandom;
        exp_data[288*lane + 32*word +: 32] = $urandom;
      end
    end
  endtask

  initial
    drive_bursts();

  // core outputs, checked between edges
  always @(negedge clk) begin
    if (core_edge >= CORE_ACTED_EDGE) begin
      if (first_core_check < 0)
        first_core_check = core_edge;
      core_checks++;
      if ($isunknown({fail_valid, fail_class, fail_link, fail_stop}))
        fail($sformatf("unknown core output: fail_valid %b fail_class %b fail_link %b fail_stop %b", fail_valid,
                       fail_class, fail_link, fail_stop));
      else if ({fail_valid, fail_class, fail_link, fail_stop} != '0)
        fail($sformatf("core output not at its reset value: fail_valid %b fail_class %b fail_link %b fail_stop %b",
                       fail_valid, fail_class, fail_link, fail_stop));
    end
    if (core_edge >= CORE_RESET_EDGES)
      rst_n = 1'b1;
    drive_bursts();
  end

  // register port outputs
  always @(negedge reg_clk) begin
    if (reg_edge >= REG_ACTED_EDGE) begin
      if (first_reg_check < 0)
        first_reg_check = reg_edge;
      reg_checks++;
      if ($isunknown({reg_ack, reg_rdata}))
        fail($sformatf("unknown register output: reg_ack %b reg_rdata %h", reg_ack, reg_rdata));
      else if (!reading && {reg_ack, reg_rdata} != '0)
        fail($sformatf("register output not at its reset value: reg_ack %b reg_rdata %h", reg_ack, reg_rdata));
      else if (!reg_ack && reg_rdata != '0)
        fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
    end
    if (reg_edge >= REG_RESET_EDGES)
      reg_rst_n = 1'b1;
  end

  initial begin
    int waited;
    int read_start;
    int read_end;
    bit [31:0] config_word;

    wait (core_edge == CORE_RESET_EDGES + QUIET_EDGES);

    // One read of CONFIG shows that the port works after the reset.
    @(negedge reg_clk);
    read_start = reg_edge + 1;
    reading = 1'b1;
    reg_we = 1'b0;
    reg_addr = CONFIG_ADDRESS;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1)
      fail($sformatf("no acknowledge of the CONFIG read within %0d reg_clk cycles", ACCESS_LIMIT));
    config_word = reg_rdata;
    if (config_word !== CONFIG_VALUE)
      fail($sformatf("CONFIG reads %h, expected %h", config_word, CONFIG_VALUE));
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACCESS_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0)
      fail("reg_ack stays high after the request falls");
    read_end = reg_edge;
    reading = 1'b0;
    repeat (4)
      @(negedge reg_clk);

    $display("xprop: rst_n low to clk edge %0d, fail outputs checked known and 0 after clk edges %0d to %0d",
             CORE_RESET_EDGES, first_core_check, core_edge);
    $display("xprop: reg_rst_n low to reg_clk edge %0d, reg_ack and reg_rdata checked known after reg_clk edges %0d to %0d",
             REG_RESET_EDGES, first_reg_check, reg_edge);
    $display("xprop: reg_ack and reg_rdata checked 0 outside the CONFIG read, which took reg_clk edges %0d to %0d and read %h",
             read_start, read_end, config_word);
    $display("xprop: %0d core and %0d register samples, %0d errors", core_checks, reg_checks, errors);
    if (errors == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

endmodule
