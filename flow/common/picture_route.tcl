# ======================================================================
# picture_route.tcl        Picture of the routed design
# ======================================================================

set build [file normalize $::env(BUILD)/$::env(LEVEL)]

read_db $build/9_final.odb

# About 2,000 pixels along the longer side of the die
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set scale [expr {max([$die dx], [$die dy]) / $dbu / 2000.0}]

# The area must be given: off screen, the window that was never shown
# has no size, and the top's picture of run T13 was not written
# (GUI-0078) without it
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -resolution $scale \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build/reports/9_final.png
