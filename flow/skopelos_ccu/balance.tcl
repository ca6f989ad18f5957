# ======================================================================
# balance.tcl              Partition and top clock arrival balance
# ======================================================================

# A partition's registers are clocked at its pin's arrival plus its own
# mean insertion delay, the middle of the min and max clock tree paths
# of its routed view. The nearer partitions get delay buffers at their
# pins until their registers meet the farthest's, and the top's
# registers are delayed to top_skew after them.

set top_skew    40.0
set delay_step  25.0

proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc insertion {master} {
  set file [open $::views_dir/${master}_slow.lib]
  set text [read $file]
  close $file
  set pattern {pin\("clk_core"\).*?min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}
  if {![regexp $pattern $text match low high]} {
    error "the view of $master gives no clock tree path on clk_core"
  }
  return [expr {($low + $high) / 2.0}]
}

proc partition_arrival {pin} {
  set inst [$pin getInst]
  return [expr {[arrival [$inst getName]/clk_core] + [insertion [[$inst getMaster] getName]]}]
}

proc top_arrival {} {
  set total 0.0
  foreach pin $::top_registers {
    set total [expr {$total + [arrival $pin]}]
  }
  return [expr {$total / [llength $::top_registers]}]
}

# ----------------------------------------------------------------------
# Clock objects
# ----------------------------------------------------------------------

# The partitions' clock pins, the port's net, the trunk's root buffer and
# the top's registers on clk_core
proc find_clock_objects {} {
  set block [ord::get_db_block]
  set ::partition_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend ::partition_pins [$inst findITerm clk_core]
    }
  }
  set ::port_net   [[$block findBTerm clk_core] getNet]
  set ::trunk_root [$block findInst clk_core_trunk_root]
  set ::top_registers {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set pin [get_pins [$inst getName]/CLK]
      if {[get_full_name [get_property $pin clocks]] eq "clk_core"} {
        lappend ::top_registers [$inst getName]/CLK
      }
    }
  }
}

# ----------------------------------------------------------------------
# Delay buffers
# ----------------------------------------------------------------------

# One BUFx4 ahead of a load pin, at the pin. It goes in by odb, since
# insert_buffer stops on this hierarchical netlist.
proc add_delay_buffer {term} {
  set block [ord::get_db_block]
  lassign [$term getAvgXY] found x y
  set name clk_core_delay_[incr ::delay_count]
  while {[$block findInst $name] ne "NULL"} {
    set name clk_core_delay_[incr ::delay_count]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$term getNet]
  $term disconnect
  $term connect $net
  [$buffer findITerm Y] connect $net
  return $buffer
}
set ::delay_count 0

proc term_of {pin_name} {
  set split [string last / $pin_name]
  set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$split - 1}]]]
  return [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
}

# Buffers for a delay, rounded to whole steps
proc step_count {delay} {
  return [expr {int(floor($delay / $::delay_step + 0.5))}]
}

# ----------------------------------------------------------------------
# Balance round
# ----------------------------------------------------------------------

# The target is the latest partition's register arrival when balancing
# starts, and stays fixed through the rounds. A target taken again each
# round climbed by each round's overshoot, from 603 to 653 ps over three
# rounds (trial on run T10's placement).
proc partition_target {} {
  set latest 0.0
  foreach pin $::partition_pins {
    set latest [expr {max($latest, [partition_arrival $pin])}]
  }
  return $latest
}

# One round on the parasitics that are loaded: every partition is
# delayed by reach of its distance to the target, and the top's registers
# likewise toward top_skew after it. Buffers are only added, so a round
# never makes a partition earlier, and the early rounds stop short: a
# chain of ten buffers spread out by legalization took 25 to 30 ps more
# than its count of steps (run T11).
proc balance_round {round target {reach 1.0}} {
  set added 0
  foreach pin $::partition_pins {
    set name [[$pin getInst] getName]/clk_core
    set late [expr {$reach * ($target - [partition_arrival $pin])}]
    for {set i 0} {$i < [step_count $late]} {incr i} {
      add_delay_buffer [term_of $name]
      incr added
    }
  }
  set late [expr {$reach * ($target + $::top_skew - [top_arrival])}]
  set count [step_count $late]
  foreach term [$::port_net getITerms] {
    if {[$term getInst] ne $::trunk_root} {
      for {set i 0} {$i < $count} {incr i} {
        add_delay_buffer $term
        incr added
      }
    }
  }
  utl::report [format "round %s: %d delay buffers, target %.1f ps" $round $added $target]
  return $added
}

proc report_arrivals {label} {
  foreach pin $::partition_pins {
    utl::report [format "%s: %s registers at %.1f ps (pin %.1f ps)" $label [[$pin getInst] getName] \
      [partition_arrival $pin] [arrival [[$pin getInst] getName]/clk_core]]
  }
  utl::report [format "%s: top registers at %.1f ps" $label [top_arrival]]
}
