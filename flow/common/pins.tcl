# ======================================================================
# pins.tcl                 Signal pins in data-flow order on their edges
# ======================================================================

source flow/common/kit.tcl
source flow/$level/settings.tcl

read_db $build/3_macros.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set depth [expr {round(0.240 * $dbu)}]

# Ports of a name, bus bits in ascending order
proc bus_bits {block name} {
  set bits {}
  foreach term [$block getBTerms] {
    set port [$term getName]
    if {$port eq $name} {
      lappend bits [list -1 $port]
    } elseif {[string first "$name\[" $port] == 0 && [regexp {\[(\d+)\]$} $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  if {![llength $bits]} {
    error "pin order names $name, which is no port of the design"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

set listed {}
foreach {edge layer names} $pins {
  set ports {}
  foreach name $names {
    lappend ports {*}[bus_bits $block $name]
  }
  lappend listed {*}$ports

  # Span of the edge along the core, less any SRAM that stands against it
  set vertical [expr {$edge in {west east}}]
  set low  [expr {$vertical ? [$core yMin] : [$core xMin]}]
  set high [expr {$vertical ? [$core yMax] : [$core xMax]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    set touches [switch $edge {
      west  { expr {[$box xMin] - $halo <= [$core xMin]} }
      east  { expr {[$box xMax] + $halo >= [$core xMax]} }
      south { expr {[$box yMin] - $halo <= [$core yMin]} }
      north { expr {[$box yMax] + $halo >= [$core yMax]} }
    }]
    if {!$touches} {
      continue
    }
    set box_low  [expr {($vertical ? [$box yMin] : [$box xMin]) - $halo}]
    set box_high [expr {($vertical ? [$box yMax] : [$box xMax]) + $halo}]
    if {$box_low - $low > $high - $box_high} {
      set high [expr {min($high, $box_low)}]
    } else {
      set low [expr {max($low, $box_high)}]
    }
  }

  # Tracks of the pin layer inside the span, used at an even stride, or,
  # with pin_spread set, spread over the whole span at the nearest track
  # to an even fractional stride
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [lmap track [expr {$vertical ? [$grid getGridY] : [$grid getGridX]}] {
    expr {$track >= $low && $track <= $high ? $track : [continue]}
  }]
  set stride [expr {[llength $tracks] / [llength $ports]}]
  if {$stride < 2} {
    error "$edge edge has [llength $tracks] $layer tracks for [llength $ports] pins"
  }
  if {[info exists pin_spread] && $pin_spread} {
    set stride [expr {double([llength $tracks] - 1) / [llength $ports]}]
    set first  [expr {$stride / 2}]
    if {$stride < 2.0} {
      error "$edge edge has [llength $tracks] $layer tracks for [llength $ports] spread pins"
    }
  } else {
    set first [expr {([llength $tracks] - $stride * ([llength $ports] - 1)) / 2}]
  }
  utl::report [format "%-5s edge: %4d pins on %s, one every %.2f tracks" \
    $edge [llength $ports] $layer $stride]

  set width [expr {round([[[ord::get_db_tech] findLayer $layer] getWidth])}]
  set index $first
  foreach port $ports {
    set track [lindex $tracks [expr {int(round($index))}]]
    switch $edge {
      west  { set box [list [$die xMin] [expr {$track - $width / 2}] [expr {[$die xMin] + $depth}] [expr {$track + $width / 2}]] }
      east  { set box [list [expr {[$die xMax] - $depth}] [expr {$track - $width / 2}] [$die xMax] [expr {$track + $width / 2}]] }
      south { set box [list [expr {$track - $width / 2}] [$die yMin] [expr {$track + $width / 2}] [expr {[$die yMin] + $depth}]] }
      north { set box [list [expr {$track - $width / 2}] [expr {[$die yMax] - $depth}] [expr {$track + $width / 2}] [$die yMax]] }
    }
    set center_x [expr {double([lindex $box 0] + [lindex $box 2]) / 2 / $dbu}]
    set center_y [expr {double([lindex $box 1] + [lindex $box 3]) / 2 / $dbu}]
    set size_x   [expr {double([lindex $box 2] - [lindex $box 0]) / $dbu}]
    set size_y   [expr {double([lindex $box 3] - [lindex $box 1]) / $dbu}]
    place_pin -pin_name $port -layer $layer \
      -location [list $center_x $center_y] -pin_size [list $size_x $size_y]
    set index [expr {$index + $stride}]
  }
}

# Every signal port must have been listed
foreach term [$block getBTerms] {
  if {[$term getSigType] eq "SIGNAL" && [$term getName] ni $listed} {
    error "port [$term getName] has no edge in the pin order"
  }
}

write_db $build/4_pins.odb
