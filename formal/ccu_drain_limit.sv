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
  logic [8:0]         tracked_words;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    assign valid_entries[entry] = dut.g_entry[entry].u_entry.valid;
    assign entry_words[entry]   = dut.g_entry[entry].u_entry.words;
  end

  always_comb begin
    tracked_words = 9'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (valid_entries[entry])
        tracked_words = tracked_words + {5'd0, entry_words[entry]};
    end
  end

  always_comb begin
    if (edges >= 2'd1) begin
      assert (dut.limit == 9'd256);
      assert (dut.u_issue.count == tracked_words);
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
