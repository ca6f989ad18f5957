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
set tap_delay   50.0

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

# Registers that the settings clock early (early_registers) stay out of
# the top's mean arrival
proc is_early {name} {
  if {![info exists ::early_registers]} {
    return 0
  }
  foreach pattern $::early_registers {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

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
      if {[get_full_name [get_property $pin clocks]] eq "clk_core" && ![is_early [$inst getName]]} {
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
# than its count of steps (run T11). The plan reads timing and the edits
# follow it, since timing read inside an incremental global route left
# the parasitics inconsistent for the repair after it (run T13).
proc balance_plan {target {reach 1.0}} {
  set plan {}
  foreach pin $::partition_pins {
    set name [[$pin getInst] getName]/clk_core
    set late [expr {$reach * ($target - [partition_arrival $pin])}]
    if {[step_count $late] > 0} {
      lappend plan $name [step_count $late]
    }
  }
  set late  [expr {$reach * ($target + $::top_skew - [top_arrival])}]
  set count [step_count $late]
  if {$count > 0} {
    foreach term [$::port_net getITerms] {
      if {[$term getInst] ne $::trunk_root} {
        lappend plan [[$term getInst] getName]/[[$term getMTerm] getName] $count
      }
    }
  }
  return $plan
}

proc balance_apply {label plan target} {
  set added 0
  foreach {name count} $plan {
    for {set i 0} {$i < $count} {incr i} {
      add_delay_buffer [term_of $name]
      incr added
    }
  }
  utl::report [format "round %s: %d delay buffers, target %.1f ps" $label $added $target]
  return $added
}

proc balance_round {round target {reach 1.0}} {
  return [balance_apply $round [balance_plan $target $reach] $target]
}

proc report_arrivals {label} {
  foreach pin $::partition_pins {
    utl::report [format "%s: %s registers at %.1f ps (pin %.1f ps)" $label [[$pin getInst] getName] \
      [partition_arrival $pin] [arrival [[$pin getInst] getName]/clk_core]]
  }
  utl::report [format "%s: top registers at %.1f ps" $label [top_arrival]]
}

# ----------------------------------------------------------------------
# Early registers
# ----------------------------------------------------------------------

# Each register that the settings list under early_registers gets a leaf
# buffer of its own, beside it, fed from the net of its clock path whose
# arrival is the latest that leaves early_by ps after the buffer and its
# wire, taken as tap_delay. The path is walked back from the register
# through the tree's buffers and the delay buffers ahead of the top's
# tree to the port. In a trial on run T12's tree the buffer and its wire
# from the register tree's first net took 52.7 ps at SS, so tap_delay is
# 50 ps; the 25 ps of a delay step put the register 75.7 ps early.
proc clock_early_registers {} {
  if {![info exists ::early_registers]} {
    return
  }
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set tapped 0
  foreach inst [$block getInsts] {
    if {![is_early [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_term [$inst findITerm CLK]
    set late   [arrival [$inst getName]/CLK]
    set wanted [expr {$late - $::early_by - $::tap_delay}]
    set chosen ""
    set net [$clock_term getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set at 0.0
      } else {
        set at [arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      }
      if {$at <= $wanted} {
        set chosen $net
        break
      }
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$chosen eq ""} {
      error "no net on the clock path of [$inst getName] arrives by [format %.1f $wanted] ps"
    }
    set name clk_core_early_[incr tapped]
    set buffer [odb::dbInst_create $block $master $name]
    lassign [$clock_term getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $chosen
    $clock_term disconnect
    $clock_term connect $leaf
    [$buffer findITerm Y] connect $leaf
    utl::report [format "early: %s clocked from %s (%.1f ps), was %.1f ps" \
      [$inst getName] [$chosen getName] $at $late]
  }
  if {$tapped == 0} {
    error "early_registers names no register"
  }
}

proc report_early_registers {label} {
  if {![info exists ::early_registers]} {
    return
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_early [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      utl::report [format "%s: %s at %.1f ps" $label [$inst getName] [arrival [$inst getName]/CLK]]
    }
  }
}
