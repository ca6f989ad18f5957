# ======================================================================
# settings.tcl             Routing settings of the top level
# ======================================================================

set top_layer     M7
set supply_layer  M7

# The ECO keeps the top's wires as routed. Its route of two split nets
# ran 12 min into a stop on an untouched scan pin, and the next pass
# opened with 2,474 markers (run T10).
set eco_reroute   0

# The wide M6 and M7 carry the arms' long wires and keep a tenth for
# detours. With a quarter, the first global route of the clock-tree
# database ran past 15 rounds of overflow repair (run T7).
set layer_adjustments {
  M2-M5  0.25
  M6-M7  0.10
}

# The partitions stand 0.54 um inside the L's edges at the notch, and the
# strips between them and the notch (x 127.40 to 128.20 um along the
# west side of the notch, y 122.40 to 123.20 um along its south side)
# are closed to global route on every layer. Open, they drew row nets
# along them into cells of no capacity at the notch's corner, and the
# global route of run T8 ended with 2,303 overflow; closed, a trial
# global route of the same database had none.
set region_adjustments {
  {127.40 122.40 128.20 457.11}  1.0
  {127.40 122.40 330.696 123.20} 1.0
}
