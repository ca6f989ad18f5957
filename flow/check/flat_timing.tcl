# ======================================================================
# flat_timing.tcl          Top level timed flat across the partitions
# ======================================================================

set mode    $::env(MODE)
set corner  $::env(CORNER)
set source  $::env(NETLISTS)
set kit     $::env(FLOW_HOME)/platforms/asap7
set where   "skopelos_ccu $mode $corner"
set levels  {ccu_bank ccu_drain skopelos_ccu}

proc fail {message} {
  puts "FLAT FAIL: $message"
  exit 1
}

# Runs a command and fails on any object or net that it does not find,
# apart from the lines that match allowed
proc strictly {command {allowed {^$}}} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$status} {
    fail "$::where, [lindex $command 0]: $result"
  }
  set missing 0
  foreach line [split $messages \n] {
    if {[regexp {^Warning.*not found} $line] && ![regexp $allowed $line]} {
      incr missing
    }
  }
  if {$missing} {
    fail "$::where, [lindex $command 0] [lindex $command end] finds no match for $missing names"
  }
}

proc value {dictionary key} {
  return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0}]
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# Sign-off writes each level's netlist and extraction. The placed
# netlists, with parasitics estimated from placement, serve only until
# the final ones exist.
set netlists {}
set spefs    {}
foreach level $levels {
  if {$source eq "final"} {
    dict set netlists $level $::env(SIGNOFF)/$level/layout/final.v
    dict set spefs    $level $::env(SIGNOFF)/$level/parasitics/$corner.spef
  } else {
    dict set netlists $level $source/$level.v
    dict set spefs    $level $source/$level.$corner.spef
  }
}
foreach file [concat [dict values $netlists] [dict values $spefs]] {
  if {![file exists $file]} {
    fail "$where, $file is missing"
  }
}

# ----------------------------------------------------------------------
# Views of the corner
# ----------------------------------------------------------------------

suppress_msg 1212
set text ""
foreach file [dict values $netlists] {
  set stream [open $file]
  append text [read $stream]
  close $stream
}
foreach {suffix flavour} {L LVT SL SLVT R RVT} {
  if {[regexp "_ASAP7_75t_$suffix\\M" $text]} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*]] 0]
    }
  }
}
unset text

# The SRAMs have a typical view only
foreach sram {fakeram_256x128 fakeram_32x46 fakeram7_64x256} {
  read_liberty $kit/lib/NLDM/$sram.lib
}

# ----------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------

# Taps, fill and decap have no Liberty view and link as empty black boxes
foreach level $levels {
  read_verilog [dict get $netlists $level]
}
strictly {link_design skopelos_ccu} {module (TAPCELL|FILLER|DECAP)\S*_ASAP7_75t_\S+ not found}

set banks  [get_cells -filter "ref_name == ccu_bank" *]
set drains [get_cells -filter "ref_name == ccu_drain" *]
if {[llength $banks] != 4 || [llength $drains] != 1} {
  fail "$where, [llength $banks] banks and [llength $drains] drain engines linked, 4 and 1 expected"
}
foreach inst [concat $banks $drains] {
  if {![get_property $inst is_hierarchical] || ![llength [get_cells -quiet [get_full_name $inst]/*]]} {
    fail "$where, [get_full_name $inst] is empty, no netlist defines [get_property $inst ref_name]"
  }
}

strictly [list read_spef [dict get $spefs skopelos_ccu]]
foreach inst [concat $banks $drains] {
  set level [get_property $inst ref_name]
  strictly [list read_spef -path [get_full_name $inst] [dict get $spefs $level]]
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Clocks are ideal on the placed netlists, which have no tree
set ::clock_tree_built [expr {$source eq "final"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/skopelos_ccu/$mode.sdc"}]
if {![file exists $sdc]} {
  fail "$where, $sdc is missing"
}
strictly [list read_sdc $sdc]
puts "Netlists:    [join [dict values $netlists] {, }]"
puts "Clocks:      [expr {$::clock_tree_built ? {propagated} : {ideal}}]"

# OpenSTA passes no clock edge through an ICG whose SE or ENA is held at
# 1, which leaves its registers untimed. A port held at 1 is therefore
# freed where that releases gate enables. The gates are open in that
# mode either way, and a free enable only adds functional paths.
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

# Every register must see its clock
set unclocked 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    incr unclocked
  }
}
if {$held || $unclocked} {
  fail "$where, $held clock gate enables held at 1 and $unclocked register clock pins without a clock"
}

# ----------------------------------------------------------------------
# Slack by clock
# ----------------------------------------------------------------------

# The worst path of every group and every violating endpoint, each by
# the clock that captures it. A search frees the path ends of the one
# before, so each list is read before the next search.
set failures 0
foreach {check side} {setup max hold min} {
  set worst {}
  set total {}
  set count {}
  set seen  {}
  foreach options {{-group_path_count 1} {-group_path_count 1000000 -slack_max 0}} {
    foreach end [find_timing_paths -path_delay $side -endpoint_path_count 1 {*}$options] {
      set clock [$end target_clk]
      set name  [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
      set slack [expr {1e12 * [$end slack]}]
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
      }
      set pin [get_full_name [$end pin]]
      if {$slack < 0 && [lindex $options end] == 0 && ![dict exists $seen $pin]} {
        dict set seen $pin 1
        dict set total $name [expr {[value $total $name] + $slack}]
        dict incr count $name
      }
    }
  }
  if {![dict size $worst]} {
    fail "$where, no $check path found"
  }
  foreach name [lsort [dict keys $worst]] {
    set text [format "%s %s %-9s WNS %8.1f ps  TNS %10.1f ps  %d endpoints failing" $where $check $name \
      [dict get $worst $name] [value $total $name] [value $count $name]]
    if {[dict get $worst $name] < 0} {
      puts "FLAT FAIL: $text"
      incr failures
    } else {
      puts "FLAT PASS: $text"
    }
  }
}

# ----------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------

# A partition's view carries one setup and one hold value per pin, taken
# at the pin's slew limit, so a top net that reaches a partition pin any
# slower is timed right only here. In run T10 sign-off counted 70 pins
# over the limit at SS, and 1,757 more inside the partitions went unseen.
sta::redirect_string_begin
report_check_types -max_slew -violators -no_line_splits -digits 1
set text [sta::redirect_string_end]
set partitions [lmap inst [concat $banks $drains] {get_full_name $inst}]
set over 0
set inside 0
set worst {}
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
    incr over
    if {[lsearch -exact $partitions [lindex [split $pin /] 0]] >= 0} {
      incr inside
    }
    if {$worst eq "" || $slack < [lindex $worst 3]} {
      set worst [list $pin $limit $slew $slack]
    }
  } elseif {[string match *VIOLATED* $line]} {
    fail "$where, slew report line not understood: $line"
  }
}
if {$over} {
  lassign $worst pin limit slew
  puts [format "FLAT FAIL: %s slew  %d pins over their limit, %d of them in a partition, worst %.1f ps at %s (limit %.1f ps)" \
    $where $over $inside $slew $pin $limit]
  incr failures
} else {
  puts "FLAT PASS: $where slew  every pin within its limit"
}

if {$failures} {
  puts [join [lrange [split [string trim $text] \n] 0 24] \n]
  report_checks -path_delay min_max -slack_max 0 -group_path_count 5 -endpoint_path_count 1 -format end
  report_checks -path_delay min_max -slack_max 0 -digits 1
  exit 1
}
