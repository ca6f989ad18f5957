# ======================================================================
# floorplan.tcl            Placed partition against floorplan and scan targets
# ======================================================================

set level    $::env(LEVEL)
set settings $::env(SETTINGS)
set database $::env(BUILD)/$level/6_place.odb

# ----------------------------------------------------------------------
# Targets of the specification, section 9
# ----------------------------------------------------------------------

# Pins never face the notch. Bank pins are all west, on M4, because the
# bank is only mirrored at the top. Every SRAM keeps its pins west.
set targets {
  ccu_bank {
    utilization  0.52
    top_layer    M5
    supply_layer M5
    edges        {west}
    orients      {R0 MX}
    chains       2
  }
  ccu_drain {
    utilization  0.55
    top_layer    M6
    supply_layer M6
    edges        {south north}
    orients      {R0 MX}
    chains       2
  }
}
set target [dict get $targets $level]

# The outline is sized for the routed design, and the clock tree and
# hold repair add up to five points after placement (runs R5 and R4), so
# the placed design may sit that far below the target but never above it
# by more than the routed design's one point
set below 0.05
set above 0.01

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FLOORPLAN FAIL: $message"
}

source $settings
read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

foreach key {utilization top_layer supply_layer} {
  if {[set $key] != [dict get $target $key]} {
    fail "settings give $key [set $key], the target is [dict get $target $key]"
  }
}
if {$scan_chains != [dict get $target chains]} {
  fail "settings give $scan_chains scan chains, the target is [dict get $target chains]"
}
foreach {edge layer names} $pins {
  if {$edge ni [dict get $target edges]} {
    fail "settings put pins on the $edge edge, which the floorplan does not allow"
  }
}
foreach {master corner orient} $macros {
  if {$orient ni [dict get $target orients]} {
    fail "settings turn $master to $orient, whose pins do not face west"
  }
}

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set used [expr {$area / [$core area]}]
puts [format "utilization  %.3f (target %.2f)" $used $utilization]
if {$used < $utilization - $below || $used > $utilization + $above} {
  fail [format "utilization %.3f is outside %.2f to %.2f" $used [expr {$utilization - $below}] [expr {$utilization + $above}]]
}

# ----------------------------------------------------------------------
# SRAMs and keep-outs
# ----------------------------------------------------------------------

set halo   [expr {round($macro_halo * $dbu)}]
set site   [expr {round(0.054 * $dbu)}]
set grid_y [expr {round(2.16 * $dbu)}]
set boxes  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name  [$inst getName]
  set box   [$inst getBBox]
  set index [lsearch -exact $macros [$master getName]]
  if {$index < 0} {
    fail "$name ([$master getName]) has no place in the settings"
    continue
  }
  lassign [lrange $macros [expr {$index + 1}] [expr {$index + 2}]] corner orient
  puts [format "macro        %-20s %-4s (%.3f, %.3f)" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]

  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ne $orient} {
    fail "$name is [$inst getOrient], the settings say $orient"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name leaves the core"
  }
  # A mirrored SRAM steps half an M4 track off the 2.16 um grid to put its
  # pins on the tracks
  set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$tracks getGridPatternY 0] track_origin track_count track_step
  set pin_box [[lindex [$inst getITerms] 0] getBBox]
  set grid_off [expr {[$box yMin] % $grid_y}]
  if {[$box xMin] % $site || min($grid_off, $grid_y - $grid_off) >= $track_step} {
    fail "$name is off the placement grid (sites in x, 2.16 um in y)"
  }
  if {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $track_origin) % $track_step} {
    fail "$name has its pins off the M4 tracks"
  }
  switch -glob $corner {
    *_east  { set gap [expr {[$core xMax] - [$box xMax]}] }
    *_west  { set gap [expr {[$box xMin] - [$core xMin]}] }
  }
  switch -glob $corner {
    south_* { set rise [expr {[$box yMin] - [$core yMin]}] }
    north_* { set rise [expr {[$core yMax] - [$box yMax]}] }
  }
  if {$gap >= $site || $rise >= $grid_y} {
    fail "$name is not in the core's $corner corner"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fail "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# No standard cell inside a halo
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $boxes {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies in the halo of $name"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells lie in SRAM halos"
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set wanted {}
foreach {edge layer names} $pins {
  set rank 0
  foreach name $names {
    dict set wanted $name [list $edge $layer [incr rank]]
  }
}

set order {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ne "SIGNAL"} {
    continue
  }
  set port [$term getName]
  regsub {\[\d+\]$} $port {} name
  regexp {\[(\d+)\]$} $port -> bit
  set pin [lindex [$term getBPins] 0]
  if {$pin eq "" || [$pin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "$port is not placed"
    continue
  }
  set box   [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set edge  [expr {
    [$box xMin] == [$die xMin] ? "west" :
    [$box xMax] == [$die xMax] ? "east" :
    [$box yMin] == [$die yMin] ? "south" :
    [$box yMax] == [$die yMax] ? "north" : "inside"}]
  if {![dict exists $wanted $name]} {
    fail "$port has no edge in the settings"
    continue
  }
  lassign [dict get $wanted $name] wanted_edge wanted_layer rank
  if {$edge ne $wanted_edge} {
    fail "$port is on the $edge edge, the settings say $wanted_edge"
  }
  if {$edge ni [dict get $target edges]} {
    fail "$port is on the $edge edge, which faces no partner"
  }
  if {$layer ne $wanted_layer} {
    fail "$port is on $layer, the settings say $wanted_layer"
  }
  set along [expr {$edge in {west east} ? [$box yMin] : [$box xMin]}]
  dict lappend order $edge [list $along $rank [expr {[info exists bit] ? $bit : 0}] $port]
  unset -nocomplain bit
}

# Along each edge the ports follow the settings' order
dict for {edge placed} $order {
  set last {0 0}
  foreach pin [lsort -integer -index 0 $placed] {
    lassign $pin along rank bit port
    if {$rank < [lindex $last 0] || ($rank == [lindex $last 0] && $bit < [lindex $last 1])} {
      fail "$port on the $edge edge is out of the settings' order"
      break
    }
    set last [list $rank $bit]
  }
}

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------

set top [[$tech findLayer $top_layer] getRoutingLevel]
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$term getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $supply_layer} {
          fail "supply pin [$term getName] is on [$layer getName], not $supply_layer"
          break
        }
      } elseif {[$layer getRoutingLevel] > $top} {
        fail "[$term getName] is on [$layer getName], above $top_layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top} {
        fail "[$net getName] has metal on [$layer getName], above $top_layer"
        break
      }
    }
  }
}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# Scan nets are traced across the buffers that placement added
proc loads {net} {
  set found {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal]} {
      continue
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[loads [[$inst findITerm Y] getNet]]
    } else {
      lappend found $term
    }
  }
  return $found
}

proc source_net {net} {
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [source_net [[$inst findITerm A] getNet]]
    }
  }
  return $net
}

set scan_en [$block findNet scan_en]
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    fail "[$inst getName] ($master) is no scan flop"
  }
  if {[string match SDF* $master] || [string match ICG* $master]} {
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [[source_net $enable] getName] ne [$scan_en getName]} {
      fail "SE of [$inst getName] is not on scan_en"
    }
  }
  if {[string match SDF* $master]} {
    dict set flops [$inst getName] 0
  }
}
puts "scan flops   [dict size $flops]"

# Chains run from scan_in through SI and QN to scan_out
set stitched 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {$net ne "NULL"} {
    set next "NULL"
    foreach term [loads $net] {
      set name [[$term getInst] getName]
      if {[[$term getMTerm] getName] eq "SI" && [dict exists $flops $name]} {
        dict incr flops $name
        if {[dict get $flops $name] > 1} {
          break
        }
        incr length
        set next [[[$term getInst] findITerm QN] getNet]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  if {$length} {
    incr stitched
    set end [source_net [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {[$end getName] ne [$net getName]} {
      fail "scan chain $chain does not end at scan_out\[$chain\]"
    }
  }
  lappend lengths $length
}
if {$stitched} {
  puts "scan chains  $lengths"
  dict for {name count} $flops {
    if {$count != 1} {
      fail "$name is in $count scan chains"
    }
  }
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "scan chains are unbalanced: $lengths"
  }
} else {
  puts "scan chains  not stitched"
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures} {
  puts "FLOORPLAN FAIL: $failures findings in $level"
  exit 1
}
puts "FLOORPLAN PASS: $level"
