# ======================================================================
# shift.sdc                Top level constraints, scan shift mode
# ======================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# Both clocks come from the tester at 100 MHz in phase, so they are
# timed together and the chains may pass between domains.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_noc  -period 10000 [get_ports clk_noc]
set_clock_uncertainty -setup 35 [get_clocks {clk_core clk_noc}]
set_clock_uncertainty -hold  10 [get_clocks {clk_core clk_noc}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk_core clk_noc}]
}

# Clock tree slew, at every pin of both trees
set_max_transition -clock_path 80 [get_clocks {clk_core clk_noc}]

# Shift mode: chains selected and clock gates open
set_case_analysis 1 [get_ports scan_en]
# Shift mode: reset synchronizers bypassed for the tester
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so their delays and their setup
# and hold checks carry a 10% derate. The early check derate is above
# one because it scales the hold check.
# They are seen here only when the partitions are timed flat.
set srams [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_32x46 */fakeram7_64x256}]
if {[llength $srams]} {
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late  -cell_delay 1.10 $srams
  set_timing_derate -late  -cell_check 1.10 $srams
  set_timing_derate -early -cell_check 1.10 $srams
}

# A partition's view gives each output one arc, from its slowest path,
# which the top also times for hold, and its arcs carry none of the
# partition's own derate. The views' outputs therefore take twice the
# early derate. On the drain engine's transmit data this put the view's
# hold within 2.4 ps of flat timing (run T10), against 10.9 ps without.
set partitions [get_lib_cells -quiet {*/ccu_bank */ccu_drain}]
if {[llength $partitions]} {
  set_timing_derate -early -cell_delay 0.90 $partitions
}

# ----------------------------------------------------------------------
# Boundary electrical
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports -filter "direction == output" noc_*]

# ----------------------------------------------------------------------
# Tester ports
# ----------------------------------------------------------------------

# The tester drives and strobes every port on its clock. The resets
# pass their synchronizers in test mode.
set core_clock [at_mean_arrival clk_core]
set noc_clock  [at_mean_arrival clk_noc]

set core_in  [get_ports -filter "direction == input" {core* rst_core_n}]
set core_out [get_ports -filter "direction == output" core*]
set noc_in   [get_ports -filter "direction == input" noc_*]
set noc_out  [get_ports -filter "direction == output" noc_*]

set_input_delay  {*}$core_clock -max 500 $core_in
set_input_delay  {*}$core_clock -min 0   $core_in
set_output_delay {*}$core_clock -max 500 $core_out
set_output_delay {*}$core_clock -min 0   $core_out
set_input_delay  {*}$noc_clock  -max 500 $noc_in
set_input_delay  {*}$noc_clock  -min 0   $noc_in
set_output_delay {*}$noc_clock  -max 500 $noc_out
set_output_delay {*}$noc_clock  -min 0   $noc_out

# rst_noc_n resets both domains
set_input_delay {*}$core_clock -max 500 [get_ports rst_noc_n]
set_input_delay {*}$core_clock -min 0   [get_ports rst_noc_n]
set_input_delay {*}$noc_clock  -max 500 -add_delay [get_ports rst_noc_n]
set_input_delay {*}$noc_clock  -min 0   -add_delay [get_ports rst_noc_n]

# The tester holds rst_noc_n high for the whole shift, and the top's scan
# shift bench stops on any other value. In test mode the pin reaches flops
# of both clocks, and the clk_core tree arrives about 430 ps after the
# clk_noc tree (run T10, SS), so no edge of it could meet hold in both.
set_case_analysis 1 [get_ports rst_noc_n]

# Chains 13 to 15 hold the top's clk_noc flops and the others clk_core
# flops, partition chains included.
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [expr {$chain >= 13 ? $noc_clock : $core_clock}]
  set_input_delay  {*}$clock -max 500 [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$clock -min 0   [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max 500 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0   [get_ports "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------
# Partition pins
# ----------------------------------------------------------------------

# The drain engine issues only writes (0) and fill requests (1), so it
# ties tx_kind[1] low and its view gives that pin no arc.
set_case_analysis 0 [get_pins {u_drain/tx_kind[1]}]

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] crossings.sdc]
