module fce_saturating_add (
  input  logic [15:0] count,
  input  logic [1:0]  step,
  output logic [15:0] result
);

  // The carry into bit i is the carry into bit 1 and the AND of the bits
  // between, written out so that the add stays a shallow tree.
  logic        carry;
  logic [15:0] sum;
  logic        saturate;

  assign carry = step[1] || (step[0] && count[0]);
  assign sum[0] = count[0] ^ step[0];
  assign sum[1] = count[1] ^ carry;

  for (genvar i = 2; i < 16; i++) begin : g_bit
    assign sum[i] = count[i] ^ (carry && &count[i-1:1]);
  end

  assign saturate = carry && &count[15:1];
  assign result = saturate ? 16'hffff : sum;

endmodule
