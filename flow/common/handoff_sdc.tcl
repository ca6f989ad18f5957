# ======================================================================
# handoff_sdc.tcl          One mode's constraints as plain SDC
# ======================================================================

source flow/common/kit.tcl
source flow/common/vt_libs.tcl

# The reference registers of the port budgets are picked on the
# extracted parasitics, so the SPEF is read before the constraints
read_db $build/9_final.odb
read_spef $build/9_final.spef
set ::clock_tree_built 1
read_constraints flow/$level/$::env(MODE).sdc

set sdc $::env(OUT_SDC)
write_sdc -no_timestamp -digits 4 $sdc

# write_sdc names each derated cell in the library that was read here,
# the slow view of an SRAM or partition. The cell is named in any
# library instead, as the project's constraints do, so that the derate
# holds at every corner and with any library name.
set stream [open $sdc]
set text [read $stream]
close $stream
regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/" text
set stream [open $sdc w]
puts -nonewline $stream $text
close $stream
