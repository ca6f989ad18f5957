# ======================================================================
# settings.tcl             Routing settings of the top level
# ======================================================================

set top_layer     M7
set supply_layer  M7

# Repeaters on the top's long wires, at most repeater_spacing apart. A
# BUFx8 at SS (27 ps, 0.67 kohm, 0.82 fF) repeating M6 or M7 (12 to 13
# ohm/um, 0.15 to 0.18 fF/um), where the arms' buses run, is fastest at
# spans near 140 um, and the repair's own figure for the platform is 151
# um. In run T10 a wire of 947 ps from u_bank3 to u_drain and bank
# responses with spans of 150 um and 117 to 155 ps of slew were left
# unrepeated. At 100 um the repeaters of the west banks' 1,200 wires
# stood in the strip beside the arm, and a trial global route of run
# T11's tree overflowed 2,084 times, 1,270 of them in that strip.
# At 150 um, u_bank3's buses, 180 um and more from the channel to their
# loads in the corner, each took a repeater that could not stand over
# u_bank2 and was legalized to one of its edges: with the M6 estimate
# below, 311 at its west edge and 366 in the channel (trial S of run
# T14). At 300 um none of them needs one.
set repeater_spacing 300

# After the tree the repair holds wires to 200 um. At 300 um the west
# banks' shared fill buses kept single spans of 270 um from the corner to
# u_bank1 and u_bank0, which global route of run T16 left at up to 926 ps
# of slew. From a pin buffer in the south channel, 200 um reaches into
# the corner, so no repeater is due over u_bank2.
set tree_repeater_spacing 200

# Signal wires are estimated as M6 before global route. The platform's
# estimate (32 ohm/um, between M2 and M3) made the placement's slew repair
# put repeaters on most long buses, and on u_bank3's, even behind the pin
# buffers below, 340 of them stood at u_bank2's west edge (run T14); the
# arms' buses run on M6 and M7 (12 to 13 ohm/um).
set signal_wire_layer M6

# Partitions whose pins get a buffer each in the channel beside them
# (place.tcl), with the buffer and the pins left out. u_bank3's buses
# cross u_bank2 on M6: a BUFx6f at SS drives the 115 um over it to the
# corner's east edge with about 80 ps of slew on the placement's wire
# estimate. The clock pin is the trunk's, the core reset keeps its
# single wire from the early register, and the scan pins stay as the
# chains' stitching made them.
set pin_buffers {
  u_bank3 BUFx6f_ASAP7_75t_L {clk_core rst_core_n scan_in scan_out scan_en test_mode}
}

# Registers clocked early_by ps before the top's other registers, as
# useful skew. The link reset's core reset register is clocked with the
# top's registers, 40 ps after the partitions' (top_skew), and drives
# each partition's rst_core_n, which the views time with 568 ps of setup
# (the partitions fan it out unregistered). After the tree of run T12 its
# path to u_bank0, 396 um away, missed setup by 24.4 ps at SS, the only
# miss; its paths to top registers kept 33 ps of hold at FF, the scan
# path to a neighbour, and 101 ps or more elsewhere, and those to the
# partitions 131 ps or more.
set early_registers {u_link_reset/core_rst_n*}
set early_by        100.0

# No net drives more than max_fanout loads after repair. In run T10 the
# response arbiter's grant reached 41 loads over 68 x 46 um with 509 ps
# of slew after routing.
set max_fanout 16

# The top is repaired after the tree, on placement parasitics, and in the
# ECO stage on extracted ones, but not at global route. There every
# buffer that repair_design added routed the whole grid again
# (updateDirtyRoutes), and in run T13 it had added 86 buffers in 95
# minutes when it was stopped.
set grt_repair    0

# The ECO routes its split nets again. In run T10 the top was routed with
# the partitions' early views and the ECO read the routed ones, whose
# pins and obstructions differ; its route stopped on an untouched scan
# pin and reopened with 2,474 markers, so that run kept its wires.
set eco_reroute   1

# A weaker buffer or inverter that drives a net with a load over
# eco_strong_slew at SS takes BUFx12f or INVx13. The detailed route's
# wires read slower than the global route's estimate: on run T22 the
# nets over 320 ps after detailed route had 1.36 times their global
# route slew at the median and 1.60 at the 90th percentile. With the
# drivers of its nets over 250 ps resized on the routed wires, 9 nets
# were left over 320 ps against 71 (trial T22b); from 200 ps (1,111
# drivers) also 9, and with every driver of a net over 100 um (1,893)
# also 9, with hold at SS 21 ps worse.
set eco_strong_slew 250.0

# Clock nets with a pin over eco_clock_path_slew at SS (the SDC's
# clock-path limit of 80 ps, less 2 ps) take a clock repeater, and
# register clock pins over eco_clock_sink_slew a clock buffer. The
# wires are resistive enough that TT is within a tenth of SS (61.2 and
# 68.4 ps in run T18), and sign-off holds register clock pins to 60 ps
# at TT.
set eco_clock_buffer    BUFx12_ASAP7_75t_L
set eco_clock_path_slew 78.0
set eco_clock_sink_slew 62.0

# Clock repeaters go in for far loads from 20 um on. In run T19 three
# u_noc_rx fill-clock nets of 15 to 17 leaf buffers over 72 to 80 um
# kept their wires with leaf inputs up to 84.9 ps at SS, because their
# far loads lay within the 40 um that the partitions keep.
set eco_repeat_min_span 20.0

# Setup is repaired to 15 ps through the partitions' views. In run
# T18 the worst path, from u_bank0's response to u_port2, kept 5.2 ps
# through them and read -11.8 ps in flat timing.
set eco_setup_margin 15.0

# Hold is repaired to a margin of 8 ps, in shift mode as well. Run T18
# ended at -0.01 ps in functional mode and -2.1 ps in shift mode at FF,
# both on paths that the ECO's repairs had left within a picosecond. At
# 3 ps, run T19 ended at -3.3 ps at FF on a u_port2 scan path that the
# stage's estimate had at +2.6 ps: the final extraction of a clock net
# that the stage split read 5.9 ps less hold. At 8 ps run T20 still
# ended at -2.6 ps there, so the stage runs twice (top.mk). Misses go
# behind up to three hold buffers.
set eco_hold_margin 8.0
set eco_hold_chain  3
set eco_other_modes {shift}

# Hold and split buffers for partition pins stand this far out from the
# partition. Run T19's repeater 1.4 um from u_bank1 kept an M2 marker
# against its obstruction, which a move of 3 um more cleared.
set eco_partition_clearance 4.5

# The wide M6 and M7 carry the arms' long wires and keep a tenth for
# detours. With a quarter, the first global route of the clock-tree
# database ran past 15 rounds of overflow repair (run T7).
set layer_adjustments {
  M2-M5  0.25
  M6-M7  0.10
}

# Global route takes the partitions as plain cells (partition_cells.tcl).
# As blocks, they left M7 over u_drain and about three fifths of M6 over
# the banks without capacity: M7 has 1,797,839 resources as blocks and
# 2,075,058 as cells, M6 1,311,510 and 1,924,205 (run T16's tree). A
# trial global route of that tree then ended its fourth overflow round
# with 68 overflows, against 17,921 with M7 alone opened over u_drain.
set grt_cell_masters {ccu_bank ccu_drain}

# u_drain's west edge has no pins and stands in the middle of a gcell,
# 0.3 um inside its power-grid keep-out. Run T17's detailed route left
# all of its last 24 markers there (M4 to M6, x 25.2 to 25.6 um) after
# twenty passes, and rose to 99 by the 25th, so that gcell is closed to
# global route on the layers that u_drain blocks.
set closed_partition_edges {u_drain west}

# Global route puts the critical nets on the layers of least resistance.
# The signal wires were estimated as M6 up to the tree, and run T16's
# global route, which left most of the west arm's buses on M3 (36
# ohm/um) in the strip beside u_drain, read -182.8 ps of setup at SS
# against +1.0 ps after the tree. The same database routed with these
# options read -13.1 ps.
set grt_options   {-resistance_aware -critical_nets_percentage 30}

# The partitions stand 0.54 um inside the L's edges at the notch, and the
# strips between them and the notch, from notch_strip um inside its west
# and south edges to 0.08 um beyond them, are closed to global route on
# every layer. Open, they drew row nets along them into cells of no
# capacity at the notch's corner, and the global route of run T8 ended
# with 2,303 overflow; closed, a trial global route of the same database
# had none.
set notch_strip 0.74
