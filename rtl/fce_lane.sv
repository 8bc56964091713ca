module fce_lane #(
  parameter int LOG_BITS = 64,
  parameter int CARRIED_BITS = LOG_BITS == 128 ? 96 : 64
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         counters_clearing,

  input  logic         rd_valid,
  input  logic [287:0] rd_data,
  input  logic [31:0]  rd_tag,
  input  logic [271:0] exp_data,

  input  logic         matrix_store,
  input  logic [5:0]   matrix_word,
  input  logic [31:0]  matrix_data,
  input  logic [5:0]   matrix_read_word,
  output logic [31:0]  matrix_read_data,
  output logic         walking,

  output logic         ready,
  output logic         busy,
  output logic         s3_valid,
  output logic         s3_fail,
  output logic [2:0]   s3_class0,
  output logic [2:0]   s3_class1,
  output logic         s3_link,
  output logic [5:0]   s3_entry,

  output logic                    log_valid,
  output logic [CARRIED_BITS-1:0] log_record
);

  logic [1087:0] matrix;
  logic [255:0]  column_map;
  logic          built;

  fce_matrix u_matrix (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .store(matrix_store),
    .store_word(matrix_word),
    .store_data(matrix_data),
    .read_word(matrix_read_word),
    .read_data(matrix_read_data),
    .matrix(matrix),
    .column_map(column_map),
    .walking(walking),
    .built(built)
  );

  // lane control
  logic enable_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= 1'b0;
      ready <= 1'b0;
    end else begin
      enable_q <= enable;
      ready <= enable_q && built && !counters_clearing;
    end
  end

  logic s0_valid;
  logic s1_valid;
  logic s2_valid;

  logic lane_clk;

  fce_clock_gate u_gate (
    .clk(clk),
    .enable(reset || enable_q || ready || busy),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  // s0 input registers
  logic [287:0] s0_received;
  logic [271:0] s0_expected;
  logic [31:0]  s0_tag;

  always_ff @(posedge lane_clk) begin
    if (reset)
      s0_valid <= 1'b0;
    else
      s0_valid <= rd_valid && ready;
  end

  always_ff @(posedge lane_clk) begin
    s0_received <= rd_data;
    s0_expected <= exp_data;
    s0_tag <= rd_tag;
  end

  // s1 compare and link parity
  logic [287:0] error;
  logic [287:0] s1_error;
  logic [31:0]  s1_tag;

  fce_compare u_compare (
    .received(s0_received),
    .expected(s0_expected),
    .error(error)
  );

  always_ff @(posedge lane_clk) begin
    if (reset)
      s1_valid <= 1'b0;
    else
      s1_valid <= s0_valid;
  end

  always_ff @(posedge lane_clk) begin
    s1_error <= error;
    s1_tag <= s0_tag;
  end

  // s2 syndromes, weights and first failing bit
  logic [135:0] codeword0;
  logic [135:0] codeword1;
  logic [7:0]   syndrome0;
  logic [7:0]   syndrome1;
  logic         zero0;
  logic         one0;
  logic         zero1;
  logic         one1;
  logic         failed;
  logic [8:0]   first;

  assign codeword0 = {s1_error[263:256], s1_error[127:0]};
  assign codeword1 = {s1_error[271:264], s1_error[255:128]};

  fce_syndrome u_syndrome0 (
    .codeword(codeword0),
    .matrix(matrix),
    .syndrome(syndrome0)
  );

  fce_syndrome u_syndrome1 (
    .codeword(codeword1),
    .matrix(matrix),
    .syndrome(syndrome1)
  );

  fce_weight #(.WIDTH(136), .LEVELS(8)) u_weight0 (
    .bits(codeword0),
    .zero(zero0),
    .one(one0)
  );

  fce_weight #(.WIDTH(136), .LEVELS(8)) u_weight1 (
    .bits(codeword1),
    .zero(zero1),
    .one(one1)
  );

  fce_first_bit #(.WIDTH(288), .LEVELS(9)) u_first (
    .bits(s1_error),
    .found(failed),
    .index(first)
  );

  logic [7:0]  s2_syndrome0;
  logic [7:0]  s2_syndrome1;
  logic        s2_zero0;
  logic        s2_one0;
  logic        s2_zero1;
  logic        s2_one1;
  logic        s2_link;
  logic        s2_fail;
  logic [8:0]  s2_first;
  logic [31:0] s2_tag;

  always_ff @(posedge lane_clk) begin
    if (reset)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge lane_clk) begin
    s2_syndrome0 <= syndrome0;
    s2_syndrome1 <= syndrome1;
    s2_zero0 <= zero0;
    s2_one0 <= one0;
    s2_zero1 <= zero1;
    s2_one1 <= one1;
    s2_link <= |s1_error[287:272];
    s2_fail <= failed;
    s2_first <= first;
    s2_tag <= s1_tag;
  end

  // s3 classify
  logic [2:0]  class0;
  logic [2:0]  class1;
  logic [7:0]  s3_syndrome0;
  logic [7:0]  s3_syndrome1;
  logic [8:0]  s3_first;
  logic [31:0] s3_tag;

  fce_classify u_classify0 (
    .zero(s2_zero0),
    .one(s2_one0),
    .syndrome(s2_syndrome0),
    .column_map(column_map),
    .class_code(class0)
  );

  fce_classify u_classify1 (
    .zero(s2_zero1),
    .one(s2_one1),
    .syndrome(s2_syndrome1),
    .column_map(column_map),
    .class_code(class1)
  );

  always_ff @(posedge lane_clk) begin
    if (reset)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always_ff @(posedge lane_clk) begin
    s3_class0 <= class0;
    s3_class1 <= class1;
    s3_link <= s2_link;
    s3_fail <= s2_fail;
    s3_syndrome0 <= s2_syndrome0;
    s3_syndrome1 <= s2_syndrome1;
    s3_first <= s2_first;
    s3_tag <= s2_tag;
  end

  assign s3_entry = s3_tag[5:0];

  logic [63:0] record;

  assign record = {s3_first, s3_syndrome1, s3_syndrome0, s3_link, s3_class1, s3_class0, s3_tag};

  // The wide record takes one more stage on the log path, in which the failing
  // bit counts finish. Counters and stop still take the burst from s3.
  if (LOG_BITS == 128) begin : g_wide
    logic [15:0]  s2_link_bits;
    logic [15:0]  s3_link_bits;
    logic [7:0]   count0;
    logic [7:0]   count1;
    logic         s4_valid;
    logic [95:0]  s4_record;

    // link bits
    always_ff @(posedge lane_clk) begin
      s2_link_bits <= s1_error[287:272];
      s3_link_bits <= s2_link_bits;
    end

    // failing bits, registered in s2 and s3, added up into s4
    fce_population #(.WIDTH(136), .FIRST_CUT(4), .SECOND_CUT(8)) u_population0 (
      .clk(lane_clk),
      .bits(codeword0),
      .count(count0)
    );

    fce_population #(.WIDTH(136), .FIRST_CUT(4), .SECOND_CUT(8)) u_population1 (
      .clk(lane_clk),
      .bits(codeword1),
      .count(count1)
    );

    // s4 log stage, failing bursts only
    always_ff @(posedge lane_clk) begin
      if (reset)
        s4_valid <= 1'b0;
      else
        s4_valid <= s3_valid && s3_fail;
    end

    always_ff @(posedge lane_clk) begin
      s4_record <= {s3_link_bits, count1, count0, record};
    end

    assign busy = s0_valid || s1_valid || s2_valid || s3_valid || s4_valid;
    assign log_valid = s4_valid;
    assign log_record = s4_record;
  end else begin : g_base
    assign busy = s0_valid || s1_valid || s2_valid || s3_valid;
    assign log_valid = s3_valid && s3_fail;
    assign log_record = record;
  end

endmodule
