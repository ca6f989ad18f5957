# ======================================================================
# cts.tcl                  Clock tree and timing repair after it
# ======================================================================

source flow/common/kit.tcl
source flow/$level/settings.tcl

read_db $build/6_place.odb
source $kit/setRC.tcl
read_constraints flow/$level/func.sdc
set_dont_use $dont_use

# The platform estimates clock wires at 51 ohm/um, which is M1. The tree
# is routed on M4 and M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------

# The tree builder gives macros a tree of their own and clocks them well
# ahead of the flops. The SRAMs leave the clock net here and join the
# register tree's nearest leaf after it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin
    $pin disconnect
  }
}

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

configure_cts_characterization -max_slew 60
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets

# Chains stitched by location hopped between leaves, and the drain engine
# took 4,377 hold buffers after its tree in run R1: chains now go leaf by
# leaf, as at the top
source flow/common/restitch.tcl

# Each SRAM is clocked from the tree one level above the leaf of the
# nearest flop that the tree clocks without a gate. Its clock then comes
# about 30 ps ahead of the registers, which its 50 ps input hold time
# and its long read path both want.
#
# With sram_clock_buffer set, the SRAM has a buffer of its own beside its
# clock pin, fed from the net above that one, which keeps it about one
# stage ahead. Joined to a tree net, the SRAM made that net a leaf for
# the global router, which routed leaf nets on the signal layers: in the
# bank's run R8 the tag SRAM's clock ran 20 um on M2 and M3 (1.67 kohm,
# 78 ps of wire at FF), so that it came 72 ps after the registers at FF
# and with them at SS, and its request inputs missed hold by 13.5 ps at
# FF with 7.6 ps of setup left at SS.
proc ungated {net} {
  while {[$net getName] ne "clk_core"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best {}
  set best_distance 1e30
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {![ungated $net]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set best [[$leaf_buffer findITerm A] getNet]
  if {[info exists sram_clock_buffer] && $sram_clock_buffer} {
    # A buffer of its own beside the SRAM's clock pin, fed from the net
    # above, so that no tree net has an SRAM among its loads
    set above [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    set name "clkbuf_sram_[incr sram_buffers]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer_master] $name]
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $above
    set net [odb::dbNet_create $block "clknet_sram_$sram_buffers"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    puts "[[$pin getInst] getName] clocked by $name from [$above getName]"
  } else {
    $pin connect $best
    puts "[[$pin getInst] getName] clocked from [$best getName]"
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which the tree has now
# set, so the constraints are read again.
set ::clock_tree_built 1
read_constraints flow/$level/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
# The hold buffers (HB*xp67) are barred with the other slivers until here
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
