`timescale 1ns / 1ps

module fce_scan_tb;
  localparam int L = 4;
  localparam int CHAINS = 16;
  localparam int MARGIN = 128;
  localparam int REPORT_LIMIT = 4;
  localparam realtime PERIOD = 10.0;

  // ports
  logic shift_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic [L-1:0] rd_valid = '0;
  logic [288*L-1:0] rd_data = '0;
  logic [32*L-1:0] rd_tag = '0;
  logic [288*L-1:0] exp_data = '0;
  logic [L-1:0] fail_valid;
  logic [6*L-1:0] fail_class;
  logic [L-1:0] fail_link;
  logic fail_stop;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Both clock ports take the one shift clock net, so that the lockup latch
  // sees the two domains on exactly the same edge.
`ifdef FCE_WIDE
  fce_wide_top dut (
`else
  fce_top dut (
`endif
    .clk(shift_clk),
    .rst_n(rst_n),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_tag(rd_tag),
    .exp_data(exp_data),
    .fail_valid(fail_valid),
    .fail_class(fail_class),
    .fail_link(fail_link),
    .fail_stop(fail_stop),
    .reg_clk(shift_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) shift_clk = ~shift_clk;

  int length[CHAINS];
  int listed[CHAINS];
  bit pattern[CHAINS][];
  int compared[CHAINS];
  int mismatches[CHAINS];

  // chain lengths from the stitching report
  task automatic read_chains(string path);
    int file;
    string line;
    string name;
    int chain;
    int index;
    int flops;
    int current = -1;

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan: cannot open %s", path);
    for (chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      listed[chain] = 0;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d scan_in[%d] scan_out[%d] flops %d", chain, index, index, flops) == 4) begin
        if (chain < 0 || chain >= CHAINS)
          $fatal(1, "scan: chain %0d is out of range", chain);
        length[chain] = flops;
        current = chain;
      end else if ($sscanf(line, "%s", name) == 1 && current >= 0) begin
        // the lockup latch passes its input within the cycle, so it adds no stage
        if (name != "scan_lockup")
          listed[current]++;
      end
    end
    $fclose(file);
    for (chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1)
        $fatal(1, "scan: %s has no chain %0d", path, chain);
      if (listed[chain] != length[chain])
        $fatal(1, "scan: chain %0d lists %0d flops but counts %0d", chain, listed[chain], length[chain]);
    end
  endtask

  initial begin
    string chains_path;
    int longest;
    int cycles;
    int expected_index;
    int total_compared;
    int total_mismatches;
    int total_flops;
    logic expected;

    if (!$value$plusargs("chains=%s", chains_path))
      $fatal(1, "scan: give +chains=FILE");
    read_chains(chains_path);
    longest = 0;
    total_flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total_flops += length[chain];
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + MARGIN;

    // random bits for every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      for (int bit_index = 0; bit_index < cycles; bit_index++)
        pattern[chain][bit_index] = $urandom_range(1, 0);
    end

    // Bit k enters at edge k + 1 and reaches scan_out through L stages, each
    // of which inverts, so edge e shows bit e - L inverted L times.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      @(posedge shift_clk);
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        expected_index = cycle + 1 - length[chain];
        if (expected_index < 0)
          continue;
        expected = pattern[chain][expected_index] ^ length[chain][0];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORT_LIMIT)
            $error("scan: chain %0d, edge %0d: scan_out %b, expected %b", chain, cycle + 1, scan_out[chain], expected);
        end
      end
    end

    // summary
    total_compared = 0;
    total_mismatches = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %0d bits compared, %0d mismatches", chain, length[chain], compared[chain],
               mismatches[chain]);
      total_compared += compared[chain];
      total_mismatches += mismatches[chain];
    end
    $display("scan: %0d chains, %0d flops, %0d shift cycles, %0d bits compared, %0d mismatches", CHAINS, total_flops,
             cycles, total_compared, total_mismatches);
    if (total_mismatches == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
