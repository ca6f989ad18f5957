// ======================================================================
// scan_shift_top_tb.sv     Scan shift flush of the whole top
// ======================================================================

`timescale 1ns/1ps

module scan_shift_top_tb;

  parameter int  CHAINS = 16;
  parameter int  MARGIN = 64;
  parameter real PERIOD = 10.0;

  logic              clk_core;
  logic              clk_noc;
  logic              rst_noc_n;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Shift mode, with both resets held inactive. Functional inputs are
  // left open, because scan_en selects SI at every flop and opens every
  // gate.
  skopelos_ccu dut (
    .clk_core   (clk_core),
    .clk_noc    (clk_noc),
    .rst_core_n (1'b1),
    .rst_noc_n  (rst_noc_n),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Both clocks from the tester, in phase
  initial begin
    clk_core = 1'b0;
    clk_noc  = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk_core = ~clk_core;
      clk_noc  = ~clk_noc;
    end
  end

  // Shift timing takes rst_noc_n as constant 1, so the tester must hold
  // it there. +drop_reset_noc pulls it low for one edge to show the stop.
  initial begin
    rst_noc_n = 1'b1;
    if ($test$plusargs("drop_reset_noc")) begin
      repeat (8) @(negedge clk_noc);
      rst_noc_n = 1'b0;
      @(negedge clk_noc);
      rst_noc_n = 1'b1;
    end
  end

  always @(posedge clk_core or posedge clk_noc) begin
    if (rst_noc_n !== 1'b1)
      $fatal(1, "SCAN FAIL: rst_noc_n is %b at a clock edge during shift, at %0t ps", rst_noc_n, $time);
  end

  // Chain table: chain, length, parity
  int length [CHAINS];
  bit invert [CHAINS];
  int longest;

  task automatic read_table();
    string path;
    int    file;
    int    chain;
    int    count;
    int    parity;
    int    rows;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "SCAN FAIL: no +chains= table given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SCAN FAIL: cannot open %s", path);

    rows = 0;
    longest = 0;
    while ($fscanf(file, "%d %d %d\n", chain, count, parity) == 3) begin
      if (chain != rows || count <= 0 || parity > 1)
        $fatal(1, "SCAN FAIL: %s row %0d reads %0d %0d %0d", path, rows, chain, count, parity);
      length[chain] = count;
      invert[chain] = parity[0];
      if (count > longest)
        longest = count;
      rows++;
    end
    if (rows != CHAINS || !$feof(file))
      $fatal(1, "SCAN FAIL: %s holds %0d readable rows of %0d", path, rows, CHAINS);
    $fclose(file);
  endtask

  // Stream: a marker of five ones, then a pattern of each chain's own,
  // so that a short or a swap between two chains shows.
  function automatic bit stream(int chain, int cycle);
    logic [31:0] hash;
    if (cycle < 5)
      return 1'b1;
    hash = (cycle * CHAINS + chain) * 32'h9e37_79b1;
    return hash[31] ^ hash[17];
  endfunction

  int errors [CHAINS];
  int first  [CHAINS];

  // Sample scan_out and drive scan_in on the falling edge
  initial begin
    bit expected;
    int cycles;
    int failed;

    read_table();
    cycles = 2 * longest + MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      first[chain]  = -1;
    end
    scan_in = '0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = stream(chain, cycle - length[chain]) ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (first[chain] < 0)
              first[chain] = cycle;
          end
        end
        scan_in[chain] = stream(chain, cycle);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0) begin
        $display("SCAN FAIL chain %0d length %0d: %0d of %0d cycles wrong, first at cycle %0d",
                 chain, length[chain], errors[chain], cycles - length[chain], first[chain]);
        failed++;
      end else begin
        $display("SCAN PASS chain %0d length %0d: %0d cycles checked, inverted %0d",
                 chain, length[chain], cycles - length[chain], invert[chain]);
      end
    end
    if (failed != 0)
      $fatal(1, "SCAN FAIL");
    $finish;
  end

endmodule
