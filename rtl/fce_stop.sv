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
  input  logic [LANES-1:0]   stop_exclude,
  input  logic               stop_clear,
  input  logic [15:0]        stop_limit,
  output logic [LANES-1:0]   stop_lanes,
  output logic [15:0]        stop_count,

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
        request[l] <= failed && |(cause & stop_mask) && !stop_exclude[l];
      end
    end
  end

  // requests counted at this edge
  logic [$clog2(LANES+1)-1:0] added;
  logic [16:0]    gap;
  logic [LANES:0] reaches;
  logic [LANES:0] saturates;
  logic           reached;
  logic           reached_after_clear;

  always_comb begin
    added = '0;
    for (int l = 0; l < LANES; l++) begin
      added = added + $bits(added)'(request[l]);
    end
  end

  // The requests and the clear come late in the cycle, so the distance from the
  // count to the limit and to saturation is worked out from the registers alone,
  // and the requests only pick one of the outcomes. The count is compared before
  // saturation, so a limit of 0 acts as 1. A request at the edge of a clear
  // counts into the new count.
  assign gap = {1'b0, stop_limit} - {1'b0, stop_count};

  for (genvar k = 0; k <= LANES; k++) begin : g_outcome
    assign reaches[k] = $signed(gap) <= $signed(17'(k));
    assign saturates[k] = {1'b0, stop_count} + 17'(k) > 17'hffff;
  end

  assign reached = |request && reaches[added];
  assign reached_after_clear = |request && 16'(added) >= stop_limit;

  always_ff @(posedge clk) begin
    if (reset) begin
      fail_stop <= 1'b0;
      stop_lanes <= '0;
      stop_count <= 16'd0;
    end else begin
      stop_lanes <= (stop_lanes & ~{LANES{stop_clear}}) | request;
      if (stop_clear) begin
        fail_stop <= reached_after_clear;
        stop_count <= 16'(added);
      end else begin
        fail_stop <= fail_stop || reached;
        stop_count <= saturates[added] ? 16'hffff : stop_count + 16'(added);
      end
    end
  end

endmodule
