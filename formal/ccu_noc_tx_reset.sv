// ======================================================================
// ccu_noc_tx_reset.sv      Transmit pointer across a core reset
// ======================================================================

// A core reset clears the transmit FIFO's write pointer, several bits at
// once. While clk_noc's side can send (core_up and write_visible), the
// synchronized pointer must be a value that the pointer held, never a
// mix of the value before the reset and zero.
module ccu_noc_tx_reset (
  input  logic rst_core_n,
  input  logic rst_noc_n,
  input  logic tx_valid,
  input  logic send_hold,
  input  logic noc_tx_credit
);

  // ====================================================================
  // Clocks and reset pins
  // ====================================================================

  // Every proof step is a tick of 250 ps, so clk_core has 5 steps a
  // period and clk_noc 4, each from a free phase.
  logic clk_core;
  logic clk_noc;
  logic first;

  formal_clocks u_clocks (.clk_core, .clk_noc, .first);

  // Each pin stays low for its minimum length once it falls, 10 ns for
  // rst_core_n and 5 ns for rst_noc_n (interface document, minimum reset
  // lengths). Every register starts at zero, which is the state in reset.
  logic [7:0] core_low_steps;
  logic [7:0] noc_low_steps;

  formal_low_steps u_core_low (.pin (rst_core_n), .count (core_low_steps));
  formal_low_steps u_noc_low (.pin (rst_noc_n), .count (noc_low_steps));

  always_comb begin
    if (core_low_steps != 8'd0 && core_low_steps < 8'd40)
      assume (!rst_core_n);
    if (noc_low_steps != 8'd0 && noc_low_steps < 8'd20)
      assume (!rst_noc_n);
  end

  // ====================================================================
  // Link reset and transmit FIFO, as the top connects them
  // ====================================================================

  logic core_ready;
  logic link_rst_core_n;
  logic noc_rst_n;
  logic core_up;

  ccu_link_reset u_link_reset (
    .clk_core,
    .clk_noc,
    .rst_core_n,
    .rst_noc_n,
    .test_mode       (1'b0),
    .core_rst_n      (core_ready),
    .core_run        (),
    .link_rst_core_n,
    .noc_rst_n,
    .core_up,
    .link_flush      ()
  );

  ccu_noc_tx u_noc_tx (
    .clk_core,
    .core_rst_n       (core_ready),
    .link_rst_core_n,
    .clk_noc,
    .noc_rst_n,
    .core_up,
    .send_hold,
    .scan_en          (1'b0),
    .tx_valid,
    .tx_kind          (2'd0),
    .tx_id            (6'd0),
    .tx_addr          (31'd0),
    .tx_mask          (8'd0),
    .tx_data          (256'd0),
    .tx_credit_return (),
    .noc_tx_valid     (),
    .noc_tx_kind      (),
    .noc_tx_id        (),
    .noc_tx_addr      (),
    .noc_tx_mask      (),
    .noc_tx_data      (),
    .noc_tx_credit
  );

  // ====================================================================
  // Pointer values
  // ====================================================================

  // The write pointer's last values, one a clk_core edge. Three edges
  // span 15 steps, more than the two clk_noc stages and a late first
  // stage take (12).
  logic [3:0] pointer_before [3];

  always_ff @(posedge clk_core) begin
    pointer_before[0] <= u_noc_tx.write_gray;
    pointer_before[1] <= pointer_before[0];
    pointer_before[2] <= pointer_before[1];
  end

  logic [3:0] seen;

  assign seen = u_noc_tx.write_sync;

  // Without the core_up term (UNMASKED) the check must fail: the mixed
  // pointer does reach write_sync, in the cycle in which core_up falls.
  logic can_send;

`ifdef UNMASKED
  assign can_send = u_noc_tx.write_visible;
`else
  assign can_send = core_up & u_noc_tx.write_visible;
`endif

  always_comb begin
    if (!first && can_send)
      assert (seen == u_noc_tx.write_gray || seen == pointer_before[0] ||
              seen == pointer_before[1] || seen == pointer_before[2]);
  end

endmodule
