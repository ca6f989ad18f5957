# ======================================================================
# eco.tcl                  Timing repair on the routed database
# ======================================================================

# The last setup, hold and slew misses of a routed level are repaired by
# giving cells on the failing paths their twin of another threshold
# voltage: SLVT for setup and slew, RVT for hold. A twin has the same
# outline and pins, so no wire changes. An ECO that resized and buffered
# cells and routed the changed nets again was tried first: its router
# found 415,120 and then 502,046 markers in its first pass over the
# repaired bank (runs R2 and R3), and it was dropped.
#
# A net still over its slew or capacitance limit after the swaps has its
# loads split into clusters, each but the one nearest the driver behind
# a new buffer. Only the buffers are placed, every other cell stays
# locked, and only the nets whose pins changed are routed again. A level
# with no such net keeps its wires as they are.

source flow/common/kit.tcl
source flow/common/partition_cells.tcl
source flow/$level/settings.tcl
set eco_route_library 1
source flow/common/eco_route.tcl

# A pass reads the routed database, or the one that the pass before it
# wrote, with its extraction
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "9_route"}]
set eco_to   [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "9_eco"}]

read_db $build/$eco_from.odb
set block [ord::get_db_block]

# The twins' layouts and views
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
source flow/common/vt_libs.tcl

# ----------------------------------------------------------------------
# Parasitics of the routed wires and constraints
# ----------------------------------------------------------------------

# Extracted in a session of its own (extract.tcl), which keeps the
# router's patches in this one: run R3's first ECO extracted here, and
# sign-off then found 7,321 M2 minimum-area misses in the final database
proc read_extraction {} {
  foreach corner $::corners {
    read_spef -corner $corner $::build/$::eco_from.spef
  }
}
read_extraction

set ::clock_tree_built 1

# The SDC sets its own variables, so it is read at the global level
proc eco_constraints {} {
  uplevel #0 {
    read_constraints flow/$::env(LEVEL)/func.sdc
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports {scan_en test_mode}]
    set_false_path -from [get_ports {scan_en test_mode}]
  }
}
eco_constraints
report_stage $build/reports/${eco_to}_before.rpt

# Settings that a level may give. The defaults keep the stage as the
# partitions were signed off with it.
foreach {name value} {eco_reroute 1 eco_setup_margin 3.0 eco_hold_margin 0.0 eco_other_modes {}} {
  if {![info exists $name]} {
    set $name $value
  }
}

# ----------------------------------------------------------------------
# Geometry of pins and free sites
# ----------------------------------------------------------------------

source flow/common/geometry.tcl

# A repeater for the loads of a net that lie far from its driver: the
# cluster of loads away from the driver (or every load of a net of one
# or two) goes behind a buffer at the free point nearest the middle of
# the line to them. Returns the buffer, or NULL where they lie within
# repeat_min_span.
proc repeat_far_loads {net cell prefix} {
  lassign [net_pins $net] driver loads
  if {$driver eq "NULL" || ![llength $loads]} {
    return NULL
  }
  set origin [term_centre $driver]
  set points [lmap term $loads {term_centre $term}]
  if {[llength $loads] > 2} {
    lassign [clusters $points 2 $origin] groups centres
    set far [expr {1 - [nearest $origin $centres]}]
    set members [lindex $groups $far]
  } else {
    set members [lsearch -all $loads *]
  }
  set far_loads [lmap member $members {lindex $loads $member}]
  set far_points [lmap member $members {lindex $points $member}]

  # Centre of those loads
  set x 0.0
  set y 0.0
  foreach point $far_points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set centre [list [expr {round($x / [llength $far_points])}] [expr {round($y / [llength $far_points])}]]
  set span [manhattan $origin $centre]
  if {$span < $::repeat_min_span * $::units} {
    return NULL
  }

  set point [free_point $origin $centre 0.5]
  if {![llength $point]} {
    utl::warn FLW 6 "ECO repeater: no free point on the way from the driver of [$net getName]"
    return NULL
  }
  set location [lmap coordinate $point {expr {double($coordinate) / $::units}}]
  set inst [buffer_loads $far_loads $cell $location $prefix]
  utl::report [format "ECO repeater: %s, %d of %d loads %.1f um away behind %s at (%.2f, %.2f)" \
    [$net getName] [llength $far_loads] [llength $loads] [expr {double($span) / $::units}] \
    [$inst getName] {*}$location]
  return $inst
}

# Pins over a limit, from the violator report
proc missing_pins {args} {
  utl::teeStringBegin
  report_check_types {*}$args -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line match name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# Clock repeaters go on wires longer than this, in microns (a level's
# eco_repeat_min_span)
set repeat_min_span [expr {[info exists eco_repeat_min_span] ? $eco_repeat_min_span : 40.0}]

# New buffers, and the nets that lose their wires
set split_buffers [dict create]
set rerouted      [dict create]

# ----------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------

# Slack kept beyond zero by the swaps, and the slack of the other kind
# that a cell's output must have before it is swapped
set margins     [dict create max $eco_setup_margin min 3.0]
set hold_guard  15.0
set setup_guard 40.0

# Logic cells of the base flavour only: flops, clock gates and the
# clock tree keep theirs
proc base_logic {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match *_ASAP7_75t_L $name] &&
                 ![regexp {^(SDF|DFF|DHL|DLL|ICG|TAP|FILL|DECAP)} $name] &&
                 ![string match clk* [$inst getName]] &&
                 ![string match delaybuf* [$inst getName]]}]
}

proc twin {inst suffix} {
  regsub {_L$} [[$inst getMaster] getName] "_$suffix" name
  return $name
}

# Worst slack of the other kind at a cell's outputs, in ps
proc output_slack {inst kind} {
  set worst 1e30
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set pin [get_pins -quiet [$inst getName]/[[$term getMTerm] getName]]
      if {[llength $pin]} {
        set slack [get_property $pin slack_$kind]
        if {[string is double -strict $slack] && $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  return $worst
}

proc worst {kind} {
  set ends [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1]
  return [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 1e30}]
}

proc swap {inst suffix} {
  replace_cell [$inst getName] [twin $inst $suffix]
}

# Cells of the base flavour on the paths that miss, worst first
proc path_cells {kind} {
  set cells [dict create]
  set ends [find_timing_paths -path_delay $kind -group_path_count 2000 \
              -endpoint_path_count 3 -slack_max [dict get $::margins $kind]]
  foreach end $ends {
    # By the timer's instance, since the database keeps the brackets of
    # generate names escaped and findInst missed every cell of g_bank[k]
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && [base_logic $inst]} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  return [dict values $cells]
}

set swapped [dict create SL 0 R 0]

# Rounds of swaps on the paths that miss in one kind of check (max or
# min), each cell only where the other kind has its guard of slack
proc swap_rounds {kind other guard suffix label flavour} {
  for {set round 1} {$round <= 8} {incr round} {
    set count 0
    foreach inst [path_cells $kind] {
      if {[output_slack $inst $other] > $guard} {
        swap $inst $suffix
        incr count
      }
    }
    utl::report "ECO $label round $round: $count cells to $flavour, worst $label [format %.1f [worst $kind]] ps"
    dict incr ::swapped $suffix $count
    if {$count == 0} {
      break
    }
  }
}

# Setup: SLVT on every failing path, round by round
swap_rounds max min $hold_guard SL setup SLVT

# ----------------------------------------------------------------------
# Port registers clocked late
# ----------------------------------------------------------------------

# Sign-off holds the clock of every register at a port within 5% of the
# period of their mean. In drain run R7 the skid registers at the north
# pins hung on a leaf at the end of a 51.9 fF branch and came 81.6 ps
# after the mean at SS. The leaf buffer of each register beyond the
# guard, and the buffer that drives it, take their SLVT twins, which
# needs no new wire. Hold is repaired after this.
set skew_guard [expr {0.05 * 1250.0 - 10.0}]

proc clock_middle {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

set data_inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in {clk_core scan_en test_mode}} continue
  set port
}]
set port_cells [get_fanout -from $data_inputs -endpoints_only -only_cells]
lappend port_cells {*}[get_fanin -to [all_outputs] -startpoints_only -only_cells]

# Registers and their mean by clock. Run T18's top took the mean of its
# clk_core and clk_noc port registers together (292.1 ps), and every
# clk_core port register's clock path, some 650 ps, went to SLVT.
set port_clocks [dict create]
foreach cell $port_cells {
  set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  if {[llength $pin] == 1} {
    set clock [get_full_name [get_property $pin clocks]]
    dict set port_clocks $clock [get_full_name $pin] [lindex $pin 0]
  }
}
set means [dict create]
dict for {clock pins} $port_clocks {
  set total 0.0
  dict for {name pin} $pins {
    set total [expr {$total + [clock_middle $pin]}]
  }
  dict set means $clock [expr {$total / [dict size $pins]}]
}

set clock_swaps [dict create]
dict for {clock pins} $port_clocks {
  dict for {name pin} $pins {
    if {[clock_middle $pin] - [dict get $means $clock] <= $skew_guard} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set level 0} {$level < 2} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[regexp {^BUF.*_ASAP7_75t_L$} [[$inst getMaster] getName]]} {
        dict set clock_swaps [$inst getName] $inst
      }
      set net [[$inst findITerm A] getNet]
    }
  }
}
dict for {name inst} $clock_swaps {
  swap $inst SL
}
dict for {clock mean} $means {
  utl::report [format "ECO port clocks: %s port registers' mean %.1f ps" $clock $mean]
}
utl::report "ECO port clocks: [dict size $clock_swaps] clock buffers to SLVT"

# The port budgets count from the register nearest the clocks' mean when
# the constraints are read, and the swaps move both. The constraints are
# read again and setup repaired on the new arrivals. In drain run T27 an
# input into a swapped skid register read -11.8 ps here and -31.4 ps at
# sign-off, behind three hold buffers with 54 ps of hold to spare at FF.
if {[dict size $clock_swaps]} {
  eco_constraints
  swap_rounds max min $hold_guard SL setup SLVT
}

# ----------------------------------------------------------------------
# Clock wires over their slew limit
# ----------------------------------------------------------------------

# A clock net with a pin over eco_clock_path_slew gets a repeater at
# the middle of the wire to its far loads, and the register clock pins
# over eco_clock_sink_slew at the slow corner go behind a clock buffer
# of their own among them. Run T18's top ended with 122 ps at SS on leaf
# buffers 88 um from their BUFx12, whose wire of 2 kohm no larger driver
# helps, and with a register 40 um from its level-two buffer at 68.4 ps
# at SS and 61.2 ps at TT against sign-off's 60 ps. The buffers follow
# the port clocks' swaps, which load the wires with the SLVT buffers'
# larger pins, and setup is repaired again after them.
if {[info exists eco_clock_buffer] && $eco_reroute} {
  # OpenSTA's slew check applies the kit's limit to clock pins, not the
  # clock-path limit (run T19: 125.6 ps at a leaf buffer's input, not
  # reported), so the clock nets' input pins are read one by one
  set clock_nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
      if {![llength $pin]} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $eco_clock_path_slew} {
        dict set clock_nets [$net getName] $net
        break
      }
    }
  }
  set slow_sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $eco_clock_sink_slew} {
      set term [sta::sta_to_db_pin $pin]
      dict lappend slow_sinks [[$term getNet] getName] $term
    }
  }

  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  partitions_as_cells
  global_route -start_incremental {*}$grt_options
  partitions_as_blocks
  source $kit/setRC.tcl
  set clock_buffers {}
  dict for {name net} $clock_nets {
    lappend clock_buffers [repeat_far_loads $net $eco_clock_buffer eco_clock]
    if {[lindex $clock_buffers end] eq "NULL"} {
      utl::warn FLW 7 "ECO clock: $name has no far loads to repeat, left as it is"
    }
  }
  dict for {name sinks} $slow_sinks {
    set x 0.0
    set y 0.0
    foreach term $sinks {
      lassign [term_centre $term] term_x term_y
      set x [expr {$x + $term_x}]
      set y [expr {$y + $term_y}]
    }
    set location [list [expr {$x / [llength $sinks] / $units}] [expr {$y / [llength $sinks] / $units}]]
    set inst [buffer_loads $sinks $eco_clock_buffer $location eco_clock]
    utl::report [format "ECO clock: %s, %d register clock pins behind %s at (%.2f, %.2f)" \
      $name [llength $sinks] [$inst getName] {*}$location]
    lappend clock_buffers $inst
  }
  foreach inst $clock_buffers {
    if {$inst eq "NULL"} {
      continue
    }
    set input_net  [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    $output_net setSigType CLOCK
    dict set split_buffers [$inst getName] $inst
    dict set rerouted [$input_net getName] $input_net
    dict set rerouted [$output_net getName] $output_net
  }
  place_alone $split_buffers
  global_route -end_incremental {*}$grt_options
  dict for {name net} $rerouted {
    est::estimate_parasitic_net [sta::find_net $name]
  }
  utl::report "ECO clock: [dict size $split_buffers] buffers on\
    [llength [lsort -unique [concat [dict keys $clock_nets] [dict keys $slow_sinks]]]] clock nets"
  if {[dict size $split_buffers]} {
    swap_rounds max min $hold_guard SL setup SLVT
  }
}

# Slew: a weaker buffer or inverter that drives a net over its limit
# takes the strong master of its flavour (strong_master), and is placed
# alone and routed with the split nets; any other driver takes its SLVT
# twin. On run T22's detailed route 63 of the 71 nets over 320 ps at SS
# had a BUFx3 driver 150 to 230 um from its loads, which no twin mends.
# With the drivers of its nets over 250 ps made BUFx12f on the routed
# wires, 9 nets were left over 320 ps (trial T22b on that route's
# extraction). A level's eco_strong_slew takes drivers from that slew
# on; otherwise from the limit.
proc nets_over_slew {slew} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
      if {[llength $pin] && [get_property $pin slew_max] > $slew} {
        lappend nets [get_nets -of_objects $pin]
        break
      }
    }
  }
  return $nets
}
proc net_drivers {net} {
  set insts {}
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [$driver instance]]
    if {$inst ne "NULL" && [base_logic $inst]} {
      lappend insts $inst
    }
  }
  return $insts
}
set over_limit [lmap pin_name [missing_pins -max_slew] {get_nets -quiet -of_objects [get_pins $pin_name]}]
set strong_drivers [dict create]
if {$eco_reroute} {
  set slow_nets [expr {[info exists eco_strong_slew] ? [nets_over_slew $eco_strong_slew] : $over_limit}]
  foreach net $slow_nets {
    foreach inst [net_drivers $net] {
      set strong [strong_master [[$inst getMaster] getName]]
      if {$strong ne ""} {
        dict set strong_drivers [$inst getName] [list $inst $strong]
      }
    }
  }
}
foreach net $over_limit {
  foreach inst [net_drivers $net] {
    if {![dict exists $strong_drivers [$inst getName]]} {
      swap $inst SL
      dict incr swapped SL
    }
  }
}
utl::report "ECO: [dict size $strong_drivers] buffer and inverter drivers of slow nets to be resized"

# Hold: RVT on every failing path where setup has room
swap_rounds min max $setup_guard R hold RVT

utl::report "ECO: [dict get $swapped SL] cells to SLVT, [dict get $swapped R] cells to RVT"

# Endpoints that still miss hold, where setup has the guard. On a path of
# a flop and one inverter whose output also feeds a tight setup path, no
# cell could take its RVT twin (drain run R7, -3.2 ps at FF). A chain of
# BUFx2 goes in ahead of each such endpoint, one for each hold_step of
# the miss up to a level's eco_hold_chain (else one), and is routed with
# the split nets. A BUFx2 gives 14 to 19 ps at FF; in run T20 one buffer
# left a u_noc_rx scan path, whose capture clock a fill-clock repeater
# had moved, at -6.5 ps.
set hold_buffer BUFx2_ASAP7_75t_L
set hold_step   12.0
set hold_chain  [expr {[info exists eco_hold_chain] ? $eco_hold_chain : 1}]
set hold_pins {}
set hold_need [dict create]
# The endpoints are taken first, since a pin's slack query updates the
# timing and frees the path ends
set missing [lmap end [find_timing_paths -path_delay min -group_path_count 200 \
                         -endpoint_path_count 1 -slack_max $eco_hold_margin] {get_property $end endpoint}]

# Hold in the other modes at the fast corner. A session times one
# mode's constraints, so each other mode is timed in a session of its
# own, on the database as the swaps and clock buffers left it, with the
# changed nets estimated. In run T18 the core reset missed its
# synchronizer by 2.1 ps of hold at FF in shift mode, where the tester
# drives it on the mean clock of the port registers, while functional
# mode times it to no register. Run T19 listed that mode on the routed
# database, before a clock buffer went in ahead of the synchronizer, and
# missed by 27.3 ps.
if {[llength $eco_other_modes]} {
  write_db $build/${eco_to}_modes.odb
  set stream [open $build/reports/${eco_to}_estimated.txt w]
  puts $stream [join [dict keys $rerouted] \n]
  close $stream
}
foreach mode $eco_other_modes {
  set listing $build/reports/${eco_to}_hold_$mode.txt
  file delete $listing
  exec env MODE=$mode MARGIN=$eco_hold_margin LISTING=$listing DATABASE=$build/${eco_to}_modes.odb \
    ESTIMATED=$build/reports/${eco_to}_estimated.txt SPEF=$build/$eco_from.spef \
    openroad -exit -no_init -threads $::env(THREADS) flow/common/eco_hold.tcl \
    > $build/logs/eco_hold_$mode.log 2>@1
  set stream [open $listing]
  foreach line [split [string trim [read $stream]] \n] {
    lassign $line name hold setup
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      utl::warn FLW 8 "ECO: $name misses hold in $mode mode and is no pin here, left as it is"
    } elseif {$setup <= $setup_guard} {
      utl::warn FLW 9 "ECO: $name misses hold in $mode mode with $setup ps of setup, left as it is"
    } elseif {[lsearch $missing $pin] < 0} {
      utl::report "ECO: $name misses hold in $mode mode by $hold ps"
      lappend missing $pin
      dict set hold_need [get_full_name $pin] $hold
    }
  }
  close $stream
}
file delete $build/${eco_to}_modes.odb

# A pin that no functional path reaches has no setup slack, and room
foreach pin $missing {
  set setup [get_property $pin slack_max]
  if {![string is double -strict $setup] || $setup > 1e6} {
    set setup 1e30
  }
  if {$setup > $setup_guard} {
    lappend hold_pins $pin
    set hold [get_property $pin slack_min]
    if {![string is double -strict $hold] || $hold > 1e6} {
      set hold 0.0
    }
    if {[dict exists $hold_need [get_full_name $pin]]} {
      set hold [expr {min($hold, [dict get $hold_need [get_full_name $pin]])}]
    }
    set count [expr {int(ceil(($eco_hold_margin - $hold) / $hold_step))}]
    set count [expr {max(1, min($count, $hold_chain))}]
    if {$setup < $count * $setup_guard} {
      set count [expr {max(1, int($setup / $setup_guard))}]
    }
    dict set hold_need [get_full_name $pin] $count
  } else {
    utl::warn FLW 4 "ECO: [get_full_name $pin] misses hold with [format %.1f $setup] ps of setup, left as it is"
  }
}

# ----------------------------------------------------------------------
# Buffers on the nets that still miss
# ----------------------------------------------------------------------

# A point within eco_partition_clearance um of a hardened block, moved
# out across the block's nearest edge to that distance. A level that
# gives no clearance keeps its points. A buffer for a partition's pin
# otherwise stands at the row's end, 1.1 um from the partition, where
# its wires meet the obstruction's edge (run T19's M2 marker, see
# clear_markers).
proc clear_of_partitions {point} {
  if {![info exists ::eco_partition_clearance]} {
    return $point
  }
  set clearance [expr {round($::eco_partition_clearance * $::units)}]
  lassign $point x y
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $clearance}]
    set y0 [expr {[$box yMin] - $clearance}]
    set x1 [expr {[$box xMax] + $clearance}]
    set y1 [expr {[$box yMax] + $clearance}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set choices [lsort -integer -index 0 [list \
      [list [expr {$x - $x0}] [list $x0 $y]] \
      [list [expr {$x1 - $x}] [list $x1 $y]] \
      [list [expr {$y - $y0}] [list $x $y0]] \
      [list [expr {$y1 - $y}] [list $x $y1]]]]
    return [lindex $choices 0 1]
  }
  return $point
}

# Buffer of a split, loads a buffer takes, and most parts of a net
set split_buffer  BUFx4_ASAP7_75t_L
set split_loads   20
set split_parts   3

# The cluster of loads nearest the driver stays on the net, and each
# other cluster moves behind a buffer at its centre. Returns the nets
# whose pins changed.
proc split_net {net} {
  lassign [net_pins $net] driver loads
  set parts [expr {($::split_loads + [llength $loads] - 1) / $::split_loads}]
  set count [expr {min($::split_parts, max(2, $parts))}]
  if {$driver ne "NULL" && [llength $loads] && [llength $loads] < $count} {
    # A net of one load: a repeater half way to it
    set inst [repeat_far_loads $net $::split_buffer eco_split]
    if {$inst ne "NULL"} {
      dict set ::split_buffers [$inst getName] $inst
      return [list $net [[$inst findITerm Y] getNet]]
    }
  }
  if {$driver eq "NULL" || [llength $loads] < $count} {
    utl::warn FLW 1 "ECO split: [$net getName] has too few loads or no driver, left as it is"
    return {}
  }

  set points [lmap term $loads {term_centre $term}]
  lassign [clusters $points $count [term_centre $driver]] groups centres
  set stay [nearest [term_centre $driver] $centres]

  set changed [list $net]
  set index 0
  foreach group $groups centre $centres {
    if {$index != $stay && [llength $group]} {
      set pins [lmap member $group {
        set term [lindex $loads $member]
        string cat [[$term getInst] getName] / [[$term getMTerm] getName]
      }]
      set location [lmap coordinate [clear_of_partitions $centre] {expr {double($coordinate) / $::units}}]
      set buffer [insert_buffer -buffer_cell $::split_buffer -load_pins $pins \
                    -location $location -buffer_name eco_split -net_name eco_split_net]
      set inst [$::block findInst [get_full_name $buffer]]
      dict set ::split_buffers [$inst getName] $inst
      lappend changed [[$inst findITerm Y] getNet]
      utl::report "ECO split: [$net getName], [llength $group] loads to [$inst getName]\
        at ([join [lmap coordinate $location {format %.2f $coordinate}] {, }])"
    }
    incr index
  }
  return $changed
}

# Nets of the pins over their limits, clock nets aside
set split_nets [dict create]
foreach pin_name [missing_pins -max_slew -max_capacitance] {
  set term [$block findITerm $pin_name]
  if {$term eq "NULL"} {
    set term [$block findBTerm $pin_name]
  }
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    continue
  }
  set net [$term getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [dict exists $strong_drivers [[$driver getInst] getName]]} {
    continue
  }
  if {[$net getSigType] eq "SIGNAL"} {
    dict set split_nets [$net getName] $net
  }
}

if {[dict size $split_nets] && !$eco_reroute} {
  utl::warn FLW 3 "ECO: [dict size $split_nets] nets over a slew or capacitance limit left as routed"
}
if {[llength $hold_pins] && !$eco_reroute} {
  utl::warn FLW 5 "ECO: [llength $hold_pins] endpoints that miss hold left as routed"
}
if {([dict size $split_nets] || [llength $hold_pins] || [dict size $rerouted] || [dict size $strong_drivers]) && $eco_reroute} {
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  partitions_as_cells
  global_route -start_incremental {*}$grt_options
  partitions_as_blocks

  # The slow nets' weaker drivers, resized inside the incremental route
  # so that it routes their nets again
  dict for {name entry} $strong_drivers {
    lassign $entry inst strong
    replace_cell $name $strong
    dict set split_buffers $name $inst
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set rerouted [$net getName] $net
      }
    }
  }

  dict for {name net} $split_nets {
    foreach changed [split_net $net] {
      dict set rerouted [$changed getName] $changed
    }
  }

  foreach pin $hold_pins {
    set term [sta::sta_to_db_pin $pin]
    set location [lmap coordinate [clear_of_partitions [term_centre $term]] {expr {double($coordinate) / $units}}]
    set load $pin
    set chain {}
    for {set link 0} {$link < [dict get $hold_need [get_full_name $pin]]} {incr link} {
      set net [[sta::sta_to_db_pin $load] getNet]
      set buffer [insert_buffer -buffer_cell $hold_buffer -load_pins [list $load] \
                    -location $location -buffer_name eco_hold -net_name eco_hold_net]
      set inst [$block findInst [get_full_name $buffer]]
      dict set split_buffers [$inst getName] $inst
      dict set rerouted [$net getName] $net
      set new_net [[$inst findITerm Y] getNet]
      dict set rerouted [$new_net getName] $new_net
      lappend chain [$inst getName]
      set load [get_pins [$inst getName]/A]
    }
    utl::report "ECO hold: [join $chain {, }] ahead of [get_full_name $pin]"
  }

  place_alone $split_buffers

  # Run T22's first top ECO pass stopped on a pin without access point
  # (DRT-1231) in each of four tries, each on a net that it had not
  # touched, whose wire ended on a cell line beside the pin's access point
  # (see boundary_pin_nets). Such nets are routed again, and the route
  # still tries up to eight times.
  dict for {name net} [clear_boundary_pins] {
    dict set rerouted $name $net
  }
  # Wires of the changed nets
  dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental {*}$grt_options

  # Kept to take up a detailed route that is stopped
  write_db $build/${eco_to}_grt.odb

  set rules [lift_clock_rules]

  lassign [eco_detailed_route $build/reports/${eco_to}_drc.rpt 8] stale again
  set rerouted [dict merge $rerouted $again]

  set markers [marker_count $build/reports/${eco_to}_drc.rpt]
  if {$markers > $stale} {
    set markers [clear_markers $build/reports/${eco_to}_drc.rpt $top_layer]
    set stale 0
  }
  utl::report "ECO: [dict size $strong_drivers] drivers resized,\
    [dict size $split_buffers] cells placed, [dict size $split_nets] nets split,\
    [dict size $rerouted] nets routed again, $markers router markers, $stale of them\
    from a stopped pass"
  if {$markers > $stale} {
    utl::warn FLW 2 "the ECO route leaves [expr {$markers - $stale}] DRC markers"
  }

  restore_clock_rules $rules

  # Estimated parasitics on the new wires, extracted ones elsewhere.
  # Every net is estimated and the extraction read again before one net
  # is estimated alone, which otherwise stops an OpenROAD 26Q2 session
  # (drain run T29, in computeAverageCutResistance). The whole estimate
  # cannot come before the swaps: it tracks their nets as changed, and
  # the first insert_buffer then stops with EST-0104 (top run T30).
  source $kit/setRC.tcl
  estimate_parasitics -placement
  read_extraction
  dict for {name net} $rerouted {
    est::estimate_parasitic_net [sta::find_net $name]
  }
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

if {![design_is_routed]} {
  error "the ECO leaves nets open"
}
check_antennas -report_file $build/reports/${eco_to}_antennas.rpt

report_stage $build/reports/$eco_to.rpt

global_connect
check_supplies
write_db $build/$eco_to.odb
