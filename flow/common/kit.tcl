# ======================================================================
# kit.tcl                  ASAP7 slow-corner views for every stage
# ======================================================================

set kit    $::env(FLOW_HOME)/platforms/asap7
set level  $::env(LEVEL)
set build  $::env(BUILD)/$level
set srams  {fakeram_256x128 fakeram_32x46 fakeram7_64x256}
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]

set_thread_count $::env(THREADS)
source $kit/liberty_suppressions.tcl

# SS (0.63 V, 100 C) alone up to placement. Stages from the clock tree on
# set CORNERS to "slow fast" so that hold is repaired at FF too, and a
# view is written with one corner loaded.
set corners   [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
set lib_names {slow SS typical TT fast FF}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

foreach corner $corners {
  set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty {*}$option [glob $kit/lib/NLDM/asap7sc7p5t_${group}_LVT_[dict get $lib_names $corner]_nldm_*]
  }

  # The SRAMs have a typical view only
  foreach sram $srams {
    read_liberty {*}$option $kit/lib/NLDM/$sram.lib
  }

  # The top reads the routed partitions' views of the same corner
  if {$level eq "skopelos_ccu"} {
    foreach partition {ccu_bank ccu_drain} {
      read_liberty {*}$option $views_dir/${partition}_$corner.lib
    }
  }
}

# Slivers stay out of repair, and scan flops and clock gates as mapped
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*}

# Fails the stage on any SDC object that matches nothing
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-\d+\][^\n]*not found} $messages line]} {
    error "$file names an object that does not exist: $line"
  }
}

# Fails the stage on a cell whose supply pin is off its net. check_power_grid
# covers the grid's own shapes and the SRAM pins that it reaches.
proc check_supplies {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      switch [$term getSigType] {
        POWER   { set wanted VDD }
        GROUND  { set wanted VSS }
        default { continue }
      }
      set net [$term getNet]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend loose "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins are off their nets: [lrange $loose 0 9]"
  }
}

# Worst slack and totals of a stage, at each loaded corner
proc report_stage {report} {
  file mkdir [file dirname $report]
  file delete $report
  foreach corner $::corners {
    set option [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
    foreach delay {max min} {
      # The worst over every path group: unsorted, the first path is that
      # of the first group, which at the top is the crossings' max-delay
      # group (run T9)
      set slack [[lindex [find_timing_paths -path_delay $delay -sort_by_slack {*}$option] 0] slack]
      tee -file $report -append "puts {corner $corner $delay worst slack [sta::format_time $slack 1] ps}"
    }
  }
  tee -file $report -append {report_tns -digits 1}
  tee -file $report -append {report_design_area}
  tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 5 \
    -fields {slew cap fanout} -digits 1}
  tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 5 -digits 1}
}
