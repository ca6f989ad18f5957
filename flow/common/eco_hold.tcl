# ======================================================================
# eco_hold.tcl             Hold misses of one mode, for the ECO
# ======================================================================

source flow/common/kit.tcl
source flow/common/vt_libs.tcl
source flow/$level/settings.tcl

read_db $build/9_route.odb
foreach corner $corners {
  read_spef -corner $corner $build/9_route.spef
}

set ::clock_tree_built 1
read_constraints flow/$level/$::env(MODE).sdc

set worst [lindex [find_timing_paths -path_delay min -sort_by_slack] 0]
utl::report "ECO hold, $::env(MODE) mode: worst hold [format %.1f [get_property $worst slack]] ps\
  at [get_full_name [get_property $worst endpoint]]"

# Endpoint, hold slack and setup slack in ps, one line each
set stream [open $::env(LISTING) w]
foreach end [find_timing_paths -path_delay min -group_path_count 200 \
               -endpoint_path_count 1 -slack_max $::env(MARGIN)] {
  set pin   [get_property $end endpoint]
  set setup [get_property $pin slack_max]
  if {![string is double -strict $setup] || $setup > 1e6} {
    set setup 1e30
  }
  puts $stream [format "%s %.2f %.2f" [get_full_name $pin] [get_property $end slack] $setup]
}
close $stream
