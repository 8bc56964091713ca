module fce_compare (
  input  logic [287:0] received,
  input  logic [271:0] expected,
  output logic [287:0] error
);

  assign error[271:0] = received[271:0] ^ expected;

  // link parity against the received word only
  for (genvar k = 0; k < 16; k++) begin : g_parity
    assign error[272 + k] = received[272 + k] ^ (^received[16 * k +: 16]) ^ received[256 + k];
  end

endmodule
