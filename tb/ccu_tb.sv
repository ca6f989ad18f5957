// ======================================================================
// ccu_tb.sv                Self-checking testbench of skopelos_ccu
// ======================================================================

module ccu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ccu_tb_pkg::*;

  // ====================================================================
  // Ports of the design
  // ====================================================================

  logic         clk_core;
  logic         clk_noc;
  logic         rst_core_n;
  logic         rst_noc_n;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic         core0_req_valid;
  logic         core0_req_ready;
  logic [1:0]   core0_req_op;
  logic [3:0]   core0_req_id;
  logic [35:0]  core0_req_addr;
  logic [3:0]   core0_req_wen;
  logic [127:0] core0_req_wdata;
  logic         core0_rsp_valid;
  logic [3:0]   core0_rsp_id;
  logic [127:0] core0_rsp_data;

  logic         core1_req_valid;
  logic         core1_req_ready;
  logic [1:0]   core1_req_op;
  logic [3:0]   core1_req_id;
  logic [35:0]  core1_req_addr;
  logic [3:0]   core1_req_wen;
  logic [127:0] core1_req_wdata;
  logic         core1_rsp_valid;
  logic [3:0]   core1_rsp_id;
  logic [127:0] core1_rsp_data;

  logic         core2_req_valid;
  logic         core2_req_ready;
  logic [1:0]   core2_req_op;
  logic [3:0]   core2_req_id;
  logic [35:0]  core2_req_addr;
  logic [3:0]   core2_req_wen;
  logic [127:0] core2_req_wdata;
  logic         core2_rsp_valid;
  logic [3:0]   core2_rsp_id;
  logic [127:0] core2_rsp_data;

  logic         core3_req_valid;
  logic         core3_req_ready;
  logic [1:0]   core3_req_op;
  logic [3:0]   core3_req_id;
  logic [35:0]  core3_req_addr;
  logic [3:0]   core3_req_wen;
  logic [127:0] core3_req_wdata;
  logic         core3_rsp_valid;
  logic [3:0]   core3_rsp_id;
  logic [127:0] core3_rsp_data;

  logic         noc_tx_valid;
  logic [1:0]   noc_tx_kind;
  logic [5:0]   noc_tx_id;
  logic [30:0]  noc_tx_addr;
  logic [7:0]   noc_tx_mask;
  logic [255:0] noc_tx_data;
  logic         noc_tx_credit;
  logic         noc_rx_valid;
  logic [1:0]   noc_rx_kind;
  logic [5:0]   noc_rx_id;
  logic [30:0]  noc_rx_addr;
  logic [255:0] noc_rx_data;
  logic         noc_rx_credit;

  skopelos_ccu dut (.*);

  // ====================================================================
  // Reference model, on the same inputs
  // ====================================================================

  logic         ref_req_ready [4];
  logic         ref_rsp_valid [4];
  logic [3:0]   ref_rsp_id    [4];
  logic [127:0] ref_rsp_data  [4];
  logic         ref_tx_valid;
  logic [1:0]   ref_tx_kind;
  logic [5:0]   ref_tx_id;
  logic [30:0]  ref_tx_addr;
  logic [7:0]   ref_tx_mask;
  logic [255:0] ref_tx_data;
  logic         ref_rx_credit;
  logic [15:0]  ref_scan_out;

  ccu_ref u_ref (
    .core0_req_valid (core0_req_valid),
    .core0_req_ready (ref_req_ready[0]),
    .core0_req_op    (core0_req_op),
    .core0_req_id    (core0_req_id),
    .core0_req_addr  (core0_req_addr),
    .core0_req_wen   (core0_req_wen),
    .core0_req_wdata (core0_req_wdata),
    .core0_rsp_valid (ref_rsp_valid[0]),
    .core0_rsp_id    (ref_rsp_id[0]),
    .core0_rsp_data  (ref_rsp_data[0]),
    .core1_req_valid (core1_req_valid),
    .core1_req_ready (ref_req_ready[1]),
    .core1_req_op    (core1_req_op),
    .core1_req_id    (core1_req_id),
    .core1_req_addr  (core1_req_addr),
    .core1_req_wen   (core1_req_wen),
    .core1_req_wdata (core1_req_wdata),
    .core1_rsp_valid (ref_rsp_valid[1]),
    .core1_rsp_id    (ref_rsp_id[1]),
    .core1_rsp_data  (ref_rsp_data[1]),
    .core2_req_valid (core2_req_valid),
    .core2_req_ready (ref_req_ready[2]),
    .core2_req_op    (core2_req_op),
    .core2_req_id    (core2_req_id),
    .core2_req_addr  (core2_req_addr),
    .core2_req_wen   (core2_req_wen),
    .core2_req_wdata (core2_req_wdata),
    .core2_rsp_valid (ref_rsp_valid[2]),
    .core2_rsp_id    (ref_rsp_id[2]),
    .core2_rsp_data  (ref_rsp_data[2]),
    .core3_req_valid (core3_req_valid),
    .core3_req_ready (ref_req_ready[3]),
    .core3_req_op    (core3_req_op),
    .core3_req_id    (core3_req_id),
    .core3_req_addr  (core3_req_addr),
    .core3_req_wen   (core3_req_wen),
    .core3_req_wdata (core3_req_wdata),
    .core3_rsp_valid (ref_rsp_valid[3]),
    .core3_rsp_id    (ref_rsp_id[3]),
    .core3_rsp_data  (ref_rsp_data[3]),
    .noc_tx_valid    (ref_tx_valid),
    .noc_tx_kind     (ref_tx_kind),
    .noc_tx_id       (ref_tx_id),
    .noc_tx_addr     (ref_tx_addr),
    .noc_tx_mask     (ref_tx_mask),
    .noc_tx_data     (ref_tx_data),
    .noc_tx_credit   (noc_tx_credit),
    .noc_rx_valid    (noc_rx_valid),
    .noc_rx_kind     (noc_rx_kind),
    .noc_rx_id       (noc_rx_id),
    .noc_rx_addr     (noc_rx_addr),
    .noc_rx_data     (noc_rx_data),
    .noc_rx_credit   (ref_rx_credit),
    .clk_core        (clk_core),
    .clk_noc         (clk_noc),
    .rst_core_n      (rst_core_n),
    .rst_noc_n       (rst_noc_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (ref_scan_out)
  );

  // ====================================================================
  // Cores, router and checks
  // ====================================================================

  ccu_tb_core #(.CORE(0)) u_core0 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .rst_noc_n  (rst_noc_n),
    .req_valid  (core0_req_valid),
    .req_ready  (core0_req_ready),
    .req_op     (core0_req_op),
    .req_id     (core0_req_id),
    .req_addr   (core0_req_addr),
    .req_wen    (core0_req_wen),
    .req_wdata  (core0_req_wdata),
    .rsp_valid  (core0_rsp_valid),
    .rsp_id     (core0_rsp_id),
    .rsp_data   (core0_rsp_data)
  );

  ccu_tb_core #(.CORE(1)) u_core1 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .rst_noc_n  (rst_noc_n),
    .req_valid  (core1_req_valid),
    .req_ready  (core1_req_ready),
    .req_op     (core1_req_op),
    .req_id     (core1_req_id),
    .req_addr   (core1_req_addr),
    .req_wen    (core1_req_wen),
    .req_wdata  (core1_req_wdata),
    .rsp_valid  (core1_rsp_valid),
    .rsp_id     (core1_rsp_id),
    .rsp_data   (core1_rsp_data)
  );

  ccu_tb_core #(.CORE(2)) u_core2 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .rst_noc_n  (rst_noc_n),
    .req_valid  (core2_req_valid),
    .req_ready  (core2_req_ready),
    .req_op     (core2_req_op),
    .req_id     (core2_req_id),
    .req_addr   (core2_req_addr),
    .req_wen    (core2_req_wen),
    .req_wdata  (core2_req_wdata),
    .rsp_valid  (core2_rsp_valid),
    .rsp_id     (core2_rsp_id),
    .rsp_data   (core2_rsp_data)
  );

  ccu_tb_core #(.CORE(3)) u_core3 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .rst_noc_n  (rst_noc_n),
    .req_valid  (core3_req_valid),
    .req_ready  (core3_req_ready),
    .req_op     (core3_req_op),
    .req_id     (core3_req_id),
    .req_addr   (core3_req_addr),
    .req_wen    (core3_req_wen),
    .req_wdata  (core3_req_wdata),
    .rsp_valid  (core3_rsp_valid),
    .rsp_id     (core3_rsp_id),
    .rsp_data   (core3_rsp_data)
  );

  ccu_tb_noc u_noc (
    .clk_noc       (clk_noc),
    .rst_core_n    (rst_core_n),
    .rst_noc_n     (rst_noc_n),
    .noc_tx_valid  (noc_tx_valid),
    .noc_tx_kind   (noc_tx_kind),
    .noc_tx_id     (noc_tx_id),
    .noc_tx_addr   (noc_tx_addr),
    .noc_tx_mask   (noc_tx_mask),
    .noc_tx_data   (noc_tx_data),
    .noc_tx_credit (noc_tx_credit),
    .noc_rx_valid  (noc_rx_valid),
    .noc_rx_kind   (noc_rx_kind),
    .noc_rx_id     (noc_rx_id),
    .noc_rx_addr   (noc_rx_addr),
    .noc_rx_data   (noc_rx_data),
    .noc_rx_credit (noc_rx_credit)
  );

  localparam int CORE_OUTPUT_BITS = 4 * (2 + 4 + 128);
  localparam int OUTPUT_BITS      = CORE_OUTPUT_BITS + 1 + 2 + 6 + 31 + 8 + 256 + 1 + 16;

  logic [CORE_OUTPUT_BITS-1:0] core_outputs;
  logic [OUTPUT_BITS-1:0]      all_outputs;

  assign core_outputs = {core0_req_ready, core0_rsp_valid, core0_rsp_id, core0_rsp_data,
                         core1_req_ready, core1_rsp_valid, core1_rsp_id, core1_rsp_data,
                         core2_req_ready, core2_rsp_valid, core2_rsp_id, core2_rsp_data,
                         core3_req_ready, core3_rsp_valid, core3_rsp_id, core3_rsp_data};
  assign all_outputs  = {core_outputs, noc_tx_valid, noc_tx_kind, noc_tx_id, noc_tx_addr,
                         noc_tx_mask, noc_tx_data, noc_rx_credit, scan_out};

  ccu_tb_check #(.OUTPUT_BITS(OUTPUT_BITS)) u_check (
    .clk_core      (clk_core),
    .clk_noc       (clk_noc),
    .rst_core_n    (rst_core_n),
    .rst_noc_n     (rst_noc_n),
    .req_ready     ({core3_req_ready, core2_req_ready, core1_req_ready, core0_req_ready}),
    .rsp_valid     ({core3_rsp_valid, core2_rsp_valid, core1_rsp_valid, core0_rsp_valid}),
    .noc_tx_valid  (noc_tx_valid),
    .noc_tx_kind   (noc_tx_kind),
    .noc_tx_id     (noc_tx_id),
    .noc_tx_addr   (noc_tx_addr),
    .noc_rx_valid  (noc_rx_valid),
    .noc_rx_kind   (noc_rx_kind),
    .noc_rx_id     (noc_rx_id),
    .noc_rx_credit (noc_rx_credit),
    .core_outputs  (core_outputs),
    .all_outputs   (all_outputs)
  );

  // ====================================================================
  // Port traces against the reference model
  // ====================================================================

  // Payload fields are compared only while their valid is 1, because the
  // interface leaves them undefined otherwise. scan_out is left out: it is
  // 0 in the RTL and a chain's last flop once scan is inserted, which the
  // model does not follow.
  localparam int TRACE_REPORTS = 4;

  int trace_mismatches;
  int trace_responses;
  int trace_flits;

  initial begin
    trace_mismatches = 0;
    trace_responses  = 0;
    trace_flits      = 0;
  end

  function automatic void compare_port(string port, logic [255:0] observed, logic [255:0] predicted, longint cycle,
                                       string clock);
    if (observed !== predicted) begin
      trace_mismatches++;
      if (trace_mismatches <= TRACE_REPORTS)
        fail($sformatf("%s differs from the reference model in %s cycle %0d: dut %0h, model %0h", port, clock,
                       cycle, observed, predicted));
    end
  endfunction

  function automatic void compare_core(int core, logic ready, logic valid, logic [3:0] id, logic [127:0] data);
    compare_port($sformatf("core%0d_req_ready", core), 256'(ready), 256'(ref_req_ready[core]), core_cycle, "clk_core");
    compare_port($sformatf("core%0d_rsp_valid", core), 256'(valid), 256'(ref_rsp_valid[core]), core_cycle, "clk_core");
    if (valid && ref_rsp_valid[core]) begin
      trace_responses++;
      compare_port($sformatf("core%0d_rsp_id", core), 256'(id), 256'(ref_rsp_id[core]), core_cycle, "clk_core");
      compare_port($sformatf("core%0d_rsp_data", core), 256'(data), 256'(ref_rsp_data[core]), core_cycle, "clk_core");
    end
  endfunction

  always @(posedge clk_core) begin
    if (started) begin
      compare_core(0, core0_req_ready, core0_rsp_valid, core0_rsp_id, core0_rsp_data);
      compare_core(1, core1_req_ready, core1_rsp_valid, core1_rsp_id, core1_rsp_data);
      compare_core(2, core2_req_ready, core2_rsp_valid, core2_rsp_id, core2_rsp_data);
      compare_core(3, core3_req_ready, core3_rsp_valid, core3_rsp_id, core3_rsp_data);
    end
  end

  always @(posedge clk_noc) begin
    if (started) begin
      compare_port("noc_tx_valid", 256'(noc_tx_valid), 256'(ref_tx_valid), noc_cycle, "clk_noc");
      if (noc_tx_valid && ref_tx_valid) begin
        trace_flits++;
        compare_port("noc_tx_kind", 256'(noc_tx_kind), 256'(ref_tx_kind), noc_cycle, "clk_noc");
        compare_port("noc_tx_id", 256'(noc_tx_id), 256'(ref_tx_id), noc_cycle, "clk_noc");
        compare_port("noc_tx_addr", 256'(noc_tx_addr), 256'(ref_tx_addr), noc_cycle, "clk_noc");
        compare_port("noc_tx_mask", 256'(noc_tx_mask), 256'(ref_tx_mask), noc_cycle, "clk_noc");
        compare_port("noc_tx_data", noc_tx_data, ref_tx_data, noc_cycle, "clk_noc");
      end
      compare_port("noc_rx_credit", 256'(noc_rx_credit), 256'(ref_rx_credit), noc_cycle, "clk_noc");
    end
  end

  // ====================================================================
  // Clocks
  // ====================================================================

  // clk_noc starts at a phase that no multiple of either period reaches,
  // so the two clocks never share an edge
  localparam realtime NOC_PERIOD = 1.0;
  localparam realtime NOC_PHASE  = 0.3137;

  realtime core_half;

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.25;
    core_half = core_period / 2.0;
    forever begin
      #(core_half);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_noc = 1'b0;
    #(NOC_PHASE);
    forever begin
      #(NOC_PERIOD / 2.0);
      clk_noc = ~clk_noc;
    end
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge clk_noc)
    noc_cycle <= noc_cycle + 1;

  // ====================================================================
  // Reset bookkeeping
  // ====================================================================

  // One falling edge after the drivers have dropped their requests
  localparam int DROP_AFTER = 4;

  realtime reset_fell_at;
  realtime reset_rose_at;
  int      reset_edges;

  always @(rst_core_n or rst_noc_n) begin
    if (verbose > 0)
      $display("%0.3f ns rst_core_n %b rst_noc_n %b", $realtime, rst_core_n, rst_noc_n);
    if (!(rst_core_n && rst_noc_n)) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        reset_fell_at = $realtime;
      end
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      reset_rose_at = $realtime;
      while (deferred_address.size() > 0)
        region_write(deferred_address.pop_front(), deferred_value.pop_front(), reset_rose_at);
    end
    noc_in_reset = !rst_noc_n;
  end

  // The cache is lost once the reset has reached every port
  always @(negedge clk_core) begin
    if (core_in_reset || (reset_edges > 0 && reset_edges < DROP_AFTER)) begin
      if (reset_edges <= DROP_AFTER)
        reset_edges++;
      if (reset_edges == DROP_AFTER)
        start_epoch(reset_fell_at);
    end else begin
      reset_edges = 0;
    end
  end

  // ====================================================================
  // Addresses, waits and requests
  // ====================================================================

  int unsigned tag_counter;

  function automatic logic [22:0] fresh_tag();
    tag_counter++;
    return 23'h001000 + 23'(tag_counter);
  endfunction

  function automatic logic [30:0] half_of(logic [35:0] address, int half);
    return {address[35:6], 1'(half)};
  endfunction

  function automatic int fills_of(logic [35:0] address);
    logic [30:0] line;
    line = {address[35:6], 1'b0};
    return fill_requests_of.exists(line) ? fill_requests_of[line] : 0;
  endfunction

  function automatic int writes_to(logic [35:0] address, int half);
    logic [30:0] flit;
    flit = half_of(address, half);
    return writes_of.exists(flit) ? writes_of[flit] : 0;
  endfunction

  // Region entry covering 2**bits consecutive tags from base
  function automatic logic [63:0] tag_region(bit shared, logic [22:0] base, int bits);
    logic [23:0] mask;
    mask = 24'hFFFFFF << (bits + 1);
    return region_value(1'b1, shared, {base, 1'b0} & mask, mask);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic noc_cycles(int count);
    repeat (count) @(posedge clk_noc);
  endtask

  task automatic finish(command item, int limit = 30000);
    int waited;
    waited = 0;
    while (!item.done() && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (!item.done())
      fail($sformatf("request op %0d of %09h not answered in %0d cycles", item.op, item.address, limit));
  endtask

  function automatic bit router_quiet();
    return pending_answers == 0 && tx_flits_held == 0 && router_items == 0;
  endfunction

  task automatic wait_idle(int limit = 40000);
    int waited;
    waited = 0;
    while (!(all_idle() && router_quiet()) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("traffic did not drain in %0d cycles (answers due %0d, router items %0d)",
                     limit, pending_answers, router_items));
    cycles(4);
  endtask

  task automatic wait_ports_ready(int limit = 400);
    int waited;
    waited = 0;
    while (!(core0_req_ready && core1_req_ready && core2_req_ready && core3_req_ready) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("core ports not ready %0d cycles after reset", limit));
  endtask

  function automatic command load(int core, logic [35:0] address, int gap = 0);
    return push(core, make_load(address, gap));
  endfunction

  function automatic command store(int core, logic [35:0] address, logic [3:0] enables, int gap = 0);
    return push(core, make_store(address, enables, random128(), gap));
  endfunction

  function automatic command fence(int core, logic [1:0] op, int gap = 0);
    return push(core, make_fence(op, gap));
  endfunction

  task automatic release_all(int core = 0);
    command item;
    item = fence(core, OP_RELEASE);
    finish(item);
  endtask

  // An acquire at an idle port is answered three cycles after acceptance
  task automatic acquire(int core = 0);
    command item;
    bit     idle;
    idle = core_idle(core);
    item = fence(core, OP_ACQUIRE);
    finish(item);
    if (idle && item.answered && item.answer_cycle - item.accept_cycle != 3)
      fail($sformatf("acquire at idle core %0d answered after %0d cycles, expected 3", core,
                     item.answer_cycle - item.accept_cycle));
  endtask

  // Four full-row stores make a whole line dirty
  function automatic command dirty_line(int core, logic [22:0] tag, int set, int bank, int gap = 0);
    command item;
    for (int row = 0; row < 4; row++)
      item = store(core, make_address(tag, set, bank, row), 4'hF, gap);
    return item;
  endfunction

  task automatic configure_and_settle(int address, logic [63:0] value);
    configure(address, value);
    cycles(80);
  endtask

  // ====================================================================
  // Resets
  // ====================================================================

  // Minimum reset lengths, in ns
  realtime core_reset_min;
  realtime noc_reset_min;

  task automatic pulse_reset(bit core, bit noc, realtime length);
    if (core)
      rst_core_n = 1'b0;
    if (noc)
      rst_noc_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
    rst_noc_n  = 1'b1;
  endtask

  // Each pin held for its own minimum, both falling together
  task automatic pulse_minimum(bit core, bit noc);
    if (core)
      rst_core_n = 1'b0;
    if (noc)
      rst_noc_n = 1'b0;
    if (noc) begin
      #(noc_reset_min);
      rst_noc_n = 1'b1;
    end
    if (core)
      #(core_reset_min - (noc ? noc_reset_min : 0.0));
    rst_core_n = 1'b1;
  endtask

  // ====================================================================
  // Random traffic
  // ====================================================================

  traffic profile;
  bit     feeding;
  int     foreign_every;
  int     rewrite_every;

  always @(posedge clk_core) begin
    if (feeding && profile != null) begin
      for (int core = 0; core < CORES; core++)
        if (queues[core].items.size() < 2)
          void'(push(core, profile.next()));
      if (foreign_every > 0 && random_below(foreign_every) == 0)
        foreign_write(profile.foreign_word(), random32());
      if (rewrite_every > 0 && random_below(rewrite_every) == 0)
        configure(0, profile.region);
    end
  end

  task automatic run_traffic(int count);
    feeding = 1'b1;
    cycles(count);
    feeding = 1'b0;
    wait_idle();
  endtask

  // ====================================================================
  // Run control
  // ====================================================================

  realtime watchdog_ns;
  longint  load_hit_cycles;
  longint  drain_flit_permille;

  task automatic finish_run();
    if (load_hit_cycles >= 0)
      $display("FIGURE load_hit_cycles %0d", load_hit_cycles);
    if (drain_flit_permille >= 0)
      $display("FIGURE drain_flit_permille %0d", drain_flit_permille);
    $display("SUMMARY test=%s seed=%0d cycles=%0d releases_checked=%0d words_checked=%0d writes=%0d fills=%0d traced=%0d/%0d trace_mismatches=%0d errors=%0d",
             test_name, seed, core_cycle, releases_checked, words_checked, writes_seen, fill_requests_seen,
             trace_responses, trace_flits, trace_mismatches, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // Stop soon after the first error, so that a failing run is short
  initial begin
    #1;
    wait (errors > 0);
    cycles(200);
    finish_run();
  end

  task automatic watchdog();
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  endtask

  // ====================================================================
  // Tests
  // ====================================================================

  // With forwarding held, the CCU must stop at exactly its eight transmit
  // credits, which shows that no reset lost or doubled one
  task automatic credit_probe(int core = 0);
    command item;
    for (int line = 0; line < 6; line++)
      item = dirty_line(core, fresh_tag(), 24 + line, line % 4);
    wait_idle();
    hold_forward = 1'b1;
    item = fence(core, OP_RELEASE);
    cycles(300);
    if (tx_flits_held != TX_CREDITS)
      fail($sformatf("CCU sent %0d flits with forwarding held, against %0d transmit credits",
                     tx_flits_held, TX_CREDITS));
    hold_forward = 1'b0;
    finish(item);
    wait_idle();
    check_receive_credits();
  endtask

  task automatic check_receive_credits();
    noc_cycles(40);
    if (rx_credits_held != RX_CREDITS)
      fail($sformatf("router holds %0d receive credits with the link idle, expected %0d",
                     rx_credits_held, RX_CREDITS));
  endtask

  task automatic final_checks();
    hold_acks    = 1'b0;
    hold_fills   = 1'b0;
    hold_forward = 1'b0;
    wait_idle();
    check_receive_credits();
    if (tx_flits_held != 0)
      fail($sformatf("%0d transmit credits not returned at the end of the run", tx_flits_held));
  endtask

  task automatic wait_fill_request(logic [35:0] address, int count, int limit = 2000);
    int waited;
    waited = 0;
    while (fills_of(address) < count && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (fills_of(address) < count)
      fail($sformatf("no fill request for %09h in %0d cycles", address, limit));
  endtask

  task automatic wait_write(logic [35:0] address, int half, int count, int limit = 2000);
    int waited;
    waited = 0;
    while (writes_to(address, half) < count && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (writes_to(address, half) < count)
      fail($sformatf("no write of %09h half %0d in %0d cycles", address, half, limit));
  endtask

  // Wait until the CCU has sent nothing new for a while
  task automatic wait_writes_settle(int quiet);
    int last;
    int still;
    last  = writes_seen;
    still = 0;
    while (still < quiet) begin
      @(posedge clk_core);
      if (writes_seen == last) begin
        still++;
      end else begin
        still = 0;
        last  = writes_seen;
      end
    end
  endtask

  // Lines that stay valid, for streams of hits
  task automatic preload(int core, logic [22:0] tag, int first_set, int sets, int bank);
    command item;
    for (int set = first_set; set < first_set + sets; set++)
      item = load(core, make_address(tag, set, bank, 0));
    finish(item);
    wait_idle();
  endtask

  function automatic void stream_hits(int core, logic [22:0] tag, int first_set, int sets, int bank, int count);
    for (int index = 0; index < count; index++)
      void'(load(core, make_address(tag, first_set + index % sets, bank, (index / sets) % 4)));
  endfunction

  function automatic traffic collide_profile();
    traffic mix;
    mix = new;
    mix.tags            = {23'h000101, 23'h000102, 23'h000103, 23'h000200};
    mix.foreign_tags    = {FOREIGN_TAG, 23'h000201};
    mix.sets            = {0, 1, 31};
    mix.load_weight     = 45;
    mix.store_weight    = 40;
    mix.acquire_weight  = 6;
    mix.release_weight  = 9;
    mix.gap_most        = 2;
    mix.region          = tag_region(1'b0, 23'h000200, 1);
    return mix;
  endfunction

  function automatic traffic wide_profile();
    traffic mix;
    mix = new;
    mix.tags            = {23'h000111, 23'h000112, 23'h000113, 23'h000114, 23'h000202, 23'h000203};
    mix.foreign_tags    = {FOREIGN_TAG + 23'd1, FOREIGN_TAG + 23'd2, 23'h000201};
    for (int set = 0; set < 32; set++)
      mix.sets.push_back(set);
    mix.load_weight     = 50;
    mix.store_weight    = 42;
    mix.acquire_weight  = 3;
    mix.release_weight  = 5;
    mix.gap_most        = 4;
    mix.region          = tag_region(1'b0, 23'h000200, 2);
    return mix;
  endfunction

  task automatic start_profile(traffic mix);
    profile = mix;
    configure(0, mix.region);
    cycles(80);
    acquire(0);
  endtask

  // ====================================================================
  // Workload: sustained mix, load hit latency and drain throughput
  // ====================================================================

  task automatic measure_load_hit();
    command      item;
    logic [35:0] address;
    longint      worst;
    worst = 0;
    for (int bank = 0; bank < 4; bank++) begin
      address = make_address(fresh_tag(), 9 + bank, bank, bank);
      item = load(0, address);
      finish(item);
      wait_idle();
      item = load(0, address);
      finish(item);
      if (fills_of(address) != 1)
        fail($sformatf("second load of %09h sent a fill request, so no hit was measured", address));
      if (item.answer_cycle - item.accept_cycle > worst)
        worst = item.answer_cycle - item.accept_cycle;
      if (item.answer_cycle - item.accept_cycle != 6)
        fail($sformatf("uncontended load hit in bank %0d answered after %0d cycles, expected 6", bank,
                       item.answer_cycle - item.accept_cycle));
      wait_idle();

      // A store hit takes the same pipeline
      item = store(0, address, 4'b0110);
      finish(item);
      if (item.answer_cycle - item.accept_cycle != 6)
        fail($sformatf("uncontended store hit in bank %0d answered after %0d cycles, expected 6", bank,
                       item.answer_cycle - item.accept_cycle));
      wait_idle();
    end
    load_hit_cycles = worst;
  endtask

  // Every line of every bank made fully dirty, then one release
  task automatic measure_drain(int core = 0);
    command      item;
    logic [22:0] tags [2];
    realtime     span;
    release_all(core);
    wait_idle();
    tags[0] = fresh_tag();
    tags[1] = fresh_tag();
    for (int set = 0; set < 32; set++)
      for (int way = 0; way < 2; way++)
        for (int bank = 0; bank < 4; bank++)
          item = dirty_line(bank, tags[way], set, bank);
    wait_idle();
    // The router and L2 answer within 5 ns of noc_tx_valid (1 to 2 ns each
    // way and the delivery cycle), inside the 6.25 ns that 16 tracker
    // entries leave them
    set_latency(1.0, 2.0, 1.0, 2.0);
    credit_delay   = 1;
    measured_flits = 0;
    measure        = 1'b1;
    item = fence(core, OP_RELEASE);
    finish(item);
    measure = 1'b0;
    if (measured_flits != 512)
      fail($sformatf("release of 256 fully dirty lines sent %0d writes, expected 512", measured_flits));
    if (measured_flits < 2) begin
      fail("drain throughput not measured");
      return;
    end
    span = (measure_last - measure_first) / core_period;
    drain_flit_permille = longint'(1000.0 * real'(measured_flits - 1) / span);
    $display("NOTE  drain: %0d writes in %0.1f clk_core cycles, release answered after %0d cycles",
             measured_flits, span, item.answer_cycle - item.accept_cycle);
  endtask

  // A release of full lines while three cores miss in every bank, so
  // fills and acknowledgments share the receive link at the full rate
  task automatic mixed_drain();
    command      item;
    logic [22:0] tags [2];
    tags[0] = fresh_tag();
    tags[1] = fresh_tag();
    for (int set = 0; set < 32; set++)
      for (int bank = 0; bank < 4; bank++)
        item = dirty_line(bank, tags[set % 2], set, bank);
    wait_idle();
    item = fence(0, OP_RELEASE);
    for (int index = 0; index < 24; index++)
      for (int core = 1; core < 4; core++)
        void'(load(core, make_address(fresh_tag(), (index * 3 + core) % 32, index % 4, core)));
    finish(item);
    wait_idle();
  endtask

  task automatic test_workload();
    traffic mix;
    mix = new;
    mix.tags            = {23'h000121, 23'h000122, 23'h000123, 23'h000204, 23'h000205};
    mix.foreign_tags    = {FOREIGN_TAG + 23'd3, 23'h000206};
    mix.sets            = {0, 1, 2, 3, 12, 13, 30, 31};
    mix.load_weight     = 58;
    mix.store_weight    = 38;
    mix.acquire_weight  = 1;
    mix.release_weight  = 3;
    mix.gap_most        = 1;
    mix.region          = tag_region(1'b0, 23'h000204, 2);
    start_profile(mix);
    foreign_every = 40;
    set_latency(3.0, 12.0, 3.0, 12.0);
    run_traffic(5000);
    foreign_every = 0;

    measure_load_hit();
    measure_drain(1);
    mixed_drain();

    set_latency(3.0, 12.0, 3.0, 12.0);
    foreign_every = 40;
    run_traffic(3000);
    foreign_every = 0;
  endtask

  // ====================================================================
  // Cache bank cases
  // ====================================================================

  // Misses of core 0 in three banks are answered together, each followed
  // by a held load of its set and a hit, while core 0 streams hits into the
  // fourth bank. That bank's responses wait behind the other three at the
  // core's round robin, so its response queue fills and stays full while
  // its pipeline holds and the data SRAM idles.
  task automatic response_backlog();
    command      item;
    command      stream [$];
    logic [22:0] tag;
    logic [22:0] missed;
    int          victim;
    int          set;
    longint      slowest;
    tag     = fresh_tag();
    slowest = 0;
    for (int bank = 0; bank < 4; bank++)
      preload(1, tag, 0, 8, bank);
    for (int variant = 0; variant < 8; variant++) begin
      victim = variant % 4;
      missed = fresh_tag();
      set    = 16 + variant;
      hold_fills = 1'b1;
      for (int bank = 0; bank < 4; bank++)
        if (bank != victim) begin
          item = load(0, make_address(missed, set, bank, 0));
          item = load(0, make_address(missed, set, bank, 1));
          item = load(0, make_address(tag, int'(random_below(8)), bank, 2));
        end
      for (int bank = 0; bank < 4; bank++)
        if (bank != victim)
          wait_fill_request(make_address(missed, set, bank, 0), 1);
      stream.delete();
      for (int index = 0; index < 60; index++)
        stream.push_back(load(0, make_address(tag, index % 8, victim, (index / 8) % 4)));
      cycles(5 + 2 * variant);
      hold_fills = 1'b0;
      wait_idle();
      foreach (stream[index])
        if (stream[index].answered && stream[index].answer_cycle - stream[index].accept_cycle > slowest)
          slowest = stream[index].answer_cycle - stream[index].accept_cycle;
    end
    $display("NOTE  hits behind a response backlog answered after %0d cycles at most", slowest);
  endtask

  task automatic test_cache();
    command      item;
    command      first;
    command      middle;
    command      waiting;
    logic [22:0] tag;
    logic [22:0] other;
    logic [35:0] line;
    logic [7:0]  expected;
    int          count;
    real         interval;

    // Store allocation, then a load miss whose fill merges around the
    // stored word; the next release writes that word alone
    for (int variant = 0; variant < 4; variant++) begin
      tag  = fresh_tag();
      line = make_address(tag, 3 + variant, variant, 0);
      item = store(0, make_address(tag, 3 + variant, variant, variant), 4'b0001 << variant);
      finish(item);
      item = load(0, make_address(tag, 3 + variant, variant, variant));
      finish(item);
      if (fills_of(line) != 1)
        fail($sformatf("load of store-allocated line %09h sent %0d fill requests, expected 1", line, fills_of(line)));
      for (int row = 0; row < 4; row++)
        item = load(1, make_address(tag, 3 + variant, variant, row));
      finish(item);
      release_all(2);
      expected = 8'h01 << ((variant % 2) * 4 + variant);
      if (writes_to(line, variant / 2) != 1 || last_mask_of[half_of(line, variant / 2)] != expected)
        fail($sformatf("release after store allocation wrote half %0d of %09h %0d times, mask %02h, expected once with %02h",
                       variant / 2, line, writes_to(line, variant / 2), last_mask_of[half_of(line, variant / 2)], expected));
    end

    // A buffered partial row and a full row ahead of the fill, back to back
    for (int variant = 0; variant < 3; variant++) begin
      tag  = fresh_tag();
      item = store(0, make_address(tag, 9, variant, 1), 4'hF);
      item = store(0, make_address(tag, 9, variant, 2), 4'b0010);
      item = load(variant == 2 ? 1 : 0, make_address(tag, 9, variant, 0));
      item = load(0, make_address(tag, 9, variant, 2));
      item = store(0, make_address(tag, 9, variant, 3), 4'b1001, variant);
      item = load(0, make_address(tag, 9, variant, 3));
      finish(item);
      wait_idle();
      for (int row = 0; row < 4; row++)
        item = load(3, make_address(tag, 9, variant, row));
      finish(item);
    end
    release_all(1);
    wait_idle();

    // Memset of a new line one row per cycle, and two cores storing into
    // one new line in the same cycles
    for (int pattern = 0; pattern < 3; pattern++) begin
      tag  = fresh_tag();
      line = make_address(tag, 5 + pattern, pattern, 0);
      for (int row = 0; row < 4; row++)
        item = store(0, make_address(tag, 5 + pattern, pattern, row), pattern == 2 ? 4'b0110 : 4'hF);
      if (pattern == 1)
        for (int row = 0; row < 4; row++)
          item = store(1, make_address(tag, 5 + pattern, pattern, 3 - row), 4'b1100);
      for (int row = 0; row < 4; row++)
        item = load(0, make_address(tag, 5 + pattern, pattern, row));
      wait_idle();
      release_all(3);
      if (writes_to(line, 0) != 1 || writes_to(line, 1) != 1)
        fail($sformatf("memset line %09h drained as %0d and %0d writes per half, expected one each",
                       line, writes_to(line, 0), writes_to(line, 1)));
    end

    // Partial stores streaming into one bank run at one every two cycles,
    // full stores at two every three, once the input buffer has filled
    tag   = fresh_tag();
    other = fresh_tag();
    preload(0, tag, 10, 4, 1);
    preload(0, other, 10, 4, 1);
    first = null;
    for (int index = 0; index < 64; index++) begin
      item = store(0, make_address(index % 2 ? other : tag, 10 + (index / 2) % 4, 1, index % 4), 4'b0101);
      if (first == null)
        first = item;
      if (index == 31)
        middle = item;
    end
    finish(item);
    wait_idle();
    interval = real'(item.accept_cycle - first.accept_cycle) / 63.0;
    $display("NOTE  partial stores to one bank accepted every %0.2f cycles, %0d for the last 32", interval,
             item.accept_cycle - middle.accept_cycle);
    if (item.accept_cycle - middle.accept_cycle != 64)
      fail($sformatf("32 partial stores to one bank accepted in %0d cycles, expected one every two",
                     item.accept_cycle - middle.accept_cycle));
    first = null;
    for (int index = 0; index < 64; index++) begin
      item = store(0, make_address(index % 2 ? other : tag, 10 + (index / 2) % 4, 1, index % 4), 4'hF);
      if (first == null)
        first = item;
      if (index == 31)
        middle = item;
    end
    finish(item);
    wait_idle();
    interval = real'(item.accept_cycle - first.accept_cycle) / 63.0;
    $display("NOTE  full stores to one bank accepted every %0.2f cycles, %0d for the last 32", interval,
             item.accept_cycle - middle.accept_cycle);
    if (item.accept_cycle - middle.accept_cycle != 48)
      fail($sformatf("32 full stores to one bank accepted in %0d cycles, expected two every three",
                     item.accept_cycle - middle.accept_cycle));
    release_all(0);

    // A port whose head leaves every cycle accepts a request every cycle
    for (int bank = 0; bank < 4; bank++)
      preload(bank, tag, 20, 4, bank);
    first = null;
    for (int index = 0; index < 64; index++) begin
      item = load(2, make_address(tag, 20 + (index / 4) % 4, index % 4, (index / 16) % 4));
      if (first == null)
        first = item;
    end
    finish(item);
    wait_idle();
    if (item.accept_cycle - first.accept_cycle != 63)
      fail($sformatf("64 hits spread over the banks took %0d cycles to accept, expected one a cycle",
                     item.accept_cycle - first.accept_cycle + 1));

    // A miss in bank 0 answered while hits from bank 2 stream to the same
    // core, with other cores hitting bank 0
    random_ids[0] = 1'b1;
    tag   = fresh_tag();
    other = fresh_tag();
    preload(1, tag, 0, 8, 2);
    preload(1, other, 0, 4, 0);
    for (int variant = 0; variant < 8; variant++) begin
      set_latency(1.0, 1.0 + 3.0 * variant, 1.0, 1.0 + 3.0 * variant);
      item = load(0, make_address(fresh_tag(), 16 + variant % 4, 0, variant % 4));
      stream_hits(0, tag, 0, 8, 2, 40 + 8 * variant);
      stream_hits(1, other, 0, 4, 0, 20);
      stream_hits(2, other, 0, 4, 0, 20);
      stream_hits(3, tag, 0, 8, 2, 12);
      wait_idle();
    end

    // Misses in banks 2, 3 and 0 answered into a stream of bank 1 hits,
    // their fills interleaved, so that a bank 1 response loses the round
    // robin twice in a row and waits in the second entry of its skid buffer
    preload(1, tag, 0, 8, 1);
    for (int variant = 0; variant < 40; variant++) begin
      set_latency(2.0, 2.0 + 0.1 * variant, 2.0, 2.0);
      for (int bank = 2; bank < 5; bank++)
        item = load(0, make_address(fresh_tag(), 24 + variant % 4, bank % 4, 0), bank == 2 ? 0 : int'(random_below(4)));
      for (int index = 0; index < 50; index++)
        void'(load(0, make_address(tag, index % 8, 1, (index / 8) % 4)));
      wait_idle();
    end
    random_ids[0] = 1'b0;

    // Responses of one core from four banks at once
    response_backlog();

    // A fill and a buffered partial store both wait for the data SRAM port
    // while two cores keep the bank busy with hits. The fill arrives at a
    // different point of the store's wait each time, so that either may
    // reach its wait limit first.
    tag = fresh_tag();
    for (int bank = 0; bank < 4; bank++)
      preload(1, tag, 0, 8, bank);
    for (int variant = 0; variant < 32; variant++) begin
      int bank;
      bank = variant % 4;
      set_latency(1.0, 1.0 + 0.5 * (variant / 4), 1.0, 1.0);
      item = load(0, make_address(fresh_tag(), 16 + variant % 8, bank, variant % 4));
      stream_hits(1, tag, 0, 8, bank, 48);
      stream_hits(2, tag, 0, 8, bank, 48);
      for (int index = 0; index < 6; index++)
        void'(store(3, make_address(tag, (variant + index) % 8, bank, index % 4), 4'b0101, 3 + (variant / 4) % 4));
      wait_idle();
    end

    // The same with a release in place of the stores, so that the row
    // reader and the fill wait for the port together. The fill is swept
    // over more than the five cycles between two urgent grants, so that
    // both requesters reach their wait limit in the same cycle.
    for (int variant = 0; variant < 34; variant++) begin
      int bank;
      bank = 3 * (variant % 2);
      item = dirty_line(3, fresh_tag(), 20 + variant % 4, bank);
      item = dirty_line(3, fresh_tag(), 24 + variant % 4, bank);
      wait_idle();
      set_latency(1.0, 1.0 + 0.5 * (variant / 2), 1.0, 1.0);
      item = load(0, make_address(fresh_tag(), 16 + variant % 4, bank, variant % 4));
      stream_hits(1, tag, 0, 8, bank, 60);
      stream_hits(2, tag, 0, 8, bank, 60);
      item = fence(3, OP_RELEASE, 2);
      wait_idle();
    end
    set_latency(4.0, 8.0, 4.0, 8.0);

    // A line picked by the drain is replaced and refetched before its rows
    // are read, first while hits keep bank 0 busy and then with the bank
    // otherwise idle, so that the fill request follows the line's last row
    // straight into the drain engine
    tag = fresh_tag();
    preload(3, tag, 20, 4, 0);
    for (int pass = 0; pass < 24; pass++) begin
      logic [22:0] first_tag;
      logic [22:0] second_tag;
      int          set;
      int          delay;
      first_tag  = fresh_tag();
      second_tag = fresh_tag();
      delay      = pass % 12;
      set        = delay % 8;
      for (int row = 0; row < 3; row++)
        item = store(0, make_address(first_tag, set, 0, row), 4'hF);
      item = store(0, make_address(first_tag, set, 0, 3), 4'b0001);
      item = dirty_line(0, second_tag, set, 0);
      wait_idle();
      if (pass < 12)
        stream_hits(3, tag, 20, 4, 0, 40);
      item = fence(0, OP_RELEASE);
      item = store(1, make_address(fresh_tag(), set, 0, delay % 4), 4'b0011, delay);
      item = load(2, make_address(first_tag, set, 0, 3), delay);
      wait_idle();
      for (int row = 0; row < 4; row++)
        item = load(1, make_address(first_tag, set, 0, row));
      wait_idle();
    end
    release_all(2);

    // A load misses on a line that the walk has just picked, so that its
    // fill request leaves the bank right behind the line's last row and
    // reaches the drain engine's decision as that row's write issues. A
    // later dirty line keeps the walk-done token from coming between them.
    for (int delay = 0; delay < 16; delay++) begin
      tag  = fresh_tag();
      line = make_address(tag, 21, 1, 0);
      item = store(0, make_address(tag, 21, 1, 2), 4'hF);
      item = store(0, make_address(tag, 21, 1, 3), 4'hF);
      item = store(0, make_address(tag, 28, 1, 1), 4'hF);
      finish(item);
      wait_idle();
      item    = fence(0, OP_RELEASE);
      waiting = load(1, line, delay);
      finish(item);
      finish(waiting);
      wait_idle();
    end

    // Message model case drain_overtakes_fill: a release drains row 2 of
    // a line whose fill is held, and the fill then arrives with the L2's
    // older words, which must not replace the stored row
    tag   = fresh_tag();
    line  = make_address(tag, 15, 0, 0);
    first = store(0, make_address(tag, 15, 0, 2), 4'hF);
    finish(first);
    wait_idle();
    hold_fills = 1'b1;
    waiting    = load(0, line);
    wait_fill_request(line, 1);
    count = writes_to(line, 1);
    item  = fence(1, OP_RELEASE);
    finish(item);
    if (writes_to(line, 1) != count + 1)
      fail($sformatf("release sent %0d writes of half 1 of %09h with its fill outstanding, expected 1", writes_to(line, 1) - count,
                     line));
    hold_fills = 1'b0;
    finish(waiting);
    item = load(0, make_address(tag, 15, 0, 2));
    finish(item);
    if (item.answered && item.response !== first.data)
      fail($sformatf("row 2 of %09h read %h after the fill, expected the stored %h", line, item.response, first.data));
    wait_idle();

    // A release drains dirty words while the fill of their line is
    // outstanding; the fill then arrives with the old words, and the
    // saved mask keeps the drained values
    for (int variant = 0; variant < 2; variant++) begin
      tag  = fresh_tag();
      line = make_address(tag, 14, 3, 0);
      item = store(0, line, 4'b0001);
      if (variant == 1)
        item = store(1, make_address(tag, 14, 3, 3), 4'b1010);
      finish(item);
      wait_idle();
      hold_fills = 1'b1;
      waiting = load(0, make_address(tag, 14, 3, 1));
      wait_fill_request(line, 1);
      cycles(30);
      count = writes_to(line, variant);
      item  = fence(2, OP_RELEASE);
      wait_write(line, variant, count + 1);
      cycles(60);
      hold_fills = 1'b0;
      finish(waiting);
      finish(item);
      for (int row = 0; row < 4; row++)
        item = load(1, make_address(tag, 14, 3, row));
      finish(item);
      wait_idle();
    end
  endtask

  // ====================================================================
  // Drain engine cases
  // ====================================================================

  task automatic test_drain();
    command      item;
    command      second;
    command      held_release;
    logic [22:0] tag;
    logic [22:0] other;
    logic [35:0] line;
    int          previous;
    int          issued;
    bit          streaming;

    // Only the last line of bank 3 dirty, alone and under saturating hits.
    // The first pass stores into way 1 of set 31, line 63, and the later
    // passes move between the ways.
    other = fresh_tag();
    preload(0, other, 0, 4, 3);
    for (int pass = 0; pass < 4; pass++) begin
      tag  = fresh_tag();
      item = load(0, make_address(tag, 31, 3, 0));
      finish(item);
      item = store(0, make_address(fresh_tag(), 31, 3, 2), 4'b1000);
      finish(item);
      if (pass >= 2) begin
        stream_hits(1, other, 0, 4, 3, 80);
        stream_hits(2, other, 0, 4, 3, 80);
      end
      item = fence(3, OP_RELEASE, (pass / 2) * 8);
      finish(item, 3000);
      if (item.answer_cycle - item.accept_cycle > 1000)
        fail($sformatf("release of one dirty line took %0d cycles", item.answer_cycle - item.accept_cycle));
      wait_idle();
    end

    // Bank 2 saturated by three cores while a release drains it
    other = fresh_tag();
    preload(0, other, 0, 16, 2);
    for (int set = 16; set < 24; set++)
      item = dirty_line(3, fresh_tag(), set, 2);
    wait_idle();
    for (int core = 0; core < 3; core++)
      stream_hits(core, other, core * 5, 11, 2, 200);
    cycles(20);
    item = fence(3, OP_RELEASE);
    finish(item, 5000);
    streaming = queues[0].items.size() > 0 || queues[1].items.size() > 0 || queues[2].items.size() > 0;
    $display("NOTE  release under a saturated bank answered after %0d cycles", item.answer_cycle - item.accept_cycle);
    if (!streaming)
      fail("hit streams ended before the release retired, so the bank was not kept saturated");
    if (item.answer_cycle - item.accept_cycle > 1500)
      fail($sformatf("release under a saturated bank took %0d cycles", item.answer_cycle - item.accept_cycle));
    wait_idle();

    // Acknowledgments held until the tracker and staging fill and the row
    // paths of every bank back up, then freed
    tag   = fresh_tag();
    other = fresh_tag();
    for (int set = 0; set < 32; set++)
      for (int bank = 0; bank < 4; bank++) begin
        item = dirty_line(bank, tag, set, bank);
        item = dirty_line(bank, other, set, bank);
      end
    wait_idle();
    previous    = writes_seen;
    hold_acks = 1'b1;
    held_release = fence(0, OP_RELEASE);
    wait_writes_settle(400);
    issued = writes_seen - previous;
    $display("NOTE  %0d writes issued with acknowledgments held", issued);
    if (issued != TRACKER_ENTRIES)
      fail($sformatf("%0d writes issued with acknowledgments held, expected the tracker's %0d", issued,
                     TRACKER_ENTRIES));
    if (held_release.done())
      fail("release answered with its acknowledgments held");
    acquire(1);
    hold_acks = 1'b0;
    finish(held_release);
    if (writes_seen - previous != 512)
      fail($sformatf("release of 256 full lines sent %0d writes, expected 512", writes_seen - previous));
    wait_idle();

    // Transmit credits with forwarding held
    credit_probe(1);

    // All four banks start in the same cycle, acknowledgments out of order
    set_latency(2.0, 30.0, 2.0, 30.0);
    tag   = fresh_tag();
    other = fresh_tag();
    for (int set = 0; set < 32; set++)
      for (int bank = 0; bank < 4; bank++) begin
        item = dirty_line(bank, tag, set, bank);
        item = dirty_line(bank, other, set, bank);
      end
    wait_idle();
    previous = writes_seen;
    release_all(2);
    if (writes_seen - previous != 512)
      fail($sformatf("release of 256 full lines sent %0d writes, expected 512", writes_seen - previous));
    set_latency(4.0, 8.0, 4.0, 8.0);
    wait_idle();

    // A word written again while its first write is unacknowledged, then
    // evicted: the second write must wait for the first acknowledgment.
    // Earlier writes of bank 1, all unacknowledged, put the first write in
    // each tracker entry in turn.
    for (int ahead = 0; ahead < TRACKER_ENTRIES; ahead++) begin
      for (int index = 0; index < ahead; index += 2) begin
        other = fresh_tag();
        item  = store(0, make_address(other, index / 2, 1, 0), 4'b0001);
        if (index + 1 < ahead)
          item = store(0, make_address(other, index / 2, 1, 2), 4'b0001);
      end
      tag  = fresh_tag();
      line = make_address(tag, 9, 1, ahead % 2);
      item = store(0, line, 4'b0001);
      finish(item);
      previous = writes_to(line, 0);
      hold_acks = 1'b1;
      held_release = fence(0, OP_RELEASE);
      wait_write(line, 0, previous + 1);
      item = store(1, line, 4'b0001);
      finish(item);
      item = store(1, make_address(fresh_tag(), 9, 1, 0), 4'hF);
      item = store(1, make_address(fresh_tag(), 9, 1, 0), 4'hF);
      item = store(1, make_address(fresh_tag(), 9, 1, 0), 4'hF);
      cycles(150);
      hold_acks = 1'b0;
      finish(held_release);
      wait_idle();
      release_all(3);
      wait_idle();
    end

    // Message model case same_half_twice: row 0 of X stored again while
    // the write of its first value waits for its acknowledgment, then X
    // evicted by Y and Z of the same set. The second write must wait.
    tag  = fresh_tag();
    line = make_address(tag, 23, 0, 0);
    item = store(0, line, 4'hF);
    finish(item);
    wait_idle();
    previous     = writes_to(line, 0);
    hold_acks    = 1'b1;
    held_release = fence(0, OP_RELEASE);
    wait_write(line, 0, previous + 1);
    second = store(1, line, 4'hF);
    finish(second);
    item = store(1, make_address(fresh_tag(), 23, 0, 0), 4'hF);
    item = store(1, make_address(fresh_tag(), 23, 0, 0), 4'hF);
    finish(item);
    cycles(100);
    if (writes_to(line, 0) != previous + 1)
      fail($sformatf("second write of half 0 of %09h sent before the first one's acknowledgment", line));
    if (held_release.done())
      fail("release answered while the acknowledgment of its write is held");
    hold_acks = 1'b0;
    finish(held_release);
    release_all(2);
    wait_idle();
    if (writes_to(line, 0) != previous + 2)
      fail($sformatf("half 0 of %09h written %0d times, expected twice", line, writes_to(line, 0) - previous));
    if (l2_read_acked(word_of(line)) !== second.data[31:0])
      fail($sformatf("L2 word 0 of %09h holds %08h after both writes, expected the second value %08h", line,
                     l2_read_acked(word_of(line)), second.data[31:0]));

    // Every line of bank 3 dirty, then one line of each set evicted, so
    // that the rows read for the evictions clear no other line's bits
    tag   = fresh_tag();
    other = fresh_tag();
    for (int set = 0; set < 32; set++) begin
      item = dirty_line(0, tag, set, 3);
      item = dirty_line(0, other, set, 3);
    end
    wait_idle();
    for (int set = 0; set < 32; set++)
      item = store(1, make_address(fresh_tag(), set, 3, set % 4), 4'b0001);
    wait_idle();
    release_all(2);
    wait_idle();

    // A store sets a dirty bit in the cycle of a walk's first pick, in a
    // bank with nothing else dirty. The store is swept across that cycle
    // for a line in each of eight sets.
    for (int variant = 0; variant < 8; variant++) begin
      tag  = fresh_tag();
      line = make_address(tag, 11 + variant, 1, 0);
      item = store(0, line, 4'hF);
      finish(item);
      release_all(0);
      wait_idle();
      for (int delay = 0; delay < 10; delay++) begin
        void'(store(1, make_address(tag, 11 + variant, 1, delay % 4), 4'b1000));
        item = fence(0, OP_RELEASE, delay);
        finish(item);
        wait_idle();
        release_all(2);
        wait_idle();
      end
    end
    release_all(3);
    wait_idle();

    // Stray acknowledgments, idle and during a drain
    inject(RX_ACK, 6'd0, '0, '0);
    inject(RX_ACK, 6'd1, '0, '0);
    inject(RX_ACK, 6'd17, '0, '0);
    inject(RX_ACK, 6'd31, '0, '0);
    inject(RX_ACK, 6'd47, '0, '0);
    inject(RX_ACK, 6'd63, '0, '0);
    cycles(60);
    for (int index = 0; index < 8; index++)
      item = dirty_line(index % 4, fresh_tag(), 12, index % 4);
    wait_idle();
    item = fence(1, OP_RELEASE);
    cycles(8);
    inject(RX_ACK, 6'd63, '0, '0);
    inject(RX_ACK, 6'd48, '0, '0);
    finish(item);
    wait_idle();
    credit_probe(2);
  endtask

  // ====================================================================
  // Fences, region table and configuration packets
  // ====================================================================

  task automatic test_coherence();
    command      item;
    command      waiting [4];
    logic [22:0] tag;
    logic [35:0] line;
    logic [35:0] other_line;
    int          count;

    // Private line survives an acquire; a table change to shared makes the
    // next acquire clear it
    tag  = fresh_tag();
    line = make_address(tag, 2, 0, 0);
    configure_and_settle(0, tag_region(1'b0, tag, 0));
    acquire(0);
    item = load(0, line);
    finish(item);
    count = fills_of(line);
    acquire(1);
    foreign_write(word_of(line), random32());
    acquire(2);
    item = load(0, line);
    finish(item);
    if (fills_of(line) != count)
      fail($sformatf("private line %09h was fetched again after an acquire", line));
    configure_and_settle(0, tag_region(1'b1, tag, 0));
    foreign_write(word_of(line), random32());
    acquire(3);
    item = load(0, line);
    finish(item);
    if (fills_of(line) != count + 1)
      fail($sformatf("line %09h kept after the first acquire that followed a region table write", line));
    acquire(0);
    item = load(1, line);
    finish(item);
    if (fills_of(line) != count + 2)
      fail($sformatf("shared line %09h kept after an acquire", line));

    // Each region entry alone classifies a line private, which then
    // survives an acquire
    for (int entry = 0; entry < 8; entry++) begin
      tag  = fresh_tag();
      line = make_address(tag, 12, entry % 4, entry / 2);
      configure_and_settle(entry, tag_region(1'b0, tag, 0));
      acquire(entry % 4);
      item = load(entry % 4, line);
      finish(item);
      count = fills_of(line);
      foreign_write(word_of(line), random32());
      acquire((entry + 1) % 4);
      item = load((entry + 2) % 4, line);
      finish(item);
      if (fills_of(line) != count)
        fail($sformatf("line %09h of private region entry %0d fetched again after an acquire", line, entry));
    end

    // A fill outstanding while an acquire passes is installed invalid,
    // even when its region has just turned private
    for (int variant = 0; variant < 2; variant++) begin
      tag  = fresh_tag();
      line = make_address(tag, 4, 1 + variant, 0);
      configure_and_settle(1, tag_region(1'b1, tag, 0));
      acquire(0);
      hold_fills = 1'b1;
      waiting[0] = load(0, line);
      wait_fill_request(line, 1);
      cycles(20);
      if (variant == 1)
        configure_and_settle(1, tag_region(1'b0, tag, 0));
      acquire(1);
      foreign_write(word_of(line), random32());
      hold_fills = 1'b0;
      finish(waiting[0]);
      item = load(2, line);
      finish(item);
      if (fills_of(line) != 2)
        fail($sformatf("fill of %09h that an acquire overtook was installed valid", line));
    end

    // Fills for the two banks of one arm interleave on their shared bus,
    // one line private and the other shared. Each keeps the class of its
    // own half 0 through the other bank's flits.
    tag = fresh_tag();
    configure_and_settle(4, tag_region(1'b0, tag, 0));
    acquire(0);
    for (int round = 0; round < 8; round++) begin
      logic [35:0] private_line;
      logic [35:0] shared_line;
      int          first_bank;
      first_bank   = 2 * (round % 2) + (round / 2) % 2;
      private_line = make_address(tag, 14 + round, first_bank, round % 4);
      shared_line  = make_address(fresh_tag(), 14 + round, first_bank ^ 1, round % 4);
      hold_fills = 1'b1;
      waiting[0] = load(0, round < 4 ? private_line : shared_line);
      waiting[1] = load(1, round < 4 ? shared_line : private_line);
      wait_fill_request(private_line, 1);
      wait_fill_request(shared_line, 1);
      hold_fills = 1'b0;
      finish(waiting[0]);
      finish(waiting[1]);
      wait_idle();
      acquire(2);
      item = load(3, private_line);
      item = load(3, shared_line);
      wait_idle();
      if (fills_of(private_line) != 1 || fills_of(shared_line) != 2)
        fail($sformatf("interleaved fills of banks %0d and %0d took %0d and %0d fill requests, expected 1 and 2",
                       first_bank, first_bank ^ 1, fills_of(private_line), fills_of(shared_line)));
    end

    // A stray half 0 of another region's line comes between the two halves
    // of a fill. The fill keeps the class of its own half 0, while the
    // stray sets the class that the receive path hands to half 1.
    for (int round = 0; round < 8; round++) begin
      logic [35:0] own_line;
      logic [22:0] stray_tag;
      own_line  = make_address(round < 4 ? tag : fresh_tag(), 22 + round, round % 4, 0);
      stray_tag = round < 4 ? fresh_tag() : tag;
      stray_half_line = half_of(make_address(stray_tag, 22 + round, round % 4, 0), 0);
      hold_fills = 1'b1;
      waiting[0] = load(round % 4, own_line);
      wait_fill_request(own_line, 1);
      stray_after_half = 1'b1;
      hold_fills       = 1'b0;
      finish(waiting[0]);
      stray_after_half = 1'b0;
      wait_idle();
      acquire(1);
      item = load(2, own_line);
      finish(item);
      if (fills_of(own_line) != (round < 4 ? 1 : 2))
        fail($sformatf("%s line %09h took %0d fill requests with a stray half 0 between its halves",
                       round < 4 ? "private" : "shared", own_line, fills_of(own_line)));
    end

    // Acquires pass while three banks wait for fills
    for (int round = 0; round < 4; round++) begin
      tag = fresh_tag();
      hold_fills = 1'b1;
      for (int index = 0; index < 3; index++)
        waiting[index] = load((round + index) % 4, make_address(tag, 6 + index, (round + index) % 4, index));
      cycles(40);
      item = fence((round + 3) % 4, OP_ACQUIRE);
      finish(item, 500);
      for (int index = 0; index < 3; index++)
        foreign_write(word_of(make_address(tag, 6 + index, (round + index) % 4, index)) + 1, random32());
      hold_fills = 1'b0;
      for (int index = 0; index < 3; index++)
        finish(waiting[index]);
      for (int index = 0; index < 3; index++)
        item = load((round + index + 1) % 4, make_address(tag, 6 + index, (round + index) % 4, index));
      wait_idle();
      for (int index = 0; index < 3; index++)
        if (fills_of(make_address(tag, 6 + index, (round + index) % 4, index)) != 2)
          fail($sformatf("fill that an acquire overtook in bank %0d was installed valid", (round + index) % 4));
    end

    // Packets that must change nothing: an unused address, the reserved
    // write-limit address and an unknown kind, each with a value that would
    // make every line private if it reached the table
    tag        = fresh_tag();
    line       = make_address(tag, 6, 2, 0);
    other_line = make_address(tag + 23'd1, 6, 3, 0);
    configure_and_settle(2, tag_region(1'b0, tag + 23'd1, 0));
    acquire(0);
    item = load(0, line);
    item = load(0, other_line);
    finish(item);
    acquire(1);
    configure(9, region_value(1'b1, 1'b0, '0, '0));
    configure(8, 64'h0000_0000_0000_0000);
    configure(63, region_value(1'b1, 1'b0, '0, '0));
    inject(RX_NONE, 6'd1, '0, {192'd0, region_value(1'b1, 1'b0, '0, '0)});
    inject(RX_NONE, 6'd3, '0, '0);
    cycles(100);
    for (int index = 0; index < 24; index++)
      configure(9 + index, region_value(1'b1, 1'b0, '0, '0));
    cycles(100);
    count = fills_of(line);
    acquire(2);
    item = load(3, line);
    item = load(3, other_line);
    wait_idle();
    if (fills_of(line) != count + 1)
      fail($sformatf("shared line %09h kept after an acquire that followed dropped packets", line));
    if (fills_of(other_line) != 1)
      fail($sformatf("private line %09h lost after dropped packets and an acquire", other_line));

    // Stray fills: to a bank with an idle MSHR, and to a busy MSHR with
    // another address
    line = make_address(fresh_tag(), 8, 1, 0);
    inject(RX_FILL, 6'd1, half_of(line, 0), {random128(), random128()});
    inject(RX_FILL, 6'd1, half_of(line, 1), {random128(), random128()});
    cycles(60);
    item = load(0, line);
    finish(item);
    for (int row = 0; row < 4; row++)
      item = load(1, make_address(line[35:13], 8, 1, row));
    finish(item);
    line       = make_address(fresh_tag(), 8, 2, 0);
    other_line = make_address(fresh_tag(), 9, 2, 0);
    hold_fills = 1'b1;
    waiting[0] = load(0, line);
    wait_fill_request(line, 1);
    cycles(20);
    inject(RX_FILL, 6'd2, half_of(other_line, 0), {random128(), random128()});
    inject(RX_FILL, 6'd2, half_of(other_line, 1), {random128(), random128()});
    cycles(60);
    hold_fills = 1'b0;
    finish(waiting[0]);
    for (int row = 0; row < 4; row++) begin
      item = load(1, make_address(line[35:13], 8, 2, row));
      item = load(2, make_address(other_line[35:13], 9, 2, row));
    end
    wait_idle();

    // A second half-0 flit for a fill that already holds it
    duplicate_half = 1'b1;
    tag = fresh_tag();
    for (int bank = 0; bank < 4; bank++)
      item = load(bank, make_address(tag, 10, bank, bank));
    wait_idle();
    duplicate_half = 1'b0;
    for (int bank = 0; bank < 4; bank++)
      for (int row = 0; row < 4; row++)
        item = load((bank + 1) % 4, make_address(tag, 10, bank, row));
    wait_idle();

    // All four cores fencing in the same cycle, with stores ahead of them
    for (int round = 0; round < 4; round++) begin
      tag = fresh_tag();
      for (int core = 0; core < 4; core++)
        item = dirty_line(core, tag, 16 + round, core);
      if (round < 2)
        wait_idle();
      for (int core = 0; core < 4; core++) begin
        case (round)
          0:       item = fence(core, OP_RELEASE);
          1:       item = fence(core, OP_ACQUIRE);
          default: item = fence(core, core % 2 ? OP_ACQUIRE : OP_RELEASE);
        endcase
        if (round == 3)
          item = load(core, make_address(tag, 16 + round, (core + 1) % 4, 0));
        waiting[core] = item;
      end
      wait_idle();

      // Acquires handed over in one cycle share one broadcast
      if (round == 1)
        for (int core = 1; core < 4; core++)
          if (waiting[core].answer_cycle != waiting[0].answer_cycle)
            fail($sformatf("acquires accepted together answered in cycles %0d and %0d", waiting[0].answer_cycle,
                           waiting[core].answer_cycle));

      // Releases handed over in one cycle are served in core order
      if (round == 0)
        for (int core = 1; core < 4; core++)
          if (waiting[core].answer_cycle <= waiting[core - 1].answer_cycle)
            fail($sformatf("release of core %0d answered in cycle %0d, not after core %0d's in cycle %0d", core,
                           waiting[core].answer_cycle, core - 1, waiting[core - 1].answer_cycle));
    end
  endtask

  // ====================================================================
  // Random traffic with collisions
  // ====================================================================

  task automatic test_random();
    string name;
    if (!$value$plusargs("profile=%s", name))
      name = "collide";
    for (int core = 0; core < CORES; core++)
      random_ids[core] = 1'b1;
    start_profile(name == "wide" ? wide_profile() : collide_profile());
    foreign_every = 30;

    // Quick answers
    set_latency(2.0, 8.0, 2.0, 8.0);
    run_traffic(2000);

    // Acknowledgments far out of order
    set_latency(2.0, 60.0, 2.0, 60.0);
    run_traffic(2000);

    // A slow router: stalls, late credits
    set_latency(4.0, 12.0, 4.0, 12.0);
    rx_stall_percent      = 40;
    forward_stall_percent = 30;
    credit_delay          = 4;
    run_traffic(2000);
    rx_stall_percent      = 0;
    forward_stall_percent = 0;
    credit_delay          = 1;

    // Fills held back in bursts, so acquires and stores meet them
    feeding = 1'b1;
    for (int burst = 0; burst < 6; burst++) begin
      hold_fills = 1'b1;
      cycles(150);
      hold_fills = 1'b0;
      cycles(150);
    end
    feeding = 1'b0;
    wait_idle();

    // Acknowledgments held in bursts, so the drain backs up into the banks
    feeding = 1'b1;
    for (int burst = 0; burst < 4; burst++) begin
      hold_acks = 1'b1;
      cycles(250);
      hold_acks = 1'b0;
      cycles(150);
    end
    feeding = 1'b0;
    wait_idle();

    // Region table rewrites among fills
    rewrite_every = 300;
    run_traffic(2000);
    rewrite_every = 0;
    foreign_every = 0;
    release_all(0);
  endtask

  // ====================================================================
  // Resets in mid-traffic
  // ====================================================================

  // The reset starts at a random point of a clk_core cycle. Requests stay
  // presented through it, so each core has one waiting in the first cycle
  // after it ends.
  task automatic reset_mid_traffic(bit core, bit noc, realtime length, bit send_config, logic [22:0] config_tag);
    #(real'(random_below(1000)) * core_period / 1000.0);
    if (send_config && !noc) begin
      rst_core_n = 1'b0;
      cycles(DROP_AFTER + 4);

      // A region write, then packets to an unused address until the fill
      // and configuration FIFO holds one for each of the 16 credits, none
      // of which may come back before the reset ends
      configure(3, tag_region(1'b0, config_tag, 0));
      for (int index = 0; index < RX_CREDITS + 3; index++)
        configure(9 + index, '0);
      while ($realtime - reset_fell_at < length)
        @(posedge clk_noc);
      if (rx_credits_held != 0)
        fail($sformatf("router holds %0d receive credits at the end of a core reset with %0d packets sent in it",
                       rx_credits_held, RX_CREDITS + 4));
      rst_core_n = 1'b1;
    end else begin
      pulse_reset(core, noc, length);
    end
    if (noc)
      configure(9, '0);
    wait_ports_ready();
  endtask

  task automatic reset_rounds(bit noc);
    logic [22:0] config_tag;
    logic [35:0] line;
    command      item;
    realtime     length;
    int          count;
    hold_valid_in_reset = 1'b1;
    for (int core = 0; core < CORES; core++)
      random_ids[core] = 1'b1;
    for (int round = 0; round < 6; round++) begin
      start_profile(collide_profile());
      foreign_every = 50;
      set_latency(3.0, 20.0, 3.0, 20.0);
      feeding = 1'b1;
      cycles(200 + int'(random_below(300)));
      case (round)
        // A burst of held acknowledgments meets the reset
        1: begin
          hold_acks = 1'b1;
          cycles(200);
          hold_acks = 1'b0;
          noc_cycles(6 + int'(random_below(6)));
        end
        // Transmit FIFO full, router forwarding nothing
        2: begin
          hold_forward = 1'b1;
          cycles(150);
        end
        // Fills and acknowledgments still in the network long after
        4: begin
          set_latency(60.0, 150.0, 60.0, 150.0);
          cycles(200);
        end
        default: begin
        end
      endcase
      feeding    = 1'b0;
      config_tag = fresh_tag();
      length     = (round == 5) ? (noc ? noc_reset_min : core_reset_min) : 30.0 + real'(random_below(40));
      if (round == 3)
        length += 40.0;
      reset_mid_traffic(!noc, noc, length, round == 3, config_tag);
      if (round == 4 && !noc)
        configure(3, tag_region(1'b0, config_tag, 0));
      hold_forward = 1'b0;
      set_latency(3.0, 20.0, 3.0, 20.0);
      wait_idle();
      check_receive_credits();

      // A packet sent during the core reset, or while the link still
      // discards answers after it, is delivered
      if ((round == 3 || round == 4) && !noc) begin
        line = make_address(config_tag, 5, 1, 0);
        acquire(0);
        item = load(0, line);
        finish(item);
        count = fills_of(line);
        acquire(1);
        item = load(0, line);
        finish(item);
        if (fills_of(line) != count)
          fail($sformatf("configuration packet sent %s the core reset was lost", round == 3 ? "during" : "after"));
      end
      credit_probe(round % 4);
    end
    foreign_every       = 0;
    hold_valid_in_reset = 1'b0;
  endtask

  // Message model case release_after_reset: a release after a core reset
  // finds nothing dirty and waits for the acknowledgment of a write that
  // was sent before the reset
  task automatic release_after_reset();
    command      item;
    command      empty_release;
    logic [35:0] line;
    logic [31:0] value;
    int          previous;
    line  = make_address(fresh_tag(), 19, 0, 0);
    item  = store(0, line, 4'hF);
    value = item.data[31:0];
    finish(item);
    wait_idle();
    previous     = writes_to(line, 0);
    hold_forward = 1'b1;
    item = fence(0, OP_RELEASE);
    wait_write(line, 0, previous + 1);
    pulse_reset(1'b1, 1'b0, 30.0);
    wait_ports_ready();
    empty_release = fence(0, OP_RELEASE);
    cycles(100);
    if (empty_release.done())
      fail("release after a core reset answered while the router still held a write sent before the reset");
    hold_forward = 1'b0;
    finish(empty_release);
    if (empty_release.answered && empty_release.answered_at <= last_stale_answer_at)
      fail($sformatf("release after a core reset answered at %0.2f ns, before the last answer due from before it (%0.2f ns)",
                     empty_release.answered_at, last_stale_answer_at));
    if (l2_read(word_of(line)) !== value)
      fail($sformatf("L2 word %09h holds %08h when the release after the core reset is answered, expected %08h",
                     line, l2_read(word_of(line)), value));
    wait_idle();
  endtask

  // A release backs up into the staging store with acknowledgments held,
  // and a reset of either domain meets it there. The reset loses the
  // cache, so nothing staged before it may leave afterwards, and a later
  // release finds nothing to write.
  task automatic reset_with_staging(bit noc);
    command      item;
    logic [22:0] tag;
    int          previous;
    tag = fresh_tag();
    for (int set = 0; set < 16; set++)
      for (int bank = 0; bank < 4; bank++)
        item = dirty_line(bank, tag, set, bank);
    wait_idle();
    previous  = writes_seen;
    hold_acks = 1'b1;
    item = fence(0, OP_RELEASE);
    wait_writes_settle(200);
    if (writes_seen - previous != TRACKER_ENTRIES)
      fail($sformatf("%0d writes issued with acknowledgments held, expected the tracker's %0d",
                     writes_seen - previous, TRACKER_ENTRIES));

    #(real'(random_below(1000)) * core_period / 1000.0);
    pulse_reset(!noc, noc, 30.0 + real'(random_below(20)));
    wait_ports_ready();
    cycles(100);
    hold_acks = 1'b0;
    wait_idle();
    release_all(1);
    wait_idle();
    if (writes_seen - previous != TRACKER_ENTRIES)
      fail($sformatf("%0d writes sent after a %s reset that met a backed-up release, expected none",
                     writes_seen - previous - TRACKER_ENTRIES, noc ? "link" : "core"));
    check_receive_credits();
    credit_probe(1);
  endtask

  task automatic test_reset_core();
    reset_rounds(1'b0);
    reset_with_staging(1'b0);
    release_after_reset();
    $display("NOTE  %0d answers to requests from before a core reset arrived after it", answers_after_core_reset);
    if (answers_after_core_reset == 0)
      fail("no answer to a request from before a core reset arrived after it, so discarding was not exercised");
  endtask

  // Message model case link_reset_stale_fill: a fill held in the network
  // across a link reset is discarded, and the refetch after the reset
  // returns the word that another cluster wrote in the meantime
  task automatic link_reset_stale_fill();
    command      item;
    logic [35:0] line;
    logic [31:0] value;
    int          discarded;
    line = make_address(fresh_tag(), 17, 0, 0);
    item = store(0, make_address(line[35:13], 17, 0, 2), 4'hF);
    finish(item);
    wait_idle();
    hold_fills = 1'b1;
    item = load(0, line);
    wait_fill_request(line, 1);
    cycles(40);
    value = random32();
    foreign_write(word_of(line), value);
    discarded = stale_discarded;
    pulse_reset(1'b0, 1'b1, 20.0);
    wait_ports_ready();
    item = load(0, line);
    cycles(40);
    hold_fills = 1'b0;
    finish(item);
    wait_idle();
    if (stale_discarded < discarded + 2)
      fail($sformatf("%0d fill flits from before the link reset discarded, expected 2", stale_discarded - discarded));
    if (item.answered && item.response[31:0] !== value)
      fail($sformatf("word 0 of %09h read %08h after the link reset, expected %08h", line, item.response[31:0], value));
  endtask

  // The same case across a link reset. The router performs the write while
  // rst_noc_n is low, so the release after the reset, answered at once,
  // finds it in the L2.
  task automatic release_after_link_reset();
    command      item;
    command      empty_release;
    logic [35:0] line;
    logic [31:0] value;
    int          previous;
    int          performed;
    line  = make_address(fresh_tag(), 21, 1, 0);
    item  = store(1, line, 4'hF);
    value = item.data[31:0];
    finish(item);
    wait_idle();
    previous = writes_to(line, 0);
    set_latency(200.0, 200.0, 3.0, 20.0);
    item = fence(1, OP_RELEASE);
    wait_write(line, 0, previous + 1);
    noc_cycles(10);
    performed = stale_writes_performed;
    pulse_reset(1'b0, 1'b1, 20.0);
    set_latency(3.0, 20.0, 3.0, 20.0);
    if (stale_writes_performed == performed)
      fail("no write from before the link reset was in the network, so the case was not exercised");
    wait_ports_ready();
    empty_release = fence(1, OP_RELEASE);
    finish(empty_release);
    if (l2_read(word_of(line)) !== value)
      fail($sformatf("L2 word %09h holds %08h when the release after the link reset is answered, expected %08h",
                     line, l2_read(word_of(line)), value));
    wait_idle();
  endtask

  task automatic test_reset_noc();
    reset_rounds(1'b1);
    reset_with_staging(1'b1);
    link_reset_stale_fill();
    release_after_link_reset();
    $display("NOTE  %0d answers to requests from before a link reset discarded by the router", stale_discarded);
    $display("NOTE  %0d writes from before a link reset performed while rst_noc_n was low", stale_writes_performed);
    if (stale_discarded == 0)
      fail("no answer to a request from before a link reset was in the network, so the link reset rule was not exercised");
  endtask

  // ====================================================================
  // Minimum-length resets across clock-crossing transfers
  // ====================================================================

  // One write crosses to clk_noc and its acknowledgment crosses back. The
  // reset is swept in sub-cycle steps over both crossings, found from a
  // calibration run of the same transfer.
  task automatic sweep_crossings(int which);
    command      item;
    logic [35:0] line;
    realtime     start;
    realtime     write_after;
    realtime     answer_after;
    realtime     offset;
    bit          core;
    bit          noc;
    core = (which != 1);
    noc  = (which != 0);
    set_latency(3.0, 3.0, 3.0, 3.0);

    line = make_address(fresh_tag(), 11, which, 0);
    item = store(0, line, 4'hF);
    finish(item);
    wait_idle();
    @(posedge clk_core);
    start = $realtime;
    item  = fence(0, OP_RELEASE);
    finish(item);
    write_after  = last_write_at - start;
    answer_after = item.answered_at - start;
    wait_idle();

    offset = (write_after > 10.0) ? write_after - 10.0 : 0.0;
    while (offset < answer_after + 2.0) begin
      line = make_address(fresh_tag(), 11, which, 0);
      item = store(0, line, 4'hF);
      finish(item);
      wait_idle();
      @(posedge clk_core);
      item = fence(0, OP_RELEASE);
      #(offset);
      pulse_minimum(core, noc);
      wait_ports_ready();
      wait_idle();
      check_receive_credits();
      item = load(1, line);
      item = store(2, line, 4'b0100);
      item = fence(2, OP_RELEASE);
      finish(item);
      wait_idle();
      offset += 0.45;
    end
  endtask

  // A configuration packet crosses to clk_core while the reset falls
  task automatic sweep_packet(int which);
    bit core;
    bit noc;
    core = (which != 1);
    noc  = (which != 0);
    for (int step = 0; step < 16; step++) begin
      @(posedge clk_noc);
      configure(9, '0);
      inject(RX_NONE, 6'd0, '0, '0);
      #(0.1 + 0.5 * step);
      pulse_minimum(core, noc);
      wait_ports_ready();
      wait_idle();
      check_receive_credits();
    end
  endtask

  task automatic test_reset_min();
    command item;
    for (int which = 0; which < 3; which++) begin
      sweep_crossings(which);
      sweep_packet(which);
      credit_probe(which);
    end

    // Both resets at minimum length, one starting inside the other
    for (int step = 0; step < 8; step++) begin
      start_profile(collide_profile());
      feeding = 1'b1;
      cycles(100 + int'(random_below(100)));
      feeding = 1'b0;
      rst_core_n = 1'b0;
      #(0.37 * step);
      rst_noc_n = 1'b0;
      #(noc_reset_min);
      rst_noc_n = 1'b1;
      if ($realtime - reset_fell_at < core_reset_min)
        #(core_reset_min - ($realtime - reset_fell_at));
      rst_core_n = 1'b1;
      wait_ports_ready();
      wait_idle();
      check_receive_credits();
    end
    credit_probe(3);

    // Test mode passes the reset pins straight to the domains; the design
    // must still work, and leave test mode through an ordinary reset
    test_mode = 1'b1;
    @(negedge clk_core);
    rst_noc_n  = 1'b0;
    rst_core_n = 1'b0;
    cycles(6);
    @(negedge clk_core);
    rst_noc_n  = 1'b1;
    rst_core_n = 1'b1;
    wait_ports_ready();
    start_profile(collide_profile());
    run_traffic(300);
    release_all(1);
    wait_idle();
    check_receive_credits();
    test_mode = 1'b0;
    pulse_minimum(1'b1, 1'b1);
    wait_ports_ready();
    credit_probe(2);
  endtask

  // ====================================================================
  // Answers that match no request
  // ====================================================================

  // Port events, with the times of the last of each kind
  longint  flits_sent;
  longint  entry_writes     [TRACKER_ENTRIES];
  realtime entry_written_at [TRACKER_ENTRIES];
  realtime entry_acked_at   [TRACKER_ENTRIES];
  realtime fill_request_at  [4];
  realtime first_fill_flit_at [4];

  // While awaiting, no flit may reach noc_tx before the acknowledgment of
  // awaited_entry has reached noc_rx, not even in its own cycle
  bit      awaiting;
  int      awaited_entry;
  string   awaited_reason;

  initial begin
    awaiting      = 1'b0;
    awaited_entry = 0;
    flits_sent    = 0;
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      entry_writes[entry]     = 0;
      entry_written_at[entry] = 0.0;
      entry_acked_at[entry]   = 0.0;
    end
    for (int bank = 0; bank < 4; bank++) begin
      fill_request_at[bank]    = 0.0;
      first_fill_flit_at[bank] = NEVER;
    end
  end

  always @(posedge clk_noc) begin
    if (started && rst_noc_n) begin
      if (noc_tx_valid) begin
        if (awaiting) begin
          awaiting = 1'b0;
          fail($sformatf("CCU sent a flit of kind %0d, id %0d, at noc_tx %s, before the acknowledgment of entry %0d from before the reset arrived",
                         noc_tx_kind, noc_tx_id, awaited_reason, awaited_entry));
        end
        flits_sent++;
        if (noc_tx_kind == TX_WRITE && noc_tx_id < TRACKER_ENTRIES) begin
          entry_writes[noc_tx_id]++;
          entry_written_at[noc_tx_id] = $realtime;
        end
        if (noc_tx_kind == TX_FILL)
          fill_request_at[noc_tx_addr[2:1]] = $realtime;
      end
      if (noc_rx_valid && noc_rx_kind == RX_ACK && noc_rx_id < TRACKER_ENTRIES) begin
        entry_acked_at[noc_rx_id] = $realtime;
        if (noc_rx_id == awaited_entry)
          awaiting = 1'b0;
      end
      if (noc_rx_valid && noc_rx_kind == RX_FILL && first_fill_flit_at[noc_rx_id[1:0]] == NEVER)
        first_fill_flit_at[noc_rx_id[1:0]] = $realtime;
    end
  end

  task automatic wait_ack(int entry, realtime after, int limit = 2000);
    int waited;
    waited = 0;
    while (entry_acked_at[entry] <= after && waited < limit) begin
      @(posedge clk_noc);
      waited++;
    end
    if (entry_acked_at[entry] <= after)
      fail($sformatf("no acknowledgment of tracker entry %0d at noc_rx in %0d cycles", entry, limit));
  endtask

  // Writes in tracker entries 0 to 4 are outstanding across a minimum
  // core reset, and an answer that matches no request arrives right after
  // it: an unknown entry, a fill for a line that no bank fetches, or a
  // second copy of each acknowledgment. Entry 0 is acknowledged 300 ns
  // after the others. Nothing may be sent and no release answered before
  // it, because the stray answers must not count toward those due.
  task automatic stray_answer_round(int variant);
    command      item;
    command      later_release;
    logic [22:0] tag;
    logic [35:0] stray_line;
    logic [35:0] stored [12];
    realtime     mark;
    realtime     late_at;
    int          previous;
    string       stray_name;

    tag  = fresh_tag();
    item = dirty_line(0, tag, 2, 0);
    item = dirty_line(0, tag, 2, 1);
    item = store(0, make_address(tag, 2, 2, 0), 4'hF);
    wait_idle();

    // Five writes, acknowledgments held
    mark      = $realtime;
    previous  = writes_seen;
    hold_acks = 1'b1;
    item = fence(0, OP_RELEASE);
    wait_writes_settle(100);
    if (writes_seen - previous != 5)
      fail($sformatf("release of five dirty halves sent %0d writes", writes_seen - previous));
    for (int entry = 0; entry < 5; entry++)
      if (entry_written_at[entry] <= mark)
        fail($sformatf("release from an idle tracker did not use entry %0d", entry));

    // Minimum core reset, then the stray
    mark = $realtime;
    pulse_minimum(1'b1, 1'b0);
    wait_ports_ready();
    case (variant)
      0: begin
        stray_name = "an acknowledgment of entry 40";
        inject(RX_ACK, 6'd40, '0, '0);
      end
      1: begin
        stray_name = "a fill flit for a line that no bank fetches";
        stray_line = make_address(fresh_tag(), 3, 1, 0);
        inject(RX_FILL, 6'd1, half_of(stray_line, 0), {random128(), random128()});
      end
      default: begin
        stray_name  = "a second copy of each acknowledgment";
        double_acks = 1'b1;
      end
    endcase
    held_entries[0] = 1'b1;
    hold_acks       = 1'b0;
    awaited_entry   = 0;
    awaited_reason  = {"after a core reset with ", stray_name};
    awaiting        = 1'b1;

    for (int index = 0; index < 12; index++) begin
      stored[index] = make_address(fresh_tag(), 4 + index / 4, index % 4, 0);
      item = store(1, stored[index], 4'hF);
    end
    later_release = fence(1, OP_RELEASE);
    late_at = $realtime + 300.0;
    while ($realtime < late_at && !later_release.answered)
      @(posedge clk_noc);
    held_entries[0] = 1'b0;
    wait_ack(0, mark);
    awaiting = 1'b0;
    late_at  = entry_acked_at[0];
    if (later_release.answered && later_release.answered_at <= late_at)
      fail($sformatf("release answered at %0.3f ns after a core reset with %s, before the acknowledgment of entry 0 from before the reset at %0.3f ns",
                     later_release.answered_at, stray_name, late_at));

    finish(later_release);
    double_acks = 1'b0;
    for (int index = 0; index < 12; index++)
      item = load(2, stored[index]);
    wait_idle();
    check_receive_credits();
  endtask

  task automatic test_stray_answer_reset();
    for (int round = 0; round < 3; round++)
      stray_answer_round((int'(seed) + round) % 3);
    if (answers_after_core_reset == 0)
      fail("no answer to a request from before a core reset arrived after it, so discarding was not exercised");
  endtask

  // A write outstanding in every tracker entry, acknowledgments held and
  // more writes waiting. Entry 6 is acknowledged, and acknowledged again
  // a few cycles later, before any new write of entry 6 reaches noc_tx.
  // The repeat finds the entry free and must be dropped, so the new write
  // of entry 6 is the only one sent until the holds end.
  task automatic repeated_ack_round(int gap);
    command  item;
    command  held_release;
    realtime mark;
    realtime first_at;
    longint  writes_before;
    int      previous;

    for (int index = 0; index < TRACKER_ENTRIES / 2 + 4; index++)
      item = dirty_line(index % 4, fresh_tag(), 8 + index / 4, index % 4);
    wait_idle();
    previous     = writes_seen;
    hold_acks    = 1'b1;
    held_release = fence(0, OP_RELEASE);
    wait_writes_settle(200);
    if (writes_seen - previous != TRACKER_ENTRIES)
      fail($sformatf("%0d writes issued with acknowledgments held, expected the tracker's %0d",
                     writes_seen - previous, TRACKER_ENTRIES));

    mark          = $realtime;
    writes_before = entry_writes[6];
    freed_entries.push_back(6);
    wait_ack(6, mark);
    first_at = entry_acked_at[6];
    noc_cycles(gap);
    inject(RX_ACK, 6'd6, '0, '0);
    wait_ack(6, first_at);
    if (entry_writes[6] != writes_before)
      fail($sformatf("write of entry 6 reached noc_tx between its acknowledgment at %0.3f ns and the repeat at %0.3f ns, so the repeat was not exercised",
                     first_at, entry_acked_at[6]));

    cycles(150);
    if (entry_writes[6] - writes_before != 1)
      fail($sformatf("CCU sent %0d writes with tracker entry 6 after one acknowledgment of it and a repeat %0d cycles later, expected 1",
                     entry_writes[6] - writes_before, gap));
    if (held_release.done())
      fail($sformatf("release answered while %0d of its acknowledgments are held", TRACKER_ENTRIES - 1));
    hold_acks = 1'b0;
    finish(held_release);
    wait_idle();
    check_receive_credits();
  endtask

  task automatic test_repeated_ack();
    for (int round = 0; round < 3; round++)
      repeated_ack_round(1 + (int'(seed) + round) % 4);
  endtask

  // ====================================================================
  // Tracker entries acknowledged one at a time
  // ====================================================================

  // Dirty lines for half again as many writes as the tracker holds, and a
  // release with acknowledgments held until every entry is in use. The
  // entries are then acknowledged one at a time in random order. While
  // writes still wait, the next write must take the entry just freed,
  // because no other is free.
  task automatic scattered_round();
    command      item;
    command      held_release;
    logic [22:0] tag;
    realtime     mark;
    realtime     last_ack_at;
    longint      entry_before;
    int          open_entries[$];
    int          lines;
    int          previous;
    int          sent_before;
    int          entry;
    int          waited;
    int          high_reused;

    lines = 3 * TRACKER_ENTRIES / 4;
    tag   = fresh_tag();
    for (int index = 0; index < lines; index++)
      item = dirty_line(index % 4, tag, 2 + index / 4, index % 4);
    wait_idle();

    // Tracker filled
    previous         = writes_seen;
    open_writes_most = 0;
    hold_acks        = 1'b1;
    held_release     = fence(0, OP_RELEASE);
    wait_writes_settle(400);
    if (writes_seen - previous != TRACKER_ENTRIES || open_write_at.size() != TRACKER_ENTRIES)
      fail($sformatf("%0d writes issued and %0d unacknowledged with acknowledgments held, expected the tracker's %0d",
                     writes_seen - previous, open_write_at.size(), TRACKER_ENTRIES));

    // Acknowledgments of entries never allocated free nothing
    inject(RX_ACK, 6'(TRACKER_ENTRIES), '0, '0);
    inject(RX_ACK, 6'd63, '0, '0);
    cycles(100);
    if (writes_seen - previous != TRACKER_ENTRIES)
      fail($sformatf("write sent after acknowledgments of entries %0d and 63 with the tracker full",
                     TRACKER_ENTRIES));

    // One acknowledgment at a time
    high_reused = 0;
    last_ack_at = 0.0;
    while (open_write_at.size() > 0) begin
      if (held_release.done())
        fail($sformatf("release answered while %0d of its writes are unacknowledged", open_write_at.size()));
      open_entries.delete();
      foreach (open_write_at[key])
        open_entries.push_back(key);
      entry        = open_entries[random_below(open_entries.size())];
      entry_before = entry_writes[entry];
      sent_before  = writes_seen;
      mark         = $realtime;
      freed_entries.push_back(entry);
      wait_ack(entry, mark);
      last_ack_at = entry_acked_at[entry];
      if (writes_seen - previous < 2 * lines) begin
        waited = 0;
        while (entry_writes[entry] == entry_before && waited < 200) begin
          @(posedge clk_noc);
          waited++;
        end
        if (entry_writes[entry] == entry_before)
          fail($sformatf("entry %0d acknowledged at %0.3f ns not taken again in 200 cycles, with %0d writes waiting",
                         entry, last_ack_at, 2 * lines - (writes_seen - previous)));
        else if (writes_seen != sent_before + 1)
          fail($sformatf("%0d writes sent after the acknowledgment of entry %0d, with no other entry free",
                         writes_seen - sent_before, entry));
        else if (entry >= 16)
          high_reused++;  // beyond a due set of 16 bits
      end
    end
    cycles(20);

    if (writes_seen - previous != 2 * lines)
      fail($sformatf("release of %0d full lines sent %0d writes", lines, writes_seen - previous));
    if (open_writes_most != TRACKER_ENTRIES)
      fail($sformatf("at most %0d writes unacknowledged, expected the tracker's %0d", open_writes_most,
                     TRACKER_ENTRIES));
    if (TRACKER_ENTRIES > 16 && high_reused == 0)
      fail("no entry from 16 up was freed and taken again, so the case was not exercised");
    $display("NOTE  %0d writes, %0d unacknowledged at most, %0d entries from 16 up taken again", writes_seen - previous,
             open_writes_most, high_reused);
    hold_acks = 1'b0;
    finish(held_release);
    if (held_release.answered && held_release.answered_at <= last_ack_at)
      fail($sformatf("release answered at %0.3f ns, before its last acknowledgment at %0.3f ns",
                     held_release.answered_at, last_ack_at));
    wait_idle();
    check_receive_credits();
  endtask

  // Every line dirty and one release, with latencies of 2 to 30 ns each
  // way, so that acknowledgments return out of order with more than 16
  // writes out
  task automatic scattered_drain();
    command      item;
    logic [22:0] tags [2];
    int          previous;
    tags[0] = fresh_tag();
    tags[1] = fresh_tag();
    for (int set = 0; set < 32; set++)
      for (int bank = 0; bank < 4; bank++) begin
        item = dirty_line(bank, tags[0], set, bank);
        item = dirty_line(bank, tags[1], set, bank);
      end
    wait_idle();
    set_latency(2.0, 30.0, 2.0, 30.0);
    previous         = writes_seen;
    open_writes_most = 0;
    release_all(1);
    if (writes_seen - previous != 512)
      fail($sformatf("release of 256 full lines sent %0d writes, expected 512", writes_seen - previous));
    // Writes still crossing to noc_tx and acknowledgments still crossing
    // back hold entries too, so the ports see fewer than the tracker holds
    if (TRACKER_ENTRIES > 16 && open_writes_most <= 16)
      fail($sformatf("at most %0d writes unacknowledged in a release of 256 full lines, so no more than 16 were out",
                     open_writes_most));
    $display("NOTE  release of 256 full lines: %0d writes unacknowledged at most", open_writes_most);
    set_latency(4.0, 8.0, 4.0, 8.0);
    wait_idle();
    credit_probe(2);
  endtask

  task automatic test_scattered_acks();
    for (int round = 0; round < 3; round++)
      scattered_round();
    scattered_drain();
  endtask

  // A fill flit for the line of a missed load reaches noc_rx before the
  // bank's fill request reaches noc_tx, with words that no core stored.
  // The bank has no fill outstanding at the ports yet, so the flit must be
  // dropped and the load answered from the L2's own half 0.
  task automatic early_fill_round(int bank, realtime delay);
    command       item;
    logic [35:0]  line;
    logic [255:0] stray;
    logic [127:0] expected;
    realtime      mark;
    line = make_address(fresh_tag(), 13, bank, 0);
    for (int word = 0; word < 8; word++)
      stray[32 * word +: 32] = ~l2_read(word_of(line) + 34'(word));
    for (int word = 0; word < 4; word++)
      expected[32 * word +: 32] = l2_read(word_of(line) + 34'(word));

    // No core stores to the line, so the load is checked here against the
    // L2's words exactly, in place of the scoreboard
    mark = $realtime;
    first_fill_flit_at[bank] = NEVER;
    item       = make_load(line);
    item.check = 1'b0;
    void'(push(0, item));
    while (!item.accepted)
      @(posedge clk_core);
    #(delay);
    inject(RX_FILL, 6'(bank), half_of(line, 0), stray);
    finish(item);
    if (!(first_fill_flit_at[bank] < fill_request_at[bank] && fill_request_at[bank] > mark))
      fail($sformatf("stray fill flit for bank %0d at %0.3f ns did not come before the fill request at %0.3f ns, so the case was not exercised",
                     bank, first_fill_flit_at[bank], fill_request_at[bank]));
    if (item.answered && item.response === stray[127:0])
      fail($sformatf("load of %09h returned the words of a fill flit that reached noc_rx at %0.3f ns, before bank %0d's fill request at %0.3f ns",
                     line, first_fill_flit_at[bank], bank, fill_request_at[bank]));
    else if (item.answered && item.response !== expected)
      fail($sformatf("load of %09h returned %h, expected the L2's %h", line, item.response, expected));
    for (int row = 0; row < 4; row++)
      item = load(1, make_address(line[35:13], 13, bank, row));
    wait_idle();
    check_receive_credits();
  endtask

  task automatic test_early_fill();
    early_fill_round(2, 2.0);
    for (int bank = 0; bank < 4; bank++)
      early_fill_round(bank, 1.0 + real'(random_below(3)));
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    init();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
    case (test_name)
      "reset_min": watchdog_ns = 150000.0;
      "random":    watchdog_ns = 60000.0;
      "workload":  watchdog_ns = 60000.0;
      default:     watchdog_ns = 40000.0;
    endcase
    load_hit_cycles     = -1;
    drain_flit_permille = -1;
    tag_counter         = 0;
    feeding             = 1'b0;
    foreign_every       = 0;
    rewrite_every       = 0;
    profile             = null;
    core_reset_min      = 10.0;
    noc_reset_min       = 5.0;
    link_wake_cycles    = 2;
    reset_edges         = 0;
    reset_fell_at       = 0.0;
    reset_rose_at       = 0.0;
    scan_en             = 1'b0;
    test_mode           = 1'b0;
    scan_in             = '0;
    rst_core_n          = 1'b0;
    rst_noc_n           = 1'b0;
    $display("RUN test=%s seed=%0d period_ns=%0.3f", test_name, seed, core_period);
    fork
      watchdog();
    join_none

    // Power-on reset of both domains, judged from the third edge on
    repeat (4)
      @(posedge clk_core);
    started = 1'b1;
    #(noc_reset_min + 0.33);
    rst_noc_n  = 1'b1;
    rst_core_n = 1'b1;
    wait_ports_ready();
    cycles(10);

    case (test_name)
      "workload":  test_workload();
      "cache":     test_cache();
      "drain":     test_drain();
      "coherence": test_coherence();
      "random":    test_random();
      "reset_core": test_reset_core();
      "reset_noc": test_reset_noc();
      "reset_min": test_reset_min();
      "scattered_acks": test_scattered_acks();
      "stray_answer_reset": test_stray_answer_reset();
      "repeated_ack": test_repeated_ack();
      "early_fill": test_early_fill();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    final_checks();
    finish_run();
  end

endmodule
