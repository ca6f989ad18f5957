# ======================================================================
# eco_limit_timing.tcl     Timing of a base or ECO top database
# ======================================================================

source flow/common/kit.tcl
source flow/$level/settings.tcl
source flow/common/vt_libs.tcl

read_db $::env(DB)
set ::clock_tree_built 1
read_constraints flow/$level/func.sdc

# The estimate from placement comes first, because the estimator must be
# set up before it serves single nets (it stops on SIGSEGV otherwise).
# The extracted parasitics then replace it wherever they are given.
source $kit/setRC.tcl
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}

# A database before its detailed route, read with the base revision's
# parasitics, has its unrouted nets estimated from placement
set estimated 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
    incr estimated
  }
}
utl::report "Nets with estimated parasitics: $estimated"

report_stage $::env(REPORT)

# ----------------------------------------------------------------------
# Write limit paths
# ----------------------------------------------------------------------

# Into the register and its leaf's other flops, and from the register to
# u_drain's issue_limit pins, where the database has them
proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -sort_by_slack]
  if {![llength $paths]} {
    return "none"
  }
  return "[sta::format_time [[lindex $paths 0] slack] 1] ps"
}

set limit_flops [get_cells -quiet {u_config_decoder/write_limit*}]
if {[llength $limit_flops]} {
  set leaf [get_nets -of_objects [get_pins -of_objects [lindex $limit_flops 0] -filter "name == CLK"]]
  set leaf_flops [get_cells -of_objects [get_pins -of_objects $leaf -filter "direction == input"]]
  set drain_pins [get_pins {u_drain/issue_limit*}]
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach delay {max min} {
      set into [worst_slack -path_delay $delay {*}$option -to $leaf_flops]
      set out  [worst_slack -path_delay $delay {*}$option -to $drain_pins]
      tee -file $::env(REPORT) -append \
        "puts {limit corner $corner $delay: leaf flops $into, issue_limit $out}"
    }
  }
  sta::redirect_file_append_begin $::env(REPORT)
  report_checks -path_delay min_max -to $drain_pins -digits 1
  report_checks -path_delay min_max -to $limit_flops -digits 1
  sta::redirect_file_end
}
