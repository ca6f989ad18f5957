// ======================================================================
// ccu_tb_noc.sv            Router port, network and L2 model
// ======================================================================

module ccu_tb_noc (
  input  logic         clk_noc,
  input  logic         rst_core_n,
  input  logic         rst_noc_n,
  input  logic         noc_tx_valid,
  input  logic [1:0]   noc_tx_kind,
  input  logic [5:0]   noc_tx_id,
  input  logic [30:0]  noc_tx_addr,
  input  logic [7:0]   noc_tx_mask,
  input  logic [255:0] noc_tx_data,
  output logic         noc_tx_credit,
  output logic         noc_rx_valid,
  output logic [1:0]   noc_rx_kind,
  output logic [5:0]   noc_rx_id,
  output logic [30:0]  noc_rx_addr,
  output logic [255:0] noc_rx_data,
  input  logic         noc_rx_credit
);

  timeunit 1ns;
  timeprecision 1ps;

  import ccu_tb_pkg::*;

  // Flits already in the CCU may leave within 9 ns of rst_core_n falling
  localparam realtime TX_DRAIN_NS = 9.0;

  noc_flit port_buffer[$];
  noc_flit network[$];
  noc_flit held[$];
  noc_flit rx_queue[$];
  longint  credit_due[$];

  noc_flit     write_open [int];
  int          lines_open [logic [30:0]];
  int          fill_open  [4];
  logic [30:0] fill_line  [4];

  int      link_epoch;
  int      core_epoch;
  int      stale_in_network;
  int      answers_before_core_reset;
  int      link_reset_cycles;
  int      core_reset_cycles;
  realtime core_fell_at;
  longint  edge_count;
  longint  flits_taken;
  longint  credits_usable;
  longint  credit_edges[$];
  int      wake_wait;

  initial begin
    noc_tx_credit = 1'b0;
    noc_rx_valid  = 1'b0;
    noc_rx_kind   = '0;
    noc_rx_id     = '0;
    noc_rx_addr   = '0;
    noc_rx_data   = '0;
    link_epoch    = 0;
    core_epoch    = 0;
    stale_in_network          = 0;
    answers_before_core_reset = 0;
    link_reset_cycles         = 0;
    core_reset_cycles         = 0;
    core_fell_at              = 0.0;
    edge_count                = 0;
    flits_taken               = 0;
    credits_usable            = 0;
    wake_wait                 = 0;
    fell_at                   = 0.0;
    for (int bank = 0; bank < 4; bank++) begin
      fill_open[bank] = 0;
      fill_line[bank] = '0;
    end
  end

  function automatic realtime pick(realtime low, realtime high);
    if (high <= low)
      return low;
    return low + (high - low) * real'(random_below(1001)) / 1000.0;
  endfunction

  // Keep the network sorted by due time, so that answers reach the router
  // in the order the L2 produced them
  function automatic void schedule(noc_flit flit);
    int place;
    place = network.size();
    while (place > 0 && network[place - 1].due > flit.due)
      place--;
    network.insert(place, flit);
  endfunction

  // ====================================================================
  // Transmit side: flits from the CCU
  // ====================================================================

  function automatic void take_flit();
    noc_flit flit;
    logic [1:0] bank;
    flit            = new;
    flit.kind       = noc_tx_kind;
    flit.id         = noc_tx_id;
    flit.address    = noc_tx_addr;
    flit.mask       = noc_tx_mask;
    flit.data       = noc_tx_data;
    flit.link_epoch = link_epoch;
    flit.core_epoch = core_epoch;
    flit.answer     = 1'b0;
    flit.injected   = 1'b0;
    if (verbose > 1)
      $display("%0.3f ns noc_tx kind %0d id %0d addr %08h mask %02h", $realtime, noc_tx_kind, noc_tx_id,
               noc_tx_addr, noc_tx_mask);

    // A credit pulse in cycle n allows a flit in cycle n + 2 at the earliest
    while (credit_edges.size() > 0 && credit_edges[0] <= edge_count - 3) begin
      void'(credit_edges.pop_front());
      credits_usable++;
    end
    if (flits_taken - credits_usable >= TX_CREDITS)
      fail($sformatf("CCU sent a flit with no transmit credit (%0d flits against %0d usable credits returned)",
                     flits_taken + 1, credits_usable));
    flits_taken++;
    if (!rst_core_n && $realtime - core_fell_at > TX_DRAIN_NS)
      fail($sformatf("CCU sent a flit %0.2f ns into a core reset", $realtime - core_fell_at));
    else if (answers_before_core_reset > 0)
      fail($sformatf("CCU sent a request while %0d answers to requests from before the core reset were still due",
                     answers_before_core_reset));

    case (noc_tx_kind)
      TX_WRITE: begin
        logic [255:0] outside;
        for (int word = 0; word < 8; word++)
          outside[32 * word +: 32] = noc_tx_mask[word] ? 32'd0 : noc_tx_data[32 * word +: 32];
        if (noc_tx_mask == 0)
          fail($sformatf("write of %08h with an empty word mask", noc_tx_addr));
        if (outside != 0)
          fail($sformatf("write of %08h has data outside its mask %02h", noc_tx_addr, noc_tx_mask));
        if (noc_tx_id >= TRACKER_ENTRIES)
          fail($sformatf("write names tracker entry %0d", noc_tx_id));
        if (write_open.size() >= TRACKER_ENTRIES)
          fail($sformatf("write of %08h makes %0d writes unacknowledged", noc_tx_addr, write_open.size() + 1));
        if (open_words() + $countones(noc_tx_mask) > WORDS_MOST)
          fail($sformatf("write of %08h makes %0d words unacknowledged", noc_tx_addr,
                         open_words() + $countones(noc_tx_mask)));
        if (write_open.exists(int'(noc_tx_id)))
          fail($sformatf("write of %08h reuses tracker entry %0d before its acknowledgment arrived",
                         noc_tx_addr, noc_tx_id));
        if (lines_open.exists(noc_tx_addr) && lines_open[noc_tx_addr] > 0)
          fail($sformatf("second write of half line %08h while the first is unacknowledged", noc_tx_addr));
        write_open[int'(noc_tx_id)] = flit;
        if (write_open.size() > open_writes_most)
          open_writes_most = write_open.size();
        open_write_at[int'(noc_tx_id)] = $realtime;
        lines_open[noc_tx_addr] = lines_open.exists(noc_tx_addr) ? lines_open[noc_tx_addr] + 1 : 1;
        writes_seen++;
        writes_of[noc_tx_addr] = writes_of.exists(noc_tx_addr) ? writes_of[noc_tx_addr] + 1 : 1;
        last_mask_of[noc_tx_addr] = noc_tx_mask;
        pending_answers++;
        last_write_at = $realtime;
        if (measure) begin
          if (measured_flits == 0)
            measure_first = $realtime;
          measure_last = $realtime;
          measured_flits++;
        end
      end
      TX_FILL: begin
        bank = noc_tx_addr[2:1];
        if (noc_tx_addr[0] != 1'b0)
          fail($sformatf("fill request for %08h with the half bit set", noc_tx_addr));
        if (noc_tx_mask != 0 || noc_tx_data != 0)
          fail($sformatf("fill request for %08h carries mask or data", noc_tx_addr));
        if (noc_tx_id != 6'(bank))
          fail($sformatf("fill request for %08h names bank %0d", noc_tx_addr, noc_tx_id));
        if (fill_open[bank] > 0)
          fail($sformatf("second fill request from bank %0d (%08h) while %08h is still being answered",
                         bank, noc_tx_addr, fill_line[bank]));
        for (int half = 0; half < 2; half++)
          if (lines_open.exists({noc_tx_addr[30:1], 1'(half)}) && lines_open[{noc_tx_addr[30:1], 1'(half)}] > 0)
            fail($sformatf("fill request for %08h sent while a write of that line is unacknowledged", noc_tx_addr));
        fill_open[bank] = 2;
        fill_line[bank] = noc_tx_addr;
        fill_requests_seen++;
        fill_requests_of[noc_tx_addr] = fill_requests_of.exists(noc_tx_addr) ? fill_requests_of[noc_tx_addr] + 1 : 1;
        pending_answers += 2;
      end
      default: begin
        fail($sformatf("transmit flit of kind %0d", noc_tx_kind));
      end
    endcase
    port_buffer.push_back(flit);
  endfunction

  function automatic int open_words();
    int words;
    words = 0;
    foreach (write_open[id])
      words += $countones(write_open[id].mask);
    return words;
  endfunction

  // ====================================================================
  // L2
  // ====================================================================

  function automatic noc_flit answer_to(noc_flit request, logic [1:0] kind, logic [30:0] address, logic [255:0] data);
    noc_flit flit;
    flit            = new;
    flit.kind       = kind;
    flit.id         = request.id;
    flit.address    = address;
    flit.mask       = '0;
    flit.data       = data;
    flit.link_epoch = request.link_epoch;
    flit.core_epoch = request.core_epoch;
    flit.answer     = 1'b1;
    flit.injected   = 1'b0;
    return flit;
  endfunction

  function automatic logic [255:0] read_half(logic [30:0] address);
    logic [255:0] data;
    for (int word = 0; word < 8; word++)
      data[32 * word +: 32] = l2_read({address, 3'(word)});
    return data;
  endfunction

  function automatic bit stays_held(noc_flit flit);
    if (flit.kind == RX_FILL)
      return hold_fills;
    if (flit.kind != RX_ACK)
      return 1'b0;
    for (int index = 0; index < freed_entries.size(); index++)
      if (freed_entries[index] == int'(flit.id)) begin
        freed_entries.delete(index);
        return 1'b0;
      end
    return hold_acks || (flit.id < TRACKER_ENTRIES && held_entries[flit.id]);
  endfunction

  function automatic void send_answer(noc_flit flit, realtime extra);
    flit.due = $realtime + extra + pick(answer_latency_min, answer_latency_max);
    if (stays_held(flit))
      held.push_back(flit);
    else
      schedule(flit);
  endfunction

  function automatic void l2_serve(noc_flit request);
    if (request.kind == TX_WRITE && request.link_epoch != link_epoch && link_reset_cycles == 0)
      fail($sformatf("router model performed a write of %08h from before a link reset after the reset",
                     request.address));
    if (request.kind == TX_WRITE) begin
      for (int word = 0; word < 8; word++)
        if (request.mask[word])
          l2_write({request.address, 3'(word)}, request.data[32 * word +: 32], $realtime);
      send_answer(answer_to(request, RX_ACK, request.address, '0), 0.0);
    end else begin
      // Both halves are read now, however long their answers are held
      noc_flit first;
      noc_flit second;
      first  = answer_to(request, RX_FILL, {request.address[30:1], 1'b0}, read_half({request.address[30:1], 1'b0}));
      second = answer_to(request, RX_FILL, {request.address[30:1], 1'b1}, read_half({request.address[30:1], 1'b1}));
      send_answer(first, 0.0);
      second.due = first.due + 1.0;
      if (hold_fills)
        held.push_back(second);
      else
        schedule(second);
    end
  endfunction

  function automatic void release_held();
    noc_flit keep[$];
    foreach (held[index]) begin
      if (stays_held(held[index])) begin
        keep.push_back(held[index]);
      end else begin
        // Fill halves keep their order: half 1 one step behind half 0
        if (held[index].kind == RX_FILL)
          held[index].due = $realtime + answer_latency_min + (held[index].address[0] ? 1.0 : 0.0);
        else
          held[index].due = $realtime + pick(answer_latency_min, answer_latency_max);
        schedule(held[index]);
      end
    end
    held = keep;
  endfunction

  // ====================================================================
  // Receive side: answers and packets to the CCU
  // ====================================================================

  function automatic void deliver(noc_flit flit);
    if (verbose > 1)
      $display("%0.3f ns noc_rx kind %0d id %0d addr %08h%s", $realtime, flit.kind, flit.id, flit.address,
               flit.injected ? " injected" : "");
    noc_rx_valid <= 1'b1;
    noc_rx_kind  <= flit.kind;
    noc_rx_id    <= flit.id;
    noc_rx_addr  <= flit.address;
    noc_rx_data  <= flit.data;
    rx_credits_held--;
    if (flit.injected) begin
      if (flit.kind == RX_CONFIG && flit.id < 8) begin
        if (core_in_reset) begin
          deferred_address.push_back(int'(flit.id));
          deferred_value.push_back(flit.data);
        end else begin
          region_write(int'(flit.id), flit.data, $realtime);
        end
      end
      return;
    end
    pending_answers--;
    if (answers_before_core_reset > 0) begin
      answers_before_core_reset--;
      answers_after_core_reset++;
      last_stale_answer_at = $realtime;
    end
    if (flit.kind == RX_ACK) begin
      noc_flit write;
      acks_sent++;
      if (double_acks) begin
        noc_flit copy;
        copy          = new;
        copy.kind     = RX_ACK;
        copy.id       = flit.id;
        copy.address  = flit.address;
        copy.mask     = '0;
        copy.data     = '0;
        copy.answer   = 1'b0;
        copy.injected = 1'b1;
        rx_queue.push_front(copy);
      end
      if (write_open.exists(int'(flit.id))) begin
        write = write_open[int'(flit.id)];
        for (int word = 0; word < 8; word++)
          if (write.mask[word])
            l2_acked[{write.address, 3'(word)}] = write.data[32 * word +: 32];
        lines_open[write.address]--;
        write_open.delete(int'(flit.id));
        open_write_at.delete(int'(flit.id));
      end
    end else begin
      logic [1:0] bank;
      bank = flit.id[1:0];
      if (fill_open[bank] > 0)
        fill_open[bank]--;

      // A half 0 of another line for the same bank comes between the two
      // halves of a fill and is dropped by the bank
      if (stray_after_half && flit.address[0] == 1'b0) begin
        noc_flit stray;
        stray          = new;
        stray.kind     = RX_FILL;
        stray.id       = flit.id;
        stray.address  = {stray_half_line[30:3], flit.address[2:1], 1'b0};
        stray.mask     = '0;
        stray.data     = ~flit.data;
        stray.answer   = 1'b0;
        stray.injected = 1'b1;
        rx_queue.push_front(stray);
      end

      // A second copy of half 0 finds the half already held and is dropped
      if (duplicate_half && flit.address[0] == 1'b0) begin
        noc_flit copy;
        copy          = new;
        copy.kind     = RX_FILL;
        copy.id       = flit.id;
        copy.address  = flit.address;
        copy.mask     = '0;
        copy.data     = ~flit.data;
        copy.answer   = 1'b0;
        copy.injected = 1'b1;
        rx_queue.push_front(copy);
      end
    end
  endfunction

  // ====================================================================
  // Link reset
  // ====================================================================

  function automatic void reset_port();
    port_buffer.delete();
    rx_queue.delete();
    credit_due.delete();
    write_open.delete();
    lines_open.delete();
    for (int bank = 0; bank < 4; bank++)
      fill_open[bank] = 0;
    rx_credits_held           = RX_CREDITS;
    pending_answers           = 0;
    answers_before_core_reset = 0;
    flits_taken               = 0;
    credits_usable            = 0;
    credit_edges.delete();
    open_write_at.delete();
    noc_rx_valid  <= 1'b0;
    noc_tx_credit <= 1'b0;
  endfunction

  // Writes that the port forwarded before its reset reach the L2 while
  // rst_noc_n is low, as the router rules after a link reset require
  function automatic void perform_stale_writes();
    noc_flit keep[$];
    noc_flit stale[$];
    foreach (network[index]) begin
      if (!network[index].answer && network[index].kind == TX_WRITE && network[index].link_epoch != link_epoch)
        stale.push_back(network[index]);
      else
        keep.push_back(network[index]);
    end
    network = keep;
    foreach (stale[index])
      l2_serve(stale[index]);
    stale_writes_performed += stale.size();
  endfunction

  function automatic int count_stale();
    int count;
    count = 0;
    foreach (network[index])
      if (network[index].link_epoch != link_epoch)
        count++;
    foreach (held[index])
      if (held[index].link_epoch != link_epoch)
        count++;
    return count;
  endfunction

  // ====================================================================
  // Cycle
  // ====================================================================

  realtime fell_at;

  always @(negedge rst_core_n)
    fell_at = $realtime;

  always @(posedge clk_noc) begin
    noc_rx_valid  <= 1'b0;
    noc_tx_credit <= 1'b0;
    edge_count++;

    // Link reset of the router port
    if (!rst_noc_n) begin
      if (link_reset_cycles == 0)
        link_epoch++;
      link_reset_cycles++;
      reset_port();
      perform_stale_writes();
    end else begin
      if (link_reset_cycles > 0)
        wake_wait = link_wake_cycles;
      link_reset_cycles = 0;
    end

    // Every flit sent while rst_core_n is low counts as sent before the
    // reset, so the answers due when the pin rises must all arrive first
    if (!rst_core_n) begin
      if (core_reset_cycles == 0)
        core_fell_at = fell_at;
      core_reset_cycles++;
    end else if (core_reset_cycles > 0) begin
      core_reset_cycles = 0;
      core_epoch++;
      if (rst_noc_n)
        answers_before_core_reset = pending_answers;
    end

    if (rst_noc_n && started) begin
      if (noc_tx_valid)
        take_flit();

      if (noc_rx_credit) begin
        rx_credits_held++;
        if (rx_credits_held > RX_CREDITS)
          fail($sformatf("CCU returned a receive credit the router did not give (%0d held)", rx_credits_held));
      end

      // Network and L2, in due order
      release_held();
      while (network.size() > 0 && network[0].due <= $realtime) begin
        noc_flit flit;
        flit = network.pop_front();
        if (!flit.answer)
          l2_serve(flit);
        else if (flit.link_epoch == link_epoch)
          rx_queue.push_back(flit);
        else
          stale_discarded++;
      end
      stale_in_network = count_stale();

      // Forward one request while no stale answer is still on its way
      if (port_buffer.size() > 0 && !hold_forward && stale_in_network == 0
          && random_below(100) >= forward_stall_percent) begin
        noc_flit flit;
        flit     = port_buffer.pop_front();
        flit.due = $realtime + pick(request_latency_min, request_latency_max);
        schedule(flit);
        credit_due.push_back(noc_cycle + credit_delay);
      end
      if (credit_due.size() > 0 && credit_due[0] <= noc_cycle) begin
        void'(credit_due.pop_front());
        noc_tx_credit <= 1'b1;
        credit_edges.push_back(edge_count);
      end
      tx_flits_held = port_buffer.size() + credit_due.size();
      router_items  = port_buffer.size() + network.size() + held.size() + rx_queue.size()
                      + credit_due.size() + injections.items.size();

      // Packets to inject join the answers
      while (injections.items.size() > 0)
        rx_queue.push_back(injections.items.pop_front());

      if (wake_wait > 0) begin
        wake_wait--;
      end else if (rx_queue.size() > 0 && rx_credits_held > 0 && random_below(100) >= rx_stall_percent) begin
        deliver(rx_queue.pop_front());
      end
    end
  end

endmodule
