module fce_counters (
  input  logic        clk,
  input  logic        reset,

  input  logic        burst_valid,
  input  logic [2:0]  class0,
  input  logic [2:0]  class1,
  input  logic [5:0]  entry,

  input  logic        clear_start,
  output logic        clearing,
  output logic        busy,

  input  logic        probe_start,
  input  logic [5:0]  probe_entry,
  input  logic [1:0]  probe_counter,
  output logic        probe_done,
  output logic [31:0] probe_value
);

  // update request
  logic [7:0] increment;

  for (genvar c = 0; c < 4; c++) begin : g_increment
    assign increment[2*c +: 2] = {1'b0, class0 == 3'(c + 1)} + {1'b0, class1 == 3'(c + 1)};
  end

  logic       request_valid;
  logic [5:0] request_entry;
  logic [7:0] request_increment;

  always_ff @(posedge clk) begin
    if (reset)
      request_valid <= 1'b0;
    else
      request_valid <= burst_valid && (class0 != 3'd0 || class1 != 3'd0);
  end

  always_ff @(posedge clk) begin
    request_entry <= entry;
    request_increment <= increment;
  end

  // register read, in a cycle without an update
  logic       probe_pending;
  logic [5:0] probe_age;
  logic [5:0] probe_entry_q;
  logic [1:0] probe_counter_q;
  logic       probe_issue;

  assign probe_issue = probe_pending && !request_valid;

  // read port
  logic        read_enable;
  logic [5:0]  read_address;
  logic [63:0] read_data;

  assign read_enable = request_valid || probe_issue;
  assign read_address = request_valid ? request_entry : probe_entry_q;

  // same-entry compares, one cycle ahead of the add
  logic        update_valid;
  logic [5:0]  update_entry;
  logic [7:0]  update_increment;
  logic        update_probe;
  logic        hit_write;
  logic        hit_retire;
  logic        write_valid;
  logic [5:0]  write_entry;
  logic [63:0] write_data;
  logic [63:0] retire_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
      update_probe <= 1'b0;
    end else begin
      update_valid <= request_valid;
      update_probe <= probe_issue && !probe_start;
    end
  end

  always_ff @(posedge clk) begin
    update_entry <= read_address;
    update_increment <= request_increment;
    hit_write <= update_valid && update_entry == read_address;
    hit_retire <= write_valid && write_entry == read_address;
  end

  // forward the newer of two writes in flight
  logic [63:0] base;
  logic [63:0] updated;

  assign base = hit_write ? write_data : (hit_retire ? retire_data : read_data);

  for (genvar c = 0; c < 4; c++) begin : g_add
    fce_saturating_add u_add (
      .count(base[16*c +: 16]),
      .step(update_increment[2*c +: 2]),
      .result(updated[16*c +: 16])
    );
  end

  always_ff @(posedge clk) begin
    if (reset)
      write_valid <= 1'b0;
    else
      write_valid <= update_valid;
  end

  always_ff @(posedge clk) begin
    write_entry <= update_entry;
    write_data <= updated;
    retire_data <= write_data;
  end

  assign busy = request_valid || update_valid || write_valid;

  // entry clear walk
  logic [5:0] clear_entry;

  always_ff @(posedge clk) begin
    if (reset || clear_start) begin
      clearing <= 1'b1;
      clear_entry <= 6'd0;
    end else if (clearing) begin
      clear_entry <= clear_entry + 6'd1;
      if (clear_entry == 6'd63)
        clearing <= 1'b0;
    end
  end

  fce_counter_ram u_ram (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .write_enable(write_valid || clearing),
    .write_address(clearing ? clear_entry : write_entry),
    .write_data(clearing ? 64'd0 : write_data)
  );

  // register read result or retry
  always_ff @(posedge clk) begin
    if (reset) begin
      probe_pending <= 1'b0;
      probe_done <= 1'b0;
    end else begin
      probe_done <= 1'b0;
      if (probe_start) begin
        probe_pending <= 1'b1;
      end else if (probe_issue) begin
        probe_pending <= 1'b0;
      end else if (probe_pending && probe_age == 6'd63) begin
        probe_pending <= 1'b0;
        probe_done <= 1'b1;
      end
      if (update_probe && !probe_start)
        probe_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_start) begin
      probe_age <= 6'd0;
      probe_entry_q <= probe_entry;
      probe_counter_q <= probe_counter;
    end else begin
      probe_age <= probe_age + 6'd1;
    end
    if (update_probe)
      probe_value <= {16'd0, base[16*probe_counter_q +: 16]};
    else
      probe_value <= 32'h8000_0000;
  end

endmodule
