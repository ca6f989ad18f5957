# ======================================================================
# floorplan.tcl            L-shaped outline, rows, tracks and notch
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

read_physical
read_timing
read_verilog $::env(NETLIST)
link_design skopelos_ccu

# Scan flops and clock gate test enables, as in the partitions
source flow/common/scan.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] != "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set site_w [um [$site getWidth]]
set row_h  [um [$site getHeight]]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# ----------------------------------------------------------------------
# Partitions and the top's own cells
# ----------------------------------------------------------------------

set bank    [[ord::get_db] findMaster ccu_bank]
set drain   [[ord::get_db] findMaster ccu_drain]
set bank_w  [um [$bank getWidth]]
set bank_h  [um [$bank getHeight]]
set drain_w [um [$drain getWidth]]
set drain_h [um [$drain getHeight]]

set top_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set top_cell_area [expr {$top_cell_area + [um [um [$master getArea]]]}]
  }
}

# Signal pins on the drain's north edge, which face u_bank1
set drain_north 0
foreach mterm [$drain getMTerms] {
  if {[$mterm getSigType] == "SIGNAL"} {
    set box [[lindex [$mterm getMPins] 0] getBBox]
    if {[$box yMax] >= [$drain getHeight]} {
      incr drain_north
    }
  }
}

# ----------------------------------------------------------------------
# West arm
# ----------------------------------------------------------------------

# The strip along the arm's west edge carries the west banks' buses
# south to the corner, and the partitions stand against the notch.
# place_macro may move a partition by one pin pitch onto its tracks, so
# the arm is one M5 pitch wider than the strips need.
set strip_bank  19.0
set strip_drain 25.0
set track_slack 0.048
set arm_w [snap_up [expr {max($bank_w + $strip_bank, $drain_w + $strip_drain) + $track_slack}] $site_w]

# Pins on the drain's north edge take their wires east along the
# channel above it on M4 and M6, at most 70% of the tracks. The channel
# is never wider than 12 um, so the rest cross u_bank1 on M6.
set horizontal 0.0
foreach layer {M4 M6} {
  set horizontal [expr {$horizontal + 1.0 / [um [[$tech findLayer $layer] getPitch]]}]
}
set channel_limit [expr {floor((12.0 - $track_slack) / $row_h) * $row_h}]
set channel_drain [snap_up [expr {max(4.32, $drain_north / (0.70 * $horizontal))}] $row_h]
set channel_drain [expr {min($channel_drain, $channel_limit)}]
set channel_bank  4.32

# ----------------------------------------------------------------------
# Corner square
# ----------------------------------------------------------------------

# The top's logic at 45% utilization, and no lower than a bank with a
# strip under it in the south arm. The crossbars and FIFOs are mostly
# wires, and at 60% the placer spread them into the strip beside
# u_drain, which the west banks' buses need whole. The strip carries the
# south clock trunk and the part of u_bank3's buses that M6 cannot take
# over u_bank2: at 11.0 um, 75 of the 145 overflows left by a trial
# global route of run T11 lay in it, where run T10 had 15.9 um and none.
set corner_util 0.45
set strip_south 16.2
set corner_h [snap_up [expr {max($top_cell_area / $corner_util / $arm_w, $bank_h + $strip_south)}] $row_h]

# ----------------------------------------------------------------------
# South arm
# ----------------------------------------------------------------------

# u_bank3's pins face u_bank2's east edge across a channel. Its buses
# cross u_bank2 on M6, whose tracks barely exceed the pins' density, so
# the channel is as wide as allowed and lets the rest descend to the
# cell rows under the banks.
set channel_south $channel_limit

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The sizes above are those of the core. The die adds two row heights
# on every edge of the L, so that no rail lies on the die's edge, where
# pdngen drops its vias to the straps. The partitions stand against the
# core's edges, 0.54 um inside the notch.
set margin [expr {2 * $row_h}]
set core_w [snap_up [expr {$arm_w + 2 * $bank_w + $channel_south + 3 * $track_slack}] $site_w]
set core_h [snap_up [expr {$corner_h + $drain_h + 2 * $bank_h + $channel_drain + $channel_bank \
                           + 3 * $track_slack}] $row_h]

proc l_shape {origin width height arm corner} {
  set right [expr {$origin + $width}]
  set top   [expr {$origin + $height}]
  set notch_x [expr {$origin + $arm}]
  set notch_y [expr {$origin + $corner}]
  return [list $origin $origin  $right $origin  $right $notch_y  $notch_x $notch_y \
               $notch_x $top  $origin $top]
}

set core [l_shape $margin $core_w $core_h $arm_w $corner_h]
set die  [l_shape 0 [expr {$core_w + 2 * $margin}] [expr {$core_h + 2 * $margin}] \
                    [expr {$arm_w + 2 * $margin}] [expr {$corner_h + 2 * $margin}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

utl::report [format "Top cells %.0f um2, drain pins facing north %d" $top_cell_area $drain_north]
utl::report [format "Core: arm %.3f um wide, corner %.3f um high, %.3f x %.3f um overall" \
  $arm_w $corner_h $core_w $core_h]
utl::report [format "Channels %.2f um above the drain, %.2f um between banks, %.2f um in the south arm" \
  $channel_drain $channel_bank $channel_south]

# Kept with the design for the partition placement
foreach {name value} [list notch_x [expr {$margin + $arm_w}] notch_y [expr {$margin + $corner_h}] \
                           channel_drain $channel_drain channel_bank $channel_bank \
                           channel_south $channel_south] {
  odb::dbDoubleProperty_create $block $name $value
}

# ----------------------------------------------------------------------
# Notch keep-out
# ----------------------------------------------------------------------

# The matrix engine owns the notch on every layer. The rows already end
# at its edges, and every routing and cut layer is blocked there.
set notch [list [expr {round(($arm_w + 2 * $margin) * $dbu)}] [expr {round(($corner_h + 2 * $margin) * $dbu)}] \
                [expr {round(($core_w + 2 * $margin) * $dbu)}] [expr {round(($core_h + 2 * $margin) * $dbu)}]]
odb::dbBlockage_create $block {*}$notch
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

# One tie cell per load, placed beside it
repair_tie_fanout -separation 0 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]

write_db $::env(OUT_ODB)
