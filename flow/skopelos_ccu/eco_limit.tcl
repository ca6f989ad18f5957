# ======================================================================
# eco_limit.tcl            Write limit register into the routed top
# ======================================================================

source flow/common/kit.tcl
source flow/common/partition_cells.tcl
source flow/$level/settings.tcl
set eco_route_library 1
source flow/common/eco_route.tcl

set out $::env(ECO_OUT)
file mkdir $out/reports

read_db $build/9_final.odb
set block [ord::get_db_block]
set db    [ord::get_db]

# Bus bits carry escaped brackets in the database's names
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# ----------------------------------------------------------------------
# Cone netlist
# ----------------------------------------------------------------------

set handle [open $::env(CONE)]
set text [read $handle]
close $handle
if {[regexp {\n\s*assign\s} $text]} {
  error "$::env(CONE) holds an assign, which the netlist edit does not take"
}

set cells {}
foreach {match master name body} [regexp -all -inline \
    {\n\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $text] {
  set pins {}
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(\s*([^)]*?)\s*\)} $body] {
    if {[string match *'* $net]} {
      error "cone cell $name has a constant on $pin"
    }
    lappend pins $pin [string trimleft $net \\]
  }
  lappend cells [list $master [string trimleft $name \\] $pins]
}
set inputs [regexp -all -inline {\n\s*input\s+(?:\[\d+:\d+\]\s+)?(\w+);} $text]
set inputs [lmap {match name} $inputs {set name}]
set flop_count [llength [lsearch -all -regexp $cells {^DFFHQN}]]
utl::report "ECO cone: [llength $cells] cells, $flop_count flops"
if {$flop_count != 9} {
  error "the cone holds $flop_count flops, the write limit needs 9"
}

# ----------------------------------------------------------------------
# Decoder region and clock leaf
# ----------------------------------------------------------------------

set decoder_cells [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_config_decoder/*]
if {![llength $decoder_cells]} {
  error "no cell of u_config_decoder in $build/9_final.odb"
}
set x_min 1e12
set y_min 1e12
set x_max 0
set y_max 0
foreach name $decoder_cells {
  set box [[$block findInst $name] getBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
set units [$block getDbUnitsPerMicron]
utl::report [format "ECO region: u_config_decoder, %d cells in (%.3f %.3f) (%.3f %.3f)" \
  [llength $decoder_cells] {*}[lmap value [list $x_min $y_min $x_max $y_max] {expr {double($value) / $units}}]]

# A leaf is free-running when buffers alone lead from clk_core to it
proc free_running {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[lsearch -exact [lmap term [$net getBTerms] {$term getName}] clk_core] >= 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# The decoder's free-running leaf with the most of its flops
set leaves [dict create]
foreach name $decoder_cells {
  set inst [$block findInst $name]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {[free_running $net]} {
      dict lappend leaves [$net getName] $inst
    }
  }
}
if {![dict size $leaves]} {
  error "u_config_decoder has no flop on a free-running clock leaf"
}
set leaf_name ""
dict for {name flops} $leaves {
  if {$leaf_name eq "" || [llength $flops] > [llength [dict get $leaves $leaf_name]]} {
    set leaf_name $name
  }
}
set leaf [$block findNet $leaf_name]
utl::report "ECO clock: leaf $leaf_name, [llength [dict get $leaves $leaf_name]] decoder flops, [llength [$leaf getITerms]] pins"

# Scan neighbour: a flop on the leaf whose QN feeds exactly one SI, of a
# flop on the same leaf, so that the splice adds no hop between leaves
set neighbour NULL
foreach flop [dict get $leaves $leaf_name] {
  set loads [lmap term [[[$flop findITerm QN] getNet] getITerms] {
    expr {[[$term getMTerm] getName] eq "SI" ? $term : [continue]}
  }]
  if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] findITerm CLK] ne "NULL" &&
      [[[[lindex $loads 0] getInst] findITerm CLK] getNet] eq $leaf} {
    set neighbour $flop
    set next_scan [lindex $loads 0]
    break
  }
}
if {$neighbour eq "NULL"} {
  error "no decoder flop on $leaf_name passes its chain on to a flop of the same leaf"
}
set scan_enable [[$neighbour findITerm SE] getNet]
utl::report "ECO scan: after [$neighbour getName], before [[$next_scan getInst] getName], SE on [$scan_enable getName]"

# ----------------------------------------------------------------------
# Tie cells on issue_limit
# ----------------------------------------------------------------------

set drain [$block findInst u_drain]
set ties {}
for {set bit 0} {$bit < 9} {incr bit} {
  set pin [$drain findITerm "issue_limit\[$bit\]"]
  set net [$pin getNet]
  set driver [$net getFirstOutput]
  set expected [expr {$bit == 8 ? "TIEHI" : "TIELO"}]
  if {$driver eq "NULL" || ![string match $expected* [[[$driver getInst] getMaster] getName]] ||
      [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
    error "u_drain issue_limit\[$bit\] is not held by a $expected cell of its own"
  }
  lappend ties $bit $pin [$driver getInst]
}

# ----------------------------------------------------------------------
# Netlist edit
# ----------------------------------------------------------------------

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
partitions_as_cells
global_route -start_incremental {*}$grt_options
partitions_as_blocks

# Places of every cell before the edit, fill aside
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
}

# Cone ports on the base revision's nets
set nets [dict create clk_core $leaf rst_core_n [$block findNet core_reset_n]]
foreach name {entry_valid entry_config} {
  dict set nets $name [$block findNet $name]
}
for {set bit 0} {$bit < 6} {incr bit} {
  dict set nets "entry_id\[$bit\]" [$block findNet [escaped "entry_id\[$bit\]"]]
}
for {set bit 0} {$bit < 9} {incr bit} {
  dict set nets "entry_data\[$bit\]" [$block findNet [escaped "entry_data\[$bit\]"]]
}
dict for {name net} $nets {
  if {$net eq "NULL"} {
    error "the base netlist has no net for the decoder's $name"
  }
}

# Each input is taken from the branch of its buffer tree that already
# feeds the most decoder cells. On the root net, the cone's loads slowed
# core_reset_n to u_bank0 by 22 ps in the trial on run T10's database.
proc decoder_branch {net} {
  set best $net
  set best_count -1
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set count 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[string match u_config_decoder/* [$inst getName]]} {
        incr count
      }
      if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
    if {$count > $best_count} {
      set best $net
      set best_count $count
    }
  }
  return $best
}

dict for {name net} $nets {
  if {$name ne "clk_core"} {
    dict set nets $name [decoder_branch $net]
  }
}

# issue_limit moves from the ties to the register
set removed {}
foreach {bit pin tie} $ties {
  set tied [$pin getNet]
  $pin disconnect
  lappend removed [$tie getName]
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tied
  set net [odb::dbNet_create $block [escaped "write_limit\[$bit\]"]]
  $pin connect $net
  dict set nets "write_limit\[$bit\]" $net
}

set touched [dict create]
set added {}
set flops {}
foreach cell $cells {
  lassign $cell master name pins

  # DFFHQN becomes its SDFH twin, as in the floorplan stage's scan swap
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    set master SDFHx${drive}_ASAP7_75t_$vt
    lappend pins SE $scan_enable
  } else {
    set name limit$name
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [escaped u_config_decoder/$name]]
  if {$inst eq "NULL"} {
    error "cannot create $master u_config_decoder/$name"
  }
  lappend added $inst
  if {[string match SDFH* $master]} {
    lappend flops $inst
  }

  foreach {pin net_name} $pins {
    if {$pin eq "SE"} {
      set net $net_name
    } elseif {[dict exists $nets $net_name]} {
      set net [dict get $nets $net_name]
    } elseif {[regsub {\[\d+\]$} $net_name {}] in $inputs} {
      error "the cone's input $net_name has no net in the base netlist"
    } else {
      set net [odb::dbNet_create $block u_config_decoder/limit$net_name]
      dict set nets $net_name $net
    }
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Fill is cleared in a window about the scan neighbour, inside the
# decoder's box, until it frees three times the new cells' area
set area 0
foreach inst $added {
  set master [$inst getMaster]
  incr area [expr {[$master getWidth] * [$master getHeight]}]
}
lassign [$neighbour getLocation] anchor_x anchor_y
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set box [$inst getBBox]
    if {[$box xMin] >= $x_min && [$box xMax] <= $x_max && [$box yMin] >= $y_min && [$box yMax] <= $y_max} {
      set master [$inst getMaster]
      lappend fill [list [expr {max(abs([$box xMin] - $anchor_x), abs([$box yMin] - $anchor_y))}] $inst \
                         [expr {[$master getWidth] * [$master getHeight]}]]
    }
  }
}
set freed 0
set cleared 0
foreach entry [lsort -integer -index 0 $fill] {
  if {$freed >= 3 * $area} {
    break
  }
  lassign $entry distance inst size
  odb::dbInst_destroy $inst
  incr freed $size
  incr cleared
}
utl::report [format "ECO fill: %d cells cleared, %.2f um2 for %.2f um2 of new cells" \
  $cleared [expr {double($freed) / $units / $units}] [expr {double($area) / $units / $units}]]

foreach inst $added {
  $inst setLocation $anchor_x $anchor_y
  $inst setPlacementStatus PLACED
}

# Only the new cells may move
set movable [dict create]
foreach inst $added {
  dict set movable [$inst getName] $inst
}
place_alone $movable

set outside 0
foreach inst $added {
  set box [$inst getBBox]
  if {[$box xMin] < $x_min || [$box xMax] > $x_max || [$box yMin] < $y_min || [$box yMax] > $y_max} {
    utl::warn FLW 11 "ECO: [$inst getName] is placed outside u_config_decoder's box"
    incr outside
  }
}
if {$outside} {
  error "$outside new cells lie outside u_config_decoder's box"
}

# ----------------------------------------------------------------------
# Scan chain splice
# ----------------------------------------------------------------------

# The new flops follow the neighbour, nearest first, and hand the chain
# back to the flop that followed it
set chain {}
set here [$neighbour getLocation]
set pending $flops
while {[llength $pending]} {
  set best 0
  set best_distance 1e30
  set index 0
  foreach flop $pending {
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set flop [lindex $pending $best]
  lappend chain $flop
  set here [$flop getLocation]
  set pending [lreplace $pending $best $best]
}

set previous [[$neighbour findITerm QN] getNet]
$next_scan disconnect
dict set touched [$previous getName] $previous
foreach flop $chain {
  [$flop findITerm SI] connect $previous
  set previous [[$flop findITerm QN] getNet]
}
$next_scan connect $previous
utl::report "ECO scan: [llength $chain] flops spliced between [$neighbour getName] and [[$next_scan getInst] getName]"

# ----------------------------------------------------------------------
# Global route of the changed nets
# ----------------------------------------------------------------------

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# Nets that would stop the detailed route on a pin (eco_route.tcl)
set boundary_nets [clear_boundary_pins]
global_route -end_incremental {*}$grt_options

# ----------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------

set moved 0
set resized 0
dict for {name entry} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign $entry place master
  if {[$inst getLocation] ne $place} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}

set report [open $out/reports/eco_limit.rpt w]
puts $report "clock leaf         $leaf_name"
puts $report "scan splice        [$neighbour getName] -> [[$next_scan getInst] getName]"
puts $report "cells added        [llength $added]"
puts $report "cells moved        $moved"
puts $report "cells resized      $resized"
puts $report "cells removed      [llength $removed] ([join $removed {, }])"
puts $report "fill cleared       $cleared"
puts $report "nets routed again  [dict size $touched], and [dict size $boundary_nets] whose wires end on a pin and a cell line"
puts $report "new cells"
foreach inst $added {
  puts $report [format "  %-48s %-22s %s" [$inst getName] [[$inst getMaster] getName] \
    [lmap value [$inst getLocation] {format %.3f [expr {double($value) / $units}]}]]
}
puts $report "nets routed again"
foreach name [lsort [dict keys [dict merge $touched $boundary_nets]]] {
  puts $report "  $name"
}
close $report

utl::report "ECO: [llength $added] cells added, $moved moved, $resized resized, [llength $removed] removed,\
  [dict size $touched] nets to route again, [dict size $boundary_nets] more ending on a pin and a cell line"
if {$moved || $resized} {
  error "the ECO moved $moved and resized $resized cells of the base revision"
}

global_connect
check_supplies
write_db $out/eco_grt.odb
