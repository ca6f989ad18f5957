# ======================================================================
# settings.tcl             Floorplan and scan settings of the cache bank
# ======================================================================

set utilization   0.52
set top_layer     M5
set supply_layer  M5
set scan_chains   2
set density       0.65

# Cells with taps of the routed design over the synthesized cells, from
# run R5 (3,735.3 over 3,441.8 um2)
set cell_growth   1.085

# No extra hold on the input ports at global route: in run R3 the 15 ps
# that the drain engine keeps put hold buffers on the request inputs, whose
# capturing flops are clocked 60 ps ahead of the mean, and setup then
# missed by 18.4 ps on them
set port_hold_margin 0

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Master, core corner and orientation. Both SRAMs stand at the east edge
# with their pins facing west toward the logic. The tag SRAM takes the
# south corner, where its address and enable pins lie nearest the request
# pins that reach them through one gate. The data SRAM is mirrored (MX),
# so that its address pins face the tag SRAM and its read data the
# response and row pins.
set macros {
  fakeram_256x128  north_east  MX
  fakeram_32x46    south_east  R0
}
set macro_halo    2.16

# Each SRAM clocked by a buffer of its own (the common clock tree stage)
set sram_clock_buffer 1
set sram_clock_buffer_master BUFx8_ASAP7_75t_L

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

# Layer, width, spacing, pitch and offset of the straps over the M1 and
# M2 rails
set straps {
  M5  0.120  0.072  2.700  0.300
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Pins spread over the whole west edge. At an even stride of two tracks
# the 771 pins filled 74 of its 99 um (10.4 a micron), and in the top's
# run T13 u_bank3's buses, which cross u_bank2 on M6 (15.6 tracks a
# micron, a tenth kept for detours), were turned out of the channel
# between the south banks and detoured under them.
set pin_spread 1

# Edge, layer and ports in order, south to north on the west edge. Fills
# come from the NoC interface south of the crossbar, and rows leave toward
# the drain engine north of it.
set pins {
  west M4 {
    fill_valid fill_half fill_shared fill_addr fill_data
    req_valid req_ready req_store req_core req_id req_addr req_wen req_wdata
    clk_core rst_core_n scan_en test_mode scan_in scan_out
    acquire acquire_all walk_start
    rsp_valid rsp_ready rsp_core rsp_id rsp_data
    row_valid row_ready row_kind row_addr row_mask row_data
  }
}
