// ======================================================================
// ccu_link_reset_length.sv  Length of the core domain's reset
// ======================================================================

module ccu_link_reset_length (
  input  logic clk_core,
  input  logic clk_noc,
  input  logic rst_core_n,
  input  logic rst_noc_n,
  input  logic test_mode
);

  logic core_ready;

  ccu_link_reset dut (
    .clk_core,
    .clk_noc,
    .rst_core_n,
    .rst_noc_n,
    .test_mode,
    .core_rst_n      (core_ready),
    .core_run        (),
    .link_rst_core_n (),
    .noc_rst_n       (),
    .core_up         (),
    .link_flush      ()
  );

  // ====================================================================
  // Pins
  // ====================================================================

  // Each step stands just before a rising edge of clk_core. The link
  // side's acknowledgment is cut free, so clk_noc may run at any rate.
  // A reset pin that falls is sampled low at the next edge too, which is
  // far less than the interface's minimum lengths. Both pins are low for
  // the first two edges, and test_mode holds its value.
  logic [1:0] core_pin_q;
  logic [1:0] noc_pin_q;
  logic       test_mode_q;
  logic [1:0] edges;

  always_ff @(posedge clk_core) begin
    core_pin_q  <= {core_pin_q[0], rst_core_n};
    noc_pin_q   <= {noc_pin_q[0], rst_noc_n};
    test_mode_q <= test_mode;
    if (edges != 2'd3)
      edges <= edges + 2'd1;
  end

  always_comb begin
    assume (!clk_core);
    if (edges < 2'd2) begin
      assume (!rst_core_n);
      assume (!rst_noc_n);
    end
    if (edges != 2'd0)
      assume (test_mode == test_mode_q);
    if (core_pin_q == 2'b10)
      assume (!rst_core_n);
    if (noc_pin_q == 2'b10)
      assume (!rst_noc_n);
  end

  // ====================================================================
  // Reset of the banks and the drain engine
  // ====================================================================

  // core_ready is their rst_core_n. Once it is sampled low at an edge, it
  // is sampled low at the next edge as well.
  logic low_before;
  logic low_before_that;

  always_ff @(posedge clk_core) begin
    low_before      <= !core_ready;
    low_before_that <= low_before;
  end

  always_comb begin
    if (core_ready && low_before)
      assert (low_before_that);
  end

  // ====================================================================
  // Induction helpers
  // ====================================================================

  always_comb begin
    if (edges >= 2'd2) begin
      assert (dut.u_reset_sync_core.stage == core_pin_q);
      assert (dut.u_reset_sync_noc_core.stage == noc_pin_q);
    end
  end

endmodule
