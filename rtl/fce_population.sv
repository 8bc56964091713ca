module fce_population #(
  parameter int WIDTH = 136,
  parameter int FIRST_CUT = 4,
  parameter int SECOND_CUT = 8
) (
  input  logic                       clk,
  input  logic [WIDTH-1:0]           bits,
  output logic [$clog2(WIDTH+1)-1:0] count
);

  localparam int COLUMNS = $clog2(WIDTH + 1);

  typedef logic [COLUMNS-1:0][15:0] heights_t;

  // Every level puts a full adder on each three bits of a column and passes
  // the rest, until no column holds more than two bits. The top column never
  // gets an adder, since the column weights add up to WIDTH.
  function automatic heights_t heights(int level);
    heights_t height;
    heights_t next;
    height = '0;
    height[0] = 16'(WIDTH);
    for (int l = 0; l < level; l++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        next[c] = height[c] - 16'd2 * (height[c] / 16'd3);
        if (c > 0)
          next[c] = next[c] + height[c-1] / 16'd3;
      end
      height = next;
    end
    return height;
  endfunction

  function automatic int offset(int level, int column);
    heights_t height;
    int sum;
    height = heights(level);
    sum = 0;
    for (int c = 0; c < column; c++)
      sum = sum + int'(height[c]);
    return sum;
  endfunction

  function automatic int levels();
    heights_t height;
    int level;
    int tallest;
    level = 0;
    tallest = WIDTH;
    while (tallest > 2) begin
      level = level + 1;
      height = heights(level);
      tallest = 0;
      for (int c = 0; c < COLUMNS; c++)
        if (int'(height[c]) > tallest)
          tallest = int'(height[c]);
    end
    return level;
  endfunction

  localparam int LEVELS = levels();

  // carry-save levels, registered at the two cuts
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam heights_t HEIGHT = heights(level);
    localparam int TOTAL = offset(level, COLUMNS);

    logic [TOTAL-1:0] partial;

    if (level == 0) begin : g_input
      assign partial = bits;
    end else if (level == FIRST_CUT || level == SECOND_CUT) begin : g_register
      always_ff @(posedge clk) begin
        partial <= g_level[level-1].g_reduce.reduced;
      end
    end else begin : g_wire
      assign partial = g_level[level-1].g_reduce.reduced;
    end

    if (level < LEVELS) begin : g_reduce
      localparam int NEXT_TOTAL = offset(level + 1, COLUMNS);

      logic [NEXT_TOTAL-1:0] reduced;

      // a column's next bits: sums, bits passed on, then carries from below
      for (genvar c = 0; c < COLUMNS; c++) begin : g_column
        localparam int HEIGHT_C = int'(HEIGHT[c]);
        localparam int ADDERS = HEIGHT_C / 3;
        localparam int PASSED = HEIGHT_C - 3 * ADDERS;
        localparam int FROM = offset(level, c);
        localparam int TO = offset(level + 1, c);

        for (genvar k = 0; k < ADDERS; k++) begin : g_adder
          localparam int ABOVE = int'(HEIGHT[c+1]);
          localparam int CARRY = offset(level + 1, c + 1) + ABOVE - 2 * (ABOVE / 3) + k;

          logic x;
          logic y;
          logic z;

          assign x = partial[FROM + 3*k];
          assign y = partial[FROM + 3*k + 1];
          assign z = partial[FROM + 3*k + 2];
          assign reduced[TO + k] = x ^ y ^ z;
          assign reduced[CARRY] = (x & y) | (x & z) | (y & z);
        end

        if (PASSED > 0) begin : g_pass
          assign reduced[TO + ADDERS +: PASSED] = partial[FROM + 3*ADDERS +: PASSED];
        end
      end
    end
  end

  // two rows left, one adder
  localparam heights_t LAST = heights(LEVELS);

  logic [COLUMNS-1:0] first_row;
  logic [COLUMNS-1:0] second_row;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_row
    localparam int FROM = offset(LEVELS, c);

    if (LAST[c] >= 16'd1) begin : g_first
      assign first_row[c] = g_level[LEVELS].partial[FROM];
    end else begin : g_first_empty
      assign first_row[c] = 1'b0;
    end

    if (LAST[c] == 16'd2) begin : g_second
      assign second_row[c] = g_level[LEVELS].partial[FROM + 1];
    end else begin : g_second_empty
      assign second_row[c] = 1'b0;
    end
  end

  assign count = first_row + second_row;

endmodule
