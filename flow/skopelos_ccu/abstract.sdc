# ======================================================================
# abstract.sdc             Clocks of a level for its timing view
# ======================================================================

# No driving cell, load, derate or uncertainty: write_timing_model would
# fold a driving cell into every arc, and the top applies its own
# derates and uncertainty to the view.
create_clock -name clk_core -period 1250 [get_ports clk_core]

# The top's own view for hand-off has the NoC clock too
if {[llength [get_ports -quiet clk_noc]]} {
  create_clock -name clk_noc -period 1000 [get_ports clk_noc]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Setup and hold arcs are single values, taken at this input slew. Setup
# is taken at the 320 ps limit that every view pin carries, so that it
# holds for any top net within the limit, and hold at an ideal edge, its
# own worst case. At an ideal edge u_drain's row3_addr[21] read 322 ps
# more setup than flat timing in run T10, where its net had 1.6 ns of
# slew.
set_input_transition -max 320 [all_inputs -no_clocks]
