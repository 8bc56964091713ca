module fce_matrix (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          store,
  input  logic [5:0]    store_word,
  input  logic [31:0]   store_data,
  input  logic [5:0]    read_word,
  output logic [31:0]   read_data,
  output logic [1087:0] matrix,
  output logic [255:0]  column_map,
  output logic          walking,
  output logic          built
);

  logic        store_q;
  logic [5:0]  store_word_q;
  logic [31:0] store_data_q;
  logic [5:0]  read_word_q;

  // broadcast bus, registered at the lane
  always_ff @(posedge clk) begin
    if (reset)
      store_q <= 1'b0;
    else
      store_q <= store;
  end

  always_ff @(posedge clk) begin
    store_word_q <= store_word;
    store_data_q <= store_data;
    read_word_q <= read_word;
  end

  // matrix copy, one clock gate per word
  logic [31:0] word_table [64];

  for (genvar k = 0; k < 34; k++) begin : g_word
    logic        word_clk;
    logic [31:0] word;

    fce_clock_gate u_gate (
      .clk(clk),
      .enable(store_q && store_word_q == 6'(k)),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= store_data_q;
    end

    assign matrix[32 * k +: 32] = word;
    assign word_table[k] = word;
  end

  // unused read addresses return 0
  for (genvar k = 34; k < 64; k++) begin : g_unused
    assign word_table[k] = 32'd0;
  end

  always_ff @(posedge clk) begin
    read_data <= word_table[read_word_q];
  end

  // column map walk
  logic       walk_active;
  logic [7:0] column;
  logic       set_valid;
  logic [7:0] set_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_active <= 1'b0;
      column <= 8'd0;
      set_valid <= 1'b0;
      built <= 1'b0;
    end else begin
      set_valid <= walk_active;
      if (store_q) begin
        walk_active <= 1'b1;
        column <= 8'd0;
        built <= 1'b0;
      end else if (walk_active) begin
        if (column == 8'd135)
          walk_active <= 1'b0;
        else
          column <= column + 8'd1;
      end else if (set_valid) begin
        built <= 1'b1;
      end
    end
  end

  logic [7:0] column_table [256];

  for (genvar j = 0; j < 256; j++) begin : g_column
    if (j < 136) begin : g_used
      assign column_table[j] = matrix[8 * j +: 8];
    end else begin : g_unused
      assign column_table[j] = 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    set_value <= column_table[column];
  end

  logic map_clk;

  fce_clock_gate u_map_gate (
    .clk(clk),
    .enable(reset || store_q || set_valid),
    .test_enable(scan_en),
    .gated_clk(map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (reset || store_q)
      column_map <= '0;
    else if (set_valid)
      column_map[set_value] <= 1'b1;
  end

  assign walking = store_q || walk_active || set_valid;

endmodule
