# ======================================================================
# clock.tcl                Clock latency, port skew and clock slew
# ======================================================================

set mode     $::env(MODE)
set pvt      $::env(CORNER)
set database $::env(BUILD)/$::env(LEVEL)/$::env(DB).odb
set sdc      [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/$::env(LEVEL)/$mode.sdc"}]
set where    "$::env(LEVEL) $mode $pvt"

proc fail {message} {
  puts "CLOCK FAIL: $message"
  exit 1
}

foreach file [list $database $sdc] {
  if {![file exists $file]} {
    fail "$where, $file is missing"
  }
}

# ----------------------------------------------------------------------
# Views of the corner
# ----------------------------------------------------------------------

set view [dict get {SS slow TT typical FF fast} $pvt]
set ::env(CORNERS) $view
source flow/common/kit.tcl

# Flavours beyond the kit's LVT, from a first look at the database
set scan [odb::dbDatabase_create]
odb::read_db $scan $database
set flavours {}
foreach inst [[[$scan getChip] getBlock] getInsts] {
  if {[regexp {_ASAP7_75t_(SL|R)$} [[$inst getMaster] getName] -> suffix]} {
    dict set flavours [dict get {SL SLVT R RVT} $suffix] 1
  }
}
odb::dbDatabase_destroy $scan

foreach flavour [dict keys $flavours] {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${pvt}_nldm_*]] 0]
  }
}
if {$level eq "skopelos_ccu"} {
  foreach partition {ccu_bank ccu_drain} {
    read_liberty $build/views/${partition}_$view.lib
  }
}

read_db $database

# ----------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $sdc

# A placed database has no tree and no extraction. A final one is read
# with sign-off's extraction, else the flow's.
if {$::env(DB) eq "6_place"} {
  source $kit/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate, no clock tree"
} else {
  set spef $::env(BUILD)/signoff/$level/parasitics/$pvt.spef
  if {![file exists $spef]} {
    set spef $build/$::env(DB).spef
  }
  if {![file exists $spef]} {
    fail "$where, no SPEF of $database"
  }
  read_spef $spef
  set parasitics "SPEF $spef"
}
puts "Parasitics:  $parasitics"

# Slew limit on clock paths, where the SDC or a file that it names sets one
set limit ""
set files  [list $sdc]
set stream [open $sdc]
set text   [read $stream]
close $stream
foreach other [glob -nocomplain [file dirname $sdc]/*.sdc] {
  if {[string first [file tail $other] $text] >= 0} {
    lappend files $other
  }
}
foreach file $files {
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string first -clock_path $line] >= 0} {
      if {![regexp {\s([0-9]+(?:\.[0-9]+)?)\s} $line -> limit]} {
        fail "$where, no number in $file: [string trim $line]"
      }
    }
  }
  close $stream
}

# ----------------------------------------------------------------------
# Latency at the registers
# ----------------------------------------------------------------------

# Latency of a pin is the clock's rise arrival there, early and late.
# Clock gates are no sinks of the tree.
proc arrivals {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return {}
  }
  return [list $early $late]
}

# Registers at the ports: data inputs not held by case analysis, and
# every output
set inputs {}
foreach port [all_inputs] {
  set pin [sta::get_port_pin $port]
  if {![sta::is_clock_src $pin] && [sta::pin_case_logic_value $pin] eq "X"} {
    lappend inputs $port
  }
}
set at_ports {}
set ends {}
if {[llength $inputs]} {
  set ends [get_fanout -from $inputs -endpoints_only -only_cells]
}
if {[llength [all_outputs]]} {
  lappend ends {*}[get_fanin -to [all_outputs] -startpoints_only -only_cells]
}
# Macros (the top's partitions, the partitions' SRAMs) are not port
# registers: their clock pins are reported with the macros below. Run
# T13's routed top counted u_drain's clock pin among its port registers.
# An output tied to a constant is its own fanin, and the cell found for
# it is the level itself, which has no database instance (the drain
# engine's tx_kind[1]).
foreach inst $ends {
  set db_inst [sta::sta_to_db_inst $inst]
  if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock]} {
    continue
  }
  dict set at_ports [get_full_name $inst] 1
}

# OpenSTA passes no clock edge through an ICG whose SE or ENA is held at
# 1, so a port held at 1 is freed, once the port registers are known,
# where that releases gate enables. The gates are open in that mode
# either way.
proc held_gates {} {
  set held 0
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] in {SE ENA} && [sta::pin_sim_logic_value $pin] eq "1"} {
        incr held
      }
    }
  }
  return $held
}

set held [held_gates]
foreach port [all_inputs] {
  if {$held == 0} {
    break
  }
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "1"} {
    continue
  }
  unset_case_analysis $port
  set still [held_gates]
  if {$still < $held} {
    puts "Freed:       [get_name $port], held at 1 on [expr {$held - $still}] clock gate enables"
    set held $still
  } else {
    set_case_analysis 1 $port
  }
}

set clocks 0
set unclocked 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set early {}
  set late  {}
  set middle {}
  set port_middle {}
  foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
    set inst [$pin instance]
    if {[string match ICG* [[$inst cell] name]]} {
      continue
    }
    set times [arrivals $pin]
    if {$times eq ""} {
      incr unclocked
      continue
    }
    lassign $times first last
    lappend early $first
    lappend late $last
    set mid [expr {($first + $last) / 2}]
    lappend middle $mid
    if {[dict exists $at_ports [get_full_name $inst]]} {
      lappend port_middle $mid
    }
  }
  if {![llength $middle]} {
    puts "Clock:       $name reaches no register in $mode"
    continue
  }
  incr clocks
  set sum 0.0
  foreach mid $middle {
    set sum [expr {$sum + $mid}]
  }
  set mean [expr {$sum / [llength $middle]}]
  puts [format "Insertion:   %-8s min %8.1f  max %8.1f  mean %8.1f ps, %d registers" \
    $name [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $mean [llength $middle]]
  if {[llength $port_middle]} {
    set low  [expr {[tcl::mathfunc::min {*}$port_middle] - $mean}]
    set high [expr {[tcl::mathfunc::max {*}$port_middle] - $mean}]
    puts [format "Port skew:   %-8s %+8.1f to %+8.1f ps about the mean, spread %.1f ps, %d registers" \
      $name $low $high [expr {$high - $low}] [llength $port_middle]]
  } else {
    puts "Port skew:   $name has no register at a port"
  }
}
if {$clocks == 0} {
  fail "$where, no clock reaches a register"
}
if {$unclocked} {
  fail "$where, $unclocked register clock pins have no clock arrival"
}

# Macros' clock pins, which the tree balances apart
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
      set times [arrivals $pin]
      if {$times ne ""} {
        puts [format "Macro clock: %-40s %8.1f to %8.1f ps" [get_full_name $pin] {*}$times]
      }
    }
  }
}

# ----------------------------------------------------------------------
# Slew at every pin of the clock tree
# ----------------------------------------------------------------------

set pins  0
set over  0
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  incr pins
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$limit ne "" && $slew > $limit} {
    incr over
    if {$over <= 5} {
      puts [format "Over:        %-50s %8.1f ps" [get_full_name $pin] $slew]
    }
  }
}
if {$pins == 0} {
  fail "$where, no pin of a clock tree found"
}

set text [format "%s, clock slew worst %.1f ps at %s over %d clock pins" $where $worst $worst_pin $pins]
if {$limit eq ""} {
  puts "CLOCK PASS: $text, no clock-path limit in the SDC, so the slew is reported only"
} elseif {$over} {
  fail "$text, $over pins over the SDC's $limit ps"
} else {
  puts "CLOCK PASS: $text, within the SDC's $limit ps"
}
