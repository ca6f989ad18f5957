// ======================================================================
// ccu_ref_tb.sv            RTL against reference model, port by port
// ======================================================================

module ccu_ref_tb;

  // ====================================================================
  // Run settings
  // ====================================================================

  localparam int CORE_HALF   = 625;
  localparam int RESET_CORE    = 24;
  localparam int RESET_CORE_PS = 10000;
  localparam int RESET_LINK_PS = 5000;

  localparam logic [1:0] OP_LOAD    = 2'd0;
  localparam logic [1:0] OP_STORE   = 2'd1;
  localparam logic [1:0] OP_ACQUIRE = 2'd2;
  localparam logic [1:0] OP_RELEASE = 2'd3;

  localparam logic [1:0] TX_WRITE  = 2'd0;
  localparam logic [1:0] TX_FILL   = 2'd1;
  localparam logic [1:0] RX_ACK    = 2'd0;
  localparam logic [1:0] RX_FILL   = 2'd1;
  localparam logic [1:0] RX_CONFIG = 2'd2;
  localparam logic [1:0] RX_NONE   = 2'd3;

  longint unsigned seed;
  longint unsigned cycles;
  int unsigned     report_limit;
  int unsigned     resets;
  logic            trace;
  int unsigned     noc_half;
  int unsigned     noc_phase;

  function automatic logic [63:0] hash(input logic [63:0] value);
    logic [63:0] state;
    state = value ^ 64'h9e37_79b9_7f4a_7c15;
    state = (state ^ (state >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    state = (state ^ (state >> 27)) * 64'h94d0_49bb_1331_11eb;
    return state ^ (state >> 31);
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 100000;
    if (!$value$plusargs("report=%d", report_limit))
      report_limit = 10;
    if (!$value$plusargs("resets=%d", resets))
      resets = 4;
    trace = $test$plusargs("trace");
    noc_half  = 495 + int'(hash(seed ^ 64'h51) % 11);
    noc_phase = 1 + int'(hash(seed ^ 64'h77) % 997);
  end

  // ====================================================================
  // Clocks
  // ====================================================================

  // clk_noc edges fall on half picoseconds and reset edges on quarters,
  // so that no two asynchronous events share a time step and the order
  // of simultaneous processes cannot make the two models differ.
  logic clk_core = 1'b0;
  logic clk_noc  = 1'b0;

  initial begin
    #(CORE_HALF);
    forever begin
      clk_core = ~clk_core;
      #(CORE_HALF);
    end
  end

  initial begin
    #(real'(noc_phase) + 0.5);
    forever begin
      clk_noc = ~clk_noc;
      #(noc_half);
    end
  end

  // ====================================================================
  // Ports
  // ====================================================================

  logic         rst_core_n;
  logic         rst_noc_n;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;

  logic         req_valid [4];
  logic [1:0]   req_op    [4];
  logic [3:0]   req_id    [4];
  logic [35:0]  req_addr  [4];
  logic [3:0]   req_wen   [4];
  logic [127:0] req_wdata [4];

  logic         noc_tx_credit;
  logic         noc_rx_valid;
  logic [1:0]   noc_rx_kind;
  logic [5:0]   noc_rx_id;
  logic [30:0]  noc_rx_addr;
  logic [255:0] noc_rx_data;

  logic         dut_req_ready [4];
  logic         dut_rsp_valid [4];
  logic [3:0]   dut_rsp_id    [4];
  logic [127:0] dut_rsp_data  [4];
  logic         dut_tx_valid;
  logic [1:0]   dut_tx_kind;
  logic [5:0]   dut_tx_id;
  logic [30:0]  dut_tx_addr;
  logic [7:0]   dut_tx_mask;
  logic [255:0] dut_tx_data;
  logic         dut_rx_credit;
  logic [15:0]  dut_scan_out;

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

  `define CCU_CORE_PORTS(i, side) \
    .core``i``_req_valid (req_valid[i]), \
    .core``i``_req_ready (side``_req_ready[i]), \
    .core``i``_req_op    (req_op[i]), \
    .core``i``_req_id    (req_id[i]), \
    .core``i``_req_addr  (req_addr[i]), \
    .core``i``_req_wen   (req_wen[i]), \
    .core``i``_req_wdata (req_wdata[i]), \
    .core``i``_rsp_valid (side``_rsp_valid[i]), \
    .core``i``_rsp_id    (side``_rsp_id[i]), \
    .core``i``_rsp_data  (side``_rsp_data[i]),

  `define CCU_LINK_PORTS(side) \
    .noc_tx_valid  (side``_tx_valid), \
    .noc_tx_kind   (side``_tx_kind), \
    .noc_tx_id     (side``_tx_id), \
    .noc_tx_addr   (side``_tx_addr), \
    .noc_tx_mask   (side``_tx_mask), \
    .noc_tx_data   (side``_tx_data), \
    .noc_tx_credit (noc_tx_credit), \
    .noc_rx_valid  (noc_rx_valid), \
    .noc_rx_kind   (noc_rx_kind), \
    .noc_rx_id     (noc_rx_id), \
    .noc_rx_addr   (noc_rx_addr), \
    .noc_rx_data   (noc_rx_data), \
    .noc_rx_credit (side``_rx_credit), \
    .clk_core      (clk_core), \
    .clk_noc       (clk_noc), \
    .rst_core_n    (rst_core_n), \
    .rst_noc_n     (rst_noc_n), \
    .scan_en       (scan_en), \
    .test_mode     (test_mode), \
    .scan_in       (scan_in), \
    .scan_out      (side``_scan_out)

  skopelos_ccu dut (
    `CCU_CORE_PORTS(0, dut)
    `CCU_CORE_PORTS(1, dut)
    `CCU_CORE_PORTS(2, dut)
    `CCU_CORE_PORTS(3, dut)
    `CCU_LINK_PORTS(dut)
  );

  ccu_ref \ref (
    `CCU_CORE_PORTS(0, ref)
    `CCU_CORE_PORTS(1, ref)
    `CCU_CORE_PORTS(2, ref)
    `CCU_CORE_PORTS(3, ref)
    `CCU_LINK_PORTS(ref)
  );

  // ====================================================================
  // Resets
  // ====================================================================

  // A link reset restarts the router port with it, so the router model
  // watches the same pin.
  logic        compare_on = 1'b0;
  logic        stimulus_on = 1'b0;
  int unsigned link_resets = 0;
  int unsigned core_resets = 0;

  task automatic wait_core(input int unsigned count);
    repeat (count) @(posedge clk_core);
  endtask

  // Reset pins change a quarter picosecond off the clock grid. Lengths are
  // the minimum of the specification (10 ns for rst_core_n, 5 ns for
  // rst_noc_n, 10 ns for both), a little more, or much more.
  initial begin
    logic [63:0] draw;
    longint unsigned gap;
    int unsigned kind;
    int unsigned length;

    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
    rst_core_n = 1'b0;
    rst_noc_n  = 1'b0;
    wait_core(RESET_CORE);
    #(0.25);
    rst_noc_n  = 1'b1;
    rst_core_n = 1'b1;
    compare_on  = 1'b1;
    stimulus_on = 1'b1;

    gap = cycles / (64'(resets) + 1);
    for (int unsigned index = 0; index < resets; index++) begin
      draw = hash(seed * 64'd131 + 64'(index));
      wait_core(int'(gap / 2 + draw % (gap / 2 + 1)));
      #(real'(draw[40 +: 10]) + 0.25);
      kind   = int'(draw[50 +: 4]) % 3;
      length = kind == 1 ? RESET_LINK_PS : RESET_CORE_PS;
      if (draw[54 +: 2] == 2'd1)
        length = length + int'(draw[20 +: 12]);
      else if (draw[54 +: 2] >= 2'd2)
        length = length + 10000 + int'(draw[20 +: 16]);
      if (kind == 0) begin
        rst_core_n = 1'b0;
        core_resets++;
      end else if (kind == 1) begin
        rst_noc_n = 1'b0;
        link_resets++;
      end else begin
        rst_core_n = 1'b0;
        rst_noc_n  = 1'b0;
        core_resets++;
        link_resets++;
      end
      if (trace)
        $display("%0t reset core %0b link %0b for %0d ps", $realtime, !rst_core_n, !rst_noc_n, length);
      #(length);
      rst_core_n = 1'b1;
      rst_noc_n  = 1'b1;
      if (trace)
        $display("%0t reset released", $realtime);
    end
  end

  // ====================================================================
  // Cores
  // ====================================================================

  // Each core keeps its request until it is taken and never reuses an id
  // that is still outstanding. Traffic changes character in phases.
  logic [63:0]  core_random = 64'h0;
  longint unsigned core_cycle = 0;
  logic [15:0]  id_busy [4];
  longint unsigned requests = 0;
  longint unsigned responses = 0;
  longint unsigned fences = 0;

  int unsigned  phase_left = 0;
  int unsigned  issue_rate [4];
  int unsigned  load_weight;
  int unsigned  store_weight;
  int unsigned  fence_rate;
  int unsigned  full_row_rate;
  int unsigned  tag_count;
  int unsigned  set_span;
  int unsigned  hammer_bank;
  int unsigned  hammer_rate;
  logic         sweep;
  logic [9:0]   sweep_index [4];
  logic [22:0]  tag_pool [8];
  logic [4:0]   set_base;

  function automatic logic [63:0] next_core_random();
    core_random = core_random ^ (core_random << 13);
    core_random = core_random ^ (core_random >> 7);
    core_random = core_random ^ (core_random << 17);
    return core_random;
  endfunction

  function automatic int unsigned core_draw(input int unsigned range);
    logic [63:0] value;
    value = next_core_random();
    return int'(value[31:0] % range);
  endfunction

  task automatic new_core_phase();
    logic [63:0] value;
    value = next_core_random();
    phase_left    = 500 + core_draw(4000);
    load_weight   = 1 + core_draw(8);
    store_weight  = 1 + core_draw(8);
    fence_rate    = core_draw(4) == 0 ? 0 : 1 + core_draw(4) * core_draw(8);
    full_row_rate = core_draw(101);
    tag_count     = core_draw(3) == 0 ? 1 + core_draw(2) : 2 + core_draw(7);
    set_span      = core_draw(3) == 0 ? 32 : 1 + core_draw(4);
    set_base      = value[12:8];
    hammer_bank   = core_draw(4);
    hammer_rate   = core_draw(3) == 0 ? core_draw(101) : 0;
    sweep         = core_draw(5) == 0;
    for (int core = 0; core < 4; core++)
      issue_rate[core] = core_draw(4) == 0 ? core_draw(20) : 40 + core_draw(61);
  endtask

  task automatic new_request(input int core);
    int unsigned pick;
    int unsigned total;
    logic [3:0]  id;
    logic [35:0] address;
    logic [63:0] value;

    req_valid[core] <= 1'b0;
    if (id_busy[core] == 16'hffff)
      return;
    if (core_draw(100) >= issue_rate[core])
      return;

    id = 4'(core_draw(16));
    while (id_busy[core][id])
      id = id + 4'd1;

    total = load_weight + store_weight;
    pick  = core_draw(1000);
    if (pick < fence_rate)
      req_op[core] <= pick[0] ? OP_ACQUIRE : OP_RELEASE;
    else if (sweep)
      req_op[core] <= OP_STORE;
    else if (core_draw(total) < load_weight)
      req_op[core] <= OP_LOAD;
    else
      req_op[core] <= OP_STORE;

    value = next_core_random();
    address[35:13] = tag_pool[core_draw(tag_count)];
    address[12:8]  = set_base + 5'(core_draw(set_span));
    address[7:6]   = core_draw(100) < hammer_rate ? 2'(hammer_bank) : value[7:6];
    address[5:0]   = value[5:0];

    // A sweep stores whole rows over consecutive lines of one tag, which
    // leaves many fully dirty lines for the next release.
    if (sweep && pick >= fence_rate) begin
      address[35:13] = tag_pool[core];
      address[12:4]  = {sweep_index[core][8:0]};
      sweep_index[core] <= sweep_index[core] + 10'd1;
    end

    req_valid[core] <= 1'b1;
    req_id[core]    <= id;
    req_addr[core]  <= address;
    req_wen[core]   <= (core_draw(100) < full_row_rate || (sweep && pick >= fence_rate))
                       ? 4'hf : value[15:12];
    req_wdata[core] <= {next_core_random(), next_core_random()};
  endtask

  initial begin
    core_random = hash(seed ^ 64'h1234) | 64'h1;
    for (int index = 0; index < 8; index++)
      tag_pool[index] = 23'(hash(seed + 64'(index) * 64'd977));
    for (int core = 0; core < 4; core++) begin
      req_valid[core] = 1'b0;
      req_op[core]    = OP_LOAD;
      req_id[core]    = '0;
      req_addr[core]  = '0;
      req_wen[core]   = '0;
      req_wdata[core] = '0;
      id_busy[core]   = '0;
      sweep_index[core] = '0;
    end
    new_core_phase();
  end

  always @(posedge clk_core) begin
    logic [15:0] busy;

    core_cycle <= core_cycle + 1;
    if (phase_left == 0)
      new_core_phase();
    else
      phase_left <= phase_left - 1;

    for (int core = 0; core < 4; core++) begin
      busy = id_busy[core];
      if (ref_rsp_valid[core]) begin
        busy[ref_rsp_id[core]] = 1'b0;
        responses++;
      end
      if (req_valid[core] && ref_req_ready[core]) begin
        busy[req_id[core]] = 1'b1;
        requests++;
        if (req_op[core] >= OP_ACQUIRE)
          fences++;
      end
      if (!rst_core_n || !rst_noc_n)
        busy = '0;
      id_busy[core] <= busy;

      if (!req_valid[core] || ref_req_ready[core]) begin
        if (stimulus_on)
          new_request(core);
        else
          req_valid[core] <= 1'b0;
      end
    end
  end

  // ====================================================================
  // Router and L2
  // ====================================================================

  // The router buffers the CCU's eight transmit credits and forwards one
  // flit per cycle at most to the L2, which answers after a random delay.
  // Answers leave against the sixteen receive credits, in order of their
  // due cycle, so a fill's two halves stay in order.
  typedef struct {
    logic [1:0]   kind;
    logic [5:0]   id;
    logic [30:0]  addr;
    logic [7:0]   mask;
    logic [255:0] data;
  } flit_t;

  typedef struct {
    longint unsigned due;
    int unsigned     epoch;
    logic [1:0]      kind;
    logic [5:0]      id;
    logic [30:0]     addr;
    logic [255:0]    data;
  } answer_t;

  logic [63:0]     noc_random = 64'h0;
  longint unsigned noc_cycle = 0;
  flit_t           router_queue [$];
  answer_t         answers [$];
  logic [31:0]     l2_words [logic [33:0]];
  int unsigned     rx_credits = 16;
  int unsigned     epoch = 0;
  int unsigned     stale_answers = 0;
  logic            link_in_reset = 1'b1;
  int unsigned     protocol_errors = 0;

  int unsigned     noc_phase_left = 0;
  int unsigned     forward_rate;
  int unsigned     delay_min;
  int unsigned     delay_span;
  int unsigned     config_rate;
  int unsigned     stray_rate;
  logic [5:0]      last_ack_id = '0;
  logic            core_was_up = 1'b0;
  int unsigned     slow_by;
  logic [30:0]     last_fill_line [4] = '{default: '0};

  longint unsigned flits_write = 0;
  longint unsigned flits_fill = 0;
  longint unsigned sent_acks = 0;
  longint unsigned sent_fills = 0;
  longint unsigned sent_configs = 0;

  function automatic logic [63:0] next_noc_random();
    noc_random = noc_random ^ (noc_random << 13);
    noc_random = noc_random ^ (noc_random >> 7);
    noc_random = noc_random ^ (noc_random << 17);
    return noc_random;
  endfunction

  function automatic int unsigned noc_draw(input int unsigned range);
    logic [63:0] value;
    value = next_noc_random();
    return int'(value[31:0] % range);
  endfunction

  task automatic new_noc_phase();
    noc_phase_left = 500 + noc_draw(5000);
    forward_rate   = noc_draw(5) == 0 ? 10 + noc_draw(60) : 100;
    delay_min      = noc_draw(6) == 0 ? 200 + noc_draw(400) : 2 + noc_draw(12);
    delay_span     = noc_draw(4) == 0 ? 1 + noc_draw(200) : 1 + noc_draw(16);
    config_rate    = noc_draw(4) == 0 ? noc_draw(20) : 0;
    stray_rate     = noc_draw(6) == 0 ? noc_draw(5) : 0;
  endtask

  function automatic logic [31:0] l2_read(input logic [33:0] word);
    if (l2_words.exists(word))
      return l2_words[word];
    return 32'(hash({30'h0, word}));
  endfunction

  task automatic push_answer(input longint unsigned due, input logic [1:0] kind,
                             input logic [5:0] id, input logic [30:0] addr,
                             input logic [255:0] data);
    answer_t item;
    int      place;
    item.due   = due;
    item.epoch = epoch;
    item.kind  = kind;
    item.id    = id;
    item.addr  = addr;
    item.data  = data;
    place = answers.size();
    while (place > 0 && answers[place - 1].due > due)
      place--;
    answers.insert(place, item);
  endtask

  function automatic logic [255:0] l2_half(input logic [30:0] half);
    logic [255:0] data;
    for (int word = 0; word < 8; word++)
      data[word * 32 +: 32] = l2_read({half, 3'(word)});
    return data;
  endfunction

  task automatic forward(input flit_t flit);
    longint unsigned due;
    due = noc_cycle + 64'(delay_min) + 64'(noc_draw(delay_span));
    if (flit.kind == TX_WRITE) begin
      flits_write++;
      for (int word = 0; word < 8; word++)
        if (flit.mask[word])
          l2_words[{flit.addr, 3'(word)}] = flit.data[word * 32 +: 32];
      push_answer(due, RX_ACK, flit.id, '0, '0);
    end else if (flit.kind == TX_FILL) begin
      flits_fill++;
      last_fill_line[flit.id[1:0]] = flit.addr;
      push_answer(due, RX_FILL, flit.id, {flit.addr[30:1], 1'b0},
                  l2_half({flit.addr[30:1], 1'b0}));
      push_answer(due + 64'(noc_draw(3)), RX_FILL, flit.id, {flit.addr[30:1], 1'b1},
                  l2_half({flit.addr[30:1], 1'b1}));
    end else begin
      protocol_errors++;
      $display("%0t ps: router got transmit kind %0d", $realtime, flit.kind);
    end
  endtask

  task automatic inject_extra();
    logic [63:0]  value;
    logic [255:0] data;
    int unsigned  pick;
    value = next_noc_random();
    data  = {next_noc_random(), next_noc_random(), next_noc_random(), next_noc_random()};
    pick  = noc_draw(8);
    if (pick < 5) begin
      // region entries cover tags of the traffic pool often enough to hit
      data[0]     = value[0];
      data[1]     = value[1];
      data[31:8]  = {tag_pool[value[4:2]], 1'b0};
      data[63:40] = value[5] ? 24'hff_fffe : {value[30:8], 1'b0};
      push_answer(noc_cycle + 1, RX_CONFIG, 6'(value[12:10]), '0, data);
    end else if (pick == 5) begin
      push_answer(noc_cycle + 1, RX_CONFIG, 6'(8 + int'(value[15:10]) % 56), '0, data);
    end else if (pick == 6) begin
      // a repeat of one half of a bank's latest fill, or a fill for no line
      if (value[60])
        push_answer(noc_cycle + 1, RX_NONE, value[21:16], value[52:22], data);
      else if (value[61])
        push_answer(noc_cycle + 1, RX_FILL, value[21:16],
                    {last_fill_line[value[17:16]][30:1], value[22]}, data);
      else
        push_answer(noc_cycle + 1, RX_FILL, value[21:16], value[52:22], data);
    end else if (value[62]) begin
      push_answer(noc_cycle + 1, RX_ACK, last_ack_id, '0, '0);
    end else begin
      push_answer(noc_cycle + 1, RX_ACK, 6'(48 + value[19:16]), '0, '0);
    end
  endtask

  initial begin
    noc_random = hash(seed ^ 64'h5678) | 64'h1;
    noc_tx_credit = 1'b0;
    noc_rx_valid  = 1'b0;
    noc_rx_kind   = '0;
    noc_rx_id     = '0;
    noc_rx_addr   = '0;
    noc_rx_data   = '0;
    new_noc_phase();
  end

  always @(posedge clk_noc) begin
    answer_t item;
    flit_t   flit;
    int      pick;

    noc_cycle <= noc_cycle + 1;
    if (noc_phase_left == 0)
      new_noc_phase();
    else
      noc_phase_left <= noc_phase_left - 1;

    noc_tx_credit <= 1'b0;
    noc_rx_valid  <= 1'b0;

    // Link reset: the port empties its buffer and marks every answer still
    // in the network as stale. It forwards nothing until they have all
    // come back, and it drops them.
    if (!rst_noc_n) begin
      if (!link_in_reset) begin
        epoch++;
        stale_answers = answers.size();
      end
      link_in_reset = 1'b1;
      router_queue.delete();
      rx_credits = 16;
    end else begin
      link_in_reset = 1'b0;

      if (ref_tx_valid) begin
        flit.kind = ref_tx_kind;
        flit.id   = ref_tx_id;
        flit.addr = ref_tx_addr;
        flit.mask = ref_tx_mask;
        flit.data = ref_tx_data;
        if (router_queue.size() >= 8) begin
          protocol_errors++;
          $display("%0t ps: router buffer overrun", $realtime);
        end else begin
          router_queue.push_back(flit);
        end
      end

      if (ref_rx_credit) begin
        if (rx_credits >= 16) begin
          protocol_errors++;
          $display("%0t ps: receive credit beyond 16", $realtime);
        end else begin
          rx_credits++;
        end
      end

      if (router_queue.size() > 0 && stale_answers == 0 && noc_draw(100) < forward_rate) begin
        forward(router_queue.pop_front());
        noc_tx_credit <= 1'b1;
      end

      // configuration packets are sent often while the core domain alone
      // is in reset, since they must survive it
      if (stimulus_on && (noc_draw(1000) < config_rate + stray_rate
                          || (!rst_core_n && noc_draw(6) == 0)))
        inject_extra();

      // At a core reset alone the L2 often turns slow, so that the stray
      // and repeated acknowledgments below arrive ahead of the answers
      // from before the reset and must not shorten their discard.
      if (core_was_up && !rst_core_n && rst_noc_n && noc_draw(2) == 0) begin
        slow_by = 200 + noc_draw(400);
        foreach (answers[slot])
          answers[slot].due += 64'(slow_by);
      end
      core_was_up = rst_core_n;

      if (stimulus_on && !rst_core_n && noc_draw(2) == 0)
        push_answer(noc_cycle + 1 + 64'(noc_draw(40)), RX_ACK,
                    noc_draw(2) == 0 ? last_ack_id : 6'(48 + noc_draw(16)), '0, '0);

      // stale answers arrive and are dropped at the port
      pick = 0;
      while (pick < answers.size()) begin
        if (answers[pick].epoch != epoch && answers[pick].due <= noc_cycle) begin
          answers.delete(pick);
          stale_answers--;
        end else begin
          pick++;
        end
      end

      if (rx_credits > 0 && answers.size() > 0 && answers[0].due <= noc_cycle
          && answers[0].epoch == epoch) begin
        item = answers.pop_front();
        noc_rx_valid <= 1'b1;
        noc_rx_kind  <= item.kind;
        noc_rx_id    <= item.id;
        noc_rx_addr  <= item.addr;
        noc_rx_data  <= item.data;
        rx_credits--;
        if (item.kind == RX_ACK) begin
          sent_acks++;
          last_ack_id = item.id;
        end
        else if (item.kind == RX_FILL)
          sent_fills++;
        else
          sent_configs++;
      end
    end
  end

  // ====================================================================
  // Comparison
  // ====================================================================

  // A payload that differs while neither side marks it valid is counted
  // apart and printed. The interface leaves such payloads undefined, so
  // only the traffic mismatches and protocol errors fail the run.
  longint unsigned mismatches = 0;
  longint unsigned idle_mismatches = 0;

  task automatic compare(input string port, input logic [255:0] dut_value,
                         input logic [255:0] ref_value, input logic idle,
                         input longint unsigned cycle);
    if (dut_value !== ref_value) begin
      if (idle) begin
        idle_mismatches++;
        if (idle_mismatches <= 64'(report_limit))
          $display("MISMATCH %0t ps cycle %0d %-16s dut %0h ref %0h (payload without valid)",
                   $realtime, cycle, port, dut_value, ref_value);
      end else begin
        mismatches++;
        if (mismatches <= 64'(report_limit))
          $display("MISMATCH %0t ps cycle %0d %-16s dut %0h ref %0h",
                   $realtime, cycle, port, dut_value, ref_value);
      end
    end
  endtask

  always @(posedge clk_core) begin
    logic idle;
    if (compare_on) begin
      for (int core = 0; core < 4; core++) begin
        idle = !dut_rsp_valid[core] && !ref_rsp_valid[core];
        compare($sformatf("core%0d_req_ready", core), 256'(dut_req_ready[core]),
                256'(ref_req_ready[core]), 1'b0, core_cycle);
        compare($sformatf("core%0d_rsp_valid", core), 256'(dut_rsp_valid[core]),
                256'(ref_rsp_valid[core]), 1'b0, core_cycle);
        compare($sformatf("core%0d_rsp_id", core), 256'(dut_rsp_id[core]),
                256'(ref_rsp_id[core]), idle, core_cycle);
        compare($sformatf("core%0d_rsp_data", core), 256'(dut_rsp_data[core]),
                256'(ref_rsp_data[core]), idle, core_cycle);
      end
    end
  end

  // ====================================================================
  // Trace of the port traffic
  // ====================================================================

  initial $timeformat(-12, 1, "", 0);

  always @(posedge clk_core) begin
    if (trace && core_cycle % 500 == 0)
      for (int core = 0; core < 4; core++)
        $display("%0t core%0d status valid %0b ready %0b busy %04h rate %0d", $realtime,
                 core, req_valid[core], ref_req_ready[core], id_busy[core], issue_rate[core]);
    if (trace) begin
      for (int core = 0; core < 4; core++) begin
        if (req_valid[core] && ref_req_ready[core])
          $display("%0t core%0d req op %0d id %0h addr %09h wen %h data %032h", $realtime,
                   core, req_op[core], req_id[core], req_addr[core], req_wen[core], req_wdata[core]);
        if (ref_rsp_valid[core])
          $display("%0t core%0d rsp id %0h data %032h", $realtime,
                   core, ref_rsp_id[core], ref_rsp_data[core]);
        if (dut_rsp_valid[core])
          $display("%0t core%0d dut rsp id %0h data %032h", $realtime,
                   core, dut_rsp_id[core], dut_rsp_data[core]);
      end
    end
  end

  always @(posedge clk_noc) begin
    if (trace) begin
      if (ref_tx_valid)
        $display("%0t noc tx kind %0d id %0d addr %08h mask %02h data %064h", $realtime,
                 ref_tx_kind, ref_tx_id, ref_tx_addr, ref_tx_mask, ref_tx_data);
      if (dut_tx_valid)
        $display("%0t noc dut tx kind %0d id %0d addr %08h mask %02h data %064h", $realtime,
                 dut_tx_kind, dut_tx_id, dut_tx_addr, dut_tx_mask, dut_tx_data);
      if (noc_rx_valid)
        $display("%0t noc rx kind %0d id %0d addr %08h data %064h", $realtime,
                 noc_rx_kind, noc_rx_id, noc_rx_addr, noc_rx_data);
      if (noc_tx_credit)
        $display("%0t noc tx credit", $realtime);
      if (ref_rx_credit)
        $display("%0t noc rx credit", $realtime);
    end
  end

  always @(posedge clk_noc) begin
    logic idle;
    if (compare_on) begin
      idle = !dut_tx_valid && !ref_tx_valid;
      compare("noc_tx_valid",  256'(dut_tx_valid),  256'(ref_tx_valid),  1'b0, noc_cycle);
      compare("noc_tx_kind",   256'(dut_tx_kind),   256'(ref_tx_kind),   idle, noc_cycle);
      compare("noc_tx_id",     256'(dut_tx_id),     256'(ref_tx_id),     idle, noc_cycle);
      compare("noc_tx_addr",   256'(dut_tx_addr),   256'(ref_tx_addr),   idle, noc_cycle);
      compare("noc_tx_mask",   256'(dut_tx_mask),   256'(ref_tx_mask),   idle, noc_cycle);
      compare("noc_tx_data",   256'(dut_tx_data),   256'(ref_tx_data),   idle, noc_cycle);
      compare("noc_rx_credit", 256'(dut_rx_credit), 256'(ref_rx_credit), 1'b0, noc_cycle);
      compare("scan_out",      256'(dut_scan_out),  256'(ref_scan_out),  1'b0, noc_cycle);
    end
  end

  // ====================================================================
  // End of run
  // ====================================================================

  initial begin
    wait (compare_on);
    wait (core_cycle >= cycles);
    stimulus_on = 1'b0;
    wait_core(4000);
    $display("seed %0d: %0d core cycles, %0d noc cycles, %0d core and %0d link resets",
             seed, core_cycle, noc_cycle, core_resets, link_resets);
    $display("seed %0d: %0d requests, %0d fences, %0d responses", seed, requests, fences, responses);
    $display("seed %0d: %0d writes and %0d fill requests sent, %0d acks, %0d fill flits, %0d other received",
             seed, flits_write, flits_fill, sent_acks, sent_fills, sent_configs);
    $display("seed %0d: %0d mismatches, %0d payload mismatches without valid, %0d protocol errors",
             seed, mismatches, idle_mismatches, protocol_errors);
    if (mismatches == 0 && protocol_errors == 0
        && responses > 0 && flits_write > 0 && flits_fill > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
