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

# The nets whose wires end on a pin and a cell line were routed again by
# eco_limit.tcl. Should the route still stop on a pin without access
# point (DRT-1231), that pin's net is routed again, up to three tries.
lassign [eco_detailed_route $out/reports/eco_limit_drc.rpt 3] stale again_nets
set again [dict keys $again_nets]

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
