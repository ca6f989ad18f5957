// ======================================================================
// ccu_tb_check.sv          Port rules of resets and tracker entries
// ======================================================================

module ccu_tb_check #(
  parameter int OUTPUT_BITS = 1
) (
  input  logic                   clk_core,
  input  logic                   clk_noc,
  input  logic                   rst_core_n,
  input  logic                   rst_noc_n,
  input  logic [3:0]             req_ready,
  input  logic [3:0]             rsp_valid,
  input  logic                   noc_tx_valid,
  input  logic [1:0]             noc_tx_kind,
  input  logic [5:0]             noc_tx_id,
  input  logic [30:0]            noc_tx_addr,
  input  logic                   noc_rx_valid,
  input  logic [1:0]             noc_rx_kind,
  input  logic [5:0]             noc_rx_id,
  input  logic                   noc_rx_credit,
  input  logic [OUTPUT_BITS-1:0] core_outputs,
  input  logic [OUTPUT_BITS-1:0] all_outputs
);

  timeunit 1ns;
  timeprecision 1ps;

  import ccu_tb_pkg::*;

  // The core domain is in reset from the third clk_core edge after a pin
  // falls, so outputs sampled at the fourth edge show it. The clk_noc
  // synchronizer is low after two edges and its output flops clear on the
  // third, so they are checked from the fourth clk_noc edge.
  localparam int CORE_RESET_TAKES = 4;
  localparam int NOC_RESET_TAKES  = 4;
  localparam int KNOWN_AFTER      = 8;

  int      core_low;
  int      core_high;
  int      noc_low;
  int      noc_high;

  // Edges counted from the last pin rising and from the first pin falling
  bit      waking;
  bit      link_reset_seen;
  int      since_rise;
  int      since_fall;
  realtime core_fell_at;
  realtime core_low_for;

  initial begin
    core_low        = 0;
    core_high       = 0;
    noc_low         = 0;
    noc_high        = 0;
    waking          = 1'b0;
    link_reset_seen = 1'b0;
    since_rise      = 0;
    since_fall      = 0;
    core_fell_at    = 0.0;
    core_low_for    = 0.0;
  end

  always @(negedge rst_core_n)
    core_fell_at = $realtime;

  always @(posedge rst_core_n)
    core_low_for = $realtime - core_fell_at;

  // ====================================================================
  // Core ports
  // ====================================================================

  always @(posedge clk_core) begin
    if (!rst_core_n || !rst_noc_n) begin
      if (core_low == 0 && !waking) begin
        since_fall      = 0;
        link_reset_seen = 1'b0;
      end
      core_low++;
      core_high = 0;
    end else begin
      core_low = 0;
      core_high++;
    end

    // Ready after reset: on the fourth edge after a long core reset (the
    // fifth with a late synchronizer), by the 24th edge after a short one
    // falls, by the tenth after a link reset
    since_fall++;
    if (!rst_noc_n)
      link_reset_seen = 1'b1;
    if (!rst_core_n || !rst_noc_n) begin
      waking     = 1'b1;
      since_rise = 0;
    end else if (waking) begin
      since_rise++;
      if (req_ready != 4'b0000) begin
        waking = 1'b0;
        if (req_ready != 4'b1111)
          fail($sformatf("core ports left reset apart, ready %b", req_ready));
        if (link_reset_seen) begin
          if (since_rise > 11)
            fail($sformatf("req_ready rose on edge %0d after rst_noc_n rose, expected by the tenth", since_rise - 1));
        end else if (core_low_for > 20.0) begin
          if (since_rise < 5 || since_rise > 6)
            fail($sformatf("req_ready rose on edge %0d after a %0.2f ns core reset ended, expected the fourth or fifth",
                           since_rise - 1, core_low_for));
        end else if (since_fall > 25) begin
          fail($sformatf("req_ready rose on edge %0d after a %0.2f ns core reset began, expected by the 24th",
                         since_fall - 1, core_low_for));
        end
      end else if (since_rise > 60) begin
        waking = 1'b0;
        fail("core ports still not ready 60 cycles after reset");
      end
    end

    if (core_low >= CORE_RESET_TAKES) begin
      for (int core = 0; core < CORES; core++) begin
        assert (req_ready[core] === 1'b0)
          else fail($sformatf("core%0d_req_ready high while the core domain is in reset", core));
        assert (rsp_valid[core] === 1'b0)
          else fail($sformatf("core%0d_rsp_valid high while the core domain is in reset", core));
      end
    end

    if (core_high >= KNOWN_AFTER && noc_high >= KNOWN_AFTER)
      assert (!$isunknown(core_outputs))
        else fail($sformatf("core port output unknown after reset: %h", core_outputs));
  end

  // ====================================================================
  // NoC ports
  // ====================================================================

  always @(posedge clk_noc) begin
    if (!rst_noc_n) begin
      noc_low++;
      noc_high = 0;
    end else begin
      noc_low = 0;
      noc_high++;
    end

    if (noc_low >= NOC_RESET_TAKES) begin
      assert (noc_tx_valid === 1'b0)
        else fail("noc_tx_valid high while the link is in reset");
      assert (noc_rx_credit === 1'b0)
        else fail("noc_rx_credit high while the link is in reset");
    end

    if (noc_high >= KNOWN_AFTER && core_high >= KNOWN_AFTER)
      assert (!$isunknown(all_outputs))
        else fail($sformatf("output unknown after reset: %h", all_outputs));
  end

  // ====================================================================
  // Tracker entries at the ports
  // ====================================================================

  // An entry is in use from its write at noc_tx to the next acknowledgment
  // of it at noc_rx, whoever sent that acknowledgment. An acknowledgment
  // in the cycle of a reuse answers the earlier write. A link reset ends
  // every use, because the router discards the answers still due.
  bit          entry_busy    [TRACKER_ENTRIES];
  logic [30:0] entry_address [TRACKER_ENTRIES];
  realtime     entry_sent_at [TRACKER_ENTRIES];

  initial
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++)
      entry_busy[entry] = 1'b0;

  always @(posedge clk_noc) begin
    bit reused;
    reused = 1'b0;
    if (!rst_noc_n) begin
      for (int entry = 0; entry < TRACKER_ENTRIES; entry++)
        entry_busy[entry] = 1'b0;
    end else if (started) begin
      if (noc_tx_valid && noc_tx_kind == 2'd0 && noc_tx_id < TRACKER_ENTRIES) begin
        if (entry_busy[noc_tx_id]) begin
          reused = 1'b1;
          fail($sformatf("write of %08h at noc_tx reuses tracker entry %0d, whose write of %08h sent at %0.3f ns is unacknowledged",
                         noc_tx_addr, noc_tx_id, entry_address[noc_tx_id], entry_sent_at[noc_tx_id]));
        end
        entry_busy[noc_tx_id]    = 1'b1;
        entry_address[noc_tx_id] = noc_tx_addr;
        entry_sent_at[noc_tx_id] = $realtime;
      end
      if (noc_rx_valid && noc_rx_kind == 2'd0 && noc_rx_id < TRACKER_ENTRIES)
        if (!(reused && noc_rx_id == noc_tx_id))
          entry_busy[noc_rx_id] = 1'b0;
    end
  end

endmodule
