module fce_stop #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               reset,

  input  logic [LANES-1:0]   burst_valid,
  input  logic [LANES-1:0]   burst_fail,
  input  logic [3*LANES-1:0] class0,
  input  logic [3*LANES-1:0] class1,
  input  logic [LANES-1:0]   link,

  input  logic [4:0]         stop_mask,
  input  logic               stop_clear,
  output logic [LANES-1:0]   stop_lanes,

  output logic [LANES-1:0]   fail_valid,
  output logic [6*LANES-1:0] fail_class,
  output logic [LANES-1:0]   fail_link,
  output logic               fail_stop
);

  logic [LANES-1:0] request;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic       failed;
    logic [2:0] code0;
    logic [2:0] code1;
    logic [4:0] cause;

    assign failed = burst_valid[l] && burst_fail[l];
    assign code0 = class0[3*l +: 3];
    assign code1 = class1[3*l +: 3];

    // mask bit k stands for class k+1, bit 4 for link parity
    for (genvar k = 0; k < 4; k++) begin : g_cause
      assign cause[k] = code0 == 3'(k + 1) || code1 == 3'(k + 1);
    end
    assign cause[4] = link[l];

    // port registers on the free clock
    always_ff @(posedge clk) begin
      if (reset) begin
        fail_valid[l] <= 1'b0;
        fail_class[6*l +: 6] <= 6'd0;
        fail_link[l] <= 1'b0;
        request[l] <= 1'b0;
      end else begin
        fail_valid[l] <= failed;
        fail_class[6*l +: 6] <= failed ? {code1, code0} : 6'd0;
        fail_link[l] <= failed && link[l];
        request[l] <= failed && |(cause & stop_mask);
      end
    end
  end

  // a request at the edge of a clear wins
  always_ff @(posedge clk) begin
    if (reset) begin
      fail_stop <= 1'b0;
      stop_lanes <= '0;
    end else begin
      fail_stop <= (fail_stop && !stop_clear) || |request;
      stop_lanes <= (stop_lanes & ~{LANES{stop_clear}}) | request;
    end
  end

endmodule
