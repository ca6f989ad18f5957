# ======================================================================
# func.sdc                 Cache bank constraints, functional mode
# ======================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------

set period 1250

create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold  10 [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk_core]
}

# Functional mode: no shift and no test bypass
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test mode off
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so their delays and their setup and
# hold checks carry a 10% derate. The early check derate is above one
# because it scales the hold check.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]
set_timing_derate -late  -cell_check 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]
set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]

# ----------------------------------------------------------------------
# Boundary electrical
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# An input gets 400 ps inside and an output 280 ps. The registers' clock
# arrival spreads about 45 ps either side of the mean, and a ready or
# valid input fans out to as many as 400 flops through three buffer
# levels. A top wire between two partition registers keeps
# 1250 - 400 - 280 - 35 = 535 ps, which is 43% of the period.
set input_external  [expr {$period - 400}]
set output_external [expr {$period - 280}]
set outside  [at_mean_arrival clk_core]

# Reset. rst_core_n comes from one flop of the top, the core-domain
# reset flop, over a single wire of at most 300 ps. The bank keeps the
# rest of the cycle for its tree to about 1,430 reset flops and gates.
set reset_outside 300
set_input_delay  {*}$outside -max $reset_outside [get_ports rst_core_n]
set_input_delay  {*}$outside -min 0              [get_ports rst_core_n]

# Scan
set_input_delay  {*}$outside -max $input_external [get_ports scan_in*]
set_input_delay  {*}$outside -min 0         [get_ports scan_in*]
set_output_delay {*}$outside -max $output_external [get_ports scan_out*]
set_output_delay {*}$outside -min 0         [get_ports scan_out*]

# Request from the crossbar
set request_in [get_ports {req_valid req_store req_core* req_id* req_addr* req_wen* req_wdata*}]
set_input_delay  {*}$outside -max $input_external $request_in
set_input_delay  {*}$outside -min 0         $request_in
set_output_delay {*}$outside -max $output_external [get_ports req_ready]
set_output_delay {*}$outside -min 0         [get_ports req_ready]

# Response to the crossbar
set response_out [get_ports {rsp_valid rsp_core* rsp_id* rsp_data*}]
set_output_delay {*}$outside -max $output_external $response_out
set_output_delay {*}$outside -min 0         $response_out
set_input_delay  {*}$outside -max $input_external [get_ports rsp_ready]
set_input_delay  {*}$outside -min 0         [get_ports rsp_ready]

# Acquire and release broadcast
set_input_delay  {*}$outside -max $input_external [get_ports {acquire acquire_all walk_start}]
set_input_delay  {*}$outside -min 0         [get_ports {acquire acquire_all walk_start}]

# Fill from the NoC interface
set_input_delay  {*}$outside -max $input_external [get_ports fill_*]
set_input_delay  {*}$outside -min 0         [get_ports fill_*]

# Row path to the drain engine
set row_out [get_ports {row_valid row_kind* row_addr* row_mask* row_data*}]
set_output_delay {*}$outside -max $output_external $row_out
set_output_delay {*}$outside -min 0         $row_out
set_input_delay  {*}$outside -max $input_external [get_ports row_ready]
set_input_delay  {*}$outside -min 0         [get_ports row_ready]
