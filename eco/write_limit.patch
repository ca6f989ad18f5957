diff --git a/designs/skopelos_ccu.json b/designs/skopelos_ccu.json
index 58b5771..25e799f 100644
--- a/designs/skopelos_ccu.json
+++ b/designs/skopelos_ccu.json
@@ -94,7 +94,9 @@
       "+test=reset_min +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
       "+test=stray_answer_reset +seed=13",
       "+test=repeated_ack +seed=14",
-      "+test=early_fill +seed=15"
+      "+test=early_fill +seed=15",
+      "+test=limit +seed=8",
+      "+test=limit_change +seed=9"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/mk/sim.mk b/mk/sim.mk
index b0638f2..1c6d20b 100644
--- a/mk/sim.mk
+++ b/mk/sim.mk
@@ -17,7 +17,9 @@ SIM_RUNS     ?= test=workload,seed=1 \
                 test=reset_min,seed=7,verilator+rand+reset+2,verilator+seed+7 \
                 test=stray_answer_reset,seed=13 \
                 test=repeated_ack,seed=14 \
-                test=early_fill,seed=15
+                test=early_fill,seed=15 \
+                test=limit,seed=8 \
+                test=limit_change,seed=9
 
 SIM_BENCH    := tb/ccu_tb_pkg.sv \
                 tb/ccu_tb_core.sv \
@@ -42,9 +44,9 @@ SIM_FLAGS    := --binary --timing --timescale 1ns/1ps \
                 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
                 --build-jobs $(THREADS) -CFLAGS -O1
 
-$(SIM_DIR)/top/Vccu_tb: $(SIM_SOURCES) mk/sim.mk
+$(SIM_DIR)/top/Vccu_tb: $(SIM_SOURCES) $(wildcard tb/*.svh) mk/sim.mk
 	@mkdir -p $(SIM_DIR)/top
-	verilator $(SIM_FLAGS) --top-module ccu_tb --Mdir $(SIM_DIR)/top -o Vccu_tb $(SIM_SOURCES) \
+	verilator $(SIM_FLAGS) -Itb --top-module ccu_tb --Mdir $(SIM_DIR)/top -o Vccu_tb $(SIM_SOURCES) \
 	  > $(SIM_DIR)/top/build.log 2>&1 || { grep -m 20 '%Error' $(SIM_DIR)/top/build.log; exit 1; }
 
 $(SIM_DIR)/drain/Vccu_drain_tb: $(DRAIN_SOURCES) mk/sim.mk
diff --git a/model/ref/ccu_ref.sv b/model/ref/ccu_ref.sv
index 1e32621..5af1a86 100644
--- a/model/ref/ccu_ref.sv
+++ b/model/ref/ccu_ref.sv
@@ -210,6 +210,7 @@ module ccu_ref (
   logic [5:0]   entry_id;
   logic [30:0]  entry_addr;
   logic [255:0] entry_data;
+  logic [8:0]   write_limit;
 
   ccu_ref_link u_link (
     .clk_core         (clk_core),
@@ -301,7 +302,7 @@ module ccu_ref (
     .row_data         (row_data),
     .release_start    (walk_start_q),
     .release_done     (release_done),
-    .issue_limit      (9'd256),
+    .issue_limit      (write_limit),
     .tx_valid         (tx_valid),
     .tx_kind          (tx_kind),
     .tx_id            (tx_id),
@@ -387,6 +388,7 @@ module ccu_ref (
       end
       for (int entry = 0; entry < 8; entry++)
         region[entry] <= '0;
+      write_limit    <= 9'd256;
       acquire_q      <= 1'b0;
       acquire_all_q  <= 1'b0;
       acquire_cores  <= '0;
@@ -529,6 +531,8 @@ module ccu_ref (
         region[entry_id[2:0]].base   <= entry_data[31:8];
         region[entry_id[2:0]].mask   <= entry_data[63:40];
       end
+      if (entry_valid && entry_kind == 2'd2 && entry_id == 6'd8)
+        write_limit <= entry_data[8:0];
       if (entry_valid && entry_kind == 2'd1) begin
         matched = 1'b0;
         shared  = 1'b1;
diff --git a/rtl/ccu_config_decoder.sv b/rtl/ccu_config_decoder.sv
index 09c2346..887aaae 100644
--- a/rtl/ccu_config_decoder.sv
+++ b/rtl/ccu_config_decoder.sv
@@ -16,15 +16,16 @@ module ccu_config_decoder (
   output logic [7:0]          region_shared,
   output logic [7:0][23:0]    region_base,
   output logic [7:0][23:0]    region_mask,
-  output logic                table_write
+  output logic                table_write,
+  output logic [8:0]          write_limit
 );
 
   logic       packet;
   logic [7:0] region_write;
   logic [7:0] region_clk;
+  logic       limit_write;
 
-  // Address 8 is the write limit, which this revision ignores, and
-  // addresses 9 to 63 are unused.
+  // Addresses 9 to 63 are unused
   assign packet = entry_valid & entry_config;
 
   always_comb begin
@@ -33,6 +34,15 @@ module ccu_config_decoder (
   end
 
   assign table_write = region_write != 8'd0;
+  assign limit_write = packet & (entry_id == 6'd8);
+
+  // Write limit
+  always_ff @(posedge clk_core) begin
+    if (!rst_core_n)
+      write_limit <= 9'd256;
+    else if (limit_write)
+      write_limit <= entry_data[8:0];
+  end
 
   // Region entries
   always_ff @(posedge clk_core) begin
diff --git a/rtl/skopelos_ccu.sv b/rtl/skopelos_ccu.sv
index 2bf5654..9a15d96 100644
--- a/rtl/skopelos_ccu.sv
+++ b/rtl/skopelos_ccu.sv
@@ -72,11 +72,6 @@ module skopelos_ccu (
   output logic         noc_rx_credit
 );
 
-  // The base revision stops issue at 256 outstanding words. The limit is
-  // a constant here, outside the configuration decoder, and the ECO
-  // drives it from a register instead.
-  localparam logic [8:0] ISSUE_LIMIT = 9'd256;
-
   assign scan_out = 16'd0;
 
   // ====================================================================
@@ -409,6 +404,7 @@ module skopelos_ccu (
   logic [1:0]        fill_shared;
   logic [1:0][27:0]  fill_addr;
   logic [1:0][255:0] fill_data;
+  logic [8:0]        write_limit;
 
   ccu_config_decoder u_config_decoder (
     .clk_core      (clk_core),
@@ -422,7 +418,8 @@ module skopelos_ccu (
     .region_shared (region_shared),
     .region_base   (region_base),
     .region_mask   (region_mask),
-    .table_write   (table_write)
+    .table_write   (table_write),
+    .write_limit   (write_limit)
   );
 
   ccu_receive_unit u_receive_unit (
@@ -633,7 +630,7 @@ module skopelos_ccu (
     .row3_data        (row_data[3]),
     .release_start    (release_start),
     .release_done     (release_done),
-    .issue_limit      (ISSUE_LIMIT),
+    .issue_limit      (write_limit),
     .tx_valid         (tx_valid),
     .tx_kind          (tx_kind),
     .tx_id            (tx_id),
diff --git a/tb/ccu_tb.sv b/tb/ccu_tb.sv
index c917a21..0e88b88 100644
--- a/tb/ccu_tb.sv
+++ b/tb/ccu_tb.sv
@@ -1630,9 +1630,10 @@ module ccu_tb;
           fail($sformatf("fill that an acquire overtook in bank %0d was installed valid", (round + index) % 4));
     end
 
-    // Packets that must change nothing: an unused address, the reserved
-    // write-limit address and an unknown kind, each with a value that would
-    // make every line private if it reached the table
+    // Packets that must leave the region table alone: an unused address,
+    // the write-limit address (the limit drops to 0 for the rest of the
+    // run) and an unknown kind, each with a value that would make every
+    // line private if it reached the table
     tag        = fresh_tag();
     line       = make_address(tag, 6, 2, 0);
     other_line = make_address(tag + 23'd1, 6, 3, 0);
@@ -2440,6 +2441,8 @@ module ccu_tb;
       early_fill_round(bank, 1.0 + real'(random_below(3)));
   endtask
 
+  `include "ccu_tb_limit.svh"
+
   initial begin
     $timeformat(-9, 3, " ns", 0);
     init();
@@ -2499,6 +2502,8 @@ module ccu_tb;
       "stray_answer_reset": test_stray_answer_reset();
       "repeated_ack": test_repeated_ack();
       "early_fill": test_early_fill();
+      "limit":     test_limit();
+      "limit_change": test_limit_change();
       default:     fail($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tb/ccu_tb_limit.svh b/tb/ccu_tb_limit.svh
new file mode 100644
index 0000000..52f6d2d
--- /dev/null
+++ b/tb/ccu_tb_limit.svh
@@ -0,0 +1,265 @@
+// ======================================================================
+// ccu_tb_limit.svh         Write limit runs, included in ccu_tb
+// ======================================================================
+
+  // ====================================================================
+  // Write limit on the link
+  // ====================================================================
+
+  localparam int LIMIT_ADDRESS = 8;
+  localparam int LIMIT_SETTLE  = 60;
+
+  // Words that the writes on the link may hold, for the check below. A
+  // raised limit counts from the packet's arrival at noc_rx, a lowered one
+  // only LIMIT_SETTLE cycles later, because writes admitted under the old
+  // limit can still wait in the transmit FIFO. A reset restores 256.
+  int     limit_bound   = 256;
+  int     limit_pending = 256;
+  longint limit_due     = -1;
+  int     link_words [int];
+
+  // A write may leave only while the words on the link, plus its own, are
+  // within the limit or the link holds none. The link never holds a write
+  // that the issue decision no longer counted, so this follows from the
+  // decision's rule.
+  always @(posedge clk_noc) begin
+    int words;
+    if (!rst_noc_n) begin
+      link_words.delete();
+    end else if (started) begin
+      if (noc_tx_valid && noc_tx_kind == TX_WRITE) begin
+        words = 0;
+        foreach (link_words[entry])
+          words += link_words[entry];
+        if (words != 0 && words + $countones(noc_tx_mask) > limit_bound)
+          fail($sformatf("write of %08h makes %0d words unacknowledged against a limit of %0d", noc_tx_addr,
+                         words + $countones(noc_tx_mask), limit_bound));
+        link_words[int'(noc_tx_id)] = $countones(noc_tx_mask);
+      end
+      if (noc_rx_valid && noc_rx_kind == RX_ACK)
+        link_words.delete(int'(noc_rx_id));
+      if (noc_rx_valid && noc_rx_kind == RX_CONFIG && noc_rx_id == 6'(LIMIT_ADDRESS)) begin
+        limit_pending = int'(noc_rx_data[8:0]);
+        if (limit_pending > limit_bound)
+          limit_bound = limit_pending;
+        limit_due = core_cycle + LIMIT_SETTLE;
+      end
+    end
+  end
+
+  // A reset drops the packet still settling, which it either clears or
+  // keeps. A packet that arrives during a core reset is applied after it.
+  bit limit_in_reset = 1'b0;
+
+  always @(posedge clk_core) begin
+    if (core_in_reset && !limit_in_reset)
+      limit_due = -1;
+    if (core_in_reset) begin
+      limit_bound = 256;
+      if (limit_due >= 0)
+        limit_due = core_cycle + LIMIT_SETTLE;
+    end else if (limit_due >= 0 && core_cycle >= limit_due) begin
+      limit_bound = limit_pending;
+      limit_due   = -1;
+    end
+    limit_in_reset = core_in_reset;
+  end
+
+  task automatic set_limit(int value);
+    configure(LIMIT_ADDRESS, 64'(value));
+  endtask
+
+  // ====================================================================
+  // Limits held steady
+  // ====================================================================
+
+  // Full writes that a limit lets out with acknowledgments held
+  function automatic int held_writes(int value);
+    int writes;
+    writes = value / 8;
+    if (writes < 1)
+      writes = 1;
+    if (writes > TRACKER_ENTRIES)
+      writes = TRACKER_ENTRIES;
+    return writes;
+  endfunction
+
+  // Release of 32 full lines, acknowledgments held
+  task automatic limit_held(int value, string condition);
+    command      item;
+    logic [22:0] tag;
+    int          previous;
+    int          issued;
+    tag = fresh_tag();
+    for (int set = 0; set < 8; set++)
+      for (int bank = 0; bank < 4; bank++)
+        item = dirty_line(bank, tag, set, bank);
+    wait_idle();
+    previous  = writes_seen;
+    hold_acks = 1'b1;
+    item = fence(0, OP_RELEASE);
+    wait_writes_settle(200);
+    issued = writes_seen - previous;
+    $display("NOTE  limit %0d%s: %0d writes issued with acknowledgments held", value, condition, issued);
+    if (issued != held_writes(value))
+      fail($sformatf("limit %0d%s let %0d full writes out with acknowledgments held, expected %0d", value,
+                     condition, issued, held_writes(value)));
+    hold_acks = 1'b0;
+    finish(item);
+    if (writes_seen - previous != 64)
+      fail($sformatf("release of 32 full lines under limit %0d sent %0d writes, expected 64", value,
+                     writes_seen - previous));
+    wait_idle();
+  endtask
+
+  function automatic traffic limit_profile();
+    traffic mix;
+    mix = new;
+    mix.tags            = {23'h000141, 23'h000142, 23'h000143, 23'h000208};
+    mix.foreign_tags    = {FOREIGN_TAG + 23'd5};
+    for (int set = 0; set < 16; set++)
+      mix.sets.push_back(set);
+    mix.load_weight     = 30;
+    mix.store_weight    = 60;
+    mix.acquire_weight  = 2;
+    mix.release_weight  = 8;
+    mix.full_percent    = 10;
+    mix.gap_most        = 1;
+    mix.region          = tag_region(1'b0, 23'h000208, 0);
+    return mix;
+  endfunction
+
+  task automatic test_limit();
+    int limits [7] = '{0, 7, 8, 64, 143, 144, 511};
+    limit_held(256, " from reset");
+    start_profile(limit_profile());
+    foreach (limits[index]) begin
+      set_limit(limits[index]);
+      cycles(LIMIT_SETTLE);
+      limit_held(limits[index], "");
+
+      // Mostly partial writes
+      set_latency(2.0, 20.0, 2.0, 20.0);
+      run_traffic(400);
+      release_all(index % 4);
+      wait_idle();
+      set_latency(4.0, 8.0, 4.0, 8.0);
+    end
+    set_limit(256);
+    cycles(LIMIT_SETTLE);
+  endtask
+
+  // ====================================================================
+  // Limits changed during a drain
+  // ====================================================================
+
+  task automatic test_limit_change();
+    command      item;
+    logic [22:0] tags [2];
+    logic [22:0] tag;
+    int          previous;
+    int          issued;
+
+    // Lowered in mid-drain and raised again
+    tags[0] = fresh_tag();
+    tags[1] = fresh_tag();
+    for (int set = 0; set < 32; set++)
+      for (int way = 0; way < 2; way++)
+        for (int bank = 0; bank < 4; bank++)
+          item = dirty_line(bank, tags[way], set, bank);
+    wait_idle();
+    set_latency(2.0, 6.0, 2.0, 6.0);
+    previous = writes_seen;
+    item = fence(0, OP_RELEASE);
+    while (writes_seen - previous < 48)
+      @(posedge clk_core);
+    set_limit(16);
+    cycles(150);
+    set_limit(0);
+    cycles(150);
+    set_limit(9);
+    cycles(150);
+    set_limit(64);
+    cycles(150);
+    set_limit(256);
+    finish(item);
+    if (writes_seen - previous != 512)
+      fail($sformatf("release of 256 full lines sent %0d writes across limit changes, expected 512",
+                     writes_seen - previous));
+    set_latency(4.0, 8.0, 4.0, 8.0);
+    wait_idle();
+
+    // Lowered behind 16 held writes
+    tags[0] = fresh_tag();
+    tags[1] = fresh_tag();
+    for (int set = 0; set < 8; set++)
+      for (int way = 0; way < 2; way++)
+        for (int bank = 0; bank < 4; bank++)
+          item = dirty_line(bank, tags[way], set, bank);
+    wait_idle();
+    previous  = writes_seen;
+    hold_acks = 1'b1;
+    item = fence(1, OP_RELEASE);
+    wait_writes_settle(200);
+    set_limit(24);
+    cycles(LIMIT_SETTLE);
+    if (writes_seen - previous != TRACKER_ENTRIES)
+      fail($sformatf("%0d writes out before the lowered limit was answered, expected %0d",
+                     writes_seen - previous, TRACKER_ENTRIES));
+    hold_acks = 1'b0;
+    noc_cycles(2);
+    hold_acks = 1'b1;
+    wait_writes_settle(200);
+    issued = writes_seen - previous - TRACKER_ENTRIES;
+    $display("NOTE  limit lowered to 24 behind 16 held writes: %0d writes issued once they were answered", issued);
+    if (issued != 3)
+      fail($sformatf("limit lowered to 24 let %0d full writes out once the earlier 16 were answered, expected 3",
+                     issued));
+    hold_acks = 1'b0;
+    finish(item);
+    set_limit(256);
+    cycles(LIMIT_SETTLE);
+    wait_idle();
+
+    // Packets swept across a drain
+    set_limit(8);
+    cycles(LIMIT_SETTLE);
+    for (int step = 0; step < 24; step++) begin
+      tag = fresh_tag();
+      for (int bank = 0; bank < 4; bank++)
+        item = dirty_line(bank, tag, 4 + step % 8, bank);
+      wait_idle();
+      set_latency(1.0, 3.0, 1.0, 3.0);
+      item = fence(step % 4, OP_RELEASE);
+      noc_cycles(4 + step);
+      set_limit(64);
+      noc_cycles(2 + step % 5);
+      set_limit(8);
+      finish(item);
+      cycles(LIMIT_SETTLE);
+      wait_idle();
+    end
+    set_latency(4.0, 8.0, 4.0, 8.0);
+
+    // Limit across resets
+    set_limit(8);
+    cycles(LIMIT_SETTLE);
+    pulse_reset(1'b1, 1'b0, 30.0);
+    wait_ports_ready();
+    limit_held(256, " after a core reset");
+    set_limit(8);
+    cycles(LIMIT_SETTLE);
+    pulse_reset(1'b0, 1'b1, 20.0);
+    wait_ports_ready();
+    limit_held(256, " after a link reset");
+    rst_core_n = 1'b0;
+    cycles(DROP_AFTER + 4);
+    set_limit(64);
+    #(30.0);
+    rst_core_n = 1'b1;
+    wait_ports_ready();
+    cycles(LIMIT_SETTLE);
+    limit_held(64, " sent during a core reset");
+    set_limit(256);
+    cycles(LIMIT_SETTLE);
+  endtask
