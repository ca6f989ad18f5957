# ======================================================================
# utilization.tcl          Utilization of a level and channels at the top
# ======================================================================

set level    $::env(LEVEL)
set database $::env(BUILD)/$level/$::env(DB).odb

# Utilization targets of the requirements, to which each core was sized
set targets {
  ccu_bank  0.52
  ccu_drain 0.55
}
set channel_limit 12.0

set failures 0
proc fail {message {item UTILIZATION}} {
  global failures
  incr failures
  puts "$item FAIL: $message"
}

proc um2 {area} {
  return [expr {$area / 1.0e6}]
}

if {![file exists $database]} {
  puts "UTILIZATION FAIL: $level, $database is missing"
  exit 1
}
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ----------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------

# Fill and decap are CORE_SPACER in this kit and are left out. Taps
# count, as they did when the outlines were sized.
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
if {$row_area == 0} {
  fail "$level has no cell rows"
  exit 1
}

# The global placer's density target is the density at which each level
# was placed and routed, and no level's cells may be denser than that
# over its rows. A partition's routed design, cells with taps and SRAMs
# but no fill, must also sit within one point of its target.
set band 0.01
if {$level eq "skopelos_ccu"} {
  set script [expr {[info exists ::env(PLACEMENT)] ? $::env(PLACEMENT) : "flow/$level/place.tcl"}]
  set stream [open $script]
  set text   [read $stream]
  close $stream
  if {![regexp -- {-density\s+([0-9.]+)} $text -> density]} {
    fail "no -density found in $script"
    exit 1
  }
} else {
  source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$level/settings.tcl"}]
}

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------

if {$level ne "skopelos_ccu"} {
  set target [dict get $targets $level]
  set used   [expr {($cell_area + $macro_area) / [$core area]}]
  set packed [expr {$cell_area / $row_area}]
  puts [format "cells        %10.1f um2  %5.1f%% of the core" [um2 $cell_area] [expr {100 * $cell_area / [$core area]}]]
  puts [format "SRAMs        %10.1f um2  %5.1f%% of the core" [um2 $macro_area] [expr {100 * $macro_area / [$core area]}]]
  puts [format "core         %10.1f um2" [um2 [$core area]]]
  puts [format "rows         %10.1f um2" [um2 $row_area]]

  set text [format "%s utilization %.1f%% (target %.0f%%), cells over the rows %.1f%% (placement density %.0f%%)" \
    $level [expr {100 * $used}] [expr {100 * $target}] [expr {100 * $packed}] [expr {100 * $density}]]
  if {$packed > $density} {
    fail $text
  } elseif {abs($used - $target) > $band} {
    fail "$text, outside [format %.0f%% [expr {100 * ($target - $band)}]] to [format %.0f%% [expr {100 * ($target + $band)}]]"
  } else {
    puts "UTILIZATION PASS: $text"
  }
}

# ----------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------

if {$level eq "skopelos_ccu"} {
  # The notch is the largest obstruction
  set notch ""
  set notch_area 0
  foreach obstruction [$block getObstructions] {
    set box  [$obstruction getBBox]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    if {$area > $notch_area} {
      set notch_area $area
      set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$notch eq ""} {
    fail "no obstruction marks the notch"
    exit 1
  }
  set l_area [expr {double([$die area]) - $notch_area}]

  set parts {}
  foreach inst $macros {
    set box [$inst getBBox]
    dict set parts [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[dict size $parts] != 5} {
    fail "[dict size $parts] partitions placed, 5 expected"
  }

  # The corner square lies south of the lowest west-arm partition and
  # west of the leftmost south-arm partition
  set west_arm  [lsort -real -index 0 [lsort -real -index 1 [dict values $parts]]]
  set south_arm [lsort -real -index 1 [lsort -real -index 0 [dict values $parts]]]
  set corner_x1 [lindex $south_arm 0 0]
  set corner_y1 [lindex $west_arm 0 1]
  set corner_area [expr {double($corner_x1 - [$core xMin]) * ($corner_y1 - [$core yMin])}]
  set corner_cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $corner_x1 && [$box yMin] < $corner_y1} {
      set corner_cells [expr {$corner_cells + double([$master getWidth]) * [$master getHeight]}]
    }
  }

  set used   [expr {($cell_area + $macro_area) / $l_area}]
  set packed [expr {$corner_cells / $corner_area}]
  puts [format "cells        %10.1f um2  %5.1f%% of the L" [um2 $cell_area] [expr {100 * $cell_area / $l_area}]]
  puts [format "partitions   %10.1f um2  %5.1f%% of the L" [um2 $macro_area] [expr {100 * $macro_area / $l_area}]]
  puts [format "L            %10.1f um2  (die less the notch)" [um2 $l_area]]
  puts [format "corner       %10.1f um2  %.1f um2 of cells in it" [um2 $corner_area] [um2 $corner_cells]]

  set text [format "%s utilization over the L %.1f%%, cells over the corner square %.1f%% (placement density %.0f%%)" \
    $level [expr {100 * $used}] [expr {100 * $packed}] [expr {100 * $density}]]
  if {$packed > $density} {
    fail $text
  } else {
    puts "UTILIZATION PASS: $text"
  }

  # ----------------------------------------------------------------------
  # Channels
  # ----------------------------------------------------------------------

  # From each partition east and north to the nearest partition, the
  # notch or the core edge, and west and south to the notch. Spaces
  # toward the west and south core edges are the outer strips and the
  # corner square, which carry the buses and have no upper limit.
  set others [dict merge $parts [dict create notch $notch]]
  set widest 0.0
  dict for {name box} $parts {
    lassign $box x0 y0 x1 y1
    foreach side {east north west south} {
      set nearest ""
      set gap [switch $side {
        east  { expr {[$core xMax] - $x1} }
        north { expr {[$core yMax] - $y1} }
        west  { expr {$x0 - [$core xMin]} }
        south { expr {$y0 - [$core yMin]} }
      }]
      dict for {other other_box} $others {
        if {$other eq $name} {
          continue
        }
        lassign $other_box u0 v0 u1 v1
        switch $side {
          east  { set facing [expr {$u0 >= $x1 && $v0 < $y1 && $v1 > $y0}]; set distance [expr {$u0 - $x1}] }
          north { set facing [expr {$v0 >= $y1 && $u0 < $x1 && $u1 > $x0}]; set distance [expr {$v0 - $y1}] }
          west  { set facing [expr {$u1 <= $x0 && $v0 < $y1 && $v1 > $y0}]; set distance [expr {$x0 - $u1}] }
          south { set facing [expr {$v1 <= $y0 && $u0 < $x1 && $u1 > $x0}]; set distance [expr {$y0 - $v1}] }
        }
        if {$facing && $distance <= $gap} {
          set gap $distance
          set nearest $other
        }
      }
      set width [expr {double($gap) / $dbu}]
      if {$side in {west south} && $nearest eq ""} {
        puts [format "outer space  %-8s %-5s %7.2f um to the core edge" $name $side $width]
        continue
      }
      if {$side in {west south} && $nearest ne "notch"} {
        continue
      }
      set to [expr {$nearest eq "" ? "the core edge" : $nearest}]
      puts [format "channel      %-8s %-5s %7.2f um to %s" $name $side $width $to]
      set widest [expr {max($widest, $width)}]
    }
  }
  set text [format "%s widest channel %.2f um, limit %.0f um" $level $widest $channel_limit]
  if {$widest > $channel_limit} {
    fail $text CHANNELS
  } else {
    puts "CHANNELS PASS: $text"
  }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures} {
  exit 1
}
