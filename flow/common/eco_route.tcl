# ======================================================================
# eco_route.tcl            Placement and route of cells added by ECO
# ======================================================================

# The level's global-route options (grt_options, from its settings) go
# with every incremental route. global_route sets -resistance_aware
# afresh at each call, so an incremental route without it assigns its
# nets' layers with no regard to their resistance. In trial T22d, on
# run T22's routed top, the ECO's incremental route without the options
# laid the 466 resized drivers' nets 30% on M3 and 52% on M5 to M7 (the
# main route: 21% and 66%), five of the slowest 49 to 75% on M3,
# and 75 nets read over the 320 ps slew limit once extracted. The global
# route of the same ECO gave 30% and 53% without the options and 4% on
# M3 and 85% on M6 and M7 with them (trial T22e).
if {![info exists grt_options]} {
  set grt_options {}
}

# Only the cells of a dict (name to instance) are placed, every other
# cell is locked, so that no wire of an untouched net loses its pin
proc place_alone {movable} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# With the clock tree's non-default rules (double spacing) in place the
# router routes every such net again from the database: all 76 in the
# bank, with 112 spacing markers against the rails in its first pass.
# The rules are lifted for the route and put back after it, and the
# clock wires keep their shapes.
proc lift_clock_rules {} {
  set rules [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set rules [$net getName] [list $net [$net getNonDefaultRule]]
      $net setNonDefaultRule NULL
    }
  }
  return $rules
}

proc restore_clock_rules {rules} {
  dict for {name entry} $rules {
    lassign $entry net rule
    $net setNonDefaultRule $rule
  }
}

# ----------------------------------------------------------------------
# Wires that stop the router on a pin
# ----------------------------------------------------------------------

# The detailed router works in boxes of whole global-route cells. A net
# enters a box with each pin on which one of its wires ends inside the
# box, edges included, and the router stops (DRT-1231, "does not have
# access point") when none of that pin's access points lies in the box.
# A finished route leaves its wires split where the boxes of its last
# passes met, so a wire can end on a cell line a few nanometres from its
# pin's access point, on the pin's M2 shape. Every box of an ECO route's
# first pass opens such a net. Run T22's routed top had 105 signal nets
# with a wire point on a cell line and on a pin of the net; the four pins
# that stopped its first ECO route were among them, each 3 to 27 nm from
# its access point on a line a whole number of boxes from the die's
# corner (u_noc_rx/fill_store[2928] SE at x = 87.780 um, 154 cells of
# 0.57 um). Their wires are destroyed ahead of the route, which routes
# them again. Clock nets keep their wires and are listed.
proc boundary_pin_nets {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "boundary_pin_nets: the database has no global-route cell grid"
  }
  set lines_x [dict create]
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  set lines_y [dict create]
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }
  if {![dict size $lines_x] || ![dict size $lines_y]} {
    error "boundary_pin_nets: the global-route cell grid is empty"
  }

  set nets [dict create]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    # Wire points on a cell line, with their layer
    set points {}
    set layer ""
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
          || $op == $odb::dbWireDecoder_SHORT} {
        set layer [[$decoder getLayer] getName]
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y
        if {[dict exists $lines_x $x] || [dict exists $lines_y $y]} {
          lappend points [list $layer $x $y]
        }
      }
    }
    if {![llength $points]} {
      continue
    }
    # Pin shapes of the net
    set shapes {}
    foreach term [$net getITerms] {
      foreach shape [$term getGeometries] {
        lassign $shape tech_layer rect
        lappend shapes [list [$tech_layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    foreach term [$net getBTerms] {
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set hit 0
    foreach point $points {
      lassign $point layer x y
      foreach shape $shapes {
        lassign $shape shape_layer left bottom right top
        if {$shape_layer eq $layer && $left <= $x && $x <= $right && $bottom <= $y && $y <= $top} {
          set hit 1
          break
        }
      }
      if {$hit} {
        break
      }
    }
    if {$hit} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# Destroys the wires of boundary_pin_nets' signal nets and returns them
proc clear_boundary_pins {} {
  set cleared [dict create]
  set clocks {}
  dict for {name net} [boundary_pin_nets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend clocks $name
      continue
    }
    odb::dbWire_destroy [$net getWire]
    dict set cleared $name $net
  }
  utl::report "ECO route: [dict size $cleared] nets with a wire end on a pin and a cell line routed again"
  if {[llength $clocks]} {
    utl::warn FLW 13 "ECO route: clock nets with a wire end on a pin and a cell line kept: [join $clocks {, }]"
  }
  return $cleared
}

# The ECO's detailed route. Should it still stop on a pin without access
# point, the net of that pin is routed again in the next try. Returns the
# markers that a stopped try had counted, which stay in the router's
# count to the end though no wire holds them, and the nets routed again.
proc eco_detailed_route {report tries} {
  set block [ord::get_db_block]
  set stale 0
  set again [dict create]
  file delete $report
  for {set try 1} {$try <= $tries} {incr try} {
    set start [clock seconds]
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $report \
        -output_maze [file rootname $report]_maze.log \
        -droute_end_iter 64 \
        -drc_report_iter_step 10 \
        -verbose 1
    } message]
    set text [utl::teeStringEnd]
    utl::report "ECO route $try: [expr {[clock seconds] - $start}] s"
    if {!$failed} {
      return [list $stale $again]
    }
    set found [regexp -all -inline {with (\d+) violations} $text]
    if {[llength $found]} {
      incr stale [lindex $found end]
    }
    set blocked [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![llength $blocked] || $try == $tries} {
      error "the ECO route failed: $message"
    }
    foreach {match pin_name} $blocked {
      set term [$block findITerm $pin_name]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "the ECO route found no access point on $pin_name, which is on no net"
      }
      set net [$term getNet]
      utl::report "ECO route $try: no access point on $pin_name, [$net getName] routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set again [$net getName] $net
    }
  }
}

# ----------------------------------------------------------------------
# Router markers left at the ECO's buffers
# ----------------------------------------------------------------------

# A new buffer that stands a micron or two from a partition's edge can
# leave its wire against the partition's obstruction. Run T19's ECO
# route ended after 64 passes with one M2 spacing marker 0.013 um from
# u_bank1's west edge, on the net from the bank's pin to the repeater
# 1.4 um away. Each new buffer on a net of a marker moves away from the
# nearest partition, and the nets of those buffers are routed again.
# The ECO stage calls clear_markers when its route leaves markers, and
# this file also runs as a session of its own on the ECO database.

set marker_shift 3.0

proc marker_count {report} {
  set stream [open $report]
  set count [regexp -all {violation type:} [read $stream]]
  close $stream
  return $count
}

# ECO buffers on the nets of the markers of a report
proc marker_buffers {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set block [ord::get_db_block]
  set buffers [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "marker net $name is not in the database"
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[regexp {^eco_(split|hold|clock)} [$inst getName]]} {
        dict set buffers [$inst getName] $inst
      }
    }
  }
  return $buffers
}

# Moves a buffer marker_shift um further from the nearest partition
proc move_from_partition {inst} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set shift [expr {round($::marker_shift * $units)}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best 1e30
  set move {0 0}
  foreach other [$block getInsts] {
    if {![[$other getMaster] isBlock]} {
      continue
    }
    set edge [$other getBBox]
    foreach {distance dx dy} [list \
        [expr {abs($x - [$edge xMin])}] [expr {-$shift}] 0 \
        [expr {abs($x - [$edge xMax])}] $shift 0 \
        [expr {abs($y - [$edge yMin])}] 0 [expr {-$shift}] \
        [expr {abs($y - [$edge yMax])}] 0 $shift] {
      if {$distance < $best} {
        set best $distance
        set move [list $dx $dy]
      }
    }
  }
  lassign [$inst getLocation] left bottom
  $inst setLocation [expr {$left + [lindex $move 0]}] [expr {$bottom + [lindex $move 1]}]
  $inst setPlacementStatus PLACED
}

# Moves the buffers, places them legally with every other cell locked,
# and routes their nets again. Returns the markers that remain.
proc clear_markers {report top_layer} {
  set block [ord::get_db_block]
  set buffers [marker_buffers $report]
  if {![dict size $buffers]} {
    utl::warn FLW 10 "ECO markers: no ECO buffer on a net of a marker, left as they are"
    return [marker_count $report]
  }

  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  partitions_as_cells
  global_route -start_incremental {*}$::grt_options
  partitions_as_blocks

  set nets [dict create]
  dict for {name inst} $buffers {
    move_from_partition $inst
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] in {SIGNAL CLOCK}} {
        dict set nets [[$term getNet] getName] [$term getNet]
      }
    }
    utl::report "ECO markers: $name moved $::marker_shift um from the nearest partition"
  }
  place_alone $buffers

  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set nets [dict merge $nets [clear_boundary_pins]]
  global_route -end_incremental {*}$::grt_options

  set rules [lift_clock_rules]
  lassign [eco_detailed_route $report 4] stale again
  restore_clock_rules $rules

  # Markers of the route, less those that a stopped try had counted
  set count [expr {[marker_count $report] - $stale}]
  utl::report "ECO markers: [expr {[dict size $nets] + [dict size $again]}] nets routed again,\
    $count markers left, $stale more counted by a stopped try"
  return $count
}

# ----------------------------------------------------------------------
# Strong drivers
# ----------------------------------------------------------------------

# The strong master of a buffer or inverter, in its own threshold
# voltage, or "" where the master is at least as strong
proc strong_master {name {buffer BUFx12f} {inverter INVx13}} {
  if {![regexp {^(BUF|INV)x([0-9]+)[a-z]*(_ASAP7_75t_[A-Z]+)$} $name match kind size suffix]} {
    return ""
  }
  set strong [expr {$kind eq "BUF" ? $buffer : $inverter}]
  regexp {x([0-9]+)} $strong match strong_size
  if {$size >= $strong_size} {
    return ""
  }
  return $strong$suffix
}

# ----------------------------------------------------------------------
# Session of its own
# ----------------------------------------------------------------------

if {![info exists eco_route_library]} {
  source flow/common/kit.tcl
  source flow/common/partition_cells.tcl
  source flow/$level/settings.tcl

  read_db $build/9_eco.odb
  set report $build/reports/9_eco_drc.rpt
  if {![file exists $report]} {
    error "$report is missing"
  }
  if {[marker_count $report]} {
    set left [clear_markers $report $top_layer]
    if {$left} {
      utl::warn FLW 2 "the ECO route leaves $left DRC markers"
    }
    if {![design_is_routed]} {
      error "the ECO leaves nets open"
    }
    global_connect
    check_supplies
    write_db $build/9_eco.odb
  }
}
