# ======================================================================
# handoff_abstract.tcl     LEF and timing view of the routed top
# ======================================================================

set here [file dirname [info script]]

foreach partition {ccu_bank ccu_drain} {
  read_liberty $::env(PARTITION_VIEWS)/${partition}_$::env(CORNER).lib
}

source [file join $here abstract_routed.tcl]

# ----------------------------------------------------------------------
# L outline in the LEF
# ----------------------------------------------------------------------

# write_abstract_lef obstructs the whole bounding box on every layer,
# because the notch keep-out reaches each of them. The kit's technology
# LEF has no OVERLAP layer, so the L is carried by the obstructions. The
# notch is cut out of each one, and the layers above the top's own are
# left open for the cluster grid, which lands on the M7 supply pins.
if {$corner eq "slow"} {
  source [file join $here settings.tcl]
  source [file join $here setup.tcl]

  set dbu     [[ord::get_db_block] getDbUnitsPerMicron]
  set notch   [notch_box]
  set notch_x [expr {[$notch xMin] / double($dbu)}]
  set notch_y [expr {[$notch yMin] / double($dbu)}]
  set highest [[[ord::get_db_tech] findLayer $top_layer] getNumber]

  set lef $views_dir/$level.lef
  set stream [open $lef]
  set lines [split [read $stream] \n]
  close $stream

  set kept {}
  set in_obs 0
  set open 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      set open [expr {[[[ord::get_db_tech] findLayer $layer] getNumber] > $highest}]
      if {$open} {
        continue
      }
    } elseif {$in_obs && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1]} {
      if {$open} {
        continue
      }
      set pieces [list [list $x0 $y0 $x1 $y1]]
      if {$x1 > $notch_x && $y1 > $notch_y} {
        set pieces {}
        if {$x0 < $notch_x} {
          lappend pieces [list $x0 $y0 $notch_x $y1]
        }
        if {$y0 < $notch_y} {
          lappend pieces [list [expr {max($x0, $notch_x)}] $y0 $x1 $notch_y]
        }
      }
      foreach piece $pieces {
        lappend kept [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$piece]
      }
      continue
    }
    lappend kept $line
  }

  set stream [open $lef w]
  puts -nonewline $stream [join $kept \n]
  close $stream
}
