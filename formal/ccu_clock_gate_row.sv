// ======================================================================
// ccu_clock_gate_row.sv    Line buffer clock gate, mutated in row 3
// ======================================================================

module ccu_clock_gate_row #(
  parameter int ROW = 0
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  if (ROW == 3) begin : g_mutant
    ccu_clock_gate_mutant u_gate (.clk, .enable, .test_enable, .gated_clk);
  end else begin : g_kept
    ccu_clock_gate u_gate (.clk, .enable, .test_enable, .gated_clk);
  end

endmodule
