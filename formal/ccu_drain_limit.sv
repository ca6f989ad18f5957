// ======================================================================
// ccu_drain_limit.sv       Drain engine with the top's issue limit
// ======================================================================

module ccu_drain_limit (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         row0_valid,
  input  logic [1:0]   row0_kind,
  input  logic [29:0]  row0_addr,
  input  logic [3:0]   row0_mask,
  input  logic [127:0] row0_data,
  input  logic         row1_valid,
  input  logic [1:0]   row1_kind,
  input  logic [29:0]  row1_addr,
  input  logic [3:0]   row1_mask,
  input  logic [127:0] row1_data,
  input  logic         row2_valid,
  input  logic [1:0]   row2_kind,
  input  logic [29:0]  row2_addr,
  input  logic [3:0]   row2_mask,
  input  logic [127:0] row2_data,
  input  logic         row3_valid,
  input  logic [1:0]   row3_kind,
  input  logic [29:0]  row3_addr,
  input  logic [3:0]   row3_mask,
  input  logic [127:0] row3_data,
  input  logic         release_start,
  input  logic [1:0]   tx_credit_return,
  input  logic         ack_valid,
  input  logic [5:0]   ack_id
);

  localparam int ENTRIES = 16;

  // ====================================================================
  // Drain engine as the top connects it
  // ====================================================================

  ccu_drain dut (
    .clk_core, .rst_core_n,
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (2'd0),
    .scan_out         (),
    .row0_valid, .row0_ready (), .row0_kind, .row0_addr, .row0_mask, .row0_data,
    .row1_valid, .row1_ready (), .row1_kind, .row1_addr, .row1_mask, .row1_data,
    .row2_valid, .row2_ready (), .row2_kind, .row2_addr, .row2_mask, .row2_data,
    .row3_valid, .row3_ready (), .row3_kind, .row3_addr, .row3_mask, .row3_data,
    .release_start,
    .release_done     (),
    .issue_limit      (9'd256),
    .tx_valid         (),
    .tx_kind          (),
    .tx_id            (),
    .tx_addr          (),
    .tx_mask          (),
    .tx_data          (),
    .tx_credit_return,
    .ack_valid,
    .ack_id
  );

  // ====================================================================
  // Power-on reset
  // ====================================================================

  // Every register starts at 0 and the reset pin is low for the first two
  // edges. Later resets come at any time.
  logic [1:0] edges;

  always_ff @(posedge clk_core) begin
    if (edges != 2'd3)
      edges <= edges + 2'd1;
  end

  always_comb begin
    if (edges < 2'd2)
      assume (!rst_core_n);
  end

  // Each step of the proof stands just before a rising edge. The clock
  // gates' latches read the clock as low, so they pass their enables.
  always_comb begin
    assume (!clk_core);
  end

  // ====================================================================
  // Issue decision
  // ====================================================================

  // The word counts of the flit register and of the staging store are
  // cut free, so the proof holds for every count that they could give,
  // mutated or not. The tracker's address matches and the flit data are
  // cut free as well, since the count does not depend on them.
  always_comb begin
    if (edges >= 2'd2)
      assert (dut.u_issue.fits);
  end

  // ====================================================================
  // Induction helpers
  // ====================================================================

  logic [ENTRIES-1:0] valid_entries;
  logic [3:0]         entry_words [ENTRIES];
  logic [3:0]         entry_freed [ENTRIES];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    assign valid_entries[entry] = dut.g_entry[entry].u_entry.valid;
    assign entry_words[entry]   = dut.g_entry[entry].u_entry.words;
    assign entry_freed[entry]   = dut.g_entry[entry].u_entry.freed_words;
  end

  // Running sums of the tracker's words

  // Sum k counts the words of the valid entries below k. It is kept in a
  // register and updated as the count is, so that each link of the chain
  // is proved from two neighbouring sums. z3 did not decide the count
  // against one sum of all sixteen entries.
  logic [3:0]         freed_below [ENTRIES+1];
  logic [ENTRIES:0]   taken_below;
  logic [8:0]         words_below [ENTRIES+1];

  always_comb begin
    freed_below[0] = 4'd0;
    taken_below[0] = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      freed_below[entry+1] = freed_below[entry] | entry_freed[entry];
      taken_below[entry+1] = taken_below[entry] | (dut.issue_write & dut.lowest_free[entry]);
    end
  end

  assign words_below[0] = 9'd0;

  for (genvar below = 1; below <= ENTRIES; below++) begin : g_below
    logic [8:0] sum;
    logic [8:0] entry_sum;

    always_ff @(posedge clk_core) begin
      if (!rst_core_n)
        sum <= 9'd0;
      else
        sum <= sum - {5'd0, freed_below[below]} + (taken_below[below] ? {5'd0, dut.head_words} : 9'd0);
    end

    assign words_below[below] = sum;
    assign entry_sum = valid_entries[below-1] ? {5'd0, entry_words[below-1]} : 9'd0;

    always_comb begin
      if (edges >= 2'd1)
        assert (words_below[below] == words_below[below-1] + entry_sum);
    end
  end

  always_comb begin
    if (edges >= 2'd1) begin
      assert (dut.limit == 9'd256);
      assert (dut.u_issue.count == words_below[ENTRIES]);
      assert ((dut.lowest_free & (dut.lowest_free - 1'b1)) == '0);
      assert ((dut.lowest_free & valid_entries) == '0);
      assert (dut.free_any == (dut.lowest_free != '0));
    end
    if (edges >= 2'd2) begin
      assert (dut.u_flit_reg.slot_count_limit[0] >= 10'd241);
      assert (dut.u_flit_reg.slot_count_limit[1] >= 10'd241);
      assert (dut.u_flit_reg.slot_count_limit[0] <= 10'd256);
      assert (dut.u_flit_reg.slot_count_limit[1] <= 10'd256);
      assert (dut.u_stage.head_count_limit >= 10'd241);
      assert (dut.u_stage.head_count_limit <= 10'd256);
    end
  end

endmodule
