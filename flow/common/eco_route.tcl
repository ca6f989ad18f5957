# ======================================================================
# eco_route.tcl            Placement and route of cells added by ECO
# ======================================================================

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
  global_route -start_incremental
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
  global_route -end_incremental

  set rules [lift_clock_rules]
  detailed_route \
    -output_drc $report \
    -output_maze [file rootname $report]_maze.log \
    -droute_end_iter 64 \
    -drc_report_iter_step 10 \
    -verbose 1
  restore_clock_rules $rules

  set count [marker_count $report]
  utl::report "ECO markers: [dict size $nets] nets routed again, $count markers left"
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
