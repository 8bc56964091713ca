module fce_log #(
  parameter int LOG_BITS = 64,
  parameter int WORD_BITS = $clog2(LOG_BITS / 32)
) (
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 burst_valid,
  input  logic [LOG_BITS-1:0]  record,

  input  logic                 empty_start,
  input  logic                 pop,
  input  logic [7:0]           pop_slot,
  input  logic                 read_start,
  input  logic [WORD_BITS-1:0] read_word,
  output logic                 read_done,
  output logic [31:0]          read_value,

  output logic [8:0]           count,
  output logic [7:0]           head,
  output logic [15:0]          dropped
);

  logic [7:0] tail;
  logic       full;
  logic       push;
  logic       drop;
  logic       remove;

  assign full = count[8];
  assign push = burst_valid && !full;
  assign drop = burst_valid && full;
  assign remove = pop && count != 9'd0 && pop_slot == head;

  // fill and pointers
  always_ff @(posedge clk) begin
    if (reset || empty_start) begin
      head <= 8'd0;
      tail <= 8'd0;
      count <= 9'd0;
      dropped <= 16'd0;
    end else begin
      if (push)
        tail <= tail + 8'd1;
      if (remove)
        head <= head + 8'd1;
      if (push && !remove)
        count <= count + 9'd1;
      else if (remove && !push)
        count <= count - 9'd1;
      if (drop && dropped != 16'hffff)
        dropped <= dropped + 16'd1;
    end
  end

  // memory port, a record write wins over a read
  logic                read_pending;
  logic                read_issue;
  logic                read_launched;
  logic                read_returned;
  logic                ram_enable;
  logic                ram_write;
  logic [7:0]          ram_address;
  logic [LOG_BITS-1:0] ram_write_data;
  logic [LOG_BITS-1:0] ram_read_data;

  assign read_issue = read_pending && !push;

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= push || read_issue;
      ram_write <= push;
    end
  end

  always_ff @(posedge clk) begin
    ram_address <= push ? tail : head;
    ram_write_data <= record;
  end

  fce_log_ram #(.WIDTH(LOG_BITS)) u_ram (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data(ram_write_data),
    .read_data(ram_read_data)
  );

  // record read
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_launched <= 1'b0;
      read_returned <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_launched <= read_issue && !read_start;
      read_returned <= read_launched && !read_start;
      read_done <= (read_returned && !read_start) || (read_start && count == 9'd0);
      if (read_start)
        read_pending <= count != 9'd0;
      else if (read_issue)
        read_pending <= 1'b0;
    end
  end

  // word select, the upper half only in 128-bit records
  logic        read_high_q;
  logic [63:0] read_half;

  always_ff @(posedge clk) begin
    if (read_start)
      read_high_q <= read_word[0];
  end

  if (LOG_BITS == 128) begin : g_wide
    logic read_upper_q;

    always_ff @(posedge clk) begin
      if (read_start)
        read_upper_q <= read_word[1];
    end

    assign read_half = read_upper_q ? ram_read_data[127:64] : ram_read_data[63:0];
  end else begin : g_base
    assign read_half = ram_read_data;
  end

  always_ff @(posedge clk) begin
    if (read_returned)
      read_value <= read_high_q ? read_half[63:32] : read_half[31:0];
    else
      read_value <= 32'd0;
  end

endmodule
