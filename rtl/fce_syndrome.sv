module fce_syndrome (
  input  logic [135:0]  codeword,
  input  logic [1087:0] matrix,
  output logic [7:0]    syndrome
);

  for (genvar i = 0; i < 8; i++) begin : g_row
    logic [135:0] term;

    for (genvar j = 0; j < 136; j++) begin : g_column
      assign term[j] = matrix[8 * j + i] & codeword[j];
    end

    assign syndrome[i] = ^term;
  end

endmodule
