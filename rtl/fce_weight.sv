module fce_weight #(
  parameter int WIDTH = 136,
  parameter int LEVELS = 8
) (
  input  logic [WIDTH-1:0] bits,
  output logic             zero,
  output logic             one
);

  localparam int LEAVES = 1 << LEVELS;

  // pairwise tree of (any set, more than one set)
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int NODES = LEAVES >> level;
    logic [NODES-1:0] any;
    logic [NODES-1:0] many;

    if (level == 0) begin : g_leaf
      for (genvar n = 0; n < NODES; n++) begin : g_bit
        if (n < WIDTH) begin : g_used
          assign any[n] = bits[n];
        end else begin : g_pad
          assign any[n] = 1'b0;
        end
        assign many[n] = 1'b0;
      end
    end else begin : g_node
      for (genvar n = 0; n < NODES; n++) begin : g_pair
        assign any[n] = g_level[level-1].any[2*n] | g_level[level-1].any[2*n+1];
        assign many[n] = g_level[level-1].many[2*n] | g_level[level-1].many[2*n+1] | (g_level[level-1].any[2*n] & g_level[level-1].any[2*n+1]);
      end
    end
  end

  assign zero = ~g_level[LEVELS].any[0];
  assign one = g_level[LEVELS].any[0] & ~g_level[LEVELS].many[0];

endmodule
