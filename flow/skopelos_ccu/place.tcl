# ======================================================================
# place.tcl                Global placement, scan chains and legalization
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

load_stage
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*}

# The test pins switch between modes, so the flow buffers and repairs
# their nets as data. Sign-off holds them constant in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay -clock clk_core 0 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------
# Corner fence
# ----------------------------------------------------------------------

# Left to itself, the placer drew each bank's response skid entries up
# the west arm to the bank's pins, so their load enable crossed the arm
# from the arbiters in the corner. Both arms are therefore closed to the
# global placer, which keeps the top's logic in the corner square and
# the bank-to-corner wires register to register. A placement region
# for the same purpose made the placer diverge (GPL-0305).
set corner_x [expr {round([[odb::dbDoubleProperty_find $block notch_x] getValue] * $dbu)}]
set corner_y [expr {round([[odb::dbDoubleProperty_find $block notch_y] getValue] * $dbu)}]
set core [$block getCoreArea]
set arms [list \
  [odb::dbBlockage_create $block [$core xMin] $corner_y $corner_x [$core yMax]] \
  [odb::dbBlockage_create $block $corner_x [$core yMin] [$core xMax] $corner_y]]
foreach arm $arms {
  $arm setSoft
}

# The channels between partitions are closed to the global placer
# outright. The soft arm blockage let it pull a register beside the pin
# that it drives: in run T13 u_receive_unit's fill_valid[3] register
# stood in the channel by u_bank3, 144 um from the register tree, whose
# net reached it with 326 ps of slew once routed. Opened with the arms.
proc box_of_inst {block name} {
  return [[$block findInst $name] getBBox]
}
set south_channel [list [[box_of_inst $block u_bank2] xMax] [[box_of_inst $block u_bank3] yMin] \
                        [[box_of_inst $block u_bank3] xMin] [[box_of_inst $block u_bank3] yMax]]
set drain_channel [list [[box_of_inst $block u_bank1] xMin] [[box_of_inst $block u_drain] yMax] \
                        [[box_of_inst $block u_bank1] xMax] [[box_of_inst $block u_bank1] yMin]]
set bank_channel  [list [[box_of_inst $block u_bank0] xMin] [[box_of_inst $block u_bank1] yMax] \
                        [[box_of_inst $block u_bank0] xMax] [[box_of_inst $block u_bank0] yMin]]
foreach channel [list $south_channel $drain_channel $bank_channel] {
  lappend arms [odb::dbBlockage_create $block {*}$channel]
}

# Tie cells stay beside their loads
set ties {}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
    lappend ties $inst
  }
}

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density 0.60 \
  -pad_left 1 -pad_right 1

# The arms are opened again for port, repair and clock buffers
foreach arm $arms {
  odb::dbBlockage_destroy $arm
}
foreach inst $ties {
  $inst setPlacementStatus PLACED
}

source [file join [file dirname [info script]] stitch.tcl]

# Figures as sign-off sees the functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_metrics "global placement"
unset_case_analysis [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------
# Port buffers, repair and legalization
# ----------------------------------------------------------------------

buffer_ports
set_max_fanout $max_fanout [current_design]
repair_design -max_wire_length $repeater_spacing
detailed_placement
optimize_mirroring
check_placement -verbose

# Port and repair buffers join the supply nets
global_connect

set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_metrics "legal placement"
check_top

write_db $::env(OUT_ODB)
