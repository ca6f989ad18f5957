# ======================================================================
# func.sdc                 Top level constraints, functional mode
# ======================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------

create_clock -name clk_core -period 1250 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold  10 [get_clocks clk_core]

# ----------------------------------------------------------------------
# clk_noc
# ----------------------------------------------------------------------

# Asynchronous to clk_core. The two are timed together and every path
# between them is bounded in crossings.sdc.
create_clock -name clk_noc -period 1000 [get_ports clk_noc]
set_clock_uncertainty -setup 30 [get_clocks clk_noc]
set_clock_uncertainty -hold  10 [get_clocks clk_noc]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk_core clk_noc}]
}

# Clock tree slew, at every pin of both trees
set_max_transition -clock_path 80 [get_clocks {clk_core clk_noc}]

# Functional mode: no shift and no test bypass
set_case_analysis 0 [get_ports scan_en]
# Functional mode: reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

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

# The router is across the cluster
set_load 10 [get_ports -filter "direction == output" noc_*]

# ----------------------------------------------------------------------
# Core ports
# ----------------------------------------------------------------------

# The cores abut the corner, so 500 ps of each cycle are outside
set core_clock [at_mean_arrival clk_core]
set core_in    [get_ports -filter "direction == input" core*]
set core_out   [get_ports -filter "direction == output" core*]
set_input_delay  {*}$core_clock -max 500 $core_in
set_input_delay  {*}$core_clock -min 0   $core_in
set_output_delay {*}$core_clock -max 500 $core_out
set_output_delay {*}$core_clock -min 0   $core_out

# ----------------------------------------------------------------------
# NoC ports
# ----------------------------------------------------------------------

set noc_clock [at_mean_arrival clk_noc]
set noc_in    [get_ports -filter "direction == input" noc_*]
set noc_out   [get_ports -filter "direction == output" noc_*]
set_input_delay  {*}$noc_clock -max 500 $noc_in
set_input_delay  {*}$noc_clock -min 0   $noc_in
set_output_delay {*}$noc_clock -max 500 $noc_out
set_output_delay {*}$noc_clock -min 0   $noc_out

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# Both pins are asynchronous and reach only the first flop of their
# reset synchronizers, which are bounded like every other crossing. The
# zero input delays only give those paths a start for the bound.
set reset_pins [get_ports {rst_core_n rst_noc_n}]
set_input_delay -clock clk_core 0 $reset_pins
set_input_delay -clock clk_noc  0 -add_delay [get_ports rst_noc_n]
set_max_delay 1000 -ignore_clock_latency -from $reset_pins -to [get_pins {*u_reset_sync_*stage*/D}]
set_false_path -hold -from $reset_pins

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# Chains 13 to 15 hold the top's clk_noc flops and the others clk_core
# flops, partition chains included. In this mode scan_in reaches only
# SI pins, which scan_en holds unselected, and the ports keep the core
# and NoC budgets.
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
