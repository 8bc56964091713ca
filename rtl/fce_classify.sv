module fce_classify (
  input  logic         zero,
  input  logic         one,
  input  logic [7:0]   syndrome,
  input  logic [255:0] column_map,
  output logic [2:0]   class_code
);

  logic is_column;

  assign is_column = column_map[syndrome];

  always_comb begin
    if (zero)
      class_code = 3'd0;
    else if (syndrome == 8'd0)
      class_code = 3'd4;
    else if (is_column && one)
      class_code = 3'd1;
    else if (is_column)
      class_code = 3'd3;
    else
      class_code = 3'd2;
  end

endmodule
