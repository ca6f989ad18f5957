# ======================================================================
# cts.tcl                  Clock trees of the top and repair after them
# ======================================================================

source flow/common/kit.tcl
source flow/$level/settings.tcl

read_db $build/6_place.odb
source $kit/setRC.tcl
read_constraints flow/$level/func.sdc
set_dont_use $dont_use

# The platform estimates clock wires at 51 ohm/um, which is M1. The
# trees are routed on M4 to M7.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------

# The partitions' clock pins leave clk_core while the builder makes the
# trees of the top's own registers. Left on the net, they were taken as
# macro sinks, reached through 410 to 500 ps of tree, and the top's
# registers were delayed to 765 to 880 ps to meet them (run T6).
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk_core]
    lappend partition_pins $pin
    $pin disconnect
  }
}

# clk_core enters at the corner of the L, west edge, and reaches the top's
# registers in the corner square. clk_noc stays in the NoC interface at
# the south edge.
configure_cts_characterization -max_slew 60
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets

source flow/common/restitch.tcl

# ----------------------------------------------------------------------
# Partition trunk
# ----------------------------------------------------------------------

# One buffer beside the clock pin drives a trunk to the five partitions'
# pins, buffered along its length like any long clock net. With the
# repair's own wire length the trunk's buffers stood up to 150 um apart;
# at global route the last span reached u_bank0's pin with 365 ps of slew
# at SS and 68 ps later than the placement estimate that the balance
# below had used, which left bank responses 64.5 ps short of setup at the
# top's registers (run T9). Spans of at most 60 um keep the trunk's delay
# in its buffers.
set port_net [[$block findBTerm clk_core] getNet]
set trunk_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clk_core_trunk_root]
lassign [[$block findBTerm clk_core] getFirstPinLocation] found port_x port_y
$trunk_root setLocation $port_x $port_y
$trunk_root setPlacementStatus PLACED
[$trunk_root findITerm A] connect $port_net
set trunk [odb::dbNet_create $block clk_core_trunk]
$trunk setSigType CLOCK
[$trunk_root findITerm Y] connect $trunk
foreach pin $partition_pins {
  $pin connect $trunk
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------

# A partition's registers are clocked at its pin's arrival plus its own
# mean insertion delay, the middle of the view's min and max clock tree
# paths. The nearer partitions get delay buffers at their pins until
# their registers meet the farthest's, and the top's registers are then
# delayed to top_skew after them. Two more rounds even out what the
# first one's buffers moved.
proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc insertion {master} {
  set file [open $::views_dir/${master}_slow.lib]
  set text [read $file]
  close $file
  set pattern {pin\("clk_core"\).*?min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}
  if {![regexp $pattern $text match low high]} {
    error "the view of $master gives no clock tree path on clk_core"
  }
  return [expr {($low + $high) / 2.0}]
}

proc partition_arrival {pin} {
  set inst [$pin getInst]
  return [expr {[arrival [$inst getName]/clk_core] + [insertion [[$inst getMaster] getName]]}]
}

proc top_arrival {} {
  set total 0.0
  foreach pin $::top_registers {
    set total [expr {$total + [arrival $pin]}]
  }
  return [expr {$total / [llength $::top_registers]}]
}

# Adds buffers ahead of one load pin until its arrival has grown by the
# given delay, to within half of the last buffer's step (a BUFx4 there
# adds 23 to 30 ps). Each buffer goes in by odb, since insert_buffer
# stops on this hierarchical netlist.
proc delay_pin {pin_name delay} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set split [string last / $pin_name]
  set term [[$block findInst [string range $pin_name 0 [expr {$split - 1}]]] \
              findITerm [string range $pin_name [expr {$split + 1}] end]]
  lassign [$term getAvgXY] found x y
  set start [arrival $pin_name]
  set step 26.0
  set count 0
  while {[arrival $pin_name] - $start < $delay - $step / 2.0 && $count < 40} {
    set before [arrival $pin_name]
    set name clk_core_delay_[incr ::delay_count]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$term getNet]
    $term disconnect
    $term connect $net
    [$buffer findITerm Y] connect $net
    estimate_parasitics -placement
    set step [expr {max(10.0, [arrival $pin_name] - $before)}]
    incr count
  }
  utl::report [format "%s: %d buffers, %.1f ps later (wanted %.1f ps)" \
    $pin_name $count [expr {[arrival $pin_name] - $start}] $delay]
}
set ::delay_count 0

# The top's roots are every load of the clock port but the trunk's
proc delay_top {delay} {
  foreach term [$::port_net getITerms] {
    if {[$term getInst] ne $::trunk_root} {
      delay_pin [[$term getInst] getName]/[[$term getMTerm] getName] $delay
    }
  }
}

set top_registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set pin [get_pins [$inst getName]/CLK]
    if {[get_full_name [get_property $pin clocks]] eq "clk_core"} {
      lappend top_registers [$inst getName]/CLK
    }
  }
}

# The top's registers are clocked 40 ps after the partitions' as useful
# skew. With no common clock path between a partition's launch and a
# top capture, the 5% early and late derates cost 65 ps on the bank
# responses that cross the crossbar's arbiters (run T9), while paths into
# the partitions kept 112 ps of setup there.
set top_skew 40.0

for {set round 1} {$round <= 3} {incr round} {
  set latest [expr {[top_arrival] - $top_skew}]
  foreach pin $partition_pins {
    set latest [expr {max($latest, [partition_arrival $pin])}]
  }
  foreach pin $partition_pins {
    set late [expr {$latest - [partition_arrival $pin]}]
    if {$late > 12.0} {
      delay_pin [[$pin getInst] getName]/clk_core $late
    }
  }
  set late [expr {$latest + $top_skew - [top_arrival]}]
  if {$late > 12.0} {
    delay_top $late
  }
  foreach pin $partition_pins {
    utl::report [format "round %d: %s registers at %.1f ps" $round [[$pin getInst] getName] [partition_arrival $pin]]
  }
  utl::report [format "round %d: top registers at %.1f ps" $round [top_arrival]]
}

detailed_placement

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which the trees have
# now set, so the constraints are read again.
set ::clock_tree_built 1
read_constraints flow/$level/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports {scan_en test_mode}]

# The test pins are held constant in every mode that sign-off times. They
# are set free here only so that the shift paths between flops get hold
# repair, and their own paths are not timed.
set_false_path -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 40 -verbose
set_dont_use [get_lib_cells */HB*]
detailed_placement
check_placement -verbose

global_connect
check_supplies

write_db $build/7_cts.odb

estimate_parasitics -placement
report_stage $build/reports/7_cts.rpt
report_clock_skew -digits 1 > $build/reports/7_cts_skew.rpt
