#----------------------------------------------------------------------
# ccu_bank.limits.toml         Limits of the cache bank partition
#----------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 42000

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram_256x128 = 6.0
fakeram_32x46 = 2.0

# Outline from the 52% utilization: cells with taps and the two SRAMs of
# the routed bank at RTL freeze (5,208 um2) over 51% to 53% of the core,
# with the core-to-die margins of that run
[[goal]]
figure = "die_area_um2"
min = 10470
max = 10880
