module fce_wide_top #(
  parameter int LANES = 4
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

  fce_top #(.LANES(LANES), .LOG_BITS(128)) u_top (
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

endmodule
