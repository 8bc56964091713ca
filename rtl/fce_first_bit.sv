module fce_first_bit #(
  parameter int WIDTH = 288,
  parameter int LEVELS = 9
) (
  input  logic [WIDTH-1:0]  bits,
  output logic              found,
  output logic [LEVELS-1:0] index
);

  localparam int LEAVES = 1 << LEVELS;

  // pairwise tree, the lower half wins
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int NODES = LEAVES >> level;
    logic [NODES-1:0] any;
    logic [LEVELS-1:0] position [NODES];

    if (level == 0) begin : g_leaf
      for (genvar n = 0; n < NODES; n++) begin : g_bit
        if (n < WIDTH) begin : g_used
          assign any[n] = bits[n];
        end else begin : g_pad
          assign any[n] = 1'b0;
        end
        assign position[n] = '0;
      end
    end else begin : g_node
      for (genvar n = 0; n < NODES; n++) begin : g_pair
        logic [LEVELS-1:0] upper;
        assign upper = g_level[level-1].position[2*n+1] | LEVELS'(1 << (level - 1));
        assign any[n] = g_level[level-1].any[2*n] | g_level[level-1].any[2*n+1];
        assign position[n] = g_level[level-1].any[2*n] ? g_level[level-1].position[2*n] : upper;
      end
    end
  end

  assign found = g_level[LEVELS].any[0];
  assign index = g_level[LEVELS].position[0];

endmodule
