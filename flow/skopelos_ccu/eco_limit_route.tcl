# ======================================================================
# eco_limit_route.tcl      Detailed route of the write limit ECO
# ======================================================================

source flow/common/kit.tcl
source flow/$level/settings.tcl
set eco_route_library 1
source flow/common/eco_route.tcl

set out $::env(ECO_OUT)
read_db $out/eco_grt.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

set rules [lift_clock_rules]

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

# A stop on a pin without access point (DRT-1231) is met by routing that
# pin's net again, up to three passes
set stale 0
set again {}
file delete $out/reports/eco_limit_drc.rpt
for {set try 1} {$try <= 3} {incr try} {
  set start [clock seconds]
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $out/reports/eco_limit_drc.rpt \
      -output_maze $out/reports/eco_limit_maze.log \
      -droute_end_iter 64 \
      -drc_report_iter_step 10 \
      -verbose 1
  } message]
  set log [utl::teeStringEnd]
  utl::report "ECO route $try: [expr {[clock seconds] - $start}] s"
  if {!$failed} {
    break
  }
  set found [regexp -all -inline {with (\d+) violations} $log]
  if {[llength $found]} {
    incr stale [lindex $found end]
  }
  set blocked [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {![llength $blocked] || $try == 3} {
    error "the ECO route failed: $message"
  }
  foreach {match pin_name} $blocked {
    set term [$block findITerm $pin_name]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error "the ECO route found no access point on $pin_name, which is on no net"
    }
    set net [$term getNet]
    utl::report "ECO route $try: no access point on $pin_name, [$net getName] routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend again [$net getName]
  }
}

restore_clock_rules $rules

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

set handle [open $out/reports/eco_limit_drc.rpt]
set markers [regexp -all {violation type:} [read $handle]]
close $handle

set report [open $out/reports/eco_limit.rpt a]
puts $report "router markers     $markers ($stale from a stopped pass)"
puts $report "nets after DRT-1231  [llength [lsort -unique $again]] [lsort -unique $again]"
close $report
utl::report "ECO route: $markers router markers, $stale of them from a stopped pass,\
  [llength [lsort -unique $again]] more nets routed again"
if {$markers > $stale} {
  utl::warn FLW 12 "the ECO route leaves [expr {$markers - $stale}] DRC markers"
}

if {![design_is_routed]} {
  error "the ECO leaves nets open"
}
check_antennas -report_file $out/reports/eco_limit_antennas.rpt

global_connect
check_supplies
write_db $out/9_eco.odb
