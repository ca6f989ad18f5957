# ======================================================================
# long_wires.tcl           Repeaters and drivers on the top's long wires
# ======================================================================

# Sourced by grt.tcl after the first global route, on its parasitics.
#
# The repairs after placement and after the tree estimate signal wires
# as M6 (11.9 ohm/um, 0.176 fF/um). Run T19's final extraction gave the
# two-pin nets of 150 to 250 um 17.5 ohm/um and 0.219 fF/um at the
# median and 29.1 ohm/um at the 90th percentile: the west arm's buses
# share the strip beside u_drain, and the router put many of them on M3
# (36.3 ohm/um). T19 ended with 377 pins over the 320 ps slew limit at
# SS: 124 single loads 175 to 200 um from u_bank1's outputs, 104 u_noc_tx
# registers on u_drain's tx_data (eight loads each, 100 to 150 um), 65
# partition inputs driven by BUFx3 repeaters from the corner, 9 loads of
# BUFx16f repeaters 137 to 151 um away on M3, and 28 scan enable pins
# behind BUFx2 fanout buffers. The global route's parasitics see the same
# wires (run T18: 583.6 ps at global route, 574.4 ps at the end).
#
# Each net with a load over long_wire_slew at SS on the global route is
# mended by its cause:
# - loads more than long_wire_span from the driver go behind a repeater
#   half way to them, out of the partitions and in a row;
# - nearer loads of a partition's output get a buffer at the pin, just
#   outside the partition's nearest edge;
# - a weaker buffer or inverter driver takes the strong one of its
#   threshold voltage;
# - any other driver gets a buffer beside it.
# Only the new and resized cells are placed, and the design is routed
# again from the start (route_globally). An incremental route of the
# changed nets, tried first on run T18's tree, gave the new halves
# detours: 479 nets over the slew became 503 after one round and 517
# after two. Up to long_wire_rounds rounds.

set block [ord::get_db_block]
source flow/common/geometry.tcl
set eco_route_library 1
source flow/common/eco_route.tcl

foreach {name value} {long_wire_slew 250.0 long_wire_span 80.0 long_wire_rounds 2
                      long_wire_buffer BUFx12f long_wire_inverter INVx13} {
  if {![info exists $name]} {
    set $name $value
  }
}

# A point pushed out of a partition (with a micron to spare) to the
# nearest edge that lies in a row, or {} where none does
proc out_of_partitions {point} {
  if {![inside $point $::blocked_boxes]} {
    return [expr {[inside $point $::row_boxes] ? $point : {}}]
  }
  lassign $point x y
  foreach box $::blocked_boxes {
    lassign $box x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      continue
    }
    set choices [lsort -integer -index 0 [list \
      [list [expr {$x - $x0}] [list [expr {$x0 - $::units}] $y]] \
      [list [expr {$x1 - $x}] [list [expr {$x1 + $::units}] $y]] \
      [list [expr {$y - $y0}] [list $x [expr {$y0 - $::units}]]] \
      [list [expr {$y1 - $y}] [list $x [expr {$y1 + $::units}]]]]]
    foreach choice $choices {
      set moved [lindex $choice 1]
      if {[inside $moved $::row_boxes] && ![inside $moved $::blocked_boxes]} {
        return $moved
      }
    }
  }
  return {}
}

# A buffer ahead of some loads of one net, built in the database:
# insert_buffer legalizes a buffer for a single load through a placer
# that this session has not set up, and stopped there with SIGFPE
set long_wire_master [[ord::get_db] findMaster ${long_wire_buffer}_ASAP7_75t_L]
set long_wire_count  0
proc add_repeater {loads point} {
  set net [[lindex $loads 0] getNet]
  incr ::long_wire_count
  set buffer [odb::dbInst_create $::block $::long_wire_master long_wire_$::long_wire_count]
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $::block long_wire_net_$::long_wire_count]
  foreach term $loads {
    $term disconnect
    $term connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $buffer
}

# Worst slew of a net's loads at SS, in ps
proc worst_load_slew {loads} {
  set worst 0.0
  foreach term $loads {
    set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
    if {![llength $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Nets with a load over the slew, clock nets and nets of a port aside
proc slow_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    lassign [net_pins $net] driver loads
    if {$driver eq "NULL" || ![llength $loads]} {
      continue
    }
    set slew [worst_load_slew $loads]
    if {$slew > $::long_wire_slew} {
      lappend nets [list $net $driver $loads $slew]
    }
  }
  return $nets
}

# Farthest load from the driver, in database units
proc net_span {driver loads} {
  set origin [term_centre $driver]
  set span 0
  foreach term $loads {
    set span [expr {max($span, [manhattan $origin [term_centre $term]])}]
  }
  return $span
}

proc mend_net {net driver loads movable_name} {
  upvar $movable_name movable
  set origin [term_centre $driver]
  set points [lmap term $loads {term_centre $term}]
  set span [net_span $driver $loads]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]

  if {$span > $::long_wire_span * $::units} {
    if {[llength $loads] > 2} {
      lassign [clusters $points 2 $origin] groups centres
      set members [lindex $groups [expr {1 - [nearest $origin $centres]}]]
    } else {
      set members [lsearch -all $loads *]
    }
    set far_loads [lmap member $members {lindex $loads $member}]
    set x 0.0
    set y 0.0
    foreach member $members {
      set x [expr {$x + [lindex $points $member 0]}]
      set y [expr {$y + [lindex $points $member 1]}]
    }
    set centre [list [expr {round($x / [llength $members])}] [expr {round($y / [llength $members])}]]
    set middle [list [expr {([lindex $origin 0] + [lindex $centre 0]) / 2}] \
                     [expr {([lindex $origin 1] + [lindex $centre 1]) / 2}]]
    set point [out_of_partitions $middle]
    if {![llength $point]} {
      set point [free_point $origin $centre 0.5]
    }
    if {![llength $point]} {
      utl::warn FLW 20 "Long wire: no free point between the driver and the loads of [$net getName], left as it is"
      return repeater_missed
    }
    set buffer [add_repeater $far_loads $point]
    dict set movable [$buffer getName] $buffer
    return repeater
  }

  if {[[$inst getMaster] isBlock]} {
    set point [out_of_partitions $origin]
    if {![llength $point]} {
      utl::warn FLW 21 "Long wire: no free point beside [$inst getName]'s pin on [$net getName], left as it is"
      return pin_missed
    }
    set buffer [add_repeater $loads $point]
    dict set movable [$buffer getName] $buffer
    return pin_buffer
  }

  set strong [strong_master $master $::long_wire_buffer $::long_wire_inverter]
  if {$strong ne ""} {
    replace_cell [$inst getName] $strong
    dict set movable [$inst getName] $inst
    return resized
  }
  if {[regexp {^(BUF|INV)x} $master]} {
    return strong_already
  }
  set buffer [add_repeater $loads $origin]
  dict set movable [$buffer getName] $buffer
  return driver_buffer
}

set long_wire_log [open $build/reports/8_grt_long_wires.txt w]
puts $long_wire_log "round net slew_ps driver loads span_um action"
for {set round 1} {$round <= $long_wire_rounds} {incr round} {
  set nets [slow_nets]
  utl::report "Long wires, round $round: [llength $nets] nets with a load over $long_wire_slew ps at SS"
  if {![llength $nets]} {
    break
  }
  set movable [dict create]
  set counts [dict create]
  foreach entry $nets {
    lassign $entry net driver loads slew
    set name [$net getName]
    set master [[[$driver getInst] getMaster] getName]
    set span [expr {[net_span $driver $loads] / double($units)}]
    set action [mend_net $net $driver $loads movable]
    dict incr counts $action
    puts $long_wire_log [format "%d %-40s %6.1f %-24s %3d %6.1f %s" $round $name $slew $master [llength $loads] $span $action]
  }
  utl::report "Long wires, round $round: [join [lmap {kind count} $counts {string cat "$count $kind"}] {, }]"
  place_alone $movable
  route_globally
}
set nets [slow_nets]
utl::report "Long wires: [llength $nets] nets left with a load over $long_wire_slew ps at SS"
foreach entry $nets {
  lassign $entry net driver loads slew
  puts $long_wire_log [format "left %-40s %6.1f %-24s %3d %6.1f" [$net getName] $slew [[[$driver getInst] getMaster] getName] [llength $loads] [expr {[net_span $driver $loads] / double($units)}]]
}
close $long_wire_log
