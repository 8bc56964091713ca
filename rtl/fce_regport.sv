module fce_regport (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        port_reset,
  output logic        request,
  output logic        write,
  output logic [15:0] address,
  output logic [31:0] write_data,
  input  logic        core_ack,
  input  logic [31:0] core_read_data
);

  // reset, pin register then the register that reaches the core
  logic reset_pin;
  logic in_reset;

  always_ff @(posedge reg_clk) begin
    reset_pin <= reg_rst_n;
    port_reset <= !reset_pin;
  end

  // The port registers take the reset straight from the pin as well, so
  // that reg_ack is low from the first edge that samples reg_rst_n low.
  assign in_reset = !reg_rst_n || !reset_pin || port_reset;

  // Address, direction and data are held while a request is forwarded, so
  // that a core that still sees the request after the host dropped it
  // latches the lines of that request and not the next ones.
  always_ff @(posedge reg_clk) begin
    if (!request) begin
      write <= reg_we;
      address <= reg_addr;
      write_data <= reg_wdata;
    end
  end

  logic ack_sync;

  fce_sync u_ack_sync (
    .clk(reg_clk),
    .d(core_ack),
    .q(ack_sync)
  );

  // after a reset, forward nothing until the core acknowledge is low
  logic blocked;

  always_ff @(posedge reg_clk) begin
    if (in_reset) begin
      blocked <= 1'b1;
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      blocked <= blocked && ack_sync;
      request <= reg_req && !blocked;
      reg_ack <= ack_sync && !blocked;
      reg_rdata <= ack_sync && !blocked ? core_read_data : 32'd0;
    end
  end

endmodule
