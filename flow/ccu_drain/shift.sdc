# ======================================================================
# shift.sdc                Drain engine constraints, scan shift mode
# ======================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------

set period 10000

create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold  10 [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk_core]
}

# Shift mode: every chain shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Shift mode: resets follow their pins
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The staging SRAM has a typical view only, so its delays and its setup and
# hold checks carry a 10% derate. The early check derate is above one
# because it scales the hold check.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  -cell_check 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------
# Boundary electrical
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# The ports keep the 400 ps (inputs) and 280 ps (outputs) inside that
# the functional mode gives them
set input_external  [expr {$period - 400}]
set output_external [expr {$period - 280}]
set outside  [at_mean_arrival clk_core]

# Reset, with the 950 ps inside that the functional mode gives it
set reset_inside [expr {1250 - 300}]
set_input_delay  {*}$outside -max [expr {$period - $reset_inside}] [get_ports rst_core_n]
set_input_delay  {*}$outside -min 0                                 [get_ports rst_core_n]

# Scan
set_input_delay  {*}$outside -max $input_external [get_ports scan_in*]
set_input_delay  {*}$outside -min 0         [get_ports scan_in*]
set_output_delay {*}$outside -max $output_external [get_ports scan_out*]
set_output_delay {*}$outside -min 0         [get_ports scan_out*]

# Rows from the four banks
set row_in [get_ports -filter "direction == input" row*]
set_input_delay  {*}$outside -max $input_external $row_in
set_input_delay  {*}$outside -min 0         $row_in
set_output_delay {*}$outside -max $output_external [get_ports row*_ready]
set_output_delay {*}$outside -min 0         [get_ports row*_ready]

# Release from the fence unit and the issue limit
set_input_delay  {*}$outside -max $input_external [get_ports {release_start issue_limit*}]
set_input_delay  {*}$outside -min 0         [get_ports {release_start issue_limit*}]
set_output_delay {*}$outside -max $output_external [get_ports release_done]
set_output_delay {*}$outside -min 0         [get_ports release_done]

# Transmit path to the NoC interface
set tx_out [get_ports {tx_valid tx_kind* tx_id* tx_addr* tx_mask* tx_data*}]
set_output_delay {*}$outside -max $output_external $tx_out
set_output_delay {*}$outside -min 0         $tx_out
set_input_delay  {*}$outside -max $input_external [get_ports tx_credit_return*]
set_input_delay  {*}$outside -min 0         [get_ports tx_credit_return*]

# Acknowledgments from the receive FIFO
set_input_delay  {*}$outside -max $input_external [get_ports ack_*]
set_input_delay  {*}$outside -min 0         [get_ports ack_*]
