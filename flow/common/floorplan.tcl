# ======================================================================
# floorplan.tcl            Netlist, scan flops, outline, rows and tracks
# ======================================================================

source flow/common/kit.tcl
source flow/$level/settings.tcl

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach sram $srams {
  read_lef $kit/lef/$sram.lef
}
read_verilog $build/synth.v
link_design $level

source flow/common/scan.tcl

# ----------------------------------------------------------------------
# Core outline
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
set column     0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set column [expr {$column + double([$master getHeight]) / $dbu + $macro_halo}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Square at the target utilization of the routed design, but never lower
# than the SRAM column at the east edge. The synthesized cells grow by
# cell_growth through scan, taps, the clock tree and repair. Heights are
# whole multiples of 2.16 um, the least common multiple of the row height
# and the M4 pitch, so that an SRAM flush with the core's south edge has
# its pins on M4 tracks.
set grid_y 2.16
set site_x 0.054
set core_area [expr {($cell_area * $cell_growth + $macro_area) / $utilization}]
set height [expr {max(sqrt($core_area), $column)}]
set height [expr {ceil($height / $grid_y) * $grid_y}]
set width  [expr {ceil($core_area / $height / $site_x) * $site_x}]

set margin_x 1.08
set margin_y 2.16
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $width}]
set core_ury [expr {$margin_y + $height}]
set die_urx  [expr {$core_urx + $margin_x}]
set die_ury  [expr {$core_ury + $margin_y}]

utl::report [format "Cells %.1f um2 (%.1f um2 routed), SRAMs %.1f um2, core %.2f x %.2f um at %.0f%%" \
  $cell_area [expr {$cell_area * $cell_growth}] $macro_area $width $height [expr {100 * $utilization}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl

# One tie cell per load, placed beside it
repair_tie_fanout -separation 0 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]

write_db $build/2_floorplan.odb
