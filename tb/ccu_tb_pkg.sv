// ======================================================================
// ccu_tb_pkg.sv            Testbench state, scoreboard and L2 memory
// ======================================================================

`ifndef CCU_TRACKER_ENTRIES
`define CCU_TRACKER_ENTRIES 16
`endif

package ccu_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ====================================================================
  // Encodings and link sizes
  // ====================================================================

  localparam logic [1:0] OP_LOAD    = 2'd0;
  localparam logic [1:0] OP_STORE   = 2'd1;
  localparam logic [1:0] OP_ACQUIRE = 2'd2;
  localparam logic [1:0] OP_RELEASE = 2'd3;

  localparam logic [1:0] TX_WRITE   = 2'd0;
  localparam logic [1:0] TX_FILL    = 2'd1;
  localparam logic [1:0] RX_ACK     = 2'd0;
  localparam logic [1:0] RX_FILL    = 2'd1;
  localparam logic [1:0] RX_CONFIG  = 2'd2;
  localparam logic [1:0] RX_NONE    = 2'd3;

  localparam int TX_CREDITS      = 8;
  localparam int RX_CREDITS      = 16;
  localparam int WORDS_MOST      = 256;
  localparam int CORES           = 4;
  localparam int IDS             = 16;

  // Tracker size of the specification, section 5.7. The bench may not
  // read the parameter of dut, so a build with another size sets
  // CCU_TRACKER_ENTRIES for the bench and the reference model as well.
  localparam int TRACKER_ENTRIES = `CCU_TRACKER_ENTRIES;

  localparam realtime NEVER     = 1.0e15;

  // Stores never touch these tags, so that another cluster's writes to
  // them cannot race a store of our own.
  localparam logic [22:0] FOREIGN_TAG = 23'h7F0000;

  // ====================================================================
  // Run state
  // ====================================================================

  string           test_name;
  int              verbose;
  int unsigned     seed;
  int              errors;
  int              notes;
  longint          core_cycle;
  longint          noc_cycle;
  realtime         core_period;
  logic            core_in_reset;
  logic            noc_in_reset;

  // Outputs are judged only once the power-on reset has acted
  bit              started;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    notes++;
    if (notes <= 200)
      $display("NOTE  %0.3f ns: %s", $realtime, message);
  endfunction

  // ====================================================================
  // Random numbers
  // ====================================================================

  // Own generator, so that a run repeats whatever seed the simulator uses
  longint unsigned prng_state;

  function automatic void seed_random(int unsigned value);
    prng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(value) * 64'hBF58_476D_1CE4_E5B9);
    if (prng_state == 0)
      prng_state = 1;
  endfunction

  function automatic int unsigned random32();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 7;
    prng_state ^= prng_state << 17;
    return prng_state[31:0] ^ prng_state[63:32];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0)
      return 0;
    return random32() % limit;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // ====================================================================
  // Addresses
  // ====================================================================

  function automatic logic [35:0] make_address(logic [22:0] tag, int set, int bank, int row);
    logic [35:0] address;
    address = '0;
    address[35:13] = tag;
    address[12:8]  = 5'(set);
    address[7:6]   = 2'(bank);
    address[5:4]   = 2'(row);
    return address;
  endfunction

  function automatic bit [33:0] word_of(logic [35:0] address);
    return address[35:2];
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] state;
    state = value ^ 64'h9E37_79B9_7F4A_7C15;
    state = (state ^ (state >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    state = (state ^ (state >> 27)) * 64'h94D0_49BB_1331_11EB;
    return state ^ (state >> 31);
  endfunction

  // L2 contents before any write: a hash of the word address
  function automatic logic [31:0] initial_word(bit [33:0] word);
    logic [63:0] hashed;
    hashed = mix64({30'd0, word} ^ 64'h5C0F_E105_0000_0000);
    return hashed[31:0];
  endfunction

  // ====================================================================
  // Region table model
  // ====================================================================

  logic        region_valid  [8];
  logic        region_shared [8];
  logic [23:0] region_base   [8];
  logic [23:0] region_mask   [8];

  // A table write is in force once the decoder has had time to load it.
  // Until an acquire has cleared every line after it, lines filled under
  // either table may be cached, so no line counts as certainly shared.
  localparam realtime TABLE_SETTLE_NS = 60.0;
  bit          table_pending;
  realtime     table_written_at;
  bit          table_uncertain;

  function automatic void region_reset();
    for (int entry = 0; entry < 8; entry++) begin
      region_valid[entry]  = 1'b0;
      region_shared[entry] = 1'b0;
      region_base[entry]   = '0;
      region_mask[entry]   = '0;
    end
    table_pending   = 1'b0;
    table_uncertain = 1'b0;
  endfunction

  function automatic void region_write(int entry, logic [255:0] value, realtime when);
    region_valid[entry]  = value[0];
    region_shared[entry] = value[1];
    region_base[entry]   = value[31:8];
    region_mask[entry]   = value[63:40];
    table_pending        = 1'b1;
    table_written_at     = when;
  endfunction

  function automatic bit region_is_shared(logic [35:0] address);
    for (int entry = 0; entry < 8; entry++)
      if (region_valid[entry] && (((address[35:12] ^ region_base[entry]) & region_mask[entry]) == 0))
        return region_shared[entry];
    return 1'b1;
  endfunction

  // ====================================================================
  // L2 memory
  // ====================================================================

  class word_versions;
    realtime     since[$];
    logic [31:0] value[$];
  endclass

  // Every value each written word has held, and the value that the CCU
  // has been told is written (its acknowledgment delivered)
  word_versions l2_versions [bit [33:0]];
  logic [31:0]  l2_acked    [bit [33:0]];

  function automatic logic [31:0] l2_read(bit [33:0] word);
    if (l2_versions.exists(word))
      return l2_versions[word].value[l2_versions[word].value.size() - 1];
    return initial_word(word);
  endfunction

  function automatic logic [31:0] l2_read_acked(bit [33:0] word);
    if (l2_acked.exists(word))
      return l2_acked[word];
    return initial_word(word);
  endfunction

  function automatic void l2_write(bit [33:0] word, logic [31:0] value, realtime when);
    if (!l2_versions.exists(word)) begin
      l2_versions[word] = new;
      l2_versions[word].since.push_back(0.0);
      l2_versions[word].value.push_back(initial_word(word));
    end
    if (l2_read(word) !== value) begin
      l2_versions[word].since.push_back(when);
      l2_versions[word].value.push_back(value);
    end
  endfunction

  // Another cluster's write, seen by this cluster only after an acquire
  function automatic void foreign_write(bit [33:0] word, logic [31:0] value);
    l2_write(word, value, $realtime);
    l2_acked[word] = value;
  endfunction

  // Whether value was the word's L2 contents at some time in [earliest, latest]
  function automatic bit l2_held(bit [33:0] word, realtime earliest, realtime latest, logic [31:0] value);
    int count;
    if (!l2_versions.exists(word))
      return value === initial_word(word);
    count = l2_versions[word].value.size();
    for (int index = 0; index < count; index++) begin
      realtime start;
      realtime finish;
      start  = l2_versions[word].since[index];
      finish = (index + 1 < count) ? l2_versions[word].since[index + 1] : NEVER;
      if (start <= latest && finish > earliest && l2_versions[word].value[index] === value)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // ====================================================================
  // Stores and fences seen at the core ports
  // ====================================================================

  class store_record;
    int          core;
    realtime     accepted;
    realtime     answered;
    logic [31:0] value;
  endclass

  class word_stores;
    store_record list[$];
  endclass

  class fence_record;
    int          core;
    logic [1:0]  op;
    realtime     accepted;
    realtime     answered;
    bit          clears_all;
    bit          classes_known;
  endclass

  word_stores  stores [bit [33:0]];
  fence_record acquires[$];
  int          releases_checked;
  longint      words_checked;

  // Start of the current reset epoch: cache contents from before it are lost
  realtime epoch_start;

  // Requests of one core reach one bank in order, so a core sees its own
  // earlier store to a word even before that store is answered.
  bit same_core_order;

  // Loads and releases in flight, by core and id, for pruning histories
  realtime open_since [CORES][IDS];

  function automatic realtime oldest_open();
    realtime oldest;
    oldest = $realtime;
    for (int core = 0; core < CORES; core++)
      for (int id = 0; id < IDS; id++)
        if (open_since[core][id] < oldest)
          oldest = open_since[core][id];
    return oldest;
  endfunction

  function automatic bit ordered_before(store_record store, int core, realtime accepted);
    if (store.answered < accepted)
      return 1'b1;
    return same_core_order && store.core == core && store.accepted < accepted;
  endfunction

  // Whether store first was certainly performed before store second
  function automatic bit store_precedes(store_record first, store_record second);
    if (first.answered < second.accepted)
      return 1'b1;
    return same_core_order && first.core == second.core && first.accepted < second.accepted;
  endfunction

  // Drop stores that no load still in flight or yet to come can see
  function automatic void prune(bit [33:0] word);
    realtime     oldest;
    store_record list[$];
    store_record kept[$];
    oldest = oldest_open();
    list   = stores[word].list;
    foreach (list[index]) begin
      bit dead;
      dead = 1'b0;
      foreach (list[later])
        if (store_precedes(list[index], list[later]) && list[later].answered < oldest)
          dead = 1'b1;
      if (!dead)
        kept.push_back(list[index]);
    end
    stores[word].list = kept;
  endfunction

  function automatic store_record store_accepted(int core, bit [33:0] word, logic [31:0] value);
    store_record record;
    record          = new;
    record.core     = core;
    record.accepted = $realtime;
    record.answered = NEVER;
    record.value    = value;
    if (!stores.exists(word))
      stores[word] = new;
    else if (stores[word].list.size() > 8)
      prune(word);
    stores[word].list.push_back(record);
    return record;
  endfunction

  function automatic void acquire_accepted(fence_record fence);
    fence.clears_all    = 1'b0;
    fence.classes_known = !table_uncertain && !table_pending;
    if (table_pending) begin
      if ($realtime - table_written_at > TABLE_SETTLE_NS) begin
        fence.clears_all = 1'b1;
        table_pending    = 1'b0;
        table_uncertain  = 1'b0;
      end else begin
        table_uncertain  = 1'b1;
      end
    end
    acquires.push_back(fence);
  endfunction

  // Earliest time from which a clean word's cached copy can date
  function automatic realtime clean_since(logic [35:0] address, int core, realtime accepted);
    bit shared;
    shared = region_is_shared(address);
    for (int index = acquires.size() - 1; index >= 0; index--) begin
      if (acquires[index].accepted < epoch_start)
        break;
      if (acquires[index].answered < accepted
          && (acquires[index].clears_all || (acquires[index].classes_known && shared)))
        return acquires[index].accepted;
    end
    return epoch_start;
  endfunction

  // Whether a request may see value from the list, and whether some store
  // of the list certainly precedes the request
  function automatic bit store_visible(store_record list[$], int core, realtime accepted,
                                       realtime finished, logic [31:0] value, output bit settled);
    settled = 1'b0;
    foreach (list[index])
      if (ordered_before(list[index], core, accepted))
        settled = 1'b1;
    foreach (list[index]) begin
      bit hidden;
      if (list[index].accepted >= finished || list[index].value !== value)
        continue;
      if (same_core_order && list[index].core == core && list[index].accepted > accepted)
        continue;
      hidden = 1'b0;
      foreach (list[later])
        if (store_precedes(list[index], list[later]) && ordered_before(list[later], core, accepted))
          hidden = 1'b1;
      if (!hidden)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Values that a load of one word may return
  function automatic bit load_allowed(bit [33:0] word, logic [35:0] address, int core,
                                      realtime accepted, realtime answered, logic [31:0] value);
    bit settled;
    settled = 1'b0;
    if (stores.exists(word))
      if (store_visible(stores[word].list, core, accepted, answered, value, settled))
        return 1'b1;
    if (settled)
      return 1'b0;
    return l2_held(word, clean_since(address, core, accepted), answered, value);
  endfunction

  function automatic string expected_text(bit [33:0] word);
    string       text;
    store_record list[$];
    text = $sformatf("L2 %08h", l2_read(word));
    if (stores.exists(word)) begin
      list = stores[word].list;
      foreach (list[index])
        text = {text, $sformatf(", store %08h by core %0d (%0.3f..%0.3f)", list[index].value,
                                list[index].core, list[index].accepted, list[index].answered)};
    end
    return text;
  endfunction

  function automatic void check_load(int core, int id, logic [35:0] address, realtime accepted,
                                     realtime answered, logic [127:0] data);
    for (int index = 0; index < 4; index++) begin
      bit [33:0]   word;
      logic [31:0] value;
      word  = {address[35:4], 2'(index)};
      value = data[32 * index +: 32];
      if (!load_allowed(word, {word, 2'b00}, core, accepted, answered, value))
        fail($sformatf("core %0d load id %0d of %09h word %0d returned %08h; allowed: %s",
                       core, id, address, index, value, expected_text(word)));
    end
  endfunction

  // Every word stored before a release was accepted must be in the L2,
  // acknowledged, by the time the release is answered.
  function automatic void check_release(int core, realtime accepted, realtime answered);
    int checked;
    checked = 0;
    foreach (stores[word]) begin
      bit          settled;
      logic [31:0] held;
      held = l2_read_acked(word);
      if (store_visible(stores[word].list, core, accepted, answered, held, settled))
        checked++;
      else if (settled)
        fail($sformatf("release by core %0d answered while L2 word %09h holds %08h (acknowledged); expected: %s",
                       core, {word, 2'b00}, held, expected_text(word)));
    end
    foreach (open_write_at[id])
      if (open_write_at[id] < accepted)
        fail($sformatf("release by core %0d answered while the write in entry %0d, sent before the release, is unacknowledged",
                       core, id));
    releases_checked++;
    words_checked += checked;
  endfunction

  // A reset of either domain loses the cache, so the store history ends
  function automatic void start_epoch(realtime when);
    stores.delete();
    acquires.delete();
    epoch_start = when;
    region_reset();
  endfunction

  // ====================================================================
  // Core commands
  // ====================================================================

  class command;
    logic [1:0]   op;
    logic [35:0]  address;
    logic [3:0]   enables;
    logic [127:0] data;
    int           gap;
    int           id;
    bit           check;
    // filled in by the core driver
    bit           accepted;
    bit           answered;
    bit           dropped;
    realtime      accepted_at;
    realtime      answered_at;
    longint       accept_cycle;
    longint       answer_cycle;
    logic [127:0] response;
    store_record  words[4];
    fence_record  fence;

    function new();
      op       = OP_LOAD;
      address  = '0;
      enables  = '0;
      data     = '0;
      gap      = 0;
      id       = -1;
      check    = 1'b1;
      accepted = 1'b0;
      answered = 1'b0;
      dropped  = 1'b0;
    endfunction

    function bit done();
      return answered || dropped;
    endfunction
  endclass

  class command_queue;
    command items[$];
  endclass

  command_queue queues[CORES];
  int           outstanding[CORES];
  int           answered_count[CORES];
  bit           hold_valid_in_reset;
  bit           random_ids[CORES];

  function automatic command make_load(logic [35:0] address, int gap = 0);
    command item;
    item         = new;
    item.op      = OP_LOAD;
    item.address = address;
    item.gap     = gap;
    return item;
  endfunction

  function automatic command make_store(logic [35:0] address, logic [3:0] enables, logic [127:0] data, int gap = 0);
    command item;
    item         = new;
    item.op      = OP_STORE;
    item.address = address;
    item.enables = enables;
    item.data    = data;
    item.gap     = gap;
    return item;
  endfunction

  function automatic command make_fence(logic [1:0] op, int gap = 0);
    command item;
    item     = new;
    item.op  = op;
    item.gap = gap;
    return item;
  endfunction

  function automatic command push(int core, command item);
    queues[core].items.push_back(item);
    return item;
  endfunction

  function automatic bit core_idle(int core);
    return queues[core].items.size() == 0 && outstanding[core] == 0;
  endfunction

  function automatic bit all_idle();
    for (int core = 0; core < CORES; core++)
      if (!core_idle(core))
        return 1'b0;
    return 1'b1;
  endfunction


  // ====================================================================
  // Random traffic
  // ====================================================================

  class traffic;
    int          load_weight;
    int          store_weight;
    int          acquire_weight;
    int          release_weight;
    int          foreign_percent;
    int          full_percent;
    int          gap_most;
    logic [22:0] tags[$];
    logic [22:0] foreign_tags[$];
    int          sets[$];
    int          banks[$];
    logic [63:0] region;

    function new();
      load_weight     = 45;
      store_weight    = 45;
      acquire_weight  = 5;
      release_weight  = 5;
      foreign_percent = 15;
      full_percent    = 30;
      gap_most        = 2;
      region          = '0;
      for (int bank = 0; bank < 4; bank++)
        banks.push_back(bank);
    endfunction

    function logic [35:0] pick_address(bit foreign);
      logic [22:0] tag;
      if (foreign && foreign_tags.size() > 0)
        tag = foreign_tags[random_below(foreign_tags.size())];
      else
        tag = tags[random_below(tags.size())];
      return make_address(tag, sets[random_below(sets.size())], banks[random_below(banks.size())],
                          int'(random_below(4)));
    endfunction

    function bit [33:0] foreign_word();
      logic [35:0] address;
      address = pick_address(1'b1);
      return {address[35:4], 2'(random_below(4))};
    endfunction

    function command next();
      int     total;
      int     draw;
      command item;
      item     = new;
      item.gap = int'(random_below(gap_most + 1));
      total    = load_weight + store_weight + acquire_weight + release_weight;
      draw     = int'(random_below(total));
      if (draw < load_weight) begin
        item.op      = OP_LOAD;
        item.address = pick_address(random_below(100) < foreign_percent);
      end else if (draw < load_weight + store_weight) begin
        item.op      = OP_STORE;
        item.address = pick_address(1'b0);
        item.enables = (random_below(100) < full_percent) ? 4'hF : 4'(random_range(0, 15));
        item.data    = random128();
      end else if (draw < load_weight + store_weight + acquire_weight) begin
        item.op      = OP_ACQUIRE;
      end else begin
        item.op      = OP_RELEASE;
      end
      return item;
    endfunction
  endclass

  // ====================================================================
  // Router and L2 controls
  // ====================================================================

  class noc_flit;
    logic [1:0]   kind;
    logic [5:0]   id;
    logic [30:0]  address;
    logic [7:0]   mask;
    logic [255:0] data;
    realtime      due;
    int           link_epoch;
    int           core_epoch;
    bit           answer;
    bit           injected;
  endclass

  class flit_queue;
    noc_flit items[$];
  endclass

  // Latencies in ns: router to L2, L2 to router, and credit return
  realtime request_latency_min;
  realtime request_latency_max;
  realtime answer_latency_min;
  realtime answer_latency_max;
  int      credit_delay;
  int      rx_stall_percent;
  int      forward_stall_percent;
  bit      hold_acks;
  bit      hold_fills;
  bit      hold_forward;
  int      link_wake_cycles;

  // Acknowledgments held by tracker entry. An entry in freed_entries lets
  // its next held acknowledgment go whatever the holds, once.
  bit      held_entries [TRACKER_ENTRIES];
  int      freed_entries[$];

  // Each acknowledgment followed by a copy in the next cycle
  bit      double_acks;

  flit_queue injections;

  // Statistics
  int      writes_seen;
  int      fill_requests_seen;
  int      fill_requests_of [logic [30:0]];
  int      acks_sent;
  int      open_writes_most;
  int      rx_credits_held;
  int      tx_flits_held;
  int      pending_answers;
  int      router_items;
  int      stale_discarded;
  int      answers_after_core_reset;
  realtime last_stale_answer_at;
  int      stale_writes_performed;
  bit      duplicate_half;
  bit          stray_after_half;
  logic [30:0] stray_half_line;

  // Writes at the router whose acknowledgment has not reached the CCU, by
  // tracker entry, with the time the router took them
  realtime open_write_at [int];

  // Region entries that arrived during a core reset, applied at its end
  int          deferred_address[$];
  logic [255:0] deferred_value[$];
  int      writes_of [logic [30:0]];
  logic [7:0] last_mask_of [logic [30:0]];

  bit      measure;
  int      measured_flits;
  realtime measure_first;
  realtime measure_last;
  realtime last_write_at;

  function automatic void inject(logic [1:0] kind, logic [5:0] id, logic [30:0] address, logic [255:0] data);
    noc_flit flit;
    flit          = new;
    flit.kind     = kind;
    flit.id       = id;
    flit.address  = address;
    flit.mask     = '0;
    flit.data     = data;
    flit.due      = 0.0;
    flit.answer   = 1'b0;
    flit.injected = 1'b1;
    injections.items.push_back(flit);
  endfunction

  function automatic void configure(int address, logic [63:0] value);
    inject(RX_CONFIG, 6'(address), '0, {192'd0, value});
  endfunction

  function automatic logic [63:0] region_value(bit valid, bit shared, logic [23:0] base, logic [23:0] mask);
    logic [63:0] value;
    value        = '0;
    value[0]     = valid;
    value[1]     = shared;
    value[31:8]  = base;
    value[63:40] = mask;
    return value;
  endfunction

  function automatic void set_latency(realtime request_min, realtime request_max,
                                     realtime answer_min, realtime answer_max);
    request_latency_min = request_min;
    request_latency_max = request_max;
    answer_latency_min  = answer_min;
    answer_latency_max  = answer_max;
  endfunction

  // ====================================================================
  // Start of run
  // ====================================================================

  function automatic void init();
    errors              = 0;
    if (!$value$plusargs("verbose=%d", verbose))
      verbose = 0;
    notes               = 0;
    core_cycle          = 0;
    noc_cycle           = 0;
    core_in_reset       = 1'b1;
    started             = 1'b0;
    noc_in_reset        = 1'b1;
    same_core_order     = 1'b1;
    hold_valid_in_reset = 1'b0;
    releases_checked    = 0;
    words_checked       = 0;
    epoch_start         = 0.0;
    table_written_at    = 0.0;
    region_reset();
    for (int core = 0; core < CORES; core++) begin
      queues[core]         = new;
      random_ids[core]     = 1'b0;
      outstanding[core]    = 0;
      answered_count[core] = 0;
      for (int id = 0; id < IDS; id++)
        open_since[core][id] = NEVER;
    end
    injections            = new;
    set_latency(4.0, 8.0, 4.0, 8.0);
    credit_delay          = 1;
    rx_stall_percent      = 0;
    forward_stall_percent = 0;
    hold_acks             = 1'b0;
    hold_fills            = 1'b0;
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++)
      held_entries[entry] = 1'b0;
    freed_entries.delete();
    double_acks           = 1'b0;
    hold_forward          = 1'b0;
    link_wake_cycles      = 0;
    writes_seen           = 0;
    fill_requests_seen    = 0;
    acks_sent             = 0;
    open_writes_most      = 0;
    rx_credits_held       = RX_CREDITS;
    tx_flits_held         = 0;
    pending_answers       = 0;
    router_items          = 0;
    stale_discarded       = 0;
    answers_after_core_reset = 0;
    last_stale_answer_at     = 0.0;
    stale_writes_performed   = 0;
    duplicate_half        = 1'b0;
    stray_after_half      = 1'b0;
    stray_half_line       = '0;
    measure               = 1'b0;
    measured_flits        = 0;
    measure_first         = 0.0;
    measure_last          = 0.0;
    last_write_at         = 0.0;
  endfunction

endpackage
